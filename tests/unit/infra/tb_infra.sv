module tb_infra;

    // STIMULUS
    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          s_axil_aresetn = 1'b0;
    reg          scan_en = 1'b0;
    reg          test_mode = 1'b0;
    reg          sym_strobe = 1'b0;
    reg  [7:0]   sym_number = 8'd0;
    reg          sym_long_prefix = 1'b0;
    reg          s_axil_awvalid = 1'b0;
    reg  [11:0]  s_axil_awaddr = 12'd0;
    reg          s_axil_wvalid = 1'b0;
    reg  [31:0]  s_axil_wdata = 32'd0;
    reg  [3:0]   s_axil_wstrb = 4'd0;
    reg          s_axil_bready = 1'b0;
    reg          s_axil_arvalid = 1'b0;
    reg  [11:0]  s_axil_araddr = 12'd0;
    reg          s_axil_rready = 1'b0;

    wire         clk_cfg;
    wire         cfg_phase;
    wire         reset_n;
    wire         cfg_reset_n;
    wire         gate_test;
    wire         s_axil_awready;
    wire         s_axil_wready;
    wire         s_axil_bvalid;
    wire [1:0]   s_axil_bresp;
    wire         s_axil_arready;
    wire         s_axil_rvalid;
    wire [31:0]  s_axil_rdata;
    wire [1:0]   s_axil_rresp;
    wire [154:0] bank;
    wire         commit_request;
    wire         commit_ack;
    wire         strobe;
    wire [7:0]   strobe_number;
    wire         filling_valid;
    wire [7:0]   filling_symbol;
    wire         symbol_close;
    wire [95:0]  symbol_control;
    wire         release_pulse;
    wire [31:0]  count_skips;

    always #452 clk = ~clk;

    // DEVICES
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
        .count_late         (32'h1000_0040),
        .count_ahead        (32'h1000_0044),
        .count_malformed    (32'h1000_0048),
        .count_skips        (count_skips),
        .count_holdoffs     (32'h1000_0050),
        .count_underruns    (32'h1000_0054),
        .count_read_pushes  (32'h1000_0058),
        .count_symbols      (32'h1000_005C)
    );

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

    // MONITORS
    // Edge k is the k-th rising edge of clk; a signal seen high at edge k was high in cycle k.
    integer cycle = 0;
    integer close_total = 0;
    integer pulse_total = 0;
    integer last_pulse_edge = 0;
    integer last_close_edge = 0;
    reg [95:0] last_control = 96'd0;
    integer errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (symbol_close === 1'b1) begin
            close_total <= close_total + 1;
            last_control <= symbol_control;
            last_close_edge <= cycle + 1;
        end
        if (release_pulse === 1'b1) begin
            pulse_total <= pulse_total + 1;
            last_pulse_edge <= cycle + 1;
        end
    end

    // Ready must stay low while the registered reset is asserted.
    always @(posedge clk_cfg) begin
        if (cfg_reset_n === 1'b0 && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)) begin
            $display("FAIL ready high during reset at %0t", $time);
            errors = errors + 1;
        end
        if (s_axil_bresp !== 2'b00 || s_axil_rresp !== 2'b00) begin
            $display("FAIL response not OKAY at %0t", $time);
            errors = errors + 1;
        end
    end

    initial begin
        #5_000_000;
        $fatal(1, "tb_infra: timeout");
    end

    // ACCESS TASKS
    task expect_value(input [31:0] actual, input [31:0] expected, input [8*32-1:0] label);
        begin
            if (actual !== expected) begin
                $display("FAIL %0s at %0t: expected %h, got %h", label, $time, expected, actual);
                errors = errors + 1;
            end
        end
    endtask

    function [95:0] control_word(input [3:0] log2_size, input [8:0] prefix, input [10:0] scaling,
                                 input [15:0] phase0, input [15:0] phase1, input [19:0] band0, input [19:0] band1);
        control_word = {band1, band0, phase1, phase0, scaling, prefix, log2_size};
    endfunction

    task wait_cycles(input integer count);
        integer i;
        begin
            for (i = 0; i < count; i = i + 1)
                @(negedge clk);
        end
    endtask

    // Moves to the middle of a clk cycle that ends on a clk_cfg edge.
    task next_slot;
        begin
            @(negedge clk);
            while (cfg_phase !== 1'b0)
                @(negedge clk);
        end
    endtask

    task axi_write(input [11:0] address, input [31:0] data, input [3:0] strobe_bits);
        reg address_done;
        reg data_done;
        begin
            next_slot;
            s_axil_awvalid = 1'b1;
            s_axil_awaddr = address;
            s_axil_wvalid = 1'b1;
            s_axil_wdata = data;
            s_axil_wstrb = strobe_bits;
            address_done = 1'b0;
            data_done = 1'b0;
            while (!(address_done && data_done)) begin
                if (s_axil_awvalid && s_axil_awready)
                    address_done = 1'b1;
                if (s_axil_wvalid && s_axil_wready)
                    data_done = 1'b1;
                next_slot;
                if (address_done)
                    s_axil_awvalid = 1'b0;
                if (data_done)
                    s_axil_wvalid = 1'b0;
            end
            s_axil_bready = 1'b1;
            while (s_axil_bvalid !== 1'b1)
                next_slot;
            next_slot;
            s_axil_bready = 1'b0;
        end
    endtask

    task axi_read(input [11:0] address, output [31:0] data);
        begin
            next_slot;
            s_axil_arvalid = 1'b1;
            s_axil_araddr = address;
            while (s_axil_arready !== 1'b1)
                next_slot;
            next_slot;
            s_axil_arvalid = 1'b0;
            s_axil_rready = 1'b1;
            while (s_axil_rvalid !== 1'b1)
                next_slot;
            data = s_axil_rdata;
            next_slot;
            s_axil_rready = 1'b0;
        end
    endtask

    task check_register(input [11:0] address, input [31:0] expected, input [8*32-1:0] label);
        reg [31:0] data;
        begin
            axi_read(address, data);
            expect_value(data, expected, label);
        end
    endtask

    // Drives one strobe; strobe_edge is the clk edge that samples it.
    integer strobe_edge = 0;

    task send_strobe(input [7:0] number);
        begin
            @(negedge clk);
            sym_strobe = 1'b1;
            sym_number = number;
            strobe_edge = cycle + 1;
            @(negedge clk);
            sym_strobe = 1'b0;
        end
    endtask

    // Drives a strobe that is sampled on the clk_cfg edge completing a register write.
    // write_go is high for both clk cycles of a clk_cfg cycle, so the second one is taken.
    task strobe_on_write(input [7:0] number);
        begin
            @(negedge clk);
            while (u_regs.write_go !== 1'b1 || cfg_phase !== 1'b0)
                @(negedge clk);
            sym_strobe = 1'b1;
            sym_number = number;
            strobe_edge = cycle + 1;
            @(negedge clk);
            sym_strobe = 1'b0;
        end
    endtask

    // CLOSE TIMING
    // The registered strobe is seen one edge after strobe_edge, and symbol_close
    // CLOSE_DELAY edges after that.
    localparam integer CLOSE_DELAY = 4;

    task wait_for_close;
        begin
            while (cycle < strobe_edge + 1 + CLOSE_DELAY)
                @(negedge clk);
        end
    endtask

    task strobe_and_settle(input [7:0] number);
        integer closes_seen;
        begin
            closes_seen = close_total;
            send_strobe(number);
            wait_for_close;
            if (close_total != closes_seen)
                expect_value(last_close_edge - strobe_edge, 1 + CLOSE_DELAY, "close four cycles after strobe");
        end
    endtask

    // TEST SEQUENCE
    reg [31:0] data;
    reg [31:0] data_early;
    integer    closes_before;
    integer    pulses_before;
    integer    open_edge;
    integer    first_ready_edge;
    integer    i;
    reg [95:0] expected_control;
    reg [31:0] phase_before;
    reg [15:0] phase0_expected;
    reg [15:0] phase1_expected;

    localparam [19:0] BAND_RESET = {1'b0, 11'd1412, 8'd106};
    localparam [17:0] RELEASE_RESET = 18'd67456;

    initial begin
        // Release of both resets, with a master that holds its valids high during the reset
        wait_cycles(6);
        s_axil_arvalid = 1'b1;
        s_axil_araddr = 12'h000;
        wait_cycles(6);
        expect_value(s_axil_rvalid, 1'b0, "no read during reset");
        s_axil_arvalid = 1'b0;
        rst_n = 1'b1;

        // ACCESS IN THE FIRST CYCLE AFTER THE CONFIGURATION RESET
        next_slot;
        s_axil_aresetn = 1'b1;
        next_slot;
        expect_value(cfg_reset_n, 1'b1, "cfg_reset_n released");
        s_axil_arvalid = 1'b1;
        s_axil_araddr = 12'h014;
        expect_value(s_axil_arready, 1'b1, "arready in first cycle");
        next_slot;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;
        while (s_axil_rvalid !== 1'b1)
            next_slot;
        expect_value(s_axil_rdata, 32'd144, "first read after reset");
        next_slot;
        s_axil_rready = 1'b0;

        // RESET VALUES
        check_register(12'h000, 32'h444C4303, "ID");
        check_register(12'h004, 32'd0, "COMMIT reset");
        check_register(12'h010, 32'd11, "SIZE reset");
        check_register(12'h014, 32'd144, "PREFIX reset");
        check_register(12'h018, 32'h7FF, "SCALING reset");
        check_register(12'h01C, {14'd0, RELEASE_RESET}, "RELEASE reset");
        check_register(12'h020, 32'h0005846A, "BAND0 reset");
        check_register(12'h024, 32'h0005846A, "BAND1 reset");
        check_register(12'h028, 32'd0, "PHASE_STEP0 reset");
        check_register(12'h02C, 32'd0, "PHASE_STEP1 reset");
        check_register(12'h030, 32'd176, "PREFIX_LONG reset");
        check_register(12'h034, 32'd0, "PHASE_LONG0 reset");
        check_register(12'h038, 32'd0, "PHASE_LONG1 reset");
        check_register(12'h040, 32'h1000_0040, "LATE");
        check_register(12'h044, 32'h1000_0044, "AHEAD");
        check_register(12'h048, 32'h1000_0048, "MALFORMED");
        check_register(12'h04C, 32'd0, "SKIPS reset");
        check_register(12'h050, 32'h1000_0050, "HOLDOFFS");
        check_register(12'h054, 32'h1000_0054, "UNDERRUNS");
        check_register(12'h058, 32'h1000_0058, "READ_PUSHES");
        check_register(12'h05C, 32'h1000_005C, "SYMBOLS");
        check_register(12'h00C, 32'd0, "unlisted 0x00C");
        check_register(12'h03C, 32'd0, "unlisted 0x03C");
        check_register(12'hFFC, 32'd0, "unlisted 0xFFC");
        check_register(12'h017, 32'd144, "address bits 1:0 ignored");
        if (bank !== {16'd0, 16'd0, 9'd176, 16'd0, 16'd0, BAND_RESET, BAND_RESET, RELEASE_RESET, 11'h7FF, 9'd144, 4'd11}) begin
            $display("FAIL bank packing: %h", bank);
            errors = errors + 1;
        end

        // BYTE STROBES
        axi_write(12'h01C, 32'h0001_2345, 4'b0001);
        check_register(12'h01C, 32'h0001_0745, "RELEASE byte 0");
        axi_write(12'h01C, 32'hFFFF_FFFF, 4'b0100);
        check_register(12'h01C, 32'h0003_0745, "RELEASE byte 2");
        axi_write(12'h01C, 32'hFFFF_AB00, 4'b0010);
        check_register(12'h01C, 32'h0003_AB45, "RELEASE byte 1");
        expect_value(bank[41:24], 18'h3AB45, "RELEASE bit 17 in the bank");
        axi_write(12'h030, 32'hFFFF_FFFF, 4'b1111);
        check_register(12'h030, 32'h0000_01FF, "PREFIX_LONG bits 8:0");
        expect_value(bank[122:114], 9'h1FF, "PREFIX_LONG in the bank");
        axi_write(12'h030, 32'h0000_0000, 4'b0010);
        check_register(12'h030, 32'h0000_00FF, "PREFIX_LONG byte 1");
        axi_write(12'h030, 32'd176, 4'b0001);
        check_register(12'h030, 32'd176, "PREFIX_LONG byte 0");
        axi_write(12'h034, 32'hFFFF_FFFF, 4'b1111);
        check_register(12'h034, 32'h0000_FFFF, "PHASE_LONG0 bits 15:0");
        expect_value(bank[138:123], 16'hFFFF, "PHASE_LONG0 in the bank");
        axi_write(12'h034, 32'h0000_0000, 4'b0001);
        check_register(12'h034, 32'h0000_FF00, "PHASE_LONG0 byte 0");
        axi_write(12'h038, 32'h1234_5678, 4'b0010);
        check_register(12'h038, 32'h0000_5600, "PHASE_LONG1 byte 1");
        expect_value(bank[154:139], 16'h5600, "PHASE_LONG1 in the bank");
        axi_write(12'h034, 32'd0, 4'b1111);
        axi_write(12'h038, 32'd0, 4'b1111);
        axi_write(12'h020, 32'hFFFF_FFFF, 4'b1000);
        check_register(12'h020, 32'h0105_846A, "BAND0 dc_gap byte");
        axi_write(12'h020, 32'h0000_0000, 4'b0000);
        check_register(12'h020, 32'h0105_846A, "no strobe, no change");
        axi_write(12'h024, 32'hFFFF_FFFF, 4'b1111);
        check_register(12'h024, 32'h0107_FFFF, "BAND1 fields only");
        axi_write(12'h024, 32'h0005_846A, 4'b1111);
        axi_write(12'h03C, 32'hFFFF_FFFF, 4'b1111);
        check_register(12'h03C, 32'd0, "unlisted write ignored");
        axi_write(12'h000, 32'hFFFF_FFFF, 4'b1111);
        check_register(12'h000, 32'h444C4303, "ID write ignored");
        axi_write(12'h004, 32'h0000_0001, 4'b0010);
        check_register(12'h004, 32'd0, "COMMIT needs byte 0");

        // FIRST STROBE CLOSES NOTHING
        expect_value(filling_valid, 1'b0, "no filling before strobe");
        closes_before = close_total;
        strobe_and_settle(8'd10);
        expect_value(close_total - closes_before, 0, "first strobe closes nothing");
        expect_value(filling_valid, 1'b1, "filling after strobe");
        expect_value(filling_symbol, 8'd10, "filling symbol");

        // COMMIT PENDING AND ITS CLEARING AT A STROBE
        axi_write(12'h010, 32'd9, 4'b1111);
        axi_write(12'h014, 32'd72, 4'b1111);
        axi_write(12'h018, 32'h0AA, 4'b1111);
        axi_write(12'h01C, 32'd40, 4'b1111);
        strobe_and_settle(8'd11);
        expected_control = control_word(4'd11, 9'd144, 11'h7FF, 16'd0, 16'd0, BAND_RESET, BAND_RESET);
        expect_value(close_total - closes_before, 1, "second strobe closes");
        expect_value(last_control[31:0], expected_control[31:0], "uncommitted word low");
        expect_value(last_control[95:64], expected_control[95:64], "uncommitted word high");
        axi_write(12'h004, 32'h0000_0001, 4'b0001);
        check_register(12'h004, 32'd1, "COMMIT pending");
        axi_write(12'h004, 32'h0000_0001, 4'b0001);
        check_register(12'h004, 32'd1, "COMMIT pending twice");
        strobe_and_settle(8'd12);
        check_register(12'h004, 32'd0, "COMMIT cleared");
        expected_control = control_word(4'd9, 9'd72, 11'h0AA, 16'd0, 16'd0, {1'b1, 11'd1412, 8'd106}, BAND_RESET);
        expect_value(last_control[31:0], expected_control[31:0], "committed word low");
        expect_value(last_control[63:32], expected_control[63:32], "committed word mid");
        expect_value(last_control[95:64], expected_control[95:64], "committed word high");

        // PHASE ACCUMULATION
        // Symbols 10 and 11 closed with no step, so symbol 12 starts from 0.
        axi_write(12'h028, 32'h0000_4000, 4'b1111);
        axi_write(12'h02C, 32'h0000_C001, 4'b1111);
        axi_write(12'h004, 32'h0000_0001, 4'b1111);
        strobe_and_settle(8'd13);
        expect_value(last_control[55:24], {16'hC001, 16'h4000}, "phase after one step");
        strobe_and_settle(8'd14);
        expect_value(last_control[55:24], {16'h8002, 16'h8000}, "phase after two steps");
        strobe_and_settle(8'd15);
        strobe_and_settle(8'd16);
        expect_value(last_control[55:24], {16'h0004, 16'h0000}, "phase wraps");

        // SKIPS
        check_register(12'h04C, 32'd0, "no skips yet");
        strobe_and_settle(8'd18);
        expect_value(last_control[55:24], {16'hC005, 16'h4000}, "phase of 16 after 15");
        strobe_and_settle(8'd18);
        expect_value(last_control[55:24], {16'h4007, 16'hC000}, "phase of 18 after 16");
        strobe_and_settle(8'd19);
        expect_value(last_control[55:24], {16'h4007, 16'hC000}, "phase of 18 after 18");
        strobe_and_settle(8'd0);
        expect_value(last_control[55:24], {16'h0008, 16'h0000}, "phase of 19 after 18");
        expect_value(count_skips, 32'd3, "skips counted");
        check_register(12'h04C, 32'd3, "SKIPS read");

        // RELEASE TIMER
        // RELEASE is 40 since the commit above, counted from the strobe that opens a
        // symbol. Symbol 0 was opened long before its close, so it is released at once.
        wait_cycles(60);
        pulses_before = pulse_total;
        send_strobe(8'd1);
        open_edge = strobe_edge;
        wait_cycles(10);
        expect_value(pulse_total - pulses_before, 1, "one pulse per symbol");
        expect_value(last_pulse_edge - strobe_edge, 4, "past release 4 after the close");
        // Symbol 0 is 237 numbers after symbol 19, modulo 256.
        expect_value(last_control[55:24], {16'hC0F5, 16'h4000}, "phase of 0 after 19");
        wait_cycles(10);
        send_strobe(8'd2);
        wait_cycles(60);
        expect_value(pulse_total - pulses_before, 2, "release before the next close");
        expect_value(last_pulse_edge - open_edge, 40, "release after RELEASE cycles");

        // Symbol 3 is still waiting for its release when symbol 4 closes.
        send_strobe(8'd3);
        wait_cycles(8);
        send_strobe(8'd4);
        open_edge = strobe_edge;
        wait_cycles(8);
        pulses_before = pulse_total;
        send_strobe(8'd5);
        wait_cycles(2);
        expect_value(pulse_total - pulses_before, 1, "pulse at once on early close");
        wait_for_close;
        expect_value(last_close_edge - last_pulse_edge, 3, "early pulse 3 before close");
        wait_cycles(60);
        expect_value(pulse_total - pulses_before, 2, "restarted timer expires");
        expect_value(last_pulse_edge - open_edge, 40, "restarted timer length");
        axi_write(12'h01C, 32'd1, 4'b1111);
        axi_write(12'h004, 32'd1, 4'b0001);
        send_strobe(8'd6);
        wait_cycles(10);
        expect_value(last_pulse_edge - strobe_edge, 4, "short delay clamps to 4");
        axi_write(12'h01C, 32'd200, 4'b1111);
        axi_write(12'h004, 32'd1, 4'b0001);

        // WRITE COMPLETING ON THE STROBE EDGE
        // SCALING is committed first; PREFIX lands on the strobe's edge and waits.
        axi_write(12'h018, 32'h155, 4'b1111);
        axi_write(12'h004, 32'd1, 4'b0001);
        fork
            axi_write(12'h014, 32'd100, 4'b1111);
            strobe_on_write(8'd7);
        join
        wait_for_close;
        expect_value(last_control[23:13], 11'h155, "committed SCALING loaded");
        expect_value(last_control[12:4], 9'd72, "PREFIX on strobe edge not loaded");
        check_register(12'h004, 32'd0, "commit consumed");
        axi_write(12'h004, 32'd1, 4'b0001);
        strobe_and_settle(8'd8);
        expect_value(last_control[12:4], 9'd100, "PREFIX loaded at next commit");

        // LONG PREFIX
        // The flag is taken with the strobe that opens a symbol, and PREFIX_LONG and
        // PHASE_LONG are loaded by a commit like the other registers. Symbol 9 still
        // has an advance of 0, and symbol 11 the committed one.
        axi_write(12'h030, 32'd250, 4'b1111);
        axi_write(12'h034, 32'h0000_2000, 4'b1111);
        axi_write(12'h038, 32'h0000_1234, 4'b1111);
        sym_long_prefix = 1'b1;
        strobe_and_settle(8'd9);
        sym_long_prefix = 1'b0;
        expect_value(last_control[12:4], 9'd100, "PREFIX of a normal symbol");
        phase_before = last_control[55:24];
        strobe_and_settle(8'd10);
        expect_value(last_control[12:4], 9'd176, "PREFIX_LONG in force");
        expect_value(last_control[55:24], phase_before, "PHASE_LONG in force");
        axi_write(12'h004, 32'd1, 4'b0001);
        sym_long_prefix = 1'b1;
        strobe_and_settle(8'd11);
        sym_long_prefix = 1'b0;
        expect_value(last_control[12:4], 9'd100, "PREFIX after the commit");
        phase0_expected = last_control[39:24] + 16'h2000;
        phase1_expected = last_control[55:40] + 16'h1234;
        strobe_and_settle(8'd12);
        expect_value(last_control[12:4], 9'd250, "committed PREFIX_LONG");
        expect_value(last_control[55:24], {phase1_expected, phase0_expected}, "committed PHASE_LONG");
        check_register(12'h030, 32'd250, "PREFIX_LONG read");
        check_register(12'h034, 32'h0000_2000, "PHASE_LONG0 read");
        check_register(12'h038, 32'h0000_1234, "PHASE_LONG1 read");

        // COMMIT WRITE ON THE STROBE EDGE
        fork
            axi_write(12'h004, 32'd1, 4'b0001);
            strobe_on_write(8'd13);
        join
        wait_for_close;
        check_register(12'h004, 32'd1, "commit on strobe edge waits");
        strobe_and_settle(8'd14);
        check_register(12'h004, 32'd0, "commit taken at next strobe");

        // WRITE AND READ TOGETHER
        next_slot;
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = 12'h014;
        s_axil_wvalid = 1'b1;
        s_axil_wdata = 32'd200;
        s_axil_wstrb = 4'b1111;
        s_axil_arvalid = 1'b1;
        s_axil_araddr = 12'h014;
        s_axil_bready = 1'b1;
        s_axil_rready = 1'b1;
        next_slot;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        while (s_axil_rvalid !== 1'b1)
            next_slot;
        expect_value(s_axil_bvalid, 1'b1, "write response beside read");
        expect_value(s_axil_rdata, 32'd100, "read beside write gives old value");
        next_slot;
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
        check_register(12'h014, 32'd200, "write beside read done");

        // COMMIT DURING CORE RESET
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(4);
        expect_value(count_skips, 32'd0, "skips cleared by reset");
        expect_value(filling_valid, 1'b0, "filling cleared by reset");
        axi_write(12'h024, 32'h0003_0405, 4'b1111);
        axi_write(12'h004, 32'd1, 4'b0001);
        send_strobe(8'd50);
        check_register(12'h004, 32'd1, "commit pending in reset");
        closes_before = close_total;
        next_slot;
        rst_n = 1'b1;
        // access in the first clk_cfg cycle after the core reset
        @(negedge clk);
        while (reset_n !== 1'b1)
            @(negedge clk);
        while (cfg_phase !== 1'b0)
            @(negedge clk);
        s_axil_arvalid = 1'b1;
        s_axil_araddr = 12'h004;
        expect_value(s_axil_arready, 1'b1, "arready after core reset");
        next_slot;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;
        while (s_axil_rvalid !== 1'b1)
            next_slot;
        expect_value(s_axil_rdata, 32'd0, "commit taken by post-reset load");
        next_slot;
        s_axil_rready = 1'b0;
        strobe_and_settle(8'd60);
        expect_value(close_total - closes_before, 0, "first strobe after reset");
        strobe_and_settle(8'd62);
        expect_value(count_skips, 32'd1, "skip after reset");
        expect_value(last_control[95:76], 20'h30405, "band1 from post-reset load");
        expect_value(last_control[55:24], 32'd0, "phase restarts after reset");

        // CONFIGURATION RESET CLEARS THE BANK AND A PENDING COMMIT
        axi_write(12'h010, 32'd8, 4'b1111);
        axi_write(12'h004, 32'd1, 4'b0001);
        check_register(12'h004, 32'd1, "pending before reset");
        next_slot;
        s_axil_aresetn = 1'b0;
        wait_cycles(8);
        expect_value(bank[3:0], 4'd11, "bank reset");
        next_slot;
        s_axil_aresetn = 1'b1;
        next_slot;
        // write in the first clk_cfg cycle after the reset
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = 12'h028;
        s_axil_wvalid = 1'b1;
        s_axil_wdata = 32'h0000_0100;
        s_axil_wstrb = 4'b0011;
        expect_value({s_axil_awready, s_axil_wready}, 2'b11, "write ready in first cycle");
        next_slot;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b1;
        while (s_axil_bvalid !== 1'b1)
            next_slot;
        next_slot;
        s_axil_bready = 1'b0;
        check_register(12'h028, 32'h0000_0100, "first write after reset");
        check_register(12'h004, 32'd0, "commit cleared by reset");
        check_register(12'h010, 32'd11, "SIZE back to reset");
        check_register(12'h014, 32'd144, "PREFIX back to reset");
        strobe_and_settle(8'd63);
        expect_value(last_control[55:24], {16'h8002, 16'h8000}, "phase of 62 after 60");
        expect_value(last_control[3:0], 4'd9, "active bank kept");
        expect_value(last_control[95:76], 20'h30405, "active band kept");

        if (errors == 0)
            $display("PASS tb_infra");
        else
            $fatal(1, "tb_infra: %0d errors", errors);
        $finish;
    end

endmodule
