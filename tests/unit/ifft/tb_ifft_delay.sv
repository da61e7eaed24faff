// Unit testbench of the flop delay line at even and odd depths.
`timescale 1ps / 1ps
module tb_ifft_delay;

    localparam CYCLES = 400;

    reg         clk = 1'b0;
    reg  [31:0] delay_in = 32'd0;
    reg  [31:0] history [0:CYCLES-1];
    wire [31:0] out_2;
    wire [31:0] out_3;
    wire [31:0] out_5;
    wire [31:0] out_64;
    integer     cycle = 0;
    integer     errors = 0;

    always #452 clk = ~clk;

    dlc_ifft_delay_flops #(.DEPTH (2))  u_line_2  (.clk (clk), .delay_in (delay_in), .delay_out (out_2));
    dlc_ifft_delay_flops #(.DEPTH (3))  u_line_3  (.clk (clk), .delay_in (delay_in), .delay_out (out_3));
    dlc_ifft_delay_flops #(.DEPTH (5))  u_line_5  (.clk (clk), .delay_in (delay_in), .delay_out (out_5));
    dlc_ifft_delay_flops #(.DEPTH (64)) u_line_64 (.clk (clk), .delay_in (delay_in), .delay_out (out_64));

    task check(input integer depth, input [31:0] value);
        begin
            if (cycle >= depth && value !== history[cycle - depth]) begin
                if (errors < 10)
                    $display("FAIL depth %0d cycle %0d: %h, expected %h", depth, cycle, value, history[cycle - depth]);
                errors = errors + 1;
            end
        end
    endtask

    // Inputs change after the falling edge and the outputs are read before the next one.
    always @(negedge clk) begin
        check(2, out_2);
        check(3, out_3);
        check(5, out_5);
        check(64, out_64);
        delay_in = $urandom;
        history[cycle] = delay_in;
        cycle = cycle + 1;
        if (cycle == CYCLES) begin
            $display("ifft delay lines: %0d cycles, %0d errors", CYCLES, errors);
            if (errors == 0)
                $display("PASS");
            else
                $fatal(1, "FAIL");
            $finish;
        end
    end

endmodule
