// Rotation unit against the reference model, with random stalls.
`timescale 1ns / 1ps

module tb_rotate;

    localparam LATENCY = 10;
    localparam STREAM_MAX = 16384;
    localparam EXPECTED_MAX = 16384;

    reg          clk = 1'b0;
    reg          reset_n = 1'b0;
    reg          enable = 1'b0;
    reg          pushed = 1'b0;
    reg          in_valid = 1'b0;
    reg          in_first = 1'b0;
    reg          in_axc = 1'b0;
    reg  [10:0]  in_bin = 11'd0;
    reg  [31:0]  in_data = 32'd0;
    reg  [55:0]  in_control = 56'd0;
    wire         out_valid;
    wire         out_first;
    wire         out_axc;
    wire [31:0]  out_data;
    wire [23:0]  out_control;

    reg  [103:0] stream [0:STREAM_MAX-1];
    reg  [59:0]  expected [0:EXPECTED_MAX-1];
    reg  [31:0]  counts [0:1];
    string       folder;
    integer      stream_index = 0;
    integer      expected_index = 0;
    integer      pushes = 0;
    integer      cycles = 0;
    integer      first_push = 0;
    integer      errors = 0;
    integer      stall_percent = 30;
    integer      seed = 1;

    always #0.452 clk = ~clk;

    dlc_rotate u_dut (
        .clk         (clk),
        .reset_n     (reset_n),
        .gate_test   (1'b0),
        .enable      (enable),
        .in_valid    (in_valid),
        .in_first    (in_first),
        .in_axc      (in_axc),
        .in_bin      (in_bin),
        .in_data     (in_data),
        .in_control  (in_control),
        .out_valid   (out_valid),
        .out_first   (out_first),
        .out_axc     (out_axc),
        .out_data    (out_data),
        .out_control (out_control)
    );

    initial begin
        if (!$value$plusargs("vectors=%s", folder))
            folder = "build/grid/vectors";
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("stall=%d", stall_percent));
        $readmemh({folder, "/rotate_stream.hex"}, stream);
        $readmemh({folder, "/rotate_expected.hex"}, expected);
        $readmemh({folder, "/rotate_counts.hex"}, counts);
        void'($urandom(seed));
    end

    // Outputs change only at a push, so they are checked half a cycle after one.
    always @(posedge clk) begin
        pushed <= enable;
        cycles <= cycles + 1;
    end

    // UPSTREAM REGISTER AND CHECKER
    always @(negedge clk) begin
        if (pushed && reset_n) begin
            pushes = pushes + 1;
            if (out_valid) begin
                if (expected_index >= counts[1]) begin
                    $display("ERROR: sample beyond the expected %0d", counts[1]);
                    errors = errors + 1;
                end else if ({out_first, out_axc, out_data} !== expected[expected_index][57:24]) begin
                    $display("ERROR: sample %0d got first %b axc %b data %h, expected %h",
                             expected_index, out_first, out_axc, out_data, expected[expected_index][57:24]);
                    errors = errors + 1;
                end
                if (out_first && out_control !== expected[expected_index][23:0]) begin
                    $display("ERROR: sample %0d control %h, expected %h",
                             expected_index, out_control, expected[expected_index][23:0]);
                    errors = errors + 1;
                end
                if (out_first && pushes - first_push + 1 != LATENCY) begin
                    $display("ERROR: first sample took %0d pushes", pushes - first_push + 1);
                    errors = errors + 1;
                end
                expected_index = expected_index + 1;
            end
            if (in_first)
                first_push = pushes;
            if (stream_index < counts[0]) begin
                {in_valid, in_first, in_axc, in_bin, in_data, in_control} = stream[stream_index][101:0];
                stream_index = stream_index + 1;
            end else begin
                in_valid = 1'b0;
                in_first = 1'b0;
            end
        end
        enable = reset_n && ($urandom % 100 >= stall_percent);
    end

    initial begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        reset_n = 1'b1;
        {in_valid, in_first, in_axc, in_bin, in_data, in_control} = stream[0][101:0];
        stream_index = 1;
        wait (stream_index >= counts[0] && expected_index >= counts[1]);
        repeat (2 * LATENCY) @(posedge clk);
        if (expected_index != counts[1]) begin
            $display("ERROR: %0d of %0d samples seen", expected_index, counts[1]);
            errors = errors + 1;
        end
        $display("rotate: %0d samples, %0d pushes in %0d cycles, latency %0d pushes",
                 expected_index, pushes, cycles, LATENCY);
        if (errors != 0)
            $fatal(1, "rotate: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $fatal(1, "rotate: timeout at %0d of %0d samples", expected_index, counts[1]);
    end

endmodule
