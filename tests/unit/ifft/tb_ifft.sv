// Unit testbench of dlc_ifft against the reference model, with stalls and empty samples.
`timescale 1ps / 1ps
module tb_ifft;

    parameter TWIDDLE_MULTIPLIERS = 3;
    parameter LATENCY = 4128;   // pushes from in_first to out_first

    localparam DEPTH = 1 << 18;

    reg         clk = 1'b0;
    reg         reset_n = 1'b0;
    reg         enable = 1'b0;
    reg         in_valid = 1'b0;
    reg         in_first = 1'b0;
    reg         in_axc = 1'b0;
    reg  [31:0] in_data = 32'd0;
    reg  [23:0] in_control = 24'd0;
    wire        out_valid;
    wire        out_first;
    wire        out_axc;
    wire [31:0] out_data;
    wire [12:0] out_control;
    wire        retire;

    always #452 clk = ~clk;

    dlc_ifft #(
        .TWIDDLE_MULTIPLIERS (TWIDDLE_MULTIPLIERS)
    ) u_dut (
        .clk           (clk),
        .reset_n       (reset_n),
        .gate_test     (1'b0),
        .enable_flops  (enable),
        .enable_rams   (enable),
        .in_valid      (in_valid),
        .in_first      (in_first),
        .in_axc        (in_axc),
        .in_data       (in_data),
        .in_control    (in_control),
        .out_valid     (out_valid),
        .out_first     (out_first),
        .out_axc       (out_axc),
        .out_data      (out_data),
        .out_control   (out_control),
        .retire        (retire)
    );

    reg  [63:0] stimulus [0:DEPTH-1];
    reg  [47:0] expected [0:DEPTH-1];
    integer     starts [0:63];
    string      stimulus_file;
    string      expected_file;
    integer     stimulus_count;
    integer     expected_count;
    integer     next_in = 1;
    integer     next_out = 1;
    integer     pushes = 0;
    integer     cycles = 0;
    integer     errors = 0;
    integer     symbols_in = 0;
    integer     symbols_out = 0;
    integer     retires = 0;
    integer     stall_percent = 25;
    integer     long_stall = 0;
    integer     seed = 1;
    reg  [31:0] lfsr;
    reg  [47:0] want;

    function [31:0] step_lfsr(input [31:0] value);
        step_lfsr = {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file))
            stimulus_file = "stimulus.hex";
        if (!$value$plusargs("expected=%s", expected_file))
            expected_file = "expected.hex";
        void'($value$plusargs("stall=%d", stall_percent));
        void'($value$plusargs("seed=%d", seed));
        lfsr = 32'h1234_5678 ^ seed;
        $readmemh(stimulus_file, stimulus);
        $readmemh(expected_file, expected);
        stimulus_count = stimulus[0];
        expected_count = expected[0];
    end

    // STIMULUS AND CHECKS
    // Inputs change after the falling edge, and a push takes inputs and outputs at the next rising edge.
    always @(negedge clk) begin
        cycles = cycles + 1;
        retires = retires + retire;
        lfsr = step_lfsr(step_lfsr(lfsr));
        if (cycles == 6)
            reset_n = 1'b1;
        if (long_stall > 0) begin
            long_stall = long_stall - 1;
            enable = 1'b0;
        end else if (lfsr[15:8] == 8'd0) begin
            long_stall = lfsr[5:0];
            enable = 1'b0;
        end else begin
            enable = reset_n && (lfsr[7:0] % 100) >= stall_percent;
        end

        if (enable) begin
            if (next_in <= stimulus_count) begin
                {in_valid, in_first, in_axc, in_control, in_data} = stimulus[next_in][58:0];
                next_in = next_in + 1;
            end else begin
                in_valid = 1'b0;
                in_first = 1'b0;
            end
            if (in_valid && in_first) begin
                starts[symbols_in % 64] = pushes;
                symbols_in = symbols_in + 1;
            end

            if (out_valid) begin
                want = expected[next_out];
                if (next_out > expected_count) begin
                    $display("FAIL push %0d: output beyond the %0d expected", pushes, expected_count);
                    errors = errors + 1;
                end else if ({out_first, out_axc, out_first ? out_control : want[44:32], out_data} !== want[46:0]) begin
                    if (errors < 10)
                        $display("FAIL output %0d (push %0d): first %b axc %b control %h data %h, expected %h",
                                 next_out - 1, pushes, out_first, out_axc, out_control, out_data, want[46:0]);
                    errors = errors + 1;
                end
                next_out = next_out + 1;
                if (out_first) begin
                    // the entry of this symbol ends at the push that loads its output
                    if (retires != symbols_out + 1) begin
                        $display("FAIL symbol %0d: %0d retire pulses at its first output", symbols_out, retires);
                        errors = errors + 1;
                    end
                    if (pushes - starts[symbols_out % 64] != LATENCY) begin
                        $display("FAIL symbol %0d: latency %0d pushes, expected %0d", symbols_out,
                                 pushes - starts[symbols_out % 64], LATENCY);
                        errors = errors + 1;
                    end
                    symbols_out = symbols_out + 1;
                end
            end
            pushes = pushes + 1;
        end

        if (next_out > expected_count && next_in > stimulus_count) begin
            $display("ifft T=%0d: %0d symbols, %0d samples compared, %0d pushes in %0d cycles, latency %0d, %0d errors",
                     TWIDDLE_MULTIPLIERS, symbols_out, next_out - 1, pushes, cycles, LATENCY, errors);
            if (errors == 0)
                $display("PASS");
            else
                $fatal(1, "FAIL");
            $finish;
        end
        if (cycles > 4 * (stimulus_count + 20000)) begin
            $fatal(1, "FAIL timeout: %0d of %0d outputs", next_out - 1, expected_count);
        end
    end

endmodule
