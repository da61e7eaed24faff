// Radix-2 single-delay-feedback stage with the in-group rotation ahead of its butterfly.
module dlc_ifft_stage #(
    parameter STAGE = 1,          // s, 1 to 11
    parameter GROUP_START = 0,    // s0 of the group
    parameter OFFSET = 0          // position of the rotation input, in pushes from the input register
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        start,
    input  wire [23:0] start_control,
    input  wire [3:0]  entry_valid,
    input  wire [51:0] entry_age,
    input  wire [95:0] entry_control,
    input  wire [31:0] in_data,
    output wire [31:0] out_data,
    output wire [31:0] delay_in,
    input  wire [31:0] delay_out
);

    localparam POSITION = STAGE - GROUP_START;

    // SYMBOL CONTROL
    wire        running;
    wire        first;
    wire [11:0] count;
    wire [23:0] control;

    dlc_ifft_track #(
        .OFFSET (OFFSET)
    ) u_track (
        .clk            (clk),
        .reset_n        (reset_n),
        .start          (start),
        .start_control  (start_control),
        .entry_valid    (entry_valid),
        .entry_age      (entry_age),
        .entry_control  (entry_control),
        .running        (running),
        .first          (first),
        .count          (count),
        .control        (control)
    );

    // The phase bit is bit s of the push count, and a stage beyond log2 N stays in phase 0.
    wire bottom = running & (control[3:0] >= STAGE) & count[STAGE];
    wire scale = control[12 + STAGE];

    // ROTATION
    wire [31:0] x;
    wire        butterfly;
    wire        halve;

    generate
        if (POSITION == 1) begin : direct
            assign x = in_data;
            assign butterfly = bottom;
            assign halve = scale;
        end else if (POSITION == 2) begin : trivial
            reg  [31:0] turned;
            reg         bottom_delayed;
            reg         scale_delayed;   // complement, a copy of a control register

            always @(posedge clk) begin
                if (bottom && count[GROUP_START + 1])
                    turned <= {16'd0 - in_data[15:0], in_data[31:16]};
                else
                    turned <= in_data;
                bottom_delayed <= bottom;
                scale_delayed <= ~scale;
            end

            assign x = turned;
            assign butterfly = bottom_delayed;
            assign halve = ~scale_delayed;
        end else begin : constant
            wire [2:0] code;
            reg  [2:0] bottom_delayed;
            reg  [2:0] scale_delayed;

            if (POSITION == 3) begin : eighth
                assign code = bottom ? {count[GROUP_START + 2 : GROUP_START + 1], 1'b0} : 3'd0;
            end else begin : sixteenth
                assign code = bottom ? count[GROUP_START + 3 : GROUP_START + 1] : 3'd0;
            end

            dlc_ifft_rotator #(
                .POINTS ((POSITION == 3) ? 8 : 16)
            ) u_rotator (
                .clk       (clk),
                .code      (code),
                .in_data   (in_data),
                .out_data  (x)
            );

            // Bits 0 and 2 hold the complement, so bit 1 and bit 2 load the QN of the bit
            // before and the butterfly reads the true value at the QN of bit 2.
            always @(posedge clk) begin
                bottom_delayed <= {~bottom_delayed[1:0], ~bottom};
                scale_delayed <= {~scale_delayed[1:0], ~scale};
            end

            assign butterfly = ~bottom_delayed[2];
            assign halve = ~scale_delayed[2];
        end
    endgenerate

    // BUTTERFLY
    wire [16:0] top_real = {delay_out[31], delay_out[31:16]};
    wire [16:0] top_imag = {delay_out[15], delay_out[15:0]};
    wire [16:0] x_real = {x[31], x[31:16]};
    wire [16:0] x_imag = {x[15], x[15:0]};

    wire [16:0] sum_real = top_real + x_real;
    wire [16:0] sum_imag = top_imag + x_imag;
    wire [16:0] difference_real = top_real - x_real;
    wire [16:0] difference_imag = top_imag - x_imag;

    // Convergent halving: ties go to the even neighbour.
    function [15:0] shrink(input [16:0] value, input enable);
        begin
            if (enable)
                shrink = value[16:1] + {15'd0, value[1] & value[0]};
            else
                shrink = value[15:0];
        end
    endfunction

    reg  [31:0] result;

    always @(posedge clk) begin
        if (butterfly)
            result <= {shrink(sum_real, halve), shrink(sum_imag, halve)};
        else
            result <= delay_out;
    end

    assign delay_in = butterfly ? {shrink(difference_real, halve), shrink(difference_imag, halve)} : x;
    assign out_data = result;

endmodule
