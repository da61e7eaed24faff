// Flag registers of the datapath enable, one copy per floorplan zone.
module dlc_enable (
    input  wire clk,
    input  wire reset_n,
    input  wire almost_full_next,
    input  wire replay_next,
    input  wire run_next,
    output wire enable_read,
    output wire enable_rotate,
    output wire enable_ifft_flops,
    output wire enable_ifft_rams,
    output wire enable_egress_in
);

    // Each zone keeps its own copy of every flag, placed beside the clock
    // gates it drives. Synthesis must keep the copies apart.

    // READ ZONE
    reg almost_full_read;
    reg replay_read;
    reg run_read;

    always @(posedge clk) begin
        if (!reset_n) begin
            almost_full_read <= 1'b0;
            replay_read <= 1'b0;
            run_read <= 1'b0;
        end else begin
            almost_full_read <= almost_full_next;
            replay_read <= replay_next;
            run_read <= run_next;
        end
    end

    assign enable_read = run_read & ~almost_full_read & ~replay_read;

    // ROTATION ZONE
    reg almost_full_rotate;
    reg replay_rotate;
    reg run_rotate;

    always @(posedge clk) begin
        if (!reset_n) begin
            almost_full_rotate <= 1'b0;
            replay_rotate <= 1'b0;
            run_rotate <= 1'b0;
        end else begin
            almost_full_rotate <= almost_full_next;
            replay_rotate <= replay_next;
            run_rotate <= run_next;
        end
    end

    assign enable_rotate = run_rotate & ~almost_full_rotate & ~replay_rotate;

    // IFFT FLOP STAGES ZONE
    reg almost_full_ifft_flops;
    reg replay_ifft_flops;
    reg run_ifft_flops;

    always @(posedge clk) begin
        if (!reset_n) begin
            almost_full_ifft_flops <= 1'b0;
            replay_ifft_flops <= 1'b0;
            run_ifft_flops <= 1'b0;
        end else begin
            almost_full_ifft_flops <= almost_full_next;
            replay_ifft_flops <= replay_next;
            run_ifft_flops <= run_next;
        end
    end

    assign enable_ifft_flops = run_ifft_flops & ~almost_full_ifft_flops & ~replay_ifft_flops;

    // IFFT RAM STAGES ZONE
    reg almost_full_ifft_rams;
    reg replay_ifft_rams;
    reg run_ifft_rams;

    always @(posedge clk) begin
        if (!reset_n) begin
            almost_full_ifft_rams <= 1'b0;
            replay_ifft_rams <= 1'b0;
            run_ifft_rams <= 1'b0;
        end else begin
            almost_full_ifft_rams <= almost_full_next;
            replay_ifft_rams <= replay_next;
            run_ifft_rams <= run_next;
        end
    end

    assign enable_ifft_rams = run_ifft_rams & ~almost_full_ifft_rams & ~replay_ifft_rams;

    // EGRESS INPUT ZONE
    reg almost_full_egress_in;
    reg replay_egress_in;
    reg run_egress_in;

    always @(posedge clk) begin
        if (!reset_n) begin
            almost_full_egress_in <= 1'b0;
            replay_egress_in <= 1'b0;
            run_egress_in <= 1'b0;
        end else begin
            almost_full_egress_in <= almost_full_next;
            replay_egress_in <= replay_next;
            run_egress_in <= run_next;
        end
    end

    assign enable_egress_in = run_egress_in & ~almost_full_egress_in & ~replay_egress_in;

endmodule
