// Egress and datapath enable against a transform stand-in and a framer model.
module tb_egress;

    localparam FIFO_DEPTH = 32;
    localparam MAX_SYMBOLS = 64;
    localparam SCHEDULE_START = 2000;   // first scheduled release

    // SETTINGS
    integer seed = 1;
    integer stop_delay = 0;         // cycles by which the almost-full stop is late
    integer ready_mode = 0;         // 0 always, 1 one in nine, 2 random, 3 long stalls, 4 one in pace
    integer symbol_count = 8;
    integer reset_cycle = 0;        // reset in mid-traffic at this cycle, 0 for none
    integer late_symbols = 1;       // some symbols are written after their release
    integer period = 0;             // release period, 0 to release each symbol when it is ready
    integer stall_length = 0;       // one port stall of this length, 0 for none
    integer stall_start = 0;
    integer fixed_size = 0;         // one size for every symbol, 0 for a random choice
    integer fixed_prefix = -1;      // one prefix for every symbol, -1 for a random choice
    integer pace = 0;               // cycles per sample of releases that follow each symbol's length, 0 for none
    integer long_every = 0;         // every this many symbols, from symbol 1, has the long prefix
    integer long_prefix = 176;
    integer pull_phase = 0;         // framer pull in cycles after each release, ready mode 4
    integer full_prefix = 0;        // symbols of up to 256 points take a prefix of their own size

    // CLOCK AND RESET
    reg clk = 1'b0;
    reg reset_n = 1'b0;

    always #452 clk = ~clk;

    // DEVICES UNDER TEST
    reg         run_next = 1'b0;
    wire        almost_full_next;
    wire        replay_next;
    wire        enable_read;
    wire        enable_rotate;
    wire        enable_ifft_flops;
    wire        enable_ifft_rams;
    wire        enable_egress_in;
    wire        enable_late;

    reg         in_valid = 1'b0;
    reg         in_first = 1'b0;
    reg         in_axc = 1'b0;
    reg  [31:0] in_data = 32'd0;
    reg  [12:0] in_control = 13'd0;
    reg         release_pulse = 1'b0;
    reg         eg_ready = 1'b0;
    wire        eg_valid;
    wire [31:0] eg_data;
    wire        eg_axc;
    wire        eg_first;
    wire [31:0] count_underruns;
    wire [31:0] count_symbols;

    dlc_enable u_enable (
        .clk               (clk),
        .reset_n           (reset_n),
        .almost_full_next  (almost_full_next),
        .replay_next       (replay_next),
        .run_next          (run_next),
        .enable_read       (enable_read),
        .enable_rotate     (enable_rotate),
        .enable_ifft_flops (enable_ifft_flops),
        .enable_ifft_rams  (enable_ifft_rams),
        .enable_egress_in  (enable_egress_in)
    );

    // A late almost-full stop is modelled by delaying that flag on its way to
    // the egress input enable, so that up to stop_delay more samples are
    // written after the flag is set. The replay hold has no spare and is
    // never delayed.
    reg [7:0] almost_full_line = 8'd0;
    wire      almost_full_late;

    always @(posedge clk)
        almost_full_line <= {almost_full_line[6:0], u_enable.almost_full_egress_in};

    assign almost_full_late = (stop_delay == 0) ? u_enable.almost_full_egress_in : almost_full_line[stop_delay-1];
    assign enable_late = u_enable.run_egress_in & ~u_enable.replay_egress_in & ~almost_full_late;

    dlc_egress u_egress (
        .clk              (clk),
        .reset_n          (reset_n),
        .gate_test        (1'b0),
        .enable           (enable_late),
        .in_valid         (in_valid),
        .in_first         (in_first),
        .in_axc           (in_axc),
        .in_data          (in_data),
        .in_control       (in_control),
        .release_pulse    (release_pulse),
        .eg_valid         (eg_valid),
        .eg_ready         (eg_ready),
        .eg_data          (eg_data),
        .eg_axc           (eg_axc),
        .eg_first         (eg_first),
        .almost_full_next (almost_full_next),
        .replay_next      (replay_next),
        .count_underruns  (count_underruns),
        .count_symbols    (count_symbols)
    );

    // SYMBOL PLAN
    integer size [0:MAX_SYMBOLS-1];
    integer prefix [0:MAX_SYMBOLS-1];
    integer gap [0:MAX_SYMBOLS-1];
    reg     early [0:MAX_SYMBOLS-1];    // released before its first sample is presented
    integer hold [0:MAX_SYMBOLS-1];     // cycles from that release to the first sample

    function automatic [31:0] sample_value(input integer symbol, input integer axc, input integer index);
        reg [31:0] x;
        begin
            x = symbol * 32'h9E3779B1 ^ (axc ? 32'h5BD1E995 : 32'd0) ^ index * 32'h85EBCA6B ^ seed;
            x = x ^ (x >> 15);
            x = x * 32'h2C1B3C6D;
            x = x ^ (x >> 12);
            sample_value = x;
        end
    endfunction

    function automatic [3:0] log2_size(input integer n);
        integer k;
        begin
            log2_size = 4'd0;
            for (k = 7; k <= 11; k = k + 1)
                if (n == (1 << k))
                    log2_size = k;
        end
    endfunction

    task automatic plan_symbols;
        integer s;
        integer pick;
        begin
            for (s = 0; s < MAX_SYMBOLS; s = s + 1) begin
                size[s] = (fixed_size > 0) ? fixed_size : 128 << ($urandom % 5);
                pick = $urandom % 6;
                case (pick)
                    0: prefix[s] = 0;
                    1: prefix[s] = 16;
                    2: prefix[s] = 144;
                    3: prefix[s] = 256;
                    4: prefix[s] = 1;
                    default: prefix[s] = (size[s] <= 256) ? size[s] - 1 : 256;
                endcase
                if (fixed_prefix >= 0)
                    prefix[s] = fixed_prefix;
                if (prefix[s] >= size[s])
                    prefix[s] = 16;
                if (full_prefix != 0 && size[s] <= 256)
                    prefix[s] = size[s];
                gap[s] = ($urandom % 3 == 0) ? 0 : $urandom % 40;
                early[s] = (late_symbols != 0) && (period == 0) && (pace == 0) && ($urandom % (full_prefix ? 2 : 4) == 0);
                hold[s] = $urandom % 4;
            end
        end
    endtask

    // BENCH STATE
    // A symbol at the port is complete, cut (its first samples only) or
    // absent. Its first write is late when the release was already counted
    // in the egress, two cycles after the pulse.
    localparam ABSENT = 0;
    localparam CUT = 1;
    localparam COMPLETE = 2;

    integer cycle;
    integer errors;
    integer produce_symbol;
    integer produce_position;
    integer produce_gap;
    integer fifo_writes;
    integer fifo_pops;
    integer max_fifo_level;
    integer output_symbol;
    integer output_position;
    integer release_next;
    integer release_wait;
    integer release_count;
    integer idle_cycles;
    integer drain_cycles;
    integer enable_expected;
    integer status [0:MAX_SYMBOLS-1];
    reg     first_written [0:MAX_SYMBOLS-1];
    integer first_cycle [0:MAX_SYMBOLS-1];
    reg     late [0:MAX_SYMBOLS-1];
    reg     first_offered [0:MAX_SYMBOLS-1];
    integer pulse_cycle [0:MAX_SYMBOLS-1];
    reg     in_replay_window;
    integer replay_checked;
    integer presented_symbol;
    integer presented_position;
    integer hold_cycles;
    integer early_firsts;
    integer stall_left;
    integer stall_pushes;
    integer stall_reads;
    integer release_time;
    integer missed_pulls;
    integer late_tails;             // symbols whose last sample is taken after the next release
    integer tail_lag;               // most cycles from that release to the last sample's transfer
    reg     stop_after_last;        // stop the datapath for a cycle after this last sample
    reg     write_due;              // a full prefix's last pair is still to be written
    integer cancels_with_write;
    integer cancels_before_write;

    task automatic clear_state;
        integer s;
        begin
            produce_symbol = 0;
            produce_position = 0;
            produce_gap = 5;
            fifo_writes = 0;
            fifo_pops = 0;
            max_fifo_level = 0;
            output_symbol = 0;
            output_position = 0;
            release_next = 0;
            release_wait = -1;
            release_count = 0;
            idle_cycles = 0;
            drain_cycles = 0;
            enable_expected = 0;
            in_replay_window = 1'b0;
            replay_checked = 0;
            presented_symbol = 0;
            presented_position = 0;
            hold_cycles = 0;
            early_firsts = 0;
            stall_left = 0;
            stall_pushes = 0;
            stall_reads = 0;
            release_time = SCHEDULE_START;
            missed_pulls = 0;
            late_tails = 0;
            tail_lag = 0;
            stop_after_last = 1'b0;
            write_due = 1'b0;
            cancels_with_write = 0;
            cancels_before_write = 0;
            for (s = 0; s < MAX_SYMBOLS; s = s + 1) begin
                status[s] = ABSENT;
                first_written[s] = 1'b0;
                first_cycle[s] = 0;
                late[s] = 1'b0;
                first_offered[s] = 1'b0;
                pulse_cycle[s] = 0;
            end
        end
    endtask

    task automatic fail(input [8*64-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("FAIL %0s at cycle %0d (symbol %0d, position %0d)", message, cycle, output_symbol, output_position);
        end
    endtask

    function automatic in_stall(input integer at);
        in_stall = (stall_length > 0) && (at >= stall_start) && (at < stall_start + stall_length);
    endfunction

    // TRANSFORM STAND-IN
    // Presents one sample per push in transform order, with empty samples
    // between symbols. An early symbol's first sample waits for its release.
    task automatic produce_next;
        integer n;
        reg     wait_release;
        begin
            in_valid <= 1'b0;
            in_first <= 1'b0;
            in_axc <= 1'b0;
            in_control <= 13'd0;
            if (produce_symbol < symbol_count) begin
                wait_release = early[produce_symbol] && produce_position == 0
                               && !(release_next > produce_symbol && cycle >= pulse_cycle[produce_symbol] + hold[produce_symbol]);
                if (produce_gap > 0) begin
                    produce_gap = produce_gap - 1;
                end else if (!wait_release) begin
                    n = size[produce_symbol];
                    in_valid <= 1'b1;
                    in_first <= (produce_position == 0);
                    in_axc <= produce_position % 2;
                    in_data <= sample_value(produce_symbol, produce_position % 2, produce_position / 2);
                    presented_position = produce_position;
                    if (produce_position == 0) begin
                        presented_symbol = produce_symbol;
                        in_control <= {prefix[produce_symbol][8:0], log2_size(n)};
                    end
                    produce_position = produce_position + 1;
                    stop_after_last = (produce_position == 2 * n) && (prefix[produce_symbol] == n) && produce_symbol[0];
                    if (produce_position == 2 * n) begin
                        produce_gap = gap[produce_symbol];
                        produce_position = 0;
                        produce_symbol = produce_symbol + 1;
                    end
                end
            end
        end
    endtask

    // FRAMER MODEL
    task automatic drive_ready;
        reg ready;
        begin
            case (ready_mode)
                0: ready = 1'b1;
                1: ready = (cycle % 9 == 0);
                2: ready = $urandom % 2;
                4: ready = ((cycle + 1 - SCHEDULE_START) % pace == pull_phase);
                default: begin
                    if (stall_left > 0) begin
                        stall_left = stall_left - 1;
                        ready = 1'b0;
                    end else if (cycle == 2000 || $urandom % 3000 == 0) begin
                        stall_left = 3000 + $urandom % 3000;
                        ready = 1'b0;
                    end else begin
                        ready = ($urandom % 8 != 0);
                    end
                end
            endcase
            eg_ready <= ready && !in_stall(cycle + 1);
        end
    endtask

    // RELEASE
    // Without a period, a symbol is released once its first sample is
    // written and the previous symbol has left the port or is late, so
    // that nothing is cut. An early symbol is released before its first
    // sample is presented. With a period, the releases follow a fixed
    // schedule like the control unit's. With a pace, each release follows
    // the one before by the previous symbol's own length, as the strobes
    // of symbols with different prefixes do.
    task automatic drive_release;
        reg ready_to_release;
        reg previous_done;
        begin
            release_pulse <= 1'b0;
            if (release_next < symbol_count) begin
                previous_done = (release_next == 0) || status[release_next-1] == COMPLETE
                                || (first_written[release_next-1] && late[release_next-1]);
                if (pace > 0)
                    ready_to_release = (cycle + 1 == release_time);
                else if (period > 0)
                    ready_to_release = (cycle + 1 == SCHEDULE_START + release_next * period);
                else if (early[release_next])
                    ready_to_release = previous_done;
                else
                    ready_to_release = first_written[release_next] && previous_done;
                if (period > 0 || pace > 0)
                    release_wait = ready_to_release ? 0 : -1;
                else if (ready_to_release && release_wait < 0)
                    release_wait = (release_next == 0 && early[0]) ? 0 : $urandom % (early[release_next] ? 60 : 200);
                if (release_wait == 0) begin
                    release_pulse <= 1'b1;
                    pulse_cycle[release_next] = cycle + 1;
                    release_time = release_time + 2 * (size[release_next] + prefix[release_next]) * pace;
                    release_next = release_next + 1;
                    release_count = release_count + 1;
                    release_wait = -1;
                end else if (release_wait > 0) begin
                    release_wait = release_wait - 1;
                end
            end
        end
    endtask

    // OUTPUT CHECK
    // A first sample is matched to its symbol by its value, so that cut and
    // absent symbols can be told apart from data errors.
    function automatic integer find_symbol(input [31:0] value, input integer from);
        integer s;
        begin
            find_symbol = -1;
            for (s = symbol_count - 1; s >= from; s = s - 1)
                if (sample_value(s, 0, 0) == value)
                    find_symbol = s;
        end
    endfunction

    task automatic check_output;
        integer n;
        integer ncp;
        integer index;
        integer axc;
        integer symbol;
        reg [31:0] expected;
        begin
            if (eg_valid && eg_first) begin
                symbol = find_symbol(eg_data, output_symbol);
                if (symbol >= 0 && !first_offered[symbol]) begin
                    first_offered[symbol] = 1'b1;
                    if (release_count <= symbol)
                        fail("first sample offered before its release");
                    else if (cycle < pulse_cycle[symbol] + 3)
                        fail("first sample offered too soon after its release");
                    else if (ready_mode == 0 && period == 0 && !early[symbol] && cycle != pulse_cycle[symbol] + 3)
                        fail("released first sample not offered three cycles after the pulse");
                    if (late[symbol])
                        fail("late symbol offered");
                end
            end

            // With a pace the framer must find a sample at every pull from the
            // first sample to the last.
            if (pace > 0 && eg_ready && !eg_valid && (output_symbol > 0 || output_position > 0) && output_symbol < symbol_count)
                missed_pulls = missed_pulls + 1;

            if (in_replay_window) begin
                replay_checked = replay_checked + 1;
                if (!(eg_valid && eg_ready))
                    fail("gap in the output during a replay");
            end

            if (eg_valid && eg_ready) begin
                idle_cycles = 0;
                if (eg_first) begin
                    symbol = find_symbol(eg_data, (output_position > 0) ? output_symbol + 1 : output_symbol);
                    if (symbol < 0) begin
                        fail("first sample of no expected symbol");
                    end else begin
                        output_symbol = symbol;
                        output_position = 0;
                        status[symbol] = CUT;
                    end
                end else if (output_position == 0) begin
                    fail("sample outside a symbol");
                end
                if (output_symbol < symbol_count && (eg_first || output_position > 0)) begin
                    n = size[output_symbol];
                    ncp = prefix[output_symbol];
                    axc = output_position % 2;
                    index = (output_position < 2 * n) ? output_position / 2 : (output_position - 2 * n) / 2;
                    expected = sample_value(output_symbol, axc, index);
                    if (eg_data !== expected)
                        fail("sample data");
                    if (eg_axc !== axc[0])
                        fail("sample AxC");
                    if (eg_first !== (output_position == 0))
                        fail("first flag");
                    // A full prefix is written one push after the last sample, so
                    // its replay may start late.
                    in_replay_window = (ready_mode == 0) && (period == 0) && (ncp < n)
                                       && (output_position >= 2 * n - 1) && (output_position < 2 * (n + ncp) - 1);
                    output_position = output_position + 1;
                    if (output_position == 2 * (n + ncp)) begin
                        if (output_symbol + 1 < release_next && cycle >= pulse_cycle[output_symbol+1]) begin
                            late_tails = late_tails + 1;
                            if (cycle - pulse_cycle[output_symbol+1] > tail_lag)
                                tail_lag = cycle - pulse_cycle[output_symbol+1];
                        end
                        status[output_symbol] = COMPLETE;
                        output_symbol = output_symbol + 1;
                        output_position = 0;
                    end
                end
            end
        end
    endtask

    // STRUCTURAL CHECKS
    // The bench counts the FIFO's writes and reads, and the level must
    // follow them without passing the depth.
    task automatic check_structure;
        begin
            if (enable_read !== enable_expected[0] || enable_rotate !== enable_expected[0]
                    || enable_ifft_flops !== enable_expected[0] || enable_ifft_rams !== enable_expected[0]
                    || enable_egress_in !== enable_expected[0])
                fail("zone enable");
            if (u_egress.u_fifo.level != fifo_writes - fifo_pops)
                fail("FIFO level against its writes and reads");
            if (u_egress.u_fifo.level > max_fifo_level)
                max_fifo_level = u_egress.u_fifo.level;
            if (fifo_writes - fifo_pops > FIFO_DEPTH)
                fail("FIFO write lost");
            if (u_egress.prefix_write && u_egress.read_issue)
                fail("prefix write meets a replay read");
            if (u_egress.prefix_write && u_egress.read_pending)
                fail("prefix write before the replay was read");
            if (u_egress.read_inflight && u_egress.word_valid && !(u_egress.replay_mode && u_egress.word_half))
                fail("replay word overwritten");

            // The replay hold may only stop the next symbol's first pair
            if (u_enable.replay_egress_in) begin
                hold_cycles = hold_cycles + 1;
                if (!(in_valid === 1'b1 && presented_position <= 1))
                    fail("replay hold stops a sample outside the next symbol's first pair");
            end
            if (enable_late && in_valid && in_first && u_egress.read_pending)
                early_firsts = early_firsts + 1;

            // Pushes and FIFO reads once the port has stopped long enough to
            // fill the FIFO
            if (in_stall(cycle) && cycle >= stall_start + 100) begin
                if (enable_late)
                    stall_pushes = stall_pushes + 1;
                if (u_egress.u_fifo.read)
                    stall_reads = stall_reads + 1;
            end
        end
    endtask

    // MAIN LOOP
    // Stage 0 holds the reset, stage 1 runs traffic that a reset will cut,
    // and stage 2 runs the checked traffic to its end.
    integer stage;
    integer reset_cycles;
    integer long_index;
    reg     reset_pending;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (stage == 0) begin
            reset_cycles = reset_cycles + 1;
            if (reset_cycles >= 2 && eg_valid !== 1'b0)
                fail("eg_valid during reset");
            if (reset_cycles == 8) begin
                reset_n <= 1'b1;
                clear_state;
                produce_next;
                stage = reset_pending ? 1 : 2;
                cycle = 0;
            end
        end else if (stage == 1 && cycle == reset_cycle) begin
            $display("tb_egress: reset at cycle %0d after %0d symbols", cycle, count_symbols);
            reset_n <= 1'b0;
            reset_pending = 1'b0;
            reset_cycles = 0;
            run_next <= 1'b0;
            in_valid <= 1'b0;
            release_pulse <= 1'b0;
            stage = 0;
        end else begin
            if (cycle <= 2 && eg_valid !== 1'b0)
                fail("eg_valid in the first cycles after reset");
            check_structure;
            check_output;
            // A full prefix ends on the symbol's last pair, whose write follows
            // the last sample by one push. A drop or cut may cancel the replay
            // in the cycle of that write or before it.
            if (u_egress.replay_cancel && write_due) begin
                if (enable_late)
                    cancels_with_write = cancels_with_write + 1;
                else
                    cancels_before_write = cancels_before_write + 1;
            end
            if (enable_late)
                write_due = in_valid && presented_position == 2 * size[presented_symbol] - 1
                            && prefix[presented_symbol] == size[presented_symbol];

            if (enable_late && in_valid) begin
                fifo_writes = fifo_writes + 1;
                idle_cycles = 0;
                if (in_first) begin
                    first_written[presented_symbol] = 1'b1;
                    first_cycle[presented_symbol] = cycle;
                    late[presented_symbol] = (release_count > presented_symbol) && (cycle >= pulse_cycle[presented_symbol] + 2);
                    if (period == 0 && late[presented_symbol] !== early[presented_symbol]
                            && !(early[presented_symbol] && hold[presented_symbol] < 2))
                        fail("bench schedule: early symbol not late");
                end
            end
            if (u_egress.u_fifo.read === 1'b1) begin
                fifo_pops = fifo_pops + 1;
                idle_cycles = 0;
            end
            if (enable_late)
                produce_next;
            enable_expected = (run_next && !almost_full_next && !replay_next) ? 1 : 0;
            run_next <= (produce_symbol < symbol_count || in_valid || full_prefix != 0) && ($urandom % 16 != 0)
                        && !stop_after_last;
            stop_after_last = 1'b0;
            drive_ready;
            drive_release;
            idle_cycles = idle_cycles + 1;
            if (idle_cycles > 20000 + 2 * period) begin
                fail("no progress");
                finish_run;
            end

            // The run ends once every symbol is presented and released and
            // the egress has drained.
            if (produce_symbol == symbol_count && !in_valid && release_next == symbol_count
                    && u_egress.u_fifo.level == 0 && !eg_valid && !u_egress.replay_mode && !u_egress.read_pending)
                drain_cycles = drain_cycles + 1;
            else
                drain_cycles = 0;
            if (drain_cycles == 50)
                finish_run;
        end
    end

    // FINAL CHECKS
    // Every late symbol must be absent and every symbol that is not late
    // complete, except around a long stall. There a symbol whose whole
    // release window falls in the stall must be cut or absent, and the
    // first symbol released after it that is not late must be complete.
    task automatic finish_run;
        integer s;
        integer complete_count;
        integer cut_count;
        integer absent_count;
        integer late_count;
        integer window_end;
        integer after_stall;
        integer stall_releases;
        begin
            complete_count = 0;
            cut_count = 0;
            absent_count = 0;
            late_count = 0;
            after_stall = -1;
            stall_releases = 0;
            $write("tb_egress: symbols (N/Ncp, e early, l late, result)");
            for (s = 0; s < symbol_count; s = s + 1) begin
                $write(" %0d/%0d%0s%0s:%0s", size[s], prefix[s], early[s] ? "e" : "", late[s] ? "l" : "",
                       status[s] == COMPLETE ? "c" : status[s] == CUT ? "x" : "-");
                if (status[s] == COMPLETE)
                    complete_count = complete_count + 1;
                else if (status[s] == CUT)
                    cut_count = cut_count + 1;
                else
                    absent_count = absent_count + 1;
                if (late[s])
                    late_count = late_count + 1;
                if (s < release_count && in_stall(pulse_cycle[s]) && pulse_cycle[s] >= stall_start + 100)
                    stall_releases = stall_releases + 1;

                window_end = (s + 1 < symbol_count) ? pulse_cycle[s+1] : cycle;
                if (!first_written[s])
                    fail("symbol never written");
                if (late[s] && status[s] != ABSENT)
                    fail("late symbol not absent");
                if (stall_length > 0 && pulse_cycle[s] >= stall_start && window_end + 5 < stall_start + stall_length
                        && status[s] == COMPLETE)
                    fail("symbol released and abandoned in the stall is complete");
                if (stall_length > 0 && after_stall < 0 && pulse_cycle[s] > stall_start + stall_length && !late[s])
                    after_stall = s;
                if (!late[s] && status[s] != COMPLETE
                        && !(stall_length > 0 && window_end >= stall_start && pulse_cycle[s] <= stall_start + stall_length))
                    fail("symbol not late and away from the stall is not complete");
            end
            $write("\n");
            repeat (4) @(posedge clk);
            if (count_symbols !== complete_count)
                fail("SYMBOLS count");
            if (count_underruns !== cut_count + absent_count)
                fail("UNDERRUNS count");
            if (pace > 0) begin
                if (missed_pulls != 0)
                    fail("pull missed between symbols");

                // A framer that pulls less than three cycles after a release takes
                // the last sample of each symbol after the next release, and that
                // symbol must still count as whole.
                if (ready_mode == 4) begin
                    if (late_count != 0 || count_underruns != 0)
                        fail("symbol lost at the framer's pace");
                    if ((pull_phase < 3) != (late_tails > 0))
                        fail("last samples against the next release");
                end
                $display("tb_egress: pace %0d, long prefix %0d every %0d symbols: %0d pulls missed",
                         pace, long_prefix, long_every, missed_pulls);
                if (ready_mode == 4)
                    $display("tb_egress: pull %0d cycles after each release: %0d last samples taken after the next release, up to %0d cycles after it",
                             pull_phase, late_tails, tail_lag);
            end
            if (full_prefix != 0) begin
                if (cancels_with_write == 0 || cancels_before_write == 0)
                    fail("no replay cancelled both with and before its last write");
                $display("tb_egress: full prefixes: %0d replays cancelled with the last prefix write, %0d before it",
                         cancels_with_write, cancels_before_write);
            end
            if (stall_length > 0) begin
                if (after_stall < 0)
                    fail("no symbol released after the stall");
                else if (status[after_stall] != COMPLETE)
                    fail("first symbol after the stall not complete");
                if (stall_releases >= 3 && stall_pushes < 2 * FIFO_DEPTH)
                    fail("datapath stopped during the stall");
                $display("tb_egress: stall of %0d cycles from cycle %0d with %0d releases: %0d pushes and %0d FIFO reads in it, first symbol after it %0d",
                         stall_length, stall_start, stall_releases, stall_pushes, stall_reads, after_stall);
            end
            $display("tb_egress: delay %0d ready %0d seed %0d period %0d: %0d complete, %0d cut, %0d absent (%0d late), %0d symbols and %0d underruns counted, peak FIFO level %0d, %0d replay cycles without a gap, %0d cycles",
                     stop_delay, ready_mode, seed, period, complete_count, cut_count, absent_count, late_count,
                     count_symbols, count_underruns, max_fifo_level, replay_checked, cycle);
            $display("tb_egress: %0d cycles held by a replay, %0d first samples taken before the replay was read",
                     hold_cycles, early_firsts);
            if (errors == 0)
                $display("PASS tb_egress");
            else
                $fatal(1, "tb_egress: %0d errors", errors);
            $finish;
        end
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("delay=%d", stop_delay));
        void'($value$plusargs("ready=%d", ready_mode));
        void'($value$plusargs("symbols=%d", symbol_count));
        void'($value$plusargs("reset=%d", reset_cycle));
        void'($value$plusargs("late=%d", late_symbols));
        void'($value$plusargs("period=%d", period));
        void'($value$plusargs("stall=%d", stall_length));
        void'($value$plusargs("size=%d", fixed_size));
        void'($value$plusargs("prefix=%d", fixed_prefix));
        void'($value$plusargs("pace=%d", pace));
        void'($value$plusargs("long=%d", long_every));
        void'($value$plusargs("long_prefix=%d", long_prefix));
        void'($value$plusargs("phase=%d", pull_phase));
        void'($value$plusargs("full=%d", full_prefix));
        void'($urandom(seed));
        if (symbol_count > MAX_SYMBOLS)
            symbol_count = MAX_SYMBOLS;
        stall_start = SCHEDULE_START + period + period / 2;
        void'($value$plusargs("stall_start=%d", stall_start));
        cycle = 0;
        errors = 0;
        stage = 0;
        reset_cycles = 0;
        reset_pending = (reset_cycle > 0);
        plan_symbols;
        if (long_every > 0)
            for (long_index = 1; long_index < MAX_SYMBOLS; long_index = long_index + long_every)
                prefix[long_index] = long_prefix;
        clear_state;
    end

endmodule
