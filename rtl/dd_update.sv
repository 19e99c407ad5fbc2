// ============================================================================
// dd_update.sv
// Decision-directed carrier estimate update and weights
// ============================================================================

module dd_update #(
    parameter int MERGE_EDGE     = 8,
    parameter int MERGE_DC_EDGE  = 2,
    parameter int FLOOR_FRACTION = 8,
    parameter int QUEUE_DEPTH    = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic        scan_en,
    input  logic        car_valid,
    output logic        car_ready,
    input  logic        car_first,
    input  logic        car_prs,
    input  logic        car_lost,
    input  logic        car_parity,
    input  logic [10:0] car_bin,
    input  logic [11:0] car_i,
    input  logic [11:0] car_q,
    input  logic        merge_pending,
    output logic        merge_start,
    output logic        merge_last,
    output logic        merge_done,
    input  logic        est_valid,
    input  logic [31:0] noise_floor,
    input  logic [15:0] dd_config,
    output logic        t0_rd_en,
    output logic [9:0]  t0_rd_addr,
    input  logic [31:0] t0_q,
    output logic        t1_rd_en,
    output logic [9:0]  t1_rd_addr,
    input  logic [31:0] t1_q,
    output logic        e0_men,
    output logic        e0_wen,
    output logic [9:0]  e0_addr,
    output logic [31:0] e0_din,
    input  logic [31:0] e0_q,
    output logic        e1_men,
    output logic        e1_wen,
    output logic [9:0]  e1_addr,
    output logic [31:0] e1_din,
    input  logic [31:0] e1_q,
    output logic        p0_men,
    output logic        p0_wen,
    output logic [9:0]  p0_addr,
    output logic [31:0] p0_din,
    input  logic [31:0] p0_q,
    output logic        p1_men,
    output logic        p1_wen,
    output logic [9:0]  p1_addr,
    output logic [31:0] p1_din,
    input  logic [31:0] p1_q,
    output logic        out_valid,
    input  logic        out_ready,
    output logic        out_first,
    output logic [13:0] out_i,
    output logic [13:0] out_q,
    output logic [3:0]  out_weight
);

    localparam int HALF_BAND   = 768;
    localparam int LOWER_BAND  = 1280;
    localparam int LAST_BIN    = 2047;
    localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

    // ========================================================================
    // Clock gate
    // ========================================================================

    logic gclk;
    logic busy;
    logic [8:1] valid;

    assign busy = car_valid | (|valid);

    clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (busy),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // ========================================================================
    // Acceptance and symbol bookkeeping
    // ========================================================================

    logic              car_fire;
    logic              wait_write;
    logic              read_go;
    logic              pop;
    logic [CREDIT_BITS-1:0] credits;

    logic              symbol_open;
    logic [11:0]       current_end;
    logic [11:0]       previous_end;
    logic [11:0]       load_limit;
    logic              merged;

    logic              symbol_prs;
    logic              symbol_contiguous;
    logic              symbol_parity;
    logic [2:0]        symbol_mu;
    logic              symbol_valid;
    logic              symbol_merge;
    logic              symbol_sent;
    logic signed [6:0] symbol_floor_exponent;
    logic [5:0]        symbol_floor_mantissa;

    logic              word_open;
    logic              bin_active;
    logic              bin_keeps_estimate;
    logic              take_carrier;
    logic [11:0]       bin_end;

    logic [31:0]       floor_effective;
    logic [4:0]        floor_position;
    logic [5:0]        floor_mantissa;

    assign car_ready = ~flush & ~(valid[1] & wait_write) & (credits != CREDIT_BITS'(QUEUE_DEPTH));
    assign car_fire  = car_valid & car_ready;
    assign merge_last = car_fire & symbol_open & ~car_first & symbol_merge & (car_bin == 11'(LAST_BIN));
    assign word_open = symbol_open | car_first;
    assign bin_end   = {1'b0, car_bin} + 12'd1;

    assign bin_active = ((car_bin != 11'd0) & (car_bin <= 11'(HALF_BAND)))
                      | (car_bin >= 11'(LOWER_BAND));

    assign bin_keeps_estimate = ((car_bin > 11'(HALF_BAND - MERGE_EDGE)) & (car_bin <= 11'(HALF_BAND)))
                              | ((car_bin >= 11'(LOWER_BAND)) & (car_bin < 11'(LOWER_BAND + MERGE_EDGE)))
                              | ((car_bin != 11'd0) & (car_bin <= 11'(MERGE_DC_EDGE)))
                              | (car_bin >= 11'(LAST_BIN + 1 - MERGE_DC_EDGE));

    assign take_carrier = car_fire & symbol_open & bin_active;

    // noise floor terms, sampled with the first word
    assign floor_effective = (noise_floor == 32'd0) ? 32'd1 : noise_floor;

    dd_log_terms #(
        .WIDTH (32)
    ) u_floor_terms (
        .value    (floor_effective),
        .position (floor_position),
        .mantissa (floor_mantissa)
    );

    // symbol state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_open  <= 1'b0;
            current_end  <= '0;
            previous_end <= '0;
            load_limit   <= '0;
            merged       <= 1'b0;
            merge_start  <= 1'b0;
            merge_done   <= 1'b0;
        end else if (flush) begin
            symbol_open  <= 1'b0;
            current_end  <= '0;
            previous_end <= '0;
            load_limit   <= '0;
            merged       <= 1'b0;
            merge_start  <= 1'b0;
            merge_done   <= 1'b0;
        end else begin
            merge_start <= car_fire & car_first & merge_pending & ~car_prs;
            merge_done  <= merge_last;
            if (car_fire & car_first) begin
                symbol_open  <= 1'b1;
                previous_end <= current_end;
            end
            if (car_fire & word_open) begin
                current_end <= bin_end;
            end
            if (car_fire & word_open & (car_first ? car_prs : symbol_prs) & (bin_end > load_limit)) begin
                load_limit <= bin_end;
            end
            if (merge_last) begin
                merged <= 1'b1;
            end
        end
    end

    // symbol settings
    always_ff @(posedge gclk) begin
        if (car_fire & car_first) begin
            symbol_prs            <= car_prs;
            symbol_contiguous     <= ~car_lost;
            symbol_parity         <= car_parity;
            symbol_mu             <= dd_config[2:0];
            symbol_valid          <= est_valid | merged;
            symbol_merge          <= merge_pending & ~car_prs;
            symbol_floor_exponent <= 7'(7 + FLOOR_FRACTION) - $signed({2'b00, floor_position});
            symbol_floor_mantissa <= floor_mantissa;
        end
        if (car_fire & car_first) begin
            symbol_sent <= 1'b0;
        end else if (take_carrier) begin
            symbol_sent <= 1'b1;
        end
    end

    // output credits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= '0;
        end else if (flush) begin
            credits <= '0;
        end else begin
            credits <= credits + CREDIT_BITS'(take_carrier) - CREDIT_BITS'(pop);
        end
    end

    // ========================================================================
    // Stage 1: bank requests
    // ========================================================================

    logic [10:0]       s1_bin;
    logic signed [11:0] s1_r_real;
    logic signed [11:0] s1_r_imag;
    logic              s1_prs;
    logic              s1_parity;
    logic [2:0]        s1_mu;
    logic              s1_transform;
    logic              s1_decide;
    logic              s1_load;
    logic              s1_send;
    logic              s1_first;
    logic signed [6:0] s1_floor_exponent;
    logic [5:0]        s1_floor_mantissa;

    logic              carrier_transform;
    logic              carrier_h_valid;

    assign carrier_transform = symbol_merge & ~bin_keeps_estimate;
    assign carrier_h_valid   = carrier_transform | ({1'b0, car_bin} < load_limit);

    always_ff @(posedge gclk) begin
        if (take_carrier) begin
            s1_bin            <= car_bin;
            s1_r_real         <= car_i;
            s1_r_imag         <= car_q;
            s1_prs            <= symbol_prs;
            s1_parity         <= symbol_parity;
            s1_mu             <= symbol_mu;
            s1_transform      <= carrier_transform;
            s1_decide         <= ~symbol_prs & symbol_contiguous & ({1'b0, car_bin} < previous_end) & carrier_h_valid;
            s1_load           <= symbol_prs & ({1'b0, car_bin} >= load_limit);
            s1_send           <= symbol_valid;
            s1_first          <= ~symbol_sent;
            s1_floor_exponent <= symbol_floor_exponent;
            s1_floor_mantissa <= symbol_floor_mantissa;
        end
    end

    // write-back of stage 6 has priority over the read of stage 1
    logic [10:0] s2_bin;
    logic [10:0] s3_bin;
    logic [10:0] s4_bin;
    logic [10:0] s5_bin;
    logic [10:0] s6_bin;
    logic        same_bin;

    assign wait_write = (valid[6] & (s6_bin[0] == s1_bin[0])) | same_bin;

    // a symbol shorter than the pipeline can meet its own bins again in the next symbol
    assign same_bin = (valid[2] & (s2_bin == s1_bin))
                    | (valid[3] & (s3_bin == s1_bin))
                    | (valid[4] & (s4_bin == s1_bin))
                    | (valid[5] & (s5_bin == s1_bin));
    assign read_go    = valid[1] & ~wait_write & ~flush;

    // carrier mantissas and phase reference
    logic signed [5:0] r_mantissa_real;
    logic signed [5:0] r_mantissa_imag;
    logic [3:0]        r_shift;
    logic [1:0]        prs_phase;

    dd_normalize #(
        .WIDTH (12)
    ) u_carrier_normalize (
        .real_in  (s1_r_real),
        .imag_in  (s1_r_imag),
        .real_out (r_mantissa_real),
        .imag_out (r_mantissa_imag),
        .shift    (r_shift)
    );

    prs_table u_prs_table (
        .bin   (s1_bin),
        .phase (prs_phase)
    );

    // ========================================================================
    // Stage 2: rotated carrier
    // ========================================================================

    logic signed [11:0] s2_r_real;
    logic signed [11:0] s2_r_imag;
    logic signed [5:0]  s2_n_real;
    logic signed [5:0]  s2_n_imag;
    logic signed [6:0]  s2_c_real;
    logic signed [6:0]  s2_c_imag;
    logic [2:0]         s2_k_prs;
    logic               s2_prs;
    logic               s2_parity;
    logic [2:0]         s2_mu;
    logic               s2_transform;
    logic               s2_decide;
    logic               s2_load;
    logic               s2_send;
    logic               s2_first;
    logic signed [6:0]  s2_floor_exponent;
    logic [5:0]         s2_floor_mantissa;

    always_ff @(posedge gclk) begin
        s2_bin            <= s1_bin;
        s2_r_real         <= s1_r_real;
        s2_r_imag         <= s1_r_imag;
        s2_n_real         <= r_mantissa_real;
        s2_n_imag         <= r_mantissa_imag;
        s2_k_prs          <= {prs_phase, 1'b0};
        s2_prs            <= s1_prs;
        s2_parity         <= s1_parity;
        s2_mu             <= s1_mu;
        s2_transform      <= s1_transform;
        s2_decide         <= s1_decide;
        s2_load           <= s1_load;
        s2_send           <= s1_send;
        s2_first          <= s1_first;
        s2_floor_exponent <= s1_floor_exponent;
        s2_floor_mantissa <= s1_floor_mantissa;
    end

    // odd symbols compare against the carrier, even ones against it turned by -45 degrees
    always_ff @(posedge gclk) begin
        if (s1_parity) begin
            s2_c_real <= 7'(r_mantissa_real);
            s2_c_imag <= 7'(r_mantissa_imag);
        end else begin
            s2_c_real <= 7'(r_mantissa_real) + 7'(r_mantissa_imag);
            s2_c_imag <= 7'(r_mantissa_imag) - 7'(r_mantissa_real);
        end
    end

    // de-rotation base: 8 r for even phase indices, 8 r exp(-j pi/4) for odd ones
    logic signed [15:0] v_real;
    logic signed [15:0] v_imag;

    dd_rotate u_rotate (
        .r_real (s2_r_real),
        .r_imag (s2_r_imag),
        .v_real (v_real),
        .v_imag (v_imag)
    );

    // ========================================================================
    // Stage 3: bank read data
    // ========================================================================

    logic signed [5:0]  s3_n_real;
    logic signed [5:0]  s3_n_imag;
    logic signed [6:0]  s3_c_real;
    logic signed [6:0]  s3_c_imag;
    logic signed [15:0] s3_w_real;
    logic signed [15:0] s3_w_imag;
    logic [2:0]         s3_k_prs;
    logic [3:0]         s3_select;
    logic               s3_previous_bank;
    logic               s3_prs;
    logic               s3_parity;
    logic [2:0]         s3_mu;
    logic               s3_decide;
    logic               s3_load;
    logic               s3_send;
    logic               s3_first;
    logic signed [6:0]  s3_floor_exponent;
    logic [5:0]         s3_floor_mantissa;

    always_ff @(posedge gclk) begin
        s3_bin            <= s2_bin;
        s3_n_real         <= s2_n_real;
        s3_n_imag         <= s2_n_imag;
        s3_c_real         <= s2_c_real;
        s3_c_imag         <= s2_c_imag;
        s3_k_prs          <= s2_k_prs;
        s3_select         <= {s2_transform & (^s2_bin), s2_transform & ~(^s2_bin),
                              ~s2_transform & s2_bin[0], ~s2_transform & ~s2_bin[0]};
        s3_previous_bank  <= s2_bin[0];
        s3_prs            <= s2_prs;
        s3_parity         <= s2_parity;
        s3_mu             <= s2_mu;
        s3_decide         <= s2_decide;
        s3_load           <= s2_load;
        s3_send           <= s2_send;
        s3_first          <= s2_first;
        s3_floor_exponent <= s2_floor_exponent;
        s3_floor_mantissa <= s2_floor_mantissa;
    end

    always_ff @(posedge gclk) begin
        if (~s2_prs & s2_parity) begin
            s3_w_real <= v_real;
            s3_w_imag <= v_imag;
        end else begin
            s3_w_real <= {s2_r_real[11], s2_r_real, 3'b000};
            s3_w_imag <= {s2_r_imag[11], s2_r_imag, 3'b000};
        end
    end

    // bank selection after the capture registers, one-hot from stage 2 to keep the select fanout off the path
    logic [31:0]       estimate_word;
    logic [31:0]       previous_word;
    logic signed [5:0] h_mantissa_real;
    logic signed [5:0] h_mantissa_imag;
    logic [3:0]        h_shift;
    logic [1:0]        differential_quadrant;

    assign previous_word = s3_previous_bank ? p1_q : p0_q;
    assign estimate_word = ({32{s3_select[0]}} & e0_q)
                         | ({32{s3_select[1]}} & e1_q)
                         | ({32{s3_select[2]}} & t0_q)
                         | ({32{s3_select[3]}} & t1_q);

    dd_quadrant #(
        .A_WIDTH (6),
        .B_WIDTH (6)
    ) u_differential (
        .a_real   (s3_n_real),
        .a_imag   (s3_n_imag),
        .b_real   (previous_word[31:26]),
        .b_imag   (previous_word[25:20]),
        .quadrant (differential_quadrant)
    );

    dd_normalize #(
        .WIDTH (16)
    ) u_estimate_normalize (
        .real_in  (estimate_word[31:16]),
        .imag_in  (estimate_word[15:0]),
        .real_out (h_mantissa_real),
        .imag_out (h_mantissa_imag),
        .shift    (h_shift)
    );

    // ========================================================================
    // Stage 4: decision
    // ========================================================================

    logic signed [15:0] s4_h_real;
    logic signed [15:0] s4_h_imag;
    logic signed [5:0]  s4_e_real;
    logic signed [5:0]  s4_e_imag;
    logic [1:0]         s4_d_quadrant;
    logic [2:0]         s4_k_previous;
    logic signed [5:0]  s4_n_real;
    logic signed [5:0]  s4_n_imag;
    logic signed [6:0]  s4_c_real;
    logic signed [6:0]  s4_c_imag;
    logic signed [15:0] s4_w_real;
    logic signed [15:0] s4_w_imag;
    logic [2:0]         s4_k_prs;
    logic               s4_prs;
    logic               s4_parity;
    logic [2:0]         s4_mu;
    logic               s4_decide;
    logic               s4_load;
    logic               s4_send;
    logic               s4_first;
    logic signed [6:0]  s4_floor_exponent;
    logic [5:0]         s4_floor_mantissa;

    always_ff @(posedge gclk) begin
        s4_bin            <= s3_bin;
        s4_h_real         <= estimate_word[31:16];
        s4_h_imag         <= estimate_word[15:0];
        s4_e_real         <= h_mantissa_real;
        s4_e_imag         <= h_mantissa_imag;
        s4_d_quadrant     <= differential_quadrant;
        s4_k_previous     <= previous_word[19:17];
        s4_n_real         <= s3_n_real;
        s4_n_imag         <= s3_n_imag;
        s4_c_real         <= s3_c_real;
        s4_c_imag         <= s3_c_imag;
        s4_w_real         <= s3_w_real;
        s4_w_imag         <= s3_w_imag;
        s4_k_prs          <= s3_k_prs;
        s4_prs            <= s3_prs;
        s4_parity         <= s3_parity;
        s4_mu             <= s3_mu;
        s4_decide         <= s3_decide;
        s4_load           <= s3_load;
        s4_send           <= s3_send;
        s4_first          <= s3_first;
        s4_floor_exponent <= s3_floor_exponent;
        s4_floor_mantissa <= s3_floor_mantissa;
    end

    logic [1:0]         coherent_quadrant;
    logic [2:0]         k_coherent;
    logic [2:0]         k_differential;
    logic [2:0]         k_final;
    logic               apply;
    logic [2:0]         mu_effective;
    logic signed [23:0] rounding;
    logic signed [23:0] held_real;
    logic signed [23:0] held_imag;

    dd_quadrant #(
        .A_WIDTH (7),
        .B_WIDTH (6)
    ) u_coherent (
        .a_real   (s4_c_real),
        .a_imag   (s4_c_imag),
        .b_real   (s4_e_real),
        .b_imag   (s4_e_imag),
        .quadrant (coherent_quadrant)
    );

    // nearest phase index of the symbol's parity
    assign k_coherent     = s4_parity ? {coherent_quadrant, 1'b1} : {coherent_quadrant + 2'd1, 1'b0};
    assign k_differential = s4_k_previous + {s4_d_quadrant, 1'b1};
    assign k_final        = s4_prs ? s4_k_prs : k_coherent;
    assign apply          = s4_prs | (s4_decide & (k_coherent == k_differential));

    // H' = ((2^mu - 1) H + u + rounding) >> mu, so the loaded case runs with mu = 0
    assign mu_effective = s4_load ? 3'd0 : s4_mu;
    assign rounding     = (mu_effective == 3'd0) ? 24'sd0 : 24'sd1 <<< (mu_effective - 3'd1);
    assign held_real    = (24'(s4_h_real) <<< mu_effective) - 24'(s4_h_real) + rounding;
    assign held_imag    = (24'(s4_h_imag) <<< mu_effective) - 24'(s4_h_imag) + rounding;

    // ========================================================================
    // Stage 5: estimate update
    // ========================================================================

    logic [2:0]         s5_k;
    logic               s5_apply;
    logic [2:0]         s5_mu;
    logic signed [23:0] s5_held_real;
    logic signed [23:0] s5_held_imag;
    logic signed [15:0] s5_h_real;
    logic signed [15:0] s5_h_imag;
    logic signed [15:0] s5_w_real;
    logic signed [15:0] s5_w_imag;
    logic signed [5:0]  s5_n_real;
    logic signed [5:0]  s5_n_imag;
    logic               s5_send;
    logic               s5_first;
    logic signed [6:0]  s5_floor_exponent;
    logic [5:0]         s5_floor_mantissa;

    always_ff @(posedge gclk) begin
        s5_bin            <= s4_bin;
        s5_k              <= k_final;
        s5_apply          <= apply;
        s5_mu             <= mu_effective;
        s5_held_real      <= held_real;
        s5_held_imag      <= held_imag;
        s5_h_real         <= s4_h_real;
        s5_h_imag         <= s4_h_imag;
        s5_w_real         <= s4_w_real;
        s5_w_imag         <= s4_w_imag;
        s5_n_real         <= s4_n_real;
        s5_n_imag         <= s4_n_imag;
        s5_send           <= s4_send;
        s5_first          <= s4_first;
        s5_floor_exponent <= s4_floor_exponent;
        s5_floor_mantissa <= s4_floor_mantissa;
    end

    // u = w times (-j)^(k/2)
    logic signed [15:0] u_real;
    logic signed [15:0] u_imag;
    logic signed [23:0] sum_real;
    logic signed [23:0] sum_imag;
    logic signed [23:0] shifted_real;
    logic signed [23:0] shifted_imag;
    logic signed [15:0] h_new_real;
    logic signed [15:0] h_new_imag;

    always_comb begin
        case (s5_k[2:1])
            2'd0: begin
                u_real = s5_w_real;
                u_imag = s5_w_imag;
            end
            2'd1: begin
                u_real = s5_w_imag;
                u_imag = -s5_w_real;
            end
            2'd2: begin
                u_real = -s5_w_real;
                u_imag = -s5_w_imag;
            end
            default: begin
                u_real = -s5_w_imag;
                u_imag = s5_w_real;
            end
        endcase
    end

    assign sum_real     = s5_held_real + 24'(u_real);
    assign sum_imag     = s5_held_imag + 24'(u_imag);
    assign shifted_real = sum_real >>> s5_mu;
    assign shifted_imag = sum_imag >>> s5_mu;
    assign h_new_real   = s5_apply ? shifted_real[15:0] : s5_h_real;
    assign h_new_imag   = s5_apply ? shifted_imag[15:0] : s5_h_imag;

    // ========================================================================
    // Stage 6: write-back and power mantissas
    // ========================================================================

    logic signed [15:0] s6_h_real;
    logic signed [15:0] s6_h_imag;
    logic [2:0]         s6_k;
    logic signed [5:0]  s6_n_real;
    logic signed [5:0]  s6_n_imag;
    logic               s6_send;
    logic               s6_first;
    logic signed [6:0]  s6_floor_exponent;
    logic [5:0]         s6_floor_mantissa;

    always_ff @(posedge gclk) begin
        s6_bin            <= s5_bin;
        s6_h_real         <= h_new_real;
        s6_h_imag         <= h_new_imag;
        s6_k              <= s5_k;
        s6_n_real         <= s5_n_real;
        s6_n_imag         <= s5_n_imag;
        s6_send           <= s5_send;
        s6_first          <= s5_first;
        s6_floor_exponent <= s5_floor_exponent;
        s6_floor_mantissa <= s5_floor_mantissa;
    end

    // transmit estimate, (H + 2) >> 2 saturated to 14 bits
    function automatic logic signed [13:0] transmit_value(input logic signed [15:0] value);
        logic signed [16:0] rounded;
        rounded = (17'(value) + 17'sd2) >>> 2;
        if (rounded > 17'sd8191) begin
            return 14'sd8191;
        end
        return rounded[13:0];
    endfunction

    logic signed [5:0] m_real;
    logic signed [5:0] m_imag;
    logic [3:0]        m_shift;

    dd_normalize #(
        .WIDTH (16)
    ) u_power_normalize (
        .real_in  (s6_h_real),
        .imag_in  (s6_h_imag),
        .real_out (m_real),
        .imag_out (m_imag),
        .shift    (m_shift)
    );

    // ========================================================================
    // Stage 7: estimate power
    // ========================================================================

    logic signed [13:0] s7_est_real;
    logic signed [13:0] s7_est_imag;
    logic signed [5:0]  s7_m_real;
    logic signed [5:0]  s7_m_imag;
    logic [3:0]         s7_shift;
    logic               s7_send;
    logic               s7_first;
    logic signed [6:0]  s7_floor_exponent;
    logic [5:0]         s7_floor_mantissa;

    always_ff @(posedge gclk) begin
        s7_est_real       <= transmit_value(s6_h_real);
        s7_est_imag       <= transmit_value(s6_h_imag);
        s7_m_real         <= m_real;
        s7_m_imag         <= m_imag;
        s7_shift          <= m_shift;
        s7_send           <= s6_send;
        s7_first          <= s6_first;
        s7_floor_exponent <= s6_floor_exponent;
        s7_floor_mantissa <= s6_floor_mantissa;
    end

    // ========================================================================
    // Stage 8: weight
    // ========================================================================

    logic signed [13:0] s8_est_real;
    logic signed [13:0] s8_est_imag;
    logic [11:0]        s8_power;
    logic [3:0]         s8_shift;
    logic               s8_send;
    logic               s8_first;
    logic signed [6:0]  s8_floor_exponent;
    logic [5:0]         s8_floor_mantissa;

    always_ff @(posedge gclk) begin
        s8_est_real       <= s7_est_real;
        s8_est_imag       <= s7_est_imag;
        s8_power          <= 12'(s7_m_real * s7_m_real) + 12'(s7_m_imag * s7_m_imag);
        s8_shift          <= s7_shift;
        s8_send           <= s7_send;
        s8_first          <= s7_first;
        s8_floor_exponent <= s7_floor_exponent;
        s8_floor_mantissa <= s7_floor_mantissa;
    end

    logic [3:0]  weight;
    logic [32:0] finished;

    dd_weight u_weight (
        .power          (s8_power),
        .shift          (s8_shift),
        .floor_exponent (s8_floor_exponent),
        .floor_mantissa (s8_floor_mantissa),
        .weight         (weight)
    );

    // zero estimate and weight until a smoothed estimate has been merged
    assign finished = s8_send ? {s8_first, s8_est_real, s8_est_imag, weight}
                              : {s8_first, 32'd0};

    // ========================================================================
    // Valid bits
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else if (flush) begin
            valid <= '0;
        end else begin
            valid[1] <= take_carrier | (valid[1] & wait_write);
            valid[2] <= read_go;
            valid[8:3] <= valid[7:2];
        end
    end

    // ========================================================================
    // Bank ports
    // ========================================================================

    logic write_back;
    logic read_estimate;

    assign write_back    = valid[6] & ~flush;
    assign read_estimate = read_go & ~s1_transform;

    // estimate banks
    assign e0_men  = (write_back & ~s6_bin[0]) | (read_estimate & ~s1_bin[0]);
    assign e0_wen  = write_back & ~s6_bin[0];
    assign e0_addr = e0_wen ? s6_bin[10:1] : s1_bin[10:1];
    assign e0_din  = {s6_h_real, s6_h_imag};
    assign e1_men  = (write_back & s6_bin[0]) | (read_estimate & s1_bin[0]);
    assign e1_wen  = write_back & s6_bin[0];
    assign e1_addr = e1_wen ? s6_bin[10:1] : s1_bin[10:1];
    assign e1_din  = {s6_h_real, s6_h_imag};

    // previous-carrier banks
    assign p0_men  = (write_back & ~s6_bin[0]) | (read_go & ~s1_bin[0]);
    assign p0_wen  = write_back & ~s6_bin[0];
    assign p0_addr = p0_wen ? s6_bin[10:1] : s1_bin[10:1];
    assign p0_din  = {s6_n_real, s6_n_imag, s6_k, 17'd0};
    assign p1_men  = (write_back & s6_bin[0]) | (read_go & s1_bin[0]);
    assign p1_wen  = write_back & s6_bin[0];
    assign p1_addr = p1_wen ? s6_bin[10:1] : s1_bin[10:1];
    assign p1_din  = {s6_n_real, s6_n_imag, s6_k, 17'd0};

    // transform banks, port A
    assign t0_rd_en   = read_go & s1_transform & ~(^s1_bin);
    assign t0_rd_addr = s1_bin[10:1];
    assign t1_rd_en   = read_go & s1_transform & (^s1_bin);
    assign t1_rd_addr = s1_bin[10:1];

    // ========================================================================
    // Output queue
    // ========================================================================

    logic [32:0] head;

    assign pop = out_valid & out_ready;

    dd_out_queue #(
        .DEPTH (QUEUE_DEPTH),
        .WIDTH (33)
    ) u_out_queue (
        .clk       (clk),
        .gclk      (gclk),
        .rst_n     (rst_n),
        .flush     (flush),
        .push      (valid[8] & ~flush),
        .push_data (finished),
        .pop       (pop),
        .not_empty (out_valid),
        .head      (head)
    );

    assign out_first  = head[32];
    assign out_i      = head[31:18];
    assign out_q      = head[17:4];
    assign out_weight = head[3:0];

endmodule
