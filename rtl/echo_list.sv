// ============================================================================
// echo_list.sv
// Sorted list of the strongest echo delays
// ============================================================================

module echo_list #(
    parameter int ECHO_ENTRIES = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic        scan_en,
    input  logic        pass_start,
    input  logic        pass_done,
    input  logic        bin_valid,
    input  logic        bin_signal,
    input  logic [10:0] bin_delay,
    input  logic [31:0] bin_power,
    input  logic [4:0]  read_index,
    output logic        read_valid,
    output logic        read_beyond_guard,
    output logic [10:0] read_delay,
    output logic [31:0] read_power,
    output logic [5:0]  count,
    output logic        changing
);

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int          N           = ECHO_ENTRIES;
    localparam logic [10:0] NEAR_SPAN   = 11'd8;
    localparam logic [10:0] WRAP_FIRST  = 11'd2040;
    localparam logic [10:0] GUARD_FIRST = 11'd507;
    localparam logic [10:0] GUARD_LAST  = 11'd1541;
    localparam logic [5:0]  FULL        = 6'(ECHO_ENTRIES);
    localparam int          CODE_BITS   = 13;

    // ========================================================================
    // Pass control
    // ========================================================================

    logic       gclk;
    logic       clear;
    logic       wrap_first;
    logic [2:0] wrap_stage;

    assign clear      = pass_start | flush;
    assign wrap_first = pass_done & changing;

    clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (changing | clear),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // The two wrap-around candidates (delays 2047 and 0) are decided in the
    // cycle of pass_done and the one after, and placed two cycles later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            changing   <= 1'b0;
            wrap_stage <= 3'd0;
        end else if (flush) begin
            changing   <= 1'b0;
            wrap_stage <= 3'd0;
        end else if (pass_start) begin
            changing   <= 1'b1;
            wrap_stage <= 3'd0;
        end else begin
            wrap_stage <= {wrap_stage[1:0], wrap_first};
            if (wrap_stage[2]) begin
                changing <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Local maximum window
    // ========================================================================

    logic        prev_ready;
    logic        prev_signal;
    logic        prev_rising;
    logic [10:0] prev_delay;
    logic [31:0] prev_power;
    logic        first_signal;
    logic        first_next_rising;
    logic [31:0] first_power;
    logic [31:0] next_power;
    logic        rising;
    logic        step_window;
    logic        decide;

    assign next_power  = wrap_first ? first_power : bin_power;
    assign rising      = wrap_stage[0] ? first_next_rising : (next_power > prev_power);
    assign step_window = bin_valid | wrap_first | wrap_stage[0];
    assign decide      = step_window & prev_ready & prev_signal & prev_rising & ~rising;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            prev_ready <= 1'b0;
        end else if (clear) begin
            prev_ready <= 1'b0;
        end else if (bin_valid) begin
            prev_ready <= (bin_delay != 11'd0);
        end else if (wrap_first) begin
            prev_ready <= 1'b1;
        end else if (wrap_stage[0]) begin
            prev_ready <= 1'b0;
        end
    end

    always_ff @(posedge gclk) begin
        if (bin_valid) begin
            prev_signal <= bin_signal;
            prev_rising <= rising;
            prev_delay  <= bin_delay;
            prev_power  <= bin_power;
            if (bin_delay == 11'd0) begin
                first_signal <= bin_signal;
                first_power  <= bin_power;
            end
            if (bin_delay == 11'd1) begin
                first_next_rising <= rising;
            end
        end else if (wrap_first) begin
            prev_signal <= first_signal;
            prev_rising <= rising;
            prev_delay  <= 11'd0;
            prev_power  <= first_power;
        end
    end

    // ========================================================================
    // Candidate
    // ========================================================================

    logic                 compare_valid;
    logic                 update_valid;
    logic [10:0]          candidate_delay;
    logic [CODE_BITS-1:0] candidate_code;
    logic [4:0]           prev_exponent;
    logic [7:0]           prev_mantissa;

    // The list keeps a power as its eight leading bits and their position,
    // which orders exactly as the truncated power does.
    always_comb begin
        prev_exponent = 5'd0;
        for (int b = 8; b < 32; b++) begin
            if (prev_power[b]) begin
                prev_exponent = 5'(b - 7);
            end
        end
    end

    assign prev_mantissa = 8'(prev_power >> prev_exponent);

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
            update_valid  <= 1'b0;
        end else if (clear) begin
            compare_valid <= 1'b0;
            update_valid  <= 1'b0;
        end else begin
            compare_valid <= decide;
            update_valid  <= compare_valid;
        end
    end

    always_ff @(posedge gclk) begin
        if (decide) begin
            candidate_delay <= prev_delay;
            candidate_code  <= {prev_exponent, prev_mantissa};
        end
    end

    // ========================================================================
    // List entries
    // ========================================================================

    // Entry data is neither reset nor cleared; slot_valid qualifies it.
    logic                 slot_valid  [N];
    logic                 slot_latest [N];
    logic [10:0]          slot_delay  [N];
    logic [CODE_BITS-1:0] slot_code   [N];
    logic [10:0]          latest_delay;

    // ========================================================================
    // Compare stage, every entry against the candidate
    // ========================================================================

    // Candidates arrive in rising delay order, so on the lower side only the
    // entry inserted last can be near the candidate. Entries above the
    // candidate exist only when its window wraps past delay 2047, and then
    // they have delays 1 to 8.
    logic [10:0]  latest_distance;
    logic         latest_near;
    logic [3:0]   wrap_reach;
    logic         entry_wins_tie;
    logic [N-1:0] above_now;
    logic [N-1:0] near_now;
    logic [N-1:0] above;
    logic [N-1:0] kill;
    logic         discard;

    assign latest_distance = candidate_delay - latest_delay;
    assign latest_near     = (latest_distance <= NEAR_SPAN);
    assign entry_wins_tie  = (candidate_delay != 11'd0);

    always_comb begin
        if (candidate_delay == 11'd0) begin
            wrap_reach = 4'd8;
        end else if (candidate_delay >= WRAP_FIRST) begin
            wrap_reach = {1'b0, candidate_delay[2:0]};
        end else begin
            wrap_reach = 4'd0;
        end
    end

    always_comb begin
        for (int i = 0; i < N; i++) begin
            logic wrap_near;
            wrap_near    = (slot_delay[i][10:4] == 7'd0) & (slot_delay[i][3:0] != 4'd0)
                         & (slot_delay[i][3:0] <= wrap_reach);
            near_now[i]  = slot_valid[i] & ((slot_latest[i] & latest_near) | wrap_near);
            above_now[i] = slot_valid[i]
                         & ({slot_code[i], entry_wins_tie} > {candidate_code, 1'b0});
        end
    end

    always_ff @(posedge gclk) begin
        above   <= above_now;
        kill    <= near_now & ~above_now;
        discard <= |(near_now & above_now);
    end

    // ========================================================================
    // Update stage, insert at rank and close the gaps of removed entries
    // ========================================================================

    // At most two entries are near a candidate, since entries are never near
    // each other, so an entry moves by at most one slot.
    logic         insert;
    logic [N-1:0] killed_before;
    logic [N-1:0] killed_twice;
    logic         kill_any;
    logic         kill_two;
    logic [N-1:0] take_new;
    logic [N-1:0] take_above;
    logic [N-1:0] take_below;
    logic [N-1:0] keep;

    assign insert = update_valid & ~discard & ~above[N-1];

    always_comb begin
        killed_before[0] = 1'b0;
        for (int i = 1; i < N; i++) begin
            killed_before[i] = killed_before[i-1] | kill[i-1];
        end
    end

    always_comb begin
        killed_twice[0] = 1'b0;
        for (int i = 1; i < N; i++) begin
            killed_twice[i] = killed_twice[i-1] | (kill[i] & killed_before[i]);
        end
    end

    assign kill_any = killed_before[N-1] | kill[N-1];
    assign kill_two = killed_twice[N-1];

    always_comb begin
        for (int i = 0; i < N; i++) begin
            take_new[i]   = insert & ~above[i] & ((i == 0) | above[(i == 0) ? 0 : i-1]);
            take_above[i] = insert & (i > 0) & ~above[(i == 0) ? 0 : i-1] & ~killed_before[i];
            take_below[i] = insert & killed_twice[i];
            keep[i]       = ~(take_new[i] | take_above[i] | take_below[i]);
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < N; i++) begin
                slot_valid[i]  <= 1'b0;
                slot_latest[i] <= 1'b0;
            end
        end else if (clear) begin
            for (int i = 0; i < N; i++) begin
                slot_valid[i]  <= 1'b0;
                slot_latest[i] <= 1'b0;
            end
        end else if (insert) begin
            for (int i = 0; i < N; i++) begin
                slot_valid[i]  <= take_new[i]
                                | (take_above[i] & slot_valid[(i == 0) ? 0 : i-1])
                                | (take_below[i] & (i < N - 1) & slot_valid[(i < N - 1) ? i+1 : i])
                                | (keep[i] & slot_valid[i]);
                slot_latest[i] <= take_new[i];
            end
        end
    end

    always_ff @(posedge gclk) begin
        for (int i = 0; i < N; i++) begin
            slot_delay[i] <= ({11{take_new[i]}}   & candidate_delay)
                           | ({11{take_above[i]}} & slot_delay[(i == 0) ? 0 : i-1])
                           | ({11{take_below[i]}} & slot_delay[(i < N - 1) ? i+1 : i])
                           | ({11{keep[i]}}       & slot_delay[i]);
            slot_code[i]  <= ({CODE_BITS{take_new[i]}}   & candidate_code)
                           | ({CODE_BITS{take_above[i]}} & slot_code[(i == 0) ? 0 : i-1])
                           | ({CODE_BITS{take_below[i]}} & slot_code[(i < N - 1) ? i+1 : i])
                           | ({CODE_BITS{keep[i]}}       & slot_code[i]);
        end
        if (insert) begin
            latest_delay <= candidate_delay;
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 6'd0;
        end else if (clear) begin
            count <= 6'd0;
        end else if (insert) begin
            if (kill_two) begin
                count <= count - 6'd1;
            end else if (!kill_any && count != FULL) begin
                count <= count + 6'd1;
            end
        end
    end

    // ========================================================================
    // Read port
    // ========================================================================

    logic                 selected_valid;
    logic [10:0]          selected_delay;
    logic [CODE_BITS-1:0] selected_code;

    always_comb begin
        selected_valid = 1'b0;
        selected_delay = 11'd0;
        selected_code  = '0;
        for (int i = 0; i < N; i++) begin
            if (read_index == 5'(i)) begin
                selected_valid = slot_valid[i];
                selected_delay = slot_delay[i];
                selected_code  = slot_code[i];
            end
        end
    end

    assign read_valid = selected_valid;
    assign read_delay = selected_valid ? selected_delay : 11'd0;
    assign read_power = selected_valid ? ({24'd0, selected_code[7:0]} << selected_code[12:8]) : 32'd0;

    assign read_beyond_guard = (read_delay >= GUARD_FIRST) & (read_delay <= GUARD_LAST);

endmodule
