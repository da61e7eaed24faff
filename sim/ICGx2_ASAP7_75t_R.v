// Simulation model of the ICGx2 clock-gating cell.
module ICGx2_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg latched;

    // Transparent while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK)
            latched <= ENA | SE;
    end

    assign GCLK = CLK & latched;

endmodule
