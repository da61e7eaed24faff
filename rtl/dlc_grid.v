// Grid pair with bit-reversed read, band mapping and expansion.
module dlc_grid (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         gate_test,
    input  wire         enable,
    input  wire         grid_write,
    input  wire         grid_write_index,
    input  wire [7:0]   grid_write_address,
    input  wire [219:0] grid_write_data,
    input  wire [255:0] valid_map0,
    input  wire [255:0] valid_map1,
    input  wire         grid_ready,
    input  wire         grid_ready_index,
    output reg          read_start,
    output reg          read_done,
    input  wire         symbol_close,
    input  wire [95:0]  symbol_control,
    input  wire         transform_retire,
    output wire         run_next,
    output reg          read_valid,
    output reg          read_first,
    output reg          read_axc,
    output reg  [10:0]  read_bin,
    output reg  [31:0]  read_data,
    output reg  [55:0]  read_control,
    output wire [31:0]  count_read_pushes
);

    // Covers the transform's 4094 pushes and every register up to the egress input.
    localparam [12:0] DRAIN_PUSHES = 13'd4608;

    // CONTROL QUEUE
    // The oldest word always sits in the head register, so no pointer mux lies on the read side.
    // The five words behind it wait in a ring. Six words cover two unread grids and four
    // strobes waiting in the order unit, each of which has closed a symbol.
    localparam [2:0] QUEUE_WORDS = 3'd6;
    localparam [2:0] RING_LAST = 3'd4;

    reg  [95:0] queue_head;
    reg  [95:0] ring [0:4];
    reg  [2:0]  ring_read;
    reg  [2:0]  ring_write;
    reg  [2:0]  queue_count;
    wire        queue_pop;

    // A close that finds every word taken is dropped, so the queue never loses its order.
    wire queue_push = symbol_close & ((queue_count != QUEUE_WORDS) | queue_pop);
    wire queue_empty = queue_count == 3'd0;
    wire queue_single = queue_count == 3'd1;
    wire head_from_ring = queue_pop & ~queue_empty & ~queue_single;
    wire head_load = head_from_ring | (queue_push & (queue_empty | (queue_single & queue_pop)));
    wire ring_load = queue_push & ~queue_empty & ~(queue_single & queue_pop);
    wire clk_head;

    dlc_clock_gate u_gate_head (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (gate_test),
        .gated_clk   (clk_head)
    );

    always @(posedge clk_head) begin
        queue_head <= head_from_ring ? ring[ring_read] : symbol_control;
    end

    genvar slot;
    generate
        for (slot = 0; slot < 5; slot = slot + 1) begin : queue_ring
            wire clk_slot;

            dlc_clock_gate u_gate_slot (
                .clk         (clk),
                .enable      (ring_load & (ring_write == slot)),
                .test_enable (gate_test),
                .gated_clk   (clk_slot)
            );

            always @(posedge clk_slot) begin
                ring[slot] <= symbol_control;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            queue_count <= 3'd0;
            ring_read <= 3'd0;
            ring_write <= 3'd0;
        end else begin
            if (queue_push && !queue_pop)
                queue_count <= queue_count + 3'd1;
            else if (queue_pop && !queue_push)
                queue_count <= queue_count - 3'd1;
            if (head_from_ring)
                ring_read <= (ring_read == RING_LAST) ? 3'd0 : ring_read + 3'd1;
            if (ring_load)
                ring_write <= (ring_write == RING_LAST) ? 3'd0 : ring_write + 3'd1;
        end
    end

    // READ ZONE CLOCK
    wire clk_read;

    dlc_clock_gate u_gate_read (
        .clk         (clk),
        .enable      (enable | ~reset_n),
        .test_enable (gate_test),
        .gated_clk   (clk_read)
    );

    // SEQUENCER
    reg         reading;
    reg  [10:0] sample_index;
    reg         sample_axc;
    reg         sample_first;
    reg         sample_last;
    reg  [10:0] sample_bin;
    reg  [10:0] sample_start;
    reg  [10:0] sample_centre;
    reg         sample_gap;
    reg  [12:0] drain_count;
    reg  [12:0] push_count;
    reg  [12:0] read_pushes;

    reg         symbol_grid;
    reg  [10:0] symbol_mask;
    reg  [10:0] symbol_start0;
    reg  [10:0] symbol_start1;
    reg  [10:0] symbol_centre0;
    reg  [10:0] symbol_centre1;
    reg         symbol_gap0;
    reg         symbol_gap1;
    reg  [55:0] symbol_word;

    // TRANSFORM ENTRIES
    // The transform holds the control words of four symbols for its whole latency, which
    // is far longer than a short read. A read therefore starts only while fewer than four
    // started symbols hold an entry, and a burst of short symbols waits in its grid.
    reg  [2:0]  transform_symbols;
    wire        transform_full = transform_symbols == 3'd4;

    always @(posedge clk) begin
        if (!reset_n)
            transform_symbols <= 3'd0;
        else if (queue_pop && !transform_retire)
            transform_symbols <= transform_symbols + 3'd1;
        else if (transform_retire && !queue_pop)
            transform_symbols <= transform_symbols - 3'd1;
    end

    wire ready = grid_ready & ~queue_empty;
    wire start = ready & ~transform_full & (~reading | sample_last);

    assign queue_pop = enable & start;
    assign run_next = reading | ready | (drain_count != 13'd0);
    assign count_read_pushes = {19'd0, read_pushes};

    // Bit-reversed bin of the next index
    wire [10:0] next_index = sample_index + 11'd1;
    wire [10:0] reversed_index;
    reg  [10:0] next_bin;

    genvar bit_number;
    generate
        for (bit_number = 0; bit_number < 11; bit_number = bit_number + 1) begin : reverse
            assign reversed_index[bit_number] = next_index[10 - bit_number];
        end
    endgenerate

    always @(*) begin
        case (symbol_word[3:0])
            4'd7:    next_bin = {4'd0, reversed_index[10:4]};
            4'd8:    next_bin = {3'd0, reversed_index[10:3]};
            4'd9:    next_bin = {2'd0, reversed_index[10:2]};
            4'd10:   next_bin = {1'd0, reversed_index[10:1]};
            default: next_bin = reversed_index;
        endcase
    end

    always @(posedge clk_read) begin
        if (!reset_n) begin
            reading <= 1'b0;
            sample_axc <= 1'b0;
            sample_first <= 1'b0;
            sample_last <= 1'b0;
        end else if (start) begin
            reading <= 1'b1;
            sample_axc <= 1'b0;
            sample_first <= 1'b1;
            sample_last <= 1'b0;
        end else if (reading) begin
            sample_first <= 1'b0;
            sample_last <= ~sample_axc & (sample_index == symbol_mask);
            sample_axc <= ~sample_axc;
            if (sample_last)
                reading <= 1'b0;
        end
    end

    // Index and bin step once per pair
    wire clk_index;

    dlc_clock_gate u_gate_index (
        .clk         (clk),
        .enable      ((enable & (start | (reading & sample_axc))) | ~reset_n),
        .test_enable (gate_test),
        .gated_clk   (clk_index)
    );

    always @(posedge clk_index) begin
        if (!reset_n || start) begin
            sample_index <= 11'd0;
            sample_bin <= 11'd0;
        end else begin
            sample_index <= next_index;
            sample_bin <= next_bin;
        end
    end

    // Drain and push counts
    always @(posedge clk_read) begin
        if (!reset_n) begin
            drain_count <= 13'd0;
            push_count <= 13'd0;
            read_pushes <= 13'd0;
        end else if (reading) begin
            drain_count <= DRAIN_PUSHES;
            push_count <= sample_first ? 13'd1 : push_count + 13'd1;
            if (sample_last)
                read_pushes <= push_count + 13'd1;
        end else if (drain_count != 13'd0) begin
            drain_count <= drain_count - 13'd1;
        end
    end

    // Symbol registers
    wire        clk_symbol;
    reg  [10:0] head_mask;
    wire [7:0]  head_prbs0 = queue_head[63:56];
    wire [7:0]  head_prbs1 = queue_head[83:76];
    wire [10:0] head_centre0 = {1'b0, head_prbs0, 2'b00} + {2'b00, head_prbs0, 1'b0};
    wire [10:0] head_centre1 = {1'b0, head_prbs1, 2'b00} + {2'b00, head_prbs1, 1'b0};

    dlc_clock_gate u_gate_symbol (
        .clk         (clk),
        .enable      (queue_pop),
        .test_enable (gate_test),
        .gated_clk   (clk_symbol)
    );

    always @(*) begin
        case (queue_head[3:0])
            4'd7:    head_mask = 11'h07f;
            4'd8:    head_mask = 11'h0ff;
            4'd9:    head_mask = 11'h1ff;
            4'd10:   head_mask = 11'h3ff;
            default: head_mask = 11'h7ff;
        endcase
    end

    always @(posedge clk_symbol) begin
        symbol_grid <= grid_ready_index;
        symbol_mask <= head_mask;
        symbol_start0 <= queue_head[74:64];
        symbol_start1 <= queue_head[94:84];
        symbol_centre0 <= head_centre0;
        symbol_centre1 <= head_centre1;
        symbol_gap0 <= queue_head[75];
        symbol_gap1 <= queue_head[95];
        symbol_word <= queue_head[55:0];
    end

    // The band of the next sample is picked a push ahead, off the offset path.
    always @(posedge clk_read) begin
        if (start) begin
            sample_start <= queue_head[74:64];
            sample_centre <= head_centre0;
            sample_gap <= queue_head[75];
        end else if (sample_axc) begin
            sample_start <= symbol_start0;
            sample_centre <= symbol_centre0;
            sample_gap <= symbol_gap0;
        end else begin
            sample_start <= symbol_start1;
            sample_centre <= symbol_centre1;
            sample_gap <= symbol_gap1;
        end
    end

    always @(posedge clk) begin
        if (!reset_n)
            read_start <= 1'b0;
        else
            read_start <= queue_pop;
    end

    // BIN AND OFFSET
    reg         bin_valid;
    reg         bin_first;
    reg         bin_last;
    reg         bin_axc;
    reg         bin_grid;
    reg  [10:0] bin_number;
    reg  [10:0] bin_offset;
    reg  [10:0] bin_offset_less;
    reg  [10:0] bin_centre;
    reg         bin_gap;

    always @(posedge clk_read) begin
        if (!reset_n) begin
            bin_valid <= 1'b0;
            bin_axc <= 1'b0;
            bin_first <= 1'b0;
            bin_last <= 1'b0;
        end else begin
            bin_valid <= reading;
            bin_axc <= sample_axc;
            bin_first <= reading & sample_first;
            bin_last <= reading & sample_last;
        end
    end

    always @(posedge clk_read) begin
        bin_grid <= symbol_grid;
        bin_number <= sample_bin;
        bin_offset <= (sample_bin - sample_start) & symbol_mask;
        bin_offset_less <= (sample_bin + ~sample_start) & symbol_mask;
        bin_centre <= sample_centre;
        bin_gap <= sample_gap;
    end

    // BAND EDGES AND DC GAP
    wire [11:0] bin_limit = {bin_centre, 1'b0};
    wire offset_at_centre = bin_offset == bin_centre;
    wire offset_above_centre = bin_offset > bin_centre;
    wire offset_outside = bin_gap ? (offset_at_centre | ({1'b0, bin_offset} > bin_limit)) : ({1'b0, bin_offset} >= bin_limit);

    reg         band_inside;
    reg         band_valid;
    reg         band_first;
    reg         band_last;
    reg         band_axc;
    reg         band_grid;
    reg  [10:0] band_number;
    reg  [10:0] band_offset;

    always @(posedge clk_read) begin
        if (!reset_n) begin
            band_valid <= 1'b0;
            band_axc <= 1'b0;
            band_first <= 1'b0;
            band_last <= 1'b0;
            band_inside <= 1'b0;
        end else begin
            band_valid <= bin_valid;
            band_axc <= bin_axc;
            band_first <= bin_first;
            band_last <= bin_last;
            band_inside <= bin_valid & ~offset_outside;
        end
    end

    always @(posedge clk_read) begin
        band_grid <= bin_grid;
        band_number <= bin_number;
        band_offset <= (bin_gap & offset_above_centre) ? bin_offset_less : bin_offset;
    end

    // DIVISION BY TWELVE
    // The offset is divided by 4, and the quarter v by 3 as (v * 171) >> 9, which is exact for v below 512.
    wire [8:0] quarter = band_offset[10:2];

    reg         divide_inside;
    reg         divide_valid;
    reg         divide_first;
    reg         divide_last;
    reg         divide_axc;
    reg         divide_grid;
    reg  [10:0] divide_number;
    reg  [16:0] divide_high;
    reg  [12:0] divide_low;
    reg  [3:0]  divide_remainder;

    always @(posedge clk_read) begin
        if (!reset_n) begin
            divide_valid <= 1'b0;
            divide_axc <= 1'b0;
            divide_first <= 1'b0;
            divide_last <= 1'b0;
            divide_inside <= 1'b0;
        end else begin
            divide_valid <= band_valid;
            divide_axc <= band_axc;
            divide_first <= band_first;
            divide_last <= band_last;
            divide_inside <= band_inside;
        end
    end

    always @(posedge clk_read) begin
        divide_grid <= band_grid;
        divide_number <= band_number;
        divide_high <= {1'b0, quarter, 7'd0} + {3'd0, quarter, 5'd0};
        divide_low <= {1'b0, quarter, 3'd0} + {3'd0, quarter, 1'b0} + {4'd0, quarter};
        divide_remainder <= band_offset[3:0];
    end

    wire [16:0] divide_product = divide_high + {4'd0, divide_low};

    reg         quotient_inside;
    reg         quotient_valid;
    reg         quotient_first;
    reg         quotient_last;
    reg         quotient_axc;
    reg         quotient_grid;
    reg  [10:0] quotient_number;
    reg  [7:0]  quotient_prb;
    reg  [3:0]  quotient_remainder;

    always @(posedge clk_read) begin
        if (!reset_n) begin
            quotient_valid <= 1'b0;
            quotient_axc <= 1'b0;
            quotient_first <= 1'b0;
            quotient_last <= 1'b0;
            quotient_inside <= 1'b0;
        end else begin
            quotient_valid <= divide_valid;
            quotient_axc <= divide_axc;
            quotient_first <= divide_first;
            quotient_last <= divide_last;
            quotient_inside <= divide_inside;
        end
    end

    always @(posedge clk_read) begin
        quotient_grid <= divide_grid;
        quotient_number <= divide_number;
        quotient_prb <= divide_product[16:9];
        quotient_remainder <= divide_remainder;
    end

    // VALID BIT AND READ REQUEST
    // Only the low two bits of v - 3q are needed, since v mod 3 is below 4.
    wire [1:0] third_remainder = quotient_remainder[3:2] - quotient_prb[1:0] - {quotient_prb[0], 1'b0};
    wire [7:0] map_index = {quotient_axc, quotient_prb[6:0]};
    wire       map_bit = quotient_grid ? valid_map1[map_index] : valid_map0[map_index];
    wire       wanted = quotient_inside & map_bit & ~quotient_prb[7];

    reg         request0;
    reg         request1;
    reg         request_valid;
    reg         request_first;
    reg         request_last;
    reg         request_axc;
    reg  [10:0] request_number;
    reg  [7:0]  request_address;
    reg  [3:0]  request_element;

    always @(posedge clk_read) begin
        if (!reset_n) begin
            request0 <= 1'b0;
            request1 <= 1'b0;
            request_valid <= 1'b0;
            request_axc <= 1'b0;
            request_first <= 1'b0;
            request_last <= 1'b0;
        end else begin
            request0 <= wanted & ~quotient_grid;
            request1 <= wanted & quotient_grid;
            request_valid <= quotient_valid;
            request_axc <= quotient_axc;
            request_first <= quotient_first;
            request_last <= quotient_last;
        end
    end

    always @(posedge clk_read) begin
        request_number <= quotient_number;
        request_address <= map_index;
        request_element <= {third_remainder, quotient_remainder[1:0]};
    end

    // The last request has gone to the macro at this push, so the grid is free from the next cycle.
    always @(posedge clk) begin
        if (!reset_n)
            read_done <= 1'b0;
        else
            read_done <= enable & request_last;
    end

    // GRID MACROS
    wire         write0 = grid_write & ~grid_write_index;
    wire         write1 = grid_write & grid_write_index;
    wire [255:0] grid_data0;
    wire [255:0] grid_data1;

    dlc_ram_256x256 u_grid0 (
        .clk          (clk),
        .reset_n      (reset_n),
        .gate_test    (gate_test),
        .chip_enable  (reset_n & (write0 | (request0 & enable))),
        .write_enable (write0),
        .address      (write0 ? grid_write_address : request_address),
        .write_data   ({36'd0, grid_write_data}),
        .advance      (enable),
        .read_data    (grid_data0)
    );

    dlc_ram_256x256 u_grid1 (
        .clk          (clk),
        .reset_n      (reset_n),
        .gate_test    (gate_test),
        .chip_enable  (reset_n & (write1 | (request1 & enable))),
        .write_enable (write1),
        .address      (write1 ? grid_write_address : request_address),
        .write_data   ({36'd0, grid_write_data}),
        .advance      (enable),
        .read_data    (grid_data1)
    );

    // FETCH
    reg         fetch0;
    reg         fetch1;
    reg         fetch_valid;
    reg         fetch_first;
    reg         fetch_axc;
    reg  [10:0] fetch_number;
    reg  [3:0]  fetch_element;

    always @(posedge clk_read) begin
        if (!reset_n) begin
            fetch0 <= 1'b0;
            fetch1 <= 1'b0;
            fetch_valid <= 1'b0;
            fetch_axc <= 1'b0;
            fetch_first <= 1'b0;
        end else begin
            fetch0 <= request0;
            fetch1 <= request1;
            fetch_valid <= request_valid;
            fetch_axc <= request_axc;
            fetch_first <= request_first;
        end
    end

    always @(posedge clk_read) begin
        fetch_number <= request_number;
        fetch_element <= request_element;
    end

    // CAPTURE
    // Each macro output goes straight into its own capture register, clocked only after a read of that grid.
    wire clk_capture0;
    wire clk_capture1;
    reg  [219:0] capture_word0;
    reg  [219:0] capture_word1;

    dlc_clock_gate u_gate_capture0 (
        .clk         (clk),
        .enable      (enable & fetch0),
        .test_enable (gate_test),
        .gated_clk   (clk_capture0)
    );

    dlc_clock_gate u_gate_capture1 (
        .clk         (clk),
        .enable      (enable & fetch1),
        .test_enable (gate_test),
        .gated_clk   (clk_capture1)
    );

    always @(posedge clk_capture0) begin
        capture_word0 <= grid_data0[219:0];
    end

    always @(posedge clk_capture1) begin
        capture_word1 <= grid_data1[219:0];
    end

    reg         capture_present;
    reg         capture_grid;
    reg         capture_valid;
    reg         capture_first;
    reg         capture_axc;
    reg  [10:0] capture_number;
    reg  [3:0]  capture_element;

    always @(posedge clk_read) begin
        if (!reset_n) begin
            capture_present <= 1'b0;
            capture_valid <= 1'b0;
            capture_axc <= 1'b0;
            capture_first <= 1'b0;
        end else begin
            capture_present <= fetch0 | fetch1;
            capture_valid <= fetch_valid;
            capture_axc <= fetch_axc;
            capture_first <= fetch_first;
        end
    end

    always @(posedge clk_read) begin
        capture_grid <= fetch1;
        capture_number <= fetch_number;
        capture_element <= fetch_element;
    end

    // ELEMENT SELECT
    wire [287:0] padded_word0 = {68'd0, capture_word0};
    wire [287:0] padded_word1 = {68'd0, capture_word1};
    wire [17:0]  element0 = padded_word0[18 * capture_element +: 18];
    wire [17:0]  element1 = padded_word1[18 * capture_element +: 18];
    wire [17:0] element = capture_grid ? element1 : element0;
    wire [3:0]  exponent = capture_grid ? capture_word1[219:216] : capture_word0[219:216];

    reg         select_present;
    reg         select_valid;
    reg         select_first;
    reg         select_axc;
    reg  [10:0] select_number;
    reg  [8:0]  select_real;
    reg  [8:0]  select_imag;
    reg  [2:0]  select_shift;

    always @(posedge clk_read) begin
        if (!reset_n) begin
            select_present <= 1'b0;
            select_valid <= 1'b0;
            select_axc <= 1'b0;
            select_first <= 1'b0;
        end else begin
            select_present <= capture_present;
            select_valid <= capture_valid;
            select_axc <= capture_axc;
            select_first <= capture_first;
        end
    end

    always @(posedge clk_read) begin
        select_number <= capture_number;
        select_real <= element[8:0];
        select_imag <= element[17:9];
        select_shift <= (exponent > 4'd6) ? 3'd6 : exponent[2:0];
    end

    // EXPANSION AND OUTPUT
    wire [15:0] expanded_real = {{7{select_real[8]}}, select_real} << select_shift;
    wire [15:0] expanded_imag = {{7{select_imag[8]}}, select_imag} << select_shift;

    always @(posedge clk_read) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            read_axc <= 1'b0;
            read_first <= 1'b0;
        end else begin
            read_valid <= select_valid;
            read_axc <= select_axc;
            read_first <= select_first;
        end
    end

    always @(posedge clk_read) begin
        read_bin <= select_number;
        read_data <= select_present ? {expanded_real, expanded_imag} : 32'd0;
    end

    // The symbol registers still hold this word, since a read lasts far longer than the pipeline.
    wire clk_control;

    dlc_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (enable & select_first),
        .test_enable (gate_test),
        .gated_clk   (clk_control)
    );

    always @(posedge clk_control) begin
        read_control <= symbol_word;
    end

endmodule
