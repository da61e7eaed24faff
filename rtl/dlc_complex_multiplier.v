// Complex product with a twiddle, convergently rounded to 16 bits.
module dlc_complex_multiplier (
    input  wire        clk,
    input  wire [15:0] a_real,
    input  wire [15:0] a_imag,
    input  wire [15:0] w_cosine,
    input  wire [15:0] w_sine,
    output wire [15:0] y_real,
    output wire [15:0] y_imag
);

    wire signed [15:0] x_real = a_real;
    wire signed [15:0] x_imag = a_imag;
    wire signed [7:0]  cosine_high = w_cosine[15:8];
    wire signed [8:0]  cosine_low = {1'b0, w_cosine[7:0]};
    wire signed [7:0]  sine_high = w_sine[15:8];
    wire signed [8:0]  sine_low = {1'b0, w_sine[7:0]};

    // PARTIAL PRODUCTS
    // Each product is split at bit 8 of the twiddle to keep the first stage short.
    wire signed [23:0] real_cosine_high = x_real * cosine_high;
    wire signed [24:0] real_cosine_low = x_real * cosine_low;
    wire signed [23:0] imag_sine_high = x_imag * sine_high;
    wire signed [24:0] imag_sine_low = x_imag * sine_low;
    wire signed [23:0] real_sine_high = x_real * sine_high;
    wire signed [24:0] real_sine_low = x_real * sine_low;
    wire signed [23:0] imag_cosine_high = x_imag * cosine_high;
    wire signed [24:0] imag_cosine_low = x_imag * cosine_low;

    // Only bits 29:0 reach the wrapped result, so everything is kept modulo 2^30.
    reg  [21:0] partial_real_cosine_high;
    reg  [23:0] partial_real_cosine_low;
    reg  [21:0] partial_imag_sine_high;
    reg  [23:0] partial_imag_sine_low;
    reg  [21:0] partial_real_sine_high;
    reg  [23:0] partial_real_sine_low;
    reg  [21:0] partial_imag_cosine_high;
    reg  [23:0] partial_imag_cosine_low;

    always @(posedge clk) begin
        partial_real_cosine_high <= real_cosine_high[21:0];
        partial_real_cosine_low <= real_cosine_low[23:0];
        partial_imag_sine_high <= imag_sine_high[21:0];
        partial_imag_sine_low <= imag_sine_low[23:0];
        partial_real_sine_high <= real_sine_high[21:0];
        partial_real_sine_low <= real_sine_low[23:0];
        partial_imag_cosine_high <= imag_cosine_high[21:0];
        partial_imag_cosine_low <= imag_cosine_low[23:0];
    end

    // SUMS
    function [29:0] widen(input [23:0] value);
        widen = {{6{value[23]}}, value};
    endfunction

    reg  [29:0] sum_real;
    reg  [29:0] sum_imag;

    always @(posedge clk) begin
        sum_real <= {partial_real_cosine_high, 8'd0} + widen(partial_real_cosine_low)
                    - {partial_imag_sine_high, 8'd0} - widen(partial_imag_sine_low);
        sum_imag <= {partial_real_sine_high, 8'd0} + widen(partial_real_sine_low)
                    + {partial_imag_cosine_high, 8'd0} + widen(partial_imag_cosine_low);
    end

    // ROUNDING
    wire carry_real = sum_real[13] & (sum_real[14] | (|sum_real[12:0]));
    wire carry_imag = sum_imag[13] & (sum_imag[14] | (|sum_imag[12:0]));

    reg  [15:0] result_real;
    reg  [15:0] result_imag;

    always @(posedge clk) begin
        result_real <= sum_real[29:14] + {15'd0, carry_real};
        result_imag <= sum_imag[29:14] + {15'd0, carry_imag};
    end

    assign y_real = result_real;
    assign y_imag = result_imag;

endmodule
