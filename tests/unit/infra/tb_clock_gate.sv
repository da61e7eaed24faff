module tb_clock_gate;

    reg        clk = 1'b0;
    reg        enable = 1'b0;
    reg        test_enable = 1'b0;
    reg  [7:0] count = 8'd0;
    reg  [7:0] captured = 8'd0;
    reg  [7:0] edges = 8'd0;
    integer    errors = 0;
    wire       gated_clk;

    always #452 clk = ~clk;

    dlc_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    always @(posedge clk)
        count <= count + 8'd1;

    // The gated register must see the value from before the shared edge.
    always @(posedge gated_clk) begin
        captured <= count;
        edges <= edges + 8'd1;
    end

    // Enable comes from a register on the free-running clock, as in the datapath.
    reg enable_register = 1'b0;
    always @(posedge clk)
        enable_register <= enable;

    wire       gated_by_register;
    reg  [7:0] register_edges = 8'd0;

    dlc_clock_gate u_register_gate (
        .clk         (clk),
        .enable      (enable_register),
        .test_enable (1'b0),
        .gated_clk   (gated_by_register)
    );

    always @(posedge gated_by_register)
        register_edges <= register_edges + 8'd1;

    task expect_value(input [7:0] actual, input [7:0] expected, input [8*20-1:0] label);
        begin
            if (actual !== expected) begin
                $display("FAIL %0s at %0t: expected %0d, got %0d", label, $time, expected, actual);
                errors = errors + 1;
            end
        end
    endtask

    // The latch is unknown until the clock first falls, so edges are counted from there.
    initial begin
        @(negedge clk);
        @(negedge clk);
        edges = 8'd0;
        register_edges = 8'd0;

        // ENABLED
        enable = 1'b1;
        repeat (4) @(negedge clk);
        expect_value(edges, 8'd4, "enabled edges");
        expect_value(captured, count - 8'd1, "capture timing");

        // DISABLED
        enable = 1'b0;
        repeat (3) @(negedge clk);
        expect_value(edges, 8'd4, "disabled edges");

        // TEST ENABLE
        test_enable = 1'b1;
        repeat (2) @(negedge clk);
        expect_value(edges, 8'd6, "test edges");
        test_enable = 1'b0;

        // ENABLE FROM A REGISTER
        expect_value(register_edges, 8'd4, "register enable");

        // GLITCH-FREE WHILE HIGH
        @(posedge clk);
        #100 enable = 1'b1;
        @(negedge clk);
        expect_value(edges, 8'd6, "enable while high");
        @(negedge clk);
        expect_value(edges, 8'd7, "enable after latch");
        enable = 1'b0;

        if (errors == 0)
            $display("PASS tb_clock_gate");
        else
            $fatal(1, "tb_clock_gate: %0d errors", errors);
        $finish;
    end

endmodule
