// Staging buffer and list, grid write arbitration, staging move and grid hand-over.
module dlc_order (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         gate_test,
    input  wire         strobe,
    input  wire [7:0]   strobe_number,
    input  wire         prb_valid,
    input  wire [1:0]   prb_class,
    input  wire [7:0]   prb_slot,
    input  wire [219:0] prb_data,
    output reg          prb_ready,
    output reg          ingress_hold,
    output reg          grid_write,
    output reg          grid_write_index,
    output reg  [7:0]   grid_write_address,
    output reg  [219:0] grid_write_data,
    output reg  [255:0] valid_map0,
    output reg  [255:0] valid_map1,
    output reg          grid_ready,
    output reg          grid_ready_index,
    input  wire         read_start,
    input  wire         read_done,
    output reg  [31:0]  count_late,
    output reg  [31:0]  count_ahead,
    output reg  [31:0]  count_holdoffs
);

    localparam IDLE    = 2'd0;
    localparam HOLDOFF = 2'd1;
    localparam MOVE    = 2'd2;

    localparam FREE    = 2'd0;
    localparam FILL    = 2'd1;
    localparam READY   = 2'd2;
    localparam READING = 2'd3;

    wire advance;
    wire handshake;

    assign advance = ~prb_valid | prb_ready;
    assign handshake = prb_valid & prb_ready;

    // STROBE MARKS
    // Each strobe is taken in the PRB stream: a mark follows the ingress
    // stages on the same advance, so it reaches the order right behind the
    // last PRB that completed before the strobe's edge.
    reg [2:0] marks_ahead;          // between the port register and stage 1
    reg [2:0] marks_stage;          // between stage 1 and the output
    reg [2:0] marks_order;          // past the output, not yet taken
    reg [7:0] numbers [0:3];
    reg [1:0] number_head;
    reg [1:0] number_tail;
    reg       strobe_taken;

    wire [2:0] strobe_count;
    wire [2:0] arriving;
    wire [2:0] next_marks_ahead;
    wire [2:0] next_marks_stage;
    wire [2:0] next_marks_order;

    assign strobe_count = {2'd0, strobe};
    assign arriving = advance ? marks_stage : 3'd0;
    assign next_marks_ahead = advance ? 3'd0 : marks_ahead + strobe_count;
    assign next_marks_stage = advance ? marks_ahead + strobe_count : marks_stage;
    assign next_marks_order = marks_order + arriving - {2'd0, strobe_taken};

    always @(posedge clk) begin
        if (!reset_n) begin
            marks_ahead <= 3'd0;
            marks_stage <= 3'd0;
            marks_order <= 3'd0;
            number_head <= 2'd0;
            number_tail <= 2'd0;
        end else begin
            marks_ahead <= next_marks_ahead;
            marks_stage <= next_marks_stage;
            marks_order <= next_marks_order;
            if (strobe) begin
                number_tail <= number_tail + 2'd1;
            end
            if (strobe_taken) begin
                number_head <= number_head + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (strobe) begin
            numbers[number_tail] <= strobe_number;
        end
    end

    // GRID STATES
    reg [1:0] state;
    reg       order_valid;
    reg [7:0] order_symbol;
    reg       fill;
    reg       move_accept;
    reg [1:0] grid_state0;
    reg [1:0] grid_state1;
    reg       read_pointer;         // grid that the next read_start takes
    reg       reading_grid;         // grid whose read ends next; reads may overlap at their ends

    wire [7:0] event_number;
    wire       target;              // grid being opened, the new filling grid
    wire [1:0] target_state;
    wire       target_free;
    wire       open;

    assign event_number = numbers[number_head];
    assign target = fill;
    assign target_state = target ? grid_state1 : grid_state0;
    assign target_free = (target_state == FREE) | (read_done & (reading_grid == target));

    always @(*) begin
        strobe_taken = (state == IDLE) & (marks_order != 3'd0);
    end

    // MOVE PIPELINE
    reg [8:0]  list_count;
    reg [8:0]  move_issue;
    reg        list_pending;        // list read issued to the macro
    reg        list_arrived;        // list word on read_data
    reg        staging_pending;
    reg        staging_arrived;
    reg [7:0]  staging_slot_pending;
    reg [7:0]  staging_slot_arrived;
    reg [255:0] staged;

    wire move_issuing;
    wire move_drained;
    wire move_end;

    assign move_issuing = (state == MOVE) & move_accept & (move_issue != list_count);
    assign move_drained = ~list_pending & ~list_arrived & ~staging_pending & ~staging_arrived;
    assign move_end = (state == MOVE) & (~move_accept | (move_issue == list_count)) & move_drained;
    assign open = (state == HOLDOFF) & target_free;

    always @(posedge clk) begin
        if (!reset_n) begin
            state <= IDLE;
            order_valid <= 1'b0;
            fill <= 1'b1;
            move_accept <= 1'b0;
            move_issue <= 9'd0;
        end else begin
            if (strobe_taken) begin
                state <= HOLDOFF;
                order_valid <= 1'b1;
                order_symbol <= event_number;
                fill <= ~fill;
                move_accept <= order_valid & (event_number == order_symbol + 8'd1);
                move_issue <= 9'd0;
            end else if (open) begin
                state <= MOVE;
            end else if (move_end) begin
                state <= IDLE;
            end
            if (move_issuing) begin
                move_issue <= move_issue + 9'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            grid_state0 <= FREE;
            grid_state1 <= FREE;
            read_pointer <= 1'b0;
            reading_grid <= 1'b0;
        end else begin
            if (read_done & ~reading_grid) begin
                grid_state0 <= FREE;
            end
            if (read_done) begin
                reading_grid <= ~reading_grid;
            end
            if (read_done & reading_grid) begin
                grid_state1 <= FREE;
            end
            if (read_start) begin
                read_pointer <= ~read_pointer;
                if (read_pointer) begin
                    grid_state1 <= READING;
                end else begin
                    grid_state0 <= READING;
                end
            end
            if (strobe_taken & order_valid & ~fill) begin
                grid_state0 <= READY;
            end
            if (strobe_taken & order_valid & fill) begin
                grid_state1 <= READY;
            end
            if (open & ~target) begin
                grid_state0 <= FILL;
            end
            if (open & target) begin
                grid_state1 <= FILL;
            end
        end
    end

    // HAND-OVER
    // grid_ready is a level that holds until the read unit takes the grid.
    // It follows the next state of the grid that the next read takes.
    wire next_pointer;
    wire ready_next0;
    wire ready_next1;

    assign next_pointer = read_start ? ~read_pointer : read_pointer;
    assign ready_next0 = (strobe_taken & order_valid & ~fill) | ((grid_state0 == READY) & ~(read_start & ~read_pointer));
    assign ready_next1 = (strobe_taken & order_valid & fill) | ((grid_state1 == READY) & ~(read_start & read_pointer));

    always @(posedge clk) begin
        if (!reset_n) begin
            grid_ready <= 1'b0;
            grid_ready_index <= 1'b0;
        end else begin
            grid_ready <= next_pointer ? ready_next1 : ready_next0;
            grid_ready_index <= next_pointer;
        end
    end

    // HOLD AND READY
    // prb_ready only falls in a cycle after ingress_hold was high, which
    // keeps the port register of the ingress free of stalls.
    wire busy_next;
    wire hold_next;
    wire [1:0] state_next;

    assign state_next = strobe_taken ? HOLDOFF : (open ? MOVE : (move_end ? IDLE : state));
    assign busy_next = (state_next != IDLE) | (next_marks_order != 3'd0);
    assign hold_next = strobe | (next_marks_ahead != 3'd0) | (next_marks_stage != 3'd0) | busy_next;

    always @(posedge clk) begin
        if (!reset_n) begin
            ingress_hold <= 1'b0;
            prb_ready <= 1'b0;
        end else begin
            ingress_hold <= hold_next;
            prb_ready <= ~busy_next | ~ingress_hold;
        end
    end

    // STAGING AND LIST MACROS
    reg         staging_enable;
    reg         staging_write;
    reg [7:0]   staging_address;
    reg [219:0] staging_data;
    reg         list_enable;
    reg         list_write;
    reg [7:0]   list_address;
    reg [7:0]   list_data;

    wire [255:0] staging_read_data;
    wire [63:0]  list_read_data;
    wire         stage_prb;
    wire         new_slot;

    assign stage_prb = handshake & (prb_class == 2'd1);
    assign new_slot = stage_prb & ~staged[prb_slot];

    dlc_ram_256x256 #(.HOLD(0)) u_staging (
        .clk           (clk),
        .reset_n       (reset_n),
        .gate_test     (gate_test),
        .chip_enable   (staging_enable & reset_n),
        .write_enable  (staging_write),
        .address       (staging_address),
        .write_data    ({36'd0, staging_data}),
        .advance       (1'b1),
        .read_data     (staging_read_data)
    );

    dlc_ram_256x64 #(.HOLD(0)) u_list (
        .clk           (clk),
        .reset_n       (reset_n),
        .gate_test     (gate_test),
        .chip_enable   (list_enable & reset_n),
        .write_enable  (list_write),
        .address       (list_address),
        .write_data    ({56'd0, list_data}),
        .advance       (1'b1),
        .read_data     (list_read_data)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            staging_enable <= 1'b0;
            staging_write <= 1'b0;
            list_enable <= 1'b0;
            list_write <= 1'b0;
            list_pending <= 1'b0;
            list_arrived <= 1'b0;
            staging_pending <= 1'b0;
            staging_arrived <= 1'b0;
        end else begin
            staging_enable <= stage_prb | list_arrived;
            staging_write <= stage_prb;
            list_enable <= new_slot | move_issuing;
            list_write <= new_slot;
            list_pending <= move_issuing;
            list_arrived <= list_pending;
            staging_pending <= list_arrived;
            staging_arrived <= staging_pending;
        end
    end

    wire staging_clk;

    dlc_clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (stage_prb),
        .test_enable (gate_test),
        .gated_clk   (staging_clk)
    );

    always @(posedge staging_clk)
        staging_data <= prb_data;

    always @(posedge clk) begin
        if (stage_prb) begin
            staging_address <= prb_slot;
        end else if (list_arrived) begin
            staging_address <= list_read_data[7:0];
        end
        if (new_slot) begin
            list_address <= list_count[7:0];
            list_data <= prb_slot;
        end else if (move_issuing) begin
            list_address <= move_issue[7:0];
        end
        if (list_arrived) begin
            staging_slot_pending <= list_read_data[7:0];
        end
        staging_slot_arrived <= staging_slot_pending;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            list_count <= 9'd0;
            staged <= 256'd0;
        end else if (move_end) begin
            list_count <= 9'd0;
            staged <= 256'd0;
        end else if (new_slot) begin
            list_count <= list_count + 9'd1;
            staged[prb_slot] <= 1'b1;
        end
    end

    // GRID WRITE PORT
    wire direct;
    wire moved;

    assign direct = handshake & (prb_class == 2'd0);
    assign moved = staging_arrived;

    always @(posedge clk) begin
        if (!reset_n) begin
            grid_write <= 1'b0;
        end else begin
            grid_write <= direct | moved;
        end
    end

    wire grid_write_clk;

    dlc_clock_gate u_grid_write_gate (
        .clk         (clk),
        .enable      (direct | moved),
        .test_enable (gate_test),
        .gated_clk   (grid_write_clk)
    );

    always @(posedge grid_write_clk) begin
        if (direct) begin
            grid_write_index <= fill;
            grid_write_address <= prb_slot;
            grid_write_data <= prb_data;
        end else begin
            grid_write_index <= fill;
            grid_write_address <= staging_slot_arrived;
            grid_write_data <= staging_read_data[219:0];
        end
    end

    // VALID MAPS
    wire [7:0] write_slot;
    assign write_slot = direct ? prb_slot : staging_slot_arrived;

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_map0 <= 256'd0;
            valid_map1 <= 256'd0;
        end else begin
            if (open & ~target) begin
                valid_map0 <= 256'd0;
            end else if ((direct | moved) & ~fill) begin
                valid_map0[write_slot] <= 1'b1;
            end
            if (open & target) begin
                valid_map1 <= 256'd0;
            end else if ((direct | moved) & fill) begin
                valid_map1[write_slot] <= 1'b1;
            end
        end
    end

    // COUNTERS
    wire [8:0] dropped;
    wire       ahead;
    wire       holdoff;
    wire       ahead_clk;
    wire       holdoff_clk;

    assign dropped = (move_end & ~move_accept) ? list_count : 9'd0;
    assign ahead = handshake & (prb_class == 2'd3);
    assign holdoff = strobe_taken & ~(order_valid ? ((fill ? grid_state0 : grid_state1) == FREE) | (read_done & (reading_grid != fill)) : 1'b1);

    always @(posedge clk) begin
        if (!reset_n)
            count_late <= 32'd0;
        else
            count_late <= count_late + {23'd0, dropped} + {31'd0, handshake & (prb_class == 2'd2)};
    end

    dlc_clock_gate u_ahead_gate (
        .clk         (clk),
        .enable      (ahead | ~reset_n),
        .test_enable (gate_test),
        .gated_clk   (ahead_clk)
    );

    always @(posedge ahead_clk) begin
        if (!reset_n)
            count_ahead <= 32'd0;
        else
            count_ahead <= count_ahead + 32'd1;
    end

    dlc_clock_gate u_holdoff_gate (
        .clk         (clk),
        .enable      (holdoff | ~reset_n),
        .test_enable (gate_test),
        .gated_clk   (holdoff_clk)
    );

    always @(posedge holdoff_clk) begin
        if (!reset_n)
            count_holdoffs <= 32'd0;
        else
            count_holdoffs <= count_holdoffs + 32'd1;
    end

endmodule
