// Downlink split-7.2 to CPRI converter for two antenna-carriers.
module dlc #(
    parameter TWIDDLE_MULTIPLIERS = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    output wire         cfg_phase,

    // INGRESS
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire [127:0] s_axis_tdata,
    input  wire [15:0]  s_axis_tkeep,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tlast,

    // EGRESS
    output wire         eg_valid,
    input  wire         eg_ready,
    output wire [31:0]  eg_data,
    output wire         eg_axc,
    output wire         eg_first,

    // SYMBOL STROBE
    input  wire         sym_strobe,
    input  wire [7:0]   sym_number,
    input  wire         sym_long_prefix,

    // AXI4-LITE
    input  wire         s_axil_aresetn,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    output wire [1:0]   s_axil_bresp,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    input  wire [11:0]  s_axil_araddr,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,

    // SCAN
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // CLOCKS AND RESETS
    wire clk_cfg;
    wire reset_n;
    wire cfg_reset_n;
    wire gate_test;

    dlc_clock u_clock (
        .clk            (clk),
        .rst_n          (rst_n),
        .s_axil_aresetn (s_axil_aresetn),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .clk_cfg        (clk_cfg),
        .cfg_phase      (cfg_phase),
        .reset_n        (reset_n),
        .cfg_reset_n    (cfg_reset_n),
        .gate_test      (gate_test)
    );

    // REGISTER BANK
    wire [154:0] bank;
    wire         commit_request;
    wire         commit_ack;
    wire [31:0]  count_late;
    wire [31:0]  count_ahead;
    wire [31:0]  count_malformed;
    wire [31:0]  count_skips;
    wire [31:0]  count_holdoffs;
    wire [31:0]  count_underruns;
    wire [31:0]  count_read_pushes;
    wire [31:0]  count_symbols;

    dlc_regs u_regs (
        .clk_cfg            (clk_cfg),
        .cfg_reset_n        (cfg_reset_n),
        .s_axil_awvalid     (s_axil_awvalid),
        .s_axil_awready     (s_axil_awready),
        .s_axil_awaddr      (s_axil_awaddr),
        .s_axil_wvalid      (s_axil_wvalid),
        .s_axil_wready      (s_axil_wready),
        .s_axil_wdata       (s_axil_wdata),
        .s_axil_wstrb       (s_axil_wstrb),
        .s_axil_bvalid      (s_axil_bvalid),
        .s_axil_bready      (s_axil_bready),
        .s_axil_bresp       (s_axil_bresp),
        .s_axil_arvalid     (s_axil_arvalid),
        .s_axil_arready     (s_axil_arready),
        .s_axil_araddr      (s_axil_araddr),
        .s_axil_rvalid      (s_axil_rvalid),
        .s_axil_rready      (s_axil_rready),
        .s_axil_rdata       (s_axil_rdata),
        .s_axil_rresp       (s_axil_rresp),
        .bank               (bank),
        .commit_request     (commit_request),
        .commit_ack         (commit_ack),
        .count_late         (count_late),
        .count_ahead        (count_ahead),
        .count_malformed    (count_malformed),
        .count_skips        (count_skips),
        .count_holdoffs     (count_holdoffs),
        .count_underruns    (count_underruns),
        .count_read_pushes  (count_read_pushes),
        .count_symbols      (count_symbols)
    );

    // SYMBOL CONTROL
    wire        strobe;
    wire [7:0]  strobe_number;
    wire        filling_valid;
    wire [7:0]  filling_symbol;
    wire        symbol_close;
    wire [95:0] symbol_control;
    wire        release_pulse;

    dlc_control u_control (
        .clk             (clk),
        .reset_n         (reset_n),
        .cfg_reset_n     (cfg_reset_n),
        .gate_test       (gate_test),
        .sym_strobe      (sym_strobe),
        .sym_number      (sym_number),
        .sym_long_prefix (sym_long_prefix),
        .bank            (bank),
        .commit_request  (commit_request),
        .commit_ack      (commit_ack),
        .strobe          (strobe),
        .strobe_number   (strobe_number),
        .filling_valid   (filling_valid),
        .filling_symbol  (filling_symbol),
        .symbol_close    (symbol_close),
        .symbol_control  (symbol_control),
        .release_pulse   (release_pulse),
        .count_skips     (count_skips)
    );

    // INGRESS
    wire         ingress_hold;
    wire         prb_valid;
    wire [1:0]   prb_class;
    wire [7:0]   prb_slot;
    wire [219:0] prb_data;
    wire         prb_ready;

    dlc_ingress u_ingress (
        .clk              (clk),
        .reset_n          (reset_n),
        .gate_test        (gate_test),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tready    (s_axis_tready),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tkeep     (s_axis_tkeep),
        .s_axis_tuser     (s_axis_tuser),
        .s_axis_tlast     (s_axis_tlast),
        .filling_valid    (filling_valid),
        .filling_symbol   (filling_symbol),
        .ingress_hold     (ingress_hold),
        .prb_valid        (prb_valid),
        .prb_class        (prb_class),
        .prb_slot         (prb_slot),
        .prb_data         (prb_data),
        .prb_ready        (prb_ready),
        .count_malformed  (count_malformed)
    );

    // ORDERING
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

    // DATAPATH ENABLE
    wire almost_full_next;
    wire replay_next;
    wire run_next;
    wire enable_read;
    wire enable_rotate;
    wire enable_ifft_flops;
    wire enable_ifft_rams;
    wire enable_egress_in;

    dlc_enable u_enable (
        .clk                (clk),
        .reset_n            (reset_n),
        .almost_full_next   (almost_full_next),
        .replay_next        (replay_next),
        .run_next           (run_next),
        .enable_read        (enable_read),
        .enable_rotate      (enable_rotate),
        .enable_ifft_flops  (enable_ifft_flops),
        .enable_ifft_rams   (enable_ifft_rams),
        .enable_egress_in   (enable_egress_in)
    );

    // GRID READ AND EXPANSION
    wire        read_valid;
    wire        read_first;
    wire        read_axc;
    wire [10:0] read_bin;
    wire [31:0] read_data;
    wire [55:0] read_control;
    wire        transform_retire;

    dlc_grid u_grid (
        .clk                 (clk),
        .reset_n             (reset_n),
        .gate_test           (gate_test),
        .enable              (enable_read),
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

    // ROTATION
    wire        rotate_valid;
    wire        rotate_first;
    wire        rotate_axc;
    wire [31:0] rotate_data;
    wire [23:0] rotate_control;

    dlc_rotate u_rotate (
        .clk             (clk),
        .reset_n         (reset_n),
        .gate_test       (gate_test),
        .enable          (enable_rotate),
        .in_valid        (read_valid),
        .in_first        (read_first),
        .in_axc          (read_axc),
        .in_bin          (read_bin),
        .in_data         (read_data),
        .in_control      (read_control),
        .out_valid       (rotate_valid),
        .out_first       (rotate_first),
        .out_axc         (rotate_axc),
        .out_data        (rotate_data),
        .out_control     (rotate_control)
    );

    // INVERSE FFT
    wire        ifft_valid;
    wire        ifft_first;
    wire        ifft_axc;
    wire [31:0] ifft_data;
    wire [12:0] ifft_control;

    dlc_ifft #(
        .TWIDDLE_MULTIPLIERS (TWIDDLE_MULTIPLIERS)
    ) u_ifft (
        .clk             (clk),
        .reset_n         (reset_n),
        .gate_test       (gate_test),
        .enable_flops    (enable_ifft_flops),
        .enable_rams     (enable_ifft_rams),
        .in_valid        (rotate_valid),
        .in_first        (rotate_first),
        .in_axc          (rotate_axc),
        .in_data         (rotate_data),
        .in_control      (rotate_control),
        .out_valid       (ifft_valid),
        .out_first       (ifft_first),
        .out_axc         (ifft_axc),
        .out_data        (ifft_data),
        .out_control     (ifft_control),
        .retire          (transform_retire)
    );

    // EGRESS
    dlc_egress u_egress (
        .clk               (clk),
        .reset_n           (reset_n),
        .gate_test         (gate_test),
        .enable            (enable_egress_in),
        .in_valid          (ifft_valid),
        .in_first          (ifft_first),
        .in_axc            (ifft_axc),
        .in_data           (ifft_data),
        .in_control        (ifft_control),
        .release_pulse     (release_pulse),
        .eg_valid          (eg_valid),
        .eg_ready          (eg_ready),
        .eg_data           (eg_data),
        .eg_axc            (eg_axc),
        .eg_first          (eg_first),
        .almost_full_next  (almost_full_next),
        .replay_next       (replay_next),
        .count_underruns   (count_underruns),
        .count_symbols     (count_symbols)
    );

    // Scan chains are stitched after placement; the outputs stay low until then.
    assign scan_out = 16'h0000;

endmodule
