// ============================================================================
// spi_port.sv
// SPI register port with request handshake
// ============================================================================

module spi_port (
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        chip_rst_n,
    input  logic        test_mode,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    output logic        req_valid,
    output logic        req_write,
    output logic [6:0]  req_addr,
    output logic [15:0] req_wdata,
    input  logic [15:0] rsp_rdata
);

    logic        sck;
    logic        frame_rst_n;
    logic        req_toggle;
    logic        held_write;
    logic [6:0]  held_addr;
    logic [15:0] held_wdata;
    logic        ack_toggle;
    logic [15:0] rdata_hold;
    logic        req_seen;
    logic        req_last;
    logic        new_req;
    logic        respond;
    logic        gclk;

    // ------------------------------------------------------------------------
    // Frame clock and reset
    // ------------------------------------------------------------------------

    clock_mux u_sck_mux (
        .clk_func  (spi_sck),
        .clk_test  (clk),
        .test_mode (test_mode),
        .clk_out   (sck)
    );

    // Chip select high holds the frame logic in reset. Scan bypasses it so
    // that rst_n alone controls the frame registers in test mode.
    assign frame_rst_n = test_mode ? chip_rst_n : (chip_rst_n & ~spi_cs_n);

    spi_frame u_frame (
        .sck         (sck),
        .frame_rst_n (frame_rst_n),
        .chip_rst_n  (chip_rst_n),
        .mosi        (spi_mosi),
        .miso        (spi_miso),
        .req_toggle  (req_toggle),
        .held_write  (held_write),
        .held_addr   (held_addr),
        .held_wdata  (held_wdata),
        .ack_toggle  (ack_toggle),
        .rdata_hold  (rdata_hold)
    );

    // ------------------------------------------------------------------------
    // Request into the core domain
    // ------------------------------------------------------------------------

    sync_2ff u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_toggle),
        .q     (req_seen)
    );

    assign new_req = req_seen ^ req_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_last   <= 1'b0;
            req_valid  <= 1'b0;
            respond    <= 1'b0;
            ack_toggle <= 1'b0;
        end else begin
            req_last  <= req_seen;
            req_valid <= new_req;
            respond   <= req_valid;
            if (respond) begin
                ack_toggle <= req_last;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request fields and response, gated
    // ------------------------------------------------------------------------

    clock_gate u_gate (
        .clk     (clk),
        .enable  (new_req | respond),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // Held fields change on the spi_sck edge that flips the toggle. They
    // are taken here two clk cycles after the synchronizer's first stage
    // takes the toggle, and their crossing is bound at 10 ns.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            req_write  <= 1'b0;
            req_addr   <= '0;
            req_wdata  <= '0;
            rdata_hold <= '0;
        end else begin
            if (new_req) begin
                req_write <= held_write;
                req_addr  <= held_addr;
                req_wdata <= held_wdata;
            end
            if (respond) begin
                rdata_hold <= rsp_rdata;
            end
        end
    end

endmodule
