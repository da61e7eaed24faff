module tb_clock;

    reg  clk = 1'b0;
    reg  rst_n = 1'b0;
    reg  s_axil_aresetn = 1'b0;
    reg  scan_en = 1'b0;
    reg  test_mode = 1'b0;
    wire clk_cfg;
    wire cfg_phase;
    wire reset_n;
    wire cfg_reset_n;
    wire gate_test;
    integer errors = 0;

    always #452 clk = ~clk;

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

    task expect_bit(input actual, input expected, input [8*32-1:0] label);
        begin
            if (actual !== expected) begin
                $display("FAIL %0s at %0t: expected %b, got %b", label, $time, expected, actual);
                errors = errors + 1;
            end
        end
    endtask

    // Samples just after each clk edge: whether clk_cfg rose with it.
    reg  cfg_edge;
    reg  previous_cfg_edge;
    integer cfg_edges;
    integer i;

    task sample_edge;
        begin
            @(posedge clk);
            #10;
            previous_cfg_edge = cfg_edge;
            cfg_edge = clk_cfg;
        end
    endtask

    initial begin
        repeat (3) sample_edge;

        // DIVIDER AND PHASE
        cfg_edges = 0;
        for (i = 0; i < 20; i = i + 1) begin
            sample_edge;
            expect_bit(cfg_edge, ~previous_cfg_edge, "clk_cfg every second edge");
            expect_bit(cfg_phase, cfg_edge, "cfg_phase marks the clk_cfg cycle");
            if (cfg_edge)
                cfg_edges = cfg_edges + 1;
        end
        if (cfg_edges != 10) begin
            $display("FAIL %0d clk_cfg edges in 20 cycles", cfg_edges);
            errors = errors + 1;
        end

        // CORE RESET REGISTER
        @(negedge clk);
        rst_n = 1'b1;
        expect_bit(reset_n, 1'b0, "reset_n before the edge");
        @(posedge clk);
        #10;
        expect_bit(reset_n, 1'b1, "reset_n one edge later");
        @(negedge clk);
        rst_n = 1'b0;
        @(posedge clk);
        #10;
        expect_bit(reset_n, 1'b0, "reset_n follows assertion");

        // CONFIGURATION RESET REGISTER
        while (cfg_phase !== 1'b1)
            @(negedge clk);
        @(negedge clk);
        s_axil_aresetn = 1'b1;
        @(posedge clk);
        #10;
        expect_bit(cfg_reset_n, 1'b1, "cfg_reset_n on a clk_cfg edge");
        @(negedge clk);
        s_axil_aresetn = 1'b0;
        @(posedge clk);
        #10;
        expect_bit(cfg_reset_n, 1'b1, "cfg_reset_n holds between edges");
        @(posedge clk);
        #10;
        expect_bit(cfg_reset_n, 1'b0, "cfg_reset_n at the next clk_cfg edge");

        // TEST GATING
        expect_bit(gate_test, 1'b0, "gate_test off");
        @(negedge clk);
        scan_en = 1'b1;
        #1;
        expect_bit(gate_test, 1'b1, "gate_test from scan_en");
        for (i = 0; i < 6; i = i + 1) begin
            sample_edge;
            expect_bit(cfg_edge, 1'b1, "clk_cfg equals clk in shift");
        end
        @(negedge clk);
        scan_en = 1'b0;
        test_mode = 1'b1;
        #1;
        expect_bit(gate_test, 1'b1, "gate_test from test_mode");
        for (i = 0; i < 4; i = i + 1) begin
            sample_edge;
            expect_bit(cfg_edge, 1'b1, "clk_cfg equals clk in test mode");
        end
        @(negedge clk);
        test_mode = 1'b0;
        sample_edge;
        for (i = 0; i < 6; i = i + 1) begin
            sample_edge;
            expect_bit(cfg_edge, ~previous_cfg_edge, "divider after test mode");
            expect_bit(cfg_phase, cfg_edge, "phase after test mode");
        end

        if (errors == 0)
            $display("PASS tb_clock");
        else
            $fatal(1, "tb_clock: %0d errors", errors);
        $finish;
    end

endmodule
