// Streaming inverse FFT of eleven single-delay-feedback stages for two interleaved AxC.
module dlc_ifft #(
    parameter TWIDDLE_MULTIPLIERS = 2   // 2 to 5
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        gate_test,
    input  wire        enable_flops,
    input  wire        enable_rams,
    input  wire        in_valid,
    input  wire        in_first,
    input  wire        in_axc,
    input  wire [31:0] in_data,
    input  wire [23:0] in_control,
    output wire        out_valid,
    output wire        out_first,
    output wire        out_axc,
    output wire [31:0] out_data,
    output wire [12:0] out_control,
    output wire        retire
);

    // STAGE GROUPS
    function integer group_size(input integer multipliers, input integer group);
        begin
            case (multipliers)
                2: group_size = (group < 2) ? 4 : (group == 2) ? 3 : 0;
                3: group_size = (group < 3) ? 3 : (group == 3) ? 2 : 0;
                4: group_size = (group == 0) ? 3 : (group < 5) ? 2 : 0;
                default: group_size = (group < 5) ? 2 : (group == 5) ? 1 : 0;
            endcase
        end
    endfunction

    function integer group_start(input integer multipliers, input integer stage);
        integer group;
        integer start;
        begin
            group_start = 0;
            start = 0;
            for (group = 0; group < 6; group = group + 1) begin
                if (stage > start && stage <= start + group_size(multipliers, group))
                    group_start = start;
                start = start + group_size(multipliers, group);
            end
        end
    endfunction

    function integer group_length(input integer multipliers, input integer stage);
        integer group;
        integer start;
        begin
            group_length = 0;
            start = 0;
            for (group = 0; group < 6; group = group + 1) begin
                if (stage > start && stage <= start + group_size(multipliers, group))
                    group_length = group_size(multipliers, group);
                start = start + group_size(multipliers, group);
            end
        end
    endfunction

    // PIPELINE POSITIONS
    function integer twiddle_delay(input integer multipliers, input integer stage);
        begin
            if (stage - group_start(multipliers, stage) == 1 && group_start(multipliers, stage) > 0)
                twiddle_delay = 3;
            else
                twiddle_delay = 0;
        end
    endfunction

    function integer rotation_delay(input integer multipliers, input integer stage);
        begin
            if (stage - group_start(multipliers, stage) == 2)
                rotation_delay = 1;
            else if (stage - group_start(multipliers, stage) > 2)
                rotation_delay = 3;
            else
                rotation_delay = 0;
        end
    endfunction

    // Pushes from the input register to the entry of a stage (stage 12: the output).
    function integer entry_position(input integer multipliers, input integer stage);
        integer i;
        begin
            entry_position = 0;
            for (i = 1; i < stage; i = i + 1)
                entry_position = entry_position + twiddle_delay(multipliers, i)
                                 + rotation_delay(multipliers, i) + (1 << i) + 1;
        end
    endfunction

    localparam OUTPUT_POSITION = entry_position(TWIDDLE_MULTIPLIERS, 12);

    // CLOCK GATES
    wire flops_clk;
    wire rams_clk;

    dlc_clock_gate u_gate_input (
        .clk          (clk),
        .enable       (enable_flops | ~reset_n),
        .test_enable  (gate_test),
        .gated_clk    (flops_clk)
    );

    dlc_clock_gate u_gate_output (
        .clk          (clk),
        .enable       (enable_rams | ~reset_n),
        .test_enable  (gate_test),
        .gated_clk    (rams_clk)
    );

    // INPUT REGISTER
    // The register holds the complement. in_data comes from a register, whose QN then
    // loads it with no inverter, and its own QN is the true sample.
    reg  [31:0] input_data;

    always @(posedge flops_clk) begin
        input_data <= ~in_data;
    end

    wire start = in_valid & in_first;

    // CONTROL QUEUE
    wire [3:0]  entry_valid;
    wire [51:0] entry_age;
    wire [95:0] entry_control;

    dlc_ifft_queue #(
        .RETIRE_AGE (OUTPUT_POSITION - 1)
    ) u_queue (
        .clk            (flops_clk),
        .root_clk       (clk),
        .gate_test      (gate_test),
        .enable         (enable_flops),
        .reset_n        (reset_n),
        .write          (start),
        .write_control  (in_control),
        .entry_valid    (entry_valid),
        .entry_age      (entry_age),
        .entry_control  (entry_control),
        .retire         (retire)
    );

    // STAGES
    wire [31:0]  chain [0:11];
    wire [31:0]  delay_in [1:11];
    wire [31:0]  delay_out [1:11];
    wire [11:7]  memory_read;
    wire [11:7]  memory_write;
    wire [11:7]  memory_write_request;
    wire [7:0]   memory_address [7:11];
    wire [7:0]   memory_read_address [7:11];
    wire [7:0]   memory_write_address [7:11];
    wire [255:0] memory_write_data [7:11];
    wire [255:0] memory_read_data [7:11];

    assign chain[0] = ~input_data;

    genvar s;
    generate
        for (s = 1; s <= 11; s = s + 1) begin : stage
            localparam START = group_start(TWIDDLE_MULTIPLIERS, s);
            localparam ENTRY = entry_position(TWIDDLE_MULTIPLIERS, s);
            localparam TWIDDLE = twiddle_delay(TWIDDLE_MULTIPLIERS, s);

            wire        stage_clk;
            wire [31:0] twiddled;

            dlc_clock_gate u_gate (
                .clk          (clk),
                .enable       (((s <= 6) ? enable_flops : enable_rams) | ~reset_n),
                .test_enable  (gate_test),
                .gated_clk    (stage_clk)
            );

            if (TWIDDLE > 0) begin : general
                dlc_ifft_twiddle #(
                    .GROUP_START  (START),
                    .GROUP_SIZE   (group_length(TWIDDLE_MULTIPLIERS, s)),
                    .OFFSET       (ENTRY - 3)
                ) u_twiddle (
                    .clk            (stage_clk),
                    .reset_n        (reset_n),
                    .entry_valid    (entry_valid),
                    .entry_age      (entry_age),
                    .entry_control  (entry_control),
                    .in_data        (chain[s - 1]),
                    .out_data       (twiddled)
                );
            end else begin : plain
                assign twiddled = chain[s - 1];
            end

            dlc_ifft_stage #(
                .STAGE        (s),
                .GROUP_START  (START),
                .OFFSET       (ENTRY + TWIDDLE)
            ) u_stage (
                .clk            (stage_clk),
                .reset_n        (reset_n),
                .start          (start),
                .start_control  (in_control),
                .entry_valid    (entry_valid),
                .entry_age      (entry_age),
                .entry_control  (entry_control),
                .in_data        (twiddled),
                .out_data       (chain[s]),
                .delay_in       (delay_in[s]),
                .delay_out      (delay_out[s])
            );

            if (s <= 6) begin : flops
                dlc_ifft_delay_flops #(
                    .DEPTH (1 << s)
                ) u_line (
                    .clk        (stage_clk),
                    .delay_in   (delay_in[s]),
                    .delay_out  (delay_out[s])
                );
            end else begin : memory
                localparam LANE_BITS = (s == 11) ? 3 : (s == 10) ? 2 : 1;
                localparam SAMPLES = 1 << LANE_BITS;

                dlc_ifft_delay_ram #(
                    .SAMPLES       (SAMPLES),
                    .COUNT_BITS    (s),
                    .LANE_BITS     (LANE_BITS),
                    .ADDRESS_BITS  (s - LANE_BITS)
                ) u_line (
                    .clk                   (stage_clk),
                    .root_clk              (clk),
                    .gate_test             (gate_test),
                    .reset_n               (reset_n),
                    .enable                (enable_rams),
                    .delay_in              (delay_in[s]),
                    .delay_out             (delay_out[s]),
                    .memory_read           (memory_read[s]),
                    .memory_write          (memory_write[s]),
                    .memory_write_request  (memory_write_request[s]),
                    .memory_address        (memory_address[s][s - LANE_BITS - 1:0]),
                    .memory_read_address   (memory_read_address[s][s - LANE_BITS - 1:0]),
                    .memory_write_address  (memory_write_address[s][s - LANE_BITS - 1:0]),
                    .memory_write_data     (memory_write_data[s][32 * SAMPLES - 1:0]),
                    .memory_read_data      (memory_read_data[s][32 * SAMPLES - 1:0])
                );
            end
        end
    endgenerate

    // DELAY MEMORIES
    dlc_rf_64x64 u_delay7 (
        .clk            (clk),
        .reset_n        (reset_n),
        .gate_test      (gate_test),
        .read_enable    (memory_read[7]),
        .read_address   (memory_read_address[7][5:0]),
        .advance        (enable_rams),
        .read_data      (memory_read_data[7][63:0]),
        .write_enable   (memory_write[7]),
        .write_address  (memory_write_address[7][5:0]),
        .write_data     (memory_write_data[7][63:0])
    );

    dlc_ram_128x64 u_delay8 (
        .clk           (clk),
        .reset_n       (reset_n),
        .gate_test     (gate_test),
        .chip_enable   (memory_read[8] | memory_write[8]),
        .write_enable  (memory_write_request[8]),
        .address       (memory_address[8][6:0]),
        .write_data    (memory_write_data[8][63:0]),
        .advance       (enable_rams),
        .read_data     (memory_read_data[8][63:0])
    );

    dlc_ram_256x64 u_delay9 (
        .clk           (clk),
        .reset_n       (reset_n),
        .gate_test     (gate_test),
        .chip_enable   (memory_read[9] | memory_write[9]),
        .write_enable  (memory_write_request[9]),
        .address       (memory_address[9]),
        .write_data    (memory_write_data[9][63:0]),
        .advance       (enable_rams),
        .read_data     (memory_read_data[9][63:0])
    );

    dlc_ram_256x128 u_delay10 (
        .clk           (clk),
        .reset_n       (reset_n),
        .gate_test     (gate_test),
        .chip_enable   (memory_read[10] | memory_write[10]),
        .write_enable  (memory_write_request[10]),
        .address       (memory_address[10]),
        .write_data    (memory_write_data[10][127:0]),
        .advance       (enable_rams),
        .read_data     (memory_read_data[10][127:0])
    );

    dlc_ram_256x256 u_delay11 (
        .clk           (clk),
        .reset_n       (reset_n),
        .gate_test     (gate_test),
        .chip_enable   (memory_read[11] | memory_write[11]),
        .write_enable  (memory_write_request[11]),
        .address       (memory_address[11]),
        .write_data    (memory_write_data[11]),
        .advance       (enable_rams),
        .read_data     (memory_read_data[11])
    );

    // OUTPUT
    wire        output_running;
    wire        output_first;
    wire [11:0] output_count;
    wire [23:0] output_control;

    dlc_ifft_track #(
        .OFFSET (OUTPUT_POSITION)
    ) u_output (
        .clk            (rams_clk),
        .reset_n        (reset_n),
        .start          (1'b0),
        .start_control  (24'd0),
        .entry_valid    (entry_valid),
        .entry_age      (entry_age),
        .entry_control  (entry_control),
        .running        (output_running),
        .first          (output_first),
        .count          (output_count),
        .control        (output_control)
    );

    assign out_valid = output_running;
    assign out_first = output_first;
    assign out_axc = output_count[0];
    assign out_data = chain[11];
    assign out_control = output_control[12:0];

endmodule
