// Symbol strobe, commit of the active bank, control words and the release timer.
module dlc_control (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          gate_test,
    input  wire          sym_strobe,
    input  wire [7:0]    sym_number,
    input  wire [112:0]  bank,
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

    // The timer is loaded one edge after the port register, and the pulse is
    // registered once more, so three cycles are taken off the programmed delay.
    localparam [16:0] RELEASE_LATENCY = 17'd3;

    // STROBE PORT
    always @(posedge clk) begin
        if (!reset_n)
            strobe <= 1'b0;
        else
            strobe <= sym_strobe;
    end

    always @(posedge clk)
        strobe_number <= sym_number;

    // BANK SNAPSHOT
    // The bank and request are sampled at the strobe's port edge, so a write that
    // completes on that edge is left for the next commit.
    reg [112:0] bank_sampled;
    reg         request_sampled;

    always @(posedge clk) begin
        bank_sampled <= bank;
        request_sampled <= commit_request;
    end

    // SYMBOL STATE
    reg seen_strobe;
    reg closed_before;
    reg loaded;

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
            symbol_close <= 1'b0;
        end else begin
            loaded <= 1'b1;
            symbol_close <= close;
            if (close)
                closed_before <= 1'b1;
            if (strobe) begin
                seen_strobe <= 1'b1;
                filling_valid <= 1'b1;
                filling_symbol <= strobe_number;
            end
        end
    end

    // COMMIT ACKNOWLEDGE
    always @(posedge clk) begin
        if (!reset_n)
            commit_ack <= 1'b0;
        else if (load)
            commit_ack <= request_sampled;
    end

    // ACTIVE BANK
    wire         bank_clk;
    reg  [112:0] active;

    dlc_clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (load | ~reset_n),
        .test_enable (gate_test),
        .gated_clk   (bank_clk)
    );

    always @(posedge bank_clk)
        active <= bank_sampled;

    wire [112:0] in_force = load ? bank_sampled : active;

    wire [3:0]  log2_size      = in_force[3:0];
    wire [8:0]  prefix         = in_force[12:4];
    wire [10:0] scaling        = in_force[23:13];
    wire [16:0] release_cycles = in_force[40:24];
    wire [19:0] band0          = in_force[60:41];
    wire [19:0] band1          = in_force[80:61];
    wire [15:0] phase_step0    = in_force[96:81];
    wire [15:0] phase_step1    = in_force[112:97];

    // CONTROL WORD
    wire        word_clk;
    reg  [15:0] phase0;
    reg  [15:0] phase1;

    wire [15:0] phase0_next = closed_before ? phase0 + phase_step0 : 16'd0;
    wire [15:0] phase1_next = closed_before ? phase1 + phase_step1 : 16'd0;

    dlc_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (close | ~reset_n),
        .test_enable (gate_test),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        phase0 <= phase0_next;
        phase1 <= phase1_next;
        symbol_control <= {band1, band0, phase1_next, phase0_next, scaling, prefix, log2_size};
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
    // Delays below the timer's own latency act as that latency.
    reg        timer_running;
    reg [16:0] timer_count;

    wire [16:0] timer_start = (release_cycles > RELEASE_LATENCY) ? release_cycles - RELEASE_LATENCY : 17'd0;
    wire        timer_expire = timer_running & (timer_count == 17'd0);

    always @(posedge clk) begin
        if (!reset_n) begin
            timer_running <= 1'b0;
            release_pulse <= 1'b0;
        end else begin
            release_pulse <= close ? timer_running : timer_expire;
            if (close)
                timer_running <= 1'b1;
            else if (timer_expire)
                timer_running <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (close)
            timer_count <= timer_start;
        else if (timer_running)
            timer_count <= timer_count - 17'd1;
    end

endmodule
