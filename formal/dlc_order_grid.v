// Order and grid units joined as in the top, for proofs that need the grid hand-over from both sides.
module dlc_order_grid (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         gate_test,

    // ORDERING
    input  wire         strobe,
    input  wire [7:0]   strobe_number,
    input  wire         prb_valid,
    input  wire [1:0]   prb_class,
    input  wire [7:0]   prb_slot,
    input  wire [219:0] prb_data,
    output wire         prb_ready,
    output wire         ingress_hold,
    output wire [31:0]  count_late,
    output wire [31:0]  count_ahead,
    output wire [31:0]  count_holdoffs,

    // GRID READ
    input  wire         enable,
    input  wire         symbol_close,
    input  wire [95:0]  symbol_control,
    input  wire         transform_retire,
    output wire         run_next,
    output wire         read_valid,
    output wire         read_first,
    output wire         read_axc,
    output wire [10:0]  read_bin,
    output wire [31:0]  read_data,
    output wire [55:0]  read_control,
    output wire [31:0]  count_read_pushes
);

    wire         grid_write;
    wire         grid_write_index;
    wire [7:0]   grid_write_address;
    wire [219:0] grid_write_data;
    wire [255:0] valid_map0;
    wire [255:0] valid_map1;
    wire         grid_ready;
    wire         grid_ready_index;
    wire         read_start;
    wire         read_done;

    dlc_order u_order (
        .clk                 (clk),
        .reset_n             (reset_n),
        .gate_test           (gate_test),
        .strobe              (strobe),
        .strobe_number       (strobe_number),
        .prb_valid           (prb_valid),
        .prb_class           (prb_class),
        .prb_slot            (prb_slot),
        .prb_data            (prb_data),
        .prb_ready           (prb_ready),
        .ingress_hold        (ingress_hold),
        .grid_write          (grid_write),
        .grid_write_index    (grid_write_index),
        .grid_write_address  (grid_write_address),
        .grid_write_data     (grid_write_data),
        .valid_map0          (valid_map0),
        .valid_map1          (valid_map1),
        .grid_ready          (grid_ready),
        .grid_ready_index    (grid_ready_index),
        .read_start          (read_start),
        .read_done           (read_done),
        .count_late          (count_late),
        .count_ahead         (count_ahead),
        .count_holdoffs      (count_holdoffs)
    );

    dlc_grid u_grid (
        .clk                 (clk),
        .reset_n             (reset_n),
        .gate_test           (gate_test),
        .enable              (enable),
        .grid_write          (grid_write),
        .grid_write_index    (grid_write_index),
        .grid_write_address  (grid_write_address),
        .grid_write_data     (grid_write_data),
        .valid_map0          (valid_map0),
        .valid_map1          (valid_map1),
        .grid_ready          (grid_ready),
        .grid_ready_index    (grid_ready_index),
        .read_start          (read_start),
        .read_done           (read_done),
        .symbol_close        (symbol_close),
        .symbol_control      (symbol_control),
        .transform_retire    (transform_retire),
        .run_next            (run_next),
        .read_valid          (read_valid),
        .read_first          (read_first),
        .read_axc            (read_axc),
        .read_bin            (read_bin),
        .read_data           (read_data),
        .read_control        (read_control),
        .count_read_pushes   (count_read_pushes)
    );

endmodule
