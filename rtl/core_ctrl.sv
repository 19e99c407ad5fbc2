// ============================================================================
// core_ctrl.sv
// Reference path schedule, flushes and BIST sequence
// ============================================================================

module core_ctrl #(
    parameter int FLUSH_CYCLES = 16,
    parameter int CUT_CYCLES   = 8
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       rx_flush_cmd,
    input  logic       core_flush_cmd,
    input  logic       bist_start_cmd,
    input  logic       bist_inject_cmd,
    output logic       flush,
    output logic       drop,
    input  logic       car_fire,
    input  logic       car_first,
    input  logic       car_prs,
    output logic       tw_start,
    input  logic       tw_done,
    output logic       tw_ready,
    output logic       capture_enable,
    input  logic       prs_start,
    input  logic       prs_done,
    output logic       fft_start,
    output logic       fft_inverse,
    input  logic       fft_done,
    output logic       tap_start,
    output logic       tap_load,
    input  logic       tap_done,
    output logic [1:0] t_owner,
    output logic       merge_pending,
    input  logic       merge_start,
    input  logic       merge_last,
    output logic       est_valid,
    output logic       bist_go,
    output logic       bist_inject,
    input  logic       bist_done,
    output logic       ref_busy,
    output logic       prs_missed,
    output logic       ref_done
);

    // ------------------------------------------------------------------------
    // States
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        RUN,
        HOLD,
        BIST_WAIT,
        BIST_RUN
    } mode_t;

    typedef enum logic [2:0] {
        REF_IDLE,
        REF_CAPTURE,
        REF_TWIDDLE,
        REF_IFFT,
        REF_TAP,
        REF_FFT
    } ref_t;

    localparam logic [1:0] OWNER_IDLE = 2'd0;
    localparam logic [1:0] OWNER_FFT  = 2'd1;
    localparam logic [1:0] OWNER_TAP  = 2'd2;

    localparam int COUNT_BITS = $clog2(FLUSH_CYCLES + 1);
    localparam int CUT_BITS   = $clog2(CUT_CYCLES + 1);

    localparam logic [COUNT_BITS-1:0] HOLD_LOAD = COUNT_BITS'(FLUSH_CYCLES - 1);
    localparam logic [COUNT_BITS-1:0] DROP_LOAD = COUNT_BITS'(FLUSH_CYCLES);
    localparam logic [CUT_BITS-1:0]   CUT_LOAD  = CUT_BITS'(CUT_CYCLES);

    mode_t                 mode;
    mode_t                 mode_next;
    ref_t                  ref_state;
    ref_t                  ref_next;
    logic [COUNT_BITS-1:0] hold_count;
    logic [COUNT_BITS-1:0] drop_count;
    logic [CUT_BITS-1:0]   cut_count;
    logic                  bist_request;
    logic                  release_now;
    logic                  hold_restart;
    logic                  prs_first;
    logic                  symbol_first;
    logic                  cut_start;
    logic                  cut_expired;
    logic                  ref_finish;
    logic                  tw_request;
    logic                  tw_running;
    logic                  counting;
    logic                  gclk;

    assign prs_first    = car_fire & car_first & car_prs;
    assign symbol_first = car_fire & car_first;

    // ------------------------------------------------------------------------
    // Flush and BIST sequence
    // ------------------------------------------------------------------------

    assign hold_restart = (core_flush_cmd | bist_start_cmd) & (mode == RUN || mode == HOLD);

    always_comb begin
        mode_next   = mode;
        release_now = 1'b0;
        case (mode)
            RUN: begin
                if (hold_restart) begin
                    mode_next = HOLD;
                end
            end
            HOLD: begin
                if (!hold_restart && hold_count == '0) begin
                    if (bist_request) begin
                        mode_next = BIST_WAIT;
                    end else begin
                        mode_next   = RUN;
                        release_now = 1'b1;
                    end
                end
            end
            // The twiddle generator has no flush, so a running table
            // computation is left to finish before BIST takes the macros.
            BIST_WAIT: begin
                if (!tw_running) begin
                    mode_next = BIST_RUN;
                end
            end
            BIST_RUN: begin
                if (bist_done) begin
                    mode_next   = RUN;
                    release_now = 1'b1;
                end
            end
            default: begin
                mode_next = RUN;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode         <= RUN;
            flush        <= 1'b0;
            drop         <= 1'b0;
            bist_request <= 1'b0;
            bist_go      <= 1'b0;
        end else begin
            mode    <= mode_next;
            flush   <= (mode_next != RUN);
            drop    <= (mode_next != RUN) || rx_flush_cmd || (drop_count > 'd1);
            bist_go <= (mode == BIST_WAIT) && (mode_next == BIST_RUN);
            if (bist_start_cmd && hold_restart) begin
                bist_request <= 1'b1;
            end else if (mode == BIST_WAIT) begin
                bist_request <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Counters, gated while idle
    // ------------------------------------------------------------------------

    assign cut_start   = (ref_state == REF_CAPTURE) && symbol_first && cut_count == '0;
    assign cut_expired = (cut_count == CUT_BITS'(1));
    assign counting    = hold_restart || rx_flush_cmd || cut_start || (mode == HOLD)
                      || (drop_count != '0) || (cut_count != '0);

    clock_gate u_gate (
        .clk     (clk),
        .enable  (counting),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // A flush holds the receive port for FLUSH_CYCLES, long enough for the
    // drop level to reach rx_clk and the last write pointer to come back.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            hold_count  <= '0;
            drop_count  <= '0;
            cut_count   <= '0;
            bist_inject <= 1'b0;
        end else begin
            // BIST_INJECT is taken from the CONTROL write still held in the
            // cycle in which a BIST_START is accepted, and kept until the
            // next accepted one. An accepted start restarts the hold, so
            // the gated clock runs in that cycle.
            if (bist_start_cmd && hold_restart) begin
                bist_inject <= bist_inject_cmd;
            end

            if (hold_restart) begin
                hold_count <= HOLD_LOAD;
            end else if (mode == HOLD && hold_count != '0) begin
                hold_count <= hold_count - 'd1;
            end

            if (rx_flush_cmd) begin
                drop_count <= DROP_LOAD;
            end else if (drop_count != '0) begin
                drop_count <= drop_count - 'd1;
            end

            if (ref_state != REF_CAPTURE || prs_done) begin
                cut_count <= '0;
            end else if (cut_start) begin
                cut_count <= CUT_LOAD;
            end else if (cut_count != '0) begin
                cut_count <= cut_count - 'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Twiddle table
    // ------------------------------------------------------------------------

    // A release asks for a new table. A computation already running when
    // the flush ends completes the table, so it is not restarted.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tw_request <= 1'b1;
            tw_running <= 1'b0;
            tw_ready   <= 1'b0;
            tw_start   <= 1'b0;
        end else begin
            tw_start <= 1'b0;
            if (release_now) begin
                tw_request <= 1'b1;
            end else if (mode == RUN && tw_request && !tw_running) begin
                tw_request <= 1'b0;
                tw_start   <= 1'b1;
            end else if (mode == RUN && tw_done) begin
                tw_request <= 1'b0;
            end

            if (mode == RUN && tw_request && !tw_running && !release_now) begin
                tw_running <= 1'b1;
            end else if (tw_done) begin
                tw_running <= 1'b0;
            end

            if (mode_next != RUN || mode != RUN) begin
                tw_ready <= 1'b0;
            end else if (tw_done) begin
                tw_ready <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reference path
    // ------------------------------------------------------------------------

    always_comb begin
        ref_next = ref_state;
        case (ref_state)
            REF_IDLE: begin
                if (prs_start) begin
                    ref_next = REF_CAPTURE;
                end
            end
            // A captured symbol cut short never reports prs_done, so the
            // capture is abandoned CUT_CYCLES after the next symbol starts.
            REF_CAPTURE: begin
                if (prs_done) begin
                    ref_next = tw_ready ? REF_IFFT : REF_TWIDDLE;
                end else if (cut_expired) begin
                    ref_next = REF_IDLE;
                end
            end
            REF_TWIDDLE: begin
                if (tw_ready) begin
                    ref_next = REF_IFFT;
                end
            end
            REF_IFFT: begin
                if (fft_done) begin
                    ref_next = REF_TAP;
                end
            end
            REF_TAP: begin
                if (tap_done) begin
                    ref_next = REF_FFT;
                end
            end
            REF_FFT: begin
                if (fft_done) begin
                    ref_next = REF_IDLE;
                end
            end
            default: begin
                ref_next = REF_IDLE;
            end
        endcase
        if (mode_next != RUN) begin
            ref_next = REF_IDLE;
        end
    end

    assign ref_finish = (ref_state == REF_FFT) && fft_done && (mode_next == RUN);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_state   <= REF_IDLE;
            t_owner     <= OWNER_IDLE;
            fft_start   <= 1'b0;
            fft_inverse <= 1'b0;
            tap_start   <= 1'b0;
            ref_done    <= 1'b0;
            prs_missed  <= 1'b0;
        end else begin
            ref_state   <= ref_next;
            fft_start   <= (ref_next == REF_IFFT && ref_state != REF_IFFT)
                        || (ref_next == REF_FFT && ref_state != REF_FFT);
            fft_inverse <= (ref_next == REF_IFFT);
            tap_start   <= (ref_next == REF_TAP) && (ref_state != REF_TAP);
            ref_done    <= ref_finish;
            prs_missed  <= prs_first && (ref_state != REF_IDLE);
            case (ref_next)
                REF_IFFT: t_owner <= OWNER_FFT;
                REF_FFT:  t_owner <= OWNER_FFT;
                REF_TAP:  t_owner <= OWNER_TAP;
                default:  t_owner <= OWNER_IDLE;
            endcase
        end
    end

    assign ref_busy       = (ref_state != REF_IDLE);
    assign capture_enable = (ref_state == REF_IDLE) && !flush;

    // ------------------------------------------------------------------------
    // Filter load, merge and estimate state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_load      <= 1'b1;
            merge_pending <= 1'b0;
            est_valid     <= 1'b0;
        end else begin
            if (mode_next != RUN) begin
                tap_load <= 1'b1;
            end else if (ref_state == REF_TAP && tap_done) begin
                tap_load <= 1'b0;
            end

            // A reference symbol's bin 0 leaves no merge pending, even a
            // result finished in the same cycle. The flag falls with the
            // merge symbol's last bin, so a bin 0 accepted in the next cycle
            // finds the result merged.
            if (mode_next != RUN || prs_first) begin
                merge_pending <= 1'b0;
            end else if (ref_finish) begin
                merge_pending <= 1'b1;
            end else if (merge_last) begin
                merge_pending <= 1'b0;
            end

            if (mode_next != RUN) begin
                est_valid <= 1'b0;
            end else if (merge_last) begin
                est_valid <= 1'b1;
            end
        end
    end

endmodule
