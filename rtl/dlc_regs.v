// AXI4-Lite slave and configuration register bank on the divided clock.
module dlc_regs (
    input  wire          clk_cfg,
    input  wire          cfg_reset_n,
    input  wire          s_axil_awvalid,
    output wire          s_axil_awready,
    input  wire [11:0]   s_axil_awaddr,
    input  wire          s_axil_wvalid,
    output wire          s_axil_wready,
    input  wire [31:0]   s_axil_wdata,
    input  wire [3:0]    s_axil_wstrb,
    output reg           s_axil_bvalid,
    input  wire          s_axil_bready,
    output wire [1:0]    s_axil_bresp,
    input  wire          s_axil_arvalid,
    output wire          s_axil_arready,
    input  wire [11:0]   s_axil_araddr,
    output reg           s_axil_rvalid,
    input  wire          s_axil_rready,
    output reg  [31:0]   s_axil_rdata,
    output wire [1:0]    s_axil_rresp,
    output wire [154:0]  bank,
    output reg           commit_request,
    input  wire          commit_ack,
    input  wire [31:0]   count_late,
    input  wire [31:0]   count_ahead,
    input  wire [31:0]   count_malformed,
    input  wire [31:0]   count_skips,
    input  wire [31:0]   count_holdoffs,
    input  wire [31:0]   count_underruns,
    input  wire [31:0]   count_read_pushes,
    input  wire [31:0]   count_symbols
);

    // WORD ADDRESSES
    localparam [9:0] ADDRESS_ID          = 10'h000;
    localparam [9:0] ADDRESS_COMMIT      = 10'h001;
    localparam [9:0] ADDRESS_SIZE        = 10'h004;
    localparam [9:0] ADDRESS_PREFIX      = 10'h005;
    localparam [9:0] ADDRESS_SCALING     = 10'h006;
    localparam [9:0] ADDRESS_RELEASE     = 10'h007;
    localparam [9:0] ADDRESS_BAND0       = 10'h008;
    localparam [9:0] ADDRESS_BAND1       = 10'h009;
    localparam [9:0] ADDRESS_PHASE_STEP0 = 10'h00A;
    localparam [9:0] ADDRESS_PHASE_STEP1 = 10'h00B;
    localparam [9:0] ADDRESS_PREFIX_LONG = 10'h00C;
    localparam [9:0] ADDRESS_PHASE_LONG0 = 10'h00D;
    localparam [9:0] ADDRESS_PHASE_LONG1 = 10'h00E;
    localparam [9:0] ADDRESS_LATE        = 10'h010;
    localparam [9:0] ADDRESS_AHEAD       = 10'h011;
    localparam [9:0] ADDRESS_MALFORMED   = 10'h012;
    localparam [9:0] ADDRESS_SKIPS       = 10'h013;
    localparam [9:0] ADDRESS_HOLDOFFS    = 10'h014;
    localparam [9:0] ADDRESS_UNDERRUNS   = 10'h015;
    localparam [9:0] ADDRESS_READ_PUSHES = 10'h016;
    localparam [9:0] ADDRESS_SYMBOLS     = 10'h017;

    // RESET VALUES
    localparam [23:0] BLOCK_IDENTIFIER  = 24'h444C43;  // "DLC"
    localparam [3:0]  METAL_REVISION    = 4'd0;
    localparam [3:0]  BASE_VERSION      = 4'd3;
    localparam [31:0] IDENTIFIER        = {BLOCK_IDENTIFIER, METAL_REVISION, BASE_VERSION};
    localparam [3:0]  RESET_SIZE        = 4'd11;
    localparam [8:0]  RESET_PREFIX      = 9'd144;
    localparam [10:0] RESET_SCALING     = 11'h7FF;
    localparam [17:0] RESET_RELEASE     = 18'd67456;   // fits 2048 points, Ncp 144 and one sample in nine cycles
    localparam [19:0] RESET_BAND        = {1'b0, 11'd1412, 8'd106};
    localparam [15:0] RESET_PHASE_STEP  = 16'd0;
    localparam [8:0]  RESET_PREFIX_LONG = 9'd176;
    localparam [15:0] RESET_PHASE_LONG  = 16'd0;

    // CONFIGURATION REGISTERS
    reg  [3:0]  size;
    reg  [8:0]  prefix;
    reg  [10:0] scaling;
    reg  [17:0] release_cycles;
    reg  [19:0] band0;
    reg  [19:0] band1;
    reg  [15:0] phase_step0;
    reg  [15:0] phase_step1;
    reg  [8:0]  prefix_long;
    reg  [15:0] phase_long0;
    reg  [15:0] phase_long1;

    assign bank = {phase_long1, phase_long0, prefix_long, phase_step1, phase_step0, band1, band0,
                   release_cycles, scaling, prefix, size};

    // BUS VIEWS
    wire [31:0] size_word        = {28'd0, size};
    wire [31:0] prefix_word      = {23'd0, prefix};
    wire [31:0] scaling_word     = {21'd0, scaling};
    wire [31:0] release_word     = {14'd0, release_cycles};
    wire [31:0] band0_word       = {7'd0, band0[19], 5'd0, band0[18:0]};
    wire [31:0] band1_word       = {7'd0, band1[19], 5'd0, band1[18:0]};
    wire [31:0] phase_step0_word = {16'd0, phase_step0};
    wire [31:0] phase_step1_word = {16'd0, phase_step1};
    wire [31:0] prefix_long_word = {23'd0, prefix_long};
    wire [31:0] phase_long0_word = {16'd0, phase_long0};
    wire [31:0] phase_long1_word = {16'd0, phase_long1};
    wire        commit_pending   = commit_request ^ commit_ack;

    assign s_axil_bresp = 2'b00;
    assign s_axil_rresp = 2'b00;

    // WRITE ADDRESS AND DATA CHANNELS
    // Ready is masked by the registered reset so that no transfer completes during it
    // and one is taken in the first cycle after it.
    reg        write_address_full;
    reg  [9:0] write_address;
    reg        write_data_full;
    reg [31:0] write_data;
    reg  [3:0] write_strobe;

    assign s_axil_awready = ~write_address_full & cfg_reset_n;
    assign s_axil_wready = ~write_data_full & cfg_reset_n;

    wire write_address_accept = s_axil_awvalid & s_axil_awready;
    wire write_data_accept = s_axil_wvalid & s_axil_wready;
    wire write_go = write_address_full & write_data_full & ~s_axil_bvalid;

    always @(posedge clk_cfg) begin
        if (!cfg_reset_n) begin
            write_address_full <= 1'b0;
            write_data_full <= 1'b0;
        end else if (write_go) begin
            write_address_full <= 1'b0;
            write_data_full <= 1'b0;
        end else begin
            if (write_address_accept)
                write_address_full <= 1'b1;
            if (write_data_accept)
                write_data_full <= 1'b1;
        end
    end

    always @(posedge clk_cfg) begin
        if (write_address_accept)
            write_address <= s_axil_awaddr[11:2];
        if (write_data_accept) begin
            write_data <= s_axil_wdata;
            write_strobe <= s_axil_wstrb;
        end
    end

    // WRITE RESPONSE
    always @(posedge clk_cfg) begin
        if (!cfg_reset_n)
            s_axil_bvalid <= 1'b0;
        else if (write_go)
            s_axil_bvalid <= 1'b1;
        else if (s_axil_bready)
            s_axil_bvalid <= 1'b0;
    end

    // BYTE MERGE
    reg  [31:0] write_old;
    wire [31:0] byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
    wire [31:0] write_merged = (write_old & ~byte_mask) | (write_data & byte_mask);

    always @(*) begin
        case (write_address)
            ADDRESS_SIZE:        write_old = size_word;
            ADDRESS_PREFIX:      write_old = prefix_word;
            ADDRESS_SCALING:     write_old = scaling_word;
            ADDRESS_RELEASE:     write_old = release_word;
            ADDRESS_BAND0:       write_old = band0_word;
            ADDRESS_BAND1:       write_old = band1_word;
            ADDRESS_PHASE_STEP0: write_old = phase_step0_word;
            ADDRESS_PHASE_STEP1: write_old = phase_step1_word;
            ADDRESS_PREFIX_LONG: write_old = prefix_long_word;
            ADDRESS_PHASE_LONG0: write_old = phase_long0_word;
            ADDRESS_PHASE_LONG1: write_old = phase_long1_word;
            default:             write_old = 32'd0;
        endcase
    end

    // REGISTER BANK
    always @(posedge clk_cfg) begin
        if (!cfg_reset_n) begin
            size <= RESET_SIZE;
            prefix <= RESET_PREFIX;
            scaling <= RESET_SCALING;
            release_cycles <= RESET_RELEASE;
            band0 <= RESET_BAND;
            band1 <= RESET_BAND;
            phase_step0 <= RESET_PHASE_STEP;
            phase_step1 <= RESET_PHASE_STEP;
            prefix_long <= RESET_PREFIX_LONG;
            phase_long0 <= RESET_PHASE_LONG;
            phase_long1 <= RESET_PHASE_LONG;
        end else if (write_go) begin
            case (write_address)
                ADDRESS_SIZE:        size <= write_merged[3:0];
                ADDRESS_PREFIX:      prefix <= write_merged[8:0];
                ADDRESS_SCALING:     scaling <= write_merged[10:0];
                ADDRESS_RELEASE:     release_cycles <= write_merged[17:0];
                ADDRESS_BAND0:       band0 <= {write_merged[24], write_merged[18:0]};
                ADDRESS_BAND1:       band1 <= {write_merged[24], write_merged[18:0]};
                ADDRESS_PHASE_STEP0: phase_step0 <= write_merged[15:0];
                ADDRESS_PHASE_STEP1: phase_step1 <= write_merged[15:0];
                ADDRESS_PREFIX_LONG: prefix_long <= write_merged[8:0];
                ADDRESS_PHASE_LONG0: phase_long0 <= write_merged[15:0];
                ADDRESS_PHASE_LONG1: phase_long1 <= write_merged[15:0];
                default:             ;
            endcase
        end
    end

    // COMMIT REQUEST
    // The clear is repeated in the first cycle after the reset, because a load at the
    // reset's last edge toggles the acknowledge while the request is being cleared.
    reg reset_previous;
    wire commit_write = write_go & (write_address == ADDRESS_COMMIT) & write_strobe[0] & write_data[0];

    always @(posedge clk_cfg)
        reset_previous <= cfg_reset_n;

    always @(posedge clk_cfg) begin
        if (!cfg_reset_n)
            commit_request <= commit_ack;
        else if (commit_write)
            commit_request <= ~commit_ack;
        else if (!reset_previous)
            commit_request <= commit_ack;
    end

    // READ CHANNEL
    reg        read_address_full;
    reg  [9:0] read_address;
    reg [31:0] read_value;

    assign s_axil_arready = ~read_address_full & cfg_reset_n;

    wire read_address_accept = s_axil_arvalid & s_axil_arready;
    wire read_go = read_address_full & ~s_axil_rvalid;

    always @(posedge clk_cfg) begin
        if (!cfg_reset_n)
            read_address_full <= 1'b0;
        else if (read_go)
            read_address_full <= 1'b0;
        else if (read_address_accept)
            read_address_full <= 1'b1;
    end

    always @(posedge clk_cfg) begin
        if (read_address_accept)
            read_address <= s_axil_araddr[11:2];
    end

    always @(*) begin
        case (read_address)
            ADDRESS_ID:          read_value = IDENTIFIER;
            ADDRESS_COMMIT:      read_value = {31'd0, commit_pending};
            ADDRESS_SIZE:        read_value = size_word;
            ADDRESS_PREFIX:      read_value = prefix_word;
            ADDRESS_SCALING:     read_value = scaling_word;
            ADDRESS_RELEASE:     read_value = release_word;
            ADDRESS_BAND0:       read_value = band0_word;
            ADDRESS_BAND1:       read_value = band1_word;
            ADDRESS_PHASE_STEP0: read_value = phase_step0_word;
            ADDRESS_PHASE_STEP1: read_value = phase_step1_word;
            ADDRESS_PREFIX_LONG: read_value = prefix_long_word;
            ADDRESS_PHASE_LONG0: read_value = phase_long0_word;
            ADDRESS_PHASE_LONG1: read_value = phase_long1_word;
            ADDRESS_LATE:        read_value = count_late;
            ADDRESS_AHEAD:       read_value = count_ahead;
            ADDRESS_MALFORMED:   read_value = count_malformed;
            ADDRESS_SKIPS:       read_value = count_skips;
            ADDRESS_HOLDOFFS:    read_value = count_holdoffs;
            ADDRESS_UNDERRUNS:   read_value = count_underruns;
            ADDRESS_READ_PUSHES: read_value = count_read_pushes;
            ADDRESS_SYMBOLS:     read_value = count_symbols;
            default:             read_value = 32'd0;
        endcase
    end

    // READ DATA
    always @(posedge clk_cfg) begin
        if (!cfg_reset_n)
            s_axil_rvalid <= 1'b0;
        else if (read_go)
            s_axil_rvalid <= 1'b1;
        else if (s_axil_rready)
            s_axil_rvalid <= 1'b0;
    end

    always @(posedge clk_cfg) begin
        if (read_go)
            s_axil_rdata <= read_value;
    end

endmodule
