// Unit bench of dlc_ingress and dlc_order against the ordering rules at the port.
`timescale 1ns/1ps
module tb_order;

    reg clk = 1'b0;
    always #0.452 clk = ~clk;

    // STIMULUS AND CONTROL STAND-IN
    reg          reset_n = 1'b0;
    reg          s_axis_tvalid = 1'b0;
    wire         s_axis_tready;
    reg  [127:0] s_axis_tdata = 128'd0;
    reg  [15:0]  s_axis_tkeep = 16'hFFFF;
    reg          s_axis_tuser = 1'b0;
    reg          s_axis_tlast = 1'b0;
    reg          sym_strobe = 1'b0;
    reg  [7:0]   sym_number = 8'd0;

    reg          strobe;
    reg  [7:0]   strobe_number;
    reg          filling_valid;
    reg  [7:0]   filling_symbol;

    always @(posedge clk) begin
        if (!reset_n) begin
            strobe <= 1'b0;
            filling_valid <= 1'b0;
            filling_symbol <= 8'd0;
        end else begin
            strobe <= sym_strobe;
            if (strobe) begin
                filling_valid <= 1'b1;
                filling_symbol <= strobe_number;
            end
        end
        strobe_number <= sym_number;
    end

    // UNITS
    wire         ingress_hold;
    wire         prb_valid;
    wire [1:0]   prb_class;
    wire [7:0]   prb_slot;
    wire [219:0] prb_data;
    wire         prb_ready;
    wire [31:0]  count_malformed;
    wire         grid_write;
    wire         grid_write_index;
    wire [7:0]   grid_write_address;
    wire [219:0] grid_write_data;
    wire [255:0] valid_map0;
    wire [255:0] valid_map1;
    wire         grid_ready;
    wire         grid_ready_index;
    reg          read_start = 1'b0;
    reg          read_done = 1'b0;
    wire [31:0]  count_late;
    wire [31:0]  count_ahead;
    wire [31:0]  count_holdoffs;

    dlc_ingress u_ingress (
        .clk (clk), .reset_n (reset_n), .gate_test (1'b0),
        .s_axis_tvalid (s_axis_tvalid), .s_axis_tready (s_axis_tready),
        .s_axis_tdata (s_axis_tdata), .s_axis_tkeep (s_axis_tkeep),
        .s_axis_tuser (s_axis_tuser), .s_axis_tlast (s_axis_tlast),
        .filling_valid (filling_valid), .filling_symbol (filling_symbol),
        .ingress_hold (ingress_hold),
        .prb_valid (prb_valid), .prb_class (prb_class), .prb_slot (prb_slot),
        .prb_data (prb_data), .prb_ready (prb_ready),
        .count_malformed (count_malformed)
    );

    dlc_order u_order (
        .clk (clk), .reset_n (reset_n), .gate_test (1'b0),
        .strobe (strobe), .strobe_number (strobe_number),
        .prb_valid (prb_valid), .prb_class (prb_class), .prb_slot (prb_slot),
        .prb_data (prb_data), .prb_ready (prb_ready), .ingress_hold (ingress_hold),
        .grid_write (grid_write), .grid_write_index (grid_write_index),
        .grid_write_address (grid_write_address), .grid_write_data (grid_write_data),
        .valid_map0 (valid_map0), .valid_map1 (valid_map1),
        .grid_ready (grid_ready), .grid_ready_index (grid_ready_index),
        .read_start (read_start), .read_done (read_done),
        .count_late (count_late), .count_ahead (count_ahead), .count_holdoffs (count_holdoffs)
    );

    integer errors = 0;
    integer grids_read = 0;

    // RULE MODEL AT THE PORT
    // Each accepted beat is applied at its edge, after a strobe sampled at the
    // same edge, exactly as the ordering rules state it.
    reg [219:0] expect_filling [0:255];
    reg [255:0] expect_filling_valid;
    reg [219:0] expect_staged [0:255];
    reg [255:0] expect_staged_valid;
    reg [219:0] closed [0:7][0:255];
    reg [255:0] closed_valid [0:7];
    integer     closed_head = 0;
    integer     closed_tail = 0;
    reg         rule_valid;
    reg [7:0]   rule_symbol;
    integer     expect_late;
    integer     expect_ahead;
    integer     expect_malformed;
    integer     prbs_written;

    reg         model_in_section;
    reg         model_good;
    reg [7:0]   model_symbol;
    reg         model_axc;
    integer     model_first;
    integer     model_count;
    integer     model_index;
    integer     model_held;
    reg [7:0]   model_bytes [0:63];

    function automatic [219:0] pack(input integer unused);
        integer m;
        integer k;
        integer bit_index;
        reg [219:0] value;
        begin
            value = 220'd0;
            value[219:216] = model_bytes[0][3:0];
            for (m = 0; m < 24; m = m + 1) begin
                for (k = 0; k < 9; k = k + 1) begin
                    bit_index = 9 * m + k;
                    value[9*m+8-k] = model_bytes[1 + bit_index / 8][7 - bit_index % 8];
                end
            end
            pack = value;
        end
    endfunction

    task automatic model_strobe(input [7:0] number);
        integer s;
        begin
            if (rule_valid) begin
                for (s = 0; s < 256; s = s + 1) begin
                    closed[closed_tail % 8][s] = expect_filling[s];
                end
                closed_valid[closed_tail % 8] = expect_filling_valid;
                closed_tail = closed_tail + 1;
                if (number == rule_symbol + 8'd1) begin
                    for (s = 0; s < 256; s = s + 1) begin
                        expect_filling[s] = expect_staged[s];
                    end
                    expect_filling_valid = expect_staged_valid;
                end else begin
                    expect_filling_valid = 256'd0;
                    for (s = 0; s < 256; s = s + 1) begin
                        if (expect_staged_valid[s]) begin
                            expect_late = expect_late + 1;
                        end
                    end
                end
            end
            expect_staged_valid = 256'd0;
            rule_valid = 1'b1;
            rule_symbol = number;
        end
    endtask

    task automatic model_beat;
        integer n;
        integer b;
        integer slot;
        reg [7:0] distance;
        begin
            if (s_axis_tuser) begin
                model_in_section = ~s_axis_tlast;
                model_symbol = s_axis_tdata[7:0];
                model_axc = s_axis_tdata[8];
                model_first = s_axis_tdata[23:16];
                model_count = s_axis_tdata[39:32];
                model_good = (model_count != 0) && (model_first + model_count <= 128) && (s_axis_tdata[47:40] == 8'h91);
                if (!model_good) begin
                    expect_malformed = expect_malformed + 1;
                end
                model_index = 0;
                model_held = 0;
            end else if (model_in_section) begin
                n = 0;
                for (b = 0; b < 16; b = b + 1) begin
                    if (s_axis_tkeep[b]) begin
                        n = b + 1;
                    end
                end
                if (!s_axis_tlast) begin
                    n = 16;
                end
                for (b = 0; b < n; b = b + 1) begin
                    model_bytes[model_held] = s_axis_tdata[8*b +: 8];
                    model_held = model_held + 1;
                    if (model_held == 28) begin
                        if (model_good && model_index < model_count) begin
                            slot = {model_axc, 7'(model_first + model_index)};
                            distance = model_symbol - rule_symbol;
                            if (!rule_valid) begin
                                expect_ahead = expect_ahead + 1;
                            end else if (distance == 8'd0) begin
                                expect_filling[slot] = pack(0);
                                expect_filling_valid[slot] = 1'b1;
                                prbs_written = prbs_written + 1;
                            end else if (distance == 8'd1) begin
                                expect_staged[slot] = pack(0);
                                expect_staged_valid[slot] = 1'b1;
                            end else if (distance[7]) begin
                                expect_late = expect_late + 1;
                            end else begin
                                expect_ahead = expect_ahead + 1;
                            end
                        end
                        model_index = model_index + 1;
                        model_held = 0;
                    end
                end
                if (s_axis_tlast) begin
                    model_in_section = 1'b0;
                end
            end
        end
    endtask

    task automatic model_reset;
        begin
            rule_valid = 1'b0;
            rule_symbol = 8'd0;
            expect_filling_valid = 256'd0;
            expect_staged_valid = 256'd0;
            closed_head = 0;
            closed_tail = 0;
            expect_late = 0;
            expect_ahead = 0;
            expect_malformed = 0;
            prbs_written = 0;
            grids_read = 0;
            model_in_section = 1'b0;
        end
    endtask

    always @(posedge clk) begin
        if (reset_n) begin
            if (sym_strobe) begin
                model_strobe(sym_number);
            end
            if (s_axis_tvalid & s_axis_tready) begin
                model_beat();
            end
        end
    end

    // GRID AND READ STAND-IN
    reg [219:0] grid [0:1][0:255];
    integer     reading = -1;
    integer     read_delay = 4;         // cycles from grid_ready to read_start
    integer     read_length = 20;       // cycles from read_start to read_done
    integer     read_timer = 0;
    reg         read_hold = 1'b0;       // no read starts while set

    task automatic check_grid(input integer index);
        integer s;
        reg [255:0] map;
        begin
            map = index ? valid_map1 : valid_map0;
            if (closed_head == closed_tail) begin
                $display("ERROR: grid %0d read with no closed symbol", index);
                errors = errors + 1;
            end else begin
                for (s = 0; s < 256; s = s + 1) begin
                    if (map[s] !== closed_valid[closed_head % 8][s]) begin
                        $display("ERROR: grid %0d slot %0d valid %0b, expected %0b", index, s, map[s], closed_valid[closed_head % 8][s]);
                        errors = errors + 1;
                    end else if (map[s] && grid[index][s] !== closed[closed_head % 8][s]) begin
                        $display("ERROR: grid %0d slot %0d holds other data", index, s);
                        errors = errors + 1;
                    end
                end
                closed_head = closed_head + 1;
            end
        end
    endtask

    always @(posedge clk) begin
        read_start <= 1'b0;
        read_done <= 1'b0;
        if (!reset_n) begin
            reading = -1;
        end else begin
            if (grid_write) begin
                if (reading == grid_write_index) begin
                    $display("ERROR: grid %0d written while read", grid_write_index);
                    errors = errors + 1;
                end
                grid[grid_write_index][grid_write_address] <= grid_write_data;
            end
            // grid_ready is a level that stays until the grid is taken
            if (reading >= 0) begin
                if (read_timer == 0) begin
                    read_done <= 1'b1;
                    reading = -1;
                    read_timer = read_delay;
                end else begin
                    read_timer = read_timer - 1;
                end
            end else if (grid_ready && !read_start && !read_hold) begin
                if (read_timer == 0) begin
                    reading = grid_ready_index;
                    read_start <= 1'b1;
                    check_grid(reading);
                    grids_read = grids_read + 1;
                    read_timer = read_length;
                end else begin
                    read_timer = read_timer - 1;
                end
            end
        end
    end

    // CONTRACT CHECKS
    integer cycle = 0;
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (reset_n && u_ingress.port_valid && !(~prb_valid | prb_ready)) begin
            $display("ERROR: beat in the port register lost at cycle %0d", cycle);
            errors = errors + 1;
        end
        if (reset_n && $past(reset_n) && !prb_ready && !$past(ingress_hold)) begin
            $display("ERROR: prb_ready low without ingress_hold the cycle before, cycle %0d", cycle);
            errors = errors + 1;
        end
    end

    // HAND-OVER CHECK
    // When a read starts while the other grid is READY, grid_ready must stay
    // high for that grid on the next cycle. A one-cycle gap would delay the
    // hand-over and is not allowed.
    reg     next_read = 1'b0;           // grid the next read_start takes
    reg     handover_due = 1'b0;
    reg     handover_grid = 1'b0;
    integer handover_started = 0;
    integer handovers [0:1];

    initial begin
        handovers[0] = 0;
        handovers[1] = 0;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            next_read <= 1'b0;
            handover_due <= 1'b0;
        end else begin
            if (handover_due && (grid_ready !== 1'b1 || grid_ready_index !== handover_grid)) begin
                $display("ERROR: grid %0d READY at the read start of grid %0d (cycle %0d), next cycle grid_ready %0b index %0b",
                         handover_grid, ~handover_grid, handover_started, grid_ready, grid_ready_index);
                errors = errors + 1;
            end
            handover_due <= 1'b0;
            if (read_start) begin
                next_read <= ~next_read;
                if ((next_read ? u_order.grid_state0 : u_order.grid_state1) == 2'd2) begin
                    handover_due <= 1'b1;
                    handover_grid <= ~next_read;
                    handover_started = cycle;
                    handovers[~next_read] = handovers[~next_read] + 1;
                end
            end
        end
    end

    // DRIVERS
    reg [7:0] section_bytes [0:4095];
    integer   section_length;

    task automatic tick;
        begin
            @(posedge clk);
            #0.1;
        end
    endtask

    // Offer one beat and wait for the edge that accepts it.
    task automatic beat(input [127:0] data, input [15:0] keep, input user, input last);
        begin
            s_axis_tvalid = 1'b1;
            s_axis_tdata = data;
            s_axis_tkeep = keep;
            s_axis_tuser = user;
            s_axis_tlast = last;
            @(posedge clk);
            while (!s_axis_tready) begin
                @(posedge clk);
            end
            #0.1;
            s_axis_tvalid = 1'b0;
            s_axis_tuser = 1'b0;
            s_axis_tlast = 1'b0;
        end
    endtask

    // Build a section: header and PRB bytes, with data_bytes of payload.
    task automatic build(input [7:0] symbol, input axc, input [7:0] first, input [7:0] count,
                         input [7:0] compression, input integer data_bytes);
        integer b;
        begin
            for (b = 0; b < 16; b = b + 1) begin
                section_bytes[b] = $urandom;
            end
            section_bytes[0] = symbol;
            section_bytes[1] = {$urandom % 128, axc};
            section_bytes[2] = first;
            section_bytes[4] = count;
            section_bytes[5] = compression;
            for (b = 16; b < 16 + data_bytes; b = b + 1) begin
                section_bytes[b] = $urandom;
            end
            section_length = 16 + data_bytes;
        end
    endtask

    // Send the built section; gap cycles between beats, beat by beat.
    task automatic send(input integer gap);
        integer position;
        integer b;
        integer n;
        reg [127:0] data;
        reg [15:0] keep;
        begin
            position = 0;
            while (position < section_length) begin
                n = section_length - position;
                if (n > 16) begin
                    n = 16;
                end
                data = {4{$urandom}};
                keep = 16'd0;
                for (b = 0; b < n; b = b + 1) begin
                    data[8*b +: 8] = section_bytes[position + b];
                    keep[b] = 1'b1;
                end
                beat(data, keep, position == 0, position + n >= section_length);
                position = position + n;
                for (b = 0; b < gap; b = b + 1) begin
                    tick();
                end
            end
        end
    endtask

    task automatic section(input [7:0] symbol, input axc, input [7:0] first, input [7:0] count);
        begin
            build(symbol, axc, first, count, 8'h91, 28 * count);
            send(0);
        end
    endtask

    // Drive sym_strobe high for the cycle that ends at the next edge.
    task automatic strobe_now(input [7:0] number);
        begin
            sym_strobe = 1'b1;
            sym_number = number;
            tick();
            sym_strobe = 1'b0;
        end
    endtask

    task automatic idle(input integer cycles);
        integer c;
        begin
            for (c = 0; c < cycles; c = c + 1) begin
                tick();
            end
        end
    endtask

    task automatic do_reset;
        begin
            reset_n = 1'b0;
            s_axis_tvalid = 1'b0;
            sym_strobe = 1'b0;
            idle(3);
            model_reset();
            reset_n = 1'b1;
            #0.1;
            if (s_axis_tready !== 1'b0) begin
                $display("ERROR: s_axis_tready high in the first cycle after reset");
                errors = errors + 1;
            end
            tick();
        end
    endtask

    task automatic drain;
        integer c;
        begin
            c = 0;
            while ((grid_ready || reading >= 0 || u_order.state != 0 || prb_valid) && c < 5000) begin
                tick();
                c = c + 1;
            end
            idle(8);
        end
    endtask

    task automatic wait_both_ready;
        integer c;
        begin
            c = 0;
            while (!(u_order.grid_state0 == 2'd2 && u_order.grid_state1 == 2'd2) && c < 2000) begin
                tick();
                c = c + 1;
            end
            if (c == 2000) begin
                $display("ERROR: grids not both READY with reads held");
                errors = errors + 1;
            end
            idle(4);
        end
    endtask

    task automatic expect_counters(input [8*24-1:0] name);
        integer late_expected;
        begin
            late_expected = expect_late;
            if ($test$plusargs("wrong")) begin
                late_expected = late_expected + 1;
            end
            if (count_late !== late_expected || count_ahead !== expect_ahead || count_malformed !== expect_malformed) begin
                $display("ERROR: %0s counters LATE %0d AHEAD %0d MALFORMED %0d, expected %0d %0d %0d", name,
                         count_late, count_ahead, count_malformed, late_expected, expect_ahead, expect_malformed);
                errors = errors + 1;
            end
        end
    endtask

    // Send a section whose PRB 0 completes on the edge that samples a strobe
    // (shift 0) or one edge earlier (shift -1).
    task automatic cut_by_strobe(input [7:0] symbol, input [7:0] number, input integer shift);
        reg [127:0] header;
        reg [127:0] data;
        integer b;
        begin
            build(symbol, 1'b0, 8'd5, 8'd1, 8'h91, 28);
            header = 128'd0;
            for (b = 0; b < 16; b = b + 1) begin
                header[8*b +: 8] = section_bytes[b];
            end
            beat(header, 16'hFFFF, 1'b1, 1'b0);
            for (b = 0; b < 16; b = b + 1) begin
                data[8*b +: 8] = section_bytes[16 + b];
            end
            beat(data, 16'hFFFF, 1'b0, 1'b0);
            data = 128'd0;
            for (b = 0; b < 12; b = b + 1) begin
                data[8*b +: 8] = section_bytes[32 + b];
            end
            if (shift == -1) begin
                beat(data, 16'h0FFF, 1'b0, 1'b1);
                strobe_now(number);
            end else begin
                sym_strobe = 1'b1;
                sym_number = number;
                beat(data, 16'h0FFF, 1'b0, 1'b1);
                sym_strobe = 1'b0;
            end
        end
    endtask

    // TESTS
    integer t;
    integer k;
    integer first;
    initial begin
        model_reset();
        do_reset();

        // header parse and every alignment: 1 to 9 PRBs before any strobe
        for (k = 1; k <= 9; k = k + 1) begin
            section(8'd7, k % 2, 8'd10 * k, k);
        end
        strobe_now(8'd20);
        for (k = 1; k <= 9; k = k + 1) begin
            section(8'd20, k % 2, 8'd10 * k, k);
        end
        section(8'd21, 1'b0, 8'd120, 8'd8);
        strobe_now(8'd21);
        idle(40);
        section(8'd21, 1'b1, 8'd0, 8'd7);
        strobe_now(8'd22);
        drain();
        expect_counters("alignment");

        // malformed sections: count 0, first plus count past 128, header not 9-bit BFP
        build(8'd22, 1'b0, 8'd0, 8'd0, 8'h91, 56);
        send(0);
        build(8'd22, 1'b0, 8'd100, 8'd29, 8'h91, 28 * 29);
        send(0);
        build(8'd22, 1'b0, 8'd0, 8'd2, 8'h81, 56);
        send(0);
        build(8'd22, 1'b0, 8'd0, 8'd2, 8'h92, 56);
        send(1);
        // tlast early: 2.5 PRBs of 4, tlast late: 5 PRBs of 3
        build(8'd22, 1'b1, 8'd40, 8'd4, 8'h91, 70);
        send(0);
        build(8'd22, 1'b1, 8'd60, 8'd3, 8'h91, 28 * 5);
        send(2);
        // a data beat outside a section is dropped
        beat(128'hFFFF, 16'hFFFF, 1'b0, 1'b1);
        strobe_now(8'd23);
        drain();
        expect_counters("malformed");

        // staged then direct, direct then restaged, latest arrival wins
        section(8'd24, 1'b0, 8'd3, 8'd2);
        section(8'd24, 1'b0, 8'd3, 8'd1);
        strobe_now(8'd24);
        section(8'd24, 1'b0, 8'd3, 8'd1);
        section(8'd25, 1'b0, 8'd3, 8'd1);
        section(8'd25, 1'b0, 8'd3, 8'd1);
        strobe_now(8'd25);
        drain();
        expect_counters("staged then direct");

        // classification at the strobe edge: PRB complete one edge before and at S
        cut_by_strobe(8'd25, 8'd26, -1);
        idle(10);
        cut_by_strobe(8'd26, 8'd27, 0);
        idle(10);
        cut_by_strobe(8'd28, 8'd28, 0);
        strobe_now(8'd29);
        drain();
        expect_counters("strobe edge");

        // move: full list of staged PRBs, then a skipped number drops them
        build(8'd30, 1'b0, 8'd0, 8'd128, 8'h91, 28 * 128);
        send(0);
        build(8'd30, 1'b1, 8'd0, 8'd128, 8'h91, 28 * 128);
        send(0);
        strobe_now(8'd30);
        section(8'd30, 1'b1, 8'd127, 8'd1);
        section(8'd31, 1'b0, 8'd0, 8'd4);
        strobe_now(8'd33);
        section(8'd33, 1'b0, 8'd0, 8'd4);
        strobe_now(8'd34);
        drain();
        expect_counters("move");

        // hold-off: a slow read and strobes closer than the read
        read_length = 400;
        section(8'd34, 1'b0, 8'd0, 8'd3);
        section(8'd35, 1'b0, 8'd9, 8'd3);
        strobe_now(8'd35);
        section(8'd35, 1'b1, 8'd0, 8'd3);
        strobe_now(8'd36);
        section(8'd36, 1'b1, 8'd9, 8'd2);
        idle(3);
        strobe_now(8'd37);
        section(8'd37, 1'b0, 8'd1, 8'd1);
        drain();
        read_length = 20;
        if (count_holdoffs == 0) begin
            $display("ERROR: no hold-off counted");
            errors = errors + 1;
        end
        expect_counters("hold-off");

        // reset in mid-section, then beats without tuser are dropped
        build(8'd37, 1'b0, 8'd0, 8'd4, 8'h91, 112);
        s_axis_tvalid = 1'b1;
        s_axis_tuser = 1'b1;
        s_axis_tdata = {section_bytes[15], section_bytes[14], section_bytes[13], section_bytes[12],
                        section_bytes[11], section_bytes[10], section_bytes[9], section_bytes[8],
                        section_bytes[7], section_bytes[6], section_bytes[5], section_bytes[4],
                        section_bytes[3], section_bytes[2], section_bytes[1], section_bytes[0]};
        tick();
        s_axis_tuser = 1'b0;
        tick();
        do_reset();
        if (count_late != 0 || count_ahead != 0 || count_malformed != 0 || count_holdoffs != 0) begin
            $display("ERROR: counters not cleared by reset");
            errors = errors + 1;
        end
        tick();
        beat(128'd0, 16'hFFFF, 1'b0, 1'b0);
        beat(128'd0, 16'hFFFF, 1'b0, 1'b1);
        strobe_now(8'd40);
        section(8'd40, 1'b0, 8'd2, 8'd2);
        strobe_now(8'd41);
        drain();
        expect_counters("reset");

        // pipeline counterexample: a filling PRB completes at the strobe's
        // edge and the next strobe follows three edges later
        cut_by_strobe(8'd50, 8'd50, 0);
        idle(2);
        strobe_now(8'd51);
        drain();
        expect_counters("pipeline counterexample");

        // back-to-back hand-over: reads held until both grids are READY,
        // first with grid 0 read first, then with grid 1 read first
        do_reset();
        read_hold = 1'b1;
        strobe_now(8'd60);
        section(8'd60, 1'b0, 8'd4, 8'd3);
        strobe_now(8'd61);
        section(8'd61, 1'b1, 8'd8, 8'd2);
        strobe_now(8'd62);
        wait_both_ready();
        read_hold = 1'b0;
        drain();
        section(8'd62, 1'b0, 8'd12, 8'd2);
        strobe_now(8'd63);
        drain();
        read_hold = 1'b1;
        section(8'd63, 1'b1, 8'd16, 8'd2);
        strobe_now(8'd64);
        section(8'd64, 1'b0, 8'd20, 8'd2);
        strobe_now(8'd65);
        wait_both_ready();
        read_hold = 1'b0;
        drain();
        expect_counters("back-to-back hand-over");
        if (handovers[0] == 0 || handovers[1] == 0) begin
            $display("ERROR: hand-over with the other grid READY not reached, to grid 0 %0d, to grid 1 %0d",
                     handovers[0], handovers[1]);
            errors = errors + 1;
        end

        // random traffic
        for (t = 0; t < 30; t = t + 1) begin
            first = $urandom % 100;
            case ($urandom % 4)
                0: section(8'd41 + t, $urandom % 2, first, 1 + $urandom % 20);
                1: section(8'd42 + t, $urandom % 2, first, 1 + $urandom % 20);
                2: section(8'd40 + t, $urandom % 2, first, 1 + $urandom % 3);
                default: section(8'd44 + t, $urandom % 2, first, 1 + $urandom % 3);
            endcase
            if ($urandom % 3 == 0) begin
                strobe_now(8'd41 + t + ($urandom % 4 == 0 ? 1 : 0));
            end else begin
                strobe_now(8'd42 + t);
            end
            idle($urandom % 6);
        end
        drain();
        expect_counters("random");

        if (grids_read != closed_tail) begin
            $display("ERROR: %0d grids read, %0d closed", grids_read, closed_tail);
            errors = errors + 1;
        end
        $display("grids read %0d, LATE %0d, AHEAD %0d, MALFORMED %0d, HOLDOFFS %0d",
                 grids_read, count_late, count_ahead, count_malformed, count_holdoffs);
        $display("hand-overs with the other grid READY: to grid 0 %0d, to grid 1 %0d", handovers[0], handovers[1]);
        if (errors == 0) begin
            $display("PASS tb_order");
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
            $fatal(1, "FAIL tb_order: %0d errors", errors);
        end
        $finish;
    end

endmodule
