// Egress sample FIFO in flops with the next state of its almost-full flag.
module dlc_egress_fifo (
    input  wire        clk,
    input  wire        write_clk,
    input  wire        read_clk,
    input  wire        reset_n,
    input  wire        gate_test,
    input  wire        write,
    input  wire [31:0] write_data,
    input  wire [4:0]  write_tag,
    input  wire        read,
    output wire [31:0] read_data,
    output wire [4:0]  read_tag,
    output wire        not_empty,
    output wire        single,
    output wire        almost_full_next
);

    // The flag reaches the datapath one cycle after this next state, so at
    // most MARK entries are used. The four above it are kept for a late stop.
    // The next state leaves out this cycle's read, which is late in the
    // cycle, and so may stop the datapath one cycle early.
    localparam DEPTH = 32;
    localparam MARK = 28;

    // POINTERS
    // The tags decide the read itself, so the head's tag is kept in a
    // register. Its next value is the slot after the head, from a pointer of
    // its own away from the load of the data multiplexers.
    reg  [4:0] write_pointer;
    reg  [4:0] read_pointer;
    reg  [4:0] next_pointer;        // read_pointer + 1

    always @(posedge write_clk) begin
        if (!reset_n)
            write_pointer <= 5'd0;
        else if (write)
            write_pointer <= write_pointer + 5'd1;
    end

    always @(posedge read_clk) begin
        if (!reset_n) begin
            read_pointer <= 5'd0;
            next_pointer <= 5'd1;
        end else if (read) begin
            read_pointer <= read_pointer + 5'd1;
            next_pointer <= next_pointer + 5'd1;
        end
    end

    // LEVEL
    // The almost-full flag is built from registered comparisons, so that
    // only the write is late in it.
    reg  [5:0] level;
    reg        level_high;          // at least MARK entries
    reg        level_near;          // MARK - 1 entries
    wire       level_up;
    wire       level_down;

    assign level_up = write & ~read;
    assign level_down = read & ~write;

    always @(posedge clk) begin
        if (!reset_n) begin
            level <= 6'd0;
            level_high <= 1'b0;
            level_near <= 1'b0;
        end else begin
            if (level_up)
                level <= level + 6'd1;
            else if (level_down)
                level <= level - 6'd1;
            level_high <= (level > MARK) | ((level == MARK) & ~level_down) | ((level == MARK - 1) & level_up);
            level_near <= ((level == MARK - 1) & ~level_up & ~level_down) | ((level == MARK) & level_down)
                          | ((level == MARK - 2) & level_up);
        end
    end

    assign not_empty = |level;
    assign single = (level == 6'd1);
    assign almost_full_next = level_high | (level_near & write);

    // STORAGE
    // Each slot has a clock gate of its own on the free-running clock. The
    // write already carries the datapath enable, so the slot needs no
    // second gate behind write_clk.
    wire [DEPTH*32-1:0] data_slots;
    wire [DEPTH*5-1:0]  tag_slots;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : slot
            reg [31:0] data;
            reg [4:0]  tag;
            wire       slot_clk;

            dlc_clock_gate u_gate (
                .clk         (clk),
                .enable      (write & (write_pointer == i)),
                .test_enable (gate_test),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                data <= write_data;
                tag <= write_tag;
            end

            assign data_slots[i*32 +: 32] = data;
            assign tag_slots[i*5 +: 5] = tag;
        end
    endgenerate

    assign read_data = data_slots[read_pointer*32 +: 32];

    // HEAD TAG
    // A write goes straight to the head when it lands in an empty FIFO, or
    // in one whose only entry is read in the same cycle.
    reg  [4:0] head_tag;
    wire [4:0] following_tag;

    assign following_tag = tag_slots[next_pointer*5 +: 5];

    always @(posedge clk) begin
        if (!reset_n)
            head_tag <= 5'd0;
        else if (read)
            head_tag <= (write && level == 6'd1) ? write_tag : following_tag;
        else if (write && level == 6'd0)
            head_tag <= write_tag;
    end

    assign read_tag = head_tag;

endmodule
