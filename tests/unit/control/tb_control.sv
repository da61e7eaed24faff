// Control unit against a cycle model of its strobe, commit, word, skip and release outputs.
module tb_control;

    localparam QUEUE_DEPTH = 16;
    localparam MAX_LATENCY = 8;

    // SETTINGS
    integer seed = 1;
    integer strobe_total = 2000;

    // CLOCK AND STIMULUS
    reg          clk = 1'b0;
    reg          reset_n = 1'b0;
    reg          cfg_reset_n = 1'b0;
    reg          sym_strobe = 1'b0;
    reg  [7:0]   sym_number = 8'd0;
    reg          sym_long_prefix = 1'b0;
    reg  [154:0] bank = 155'd0;
    reg          commit_request = 1'b0;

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

    // DEVICE UNDER TEST
    dlc_control u_control (
        .clk             (clk),
        .reset_n         (reset_n),
        .cfg_reset_n     (cfg_reset_n),
        .gate_test       (1'b0),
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

    // MODEL STATE
    // Edge k is the k-th rising edge of clk.
    integer      edge_count = 0;
    integer      errors = 0;

    reg          model_strobe = 1'b0;
    reg  [7:0]   model_number = 8'd0;
    reg          model_long = 1'b0;
    reg  [154:0] model_bank_sampled = 155'd0;
    reg          model_request_sampled = 1'b0;
    reg          model_ack = 1'b0;
    reg  [154:0] model_active = 155'd0;
    reg          model_loaded = 1'b0;
    reg          model_seen = 1'b0;
    reg          model_closed_before = 1'b0;
    reg  [7:0]   model_filling = 8'd0;
    reg          model_filling_long = 1'b0;
    integer      model_open_edge = 0;
    reg  [7:0]   model_closed_number = 8'd0;
    reg  [7:0]   model_previous = 8'd0;
    reg  [15:0]  model_phase0 = 16'd0;
    reg  [15:0]  model_phase1 = 16'd0;
    reg          model_skip = 1'b0;
    reg  [31:0]  expected_skips = 32'd0;
    reg          expected_release = 1'b0;
    reg          timer_running = 1'b0;
    integer      release_edge = 0;
    integer      elapsed;
    integer      remainder;

    reg  [95:0]  expected_word [0:QUEUE_DEPTH-1];
    integer      expected_edge [0:QUEUE_DEPTH-1];
    integer      queue_head = 0;
    integer      queue_count = 0;

    // STATISTICS
    integer      closes_pushed = 0;
    integer      closes_checked = 0;
    integer      closes_dropped = 0;
    integer      lost_numbers = 0;
    integer      commits_applied = 0;
    integer      pulses_seen = 0;
    integer      releases_past = 0;
    integer      releases_forced = 0;
    integer      long_closes = 0;
    integer      latency = -1;

    // RELEASE RECORD
    // Edges that sampled a strobe and edges that saw a release pulse, since the
    // last clear, for the directed release checks.
    localparam RECORD_DEPTH = 16;

    integer      strobe_edges [0:RECORD_DEPTH-1];
    integer      pulse_edges [0:RECORD_DEPTH-1];
    reg  [8:0]   prefixes [0:RECORD_DEPTH-1];
    integer      strobes_recorded = 0;
    integer      pulses_recorded = 0;
    integer      closes_recorded = 0;

    task automatic fail(input [8*64-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL %0s at edge %0d", message, edge_count);
        end
    endtask

    // A long-prefix symbol takes its own advance in place of the last step.
    function automatic [15:0] advance(input [15:0] phase, input [15:0] step, input [7:0] symbol, input [7:0] previous,
                                      input long, input [15:0] long_advance);
        reg [7:0] distance;
        begin
            distance = symbol - previous;
            advance = phase + step * distance + (long ? long_advance - step : 16'd0);
        end
    endfunction

    // CYCLE MODEL AND CHECKS
    reg  [95:0]  word;
    reg  [8:0]   word_prefix;
    reg  [17:0]  release_cycles;

    always @(posedge clk) begin
        edge_count = edge_count + 1;

        // Outputs registered at the previous edge
        if (symbol_close === 1'b1) begin
            if (queue_count == 0) begin
                fail("symbol_close without a closing strobe");
            end else begin
                if (symbol_control !== expected_word[queue_head]) begin
                    fail("control word");
                    if (errors <= 20)
                        $display("  symbol %0d: phase0 %h phase1 %h, expected %h %h (word %h, expected %h)",
                                 closes_checked, symbol_control[39:24], symbol_control[55:40],
                                 expected_word[queue_head][39:24], expected_word[queue_head][55:40],
                                 symbol_control, expected_word[queue_head]);
                end
                if (latency < 0)
                    latency = edge_count - 1 - expected_edge[queue_head];
                else if (edge_count - 1 - expected_edge[queue_head] != latency)
                    fail("symbol_close latency changed");
                if (closes_recorded < RECORD_DEPTH)
                    prefixes[closes_recorded] = symbol_control[12:4];
                closes_recorded = closes_recorded + 1;
                queue_head = (queue_head + 1) % QUEUE_DEPTH;
                queue_count = queue_count - 1;
                closes_checked = closes_checked + 1;
            end
        end else if (symbol_close !== 1'b0) begin
            fail("symbol_close unknown");
        end
        if (queue_count > 0 && edge_count - 1 - expected_edge[queue_head] > MAX_LATENCY)
            fail("symbol_close missing");
        if (release_pulse !== expected_release)
            fail("release pulse");
        if (release_pulse === 1'b1) begin
            pulses_seen = pulses_seen + 1;
            if (pulses_recorded < RECORD_DEPTH)
                pulse_edges[pulses_recorded] = edge_count;
            pulses_recorded = pulses_recorded + 1;
        end
        if (count_skips !== expected_skips)
            fail("SKIPS count");
        if (commit_ack !== model_ack)
            fail("commit acknowledge");

        // Model of this edge
        if (!reset_n) begin
            closes_dropped = closes_dropped + queue_count;
            queue_count = 0;
            // rst_n alone keeps the acknowledge of the register bank's request
            model_loaded = 1'b0;
            if (!cfg_reset_n)
                model_ack = 1'b0;
            model_seen = 1'b0;
            model_closed_before = 1'b0;
            model_filling_long = 1'b0;
            model_skip = 1'b0;
            expected_skips = 32'd0;
            expected_release = 1'b0;
            timer_running = 1'b0;
        end else begin
            expected_skips = expected_skips + {31'd0, model_skip};
            model_skip = 1'b0;
            expected_release = 1'b0;
            if (!model_loaded) begin
                model_active = model_bank_sampled;
                model_ack = model_request_sampled;
                model_loaded = 1'b1;
            end
            if (model_strobe && model_seen) begin
                // A request that changes on the strobe's edge waits for the next strobe.
                if (model_request_sampled != model_ack && model_request_sampled == commit_request) begin
                    model_active = model_bank_sampled;
                    model_ack = model_request_sampled;
                    commits_applied = commits_applied + 1;
                end
                if (model_closed_before) begin
                    model_phase0 = advance(model_phase0, model_active[97:82], model_filling, model_closed_number,
                                           model_filling_long, model_active[138:123]);
                    model_phase1 = advance(model_phase1, model_active[113:98], model_filling, model_closed_number,
                                           model_filling_long, model_active[154:139]);
                    if (model_filling != model_closed_number + 8'd1)
                        lost_numbers = lost_numbers + 1;
                end else begin
                    model_phase0 = 16'd0;
                    model_phase1 = 16'd0;
                end
                model_closed_before = 1'b1;
                model_closed_number = model_filling;
                word_prefix = model_filling_long ? model_active[122:114] : model_active[12:4];
                word = {model_active[81:42], model_phase1, model_phase0, model_active[23:13], word_prefix, model_active[3:1], model_active[0] | ~|model_active[3:1]};
                if (model_filling_long)
                    long_closes = long_closes + 1;
                expected_word[(queue_head + queue_count) % QUEUE_DEPTH] = word;
                expected_edge[(queue_head + queue_count) % QUEUE_DEPTH] = edge_count;
                queue_count = queue_count + 1;
                closes_pushed = closes_pushed + 1;
                model_skip = model_number != model_previous + 8'd1;

                // The release is due RELEASE cycles after the opening strobe. The count
                // of elapsed cycles saturates, and a release already past comes at once.
                release_cycles = model_active[41:24];
                elapsed = edge_count - model_open_edge + 4;
                if (elapsed > 262143)
                    elapsed = 262143;
                remainder = release_cycles - elapsed;
                if (remainder < 0) begin
                    remainder = 0;
                    releases_past = releases_past + 1;
                end
                if (timer_running)
                    releases_forced = releases_forced + 1;
                expected_release = timer_running;
                timer_running = 1'b1;
                release_edge = edge_count + remainder + 2;
            end else if (timer_running && edge_count == release_edge) begin
                expected_release = 1'b1;
                timer_running = 1'b0;
            end
            if (model_strobe) begin
                model_seen = 1'b1;
                model_filling = model_number;
                model_filling_long = model_long;
                model_open_edge = edge_count;
                model_previous = model_number;
            end
        end

        // Port registers
        model_strobe = reset_n & sym_strobe;
        model_number = sym_number;
        model_long = sym_long_prefix;
        if (model_strobe) begin
            if (strobes_recorded < RECORD_DEPTH)
                strobe_edges[strobes_recorded] = edge_count;
            strobes_recorded = strobes_recorded + 1;
        end
        model_bank_sampled = bank;
        model_request_sampled = commit_request;
    end

    // Filling symbol, checked between edges
    always @(negedge clk) begin
        if (reset_n && model_seen && (filling_valid !== 1'b1 || filling_symbol !== model_filling))
            fail("filling symbol");
    end

    // STIMULUS
    task automatic wait_cycles(input integer count);
        integer index;
        begin
            for (index = 0; index < count; index = index + 1)
                @(negedge clk);
        end
    endtask

    // The flag and number are random between strobes, since only a strobe samples them.
    task automatic send_strobe(input [7:0] number, input long, input integer gap);
        begin
            sym_strobe = 1'b1;
            sym_number = number;
            sym_long_prefix = long;
            @(negedge clk);
            sym_strobe = 1'b0;
            sym_number = $urandom;
            sym_long_prefix = $urandom;
            wait_cycles(gap);
        end
    endtask

    // A commit written while one is pending leaves the request as it is.
    task automatic load_bank(input [15:0] step0, input [15:0] step1, input [17:0] release_value, input commit);
        begin
            bank[23:0] = $urandom;
            bank[41:24] = release_value;
            bank[73:42] = $urandom;
            bank[81:74] = $urandom;
            bank[97:82] = step0;
            bank[113:98] = step1;
            bank[122:114] = $urandom;
            bank[154:123] = $urandom;
            if (commit)
                commit_request = ~commit_ack;
            wait_cycles(4);
        end
    endtask

    task automatic set_phase_long(input [15:0] long0, input [15:0] long1, input commit);
        begin
            bank[138:123] = long0;
            bank[154:139] = long1;
            if (commit)
                commit_request = ~commit_ack;
            wait_cycles(4);
        end
    endtask

    task automatic core_reset(input integer length);
        begin
            reset_n = 1'b0;
            wait_cycles(length);
            reset_n = 1'b1;
            wait_cycles(4);
        end
    endtask

    task automatic drain;
        begin
            wait_cycles(MAX_LATENCY + 2);
            if (queue_count != 0)
                fail("closes left over");
        end
    endtask

    task automatic expect_phases(input [15:0] phase0, input [15:0] phase1, input [8*48-1:0] message);
        begin
            drain;
            if (symbol_control[39:24] !== phase0 || symbol_control[55:40] !== phase1) begin
                fail(message);
                $display("  phases %h %h, expected %h %h", symbol_control[39:24], symbol_control[55:40], phase0, phase1);
            end
        end
    endtask

    task automatic set_timing(input [8:0] prefix, input [8:0] prefix_long, input [17:0] release_value, input commit);
        begin
            bank[12:4] = prefix;
            bank[41:24] = release_value;
            bank[122:114] = prefix_long;
            if (commit)
                commit_request = ~commit_ack;
            wait_cycles(4);
        end
    endtask

    task automatic clear_record;
        begin
            strobes_recorded = 0;
            pulses_recorded = 0;
            closes_recorded = 0;
        end
    endtask

    // Pulse k of the record is compared with recorded strobe k for an on-time release
    // and with strobe k + 1, its close, for one already past.
    task automatic expect_release(input integer pulse, input integer strobe, input integer delay, input [8*48-1:0] message);
        begin
            if (pulse >= pulses_recorded || strobe >= strobes_recorded) begin
                fail(message);
                $display("  pulse %0d or strobe %0d missing, %0d pulses and %0d strobes recorded",
                         pulse, strobe, pulses_recorded, strobes_recorded);
            end else if (pulse_edges[pulse] != strobe_edges[strobe] + delay) begin
                fail(message);
                $display("  pulse %0d at edge %0d, expected at %0d, strobe %0d plus %0d",
                         pulse, pulse_edges[pulse], strobe_edges[strobe] + delay, strobe, delay);
            end
        end
    endtask

    task automatic expect_pulses(input integer count, input [8*48-1:0] message);
        begin
            if (pulses_recorded != count) begin
                fail(message);
                $display("  %0d release pulses, expected %0d", pulses_recorded, count);
            end
        end
    endtask

    task automatic expect_prefix(input integer close, input [8:0] value, input [8*48-1:0] message);
        begin
            if (close >= closes_recorded || prefixes[close] !== value) begin
                fail(message);
                $display("  prefix of close %0d is %0d, expected %0d", close, prefixes[close], value);
            end
        end
    endtask

    // TEST SEQUENCE
    integer index;
    integer choice;
    reg [7:0] number;
    reg       long;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("strobes=%d", strobe_total));
        void'($urandom(seed));

        // Directed cases, after both resets
        wait_cycles(4);
        cfg_reset_n = 1'b1;
        load_bank(16'h4000, 16'h0123, 18'd40, 1'b0);
        core_reset(1);
        send_strobe(8'd9, 1'b0, 6);
        send_strobe(8'd10, 1'b0, 6);
        expect_phases(16'h0000, 16'h0000, "first symbol after reset");
        send_strobe(8'd12, 1'b0, 6);
        expect_phases(16'h4000, 16'h0123, "one step");
        send_strobe(8'd13, 1'b0, 6);
        expect_phases(16'hC000, 16'h0369, "lost strobe, two steps");

        send_strobe(8'd254, 1'b0, 6);
        expect_phases(16'h0000, 16'h048C, "step to symbol 13");
        send_strobe(8'd1, 1'b0, 6);
        expect_phases(16'h4000, 16'h167F, "241 steps to symbol 254");
        send_strobe(8'd2, 1'b0, 6);
        expect_phases(16'h0000, 16'h19E8, "wrap from 254 to 1");

        load_bank(16'h1000, 16'hF000, 18'd40, 1'b1);
        send_strobe(8'd4, 1'b0, 6);
        expect_phases(16'h1000, 16'h09E8, "new step at its commit");
        send_strobe(8'd5, 1'b0, 6);
        expect_phases(16'h3000, 16'hE9E8, "new step over two numbers");

        core_reset(3);
        send_strobe(8'd40, 1'b0, 6);
        send_strobe(8'd45, 1'b0, 6);
        expect_phases(16'h0000, 16'h0000, "first symbol after second reset");
        send_strobe(8'd46, 1'b0, 6);
        expect_phases(16'h5000, 16'hB000, "five steps after reset");

        // Long-prefix advance, as for 30 kHz, 2048 points and 3,450 MHz on AxC 0
        load_bank(16'd61440, 16'h0123, 18'd40, 1'b0);
        set_phase_long(16'd53248, 16'h0800, 1'b0);
        core_reset(2);
        send_strobe(8'd70, 1'b0, 6);
        send_strobe(8'd71, 1'b0, 6);
        expect_phases(16'h0000, 16'h0000, "first symbol before a long one");
        send_strobe(8'd72, 1'b1, 6);
        expect_phases(16'hF000, 16'h0123, "step before a long symbol");
        send_strobe(8'd73, 1'b0, 6);
        expect_phases(16'hC000, 16'h0923, "advance into a long symbol");
        send_strobe(8'd74, 1'b0, 6);
        expect_phases(16'hB000, 16'h0A46, "step after a long symbol");
        send_strobe(8'd76, 1'b1, 6);
        send_strobe(8'd77, 1'b0, 6);
        expect_phases(16'h6000, 16'h148C, "long symbol after a lost strobe");

        // The strobe that would have opened long symbol 78 is lost, and its
        // extra advance with it.
        send_strobe(8'd79, 1'b0, 6);
        send_strobe(8'd80, 1'b0, 6);
        expect_phases(16'h3000, 16'h17F5, "long symbol hidden by a lost strobe");

        send_strobe(8'd81, 1'b1, 6);
        set_phase_long(16'h1000, 16'hFFFF, 1'b1);
        send_strobe(8'd82, 1'b0, 6);
        expect_phases(16'h3000, 16'h1917, "PHASE_LONG committed at a long close");
        set_phase_long(16'h7777, 16'h7777, 1'b0);
        send_strobe(8'd83, 1'b1, 6);
        send_strobe(8'd83, 1'b1, 6);
        expect_phases(16'h3000, 16'h1A39, "PHASE_LONG written without a commit");
        send_strobe(8'd84, 1'b0, 6);
        expect_phases(16'h5000, 16'h1915, "long symbol of a repeated number");

        // Releases from the opening strobe, one long symbol among normal ones
        set_timing(9'd144, 9'd176, 18'd150, 1'b0);
        core_reset(2);
        clear_record;
        send_strobe(8'd20, 1'b0, 99);
        send_strobe(8'd21, 1'b1, 105);
        send_strobe(8'd22, 1'b0, 99);
        send_strobe(8'd23, 1'b0, 99);
        send_strobe(8'd24, 1'b0, 99);
        wait_cycles(100);
        expect_release(0, 0, 150, "release of a normal symbol");
        expect_release(1, 1, 150, "release of a long symbol");
        expect_release(2, 2, 150, "release after a long symbol");
        expect_release(3, 3, 150, "release of the next normal symbol");
        expect_pulses(4, "pulses of four closes");
        expect_prefix(0, 9'd144, "prefix of a normal symbol");
        expect_prefix(1, 9'd176, "prefix of a long symbol");
        expect_prefix(2, 9'd144, "prefix after a long symbol");

        // A lost strobe and a skipped number
        core_reset(2);
        clear_record;
        send_strobe(8'd30, 1'b1, 99);
        send_strobe(8'd31, 1'b0, 199);
        send_strobe(8'd33, 1'b0, 99);
        send_strobe(8'd40, 1'b1, 99);
        send_strobe(8'd41, 1'b0, 99);
        wait_cycles(100);
        expect_release(0, 0, 150, "release before a lost strobe");
        expect_release(1, 2, 4, "release past at the close after a lost strobe");
        expect_release(2, 2, 150, "release after a lost strobe");
        expect_release(3, 3, 150, "release after a skipped number");
        expect_pulses(4, "pulses around a lost strobe");
        expect_prefix(0, 9'd176, "long prefix of the first symbol after reset");
        expect_prefix(1, 9'd144, "prefix of a symbol open across a lost strobe");
        expect_prefix(3, 9'd176, "long prefix after a skipped number");

        // RELEASE of 18 bits and PREFIX_LONG through a commit; the strobe period of
        // 270,000 cycles saturates the count of elapsed cycles.
        core_reset(2);
        clear_record;
        send_strobe(8'd50, 1'b1, 999);
        set_timing(9'd144, 9'd200, 18'd200000, 1'b1);
        wait_cycles(98995);
        send_strobe(8'd51, 1'b1, 109999);
        send_strobe(8'd52, 1'b0, 110999);
        send_strobe(8'd53, 1'b1, 269999);
        send_strobe(8'd54, 1'b0, 99);
        send_strobe(8'd55, 1'b0, 200099);
        expect_release(0, 0, 200000, "RELEASE of its commit, from the opening strobe");
        expect_release(1, 1, 200000, "18-bit RELEASE");
        expect_release(2, 2, 200000, "18-bit RELEASE after a longer period");
        expect_release(3, 4, 4, "release past after a saturated count");
        expect_release(4, 4, 200000, "release after a saturated count");
        expect_pulses(5, "pulses with an 18-bit RELEASE");
        expect_prefix(0, 9'd200, "PREFIX_LONG of its commit");
        expect_prefix(1, 9'd200, "committed PREFIX_LONG");
        expect_prefix(2, 9'd144, "PREFIX after a commit");
        expect_prefix(3, 9'd200, "PREFIX_LONG over a long period");
        if (errors == 0)
            $display("tb_control: directed cases pass");

        // Random strobes, commits and resets
        number = $urandom;
        for (index = 0; index < strobe_total; index = index + 1) begin
            choice = $urandom_range(0, 99);
            if (choice < 60)
                number = number + 8'd1;
            else if (choice < 75)
                number = number + $urandom_range(2, 4);
            else if (choice < 80)
                number = number;
            else if (choice < 90)
                number = $urandom;
            else
                number = number - $urandom_range(1, 3);

            choice = $urandom_range(0, 99);
            if (choice < 8)
                load_bank($urandom, $urandom, $urandom_range(0, 120), 1'b1);
            else if (choice < 10)
                load_bank($urandom, $urandom, $urandom_range(0, 120), 1'b0);

            long = ($urandom_range(0, 3) == 0);
            choice = $urandom_range(0, 99);
            if (choice < 20)
                send_strobe(number, long, 0);
            else if (choice < 40)
                send_strobe(number, long, $urandom_range(1, 4));
            else
                send_strobe(number, long, $urandom_range(5, 80));

            choice = $urandom_range(0, 99);
            if (choice < 2)
                core_reset($urandom_range(1, 3));
            else if (choice < 4) begin
                wait_cycles($urandom_range(0, 3));
                core_reset($urandom_range(1, 3));
            end
        end
        drain;

        $display("tb_control: seed %0d: %0d closes checked (%0d long), %0d dropped by reset, %0d with lost numbers, %0d commits, %0d release pulses (%0d past at the close, %0d forced by the next close), close %0d cycles after the closing edge",
                 seed, closes_checked, long_closes, closes_dropped, lost_numbers, commits_applied, pulses_seen,
                 releases_past, releases_forced, latency);
        if (closes_checked + closes_dropped != closes_pushed)
            fail("close count");
        if (errors == 0)
            $display("PASS tb_control");
        else
            $fatal(1, "tb_control: %0d errors", errors);
        $finish;
    end

endmodule
