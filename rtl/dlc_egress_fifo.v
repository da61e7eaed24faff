// Egress sample FIFO in flops with the next state of its almost-full flag.
module dlc_egress_fifo (
    input  wire        clk,
    input  wire        write_clk,
    input  wire        read_clk,
    input  wire        reset_n,
    input  wire        write,
    input  wire [31:0] write_data,
    input  wire [3:0]  write_tag,
    input  wire        read,
    output wire [31:0] read_data,
    output wire [3:0]  read_tag,
    output wire        not_empty,
    output wire        almost_full_next
);

    // The flag reaches the datapath one cycle after this next state, so at
    // most MARK entries are used. The four above it are kept for a late stop.
    // The next state leaves out this cycle's read, which is late in the
    // cycle, and so may stop the datapath one cycle early.
    localparam DEPTH = 8;
    localparam MARK = 4;

    // POINTERS
    // The tags decide the read itself, so they get their own copy of the
    // read pointer, away from the load of the data multiplexers.
    reg  [2:0] write_pointer;
    reg  [2:0] read_pointer;
    reg  [2:0] tag_pointer;

    always @(posedge write_clk) begin
        if (!reset_n)
            write_pointer <= 3'd0;
        else if (write)
            write_pointer <= write_pointer + 3'd1;
    end

    always @(posedge read_clk) begin
        if (!reset_n) begin
            read_pointer <= 3'd0;
            tag_pointer <= 3'd0;
        end else if (read) begin
            read_pointer <= read_pointer + 3'd1;
            tag_pointer <= tag_pointer + 3'd1;
        end
    end

    // LEVEL
    reg  [3:0] level;
    wire [3:0] level_next;

    assign level_next = (write & ~read) ? level + 4'd1 : (read & ~write) ? level - 4'd1 : level;

    always @(posedge clk) begin
        if (!reset_n)
            level <= 4'd0;
        else
            level <= level_next;
    end

    assign not_empty = |level;
    assign almost_full_next = (level >= MARK) | ((level == MARK - 1) & write);

    // STORAGE
    wire [DEPTH*32-1:0] data_slots;
    wire [DEPTH*4-1:0]  tag_slots;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : slot
            reg [31:0] data;
            reg [3:0]  tag;

            always @(posedge write_clk) begin
                if (write && write_pointer == i) begin
                    data <= write_data;
                    tag <= write_tag;
                end
            end

            assign data_slots[i*32 +: 32] = data;
            assign tag_slots[i*4 +: 4] = tag;
        end
    endgenerate

    assign read_data = data_slots[read_pointer*32 +: 32];
    assign read_tag = tag_slots[tag_pointer*4 +: 4];

endmodule
