// General twiddle multiplier ahead of a group of stages.
module dlc_ifft_twiddle #(
    parameter GROUP_START = 3,   // s0, stages already done
    parameter GROUP_SIZE = 3,    // stages in the group
    parameter OFFSET = 10        // position of the index, three pushes ahead of the data
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire [3:0]  entry_valid,
    input  wire [51:0] entry_age,
    input  wire [95:0] entry_control,
    input  wire [31:0] in_data,
    output wire [31:0] out_data
);

    // SYMBOL CONTROL
    wire        running;
    wire        first;
    wire [11:0] count;
    wire [23:0] control;

    dlc_ifft_track #(
        .OFFSET (OFFSET)
    ) u_track (
        .clk            (clk),
        .reset_n        (reset_n),
        .start          (1'b0),
        .start_control  (24'd0),
        .entry_valid    (entry_valid),
        .entry_age      (entry_age),
        .entry_control  (entry_control),
        .running        (running),
        .first          (first),
        .count          (count),
        .control        (control)
    );

    // TWIDDLE INDEX
    // e = bitrev(r div M) (r mod M) 2048 / B over the active stages of the group, written as
    // one shifted copy of j = p mod M for each set bit of the group's part of p.
    wire [10:0] offset = {{(11 - GROUP_START){1'b0}}, count[GROUP_START:1]};

    reg  [10:0] index_next;
    reg  [10:0] index;

    integer i;

    always @(*) begin
        index_next = 11'd0;
        for (i = 0; i < GROUP_SIZE; i = i + 1) begin
            if (running && count[GROUP_START + 1 + i] && control[3:0] > GROUP_START + i)
                index_next = index_next + (offset << (10 - GROUP_START - i));
        end
    end

    always @(posedge clk) begin
        index <= index_next;
    end

    // TABLE AND PRODUCT
    wire [15:0] cosine;
    wire [15:0] sine;

    dlc_twiddle_rom u_rom (
        .clk     (clk),
        .index   (index),
        .cosine  (cosine),
        .sine    (sine)
    );

    dlc_complex_multiplier u_multiplier (
        .clk       (clk),
        .a_real    (in_data[31:16]),
        .a_imag    (in_data[15:0]),
        .w_cosine  (cosine),
        .w_sine    (sine),
        .y_real    (out_data[31:16]),
        .y_imag    (out_data[15:0])
    );

endmodule
