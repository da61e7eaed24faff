// Two-port register file wrapper that holds read data through stalls.
module dlc_rf_64x64 (
    input  wire           clk,
    input  wire           reset_n,
    input  wire           gate_test,
    input  wire           read_enable,
    input  wire [5:0]     read_address,
    input  wire           advance,
    output wire [63:0]    read_data,
    input  wire           write_enable,
    input  wire [5:0]     write_address,
    input  wire [63:0]    write_data
);

    wire [63:0]    macro_data;
    reg            read_pending;   // a read was issued at the last edge
    reg            hold_valid;
    reg  [63:0]    hold_data;

    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (macro_data),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

    // HOLD CONTROL
    always @(posedge clk) begin
        if (!reset_n) begin
            read_pending <= 1'b0;
            hold_valid <= 1'b0;
        end else begin
            read_pending <= read_enable;
            if (advance)
                hold_valid <= 1'b0;
            else if (read_pending)
                hold_valid <= 1'b1;
        end
    end

    // HOLD DATA
    wire           hold_clk;

    dlc_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (~advance & read_pending),
        .test_enable (gate_test),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_data <= macro_data;
    end

    assign read_data = hold_valid ? hold_data : macro_data;

endmodule
