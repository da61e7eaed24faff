// Delay line of 2^COUNT_BITS pushes in a memory of SAMPLES samples a word.
module dlc_ifft_delay_ram #(
    parameter SAMPLES = 8,
    parameter COUNT_BITS = 11,     // log2 DEPTH
    parameter LANE_BITS = 3,       // log2 SAMPLES
    parameter ADDRESS_BITS = 8     // COUNT_BITS - LANE_BITS
) (
    input  wire                     clk,
    input  wire                     root_clk,          // ungated, for the capture gate
    input  wire                     gate_test,
    input  wire                     reset_n,
    input  wire                     enable,
    input  wire [31:0]              delay_in,
    output wire [31:0]              delay_out,
    output wire                     memory_read,
    output wire                     memory_write,
    output wire                     memory_write_request,
    output wire [ADDRESS_BITS-1:0]  memory_address,
    output wire [ADDRESS_BITS-1:0]  memory_read_address,
    output wire [ADDRESS_BITS-1:0]  memory_write_address,
    output wire [32*SAMPLES-1:0]    memory_write_data,
    input  wire [32*SAMPLES-1:0]    memory_read_data
);

    // Word w takes the samples that enter while count runs from w*SAMPLES. It is written
    // at the push after its last sample, read three pushes before its first sample is due
    // and captured one push later. The read and write lanes differ, so a single port serves.
    localparam READ_LANE = (2 * SAMPLES - 4) % SAMPLES;
    localparam CAPTURE_LANE = SAMPLES - 2;

    reg  [COUNT_BITS-1:0]   count;
    reg                     read_request;
    reg                     write_request;
    reg  [ADDRESS_BITS-1:0] address;
    reg  [ADDRESS_BITS-1:0] read_address;
    reg  [ADDRESS_BITS-1:0] write_address;
    reg  [32*SAMPLES-1:0]   assemble;
    reg  [32*SAMPLES-1:0]   held;
    reg  [31:0]             oldest;

    wire [LANE_BITS-1:0]    lane = count[LANE_BITS-1:0];
    wire [LANE_BITS-1:0]    next_lane = lane + 1'b1;
    wire [COUNT_BITS-1:0]   ahead = count + 4;
    wire                    write_next = lane == SAMPLES - 1;
    wire                    read_next = lane == READ_LANE;
    wire [ADDRESS_BITS-1:0] write_word = count[COUNT_BITS-1:LANE_BITS];
    wire [ADDRESS_BITS-1:0] read_word = ahead[COUNT_BITS-1:LANE_BITS];

    // REQUESTS
    always @(posedge clk) begin
        if (!reset_n) begin
            count <= {COUNT_BITS{1'b0}};
            read_request <= 1'b0;
            write_request <= 1'b0;
        end else begin
            count <= count + 1'b1;
            read_request <= read_next;
            write_request <= write_next;
        end
    end

    always @(posedge clk) begin
        address <= write_next ? write_word : read_word;
        read_address <= read_word;
        write_address <= write_word;
    end

    // WORD ASSEMBLY
    // Words hold the true value and its complement in turn, from the true word that takes
    // delay_in, so each word loads the QN of the word above with no inverter between them.
    function [32*SAMPLES-1:0] complement_words(input integer samples);
        integer w;
        begin
            for (w = 0; w < samples; w = w + 1)
                complement_words[32*w +: 32] = ((samples - 1 - w) % 2 == 1) ? {32{1'b1}} : 32'd0;
        end
    endfunction

    localparam [32*SAMPLES-1:0] COMPLEMENT = complement_words(SAMPLES);

    always @(posedge clk) begin
        assemble <= {delay_in, ~assemble[32*SAMPLES-1:32]};
    end

    // CAPTURE
    // The gate opens in the capture lane whenever the stage clock runs, reset included.
    wire capture = lane == CAPTURE_LANE;
    wire held_clk;

    dlc_clock_gate u_gate_held (
        .clk          (root_clk),
        .enable       ((enable | ~reset_n) & capture),
        .test_enable  (gate_test),
        .gated_clk    (held_clk)
    );

    always @(posedge held_clk) begin
        held <= memory_read_data;
    end

    // OUTPUT
    always @(posedge clk) begin
        oldest <= held[32*next_lane +: 32];
    end

    // Chip enables reach the memory through gates only, so a stall stops it in the same cycle.
    assign memory_read = read_request & enable & reset_n;
    assign memory_write = write_request & enable & reset_n;
    assign memory_write_request = write_request;
    assign memory_address = address;
    assign memory_read_address = read_address;
    assign memory_write_address = write_address;
    assign memory_write_data = assemble ^ COMPLEMENT;
    assign delay_out = oldest;

endmodule
