// Divided configuration clock, its phase output and the registered resets.
module dlc_clock (
    input  wire clk,
    input  wire rst_n,
    input  wire s_axil_aresetn,
    input  wire scan_en,
    input  wire test_mode,
    output wire clk_cfg,
    output reg  cfg_phase,
    output reg  reset_n,
    output reg  cfg_reset_n,
    output wire gate_test
);

    reg toggle;

    assign gate_test = scan_en | test_mode;

    // DIVIDER
    // Written as an if so that an unknown start state settles in four-state simulation.
    always @(posedge clk) begin
        if (toggle)
            toggle <= 1'b0;
        else
            toggle <= 1'b1;
    end

    always @(posedge clk)
        cfg_phase <= toggle;

    // The generated clock is defined on this gate's output pin.
    dlc_clock_gate u_cfg_gate (
        .clk         (clk),
        .enable      (toggle),
        .test_enable (gate_test),
        .gated_clk   (clk_cfg)
    );

    // RESET REGISTERS
    always @(posedge clk)
        reset_n <= rst_n;

    always @(posedge clk_cfg)
        cfg_reset_n <= s_axil_aresetn;

endmodule
