// Phase rotation of each subcarrier ahead of the transform.
module dlc_rotate (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         gate_test,
    input  wire         enable,
    input  wire         in_valid,
    input  wire         in_first,
    input  wire         in_axc,
    input  wire [10:0]  in_bin,
    input  wire [31:0]  in_data,
    input  wire [55:0]  in_control,
    output reg          out_valid,
    output reg          out_first,
    output reg          out_axc,
    output reg  [31:0]  out_data,
    output reg  [23:0]  out_control
);

    // CLOCKS
    wire clk_rotate;
    wire clk_symbol;
    wire clk_control;
    reg  [9:1] first_pipe;

    dlc_clock_gate u_gate_rotate (
        .clk         (clk),
        .enable      (enable | ~reset_n),
        .test_enable (gate_test),
        .gated_clk   (clk_rotate)
    );

    dlc_clock_gate u_gate_symbol (
        .clk         (clk),
        .enable      (enable & in_first),
        .test_enable (gate_test),
        .gated_clk   (clk_symbol)
    );

    dlc_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (enable & first_pipe[9]),
        .test_enable (gate_test),
        .gated_clk   (clk_control)
    );

    // SYMBOL SETTINGS
    // The ramp step is kept negated and scaled to the 2048-point table, so that
    // (k * Ncp mod N) * 2048 / N becomes the low 11 bits of k * step.
    wire [8:0]  in_prefix = in_control[12:4];
    reg  [10:0] in_step;

    always @(*) begin
        case (in_control[3:0])
            4'd7:    in_step = {in_prefix[6:0], 4'd0};
            4'd8:    in_step = {in_prefix[7:0], 3'd0};
            4'd9:    in_step = {in_prefix[8:0], 2'd0};
            4'd10:   in_step = {1'b0, in_prefix[8:0], 1'b0};
            default: in_step = {2'd0, in_prefix[8:0]};
        endcase
    end

    reg  [10:0] symbol_step;
    reg  [10:0] symbol_theta0;
    reg  [10:0] symbol_theta1;
    reg  [23:0] symbol_control;

    always @(posedge clk_symbol) begin
        symbol_step <= 11'd0 - in_step;
        symbol_theta0 <= in_control[39:29];
        symbol_theta1 <= in_control[55:45];
        symbol_control <= in_control[23:0];
    end

    // SAMPLE PIPELINE
    reg  [9:1]  valid_pipe;
    reg  [9:1]  axc_pipe;
    reg  [31:0] data_pipe [1:6];
    reg  [10:0] input_bin;
    integer     stage;

    always @(posedge clk_rotate) begin
        if (!reset_n) begin
            valid_pipe <= 9'd0;
            first_pipe <= 9'd0;
            axc_pipe <= 9'd0;
        end else begin
            valid_pipe <= {valid_pipe[8:1], in_valid};
            first_pipe <= {first_pipe[8:1], in_first};
            axc_pipe <= {axc_pipe[8:1], in_axc};
        end
    end

    always @(posedge clk_rotate) begin
        input_bin <= in_bin;
        data_pipe[1] <= in_data;
        for (stage = 2; stage <= 6; stage = stage + 1)
            data_pipe[stage] <= data_pipe[stage - 1];
    end

    // RAMP PRODUCT
    // The phase enters the adder tree as a twelfth term beside the eleven partial products.
    wire [10:0] theta = axc_pipe[1] ? symbol_theta1 : symbol_theta0;
    wire [10:0] partial [0:10];

    genvar bit_number;
    generate
        for (bit_number = 0; bit_number < 11; bit_number = bit_number + 1) begin : products
            assign partial[bit_number] = (symbol_step << bit_number) & {11{input_bin[bit_number]}};
        end
    endgenerate

    reg  [10:0] sum0;
    reg  [10:0] sum1;
    reg  [10:0] sum2;
    reg  [10:0] sum3;
    reg  [10:0] pair0;
    reg  [10:0] pair1;
    reg  [10:0] twiddle_index;

    always @(posedge clk_rotate) begin
        sum0 <= theta + partial[0] + partial[1];
        sum1 <= partial[2] + partial[3] + partial[4];
        sum2 <= partial[5] + partial[6] + partial[7];
        sum3 <= partial[8] + partial[9] + partial[10];
        pair0 <= sum0 + sum1;
        pair1 <= sum2 + sum3;
        twiddle_index <= pair0 + pair1;
    end

    // TWIDDLE AND PRODUCT
    wire [15:0] twiddle_cosine;
    wire [15:0] twiddle_sine;
    wire [15:0] product_real;
    wire [15:0] product_imag;

    dlc_twiddle_rom u_twiddle (
        .clk    (clk_rotate),
        .index  (twiddle_index),
        .cosine (twiddle_cosine),
        .sine   (twiddle_sine)
    );

    dlc_complex_multiplier u_multiplier (
        .clk      (clk_rotate),
        .a_real   (data_pipe[6][31:16]),
        .a_imag   (data_pipe[6][15:0]),
        .w_cosine (twiddle_cosine),
        .w_sine   (twiddle_sine),
        .y_real   (product_real),
        .y_imag   (product_imag)
    );

    // OUTPUT
    always @(posedge clk_rotate) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_axc <= 1'b0;
        end else begin
            out_valid <= valid_pipe[9];
            out_first <= first_pipe[9];
            out_axc <= axc_pipe[9];
        end
    end

    always @(posedge clk_rotate) begin
        out_data <= valid_pipe[9] ? {product_real, product_imag} : 32'd0;
    end

    always @(posedge clk_control) begin
        out_control <= symbol_control;
    end

endmodule
