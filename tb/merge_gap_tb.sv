// ============================================================================
// merge_gap_tb.sv
// Data symbols back to back after the merge symbol
// ============================================================================

`timescale 1ns/1ps

module merge_gap_tb;

    import pallene_tb_pkg::*;

    // ========================================================================
    // Pins
    // ========================================================================

    logic        clk;
    logic        rst_n;
    logic        rx_clk;
    logic [11:0] rx_data;
    logic        rx_valid;
    logic        rx_sym;
    logic        tx_clk;
    logic [15:0] tx_data;
    logic        tx_valid;
    logic        tx_sym;
    logic        spi_sck;
    logic        spi_cs_n;
    logic        spi_mosi;
    logic        spi_miso;
    logic        irq;
    logic        test_mode;
    logic        scan_en;

    pallene_chip dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .rx_clk    (rx_clk),
        .rx_data   (rx_data),
        .rx_valid  (rx_valid),
        .rx_sym    (rx_sym),
        .tx_clk    (tx_clk),
        .tx_data   (tx_data),
        .tx_valid  (tx_valid),
        .tx_sym    (tx_sym),
        .spi_sck   (spi_sck),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .test_mode (test_mode),
        .scan_en   (scan_en)
    );

    rx_driver u_rx (
        .rx_clk   (rx_clk),
        .rx_data  (rx_data),
        .rx_valid (rx_valid),
        .rx_sym   (rx_sym)
    );

    tx_monitor u_tx (
        .clk      (clk),
        .rst_n    (rst_n),
        .tx_clk   (tx_clk),
        .tx_data  (tx_data),
        .tx_valid (tx_valid),
        .tx_sym   (tx_sym)
    );

    spi_master u_spi (
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    // ========================================================================
    // Settings and results
    // ========================================================================

    // Reference path limits in core cycles
    localparam int TWIDDLE_CYCLES   = 8200;
    localparam int REFERENCE_CYCLES = 30000;

    // Receive edges from the edge before the idle gap to the edge after the
    // one that samples the first data symbol's last Q beat: one edge to the
    // first idle beat, the gap, 4,096 beats and one edge more
    localparam int EDGES_PAST_GAP = 4098;

    // The edge after the last Q beat is placed this many ps after a clk edge
    localparam int LEAD_MIN_PS = 1;
    localparam int LEAD_MAX_PS = 5;

    // Smallest gap searched, so that an offset of up to -8 stays positive
    localparam int GAP_BASE = 8;

    string   case_dir;
    string   case_name;
    string   base;
    real     period_ns    = 0.0;
    int      rx_ppm       = 0;
    int      first_offset = 0;
    int      last_offset  = 0;
    int      watchdog_us  = 0;

    int      errors        = 0;
    int      checks        = 0;
    int      settings      = 0;
    int      required      = 0;
    int      irq_rises     = 0;
    bit      counting      = 0;
    realtime last_clk_edge = 0.0;

    logic [23:0] setting_line [0:SETTING_LINES-1];

    // ========================================================================
    // Clocks
    // ========================================================================

    task automatic core_clock();
        clk = 1'b0;
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    endtask

    // rx_clk runs rx_ppm fast against 10 ns, from an odd phase
    task automatic rx_clock();
        int      period_ps;
        realtime high;
        realtime low;
        period_ps = int'(10000.0 / (1.0 + real'(rx_ppm) * 1.0e-6));
        high = real'(period_ps / 2) / 1000.0;
        low  = real'(period_ps - period_ps / 2) / 1000.0;
        u_rx.rx_period = high + low;
        rx_clk = 1'b0;
        #3.3;
        forever begin
            rx_clk = 1'b1;
            #(high);
            rx_clk = 1'b0;
            #(low);
        end
    endtask

    always @(posedge clk) begin
        last_clk_edge = $realtime;
    end

    always @(posedge irq) begin
        if (counting) begin
            irq_rises++;
        end
    end

    // ========================================================================
    // Common tasks
    // ========================================================================

    task automatic fail(input string text);
        $display("ERROR %0t: %s", $realtime, text);
        errors++;
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic chip_reset(input realtime low_time);
        rst_n = 1'b0;
        #(low_time);
        rst_n = 1'b1;
    endtask

    function automatic bit exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic longint picoseconds(input realtime value);
        return longint'(value * 1000.0);
    endfunction

    // Time from the latest clk edge before an instant, past or future
    function automatic longint clk_lead_ps(input realtime at);
        longint period;
        longint lead;
        period = picoseconds(period_ns);
        lead = (picoseconds(at) - picoseconds(last_clk_edge)) % period;
        return (lead < 0) ? lead + period : lead;
    endfunction

    task automatic configure();
        if (!exists({base, ".cfg.hex"})) begin
            return;
        end
        for (int i = 0; i < SETTING_LINES; i++) begin
            setting_line[i] = '1;
        end
        $readmemh({base, ".cfg.hex"}, setting_line);
        for (int i = 0; i < SETTING_LINES && setting_line[i] !== 24'hffffff; i++) begin
            u_spi.write_reg(setting_line[i][22:16], setting_line[i][15:0]);
        end
    endtask

    task automatic expect_reg(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] want,
                              input string what);
        logic [15:0] got;
        u_spi.read_reg(address, got);
        checks++;
        if ((got & mask) !== want) begin
            fail($sformatf("REG: %s: address %h reads %h, expected %h under mask %h", what, address, got, want, mask));
        end
    endtask

    task automatic wait_status(input int position, input int limit, input string what);
        logic [15:0] status;
        realtime     deadline;
        deadline = $realtime + real'(limit) * period_ns;
        forever begin
            u_spi.read_reg(REG_STATUS, status);
            if (status[position] === 1'b1) begin
                checks++;
                return;
            end
            if ($realtime > deadline) begin
                fail($sformatf("STATUS: %s not seen within %0d cycles (STATUS %h)", what, limit, status));
                return;
            end
        end
    endtask

    // Index of the first expected carrier of the given transmitted symbol
    function automatic int first_carrier_of(input int symbol);
        int count;
        count = 0;
        for (int i = 0; i < u_tx.expected; i++) begin
            if (u_tx.expect_line[i][32]) begin
                if (count == symbol) begin
                    return i;
                end
                count++;
            end
        end
        return u_tx.expected;
    endfunction

    // ========================================================================
    // Scenario
    // ========================================================================

    // One reference symbol and three whole data symbols, the data symbols
    // back to back as the case lists them
    task automatic load_case(output bit ok);
        ok = u_rx.load(base) && u_tx.load(base);
        checks++;
        if (!ok) begin
            fail($sformatf("CASE: vectors of %s missing", base));
            return;
        end
        ok = u_rx.symbols >= 4 && u_rx.is_prs(0) && u_rx.count_of(0) == BINS;
        for (int s = 1; s <= 3; s++) begin
            ok = ok && !u_rx.is_prs(s) && u_rx.count_of(s) == BINS && (s == 1 || u_rx.gap_of(s) == 0);
        end
        if (!ok) begin
            fail($sformatf("CASE: %s does not begin with a reference symbol and three data symbols back to back", base));
        end
    endtask

    // Idle cycles after the edge at start that place the edge after the
    // first data symbol's last Q beat LEAD_MIN_PS to LEAD_MAX_PS after a
    // clk edge. Edge times are exact in ps, so the lead steps by the
    // period difference for each cycle of gap.
    function automatic int aligned_gap(input realtime start);
        longint lead;
        for (int gap = GAP_BASE; gap < GAP_BASE + 4000; gap++) begin
            lead = clk_lead_ps(start + real'(gap + EDGES_PAST_GAP) * u_rx.rx_period);
            if (lead >= LEAD_MIN_PS && lead <= LEAD_MAX_PS) begin
                return gap;
            end
        end
        return -1;
    endfunction

    task automatic run_setting(input int offset);
        realtime     start;
        realtime     deadline;
        realtime     pointer_edge;
        int          gap;
        int          last_symbol;
        int          mismatches;
        int          stop_index;

        // Reset, twiddle table and settings
        if (settings > 0) begin
            core_cycles(20);
            #1.3;
            chip_reset(50.0);
        end
        settings++;
        wait_status(ST_TW_READY, TWIDDLE_CYCLES, "TW_READY after rst_n");
        u_spi.write_reg(REG_IRQ_ENABLE, 16'h0001 << EV_MERGE_DONE);
        configure();

        // Reference symbol, then its result pending
        stop_index = first_carrier_of(4);
        u_tx.start(0);
        u_tx.stop_at(stop_index);
        mismatches = u_tx.mismatches;
        u_rx.lateness = u_rx.gap_of(0);
        u_rx.play(0, 0);
        wait_status(ST_MERGE_PENDING, REFERENCE_CYCLES, "MERGE_PENDING after the reference symbol");
        u_spi.write_reg(REG_EVENTS, 16'h003F);

        // Gap from the edge times
        @(posedge rx_clk);
        start = $realtime;
        gap = aligned_gap(start);
        checks++;
        if (gap < 0) begin
            fail("GAP: no idle gap places the pointer edge after a clk edge");
            return;
        end
        gap += offset;

        // Three data symbols, and MERGE_DONE cleared when the interrupt rises
        irq_rises = 0;
        counting  = 1'b1;
        last_symbol = u_rx.symbol_end.size();
        fork
            begin
                u_rx.idle(gap);
                u_rx.lateness = u_rx.gap_of(1);
                u_rx.play(1, 3);
            end
            begin
                deadline = $realtime + real'(gap + 2 * SYMBOL_LINES) * u_rx.rx_period;
                while (irq !== 1'b1 && $realtime < deadline) begin
                    @(posedge clk);
                end
                checks++;
                if (irq !== 1'b1) begin
                    fail("IRQ: no MERGE_DONE interrupt after the first data symbol");
                end else begin
                    u_spi.write_reg(REG_EVENTS, 16'h0001 << EV_MERGE_DONE);
                end
            end
        join

        // Carriers out
        deadline = $realtime + 2000.0 * period_ns;
        while (!u_tx.complete() && $realtime < deadline) begin
            core_cycles(64);
        end
        core_cycles(200);
        checks++;
        if (!u_tx.complete()) begin
            fail($sformatf("TX: %0d of %0d expected carriers arrived", u_tx.next, stop_index));
        end
        required += stop_index;

        // The driver's edge times must match the gap as placed
        pointer_edge = u_rx.symbol_end[last_symbol] + u_rx.rx_period;
        checks++;
        if (picoseconds(pointer_edge) != picoseconds(start + real'(gap + EDGES_PAST_GAP) * u_rx.rx_period)) begin
            fail($sformatf("GAP: last Q beat of the first data symbol sampled at %0t, not as placed", pointer_edge - u_rx.rx_period));
        end

        // One MERGE_DONE for the result
        expect_reg(REG_EVENTS, 16'hFFFF, 16'h0000, "EVENTS after the third data symbol");
        expect_reg(REG_STATUS, 16'h000C, 16'h0008, "STATUS MERGE_PENDING low and EST_VALID high after the merge");
        counting = 1'b0;
        checks++;
        if (irq_rises != 1 || irq !== 1'b0) begin
            fail($sformatf("IRQ: MERGE_DONE interrupt rose %0d times, irq is %b at the end", irq_rises, irq));
        end
        $display("BENCH: gap %0d cycles (offset %0d), pointer edge %0d ps after clk, %0d interrupts, %0d carriers differ",
                 gap, offset, clk_lead_ps(pointer_edge), irq_rises, u_tx.mismatches - mismatches);
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        bit ok;
        rst_n     = 1'b1;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 10.0;
        end
        if (!$value$plusargs("rx_ppm=%d", rx_ppm)) begin
            rx_ppm = 300;
        end
        if (!$value$plusargs("cases=%s", case_dir)) begin
            case_dir = "tests/cases";
        end
        if (!$value$plusargs("case=%s", case_name)) begin
            case_name = "doppler";
        end
        if (!$value$plusargs("first_offset=%d", first_offset)) begin
            first_offset = -2;
        end
        if (!$value$plusargs("last_offset=%d", last_offset)) begin
            last_offset = 2;
        end
        if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
            watchdog_us = 200 + 600 * (last_offset - first_offset + 1);
        end
        base = {case_dir, "/", case_name};
        $display("BENCH: merge gap, case %s, clk %0.3f ns, rx_clk %0d ppm, offsets %0d to %0d",
                 case_name, period_ns, rx_ppm, first_offset, last_offset);

        fork
            core_clock();
            rx_clock();
            begin
                #(real'(watchdog_us) * 1000.0);
                $display("ERROR: watchdog: still running after %0d us", watchdog_us);
                $display("BENCH FAIL");
                $error("watchdog");
                $finish;
            end
        join_none

        // rst_n falls after the reset synchronizers have released, so that
        // every reset net falls with an edge
        #50.0;
        chip_reset(95.3);

        load_case(ok);
        if (ok) begin
            for (int offset = first_offset; offset <= last_offset; offset++) begin
                run_setting(offset);
            end
        end

        finish_run();
    end

    task automatic finish_run();
        int total;
        checks++;
        if (settings == 0 || u_tx.checked < required || required == 0) begin
            fail($sformatf("BENCH: %0d settings, %0d carriers compared of %0d", settings, u_tx.checked, required));
        end
        if (u_tx.mismatches > 0) begin
            $display("ERROR: TX: %0d carriers differ from the model", u_tx.mismatches);
        end
        total = errors + u_tx.errors + u_tx.mismatches + u_spi.errors;
        $display("BENCH: %0d carriers compared, %0d other checks, %0d SPI frames, %0d errors",
                 u_tx.checked, checks, u_spi.frames, total);
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%0d failed checks", total);
        end
        $finish;
    endtask

endmodule
