// ============================================================================
// reg_file.sv
// Register map, events and interrupt
// ============================================================================

module reg_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        req_valid,
    input  logic        req_write,
    input  logic [6:0]  req_addr,
    input  logic [15:0] req_wdata,
    output logic [15:0] rsp_rdata,
    output logic        rx_flush_cmd,
    output logic        core_flush_cmd,
    output logic        bist_start_cmd,
    output logic [15:0] tap_config,
    output logic [15:0] floor_min,
    output logic [15:0] dd_config,
    output logic [4:0]  echo_select,
    input  logic [7:0]  status,
    input  logic [5:0]  events,
    input  logic [31:0] noise_floor,
    input  logic        echo_valid,
    input  logic        echo_beyond_guard,
    input  logic [10:0] echo_delay,
    input  logic [31:0] echo_power,
    input  logic [5:0]  echo_count,
    input  logic [8:0]  bist_fail,
    output logic        irq
);

    // ------------------------------------------------------------------------
    // Addresses and reset values
    // ------------------------------------------------------------------------

    localparam logic [6:0]  ADDR_ID             = 7'h00;
    localparam logic [6:0]  ADDR_CONTROL        = 7'h01;
    localparam logic [6:0]  ADDR_STATUS         = 7'h02;
    localparam logic [6:0]  ADDR_EVENTS         = 7'h03;
    localparam logic [6:0]  ADDR_IRQ_ENABLE     = 7'h04;
    localparam logic [6:0]  ADDR_TAP_CONFIG     = 7'h05;
    localparam logic [6:0]  ADDR_FLOOR_MIN      = 7'h06;
    localparam logic [6:0]  ADDR_DD_CONFIG      = 7'h07;
    localparam logic [6:0]  ADDR_NOISE_FLOOR_HI = 7'h08;
    localparam logic [6:0]  ADDR_NOISE_FLOOR_LO = 7'h09;
    localparam logic [6:0]  ADDR_ECHO_SELECT    = 7'h0A;
    localparam logic [6:0]  ADDR_ECHO_DELAY     = 7'h0B;
    localparam logic [6:0]  ADDR_ECHO_POWER_HI  = 7'h0C;
    localparam logic [6:0]  ADDR_ECHO_POWER_LO  = 7'h0D;
    localparam logic [6:0]  ADDR_ECHO_COUNT     = 7'h0E;
    localparam logic [6:0]  ADDR_BIST_FAIL      = 7'h0F;
    localparam logic [6:0]  ADDR_REVISION       = 7'h10;

    localparam logic [15:0] DEVICE_ID           = 16'h50CE;
    localparam logic [15:0] TAP_CONFIG_RESET    = 16'h4252;
    localparam logic [15:0] FLOOR_MIN_RESET     = 16'h0001;
    localparam logic [15:0] DD_CONFIG_RESET     = 16'h0003;
    localparam logic [15:0] DD_CONFIG_MASK      = 16'h0007;

    // REVISION: base-layer revision in bits 7:4, metal revision in bits 3:0
    localparam logic [3:0]  BASE_REVISION       = 4'h1;

    logic        write;
    logic        read;
    logic        clear_events;
    logic [5:0]  event_flags;
    logic [5:0]  irq_enable;
    logic [15:0] read_data;
    logic [3:0]  metal_revision;
    logic        gclk;

    assign write        = req_valid & req_write;
    assign read         = req_valid & ~req_write;
    assign clear_events = write & (req_addr == ADDR_EVENTS);

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_flush_cmd   <= 1'b0;
            core_flush_cmd <= 1'b0;
            bist_start_cmd <= 1'b0;
        end else begin
            rx_flush_cmd   <= write & (req_addr == ADDR_CONTROL) & req_wdata[0];
            core_flush_cmd <= write & (req_addr == ADDR_CONTROL) & req_wdata[1];
            bist_start_cmd <= write & (req_addr == ADDR_CONTROL) & req_wdata[2];
        end
    end

    // ------------------------------------------------------------------------
    // Events and interrupt
    // ------------------------------------------------------------------------

    // An event in the cycle of its clearing write stays set.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_flags <= '0;
            irq         <= 1'b0;
        end else begin
            if (clear_events) begin
                event_flags <= (event_flags & ~req_wdata[5:0]) | events;
            end else begin
                event_flags <= event_flags | events;
            end
            irq <= |(event_flags & irq_enable);
        end
    end

    // ------------------------------------------------------------------------
    // Settings and read data, gated
    // ------------------------------------------------------------------------

    clock_gate u_gate (
        .clk     (clk),
        .enable  (req_valid),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable  <= '0;
            tap_config  <= TAP_CONFIG_RESET;
            floor_min   <= FLOOR_MIN_RESET;
            dd_config   <= DD_CONFIG_RESET;
            echo_select <= '0;
        end else if (write) begin
            case (req_addr)
                ADDR_IRQ_ENABLE:  irq_enable  <= req_wdata[5:0];
                ADDR_TAP_CONFIG:  tap_config  <= req_wdata;
                ADDR_FLOOR_MIN:   floor_min   <= req_wdata;
                ADDR_DD_CONFIG:   dd_config   <= req_wdata & DD_CONFIG_MASK;
                ADDR_ECHO_SELECT: echo_select <= req_wdata[4:0];
                default:          ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Metal revision
    // ------------------------------------------------------------------------

    // Each bit of the metal revision is driven by a low tie cell of its own,
    // kept through synthesis and placed beside the read multiplexer, with a
    // high tie cell beside it that drives nothing. A metal-only change sets
    // a bit by moving the bit's net from the one output to the other, an
    // edit on Metal1 and Metal2 at the two cells.
    (* keep *) sg13g2_tielo u_metal_revision_lo_0 (.L_LO (metal_revision[0]));
    (* keep *) sg13g2_tiehi u_metal_revision_hi_0 (.L_HI ());
    (* keep *) sg13g2_tielo u_metal_revision_lo_1 (.L_LO (metal_revision[1]));
    (* keep *) sg13g2_tiehi u_metal_revision_hi_1 (.L_HI ());
    (* keep *) sg13g2_tielo u_metal_revision_lo_2 (.L_LO (metal_revision[2]));
    (* keep *) sg13g2_tiehi u_metal_revision_hi_2 (.L_HI ());
    (* keep *) sg13g2_tielo u_metal_revision_lo_3 (.L_LO (metal_revision[3]));
    (* keep *) sg13g2_tiehi u_metal_revision_hi_3 (.L_HI ());

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------

    always_comb begin
        case (req_addr)
            ADDR_ID:             read_data = DEVICE_ID;
            ADDR_STATUS:         read_data = {8'h00, status};
            ADDR_EVENTS:         read_data = {10'h000, event_flags};
            ADDR_IRQ_ENABLE:     read_data = {10'h000, irq_enable};
            ADDR_TAP_CONFIG:     read_data = tap_config;
            ADDR_FLOOR_MIN:      read_data = floor_min;
            ADDR_DD_CONFIG:      read_data = dd_config;
            ADDR_NOISE_FLOOR_HI: read_data = noise_floor[31:16];
            ADDR_NOISE_FLOOR_LO: read_data = noise_floor[15:0];
            ADDR_ECHO_SELECT:    read_data = {11'h000, echo_select};
            ADDR_ECHO_DELAY:     read_data = {echo_valid, echo_beyond_guard, 3'b000, echo_delay};
            ADDR_ECHO_POWER_HI:  read_data = echo_power[31:16];
            ADDR_ECHO_POWER_LO:  read_data = echo_power[15:0];
            ADDR_ECHO_COUNT:     read_data = {10'h000, echo_count};
            ADDR_BIST_FAIL:      read_data = {7'h00, bist_fail};
            ADDR_REVISION:       read_data = {8'h00, BASE_REVISION, metal_revision};
            default:             read_data = 16'h0000;
        endcase
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_rdata <= '0;
        end else if (read) begin
            rsp_rdata <= read_data;
        end
    end

endmodule
