// ============================================================================
// pallene_tb_pkg.sv
// Register map and carrier classes for the testbench
// ============================================================================

`timescale 1ns/1ps

package pallene_tb_pkg;

    // ------------------------------------------------------------------------
    // Register addresses
    // ------------------------------------------------------------------------

    localparam logic [6:0] REG_ID             = 7'h00;
    localparam logic [6:0] REG_CONTROL        = 7'h01;
    localparam logic [6:0] REG_STATUS         = 7'h02;
    localparam logic [6:0] REG_EVENTS         = 7'h03;
    localparam logic [6:0] REG_IRQ_ENABLE     = 7'h04;
    localparam logic [6:0] REG_TAP_CONFIG     = 7'h05;
    localparam logic [6:0] REG_FLOOR_MIN      = 7'h06;
    localparam logic [6:0] REG_DD_CONFIG      = 7'h07;
    localparam logic [6:0] REG_NOISE_FLOOR_HI = 7'h08;
    localparam logic [6:0] REG_NOISE_FLOOR_LO = 7'h09;
    localparam logic [6:0] REG_ECHO_SELECT    = 7'h0A;
    localparam logic [6:0] REG_ECHO_DELAY     = 7'h0B;
    localparam logic [6:0] REG_ECHO_POWER_HI  = 7'h0C;
    localparam logic [6:0] REG_ECHO_POWER_LO  = 7'h0D;
    localparam logic [6:0] REG_ECHO_COUNT     = 7'h0E;
    localparam logic [6:0] REG_BIST_FAIL      = 7'h0F;
    localparam logic [6:0] REG_REVISION       = 7'h10;

    // ------------------------------------------------------------------------
    // CONTROL commands
    // ------------------------------------------------------------------------

    localparam logic [15:0] CMD_RX_FLUSH    = 16'h0001;
    localparam logic [15:0] CMD_CORE_FLUSH  = 16'h0002;
    localparam logic [15:0] CMD_BIST_START  = 16'h0004;
    localparam logic [15:0] CMD_BIST_INJECT = 16'h0008;

    // ------------------------------------------------------------------------
    // STATUS bits
    // ------------------------------------------------------------------------

    localparam int ST_TW_READY      = 0;
    localparam int ST_REF_BUSY      = 1;
    localparam int ST_MERGE_PENDING = 2;
    localparam int ST_EST_VALID     = 3;
    localparam int ST_ECHO_CHANGING = 4;
    localparam int ST_BIST_BUSY     = 5;
    localparam int ST_BIST_PASS     = 6;
    localparam int ST_FLUSHING      = 7;

    // ------------------------------------------------------------------------
    // EVENTS bits
    // ------------------------------------------------------------------------

    localparam int EV_REF_DONE    = 0;
    localparam int EV_PRS_MISSED  = 1;
    localparam int EV_RX_OVERFLOW = 2;
    localparam int EV_RX_PROTOCOL = 3;
    localparam int EV_BIST_DONE   = 4;
    localparam int EV_MERGE_DONE  = 5;

    // ------------------------------------------------------------------------
    // Vector files
    // ------------------------------------------------------------------------

    localparam int SYMBOL_LINES  = 4096;
    localparam int CARRIER_LINES = 1 << 18;
    localparam int SETTING_LINES = 256;
    localparam int BINS          = 2048;

    // Expected register lines name echo entries at pseudo-addresses
    localparam int ECHO_PSEUDO_BASE = 8'h40;

    function automatic bit active_bin(input int bin);
        return (bin >= 1 && bin <= 768) || (bin >= 1280 && bin <= 2047);
    endfunction

endpackage
