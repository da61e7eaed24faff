// Two-register barrel shifter that cuts 28-byte PRBs out of 16-byte beats.
module dlc_barrel_shifter (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         gate_test,
    input  wire         advance,
    input  wire         in_valid,       // data beat of a section
    input  wire [127:0] in_data,
    input  wire [2:0]   in_offset,      // bytes already held for the PRB, in words of 4
    input  wire         in_complete,    // the beat holds the last byte of a PRB
    output reg  [223:0] out_word        // PRB bytes 0 to 27, byte b in [8b+7:8b]
);

    // STAGE 1: SHIFT BY 0 TO 3 WORDS
    reg         shift_valid;
    reg         shift_complete;
    reg         shift_high;
    reg [2:0]   shift_offset;
    reg [223:0] shift_data;

    wire [223:0] beat_wide;
    assign beat_wide = {96'd0, in_data};

    always @(posedge clk) begin
        if (!reset_n) begin
            shift_valid <= 1'b0;
            shift_complete <= 1'b0;
        end else if (advance) begin
            shift_valid <= in_valid;
            shift_complete <= in_valid & in_complete;
        end
    end

    wire        shift_clk;

    dlc_clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (advance & in_valid),
        .test_enable (gate_test),
        .gated_clk   (shift_clk)
    );

    always @(posedge shift_clk) begin
        shift_high <= in_offset[2];
        shift_offset <= in_offset;
        case (in_offset[1:0])
            2'd0: shift_data <= beat_wide;
            2'd1: shift_data <= {beat_wide[191:0], 32'd0};
            2'd2: shift_data <= {beat_wide[159:0], 64'd0};
            default: shift_data <= {beat_wide[127:0], 96'd0};
        endcase
    end

    // STAGE 2: SHIFT BY 4 WORDS AND MERGE
    // The residual holds the first bytes of the PRB in progress; lanes at or
    // above the offset are masked, so a stale residual never leaks in.
    reg  [191:0] residual;
    wire [319:0] placed;
    wire [191:0] residual_mask;
    wire [223:0] merged;

    assign placed = shift_high ? {shift_data[191:0], 128'd0} : {96'd0, shift_data};

    genvar lane;
    generate
        for (lane = 0; lane < 6; lane = lane + 1) begin : g_mask
            assign residual_mask[32*lane+31:32*lane] = (shift_offset > lane) ? 32'hFFFFFFFF : 32'd0;
        end
    endgenerate

    assign merged = {32'd0, residual & residual_mask} | placed[223:0];

    wire         merge_clk;
    wire         word_clk;

    dlc_clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (advance & shift_valid),
        .test_enable (gate_test),
        .gated_clk   (merge_clk)
    );

    dlc_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (advance & shift_valid & shift_complete),
        .test_enable (gate_test),
        .gated_clk   (word_clk)
    );

    always @(posedge merge_clk) begin
        residual <= shift_complete ? {96'd0, placed[319:224]} : merged[191:0];
    end

    always @(posedge word_clk) begin
        out_word <= merged;
    end

endmodule
