// ============================================================================
// pallene_core.sv
// Channel estimator core without pads
// ============================================================================

module pallene_core #(
    parameter int ECHO_ENTRIES = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        rx_clk,
    input  logic [11:0] rx_data,
    input  logic        rx_valid,
    input  logic        rx_sym,
    output logic        tx_clk,
    output logic [15:0] tx_data,
    output logic        tx_valid,
    output logic        tx_sym,
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        irq
);

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------

    // resets
    logic        core_rst_n;
    logic        rx_clk_reset;
    logic        rx_rst_n;

    // carrier stream
    logic        car_valid;
    logic        car_ready;
    logic        car_fire;
    logic        car_first;
    logic        car_prs;
    logic        car_lost;
    logic        car_parity;
    logic [10:0] car_bin;
    logic [11:0] car_i;
    logic [11:0] car_q;
    logic        rx_overflow;
    logic        rx_protocol_error;

    // carrier path to transmit port
    logic        out_valid;
    logic        out_ready;
    logic        out_first;
    logic [13:0] out_i;
    logic [13:0] out_q;
    logic [3:0]  out_weight;

    // control
    logic        flush;
    logic        drop;
    logic        tw_start;
    logic        tw_busy;
    logic        tw_done;
    logic        tw_ready;
    logic        capture_enable;
    logic        prs_start;
    logic        prs_done;
    logic        fft_start;
    logic        fft_inverse;
    logic        fft_busy;
    logic        fft_done;
    logic        tap_start;
    logic        tap_load;
    logic        tap_busy;
    logic        tap_done;
    logic [1:0]  t_owner;
    logic        merge_pending;
    logic        merge_start;
    logic        merge_last;
    logic        merge_done;
    logic        est_valid;
    logic        ref_busy;
    logic        prs_missed;
    logic        ref_done;

    // registers
    logic        req_valid;
    logic        req_write;
    logic [6:0]  req_addr;
    logic [15:0] req_wdata;
    logic [15:0] rsp_rdata;
    logic        rx_flush_cmd;
    logic        core_flush_cmd;
    logic        bist_start_cmd;
    logic [15:0] tap_config;
    logic [15:0] floor_min;
    logic [15:0] dd_config;
    logic [4:0]  echo_select;
    logic [7:0]  status;
    logic [5:0]  events;
    logic [31:0] noise_floor;

    // tap tracker to echo list
    logic        bin_valid;
    logic        bin_signal;
    logic [10:0] bin_delay;
    logic [31:0] bin_power;
    logic        echo_valid;
    logic        echo_beyond_guard;
    logic [10:0] echo_delay;
    logic [31:0] echo_power;
    logic [5:0]  echo_count;
    logic        echo_changing;

    // BIST
    logic        bist_go;
    logic        bist_inject;
    logic        bist_busy;
    logic        bist_done;
    logic        bist_pass;
    logic [8:0]  bist_fail;
    logic        bist_en;
    logic        bist_rd_en;
    logic        bist_wr_en;
    logic        bist_tw_en;
    logic        bist_men;
    logic        bist_tw_men;
    logic [9:0]  bist_addr;
    logic        bist_bit;

    // transform bank requests by source
    logic        dd_t0_rd_en;
    logic [9:0]  dd_t0_rd_addr;
    logic        dd_t1_rd_en;
    logic [9:0]  dd_t1_rd_addr;
    logic        pr_t0_wr_en;
    logic [9:0]  pr_t0_wr_addr;
    logic [31:0] pr_t0_wr_data;
    logic        pr_t1_wr_en;
    logic [9:0]  pr_t1_wr_addr;
    logic [31:0] pr_t1_wr_data;
    logic        fft_t0_rd_en;
    logic [9:0]  fft_t0_rd_addr;
    logic        fft_t1_rd_en;
    logic [9:0]  fft_t1_rd_addr;
    logic        fft_t0_wr_en;
    logic [9:0]  fft_t0_wr_addr;
    logic [31:0] fft_t0_wr_data;
    logic        fft_t1_wr_en;
    logic [9:0]  fft_t1_wr_addr;
    logic [31:0] fft_t1_wr_data;
    logic        tap_t0_rd_en;
    logic [9:0]  tap_t0_rd_addr;
    logic        tap_t1_rd_en;
    logic [9:0]  tap_t1_rd_addr;
    logic        tap_t0_wr_en;
    logic [9:0]  tap_t0_wr_addr;
    logic [31:0] tap_t0_wr_data;
    logic        tap_t1_wr_en;
    logic [9:0]  tap_t1_wr_addr;
    logic [31:0] tap_t1_wr_data;
    logic        gen_tw_men;
    logic        gen_tw_wen;
    logic [8:0]  gen_tw_addr;
    logic [31:0] gen_tw_din;
    logic        fft_tw_men;
    logic [8:0]  fft_tw_addr;

    // macro ports
    logic        t0_rd_en;
    logic [9:0]  t0_rd_addr;
    logic [31:0] t0_q;
    logic        t0_wr_en;
    logic [9:0]  t0_wr_addr;
    logic [31:0] t0_wr_data;
    logic        t1_rd_en;
    logic [9:0]  t1_rd_addr;
    logic [31:0] t1_q;
    logic        t1_wr_en;
    logic [9:0]  t1_wr_addr;
    logic [31:0] t1_wr_data;
    logic        tw_men;
    logic        tw_wen;
    logic [8:0]  tw_addr;
    logic [31:0] tw_din;
    logic [31:0] tw_q;
    logic        s0_men;
    logic        s0_wen;
    logic [9:0]  s0_addr;
    logic [63:0] s0_din;
    logic [63:0] s0_q;
    logic        s1_men;
    logic        s1_wen;
    logic [9:0]  s1_addr;
    logic [63:0] s1_din;
    logic [63:0] s1_q;
    logic        e0_men;
    logic        e0_wen;
    logic [9:0]  e0_addr;
    logic [31:0] e0_din;
    logic [31:0] e0_q;
    logic        e1_men;
    logic        e1_wen;
    logic [9:0]  e1_addr;
    logic [31:0] e1_din;
    logic [31:0] e1_q;
    logic        p0_men;
    logic        p0_wen;
    logic [9:0]  p0_addr;
    logic [31:0] p0_din;
    logic [31:0] p0_q;
    logic        p1_men;
    logic        p1_wen;
    logic [9:0]  p1_addr;
    logic [31:0] p1_din;
    logic [31:0] p1_q;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    assign tx_clk = clk;

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    // The receive reset synchronizer takes the same test clock as the
    // receive port's registers, so scan can shift through it.
    clock_mux u_rx_reset_clock_mux (
        .clk_func  (rx_clk),
        .clk_test  (clk),
        .test_mode (test_mode),
        .clk_out   (rx_clk_reset)
    );

    reset_sync u_rx_reset_sync (
        .clk       (rx_clk_reset),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rx_rst_n)
    );

    // ------------------------------------------------------------------------
    // Receive port
    // ------------------------------------------------------------------------

    assign car_fire = car_valid & car_ready;

    rx_port u_rx_port (
        .rx_clk         (rx_clk),
        .rx_rst_n       (rx_rst_n),
        .rx_data        (rx_data),
        .rx_valid       (rx_valid),
        .rx_sym         (rx_sym),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .drop           (drop),
        .car_valid      (car_valid),
        .car_ready      (car_ready),
        .car_first      (car_first),
        .car_prs        (car_prs),
        .car_lost       (car_lost),
        .car_parity     (car_parity),
        .car_bin        (car_bin),
        .car_i          (car_i),
        .car_q          (car_q),
        .overflow       (rx_overflow),
        .protocol_error (rx_protocol_error),
        .test_mode      (test_mode)
    );

    // ------------------------------------------------------------------------
    // Reference path
    // ------------------------------------------------------------------------

    phase_ref u_phase_ref (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .flush          (flush),
        .scan_en        (scan_en),
        .car_fire       (car_fire),
        .car_first      (car_first),
        .car_prs        (car_prs),
        .car_bin        (car_bin),
        .car_i          (car_i),
        .car_q          (car_q),
        .capture_enable (capture_enable),
        .prs_start      (prs_start),
        .prs_done       (prs_done),
        .t0_wr_en       (pr_t0_wr_en),
        .t0_wr_addr     (pr_t0_wr_addr),
        .t0_wr_data     (pr_t0_wr_data),
        .t1_wr_en       (pr_t1_wr_en),
        .t1_wr_addr     (pr_t1_wr_addr),
        .t1_wr_data     (pr_t1_wr_data)
    );

    twiddle_gen u_twiddle_gen (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .start   (tw_start),
        .busy    (tw_busy),
        .done    (tw_done),
        .tw_men  (gen_tw_men),
        .tw_wen  (gen_tw_wen),
        .tw_addr (gen_tw_addr),
        .tw_din  (gen_tw_din)
    );

    fft_engine u_fft_engine (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .flush      (flush),
        .scan_en    (scan_en),
        .start      (fft_start),
        .inverse    (fft_inverse),
        .busy       (fft_busy),
        .done       (fft_done),
        .tw_men     (fft_tw_men),
        .tw_addr    (fft_tw_addr),
        .tw_q       (tw_q),
        .t0_rd_en   (fft_t0_rd_en),
        .t0_rd_addr (fft_t0_rd_addr),
        .t0_q       (t0_q),
        .t1_rd_en   (fft_t1_rd_en),
        .t1_rd_addr (fft_t1_rd_addr),
        .t1_q       (t1_q),
        .t0_wr_en   (fft_t0_wr_en),
        .t0_wr_addr (fft_t0_wr_addr),
        .t0_wr_data (fft_t0_wr_data),
        .t1_wr_en   (fft_t1_wr_en),
        .t1_wr_addr (fft_t1_wr_addr),
        .t1_wr_data (fft_t1_wr_data)
    );

    tap_tracker u_tap_tracker (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .flush       (flush),
        .scan_en     (scan_en),
        .start       (tap_start),
        .load        (tap_load),
        .tap_config  (tap_config),
        .floor_min   (floor_min),
        .busy        (tap_busy),
        .done        (tap_done),
        .noise_floor (noise_floor),
        .t0_rd_en    (tap_t0_rd_en),
        .t0_rd_addr  (tap_t0_rd_addr),
        .t0_q        (t0_q),
        .t1_rd_en    (tap_t1_rd_en),
        .t1_rd_addr  (tap_t1_rd_addr),
        .t1_q        (t1_q),
        .t0_wr_en    (tap_t0_wr_en),
        .t0_wr_addr  (tap_t0_wr_addr),
        .t0_wr_data  (tap_t0_wr_data),
        .t1_wr_en    (tap_t1_wr_en),
        .t1_wr_addr  (tap_t1_wr_addr),
        .t1_wr_data  (tap_t1_wr_data),
        .s0_men      (s0_men),
        .s0_wen      (s0_wen),
        .s0_addr     (s0_addr),
        .s0_din      (s0_din),
        .s0_q        (s0_q),
        .s1_men      (s1_men),
        .s1_wen      (s1_wen),
        .s1_addr     (s1_addr),
        .s1_din      (s1_din),
        .s1_q        (s1_q),
        .bin_valid   (bin_valid),
        .bin_signal  (bin_signal),
        .bin_delay   (bin_delay),
        .bin_power   (bin_power)
    );

    echo_list #(
        .ECHO_ENTRIES (ECHO_ENTRIES)
    ) u_echo_list (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .flush             (flush),
        .scan_en           (scan_en),
        .pass_start        (tap_start),
        .pass_done         (tap_done),
        .bin_valid         (bin_valid),
        .bin_signal        (bin_signal),
        .bin_delay         (bin_delay),
        .bin_power         (bin_power),
        .read_index        (echo_select),
        .read_valid        (echo_valid),
        .read_beyond_guard (echo_beyond_guard),
        .read_delay        (echo_delay),
        .read_power        (echo_power),
        .count             (echo_count),
        .changing          (echo_changing)
    );

    // ------------------------------------------------------------------------
    // Carrier path and transmit port
    // ------------------------------------------------------------------------

    dd_update u_dd_update (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .flush         (flush),
        .scan_en       (scan_en),
        .car_valid     (car_valid),
        .car_ready     (car_ready),
        .car_first     (car_first),
        .car_prs       (car_prs),
        .car_lost      (car_lost),
        .car_parity    (car_parity),
        .car_bin       (car_bin),
        .car_i         (car_i),
        .car_q         (car_q),
        .merge_pending (merge_pending),
        .merge_start   (merge_start),
        .merge_last    (merge_last),
        .merge_done    (merge_done),
        .est_valid     (est_valid),
        .noise_floor   (noise_floor),
        .dd_config     (dd_config),
        .t0_rd_en      (dd_t0_rd_en),
        .t0_rd_addr    (dd_t0_rd_addr),
        .t0_q          (t0_q),
        .t1_rd_en      (dd_t1_rd_en),
        .t1_rd_addr    (dd_t1_rd_addr),
        .t1_q          (t1_q),
        .e0_men        (e0_men),
        .e0_wen        (e0_wen),
        .e0_addr       (e0_addr),
        .e0_din        (e0_din),
        .e0_q          (e0_q),
        .e1_men        (e1_men),
        .e1_wen        (e1_wen),
        .e1_addr       (e1_addr),
        .e1_din        (e1_din),
        .e1_q          (e1_q),
        .p0_men        (p0_men),
        .p0_wen        (p0_wen),
        .p0_addr       (p0_addr),
        .p0_din        (p0_din),
        .p0_q          (p0_q),
        .p1_men        (p1_men),
        .p1_wen        (p1_wen),
        .p1_addr       (p1_addr),
        .p1_din        (p1_din),
        .p1_q          (p1_q),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .out_first     (out_first),
        .out_i         (out_i),
        .out_q         (out_q),
        .out_weight    (out_weight)
    );

    tx_port u_tx_port (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .flush      (flush),
        .scan_en    (scan_en),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_first  (out_first),
        .out_i      (out_i),
        .out_q      (out_q),
        .out_weight (out_weight),
        .tx_data    (tx_data),
        .tx_valid   (tx_valid),
        .tx_sym     (tx_sym)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    spi_port u_spi_port (
        .spi_sck    (spi_sck),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .chip_rst_n (rst_n),
        .test_mode  (test_mode),
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .req_valid  (req_valid),
        .req_write  (req_write),
        .req_addr   (req_addr),
        .req_wdata  (req_wdata),
        .rsp_rdata  (rsp_rdata)
    );

    // STATUS and EVENTS bits as in the register map
    assign status = {
        flush | drop,
        bist_pass,
        bist_busy,
        echo_changing,
        est_valid,
        merge_pending,
        ref_busy,
        tw_ready
    };

    assign events = {
        merge_done,
        bist_done,
        rx_protocol_error,
        rx_overflow,
        prs_missed,
        ref_done
    };

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bist_pass <= 1'b0;
        end else if (bist_done) begin
            bist_pass <= (bist_fail == '0);
        end
    end

    reg_file u_reg_file (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .req_valid         (req_valid),
        .req_write         (req_write),
        .req_addr          (req_addr),
        .req_wdata         (req_wdata),
        .rsp_rdata         (rsp_rdata),
        .rx_flush_cmd      (rx_flush_cmd),
        .core_flush_cmd    (core_flush_cmd),
        .bist_start_cmd    (bist_start_cmd),
        .tap_config        (tap_config),
        .floor_min         (floor_min),
        .dd_config         (dd_config),
        .echo_select       (echo_select),
        .status            (status),
        .events            (events),
        .noise_floor       (noise_floor),
        .echo_valid        (echo_valid),
        .echo_beyond_guard (echo_beyond_guard),
        .echo_delay        (echo_delay),
        .echo_power        (echo_power),
        .echo_count        (echo_count),
        .bist_fail         (bist_fail),
        .irq               (irq)
    );

    // ------------------------------------------------------------------------
    // Core control
    // ------------------------------------------------------------------------

    core_ctrl u_core_ctrl (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .rx_flush_cmd   (rx_flush_cmd),
        .core_flush_cmd (core_flush_cmd),
        .bist_start_cmd (bist_start_cmd),
        .bist_inject_cmd(req_wdata[3]),
        .flush          (flush),
        .drop           (drop),
        .car_fire       (car_fire),
        .car_first      (car_first),
        .car_prs        (car_prs),
        .tw_start       (tw_start),
        .tw_done        (tw_done),
        .tw_ready       (tw_ready),
        .capture_enable (capture_enable),
        .prs_start      (prs_start),
        .prs_done       (prs_done),
        .fft_start      (fft_start),
        .fft_inverse    (fft_inverse),
        .fft_done       (fft_done),
        .tap_start      (tap_start),
        .tap_load       (tap_load),
        .tap_done       (tap_done),
        .t_owner        (t_owner),
        .merge_pending  (merge_pending),
        .merge_start    (merge_start),
        .merge_last     (merge_last),
        .est_valid      (est_valid),
        .bist_go        (bist_go),
        .bist_inject    (bist_inject),
        .bist_done      (bist_done),
        .ref_busy       (ref_busy),
        .prs_missed     (prs_missed),
        .ref_done       (ref_done)
    );

    bank_arbiter u_bank_arbiter (
        .t_owner        (t_owner),
        .tw_ready       (tw_ready),
        .dd_t0_rd_en    (dd_t0_rd_en),
        .dd_t0_rd_addr  (dd_t0_rd_addr),
        .dd_t1_rd_en    (dd_t1_rd_en),
        .dd_t1_rd_addr  (dd_t1_rd_addr),
        .pr_t0_wr_en    (pr_t0_wr_en),
        .pr_t0_wr_addr  (pr_t0_wr_addr),
        .pr_t0_wr_data  (pr_t0_wr_data),
        .pr_t1_wr_en    (pr_t1_wr_en),
        .pr_t1_wr_addr  (pr_t1_wr_addr),
        .pr_t1_wr_data  (pr_t1_wr_data),
        .fft_t0_rd_en   (fft_t0_rd_en),
        .fft_t0_rd_addr (fft_t0_rd_addr),
        .fft_t1_rd_en   (fft_t1_rd_en),
        .fft_t1_rd_addr (fft_t1_rd_addr),
        .fft_t0_wr_en   (fft_t0_wr_en),
        .fft_t0_wr_addr (fft_t0_wr_addr),
        .fft_t0_wr_data (fft_t0_wr_data),
        .fft_t1_wr_en   (fft_t1_wr_en),
        .fft_t1_wr_addr (fft_t1_wr_addr),
        .fft_t1_wr_data (fft_t1_wr_data),
        .tap_t0_rd_en   (tap_t0_rd_en),
        .tap_t0_rd_addr (tap_t0_rd_addr),
        .tap_t1_rd_en   (tap_t1_rd_en),
        .tap_t1_rd_addr (tap_t1_rd_addr),
        .tap_t0_wr_en   (tap_t0_wr_en),
        .tap_t0_wr_addr (tap_t0_wr_addr),
        .tap_t0_wr_data (tap_t0_wr_data),
        .tap_t1_wr_en   (tap_t1_wr_en),
        .tap_t1_wr_addr (tap_t1_wr_addr),
        .tap_t1_wr_data (tap_t1_wr_data),
        .gen_tw_men     (gen_tw_men),
        .gen_tw_wen     (gen_tw_wen),
        .gen_tw_addr    (gen_tw_addr),
        .gen_tw_din     (gen_tw_din),
        .fft_tw_men     (fft_tw_men),
        .fft_tw_addr    (fft_tw_addr),
        .t0_rd_en       (t0_rd_en),
        .t0_rd_addr     (t0_rd_addr),
        .t1_rd_en       (t1_rd_en),
        .t1_rd_addr     (t1_rd_addr),
        .t0_wr_en       (t0_wr_en),
        .t0_wr_addr     (t0_wr_addr),
        .t0_wr_data     (t0_wr_data),
        .t1_wr_en       (t1_wr_en),
        .t1_wr_addr     (t1_wr_addr),
        .t1_wr_data     (t1_wr_data),
        .tw_men         (tw_men),
        .tw_wen         (tw_wen),
        .tw_addr        (tw_addr),
        .tw_din         (tw_din)
    );

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------

    mbist u_mbist (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .start      (bist_go),
        .inject     (bist_inject),
        .busy       (bist_busy),
        .done       (bist_done),
        .fail       (bist_fail),
        .bist_en    (bist_en),
        .bist_rd_en (bist_rd_en),
        .bist_wr_en (bist_wr_en),
        .bist_tw_en (bist_tw_en),
        .bist_addr  (bist_addr),
        .bist_bit   (bist_bit),
        .t0_q       (t0_q),
        .t1_q       (t1_q),
        .tw_q       (tw_q),
        .s0_q       (s0_q),
        .s1_q       (s1_q),
        .e0_q       (e0_q),
        .e1_q       (e1_q),
        .p0_q       (p0_q),
        .p1_q       (p1_q)
    );

    assign bist_men    = bist_rd_en | bist_wr_en;
    assign bist_tw_men = bist_men & bist_tw_en;

    // ------------------------------------------------------------------------
    // Transform banks
    // ------------------------------------------------------------------------

    sram_2p #(
        .WORDS (1024),
        .BITS  (32)
    ) u_tbank0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .rd_en      (t0_rd_en),
        .rd_addr    (t0_rd_addr),
        .q          (t0_q),
        .wr_en      (t0_wr_en),
        .wr_addr    (t0_wr_addr),
        .wr_data    (t0_wr_data),
        .bist_en    (bist_en),
        .bist_rd_en (bist_rd_en),
        .bist_wr_en (bist_wr_en),
        .bist_addr  (bist_addr),
        .bist_din   ({32{bist_bit}})
    );

    sram_2p #(
        .WORDS (1024),
        .BITS  (32)
    ) u_tbank1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .rd_en      (t1_rd_en),
        .rd_addr    (t1_rd_addr),
        .q          (t1_q),
        .wr_en      (t1_wr_en),
        .wr_addr    (t1_wr_addr),
        .wr_data    (t1_wr_data),
        .bist_en    (bist_en),
        .bist_rd_en (bist_rd_en),
        .bist_wr_en (bist_wr_en),
        .bist_addr  (bist_addr),
        .bist_din   ({32{bist_bit}})
    );

    // ------------------------------------------------------------------------
    // Twiddle table
    // ------------------------------------------------------------------------

    sram_1p #(
        .WORDS (512),
        .BITS  (32)
    ) u_twiddle (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .men       (tw_men),
        .wen       (tw_wen),
        .addr      (tw_addr),
        .din       (tw_din),
        .q         (tw_q),
        .bist_en   (bist_en),
        .bist_men  (bist_tw_men),
        .bist_wen  (bist_wr_en),
        .bist_addr (bist_addr[8:0]),
        .bist_din  ({32{bist_bit}})
    );

    // ------------------------------------------------------------------------
    // Tap state banks
    // ------------------------------------------------------------------------

    sram_1p #(
        .WORDS (1024),
        .BITS  (64)
    ) u_tap0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .men       (s0_men),
        .wen       (s0_wen),
        .addr      (s0_addr),
        .din       (s0_din),
        .q         (s0_q),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wr_en),
        .bist_addr (bist_addr),
        .bist_din  ({64{bist_bit}})
    );

    sram_1p #(
        .WORDS (1024),
        .BITS  (64)
    ) u_tap1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .men       (s1_men),
        .wen       (s1_wen),
        .addr      (s1_addr),
        .din       (s1_din),
        .q         (s1_q),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wr_en),
        .bist_addr (bist_addr),
        .bist_din  ({64{bist_bit}})
    );

    // ------------------------------------------------------------------------
    // Estimate and previous-carrier banks
    // ------------------------------------------------------------------------

    sram_1p #(
        .WORDS (1024),
        .BITS  (32)
    ) u_est0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .men       (e0_men),
        .wen       (e0_wen),
        .addr      (e0_addr),
        .din       (e0_din),
        .q         (e0_q),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wr_en),
        .bist_addr (bist_addr),
        .bist_din  ({32{bist_bit}})
    );

    sram_1p #(
        .WORDS (1024),
        .BITS  (32)
    ) u_est1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .men       (e1_men),
        .wen       (e1_wen),
        .addr      (e1_addr),
        .din       (e1_din),
        .q         (e1_q),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wr_en),
        .bist_addr (bist_addr),
        .bist_din  ({32{bist_bit}})
    );

    sram_1p #(
        .WORDS (1024),
        .BITS  (32)
    ) u_prev0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .men       (p0_men),
        .wen       (p0_wen),
        .addr      (p0_addr),
        .din       (p0_din),
        .q         (p0_q),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wr_en),
        .bist_addr (bist_addr),
        .bist_din  ({32{bist_bit}})
    );

    sram_1p #(
        .WORDS (1024),
        .BITS  (32)
    ) u_prev1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .men       (p1_men),
        .wen       (p1_wen),
        .addr      (p1_addr),
        .din       (p1_din),
        .q         (p1_q),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wr_en),
        .bist_addr (bist_addr),
        .bist_din  ({32{bist_bit}})
    );

endmodule
