// Section parse, PRB extraction and classification against the filling symbol.
module dlc_ingress (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         gate_test,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire [127:0] s_axis_tdata,
    input  wire [15:0]  s_axis_tkeep,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tlast,
    input  wire         filling_valid,
    input  wire [7:0]   filling_symbol,
    input  wire         ingress_hold,
    output reg          prb_valid,
    output reg  [1:0]   prb_class,
    output reg  [7:0]   prb_slot,
    output wire [219:0] prb_data,
    input  wire         prb_ready,
    output reg  [31:0]  count_malformed
);

    // PORT REGISTERS
    // The port register always empties at the next edge: the order raises
    // ingress_hold at least one cycle before it drops prb_ready, so the
    // stages behind advance in the cycle after every accepted beat.
    reg         open;               // low in reset and the first cycle after it
    reg         port_valid;
    reg [127:0] port_data;
    reg [15:0]  port_keep;
    reg         port_user;
    reg         port_last;

    assign s_axis_tready = open & reset_n & ~ingress_hold;

    always @(posedge clk) begin
        if (!reset_n) begin
            open <= 1'b0;
            port_valid <= 1'b0;
        end else begin
            open <= 1'b1;
            port_valid <= s_axis_tvalid & s_axis_tready;
        end
    end

    always @(posedge clk) begin
        port_data <= s_axis_tdata;
        port_keep <= s_axis_tkeep;
        port_user <= s_axis_tuser;
        port_last <= s_axis_tlast;
    end

    wire advance;
    assign advance = ~prb_valid | prb_ready;

    // HEADER FIELDS
    wire [7:0] header_symbol;
    wire       header_axc;
    wire [7:0] header_first;
    wire [7:0] header_count;
    wire [7:0] header_compression;
    wire [8:0] header_end;
    wire       header_bad;

    assign header_symbol = port_data[7:0];
    assign header_axc = port_data[8];
    assign header_first = port_data[23:16];
    assign header_count = port_data[39:32];
    assign header_compression = port_data[47:40];
    assign header_end = {1'b0, header_first} + {1'b0, header_count};
    assign header_bad = (header_count == 8'd0) | (header_end > 9'd128) | (header_compression != 8'h91);

    // SECTION STATE
    reg       in_section;
    reg       section_good;
    reg [7:0] section_symbol;
    reg       section_axc;
    reg [6:0] section_first;
    reg [7:0] section_count;
    reg [7:0] prb_index;
    reg [2:0] offset;               // bytes held for the PRB in progress, in words of 4

    // Keep bits are contiguous from bit 0, so the top set bit gives the length.
    reg [4:0] beat_bytes;
    integer b;
    always @(*) begin
        beat_bytes = 5'd0;
        for (b = 0; b < 16; b = b + 1) begin
            if (port_keep[b]) begin
                beat_bytes = b[4:0] + 5'd1;
            end
        end
        if (!port_last) begin
            beat_bytes = 5'd16;
        end
    end

    wire       data_beat;
    wire [5:0] held_bytes;
    wire       completes;
    wire       counted;

    assign data_beat = port_valid & ~port_user & in_section;
    assign held_bytes = {1'b0, offset, 2'b00} + {1'b0, beat_bytes};
    assign completes = held_bytes >= 6'd28;
    assign counted = section_good & (prb_index < section_count);

    always @(posedge clk) begin
        if (!reset_n) begin
            in_section <= 1'b0;
            section_good <= 1'b0;
            offset <= 3'd0;
            prb_index <= 8'd0;
        end else if (port_valid) begin
            if (port_user) begin
                in_section <= ~port_last;
                section_good <= ~header_bad;
                offset <= 3'd0;
                prb_index <= 8'd0;
            end else if (in_section) begin
                if (port_last) begin
                    in_section <= 1'b0;
                    offset <= 3'd0;
                end else if (completes) begin
                    offset <= offset - 3'd3;
                end else begin
                    offset <= offset + 3'd4;
                end
                if (completes & (prb_index != 8'd255)) begin
                    prb_index <= prb_index + 8'd1;
                end
            end
        end
    end

    // Header fields and the malformed count
    wire header_clk;
    wire malformed_clk;

    dlc_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (port_valid & port_user),
        .test_enable (gate_test),
        .gated_clk   (header_clk)
    );

    always @(posedge header_clk) begin
        section_symbol <= header_symbol;
        section_axc <= header_axc;
        section_first <= header_first[6:0];
        section_count <= header_count;
    end

    dlc_clock_gate u_malformed_gate (
        .clk         (clk),
        .enable      ((port_valid & port_user & header_bad) | ~reset_n),
        .test_enable (gate_test),
        .gated_clk   (malformed_clk)
    );

    always @(posedge malformed_clk) begin
        if (!reset_n)
            count_malformed <= 32'd0;
        else
            count_malformed <= count_malformed + 32'd1;
    end

    // STAGE 1
    // Stage 1 and the output registers share one gate on advance, apart from
    // their valid flags, which reset.
    wire      advance_clk;
    reg       stage_valid;
    reg       stage_fresh;
    reg [7:0] stage_symbol;
    reg [7:0] stage_slot;
    reg [1:0] stage_class;

    always @(posedge clk) begin
        if (!reset_n) begin
            stage_valid <= 1'b0;
            stage_fresh <= 1'b0;
        end else if (advance) begin
            stage_valid <= data_beat & completes & counted;
            stage_fresh <= data_beat & completes & counted;
        end else begin
            stage_fresh <= 1'b0;
        end
    end

    dlc_clock_gate u_advance_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (gate_test),
        .gated_clk   (advance_clk)
    );

    always @(posedge advance_clk) begin
        stage_symbol <= section_symbol;
        stage_slot <= {section_axc, section_first + prb_index[6:0]};
    end

    // CLASSIFICATION
    // The filling symbol changes one edge after the strobe register, so in
    // the first cycle of a beat in this stage it is the value in force at the
    // edge that accepted the beat. A stalled beat keeps the class it got then.
    wire [7:0] distance;
    reg  [1:0] class_now;
    reg  [1:0] class_fresh;

    assign distance = stage_symbol - filling_symbol;

    always @(*) begin
        if (!filling_valid) begin
            class_fresh = 2'd3;
        end else if (distance == 8'd0) begin
            class_fresh = 2'd0;
        end else if (distance == 8'd1) begin
            class_fresh = 2'd1;
        end else if (distance > 8'd128) begin
            class_fresh = 2'd2;
        end else begin
            class_fresh = 2'd3;
        end
        if (stage_fresh) begin
            class_now = class_fresh;
        end else begin
            class_now = stage_class;
        end
    end

    always @(posedge clk) begin
        stage_class <= class_now;
    end

    // BARREL SHIFTER
    wire [223:0] word;

    dlc_barrel_shifter u_shifter (
        .clk          (clk),
        .reset_n      (reset_n),
        .gate_test    (gate_test),
        .advance      (advance),
        .in_valid     (data_beat),
        .in_data      (port_data),
        .in_offset    (offset),
        .in_complete  (completes),
        .out_word     (word)
    );

    // OUTPUT
    always @(posedge clk) begin
        if (!reset_n) begin
            prb_valid <= 1'b0;
        end else if (advance) begin
            prb_valid <= stage_valid;
        end
    end

    always @(posedge advance_clk) begin
        prb_class <= class_now;
        prb_slot <= stage_slot;
    end

    // Exponent from byte 0, then the mantissas as one bit string from bit 7
    // of byte 1 on, each with its first bit as the sign.
    assign prb_data[219:216] = word[3:0];

    genvar m;
    genvar i;
    generate
        for (m = 0; m < 24; m = m + 1) begin : g_mantissa
            for (i = 0; i < 9; i = i + 1) begin : g_bit
                assign prb_data[9*m+8-i] = word[8 + 8*((9*m+i)/8) + 7 - ((9*m+i)%8)];
            end
        end
    endgenerate

endmodule
