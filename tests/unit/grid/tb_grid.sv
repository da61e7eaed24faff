// Grid read unit against the reference model, with a stand-in for the ordering unit and random stalls.
`timescale 1ns / 1ps

module tb_grid;

    localparam SYMBOL_MAX = 24;
    localparam EXPECTED_MAX = 65536;
    localparam DRAIN_AFTER_OUTPUT = 4601;
    localparam QUEUE_WORDS = 6;           // closed symbols that may wait for a read
    localparam TRANSFORM_ENTRIES = 4;
    localparam TRANSFORM_PUSHES = 4150;   // read start to the end of its transform entry

    reg          clk = 1'b0;
    reg          reset_n = 1'b0;
    reg          run = 1'b0;
    reg          hold = 1'b0;
    wire         enable = run & ~hold;
    reg          pushed = 1'b0;

    reg          grid_write = 1'b0;
    reg          grid_write_index = 1'b0;
    reg  [7:0]   grid_write_address = 8'd0;
    reg  [219:0] grid_write_data = 220'd0;
    reg  [255:0] valid_map0 = 256'd0;
    reg  [255:0] valid_map1 = 256'd0;
    reg          grid_ready = 1'b0;
    reg          grid_ready_index = 1'b0;
    reg          symbol_close = 1'b0;
    reg  [95:0]  symbol_control = 96'd0;
    reg          transform_retire = 1'b0;
    wire         read_start;
    wire         read_done;
    wire         run_next;
    wire         read_valid;
    wire         read_first;
    wire         read_axc;
    wire [10:0]  read_bin;
    wire [31:0]  read_data;
    wire [55:0]  read_control;
    wire [31:0]  count_read_pushes;

    reg  [95:0]  controls [0:SYMBOL_MAX-1];
    reg  [255:0] maps [0:SYMBOL_MAX-1];
    reg  [219:0] words [0:256*SYMBOL_MAX-1];
    reg  [47:0]  expected [0:EXPECTED_MAX-1];
    reg  [31:0]  counts [0:2];
    string       folder;
    integer      stall_percent = 30;
    integer      seed = 1;
    integer      errors = 0;

    always #0.452 clk = ~clk;

    dlc_grid u_dut (
        .clk                (clk),
        .reset_n            (reset_n),
        .gate_test          (1'b0),
        .enable             (enable),
        .grid_write         (grid_write),
        .grid_write_index   (grid_write_index),
        .grid_write_address (grid_write_address),
        .grid_write_data    (grid_write_data),
        .valid_map0         (valid_map0),
        .valid_map1         (valid_map1),
        .grid_ready         (grid_ready),
        .grid_ready_index   (grid_ready_index),
        .read_start         (read_start),
        .read_done          (read_done),
        .symbol_close       (symbol_close),
        .symbol_control     (symbol_control),
        .transform_retire   (transform_retire),
        .run_next           (run_next),
        .read_valid         (read_valid),
        .read_first         (read_first),
        .read_axc           (read_axc),
        .read_bin           (read_bin),
        .read_data          (read_data),
        .read_control       (read_control),
        .count_read_pushes  (count_read_pushes)
    );

    initial begin
        if (!$value$plusargs("vectors=%s", folder))
            folder = "build/grid/vectors";
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("stall=%d", stall_percent));
        $readmemh({folder, "/grid_controls.hex"}, controls);
        $readmemh({folder, "/grid_maps.hex"}, maps);
        $readmemh({folder, "/grid_words.hex"}, words);
        $readmemh({folder, "/grid_expected.hex"}, expected);
        $readmemh({folder, "/grid_counts.hex"}, counts);
        void'($urandom(seed));
    end

    // ENABLE FLAGS
    // The run flag follows run_next, and a random hold flag stands for almost-full and replay.
    always @(posedge clk) begin
        if (!reset_n) begin
            run <= 1'b0;
            hold <= 1'b0;
        end else begin
            run <= run_next;
            hold <= ($urandom % 100) < stall_percent;
        end
    end

    // EVENTS AT EACH EDGE
    reg     start_seen = 1'b0;
    reg     done_seen = 1'b0;
    integer reads = 0;
    integer cycles = 0;
    integer queue_full = 0;
    integer transform_waits = 0;
    integer starts = 0;
    integer dones = 0;
    integer ready_early = 0;
    reg     released [0:1];
    wire    grid_read0 = u_dut.u_grid0.chip_enable && !u_dut.u_grid0.write_enable;
    wire    grid_read1 = u_dut.u_grid1.chip_enable && !u_dut.u_grid1.write_enable;

    initial begin
        released[0] = 1'b1;
        released[1] = 1'b1;
    end

    always @(posedge clk) begin
        pushed <= enable;
        start_seen <= read_start;
        done_seen <= read_done;
        cycles <= cycles + 1;
        if (u_dut.queue_count == QUEUE_WORDS)
            queue_full <= queue_full + 1;
        if (grid_ready && u_dut.queue_count == 3'd0)
            ready_early <= ready_early + 1;
        if (u_dut.ready && u_dut.transform_full && (!u_dut.reading || u_dut.sample_last))
            transform_waits <= transform_waits + 1;
        if (grid_read0 || grid_read1)
            reads <= reads + 1;
        if (reset_n && !enable && (grid_read0 || grid_read1)) begin
            $display("ERROR: grid read without a push at cycle %0d", cycles);
            errors = errors + 1;
        end
        if ((grid_read0 && (released[0] || (read_done && dones % 2 == 0)))
            || (grid_read1 && (released[1] || (read_done && dones % 2 == 1)))) begin
            $display("ERROR: grid read after read_done at cycle %0d", cycles);
            errors = errors + 1;
        end
        if (read_done)
            released[dones % 2] <= 1'b1;
        if (read_start)
            released[starts % 2] <= 1'b0;
        if ((grid_write && !grid_write_index && u_dut.request0 && enable)
            || (grid_write && grid_write_index && u_dut.request1 && enable)) begin
            $display("ERROR: grid %0d written during its read at cycle %0d", grid_write_index, cycles);
            errors = errors + 1;
        end
        if (read_start && start_seen) begin
            $display("ERROR: read_start longer than one cycle");
            errors = errors + 1;
        end
        if (read_done && done_seen) begin
            $display("ERROR: read_done longer than one cycle");
            errors = errors + 1;
        end
    end

    // TRANSFORM STAND-IN
    // Each read start holds an entry for a fixed number of pushes, and the end of
    // the entry is a one-cycle pulse.
    integer pushes = 0;
    integer entry_end [$];
    integer entries_taken = 0;

    always @(posedge clk) begin
        if (enable)
            pushes <= pushes + 1;
        transform_retire <= reset_n && enable && entry_end.size() != 0 && entry_end[0] == pushes;
        if (reset_n && enable && entry_end.size() != 0 && entry_end[0] == pushes)
            void'(entry_end.pop_front());
        if (reset_n && enable && u_dut.start) begin
            if (entries_taken == TRANSFORM_ENTRIES) begin
                $display("ERROR: read start with %0d symbols in the transform at cycle %0d", entries_taken, cycles);
                errors = errors + 1;
            end
            entry_end.push_back(pushes + TRANSFORM_PUSHES);
        end
        entries_taken <= entries_taken + (reset_n && enable && u_dut.start) - transform_retire;
    end

    // ORDERING STAND-IN
    localparam WAITING = 0;
    localparam WRITING = 1;

    reg     ready_queue [$];
    integer writer_state = WAITING;
    integer write_symbol = 0;
    integer write_address = 0;
    integer write_count = 0;
    integer write_step = 1;
    integer ready_due [$];
    integer close_symbol = 0;
    integer close_at = 0;
    reg     close_early = 1'b0;
    integer ready_symbol = 0;
    integer last_ready = 0;
    integer symbol_size;

    // Usually a few cycles apart, sometimes far enough for the next close to queue up behind.
    function integer max_of(input integer first, input integer second);
        max_of = first > second ? first : second;
    endfunction

    function integer handshake_delay;
        begin
            if (($urandom % 100) < 35)
                handshake_delay = 200 + $urandom % 1500;
            else
                handshake_delay = $urandom % 5;
        end
    endfunction

    always @(negedge clk) begin
        if (reset_n) begin
            if (start_seen) begin
                if (ready_queue.size() == 0) begin
                    $display("ERROR: read_start without a ready grid");
                    errors = errors + 1;
                end else begin
                    void'(ready_queue.pop_front());
                end
                starts = starts + 1;
            end

            if (done_seen) begin
                symbol_size = 1 << controls[dones][3:0];
                if (count_read_pushes != 2 * symbol_size) begin
                    $display("ERROR: symbol %0d READ_PUSHES %0d, expected %0d", dones, count_read_pushes, 2 * symbol_size);
                    errors = errors + 1;
                end
                dones = dones + 1;
                if (dones > starts) begin
                    $display("ERROR: read_done without read_start");
                    errors = errors + 1;
                end
            end

            symbol_close = 1'b0;
            symbol_control = {$urandom, $urandom, $urandom};
            // Some closes come early, before their grid is written, as closes do while
            // strobes wait behind a hold-off. A run of them from symbol 3 on fills the queue.
            if (close_symbol < counts[0] && close_at <= cycles && close_symbol - starts < QUEUE_WORDS
                && (close_early || close_symbol < write_symbol)) begin
                symbol_close = 1'b1;
                symbol_control = controls[close_symbol];
                close_symbol = close_symbol + 1;
                close_early = (close_symbol >= 3 && close_symbol < 3 + QUEUE_WORDS) || ($urandom % 100) < 30;
                close_at = cycles + (close_early ? $urandom % 40 : handshake_delay());
            end

            if (ready_due.size() != 0 && ready_due[0] <= cycles) begin
                void'(ready_due.pop_front());
                ready_queue.push_back(ready_symbol[0]);
                ready_symbol = ready_symbol + 1;
            end

            // A grid is written from the cycle after the read_done of its previous symbol, in a scrambled order.
            grid_write = 1'b0;
            grid_write_data = {7{$urandom}};
            if (writer_state == WAITING) begin
                if (write_symbol < counts[0] && dones >= write_symbol - 1) begin
                    if (write_symbol[0])
                        valid_map1 = maps[write_symbol];
                    else
                        valid_map0 = maps[write_symbol];
                    write_count = 0;
                    write_address = $urandom % 256;
                    write_step = 2 * ($urandom % 128) + 1;
                    writer_state = WRITING;
                end
            end
            if (writer_state == WRITING && ($urandom % 100) >= 20) begin
                grid_write = 1'b1;
                grid_write_index = write_symbol[0];
                grid_write_address = write_address[7:0];
                grid_write_data = words[256 * write_symbol + write_address];
                write_address = (write_address + write_step) % 256;
                write_count = write_count + 1;
                if (write_count == 256) begin
                    last_ready = max_of(last_ready + 1, cycles + handshake_delay());
                    ready_due.push_back(last_ready);
                    write_symbol = write_symbol + 1;
                    writer_state = WAITING;
                end
            end

            grid_ready = ready_queue.size() != 0;
            if (grid_ready)
                grid_ready_index = ready_queue[0];
        end
    end

    // OUTPUT CHECKER
    integer checked = 0;
    integer output_symbol = -1;
    integer pushes_after_output = 0;

    always @(negedge clk) begin
        if (pushed && reset_n) begin
            pushes_after_output = pushes_after_output + 1;
            if (read_valid) begin
                pushes_after_output = 0;
                if (read_first)
                    output_symbol = output_symbol + 1;
                if (checked >= counts[1]) begin
                    $display("ERROR: sample beyond the expected %0d", counts[1]);
                    errors = errors + 1;
                end else if ({read_first, read_axc, read_bin, read_data} !== expected[checked][44:0]) begin
                    $display("ERROR: sample %0d got first %b axc %b bin %0d data %h, expected %h",
                             checked, read_first, read_axc, read_bin, read_data, expected[checked][44:0]);
                    errors = errors + 1;
                end
                if (read_first && read_control !== controls[output_symbol][55:0]) begin
                    $display("ERROR: symbol %0d control %h", output_symbol, read_control);
                    errors = errors + 1;
                end
                checked = checked + 1;
            end
        end
    end

    // SEQUENCE
    initial begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        if (count_read_pushes !== 32'd0 || read_valid !== 1'b0 || run_next !== 1'b0) begin
            $display("ERROR: state after reset");
            errors = errors + 1;
        end
        reset_n = 1'b1;
        wait (checked >= counts[1] && dones >= counts[0]);
        wait (!run);
        repeat (20) @(posedge clk);
        if (pushes_after_output != DRAIN_AFTER_OUTPUT && pushes_after_output != DRAIN_AFTER_OUTPUT - 1) begin
            $display("ERROR: %0d pushes after the last sample", pushes_after_output);
            errors = errors + 1;
        end
        if (reads != counts[2]) begin
            $display("ERROR: %0d grid reads, expected %0d", reads, counts[2]);
            errors = errors + 1;
        end
        if (starts != counts[0]) begin
            $display("ERROR: %0d read starts for %0d symbols", starts, counts[0]);
            errors = errors + 1;
        end
        $display("grid: %0d symbols, %0d samples, %0d grid reads, %0d drain pushes, %0d cycles",
                 dones, checked, reads, pushes_after_output, cycles);
        if (queue_full == 0) begin
            $display("ERROR: the control queue never held %0d words", QUEUE_WORDS);
            errors = errors + 1;
        end
        if (transform_waits == 0) begin
            $display("ERROR: no read waited for a transform entry");
            errors = errors + 1;
        end
        $display("grid: %0d cycles with %0d queued words, %0d with a ready grid and no word, %0d with a read waiting for the transform",
                 queue_full, QUEUE_WORDS, ready_early, transform_waits);
        if (errors != 0)
            $fatal(1, "grid: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $fatal(1, "grid: timeout at sample %0d of %0d, %0d reads done", checked, counts[1], dones);
    end

endmodule
