// Simulation model of the fakeram_256x128 single-port SRAM macro.
module fakeram_256x128 (
    input  wire           clk,
    input  wire           ce_in,
    input  wire           we_in,
    input  wire [7:0]     addr_in,
    input  wire [127:0]   wd_in,
    output reg  [127:0]   rd_out
);

    reg [127:0] memory [0:255];

    // Read before write, unknown data after an idle cycle
    always @(posedge clk) begin
        if (ce_in === 1'b0) begin
            rd_out <= {128{1'bx}};
        end else if (ce_in === 1'b1 && we_in === 1'b0) begin
            rd_out <= memory[addr_in];
        end else if (ce_in === 1'b1 && we_in === 1'b1) begin
            rd_out <= memory[addr_in];
            memory[addr_in] <= wd_in;
        end else begin
            rd_out <= {128{1'bx}};
            if (we_in !== 1'b0)
                memory[addr_in] <= {128{1'bx}};
        end
    end

endmodule
