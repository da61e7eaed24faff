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
            has_prefix <= 1'b0;
            prefix_last <= 8'd0;
            size_penultimate <= 11'd0;
        end else if (in_valid) begin
            if (in_first) begin
                pair_index <= 11'd0;
                pair_prefix <= in_has_prefix;
                pair_last <= 1'b0;
                has_prefix <= in_has_prefix;
                prefix_last <= in_prefix[7:0] - 8'd1;
                size_penultimate <= (11'd1 << in_log2_size) - 11'd2;
            end else if (in_axc) begin
                pair_index <= pair_index + 11'd1;
                pair_prefix <= pair_prefix & (pair_index[7:0] != prefix_last);
                pair_last <= (pair_index == size_penultimate);
            end
        end
    end

    // PREFIX WRITE
    // A prefix pair is written one push after its AxC 1 sample, so that the
    // macro pins are driven from registers.
    reg         write_request;
    reg         write_last;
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
        end
        if (in_valid && sample_prefix && !in_axc)
            prefix_low <= in_data;
        if (in_valid && sample_prefix && in_axc)
            prefix_high <= in_data;
    end

    assign prefix_write = write_request & enable;
    assign prefix_done = prefix_write & write_last;

    // SAMPLE FIFO
    wire        fifo_write;
    wire        fifo_read;
    wire [3:0]  fifo_head_tag;
    wire        fifo_not_empty;
    wire        head_replay;
    wire        head_end;
    wire        head_first;
    wire        head_axc;
    wire [31:0] head_data;

    assign fifo_write = enable & in_valid;

    dlc_egress_fifo u_fifo (
        .clk              (clk),
        .write_clk        (input_clk),
        .read_clk         (output_clk),
        .reset_n          (reset_n),
        .write            (fifo_write),
        .write_data       (in_data),
        .write_tag        ({sample_last & has_prefix, sample_last & ~has_prefix, in_first, in_axc}),
        .read             (fifo_read),
        .read_data        (head_data),
        .read_tag         (fifo_head_tag),
        .not_empty        (fifo_not_empty),
        .almost_full_next (almost_full_next)
    );

    assign head_replay = fifo_head_tag[3];
    assign head_end = fifo_head_tag[2];
    assign head_first = fifo_head_tag[1];
    assign head_axc = fifo_head_tag[0];

    // RELEASE CREDITS
    reg         release_registered;
    reg  [2:0]  credits;
    reg         underrun;
    reg  [31:0] underruns;
    wire        credit_available;
    wire        first_waiting;
    wire        credit_taken;

    assign credit_available = |credits;

    // The pulse crosses the strip from the control unit, so it is registered
    // again at this end.
    always @(posedge clk) begin
        if (!reset_n)
            release_registered <= 1'b0;
        else
            release_registered <= release_pulse;
    end

    always @(posedge clk) begin
        if (!reset_n)
            credits <= 3'd0;
        else if (release_registered && !credit_taken && credits != 3'd7)
            credits <= credits + 3'd1;
        else if (!release_registered && credit_taken)
            credits <= credits - 3'd1;
    end

    // A credit that finds its symbol's first sample missing from the FIFO head
    // is an underrun. The sample then leaves as soon as it arrives.
    always @(posedge clk) begin
        if (!reset_n) begin
            underrun <= 1'b0;
            underruns <= 32'd0;
        end else begin
            underrun <= release_registered & (credit_available | ~first_waiting);
            if (underrun)
                underruns <= underruns + 32'd1;
        end
    end

    assign count_underruns = underruns;

    // OUTPUT SIDE SELECTION
    reg         replay_mode;
    reg         word_valid;
    reg         word_half;
    reg         word_last;
    reg  [63:0] word_data;
    wire        fifo_offer;
    wire        replay_offer;
    wire        offer;
    wire [31:0] offer_data;
    wire        offer_axc;
    wire        offer_first;
    wire        offer_end;

    assign fifo_offer = ~replay_mode & fifo_not_empty & (~head_first | credit_available);
    assign replay_offer = replay_mode & word_valid;
    assign offer = fifo_offer | replay_offer;

    assign offer_data = replay_mode ? (word_half ? word_data[63:32] : word_data[31:0]) : head_data;
    assign offer_axc = replay_mode ? word_half : head_axc;
    assign offer_first = ~replay_mode & head_first;
    assign offer_end = replay_mode ? (word_half & word_last) : head_end;

    assign fifo_read = advance & fifo_offer;
    assign first_waiting = ~replay_mode & fifo_not_empty & head_first;
    assign credit_taken = fifo_read & head_first;

    // REPLAY READS
    // Word 0 is fetched as soon as the prefix is complete, while the body is
    // still being sent, so that the replay follows the body with no gap. The
    // later words are fetched one per word sent.
    reg         read_pending;       // words of the replay remain to be read
    reg         read_request;
    reg         read_inflight;
    reg         inflight_last;
    reg  [7:0]  read_address;
    reg  [7:0]  replay_last;        // Ncp - 1 of the symbol being replayed
    reg         replay_active;
    wire        read_issue;
    wire        address_is_last;
    wire        read_pending_next;
    wire        replay_mode_advanced;
    wire        word_valid_advanced;
    wire        replay_mode_next;
    wire        word_valid_next;
    wire        read_inflight_next;
    wire [63:0] prefix_read_data;

    assign read_issue = advance & read_request;
    assign address_is_last = (read_address == replay_last);
    assign read_pending_next = (read_pending | prefix_done) & ~(read_issue & address_is_last);

    assign replay_mode_advanced = (fifo_offer & head_replay) | (replay_mode & ~(word_valid & word_half & word_last));
    assign word_valid_advanced = read_inflight | (word_valid & ~(replay_mode & word_half));

    assign replay_mode_next = advance ? replay_mode_advanced : replay_mode;
    assign word_valid_next = advance ? word_valid_advanced : word_valid;
    assign read_inflight_next = advance ? read_request : read_inflight;

    // A read is requested only while the word register will be free at the
    // next advancing edge, where the read data must be captured.
    always @(posedge clk) begin
        if (!reset_n) begin
            read_pending <= 1'b0;
            read_request <= 1'b0;
        end else begin
            read_pending <= read_pending_next;
            read_request <= read_pending_next & ~read_inflight_next & (~word_valid_next | replay_mode_next);
        end
    end

    // The next symbol's first sample can pass before the replay is read, so
    // the replay keeps its own length.
    always @(posedge input_clk) begin
        if (write_request && write_last)
            replay_last <= prefix_last;
    end

    always @(posedge output_clk) begin
        if (!reset_n) begin
            read_address <= 8'd0;
            read_inflight <= 1'b0;
            inflight_last <= 1'b0;
        end else begin
            read_inflight <= read_request;
            if (read_request) begin
                read_address <= address_is_last ? 8'd0 : read_address + 8'd1;
                inflight_last <= address_is_last;
            end
        end
    end

    always @(posedge output_clk) begin
        if (!reset_n) begin
            replay_mode <= 1'b0;
            word_valid <= 1'b0;
            word_half <= 1'b0;
            word_last <= 1'b0;
        end else begin
            replay_mode <= replay_mode_advanced;
            word_valid <= word_valid_advanced;
            if (read_inflight) begin
                word_half <= 1'b0;
                word_last <= inflight_last;
            end else if (replay_offer) begin
                word_half <= ~word_half;
            end
        end
    end

    always @(posedge output_clk) begin
        if (read_inflight)
            word_data <= prefix_read_data;
    end

    // REPLAY FLAG
    // While replay words remain to be read, the next symbol's first sample
    // stops the datapath. The flag is registered, so that sample may already
    // have been pushed, but its pair is written only after the AxC 1 sample,
    // which stays held. The flag falls one cycle after the last read.
    assign replay_next = (replay_active | (in_valid & in_first)) & read_pending;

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
            out_axc <= 1'b0;
            out_first <= 1'b0;
            out_end <= 1'b0;
        end else begin
            out_valid <= skid_valid | take;
            out_axc <= skid_select ? skid_axc : (take & offer_axc);
            out_first <= skid_select ? skid_first : (take & offer_first);
            out_end <= skid_select ? skid_end : (take & offer_end);
        end
    end

    always @(posedge port_clk) begin
        out_data <= skid_select ? skid_data : offer_data;
    end

    assign eg_valid = out_valid & reset_n;
    assign eg_data = out_data;
    assign eg_axc = out_axc;
    assign eg_first = out_first;

    // SYMBOL COUNT
    reg         symbol_sent;
    reg  [31:0] symbols;

    always @(posedge clk) begin
        if (!reset_n) begin
            symbol_sent <= 1'b0;
            symbols <= 32'd0;
        end else begin
            symbol_sent <= out_valid & eg_ready & out_end;
            if (symbol_sent)
                symbols <= symbols + 32'd1;
        end
    end

    assign count_symbols = symbols;

endmodule
