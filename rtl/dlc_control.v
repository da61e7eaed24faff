// Symbol strobe, commit of the active bank, control words and the release timer.
module dlc_control (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          cfg_reset_n,
    input  wire          gate_test,
    input  wire          sym_strobe,
    input  wire [7:0]    sym_number,
    input  wire          sym_long_prefix,
    input  wire [154:0]  bank,
    input  wire          commit_request,
    output reg           commit_ack,
    output reg           strobe,
    output reg  [7:0]    strobe_number,
    output reg           filling_valid,
    output reg  [7:0]    filling_symbol,
    output reg           symbol_close,
    output reg  [95:0]   symbol_control,
    output reg           release_pulse,
    output reg  [31:0]   count_skips
);

    // The count of cycles since a strobe starts at 5, which takes the port register,
    // the load stage and the pulse register off the programmed delay.
    localparam [17:0] ELAPSED_START = 18'd5;

    // STROBE PORT
    always @(posedge clk) begin
        if (!reset_n)
            strobe <= 1'b0;
        else
            strobe <= sym_strobe;
    end

    reg strobe_long_prefix;

    always @(posedge clk) begin
        strobe_number <= sym_number;
        strobe_long_prefix <= sym_long_prefix;
    end

    // BANK SNAPSHOT
    // The bank and request are sampled at the strobe's port edge, so a write that
    // completes on that edge is left for the next commit.
    reg [154:0] bank_sampled;
    reg         request_sampled;

    always @(posedge clk) begin
        bank_sampled <= bank;
        request_sampled <= commit_request;
    end

    // SYMBOL STATE
    reg seen_strobe;
    reg closed_before;
    reg loaded;
    reg filling_long_prefix;

    wire close = strobe & seen_strobe;
    wire commit_pending = (request_sampled ^ commit_ack) & ~(request_sampled ^ commit_request);
    wire load = ~loaded | (close & commit_pending);

    always @(posedge clk) begin
        if (!reset_n) begin
            seen_strobe <= 1'b0;
            closed_before <= 1'b0;
            loaded <= 1'b0;
            filling_valid <= 1'b0;
            filling_symbol <= 8'd0;
            filling_long_prefix <= 1'b0;
        end else begin
            loaded <= 1'b1;
            if (close)
                closed_before <= 1'b1;
            if (strobe) begin
                seen_strobe <= 1'b1;
                filling_valid <= 1'b1;
                filling_symbol <= strobe_number;
                filling_long_prefix <= strobe_long_prefix;
            end
        end
    end

    // COMMIT ACKNOWLEDGE
    // The acknowledge is part of the pending bit, which the register bank keeps
    // through rst_n, so rst_n alone holds it. It clears only while both resets
    // are asserted, and the request follows it there.
    always @(posedge clk) begin
        if (!reset_n) begin
            if (!cfg_reset_n)
                commit_ack <= 1'b0;
        end else if (load) begin
            commit_ack <= request_sampled;
        end
    end

    // ACTIVE BANK
    wire         bank_clk;
    reg  [154:0] active;

    dlc_clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (load | ~reset_n),
        .test_enable (gate_test),
        .gated_clk   (bank_clk)
    );

    always @(posedge bank_clk)
        active <= bank_sampled;

    wire [154:0] in_force = load ? bank_sampled : active;

    // SIZE 0 is taken as 1, so that every symbol has a last pair at the egress.
    wire [3:0]  log2_size      = {in_force[3:1], in_force[0] | ~|in_force[3:1]};
    wire [8:0]  prefix         = in_force[12:4];
    wire [10:0] scaling        = in_force[23:13];
    wire [17:0] release_cycles = in_force[41:24];
    wire [19:0] band0          = in_force[61:42];
    wire [19:0] band1          = in_force[81:62];
    wire [15:0] phase_step0    = in_force[97:82];
    wire [15:0] phase_step1    = in_force[113:98];
    wire [8:0]  prefix_long    = in_force[122:114];
    wire [15:0] phase_long0    = in_force[138:123];
    wire [15:0] phase_long1    = in_force[154:139];

    // CONTROL WORD
    // The phase of the closed symbol s is theta(p) + step * (s - p) for the symbol p
    // closed before it, so a lost strobe still turns every later symbol by the right amount.
    // A long-prefix symbol adds its own advance less one step on top.
    wire [8:0]  symbol_prefix = filling_long_prefix ? prefix_long : prefix;
    wire [63:0] word_fields = {band1, band0, scaling, symbol_prefix, log2_size};

    // Registers loaded at the close
    // The gate opens on the close alone. None of these registers resets, and
    // a reset term would load them during reset.
    wire        close_clk;
    reg  [7:0]  closed_number;

    dlc_clock_gate u_close_gate (
        .clk         (clk),
        .enable      (close),
        .test_enable (gate_test),
        .gated_clk   (close_clk)
    );

    always @(posedge close_clk)
        closed_number <= filling_symbol;

    // Operands
    wire        operand_clk;
    reg         operand_valid;
    reg         operand_first;
    reg  [7:0]  operand_distance;
    reg  [15:0] operand_step0;
    reg  [15:0] operand_step1;
    reg         operand_long_prefix;
    reg  [15:0] operand_long0;
    reg  [15:0] operand_long1;
    reg  [63:0] operand_fields;

    dlc_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (close | ~reset_n),
        .test_enable (gate_test),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk) begin
        operand_first <= ~closed_before;
        operand_distance <= filling_symbol - closed_number;
        operand_step0 <= phase_step0;
        operand_step1 <= phase_step1;
        operand_long_prefix <= filling_long_prefix;
        operand_long0 <= phase_long0;
        operand_long1 <= phase_long1;
        operand_fields <= word_fields;
    end

    // Partial products and long-prefix correction
    // The distance is split into nibbles, and the high product keeps only the
    // 12 bits that survive the shift by four. The correction is taken from
    // registers here rather than at the close, to keep it away from the
    // commit multiplexer.
    wire        partial_clk;
    reg         partial_valid;
    reg         partial_first;
    reg  [15:0] partial_low0;
    reg  [15:0] partial_low1;
    reg  [11:0] partial_high0;
    reg  [11:0] partial_high1;
    reg  [15:0] partial_extra0;
    reg  [15:0] partial_extra1;
    reg  [63:0] partial_fields;

    wire [15:0] low_product0 = operand_step0 * operand_distance[3:0];
    wire [15:0] low_product1 = operand_step1 * operand_distance[3:0];
    wire [11:0] high_product0 = operand_step0[11:0] * operand_distance[7:4];
    wire [11:0] high_product1 = operand_step1[11:0] * operand_distance[7:4];
    wire [15:0] long_extra0 = operand_long_prefix ? operand_long0 - operand_step0 : 16'd0;
    wire [15:0] long_extra1 = operand_long_prefix ? operand_long1 - operand_step1 : 16'd0;

    dlc_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (operand_valid | ~reset_n),
        .test_enable (gate_test),
        .gated_clk   (partial_clk)
    );

    always @(posedge partial_clk) begin
        partial_first <= operand_first;
        partial_low0 <= low_product0;
        partial_low1 <= low_product1;
        partial_high0 <= high_product0;
        partial_high1 <= high_product1;
        partial_extra0 <= long_extra0;
        partial_extra1 <= long_extra1;
        partial_fields <= operand_fields;
    end

    // Products
    wire        product_clk;
    reg         product_valid;
    reg         product_first;
    reg  [15:0] product0;
    reg  [15:0] product1;
    reg  [63:0] product_fields;

    dlc_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (partial_valid | ~reset_n),
        .test_enable (gate_test),
        .gated_clk   (product_clk)
    );

    always @(posedge product_clk) begin
        product_first <= partial_first;
        product0 <= partial_low0 + {partial_high0, 4'd0} + partial_extra0;
        product1 <= partial_low1 + {partial_high1, 4'd0} + partial_extra1;
        product_fields <= partial_fields;
    end

    // Accumulated phase and word
    // The phase of the last closed symbol is kept in the word itself.
    wire        word_clk;
    wire [15:0] phase0 = symbol_control[39:24];
    wire [15:0] phase1 = symbol_control[55:40];
    wire [15:0] phase0_next = product_first ? 16'd0 : phase0 + product0;
    wire [15:0] phase1_next = product_first ? 16'd0 : phase1 + product1;

    dlc_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (product_valid | ~reset_n),
        .test_enable (gate_test),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        symbol_control <= {product_fields[63:24], phase1_next, phase0_next, product_fields[23:0]};
    end

    // Stage valids
    always @(posedge clk) begin
        if (!reset_n) begin
            operand_valid <= 1'b0;
            partial_valid <= 1'b0;
            product_valid <= 1'b0;
            symbol_close <= 1'b0;
        end else begin
            operand_valid <= close;
            partial_valid <= operand_valid;
            product_valid <= partial_valid;
            symbol_close <= product_valid;
        end
    end

    // SKIPS
    reg [7:0] previous_number;
    reg       skip;

    always @(posedge clk) begin
        if (strobe)
            previous_number <= strobe_number;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            skip <= 1'b0;
            count_skips <= 32'd0;
        end else begin
            skip <= close & (strobe_number != previous_number + 8'd1);
            count_skips <= count_skips + {31'd0, skip};
        end
    end

    // RELEASE TIMER
    // The timer runs from the close for RELEASE less the closed symbol's own strobe
    // period, or not at all once that is past, and so ends RELEASE cycles after the
    // strobe that opened the grid. The subtraction has a cycle of its own after the
    // close to keep it away from the commit multiplexer.
    reg        timer_load;
    reg        timer_running;
    reg [17:0] timer_count;
    reg [17:0] elapsed;             // cycles since the last strobe, saturating
    reg [17:0] elapsed_closed;      // strobe period of the closed symbol
    reg [17:0] release_closed;

    wire [18:0] timer_remainder = {1'b0, release_closed} - {1'b0, elapsed_closed};
    wire [17:0] timer_start = timer_remainder[18] ? 18'd0 : timer_remainder[17:0];
    wire        timer_expire = timer_running & (timer_count == 18'd0);

    wire elapsed_clk;

    dlc_clock_gate u_elapsed_gate (
        .clk         (clk),
        .enable      (strobe | (elapsed != 18'h3FFFF)),
        .test_enable (gate_test),
        .gated_clk   (elapsed_clk)
    );

    always @(posedge elapsed_clk) begin
        if (strobe)
            elapsed <= ELAPSED_START;
        else
            elapsed <= elapsed + 18'd1;
    end

    always @(posedge close_clk) begin
        elapsed_closed <= elapsed;
        release_closed <= release_cycles;
    end

    // A close releases the symbol still waiting for its release, whether its timer
    // runs or is about to be loaded.
    always @(posedge clk) begin
        if (!reset_n) begin
            timer_load <= 1'b0;
            timer_running <= 1'b0;
            release_pulse <= 1'b0;
        end else begin
            timer_load <= close;
            release_pulse <= close ? (timer_running | timer_load) : timer_expire;
            if (close)
                timer_running <= 1'b0;
            else if (timer_load)
                timer_running <= 1'b1;
            else if (timer_expire)
                timer_running <= 1'b0;
        end
    end

    wire timer_clk;

    dlc_clock_gate u_timer_gate (
        .clk         (clk),
        .enable      (timer_load | timer_running),
        .test_enable (gate_test),
        .gated_clk   (timer_clk)
    );

    always @(posedge timer_clk) begin
        if (timer_load)
            timer_count <= timer_start;
        else
            timer_count <= timer_count - 18'd1;
    end

endmodule
