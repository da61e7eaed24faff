// Simulation model of the fakeregfile_64x64 two-port register file macro.
module fakeregfile_64x64 (
    input  wire           rclk,
    input  wire           ren_in,
    input  wire [5:0]     raddr_in,
    output reg  [63:0]    rdata_out,
    input  wire           wclk,
    input  wire           wen_in,
    input  wire [5:0]     waddr_in,
    input  wire [63:0]    wdata_in,
    input  wire [63:0]    wmask_in
);

    reg [63:0] memory [0:63];

    // READ PORT
    always @(posedge rclk) begin
        if (ren_in === 1'b1)
            rdata_out <= memory[raddr_in];
        else
            rdata_out <= {64{1'bx}};
    end

    // WRITE PORT
    always @(posedge wclk) begin
        if (wen_in === 1'b1)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        else if (wen_in !== 1'b0)
            memory[waddr_in] <= {64{1'bx}};
    end

endmodule
