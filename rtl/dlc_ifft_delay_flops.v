// Delay line of DEPTH pushes in flops.
module dlc_ifft_delay_flops #(
    parameter DEPTH = 2
) (
    input  wire        clk,
    input  wire [31:0] delay_in,
    output wire [31:0] delay_out
);

    reg [32*DEPTH-1:0] line;

    always @(posedge clk) begin
        line <= {line[32*DEPTH-33:0], delay_in};
    end

    assign delay_out = line[32*DEPTH-1 -: 32];

endmodule
