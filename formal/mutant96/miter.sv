// Original and mutant order and grid pair, compared from one cycle of reset on.
module dlc_order_grid_miter (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         gate_test,
    input  wire         strobe,
    input  wire [7:0]   strobe_number,
    input  wire         prb_valid,
    input  wire [1:0]   prb_class,
    input  wire [7:0]   prb_slot,
    input  wire [219:0] prb_data,
    input  wire         enable,
    input  wire         symbol_close,
    input  wire [95:0]  symbol_control,
    input  wire         transform_retire,
    input  wire [255:0] staging_read,       // macro read data, one value for both copies
    input  wire [63:0]  list_read,
    input  wire [255:0] grid0_read,
    input  wire [255:0] grid1_read
);

    wire        ports_equal;
    wire        pins_equal;
    wire        registers_equal;
    wire        original_grid_ready;
    wire        mutant_grid_ready;
    wire        reading;
    wire        sample_last;
    wire        sample_axc;
    wire [10:0] sample_index;
    wire        read_start;
    wire [2:0]  ring_read;
    wire [2:0]  ring_write;

    dlc_order_grid_pair pair (
        .clk                            (clk),
        .reset_n                        (reset_n),
        .gate_test                      (gate_test),
        .strobe                         (strobe),
        .strobe_number                  (strobe_number),
        .prb_valid                      (prb_valid),
        .prb_class                      (prb_class),
        .prb_slot                       (prb_slot),
        .prb_data                       (prb_data),
        .enable                         (enable),
        .symbol_close                   (symbol_close),
        .symbol_control                 (symbol_control),
        .transform_retire               (transform_retire),
        .u_order_u_staging_u_macro_rd_out (staging_read),
        .u_order_u_list_u_macro_rd_out (list_read),
        .u_grid_u_grid0_u_macro_rd_out (grid0_read),
        .u_grid_u_grid1_u_macro_rd_out (grid1_read),
        .ports_equal                    (ports_equal),
        .pins_equal                     (pins_equal),
        .registers_equal                (registers_equal),
        .original_u_order_grid_ready    (original_grid_ready),
        .mutant_u_order_grid_ready      (mutant_grid_ready),
        .u_grid_reading                 (reading),
        .u_grid_sample_last             (sample_last),
        .u_grid_sample_axc              (sample_axc),
        .u_grid_sample_index            (sample_index),
        .u_grid_read_start              (read_start),
        .u_grid_ring_read               (ring_read),
        .u_grid_ring_write              (ring_write)
    );

    // RESET CYCLE
    // Both copies power up in one and the same state, whatever it is, since
    // the mutant has the registers of the original. The grid's ring pointers
    // power up in range: out of range, each copy would read a free value of
    // its own from the control ring into the head word during the reset cycle.
    reg checking = 1'b0;

    always @(posedge clk)
        checking <= 1'b1;

    always @(*) begin
        if (!checking) begin
            assume (!reset_n);
            assume (registers_equal);
            assume (original_grid_ready == mutant_grid_ready);
            assume ((ring_read <= 3'd4) && (ring_write <= 3'd4));
        end
    end

    // PORTS
    always @(*) begin
        if (checking)
            ports: assert (ports_equal);
    end

    // INVARIANTS
    // The macros return one value to both copies, which holds only while
    // their pins agree, so the pins are checked in every cycle.
    always @(*) begin
        pins: assert (pins_equal);
        registers: assert (registers_equal);
        pointers: assert ((ring_read <= 3'd4) && (ring_write <= 3'd4));
        if (original_grid_ready != mutant_grid_ready)
            ready_apart: assert (reading & ~sample_last & ~read_start);
        if (checking & read_start)
            read_started: assert (reading & ~sample_last & ~sample_axc & (sample_index == 11'd0));
    end

endmodule
