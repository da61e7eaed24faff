// Constant rotation by a multiple of W16 with the twiddle table's rounding.
module dlc_ifft_rotator #(
    parameter POINTS = 16   // 8 or 16
) (
    input  wire        clk,
    input  wire [2:0]  code,   // rotation in units of W16
    input  wire [31:0] in_data,
    output wire [31:0] out_data
);

    // Table values C(128), S(128) and C(256) of the twiddle table.
    localparam [14:0] NEAR = 15'd15137;
    localparam [14:0] FAR = 15'd6270;
    localparam [14:0] DIAGONAL = 15'd11585;

    wire [2:0] turn = (POINTS == 8) ? {code[2:1], 1'b0} : code;

    wire signed [15:0] x_real = in_data[31:16];
    wire signed [15:0] x_imag = in_data[15:0];

    // CONSTANT PRODUCTS
    wire signed [15:0] near_k = NEAR;
    wire signed [15:0] far_k = FAR;
    wire signed [15:0] diagonal_k = DIAGONAL;

    wire signed [31:0] real_near = x_real * near_k;
    wire signed [31:0] real_far = x_real * far_k;
    wire signed [31:0] real_diagonal = x_real * diagonal_k;
    wire signed [31:0] imag_near = x_imag * near_k;
    wire signed [31:0] imag_far = x_imag * far_k;
    wire signed [31:0] imag_diagonal = x_imag * diagonal_k;
    wire [29:0] real_unit = {x_real, 14'd0};
    wire [29:0] imag_unit = {x_imag, 14'd0};

    // Only the cosine changes sign over the half turn used, so the products take the
    // magnitudes and y_real is negated after rounding, which is exact because ties go to even.
    reg  [29:0] real_c;
    reg  [29:0] imag_s;
    reg  [29:0] real_s;
    reg  [29:0] imag_c;
    reg         negate_real;
    reg         subtract;

    always @(posedge clk) begin
        case (turn)
            3'd0: real_c <= real_unit;
            3'd1: real_c <= real_near[29:0];
            3'd2: real_c <= real_diagonal[29:0];
            3'd3: real_c <= real_far[29:0];
            3'd4: real_c <= 30'd0;
            3'd5: real_c <= real_far[29:0];
            3'd6: real_c <= real_diagonal[29:0];
            default: real_c <= real_near[29:0];
        endcase
        case (turn)
            3'd0: imag_c <= imag_unit;
            3'd1: imag_c <= imag_near[29:0];
            3'd2: imag_c <= imag_diagonal[29:0];
            3'd3: imag_c <= imag_far[29:0];
            3'd4: imag_c <= 30'd0;
            3'd5: imag_c <= imag_far[29:0];
            3'd6: imag_c <= imag_diagonal[29:0];
            default: imag_c <= imag_near[29:0];
        endcase
        case (turn)
            3'd0: real_s <= 30'd0;
            3'd1: real_s <= real_far[29:0];
            3'd2: real_s <= real_diagonal[29:0];
            3'd3: real_s <= real_near[29:0];
            3'd4: real_s <= real_unit;
            3'd5: real_s <= real_near[29:0];
            3'd6: real_s <= real_diagonal[29:0];
            default: real_s <= real_far[29:0];
        endcase
        case (turn)
            3'd0: imag_s <= 30'd0;
            3'd1: imag_s <= imag_far[29:0];
            3'd2: imag_s <= imag_diagonal[29:0];
            3'd3: imag_s <= imag_near[29:0];
            3'd4: imag_s <= imag_unit;
            3'd5: imag_s <= imag_near[29:0];
            3'd6: imag_s <= imag_diagonal[29:0];
            default: imag_s <= imag_far[29:0];
        endcase
        negate_real <= turn[2];
        subtract <= ~turn[2];
    end

    // SUMS
    reg  [29:0] sum_real;
    reg  [29:0] sum_imag;
    reg         negate_real_sum;   // complement

    always @(posedge clk) begin
        sum_real <= subtract ? real_c - imag_s : real_c + imag_s;
        sum_imag <= subtract ? real_s + imag_c : real_s - imag_c;
        negate_real_sum <= ~negate_real;
    end

    // ROUNDING
    wire        carry_real = sum_real[13] & (sum_real[14] | (|sum_real[12:0]));
    wire        carry_imag = sum_imag[13] & (sum_imag[14] | (|sum_imag[12:0]));
    wire [15:0] round_real = sum_real[29:14] + {15'd0, carry_real};
    wire [15:0] round_imag = sum_imag[29:14] + {15'd0, carry_imag};

    reg  [31:0] result;

    always @(posedge clk) begin
        result <= {negate_real_sum ? round_real : 16'd0 - round_real, round_imag};
    end

    assign out_data = result;

endmodule
