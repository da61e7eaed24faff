// Cyclic prefix insertion and replay, egress FIFO and output port.
module dlc_egress (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        gate_test,
    input  wire        enable,
    input  wire        in_valid,
    input  wire        in_first,
    input  wire        in_axc,
    input  wire [31:0] in_data,
    input  wire [12:0] in_control,
    input  wire        release_pulse,
    output wire        eg_valid,
    input  wire        eg_ready,
    output wire [31:0] eg_data,
    output wire        eg_axc,
    output wire        eg_first,
    output wire        almost_full_next,
    output wire        replay_next,
    output wire [31:0] count_underruns,
    output wire [31:0] count_symbols
);

    // CLOCK GATES
    wire input_clk;
    wire output_clk;
    wire advance;           // output side takes a sample this cycle

    dlc_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (enable | ~reset_n),
        .test_enable (gate_test),
        .gated_clk   (input_clk)
    );

    dlc_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (advance | ~reset_n),
        .test_enable (gate_test),
        .gated_clk   (output_clk)
    );

    // SAMPLE POSITION
    wire [8:0]  in_prefix;
    wire [3:0]  in_log2_size;
    wire        in_has_prefix;
    reg  [10:0] pair_index;
    reg         pair_prefix;        // current pair is sent as prefix
    reg         pair_last;          // current pair is the last of the symbol
    reg         has_prefix;
    reg  [7:0]  prefix_last;        // Ncp - 1
    reg  [10:0] size_penultimate;   // N - 2
    wire        sample_prefix;
    wire        sample_last;

    assign in_prefix = in_control[12:4];
    assign in_log2_size = in_control[3:0];
    assign in_has_prefix = |in_prefix;

    assign sample_prefix = in_first ? in_has_prefix : pair_prefix;
    assign sample_last = ~in_first & in_axc & pair_last;

    always @(posedge input_clk) begin
        if (!reset_n) begin
            pair_index <= 11'd0;
            pair_prefix <= 1'b0;
            pair_last <= 1'b0;
        end else if (in_valid) begin
            if (in_first) begin
                pair_index <= 11'd0;
                pair_prefix <= in_has_prefix;
                pair_last <= 1'b0;
            end else if (in_axc) begin
                pair_index <= pair_index + 11'd1;
                pair_prefix <= pair_prefix & (pair_index[7:0] != prefix_last);
                pair_last <= (pair_index == size_penultimate);
            end
        end
    end

    // Symbol settings
    wire symbol_clk;

    dlc_clock_gate u_symbol_gate (
        .clk         (clk),
        .enable      ((enable & in_valid & in_first) | ~reset_n),
        .test_enable (gate_test),
        .gated_clk   (symbol_clk)
    );

    always @(posedge symbol_clk) begin
        if (!reset_n) begin
            has_prefix <= 1'b0;
            prefix_last <= 8'd0;
            size_penultimate <= 11'd0;
        end else begin
            has_prefix <= in_has_prefix;
            prefix_last <= in_prefix[7:0] - 8'd1;
            size_penultimate <= (11'd1 << in_log2_size) - 11'd2;
        end
    end

    // PREFIX WRITE
    // A prefix pair is written one push after its AxC 1 sample, so that the
    // macro pins are driven from registers.
    reg         write_request;
    reg         write_last;
    reg         write_end;          // the pair is the symbol's last
    reg  [7:0]  write_address;
    reg  [31:0] prefix_low;
    reg  [31:0] prefix_high;
    wire        prefix_write;
    wire        prefix_done;

    always @(posedge input_clk) begin
        if (!reset_n)
            write_request <= 1'b0;
        else
            write_request <= in_valid & in_axc & sample_prefix;
    end

    always @(posedge input_clk) begin
        if (in_valid && in_axc) begin
            write_address <= pair_index[7:0];
            write_last <= (pair_index[7:0] == prefix_last);
            write_end <= pair_last;
        end
    end

    // Prefix samples
    // The enables keep the input gate's reset term, so these registers load
    // during reset as the rest of the input side does.
    wire prefix_low_clk;
    wire prefix_high_clk;

    dlc_clock_gate u_prefix_low_gate (
        .clk         (clk),
        .enable      ((enable | ~reset_n) & in_valid & sample_prefix & ~in_axc),
        .test_enable (gate_test),
        .gated_clk   (prefix_low_clk)
    );

    dlc_clock_gate u_prefix_high_gate (
        .clk         (clk),
        .enable      ((enable | ~reset_n) & in_valid & sample_prefix & in_axc),
        .test_enable (gate_test),
        .gated_clk   (prefix_high_clk)
    );

    always @(posedge prefix_low_clk)
        prefix_low <= in_data;

    always @(posedge prefix_high_clk)
        prefix_high <= in_data;

    assign prefix_write = write_request & enable;
    assign prefix_done = prefix_write & write_last;

    // SYMBOL INDEX AT THE INPUT
    // Release count and symbol indices wrap at 16. A symbol is released while
    // the count is ahead of its index. The count is never behind it, because a
    // symbol is released at the latest by the close of the next one. It is at
    // most ten ahead at the input, with six symbols waiting for a read and four
    // in the transform, which leaves room in the 16 for those in the FIFO.
    reg  [3:0]  release_count;
    reg  [3:0]  input_index;
    wire [3:0]  input_distance;
    wire        input_late;

    assign input_distance = release_count - input_index;
    assign input_late = |input_distance;

    always @(posedge input_clk) begin
        if (!reset_n)
            input_index <= 4'd0;
        else if (in_valid && in_first)
            input_index <= input_index + 4'd1;
    end

    // SAMPLE FIFO
    wire        fifo_write;
    wire        fifo_pop;
    wire        fifo_read_clk;
    wire [4:0]  fifo_head_tag;
    wire        fifo_not_empty;
    wire        fifo_single;        // the head is the only entry
    wire        head_replay;
    wire        head_end;
    wire        head_first;
    wire        head_axc;
    wire        head_late;
    wire [31:0] head_data;
    reg         replay_mode;
    reg         replay_select;      // copy of replay_mode for the data multiplexers

    assign fifo_write = enable & in_valid;

    // A prefix of N samples or more is not complete at the symbol's last
    // sample, so that symbol ends without a replay. Its replay would wait
    // for prefix words that are never written.
    wire        replay_ready = has_prefix & (~pair_prefix | (pair_index[7:0] == prefix_last));

    // Drops do not wait for the port, so the read side also runs while no
    // replay is being sent.
    dlc_clock_gate u_fifo_gate (
        .clk         (clk),
        .enable      (advance | ~replay_mode | ~reset_n),
        .test_enable (gate_test),
        .gated_clk   (fifo_read_clk)
    );

    dlc_egress_fifo u_fifo (
        .clk              (clk),
        .write_clk        (input_clk),
        .read_clk         (fifo_read_clk),
        .reset_n          (reset_n),
        .gate_test        (gate_test),
        .write            (fifo_write),
        .write_data       (in_data),
        .write_tag        ({sample_last & replay_ready, sample_last & ~replay_ready, in_first, in_axc, in_first & input_late}),
        .read             (fifo_pop),
        .read_data        (head_data),
        .read_tag         (fifo_head_tag),
        .not_empty        (fifo_not_empty),
        .single           (fifo_single),
        .almost_full_next (almost_full_next)
    );

    assign head_replay = fifo_head_tag[4];
    assign head_end = fifo_head_tag[3];
    assign head_first = fifo_head_tag[2];
    assign head_axc = fifo_head_tag[1];
    assign head_late = fifo_head_tag[0];

    // RELEASE COUNT
    reg         release_registered;

    // The pulse crosses the strip from the control unit, so it is registered
    // again at this end.
    always @(posedge clk) begin
        if (!reset_n) begin
            release_registered <= 1'b0;
            release_count <= 4'd0;
        end else begin
            release_registered <= release_pulse;
            if (release_registered)
                release_count <= release_count + 4'd1;
        end
    end

    // SYMBOL STATE AT THE OUTPUT
    // The FIFO keeps symbols in order, so the index of the next first sample
    // at the head is the count of first samples that have left it. Its
    // distance to the release count is kept in a register of its own, which
    // keeps the subtraction out of the read decision.
    reg  [3:0]  head_distance;      // release count less the head symbol's index
    reg         current_open;       // a symbol was started and is not yet fully taken
    reg         discard;            // dropping the rest of a symbol
    wire        head_start;
    wire        head_abandoned;
    wire        cut;

    assign head_start = (head_distance == 4'd1);
    assign head_abandoned = |head_distance[3:1];

    // The current symbol is one behind the head symbol, so it is abandoned
    // once the head symbol is released.
    assign cut = current_open & (|head_distance);

    // OUTPUT SIDE SELECTION
    reg         word_valid;
    reg         word_half;
    reg         word_last;
    reg  [63:0] word_data;
    wire        fifo_offer;
    wire        fifo_read;
    wire        fifo_drop;
    wire        drop_first;
    wire        replay_offer;
    wire        replay_end;
    wire        replay_cancel;
    wire        offer;
    wire [31:0] offer_data;
    wire        offer_axc;
    wire        offer_first;
    wire        offer_end;

    assign fifo_offer = ~replay_mode & fifo_not_empty & ~cut & (head_first ? (head_start & ~head_late) : ~discard);
    assign fifo_drop = ~replay_mode & fifo_not_empty & (head_first ? (head_late | head_abandoned) : discard);
    assign replay_offer = replay_mode & word_valid & ~cut;
    assign offer = fifo_offer | replay_offer;

    assign offer_data = replay_select ? (word_half ? word_data[63:32] : word_data[31:0]) : head_data;
    assign offer_axc = replay_mode ? word_half : head_axc;
    assign offer_first = ~replay_mode & head_first;
    assign offer_end = replay_mode ? (word_half & word_last) : head_end;

    assign fifo_read = advance & fifo_offer;
    assign fifo_pop = fifo_read | fifo_drop;
    assign drop_first = fifo_drop & head_first;
    assign replay_end = advance & replay_offer & word_half & word_last;

    // A cut during the replay, or the drop of a symbol's replay entry, ends
    // that symbol's replay.
    assign replay_cancel = (cut & replay_mode) | (fifo_drop & head_replay);

    always @(posedge clk) begin
        if (!reset_n) begin
            head_distance <= 4'd0;
            current_open <= 1'b0;
            discard <= 1'b0;
        end else begin
            if (release_registered && !(fifo_pop && head_first))
                head_distance <= head_distance + 4'd1;
            else if (!release_registered && fifo_pop && head_first)
                head_distance <= head_distance - 4'd1;
            current_open <= (fifo_read & head_first) | (current_open & ~cut & ~(fifo_read & head_end) & ~replay_end);
            discard <= (cut & ~replay_mode) | drop_first | (discard & ~(fifo_not_empty & head_first));
        end
    end

    // UNDERRUNS
    reg         underrun;
    reg  [31:0] underruns;
    wire        underruns_clk;

    always @(posedge clk) begin
        if (!reset_n)
            underrun <= 1'b0;
        else
            underrun <= drop_first | cut;
    end

    dlc_clock_gate u_underruns_gate (
        .clk         (clk),
        .enable      (underrun | ~reset_n),
        .test_enable (gate_test),
        .gated_clk   (underruns_clk)
    );

    always @(posedge underruns_clk) begin
        if (!reset_n)
            underruns <= 32'd0;
        else
            underruns <= underruns + 32'd1;
    end

    assign count_underruns = underruns;

    // REPLAY READS
    // Word 0 is fetched as soon as the prefix is complete, while the body is
    // still being sent, so that the replay follows the body with no gap. The
    // later words are fetched one per word sent. Once a symbol's last word
    // has been read, the next symbol's reads wait for the end of its replay.
    // A cancel can then tell its own pending reads from the next symbol's.
    reg         read_pending;       // words of the replay remain to be read
    reg         read_request;
    reg         read_inflight;
    reg         inflight_last;
    reg         reads_done;         // the replaying symbol's last word was read
    reg  [7:0]  read_address;
    reg  [7:0]  replay_last;        // Ncp - 1 of the symbol being replayed
    reg         replay_active;
    reg         prefix_stale;       // the due prefix write is of a cancelled symbol
    wire        prefix_due;
    wire        stale_cancel;
    wire        prefix_ready;
    wire        read_issue;
    wire        address_is_last;
    wire        read_pending_next;
    wire        reads_done_next;
    wire        replay_mode_advanced;
    wire        word_valid_advanced;
    wire        replay_mode_next;
    wire        word_valid_next;
    wire        read_inflight_next;
    wire [63:0] prefix_read_data;

    assign read_issue = advance & read_request;
    assign address_is_last = (read_address == replay_last);

    // A prefix that ends on the symbol's last pair is written one push after
    // the last sample, so the symbol can be dropped or cut before or at that
    // write. The cancelled symbol's last sample is then the newest FIFO entry:
    // the only one at a drop, none left during its replay. Its write is kept
    // out of the reads.
    assign prefix_due = write_request & write_last & write_end;
    assign stale_cancel = prefix_due & ((fifo_drop & head_replay & fifo_single) | (cut & replay_mode & ~fifo_not_empty));
    assign prefix_ready = prefix_done & ~prefix_stale & ~stale_cancel;

    // A pending read at a cancel belongs to the next symbol once the
    // cancelled symbol's own reads are done.
    assign read_pending_next = replay_cancel ? (read_pending & reads_done) | prefix_ready
                                             : (read_pending | prefix_ready) & ~(read_issue & address_is_last);
    assign reads_done_next = (reads_done | (read_issue & address_is_last)) & ~replay_end & ~replay_cancel;

    assign replay_mode_advanced = (fifo_offer & head_replay) | (replay_mode & ~(word_valid & word_half & word_last));
    assign word_valid_advanced = read_inflight | (word_valid & ~(replay_mode & word_half));

    assign replay_mode_next = replay_cancel ? 1'b0 : advance ? replay_mode_advanced : replay_mode;
    assign word_valid_next = replay_cancel ? 1'b0 : advance ? word_valid_advanced : word_valid;
    assign read_inflight_next = replay_cancel ? 1'b0 : advance ? read_request : read_inflight;

    // A read is requested only while the word register will be free at the
    // next advancing edge, where the read data must be captured.
    always @(posedge clk) begin
        if (!reset_n) begin
            read_pending <= 1'b0;
            read_request <= 1'b0;
            reads_done <= 1'b0;
            prefix_stale <= 1'b0;
        end else begin
            read_pending <= read_pending_next;
            prefix_stale <= (prefix_stale | stale_cancel) & ~prefix_write;
            read_request <= read_pending_next & ~read_inflight_next & ~reads_done_next & (~word_valid_next | replay_mode_next);
            reads_done <= reads_done_next;
        end
    end

    // The next symbol's first sample can pass before the replay is read, so
    // the replay keeps its own length.
    always @(posedge input_clk) begin
        if (write_request && write_last)
            replay_last <= prefix_last;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            read_address <= 8'd0;
            read_inflight <= 1'b0;
            inflight_last <= 1'b0;
        end else if (replay_cancel) begin
            read_address <= 8'd0;
            read_inflight <= 1'b0;
        end else if (advance) begin
            read_inflight <= read_request;
            if (read_request) begin
                read_address <= address_is_last ? 8'd0 : read_address + 8'd1;
                inflight_last <= address_is_last;
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            replay_mode <= 1'b0;
            replay_select <= 1'b0;
            word_valid <= 1'b0;
            word_half <= 1'b0;
            word_last <= 1'b0;
        end else begin
            replay_mode <= replay_mode_next;
            replay_select <= replay_mode_next;
            word_valid <= word_valid_next;
            if (advance && read_inflight) begin
                word_half <= 1'b0;
                word_last <= inflight_last;
            end else if (advance && replay_offer) begin
                word_half <= ~word_half;
            end
        end
    end

    // Replay word, with the output gate's reset term
    wire word_clk;

    dlc_clock_gate u_word_gate (
        .clk         (clk),
        .enable      ((advance | ~reset_n) & read_inflight),
        .test_enable (gate_test),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk)
        word_data <= prefix_read_data;

    // REPLAY FLAG
    // While replay words remain to be read, the next symbol's first sample
    // stops the datapath. The flag is registered, so that sample may already
    // have been pushed, but its pair is written only after the AxC 1 sample,
    // which stays held. The flag falls one cycle after the last read. A
    // prefix written at the push of the next first sample holds it as well.
    assign replay_next = (replay_active | (in_valid & in_first)) & (read_pending | (prefix_done & ~prefix_stale));

    always @(posedge clk) begin
        if (!reset_n)
            replay_active <= 1'b0;
        else
            replay_active <= replay_next;
    end

    // PREFIX BUFFER
    dlc_ram_256x64 u_prefix (
        .clk          (clk),
        .reset_n      (reset_n),
        .gate_test    (gate_test),
        .chip_enable  (reset_n & (prefix_write | read_issue)),
        .write_enable (prefix_write),
        .address      (read_pending ? read_address : write_address),
        .write_data   ({prefix_high, prefix_low}),
        .advance      (advance),
        .read_data    (prefix_read_data)
    );

    // OUTPUT AND SKID REGISTERS
    // eg_ready passes one gate before the output register's clock gate and
    // the skid flag. The skid register takes the sample that was chosen in
    // the cycle the port stopped.
    reg         out_valid;
    reg         port_valid;         // copy of out_valid that drives eg_valid alone
    reg  [31:0] out_data;
    reg         out_axc;
    reg         out_first;
    reg         out_end;
    reg         skid_valid;
    reg         skid_select;        // copy of skid_valid for the data multiplexers
    reg  [31:0] skid_data;
    reg         skid_axc;
    reg         skid_first;
    reg         skid_end;
    wire        out_free;
    wire        port_clk;
    wire        take;

    assign advance = ~skid_valid;
    assign take = advance & offer;
    assign out_free = ~out_valid | eg_ready;

    dlc_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (out_free | ~reset_n),
        .test_enable (gate_test),
        .gated_clk   (port_clk)
    );

    always @(posedge output_clk) begin
        skid_data <= offer_data;
        skid_axc <= offer_axc;
        skid_first <= offer_first;
        skid_end <= offer_end;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            skid_valid <= 1'b0;
            skid_select <= 1'b0;
        end else if (out_free) begin
            skid_valid <= 1'b0;
            skid_select <= 1'b0;
        end else begin
            skid_valid <= skid_valid | take;
            skid_select <= skid_valid | take;
        end
    end

    always @(posedge port_clk) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            port_valid <= 1'b0;
            out_axc <= 1'b0;
            out_first <= 1'b0;
            out_end <= 1'b0;
        end else begin
            out_valid <= skid_valid | take;
            port_valid <= skid_valid | take;
            out_axc <= skid_select ? skid_axc : (take & offer_axc);
            out_first <= skid_select ? skid_first : (take & offer_first);
            out_end <= skid_select ? skid_end : (take & offer_end);
        end
    end

    always @(posedge port_clk) begin
        out_data <= skid_select ? skid_data : offer_data;
    end

    // The port takes its own copy of the valid flag, so that the output path
    // is one flop and one gate at 813.8 ps with the 410 ps budget outside.
    assign eg_valid = port_valid & reset_n;
    assign eg_data = out_data;
    assign eg_axc = out_axc;
    assign eg_first = out_first;

    // SYMBOL COUNT
    reg         symbol_sent;
    reg  [31:0] symbols;
    wire        symbols_clk;

    always @(posedge clk) begin
        if (!reset_n)
            symbol_sent <= 1'b0;
        else
            symbol_sent <= out_valid & eg_ready & out_end;
    end

    dlc_clock_gate u_symbols_gate (
        .clk         (clk),
        .enable      (symbol_sent | ~reset_n),
        .test_enable (gate_test),
        .gated_clk   (symbols_clk)
    );

    always @(posedge symbols_clk) begin
        if (!reset_n)
            symbols <= 32'd0;
        else
            symbols <= symbols + 32'd1;
    end

    assign count_symbols = symbols;

endmodule
