// Follows the symbols past one point of the pipeline, a fixed number of pushes after the input.
module dlc_ifft_track #(
    parameter OFFSET = 0   // pushes from the input register
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        start,            // first sample taken at the input, used at offset 0
    input  wire [23:0] start_control,
    input  wire [3:0]  entry_valid,
    input  wire [51:0] entry_age,
    input  wire [95:0] entry_control,
    output reg         running,
    output reg         first,
    output reg  [11:0] count,            // push within the symbol
    output reg  [23:0] control
);

    // RELEASE FROM THE QUEUE
    reg         load;
    reg  [23:0] load_control;

    integer k;

    always @(*) begin
        if (OFFSET == 0) begin
            load = start;
            load_control = start_control;
        end else begin
            load = 1'b0;
            load_control = 24'd0;
            for (k = 0; k < 4; k = k + 1) begin
                if (entry_valid[k] && entry_age[13*k +: 13] == OFFSET - 1) begin
                    load = 1'b1;
                    load_control = load_control | entry_control[24*k +: 24];
                end
            end
        end
    end

    // SYMBOL COUNT
    wire [11:0] last = (12'd2 << control[3:0]) - 12'd1;

    always @(posedge clk) begin
        if (!reset_n) begin
            running <= 1'b0;
            first <= 1'b0;
            count <= 12'd0;
            control <= 24'd0;
        end else if (load) begin
            running <= 1'b1;
            first <= 1'b1;
            count <= 12'd0;
            control <= load_control;
        end else begin
            first <= 1'b0;
            count <= count + 12'd1;
            if (count == last)
                running <= 1'b0;
        end
    end

endmodule
