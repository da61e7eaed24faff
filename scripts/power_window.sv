// Runs the bench on a netlist and dumps the activity of its nets over a window.
`timescale 1ns/1ps

module dlc_power_tb;

    dlc_tb bench ();

    real from_ns;
    real to_ns;
    string dump_file;

    // The dump ends the run at the end of the window, so the bench's own
    // verdict is not printed.
    initial begin
        if (!$value$plusargs("from_ns=%f", from_ns))
            from_ns = 0.0;
        if (!$value$plusargs("to_ns=%f", to_ns))
            to_ns = 1.0e9;
        if (!$value$plusargs("dump=%s", dump_file))
            dump_file = "activity.saif";
        #(from_ns);
        $dumpfile(dump_file);
        $dumpvars(1, bench.dut);
        $display("POWER WINDOW from %.1f ns", $realtime);
        #(to_ns - from_ns);
        $display("POWER WINDOW to %.1f ns", $realtime);
        $dumpflush;
        $finish;
    end

endmodule
