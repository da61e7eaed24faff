// Single-port SRAM wrapper that holds read data through stalls.
module dlc_ram_256x64 #(
    parameter HOLD = 1          // 0 where advance is tied high
) (
    input  wire           clk,
    input  wire           reset_n,
    input  wire           gate_test,
    input  wire           chip_enable,
    input  wire           write_enable,
    input  wire [7:0]     address,
    input  wire [63:0]    write_data,
    input  wire           advance,
    output wire [63:0]    read_data
);

    wire [63:0]    macro_data;
    reg            read_pending;   // a read was issued at the last edge
    reg            hold_valid;
    reg  [63:0]    hold_data;

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (macro_data)
    );

    // HOLD CONTROL
    always @(posedge clk) begin
        if (!reset_n) begin
            read_pending <= 1'b0;
            hold_valid <= 1'b0;
        end else begin
            read_pending <= chip_enable & ~write_enable;
            if (advance)
                hold_valid <= 1'b0;
            else if (read_pending)
                hold_valid <= 1'b1;
        end
    end

    // HOLD DATA
    // A reader that never stalls ties advance high and sets HOLD to 0. The
    // read data then passes straight through, and the hold registers, which
    // nothing reads, are left to synthesis to remove.
    generate
        if (HOLD) begin : held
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
        end else begin : direct
            assign read_data = macro_data;
        end
    endgenerate

endmodule
