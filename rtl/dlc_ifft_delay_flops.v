// Delay line of DEPTH pushes in flops.
module dlc_ifft_delay_flops #(
    parameter DEPTH = 2
) (
    input  wire        clk,
    input  wire [31:0] delay_in,
    output wire [31:0] delay_out
);

    // Stages hold the true value and its complement in turn, ending on the complement, so
    // every stage loads the QN of the one before with no inverter and the last QN is the output.
    reg [32*DEPTH-1:0] line;

    wire [31:0] first = (DEPTH % 2 == 1) ? ~delay_in : delay_in;

    always @(posedge clk) begin
        line <= {~line[32*DEPTH-33:0], first};
    end

    assign delay_out = ~line[32*DEPTH-1 -: 32];

endmodule
