module tb_memories;

    reg          clk = 1'b0;
    reg          reset_n = 1'b0;
    reg          chip_enable = 1'b0;
    reg          write_enable = 1'b0;
    reg  [7:0]   address = 8'd0;
    reg  [255:0] write_data = 256'd0;
    reg          advance = 1'b0;
    reg          rf_read_enable = 1'b0;
    reg  [5:0]   rf_read_address = 6'd0;
    reg          rf_write_enable = 1'b0;
    reg  [5:0]   rf_write_address = 6'd0;
    reg  [63:0]  rf_write_data = 64'd0;
    integer      errors = 0;
    reg          probe = 1'bx;   // reads back as x only in a four-state simulator

    wire [255:0] data_256x256;
    wire [127:0] data_256x128;
    wire [63:0]  data_256x64;
    wire [63:0]  data_128x64;
    wire [63:0]  data_rf;

    always #452 clk = ~clk;

    // DEVICES
    dlc_ram_256x256 u_256x256 (.clk(clk), .reset_n(reset_n), .gate_test(1'b0), .chip_enable(chip_enable), .write_enable(write_enable),
                               .address(address), .write_data(write_data), .advance(advance), .read_data(data_256x256));
    dlc_ram_256x128 u_256x128 (.clk(clk), .reset_n(reset_n), .gate_test(1'b0), .chip_enable(chip_enable), .write_enable(write_enable),
                               .address(address), .write_data(write_data[127:0]), .advance(advance), .read_data(data_256x128));
    dlc_ram_256x64 u_256x64 (.clk(clk), .reset_n(reset_n), .gate_test(1'b0), .chip_enable(chip_enable), .write_enable(write_enable),
                             .address(address), .write_data(write_data[63:0]), .advance(advance), .read_data(data_256x64));
    dlc_ram_128x64 u_128x64 (.clk(clk), .reset_n(reset_n), .gate_test(1'b0), .chip_enable(chip_enable), .write_enable(write_enable),
                             .address(address[6:0]), .write_data(write_data[63:0]), .advance(advance), .read_data(data_128x64));
    dlc_rf_64x64 u_rf (.clk(clk), .reset_n(reset_n), .gate_test(1'b0), .read_enable(rf_read_enable), .read_address(rf_read_address),
                       .advance(advance), .read_data(data_rf), .write_enable(rf_write_enable),
                       .write_address(rf_write_address), .write_data(rf_write_data));

    function [255:0] pattern(input [7:0] a);
        pattern = {8{a, ~a, a ^ 8'h3c, a + 8'h11}};
    endfunction

    // CHECKS
    task check_ram(input [255:0] expected, input [8*24-1:0] label);
        begin
            if (data_256x256 !== expected || data_256x128 !== expected[127:0] || data_256x64 !== expected[63:0]
                || data_128x64 !== expected[63:0]) begin
                $display("FAIL %0s at %0t: expected %h, got %h %h %h %h", label, $time, expected[63:0],
                         data_256x256[63:0], data_256x128[63:0], data_256x64[63:0], data_128x64[63:0]);
                errors = errors + 1;
            end
        end
    endtask

    task check_rf(input [63:0] expected, input [8*24-1:0] label);
        begin
            if (data_rf !== expected) begin
                $display("FAIL %0s at %0t: expected %h, got %h", label, $time, expected, data_rf);
                errors = errors + 1;
            end
        end
    endtask

    // One cycle: inputs change after the falling edge, checks run before the next rising edge.
    task step(input ce, input we, input [7:0] a, input adv);
        begin
            chip_enable = ce;
            write_enable = we;
            address = a;
            write_data = pattern(a);
            advance = adv;
            @(posedge clk);
            @(negedge clk);
        end
    endtask

    integer i;

    initial begin
        @(negedge clk);
        @(negedge clk);
        reset_n = 1'b1;

        // FILL
        for (i = 0; i < 8; i = i + 1)
            step(1'b1, 1'b1, i, 1'b1);

        // TWO READS, THEN A STALL
        step(1'b1, 1'b0, 8'd3, 1'b1);
        check_ram(pattern(3), "first read");
        step(1'b1, 1'b0, 8'd5, 1'b1);
        check_ram(pattern(5), "second read");
        step(1'b0, 1'b0, 8'd0, 1'b0);
        check_ram(pattern(5), "stall 1");
        step(1'b0, 1'b0, 8'd0, 1'b0);
        check_ram(pattern(5), "stall 2");
        step(1'b0, 1'b0, 8'd0, 1'b0);
        check_ram(pattern(5), "stall 3");
        advance = 1'b1;
        @(posedge clk);
        @(negedge clk);
        if (u_256x256.hold_valid !== 1'b0) begin
            $display("FAIL hold not released after advance");
            errors = errors + 1;
        end
        if (probe === 1'bx && (^data_256x256 !== 1'bx || ^data_rf !== 1'bx)) begin
            $display("FAIL read data known after an idle cycle");
            errors = errors + 1;
        end

        // READ DURING STALL RESUME
        step(1'b1, 1'b0, 8'd6, 1'b0);
        check_ram(pattern(6), "read, no advance");
        step(1'b0, 1'b0, 8'd0, 1'b0);
        check_ram(pattern(6), "held one");
        step(1'b1, 1'b0, 8'd2, 1'b1);
        check_ram(pattern(2), "read after advance");
        step(1'b1, 1'b0, 8'd7, 1'b1);
        check_ram(pattern(7), "streaming read");

        // READ BEFORE WRITE
        write_data = 256'd0;
        chip_enable = 1'b1;
        write_enable = 1'b1;
        address = 8'd4;
        write_data = ~pattern(4);
        advance = 1'b1;
        @(posedge clk);
        @(negedge clk);
        check_ram(pattern(4), "old word on write");
        step(1'b1, 1'b0, 8'd4, 1'b1);
        check_ram(~pattern(4), "plain write");

        // REGISTER FILE PORTS
        chip_enable = 1'b0;
        for (i = 0; i < 4; i = i + 1) begin
            rf_write_enable = 1'b1;
            rf_write_address = i;
            rf_write_data = pattern(i + 40);
            @(posedge clk);
            @(negedge clk);
        end
        rf_write_enable = 1'b1;
        rf_write_address = 6'd9;
        rf_write_data = pattern(9);
        rf_read_enable = 1'b1;
        rf_read_address = 6'd2;
        advance = 1'b1;
        @(posedge clk);
        @(negedge clk);
        check_rf(pattern(42), "read beside write");
        rf_write_address = 6'd1;
        rf_write_data = pattern(77);
        rf_read_address = 6'd1;
        @(posedge clk);
        @(negedge clk);
        check_rf(pattern(41), "read of word in write");
        rf_write_enable = 1'b0;
        rf_read_address = 6'd9;
        @(posedge clk);
        @(negedge clk);
        check_rf(pattern(9), "word written beside read");
        rf_read_address = 6'd1;
        @(posedge clk);
        @(negedge clk);
        check_rf(pattern(77), "second write");
        rf_read_enable = 1'b0;
        advance = 1'b0;
        rf_write_enable = 1'b1;
        rf_write_address = 6'd1;
        rf_write_data = 64'd0;
        @(posedge clk);
        @(negedge clk);
        check_rf(pattern(77), "rf held 1");
        rf_write_enable = 1'b0;
        @(posedge clk);
        @(negedge clk);
        check_rf(pattern(77), "rf held 2");
        advance = 1'b1;
        @(posedge clk);
        @(negedge clk);

        if (errors == 0)
            $display("PASS tb_memories");
        else
            $fatal(1, "tb_memories: %0d errors", errors);
        $finish;
    end

endmodule
