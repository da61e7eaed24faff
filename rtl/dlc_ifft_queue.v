// Control words of the symbols inside the transform and their age in pushes.
module dlc_ifft_queue #(
    parameter RETIRE_AGE = 4127   // age at which the output takes the word
) (
    input  wire        clk,
    input  wire        root_clk,      // ungated, for the entry gates
    input  wire        gate_test,
    input  wire        enable,        // datapath enable behind clk
    input  wire        reset_n,
    input  wire        write,
    input  wire [23:0] write_control,
    output wire [3:0]  entry_valid,
    output wire [51:0] entry_age,
    output wire [95:0] entry_control,
    output reg         retire         // one cycle for each entry that ends
);

    reg  [1:0]  write_pointer;
    reg  [3:0]  valid;
    reg  [12:0] age [0:3];
    reg  [23:0] control [0:3];

    integer k;

    // WRITE POINTER
    always @(posedge clk) begin
        if (!reset_n)
            write_pointer <= 2'd0;
        else if (write)
            write_pointer <= write_pointer + 2'd1;
    end

    // ENTRIES
    always @(posedge clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (!reset_n) begin
                valid[k] <= 1'b0;
                age[k] <= 13'd0;
            end else if (write && write_pointer == k) begin
                valid[k] <= 1'b1;
                age[k] <= 13'd0;
            end else begin
                if (age[k] == RETIRE_AGE)
                    valid[k] <= 1'b0;
                if (valid[k])
                    age[k] <= age[k] + 13'd1;
            end
        end
    end

    // RETIRE PULSE
    wire ending = (valid[0] & (age[0] == RETIRE_AGE)) | (valid[1] & (age[1] == RETIRE_AGE))
                | (valid[2] & (age[2] == RETIRE_AGE)) | (valid[3] & (age[3] == RETIRE_AGE));

    always @(posedge root_clk) begin
        if (!reset_n)
            retire <= 1'b0;
        else
            retire <= enable & ending;
    end

    // CONTROL WORDS
    // Each word has its own gate, open in reset and at the write that loads it.
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : entry
            wire entry_clk;

            dlc_clock_gate u_gate (
                .clk          (root_clk),
                .enable       (~reset_n | (enable & write & (write_pointer == e))),
                .test_enable  (gate_test),
                .gated_clk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                control[e] <= reset_n ? write_control : 24'd0;
            end
        end

        for (e = 0; e < 4; e = e + 1) begin : flatten
            assign entry_valid[e] = valid[e];
            assign entry_age[13*e +: 13] = age[e];
            assign entry_control[24*e +: 24] = control[e];
        end
    endgenerate

endmodule
