// ============================================================================
// pallene_tb.sv
// Chip testbench for Pallene-CE
// ============================================================================

`timescale 1ns/1ps

module pallene_tb;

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
    logic [15:0] tx_data   = '0;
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
    // Timing of the chip as specified
    // ========================================================================

    // The receive reset synchronizer releases after the second rx_clk edge
    // after rst_n rises. The beat sampled on the third edge is the first the
    // port sees and arms it, so a symbol can start on the fourth.
    localparam int RX_FIRST_EDGE = 4;

    // Reference path stages, in core cycles
    localparam int TWIDDLE_CYCLES       = 8200;
    localparam int TWIDDLE_RESET_CYCLES = 5677;
    localparam int TRANSFORM_CYCLES     = 11364;
    localparam int TAP_CYCLES           = 2062;
    localparam int BIST_CYCLES          = 20000;

    // Carriers that may still leave after a flush or reset takes effect
    localparam int DRAIN_CYCLES    = 200;

    // Core cycles from the 24th SPI edge of a flush command to the first
    // symbol start that the receive port takes again: request crossing 3,
    // register write 1, command pulse 1, drop held 16 from the next cycle,
    // drop crossing into rx_clk 3, one arming beat
    localparam int COMMAND_CYCLES  = 26;

    // Register fields
    localparam logic [15:0] DD_CONFIG_MASK = 16'h0007;
    localparam logic [6:0]  READ_ONLY [9]  = '{REG_ID, REG_STATUS, REG_NOISE_FLOOR_HI, REG_NOISE_FLOOR_LO,
                                               REG_ECHO_DELAY, REG_ECHO_POWER_HI, REG_ECHO_POWER_LO,
                                               REG_ECHO_COUNT, REG_BIST_FAIL};

    // ========================================================================
    // Settings and results
    // ========================================================================

    string   test_name;
    string   case_dir;
    string   case_name;
    real     period_ns   = 0.0;
    int      rx_ppm      = 0;
    int      seed        = 0;
    int      watchdog_us = 0;

    int      errors            = 0;
    int      checks            = 0;
    int      required_carriers = 0;
    int      required_checks   = 0;

    realtime     irq_rise [$];
    realtime     status_time [$];
    logic [15:0] status_value [$];
    realtime     window_ns [4];

    bit      polling       = 0;
    realtime released_at   = 0.0;
    realtime flush_edge_at = 0.0;
    realtime rx_shift      = 0.0;
    int      cuts          = 0;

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

    // rx_clk runs rx_ppm fast against 10 ns, from an odd phase. A run may
    // change rx_ppm while the bus is idle; the next period follows it.
    task automatic rx_clock();
        int      period_ps;
        realtime high;
        realtime low;
        rx_clk    = 1'b0;
        period_ps = int'(10000.0 / (1.0 + real'(rx_ppm) * 1.0e-6));
        high = real'(period_ps / 2) / 1000.0;
        low  = real'(period_ps - period_ps / 2) / 1000.0;
        u_rx.rx_period = high + low;
        #3.3;
        forever begin
            period_ps = int'(10000.0 / (1.0 + real'(rx_ppm) * 1.0e-6));
            high = real'(period_ps / 2) / 1000.0;
            low  = real'(period_ps - period_ps / 2) / 1000.0;
            u_rx.rx_period = high + low;
            rx_clk = 1'b1;
            #(high);
            rx_clk = 1'b0;
            #(low + rx_shift);
            rx_shift = 0.0;
        end
    endtask

    // interrupt edges after the first reset
    always @(posedge irq) begin
        if (released_at > 0.0) begin
            irq_rise.push_back($realtime);
        end
    end

    // ========================================================================
    // Common tasks
    // ========================================================================

    function automatic string scenario(input string name);
        return {case_dir, "/", (case_name != "") ? case_name : name};
    endfunction

    function automatic bit exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic int cycles_between(input realtime from, input realtime to);
        real cycles;
        cycles = (to - from) / period_ns;
        return int'($ceil(cycles - 1.0e-6));
    endfunction

    // Failures are printed and counted, and the run ends with one $error,
    // since the first $error stops a Verilator run at its default limit.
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
        released_at = $realtime;
    endtask

    // The model counts symbol gaps from the end of reset, so the time spent
    // on settings since then comes off the first gap.
    task automatic catch_up();
        u_rx.lateness = int'(($realtime - released_at) / u_rx.rx_period);
    endtask

    // The beat after this call is sampled on the first edge that accepts one
    task automatic rx_align_after_reset();
        u_rx.idle(RX_FIRST_EDGE - 2);
    endtask

    task automatic load_scenario(input string base, output bit ok);
        ok = u_rx.load(base);
        ok = ok && u_tx.load(base);
        if (!ok) begin
            errors++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Register checks
    // ------------------------------------------------------------------------

    task automatic expect_reg(input logic [6:0] address, input logic [15:0] want, input string what);
        logic [15:0] got;
        u_spi.read_reg(address, got);
        checks++;
        if (got !== want) begin
            fail($sformatf("REG: %s: address %h reads %h, expected %h", what, address, got, want));
        end
    endtask

    task automatic read_status(output logic [15:0] status);
        u_spi.read_reg(REG_STATUS, status);
    endtask

    // Polls STATUS until a bit takes a value, within a limit in core cycles
    task automatic wait_status(input int position, input logic value, input int limit, input string what);
        logic [15:0] status;
        realtime     deadline;
        deadline = $realtime + real'(limit) * period_ns;
        forever begin
            read_status(status);
            if (status[position] === value) begin
                checks++;
                return;
            end
            if ($realtime > deadline) begin
                fail($sformatf("STATUS: %s not seen within %0d cycles (STATUS %h)", what, limit, status));
                return;
            end
        end
    endtask

    task automatic configure(input string base);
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

    // Compares NOISE_FLOOR, ECHO_COUNT and the echo entries with the model
    task automatic check_expected_registers(input string base, input bit needed);
        int selected;
        int entry;
        int field;
        selected = -1;
        if (!exists({base, ".reg.hex"})) begin
            if (needed) begin
                fail($sformatf("REG: %s.reg.hex missing", base));
            end
            return;
        end
        for (int i = 0; i < SETTING_LINES; i++) begin
            setting_line[i] = '1;
        end
        $readmemh({base, ".reg.hex"}, setting_line);
        for (int i = 0; i < SETTING_LINES && setting_line[i] !== 24'hffffff; i++) begin
            if (setting_line[i][23:16] >= ECHO_PSEUDO_BASE) begin
                entry = (int'(setting_line[i][23:16]) - ECHO_PSEUDO_BASE) / 3;
                field = (int'(setting_line[i][23:16]) - ECHO_PSEUDO_BASE) % 3;
                if (entry != selected) begin
                    u_spi.write_reg(REG_ECHO_SELECT, 16'(entry));
                    selected = entry;
                end
                expect_reg(REG_ECHO_DELAY + 7'(field), setting_line[i][15:0], $sformatf("echo entry %0d field %0d", entry, field));
            end else begin
                expect_reg(setting_line[i][22:16], setting_line[i][15:0], "model register");
            end
            required_checks++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Transmit checks
    // ------------------------------------------------------------------------

    // Waits for every expected carrier, then a little longer for extra ones
    task automatic drain(input string what);
        realtime deadline;
        deadline = $realtime + 30000.0 * period_ns;
        while (!u_tx.complete() && $realtime < deadline) begin
            core_cycles(64);
        end
        core_cycles(DRAIN_CYCLES);
        if (!u_tx.complete()) begin
            fail($sformatf("TX: %s: %0d of %0d expected carriers arrived", what,
                           u_tx.next - u_tx.first_index + u_tx.zero_done, u_tx.wanted()));
        end
        required_carriers += u_tx.wanted();
    endtask

    // Plays a loaded scenario from its first symbol and compares every carrier
    task automatic play_checked(input string what);
        u_tx.start(0);
        u_rx.play(0, u_rx.symbols - 1);
        drain(what);
    endtask

    // Nothing may leave once a flush or reset has settled
    task automatic expect_quiet(input int cycles, input string what);
        int earlier;
        earlier = u_tx.received;
        core_cycles(cycles);
        checks++;
        if (u_tx.received != earlier) begin
            fail($sformatf("TX: %0d carriers left during %s", u_tx.received - earlier, what));
        end
    endtask

    // ------------------------------------------------------------------------
    // STATUS poller and interrupt service
    // ------------------------------------------------------------------------

    task automatic poll_status(input logic [15:0] clear);
        logic [15:0] status;
        while (polling) begin
            u_spi.read_reg(REG_STATUS, status);
            status_time.push_back(u_spi.sampled_at + 20.0 + 4.0 * period_ns);
            status_value.push_back(status);
            if (irq) begin
                u_spi.write_reg(REG_EVENTS, clear);
            end

            // leave the port to other processes between polls
            #50;
        end
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    // ------------------------------------------------------------------------
    // Sustained workload and figures
    // ------------------------------------------------------------------------

    task automatic test_workload();
        string   base;
        bit      ok;
        int      prs_cycles;
        int      latency;
        int      worst_latency;
        int      pairs;
        int      sent;
        int      leaves;
        int      sweep_latency;
        base = scenario("workload");
        load_scenario(base, ok);
        if (!ok) begin
            return;
        end

        // R12: the scenario's first reference symbol starts on the first
        // rx_clk edge that can take it after rst_n, so its reference path
        // waits for the twiddle table while data symbols stream. The ready
        // instants move by about 1,300 cycles against the generator's
        // schedule, well inside its margin of 3,000. R20: a few idle cycles
        // follow some carriers.
        u_rx.jitter_max     = 2;
        u_rx.jitter_percent = 3;
        polling = 1'b1;
        fork
            begin
                rx_align_after_reset();
                u_rx.lateness = u_rx.gap_of(0);
                play_checked("workload");
                wait_ref_idle();
                polling = 1'b0;
            end
            begin
                u_spi.write_reg(REG_IRQ_ENABLE, 16'h0001 << EV_REF_DONE);
                configure(base);
                poll_status(16'h003F);
            end
        join
        check_expected_registers(base, 1'b1);

        // Reference path: last Q beat of each reference symbol to REF_DONE
        prs_cycles = 0;
        pairs = 0;
        for (int k = 0; k < u_rx.prs_end_stamp.size(); k++) begin
            for (int i = 0; i < irq_rise.size(); i++) begin
                if (irq_rise[i] > u_rx.prs_end_stamp[k]) begin
                    pairs++;
                    $display("BENCH: reference symbol %0d, reference path %0d cycles", k,
                             cycles_between(u_rx.prs_end_stamp[k], irq_rise[i]));
                    if (cycles_between(u_rx.prs_end_stamp[k], irq_rise[i]) > prs_cycles) begin
                        prs_cycles = cycles_between(u_rx.prs_end_stamp[k], irq_rise[i]);
                    end
                    break;
                end
            end
        end
        checks++;
        if (pairs == 0 || irq_rise.size() != u_rx.prs_end_stamp.size()) begin
            fail($sformatf("IRQ: %0d REF_DONE interrupts for %0d reference symbols", irq_rise.size(), u_rx.prs_end_stamp.size()));
        end
        check_merge_pending();

        // Latency: active carriers in, transmitted carriers out, by order
        worst_since(0, 0, worst_latency);
        report_windows();
        u_rx.jitter_max = 0;

        // R25: one data symbol after each of nine rx_clk phase steps of
        // 1.1 ns, taken while rst_n is low, so the latency is seen across a
        // whole period of phase between the clocks
        sweep_latency = 0;
        for (int step = 0; step < 9; step++) begin
            sent     = u_rx.active_stamp.size();
            leaves   = u_tx.launch_stamp.size();
            rst_n    = 1'b0;
            rx_shift = 1.1;
            core_cycles(4);
            rst_n = 1'b1;
            released_at = $realtime;
            u_tx.start(u_tx.expected);
            u_tx.expect_zero(1536);
            rx_align_after_reset();
            u_rx.filler(BINS, 1'b0, 1'b1);
            drain("data symbol after an rx_clk phase step");
            worst_since(sent, leaves, latency);
            sweep_latency = (latency > sweep_latency) ? latency : sweep_latency;
        end
        $display("BENCH: latency %0d cycles in the scenario, %0d over the phase steps", worst_latency, sweep_latency);
        worst_latency = (sweep_latency > worst_latency) ? sweep_latency : worst_latency;

        $display("FIGURE prs_cycles %0d", prs_cycles);
        $display("FIGURE latency_cycles %0d", worst_latency);
        $display("FIGURE tap_start_ns %0.0f", window_ns[0]);
        $display("FIGURE tap_end_ns %0.0f", window_ns[1]);
        $display("FIGURE fft_start_ns %0.0f", window_ns[2]);
        $display("FIGURE fft_end_ns %0.0f", window_ns[3]);
    endtask

    // Worst latency in core cycles over the carriers sent and transmitted
    // from the given positions on, paired by order
    task automatic worst_since(input int sent, input int leaves, output int worst);
        int latency;
        worst = 0;
        checks++;
        if (u_rx.active_stamp.size() - sent != u_tx.launch_stamp.size() - leaves || u_tx.launch_stamp.size() == leaves) begin
            fail($sformatf("LATENCY: %0d active carriers sent, %0d carriers transmitted",
                           u_rx.active_stamp.size() - sent, u_tx.launch_stamp.size() - leaves));
        end
        for (int k = 0; sent + k < u_rx.active_stamp.size() && leaves + k < u_tx.launch_stamp.size(); k++) begin
            latency = cycles_between(u_rx.active_stamp[sent + k], u_tx.launch_stamp[leaves + k]);
            worst = (latency > worst) ? latency : worst;
        end
    endtask

    task automatic wait_ref_idle();
        realtime deadline;
        deadline = $realtime + 40000.0 * period_ns;
        while ((status_value.size() == 0 || status_value[$][ST_REF_BUSY] || irq) && $realtime < deadline) begin
            core_cycles(100);
        end
        core_cycles(400);
    endtask

    // MERGE_PENDING must rise with each REF_DONE interrupt: clear in a poll
    // shortly before it and set in a poll shortly after
    task automatic check_merge_pending();
        realtime frame_time;
        bit      clear_before;
        bit      set_after;
        frame_time = 1500.0;
        foreach (irq_rise[i]) begin
            clear_before = 1'b0;
            set_after    = 1'b0;
            foreach (status_time[k]) begin
                if (status_time[k] > irq_rise[i] - 3.0 * frame_time && status_time[k] < irq_rise[i] - frame_time &&
                    !status_value[k][ST_MERGE_PENDING]) begin
                    clear_before = 1'b1;
                end
                if (status_time[k] > irq_rise[i] - frame_time && status_time[k] < irq_rise[i] + 3.0 * frame_time &&
                    status_value[k][ST_MERGE_PENDING]) begin
                    set_after = 1'b1;
                end
            end
            checks++;
            if (!clear_before || !set_after) begin
                fail($sformatf("STATUS: MERGE_PENDING does not rise with REF_DONE at %0t", irq_rise[i]));
            end
        end
    endtask

    // Longest part of a window in which symbols stream back to back, as
    // [start, end]; the generator leaves gaps around the ready instants
    function automatic void streamed(input realtime from, input realtime to, output realtime part [2]);
        realtime start;
        realtime stop;
        part = '{0.0, 0.0};
        for (int k = 0; k < u_rx.symbol_start.size(); k++) begin
            start = u_rx.symbol_start[k];
            stop  = u_rx.symbol_end[k];
            while (k + 1 < u_rx.symbol_start.size() && u_rx.symbol_start[k + 1] - stop < 64.0 * u_rx.rx_period) begin
                k++;
                stop = u_rx.symbol_end[k];
            end
            start = (start > from) ? start : from;
            stop  = (stop < to) ? stop : to;
            if (stop - start > part[1] - part[0]) begin
                part = '{start, stop};
            end
        end
    endfunction

    // Tap tracker pass: ECHO_CHANGING high. Transform after it: REF_BUSY high
    // with ECHO_CHANGING low. Both lie inside the stage as polled, and each is
    // cut to its longest part with carriers streaming. Of the scenario's
    // reference paths, the one whose tap pass streams longest is reported.
    task automatic report_windows();
        int      first;
        int      last;
        int      after;
        int      final_busy;
        int      passes;
        realtime tap [2];
        realtime transform [2];
        passes = 0;
        first  = 0;
        window_ns = '{0.0, 0.0, 0.0, 0.0};
        while (first < status_value.size()) begin
            if (!status_value[first][ST_ECHO_CHANGING]) begin
                first++;
                continue;
            end
            passes++;
            last = first;
            while (last + 1 < status_value.size() && status_value[last + 1][ST_ECHO_CHANGING]) begin
                last++;
            end
            after = last + 1;
            while (after < status_value.size() && !status_value[after][ST_REF_BUSY]) begin
                after++;
            end
            checks++;
            if (after >= status_value.size()) begin
                fail("WINDOW: no transform seen after the tap tracker pass");
                return;
            end
            final_busy = after;
            while (final_busy + 1 < status_value.size() && status_value[final_busy + 1][ST_REF_BUSY] &&
                   !status_value[final_busy + 1][ST_ECHO_CHANGING]) begin
                final_busy++;
            end
            $display("WINDOW: tap pass polled %0.0f to %0.0f ns (%0d cycles), transform polled %0.0f to %0.0f ns (%0d cycles)",
                     status_time[first], status_time[last], cycles_between(status_time[first], status_time[last]),
                     status_time[after], status_time[final_busy], cycles_between(status_time[after], status_time[final_busy]));
            checks++;
            if (cycles_between(status_time[first], status_time[last]) > TAP_CYCLES ||
                cycles_between(status_time[first], status_time[last]) < TAP_CYCLES / 2) begin
                fail("WINDOW: tap tracker pass window does not match its stated duration");
            end
            checks++;
            if (cycles_between(status_time[after], status_time[final_busy]) > TRANSFORM_CYCLES ||
                cycles_between(status_time[after], status_time[final_busy]) < TRANSFORM_CYCLES / 2) begin
                fail("WINDOW: transform window does not match its stated duration");
            end
            streamed(status_time[first], status_time[last], tap);
            streamed(status_time[after], status_time[final_busy], transform);
            $display("WINDOW: with carriers streaming, tap pass %0.0f to %0.0f ns (%0d cycles), transform %0.0f to %0.0f ns (%0d cycles)",
                     tap[0], tap[1], cycles_between(tap[0], tap[1]), transform[0], transform[1], cycles_between(transform[0], transform[1]));
            if (tap[1] - tap[0] > window_ns[1] - window_ns[0]) begin
                window_ns = '{tap[0], tap[1], transform[0], transform[1]};
            end
            first = final_busy + 1;
        end
        checks++;
        if (passes == 0) begin
            fail("WINDOW: ECHO_CHANGING never seen during the workload");
            return;
        end
        checks++;
        if (cycles_between(window_ns[0], window_ns[1]) < TAP_CYCLES / 2 || cycles_between(window_ns[2], window_ns[3]) < 4096) begin
            fail("WINDOW: data carriers do not stream through the peak windows");
        end
    endtask

    // ------------------------------------------------------------------------
    // Scenario runs compared with the model
    // ------------------------------------------------------------------------

    task automatic test_scenario(input string name);
        string base;
        bit    ok;
        base = scenario(name);
        load_scenario(base, ok);
        if (!ok) begin
            return;
        end
        configure(base);
        catch_up();
        play_checked(name);
        check_expected_registers(base, 1'b1);
    endtask

    // Scenarios one after the other, each from its own rst_n
    task automatic test_scenarios(input string names [$]);
        foreach (names[k]) begin
            if (k > 0) begin
                core_cycles(20);
                #1.3;
                chip_reset(50.0);
            end
            test_scenario(names[k]);
        end
    endtask

    // ------------------------------------------------------------------------
    // Register map over SPI
    // ------------------------------------------------------------------------

    task automatic expect_reset_values(input logic [15:0] tap_config, input string what);
        expect_reg(REG_ID,             16'h50CE,   {what, ": ID"});
        expect_reg(REG_CONTROL,        16'h0000,   {what, ": CONTROL"});
        expect_reg(REG_EVENTS,         16'h0000,   {what, ": EVENTS"});
        expect_reg(REG_IRQ_ENABLE,     16'h0000,   {what, ": IRQ_ENABLE"});
        expect_reg(REG_TAP_CONFIG,     tap_config, {what, ": TAP_CONFIG"});
        expect_reg(REG_FLOOR_MIN,      16'h0001,   {what, ": FLOOR_MIN"});
        expect_reg(REG_DD_CONFIG,      16'h0003,   {what, ": DD_CONFIG"});
        expect_reg(REG_NOISE_FLOOR_HI, 16'h0000,   {what, ": NOISE_FLOOR_HI"});
        expect_reg(REG_NOISE_FLOOR_LO, 16'h0001,   {what, ": NOISE_FLOOR_LO"});
        expect_reg(REG_ECHO_SELECT,    16'h0000,   {what, ": ECHO_SELECT"});
        expect_reg(REG_ECHO_DELAY,     16'h0000,   {what, ": ECHO_DELAY"});
        expect_reg(REG_ECHO_POWER_HI,  16'h0000,   {what, ": ECHO_POWER_HI"});
        expect_reg(REG_ECHO_POWER_LO,  16'h0000,   {what, ": ECHO_POWER_LO"});
        expect_reg(REG_ECHO_COUNT,     16'h0000,   {what, ": ECHO_COUNT"});
        expect_reg(REG_BIST_FAIL,      16'h0000,   {what, ": BIST_FAIL"});
    endtask

    // Writes patterns to a register and reads each back through its mask
    task automatic expect_writable(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] restore,
                                   input string what);
        logic [15:0] pattern [4];
        pattern = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
        foreach (pattern[k]) begin
            u_spi.write_reg(address, pattern[k]);
            expect_reg(address, pattern[k] & mask, what);
        end
        u_spi.write_reg(address, restore);
    endtask

    // A write frame whose chip select rises at the given time after the last
    // rising edge, started at the given offset from a clk edge
    task automatic write_late(input logic [6:0] address, input logic [15:0] data, input realtime tail,
                              input realtime phase);
        u_spi.take_port();
        @(posedge clk);
        #(phase);
        u_spi.write_raw(address, data, tail);
        u_spi.free_port();
    endtask

    task automatic send_protocol_error();
        u_rx.idle(4);
        u_rx.beat(1'b1, 1'b1, 12'h123);
        u_rx.idle(4);
    endtask

    task automatic test_registers();
        logic [31:0] miso_word;
        logic [15:0] value;
        realtime     phase [4];

        // R6: the first frame starts right after rst_n rises
        u_spi.write_reg(REG_TAP_CONFIG, 16'h1357);
        expect_reset_values(16'h1357, "after rst_n");

        // A core flush while the twiddle table is computed lets that
        // computation complete the table, so TW_READY keeps its time
        u_spi.write_reg(REG_CONTROL, CMD_CORE_FLUSH);
        wait_status(ST_TW_READY, 1'b1, TWIDDLE_RESET_CYCLES + 300 - cycles_between(released_at, $realtime),
                    "TW_READY in time after a CORE_FLUSH during the twiddle computation");
        expect_reg(REG_STATUS, 16'h0001, "STATUS idle after rst_n");

        // REVISION of base revision 1: base layers 1, metal 0
        expect_reg(REG_REVISION, 16'h0010, "REVISION after rst_n");

        // Unlisted addresses
        for (int address = 17; address < 128; address++) begin
            expect_reg(7'(address), 16'h0000, "unlisted address");
        end

        // Writable fields and reserved bits
        expect_writable(REG_IRQ_ENABLE, 16'h003F, 16'h0000, "IRQ_ENABLE");
        expect_writable(REG_TAP_CONFIG, 16'hFFFF, 16'h4252, "TAP_CONFIG");
        expect_writable(REG_FLOOR_MIN,  16'hFFFF, 16'h0001, "FLOOR_MIN");
        expect_writable(REG_DD_CONFIG,  DD_CONFIG_MASK, 16'h0003, "DD_CONFIG");
        expect_writable(REG_ECHO_SELECT, 16'h001F, 16'h0000, "ECHO_SELECT");

        // Read-only, command and unlisted addresses ignore writes
        foreach (READ_ONLY[k]) begin
            u_spi.write_reg(READ_ONLY[k], 16'hFFFF);
        end
        u_spi.write_reg(REG_REVISION, 16'hFFFF);
        u_spi.write_reg(7'h33, 16'hFFFF);
        u_spi.write_reg(7'h7F, 16'hFFFF);
        u_spi.write_reg(REG_CONTROL, 16'hFFF8);
        expect_reset_values(16'h4252, "after writes to read-only addresses");
        expect_reg(7'h33, 16'h0000, "unlisted address after a write");
        expect_reg(REG_STATUS, 16'h0001, "STATUS after writes to read-only addresses");
        expect_reg(REG_REVISION, 16'h0010, "REVISION after a write of FFFF");
        u_spi.write_reg(REG_REVISION, 16'h0000);
        expect_reg(REG_REVISION, 16'h0010, "REVISION after a write of 0000");

        // A write frame cut before its 24th bit makes no access
        u_spi.take_port();
        u_spi.frame({1'b0, REG_TAP_CONFIG, 16'h2468, 8'h00}, 23, 40.0, miso_word);
        u_spi.free_port();
        expect_reg(REG_TAP_CONFIG, 16'h4252, "write frame of 23 bits");

        // Bits after the 24th are ignored
        u_spi.take_port();
        u_spi.frame({1'b0, REG_TAP_CONFIG, 16'h2468, 8'hFF}, 32, 40.0, miso_word);
        u_spi.free_port();
        expect_reg(REG_TAP_CONFIG, 16'h2468, "write frame of 32 bits");

        // Frames of 40 bits, past the frame counter's last edge
        u_spi.take_port();
        u_spi.frame({1'b0, REG_TAP_CONFIG, 16'h1357, 8'hFF}, 40, 40.0, miso_word);
        u_spi.free_port();
        expect_reg(REG_TAP_CONFIG, 16'h1357, "write frame of 40 bits");
        u_spi.take_port();
        u_spi.frame({1'b1, REG_TAP_CONFIG, 24'hFFFFFF}, 40, 40.0, miso_word);
        u_spi.free_port();
        checks++;
        if (miso_word !== 32'h0000_1357) begin
            fail($sformatf("REG: read frame of 40 bits returns %h, expected 00001357", miso_word));
        end

        // R7: chip select rises 20 ns after the 24th edge, at several clk phases
        phase = '{0.0, 2.5, 5.0, 7.5};
        foreach (phase[k]) begin
            write_late(REG_TAP_CONFIG, 16'h1000 + 16'(k), 20.0, phase[k] * period_ns / 10.0);
            expect_reg(REG_TAP_CONFIG, 16'h1000 + 16'(k), "write with chip select right after the 24th bit");
            write_late(REG_FLOOR_MIN, 16'h0200 + 16'(k), 1.0, phase[k] * period_ns / 10.0);
            expect_reg(REG_FLOOR_MIN, 16'h0200 + 16'(k), "write with chip select 1 ns after the 24th edge");
        end

        // RW1C events and the interrupt
        send_protocol_error();
        expect_reg(REG_EVENTS, 16'h0001 << EV_RX_PROTOCOL, "RX_PROTOCOL after a lone I beat");
        expect_pin(irq, 1'b0, "irq with IRQ_ENABLE clear");
        u_spi.write_reg(REG_IRQ_ENABLE, 16'h0001 << EV_RX_PROTOCOL);
        core_cycles(8);
        expect_pin(irq, 1'b1, "irq with RX_PROTOCOL enabled");
        u_spi.write_reg(REG_EVENTS, 16'h003F & ~(16'h0001 << EV_RX_PROTOCOL));
        expect_reg(REG_EVENTS, 16'h0001 << EV_RX_PROTOCOL, "EVENTS after writing 1 to other bits");
        u_spi.write_reg(REG_EVENTS, 16'h0000);
        expect_reg(REG_EVENTS, 16'h0001 << EV_RX_PROTOCOL, "EVENTS after writing 0");
        u_spi.write_reg(REG_EVENTS, 16'h0001 << EV_RX_PROTOCOL);
        expect_reg(REG_EVENTS, 16'h0000, "EVENTS after writing 1 to RX_PROTOCOL");
        core_cycles(8);
        expect_pin(irq, 1'b0, "irq after the event is cleared");

        // R7: core flush with chip select right after the last bit, then
        // STATUS in the next frame, at several phases
        for (int k = 0; k < 3; k++) begin
            write_late(REG_CONTROL, CMD_CORE_FLUSH, 20.0, phase[k] * period_ns / 10.0);
            u_spi.read_reg(REG_STATUS, value);
            checks++;
            if (value[ST_TW_READY] !== 1'b0) begin
                fail($sformatf("STATUS: %h in the frame after CORE_FLUSH, twiddle table not being recomputed", value));
            end
            wait_status(ST_TW_READY, 1'b1, TWIDDLE_CYCLES + 1000, "TW_READY after CORE_FLUSH");
            expect_reg(REG_STATUS, 16'h0001, "STATUS settled after CORE_FLUSH");
        end
        expect_reg(REG_TAP_CONFIG, 16'h1003, "TAP_CONFIG kept by CORE_FLUSH");
        expect_reg(REG_IRQ_ENABLE, 16'h0001 << EV_RX_PROTOCOL, "IRQ_ENABLE kept by CORE_FLUSH");
        expect_reg(REG_NOISE_FLOOR_LO, 16'h0203, "NOISE_FLOOR restored to FLOOR_MIN by CORE_FLUSH");

        // Receive flush keeps the registers too
        u_spi.write_reg(REG_CONTROL, CMD_RX_FLUSH);
        expect_reg(REG_TAP_CONFIG, 16'h1003, "TAP_CONFIG kept by RX_FLUSH");
        expect_reg(REG_STATUS, 16'h0001, "STATUS after RX_FLUSH");
        required_checks += 201;
    endtask

    task automatic expect_pin(input logic pin, input logic want, input string what);
        checks++;
        if (pin !== want) begin
            fail($sformatf("PIN: %s: %b, expected %b", what, pin, want));
        end
    endtask

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------

    task automatic test_bist();
        string       base;
        bit          ok;
        logic [15:0] value;
        base = scenario("flat");
        load_scenario(base, ok);
        if (!ok) begin
            return;
        end
        u_spi.write_reg(REG_IRQ_ENABLE, 16'h0001 << EV_BIST_DONE);
        wait_status(ST_TW_READY, 1'b1, TWIDDLE_CYCLES, "TW_READY after rst_n");

        // R8: start BIST at carrier 1,000 of a streaming symbol
        u_tx.stop();
        u_rx.hook_symbol  = 0;
        u_rx.hook_carrier = 1000;
        fork
            u_rx.play(0, 0);
            begin
                @(u_rx.hook);
                u_spi.write_reg(REG_CONTROL, CMD_BIST_START);
                u_spi.read_reg(REG_STATUS, value);
                checks++;
                if (value[ST_BIST_BUSY] !== 1'b1 || value[ST_FLUSHING] !== 1'b1) begin
                    fail($sformatf("STATUS: %h in the frame after BIST_START, BIST_BUSY and FLUSHING expected", value));
                end
                core_cycles(DRAIN_CYCLES);
                expect_quiet(4000, "BIST");
            end
        join
        u_rx.hook_symbol = -1;

        // Receive beats are dropped for the whole run
        u_rx.filler(BINS, 1'b0, 1'b0);
        expect_quiet(10, "BIST with a symbol on the receive bus");

        wait_status(ST_BIST_BUSY, 1'b0, BIST_CYCLES, "BIST_BUSY clear");
        expect_pin(irq, 1'b1, "irq after BIST_DONE");
        expect_reg(REG_EVENTS, 16'h0001 << EV_BIST_DONE, "EVENTS after BIST");
        expect_reg(REG_BIST_FAIL, 16'h0000, "BIST_FAIL");
        wait_status(ST_TW_READY, 1'b1, TWIDDLE_CYCLES, "TW_READY after BIST");
        expect_reg(REG_STATUS, 16'h0001 << ST_TW_READY | 16'h0001 << ST_BIST_PASS, "STATUS after BIST");
        u_spi.write_reg(REG_EVENTS, 16'h003F);
        required_checks += 10;

        // BIST_START while the twiddle table is computed after a core flush:
        // the computation completes first, then BIST runs and passes
        u_spi.write_reg(REG_CONTROL, CMD_CORE_FLUSH);
        u_spi.write_reg(REG_CONTROL, CMD_BIST_START);
        expect_status(16'h0001 << ST_TW_READY | 16'h0001 << ST_FLUSHING, 16'h0001 << ST_FLUSHING,
                      "BIST_START during the twiddle computation");
        expect_pin(irq, 1'b0, "irq before a BIST that waits for the twiddle table");
        wait_irq(TWIDDLE_CYCLES + BIST_CYCLES, "BIST_DONE of a BIST that waited for the twiddle table");
        expect_reg(REG_EVENTS, 16'h0001 << EV_BIST_DONE, "EVENTS after a BIST that waited for the twiddle table");
        expect_reg(REG_BIST_FAIL, 16'h0000, "BIST_FAIL after a BIST that waited for the twiddle table");
        wait_status(ST_TW_READY, 1'b1, TWIDDLE_CYCLES, "TW_READY after a BIST that waited for the twiddle table");
        expect_reg(REG_STATUS, 16'h0001 << ST_TW_READY | 16'h0001 << ST_BIST_PASS,
                   "STATUS after a BIST that waited for the twiddle table");
        u_spi.write_reg(REG_EVENTS, 16'h003F);
        u_spi.write_reg(REG_IRQ_ENABLE, 16'h0000);
        required_checks += 7;

        // Two reference symbols and their merges, compared with the model
        configure(base);
        u_rx.lateness = 0;
        play_checked("after BIST");
        check_expected_registers(base, 1'b1);

        // BIST_INJECT: an injected run fails on every macro, and the plain
        // run after it passes again
        u_spi.write_reg(REG_EVENTS, 16'h003F);
        u_spi.write_reg(REG_IRQ_ENABLE, 16'h0001 << EV_BIST_DONE);
        wait_status(ST_TW_READY, 1'b1, TWIDDLE_CYCLES, "TW_READY before an injected BIST");
        u_spi.write_reg(REG_CONTROL, CMD_BIST_START | CMD_BIST_INJECT);
        expect_bist_outcome(1'b1, BIST_CYCLES, "an injected BIST");
        u_spi.write_reg(REG_CONTROL, CMD_BIST_START);
        expect_bist_outcome(1'b0, BIST_CYCLES, "a plain BIST after an injected one");

        // Writes while the run waits for the twiddle table change the
        // held write data, and must not change the choice
        bist_after_writes(1'b1, '{REG_IRQ_ENABLE, REG_CONTROL}, '{16'h0010, 16'h0000},
                          "an injected BIST followed by writes with bit 3 clear");
        bist_after_writes(1'b0, '{REG_CONTROL, REG_IRQ_ENABLE}, '{CMD_BIST_INJECT, 16'h003F},
                          "a plain BIST followed by writes with bit 3 set");
        u_spi.write_reg(REG_IRQ_ENABLE, 16'h0001 << EV_BIST_DONE);

        // A second BIST_START while a run waits or runs is ignored
        bist_started_twice(1'b1, 1'b0, 16'h0000, "a plain BIST_START while an injected BIST waits");
        bist_started_twice(1'b0, 1'b0, 16'h0000, "an injected BIST_START while a plain BIST waits");
        bist_started_twice(1'b1, 1'b1, 16'h0000, "a plain BIST_START while an injected BIST runs");
        bist_started_twice(1'b0, 1'b1, 16'h0000, "an injected BIST_START while a plain BIST runs");

        // The same with RX_FLUSH in the second write. The receive flush opens
        // core control's clock gate, so a choice loaded on any BIST_START
        // would be taken.
        bist_started_twice(1'b1, 1'b0, CMD_RX_FLUSH, "a plain BIST_START with RX_FLUSH while an injected BIST waits");
        bist_started_twice(1'b0, 1'b1, CMD_RX_FLUSH, "an injected BIST_START with RX_FLUSH while a plain BIST runs");
        u_spi.write_reg(REG_IRQ_ENABLE, 16'h0000);
        required_checks += 1 + 2 * 6 + 5 * 7 + 3 * 8;
    endtask

    // Waits for the end of a BIST run and of the flush release after it.
    // A plain run passes. An injected run sets all nine fail bits and leaves
    // BIST_PASS low, and BIST_DONE is set either way.
    task automatic expect_bist_outcome(input bit injected, input int limit, input string what);
        logic [15:0] fail_bits;
        logic [15:0] status;
        fail_bits = injected ? 16'h01FF : 16'h0000;
        status    = 16'h0001 << ST_TW_READY | (injected ? 16'h0000 : 16'h0001 << ST_BIST_PASS);
        wait_irq(limit, {"BIST_DONE of ", what});
        expect_reg(REG_EVENTS, 16'h0001 << EV_BIST_DONE, {"EVENTS after ", what});
        expect_reg(REG_BIST_FAIL, fail_bits, {"BIST_FAIL after ", what});
        wait_status(ST_TW_READY, 1'b1, TWIDDLE_CYCLES, {"TW_READY after ", what});
        expect_reg(REG_STATUS, status, {"STATUS after ", what});
        u_spi.write_reg(REG_EVENTS, 16'h003F);
        core_cycles(8);
        expect_pin(irq, 1'b0, {"irq after BIST_DONE of ", what, " is cleared"});
    endtask

    // BIST_START after a core flush, so that the run waits for the twiddle
    // table, then the given writes while it waits
    task automatic bist_after_writes(input bit injected, input logic [6:0] address [2], input logic [15:0] data [2],
                                     input string what);
        u_spi.write_reg(REG_CONTROL, CMD_CORE_FLUSH);
        u_spi.write_reg(REG_CONTROL, injected ? CMD_BIST_START | CMD_BIST_INJECT : CMD_BIST_START);
        foreach (address[k]) begin
            u_spi.write_reg(address[k], data[k]);
        end
        expect_status(16'h0001 << ST_TW_READY | 16'h0001 << ST_BIST_BUSY | 16'h0001 << ST_FLUSHING,
                      16'h0001 << ST_FLUSHING, {what, ": run still waiting for the twiddle table"});
        expect_bist_outcome(injected, TWIDDLE_CYCLES + BIST_CYCLES, what);
    endtask

    // A BIST_START with the other choice and the given further commands,
    // written while the first run waits for the twiddle table or once it runs
    task automatic bist_started_twice(input bit injected, input bit running, input logic [15:0] also,
                                      input string what);
        logic [15:0] first;
        logic [15:0] second;
        first  = injected ? CMD_BIST_START | CMD_BIST_INJECT : CMD_BIST_START;
        second = (injected ? CMD_BIST_START : CMD_BIST_START | CMD_BIST_INJECT) | also;
        if (running) begin
            u_spi.write_reg(REG_CONTROL, first);
            wait_status(ST_BIST_BUSY, 1'b1, TWIDDLE_CYCLES, {what, ": BIST_BUSY of the first run"});
            u_spi.write_reg(REG_CONTROL, second);
            expect_status(16'h0001 << ST_BIST_BUSY, 16'h0001 << ST_BIST_BUSY, {what, ": run still busy"});
        end else begin
            u_spi.write_reg(REG_CONTROL, CMD_CORE_FLUSH);
            u_spi.write_reg(REG_CONTROL, first);
            u_spi.write_reg(REG_CONTROL, second);
            expect_status(16'h0001 << ST_TW_READY | 16'h0001 << ST_BIST_BUSY | 16'h0001 << ST_FLUSHING,
                          16'h0001 << ST_FLUSHING, {what, ": run still waiting for the twiddle table"});
        end
        expect_bist_outcome(injected, TWIDDLE_CYCLES + BIST_CYCLES, what);
    endtask

    // ------------------------------------------------------------------------
    // Resets alone in mid-traffic
    // ------------------------------------------------------------------------

    // Streams a reference symbol of the scenario, comparing what leaves from
    // its first carrier on, and disturbs it at carrier 1,300 with the reset
    // given by kind
    task automatic disturb(input int kind, input int symbol, input int index);
        u_tx.start(index);
        u_rx.hook_symbol  = symbol;
        u_rx.hook_carrier = 1300;
        catch_up();
        fork
            u_rx.play(symbol, symbol);
            begin
                @(u_rx.hook);
                case (kind)
                    0: begin
                        #3.7;
                        rst_n = 1'b0;
                        #(4.0 * period_ns + 1.9);
                        rst_n = 1'b1;
                        released_at = $realtime;
                    end
                    1: begin
                        u_spi.write_reg(REG_CONTROL, CMD_RX_FLUSH);
                        flush_edge_at = u_spi.last_edge_at;
                    end
                    default: begin
                        u_spi.write_reg(REG_CONTROL, CMD_CORE_FLUSH);
                        flush_edge_at = u_spi.last_edge_at;
                    end
                endcase
            end
        join
        u_rx.hook_symbol = -1;
        u_tx.stop();
    endtask

    // A data symbol in the first cycle that the receive port takes after a
    // flush command, then the first frame of the scenario. The symbol leaves
    // as zero estimates.
    task automatic after_flush(input string base, input string what);
        u_tx.start(0);
        u_tx.stop_at(frame_carriers());
        u_tx.expect_zero(1536);
        while ($realtime < flush_edge_at + real'(COMMAND_CYCLES) * period_ns) begin
            u_rx.idle(1);
        end
        released_at = $realtime;
        u_rx.filler(BINS, 1'b0, 1'b0);
        catch_up();
        u_rx.play(0, frame_symbols() - 1);
        drain(what);
    endtask

    // Symbols and carriers of the scenario's first frame, up to the data
    // symbol after the first merge
    function automatic int frame_symbols();
        for (int s = 1; s < u_rx.symbols; s++) begin
            if (u_rx.is_prs(s)) begin
                return s;
            end
        end
        return u_rx.symbols;
    endfunction

    function automatic int frame_carriers();
        int count;
        count = 0;
        for (int s = 0; s < frame_symbols(); s++) begin
            for (int bin = 0; bin < u_rx.count_of(s); bin++) begin
                count += int'(active_bin(bin));
            end
        end
        return count;
    endfunction

    task automatic test_resets();
        string       base;
        bit          ok;
        base = scenario("flat");
        load_scenario(base, ok);
        if (!ok) begin
            return;
        end
        configure(base);

        // rst_n in mid-traffic, then an SPI frame from the moment rst_n rises
        // and a data symbol from the first rx_clk edge that can take it
        $display("BENCH: rst_n in mid-traffic at %0t", $realtime);
        disturb(0, 0, 0);
        u_tx.start(0);
        u_tx.stop_at(frame_carriers());
        u_tx.expect_zero(1536);
        fork
            begin
                expect_reset_values(16'h4252, "first frames after rst_n in mid-traffic");
                configure(base);
            end
            begin
                rx_align_after_reset();
                u_rx.filler(BINS, 1'b0, 1'b0);
            end
        join
        catch_up();
        u_rx.play(0, frame_symbols() - 1);
        drain("after rst_n");
        required_checks += 15;

        // Core flush in mid-traffic, in the second frame's reference symbol,
        // STATUS in the next frame
        $display("BENCH: CORE_FLUSH in mid-traffic at %0t", $realtime);
        disturb(2, frame_symbols(), frame_carriers());
        fork
            expect_status(16'h000F, 16'h0000, "reference path and estimate state in the frame after CORE_FLUSH");
            after_flush(base, "after CORE_FLUSH");
        join
        expect_reg(REG_TAP_CONFIG, tap_setting(base), "TAP_CONFIG kept by CORE_FLUSH");
        required_checks += 2;

        // Core flush while the IFFT runs, after the second frame's reference
        // symbol compared whole
        $display("BENCH: CORE_FLUSH during the IFFT at %0t", $realtime);
        u_tx.start(frame_carriers());
        u_tx.stop_at(frame_carriers() + 1536);
        u_rx.lateness = 0;
        u_rx.play(frame_symbols(), frame_symbols());
        drain("second frame's reference symbol");
        core_cycles(5000);
        expect_status(16'h0002, 16'h0002, "REF_BUSY before the flush");
        u_spi.write_reg(REG_CONTROL, CMD_CORE_FLUSH);
        flush_edge_at = u_spi.last_edge_at;
        fork
            expect_status(16'h000F, 16'h0000, "reference path idle in the frame after CORE_FLUSH");
            after_flush(base, "after CORE_FLUSH during the IFFT");
        join
        required_checks += 2;

        // Receive flush in mid-traffic, from a state like that after rst_n
        chip_reset(50.0);
        configure(base);
        $display("BENCH: RX_FLUSH in mid-traffic at %0t", $realtime);
        disturb(1, 0, 0);
        after_flush(base, "after RX_FLUSH");
        expect_reg(REG_TAP_CONFIG, tap_setting(base), "TAP_CONFIG kept by RX_FLUSH");
        required_checks += 1;

        // R24: rst_n released between the I and Q beats of a reference
        // symbol's bin 0, and between its bin 0 and bin 1. Both symbols are
        // lost whole.
        for (int early = 0; early < 2; early++) begin
            $display("BENCH: rst_n released %0d beats before the Q beat of bin 0 at %0t", early + 1, $realtime);
            u_tx.start(0);
            u_tx.stop_at(frame_carriers());
            rst_n = 1'b0;
            u_rx.idle(3);
            #3.1;
            rst_n = 1'b1;
            released_at = $realtime;
            u_rx.idle(early);
            u_rx.filler(BINS, 1'b1, 1'b0);
            configure(base);
            catch_up();
            u_rx.play(0, frame_symbols() - 1);
            drain("after rst_n between the I and Q beats");
        end

        // rst_n during an injected BIST run, then a plain run that passes.
        // The injected run before it leaves its fail bits and BIST_DONE
        // uncleared, so that the reset has them to clear.
        $display("BENCH: rst_n during an injected BIST at %0t", $realtime);
        chip_reset(50.0);
        u_spi.write_reg(REG_IRQ_ENABLE, 16'h0001 << EV_BIST_DONE);
        wait_status(ST_TW_READY, 1'b1, TWIDDLE_CYCLES, "TW_READY before an injected BIST");
        u_spi.write_reg(REG_CONTROL, CMD_BIST_START | CMD_BIST_INJECT);
        wait_irq(BIST_CYCLES, "BIST_DONE of an injected BIST");
        expect_reg(REG_BIST_FAIL, 16'h01FF, "BIST_FAIL after an injected BIST");
        wait_status(ST_TW_READY, 1'b1, TWIDDLE_CYCLES, "TW_READY after an injected BIST");
        u_spi.write_reg(REG_CONTROL, CMD_BIST_START | CMD_BIST_INJECT);
        wait_status(ST_BIST_BUSY, 1'b1, TWIDDLE_CYCLES, "BIST_BUSY of a second injected BIST");
        core_cycles(1000);
        chip_reset(5.0 * period_ns);
        expect_reg(REG_BIST_FAIL, 16'h0000, "BIST_FAIL after rst_n during an injected BIST");
        expect_reg(REG_STATUS, 16'h0000, "STATUS in the first frame after rst_n during an injected BIST");
        expect_reg(REG_EVENTS, 16'h0000, "EVENTS after rst_n during an injected BIST");
        u_spi.write_reg(REG_IRQ_ENABLE, 16'h0001 << EV_BIST_DONE);
        wait_status(ST_TW_READY, 1'b1, TWIDDLE_CYCLES, "TW_READY after rst_n during an injected BIST");
        u_spi.write_reg(REG_CONTROL, CMD_BIST_START);
        expect_bist_outcome(1'b0, BIST_CYCLES, "a plain BIST after rst_n during an injected one");
        required_checks += 9 + 6;
    endtask

    function automatic logic [15:0] tap_setting(input string base);
        logic [15:0] value;
        value = 16'h4252;
        if (exists({base, ".cfg.hex"})) begin
            for (int i = 0; i < SETTING_LINES; i++) begin
                setting_line[i] = '1;
            end
            $readmemh({base, ".cfg.hex"}, setting_line);
            for (int i = 0; i < SETTING_LINES && setting_line[i] !== 24'hffffff; i++) begin
                if (setting_line[i][22:16] == REG_TAP_CONFIG) begin
                    value = setting_line[i][15:0];
                end
            end
        end
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // Aborted and colliding symbols
    // ------------------------------------------------------------------------

    // Plays one symbol of the loaded scenario at once, with its carriers
    // compared with zero estimates. A count below 2,048 cuts it there by
    // RX_FLUSH: the bus pauses, the flush acts, and the rest of the symbol
    // follows and must be dropped.
    task automatic zero_symbol(input int symbol, input int count);
        int active;
        active = 0;
        for (int bin = 0; bin < count; bin++) begin
            active += int'(active_bin(bin));
        end
        u_tx.start(u_tx.expected);
        u_tx.expect_zero(active);
        cut_symbol(symbol, count);
        drain($sformatf("symbol %0d with %0d carriers", symbol, count));
    endtask

    // Plays one symbol at once, cut at carrier count by RX_FLUSH when count
    // is below 2,048
    task automatic cut_symbol(input int symbol, input int count);
        u_rx.lateness = u_rx.gap_of(symbol);
        if (count < BINS) begin
            u_rx.hook_symbol  = symbol;
            u_rx.hook_carrier = count;
            u_rx.hook_hold    = 1'b1;
            fork
                u_rx.play(symbol, symbol);
                begin
                    @(u_rx.hook);
                    core_cycles(DRAIN_CYCLES);
                    u_spi.write_reg(REG_CONTROL, CMD_RX_FLUSH);
                    while ($realtime < u_spi.last_edge_at + real'(COMMAND_CYCLES) * period_ns) begin
                        @(posedge clk);
                    end
                    u_rx.hook_release = 1'b1;
                end
            join
            u_rx.hook_symbol = -1;
            u_rx.hook_hold   = 1'b0;
        end else begin
            u_rx.play(symbol, symbol);
        end
    endtask

    task automatic wait_received(input int count, input string what);
        realtime deadline;
        deadline = $realtime + 2000.0 * period_ns;
        while (u_tx.received < count && $realtime < deadline) begin
            core_cycles(16);
        end
        core_cycles(DRAIN_CYCLES);
        checks++;
        if (u_tx.received != count) begin
            fail($sformatf("TX: %s: %0d carriers sent, %0d expected", what, u_tx.received, count));
        end
    endtask

    task automatic expect_status(input logic [15:0] mask, input logic [15:0] want, input string what);
        logic [15:0] value;
        u_spi.read_reg(REG_STATUS, value);
        checks++;
        if ((value & mask) !== want) begin
            fail($sformatf("STATUS: %s: %h, expected %h under mask %h", what, value, want, mask));
        end
    endtask

    task automatic wait_irq(input int limit, input string what);
        realtime deadline;
        deadline = $realtime + real'(limit) * period_ns;
        while (!irq && $realtime < deadline) begin
            core_cycles(50);
        end
        checks++;
        if (!irq) begin
            fail($sformatf("IRQ: %s not seen within %0d cycles", what, limit));
        end
    endtask

    // R13, R9 and the merge rules, from the specification: every carrier
    // before the first completed merge leaves as a zero estimate
    task automatic test_abort();
        string base;
        bit    ok;
        int    earlier;
        base = scenario("flat");
        load_scenario(base, ok);
        if (!ok) begin
            return;
        end
        u_spi.write_reg(REG_IRQ_ENABLE, 16'h0001 << EV_REF_DONE);

        // R13: a reference symbol right behind another is missed
        zero_symbol(0, BINS);
        zero_symbol(0, BINS);
        expect_reg(REG_EVENTS, 16'h0001 << EV_PRS_MISSED, "PRS_MISSED after back-to-back reference symbols");
        expect_status(16'h000E, 16'h0002, "REF_BUSY while the first reference symbol is processed");
        u_spi.write_reg(REG_EVENTS, 16'h003F);
        wait_irq(32000, "REF_DONE");
        expect_status(16'h000E, 16'h0004, "MERGE_PENDING after REF_DONE");
        u_spi.write_reg(REG_EVENTS, 16'h003F);

        // A reference symbol drops the pending result at its bin 0
        zero_symbol(0, BINS);
        expect_status(16'h000E, 16'h0002, "pending result dropped by a reference symbol");
        wait_irq(32000, "REF_DONE");
        u_spi.write_reg(REG_EVENTS, 16'h003F);

        // R9: the merge symbol cut at bin 1,000 leaves the merge pending
        zero_symbol(1, 1000);
        expect_status(16'h000E, 16'h0004, "MERGE_PENDING after a merge symbol cut at bin 1,000");
        expect_reg(REG_EVENTS, 16'h0000, "no MERGE_DONE for a cut merge symbol");

        // The next data symbol merges
        zero_symbol(2, BINS);
        expect_status(16'h000E, 16'h0008, "EST_VALID after the merge symbol");
        expect_reg(REG_EVENTS, 16'h0001 << EV_MERGE_DONE, "MERGE_DONE after the merge symbol");
        u_spi.write_reg(REG_EVENTS, 16'h003F);

        // Case 2.2: a data symbol cut at bin 1,000 leaves bins 1,000 on
        // undecided in the next symbol, which sends their estimates and
        // weights unchanged from the symbol before the cut
        u_tx.stop();
        earlier = u_tx.received;
        u_rx.lateness = u_rx.gap_of(2);
        u_rx.play(2, 2);
        wait_received(earlier + 1536, "data symbol before the cut");
        cut_symbol(1, 1000);
        wait_received(earlier + 1536 + 768, "data symbol cut at bin 1,000");
        u_rx.lateness = u_rx.gap_of(2);
        u_rx.play(2, 2);
        wait_received(earlier + 2 * 1536 + 768, "data symbol after the cut");
        for (int k = 768; k < 1536; k++) begin
            checks++;
            if (u_tx.received_word[earlier + 1536 + 768 + k] !== u_tx.received_word[earlier + k]) begin
                fail($sformatf("TX: carrier %0d after the cut sends %h, before the cut %h", k,
                               u_tx.received_word[earlier + 1536 + 768 + k], u_tx.received_word[earlier + k]));
            end
        end

        // Model scenario with cut symbols, when there is one
        base = scenario("abort");
        if (exists({base, ".sym.hex"})) begin
            core_cycles(20);
            chip_reset(50.0);
            load_scenario(base, ok);
            if (!ok) begin
                return;
            end
            configure(base);
            catch_up();
            u_rx.cut_short = 1'b1;
            u_tx.start(0);
            fork
                u_rx.play(0, u_rx.symbols - 1);
                forever begin
                    @(u_rx.short_end);
                    core_cycles(DRAIN_CYCLES);
                    u_spi.write_reg(REG_CONTROL, CMD_RX_FLUSH);
                    while ($realtime < u_spi.last_edge_at + real'(COMMAND_CYCLES) * period_ns) begin
                        @(posedge clk);
                    end
                    u_rx.hook_release = 1'b1;
                    cuts++;
                end
            join_any
            drain("abort");
            check_expected_registers(base, 1'b1);
            checks++;
            if (cuts == 0) begin
                fail("ABORT: the scenario holds no short symbol to cut");
            end
        end else begin
            $display("BENCH: no %s scenario in the vector set, cut symbols checked against the specification only", base);
        end

        // A receive FIFO overflow cuts a symbol like a flush
        rx_overflow();
    endtask

    // With rx_clk 25% fast, carriers arrive every 16 ns while the transmit
    // bus sends one every 20 ns. Over the 768 active bins of the upper band
    // about 150 carriers pile up, far more than the FIFO, the output queue
    // and the carrier pipeline hold, so the FIFO fills within that band.
    localparam int OVERFLOW_PPM = 250000;

    // The flat scenario is played up to its last data symbol, which then
    // streams with rx_clk fast. The symbol before it sends the estimates
    // that it leaves in E0 and E1.
    task automatic rx_overflow();
        string base;
        bit    ok;
        int    normal_ppm;
        int    fast_symbol;
        int    earlier;
        int    before_first;
        int    cut_first;
        int    model_first;
        int    kept;
        base = scenario("flat");
        core_cycles(20);
        chip_reset(50.0);
        load_scenario(base, ok);
        if (!ok) begin
            return;
        end
        fast_symbol = u_rx.symbols - 1;
        checks++;
        if (fast_symbol < 2 || u_rx.is_prs(fast_symbol) || u_rx.count_of(fast_symbol) != BINS) begin
            fail("OVERFLOW: the flat scenario does not end with a whole data symbol");
            return;
        end
        configure(base);
        u_spi.write_reg(REG_IRQ_ENABLE, 16'h0001 << EV_RX_OVERFLOW);

        // Symbols before the last, compared with the model
        $display("BENCH: receive FIFO overflow at %0t", $realtime);
        model_first = 0;
        for (int s = 0; s < fast_symbol; s++) begin
            for (int bin = 0; bin < u_rx.count_of(s); bin++) begin
                model_first += int'(active_bin(bin));
            end
        end
        u_tx.start(0);
        u_tx.stop_at(model_first);
        catch_up();
        u_rx.play(0, fast_symbol - 1);
        drain("flat scenario before an overflow");
        before_first = u_tx.received - 1536;
        u_spi.write_reg(REG_EVENTS, 16'h003F);
        expect_pin(irq, 1'b0, "irq before the overflow");

        // Last symbol with rx_clk fast: the carriers that leave are the
        // model's first carriers of that symbol, and the rest is dropped
        u_tx.stop();
        earlier    = u_tx.received;
        normal_ppm = rx_ppm;
        rx_ppm     = OVERFLOW_PPM;
        u_rx.idle(2);
        u_rx.lateness = u_rx.gap_of(fast_symbol);
        u_rx.play(fast_symbol, fast_symbol);
        rx_ppm = normal_ppm;
        u_rx.idle(2);
        core_cycles(DRAIN_CYCLES);
        kept = u_tx.received - earlier;
        checks++;
        if (kept < 15 || kept >= 768) begin
            fail($sformatf("TX: %0d carriers of a symbol streamed 25%% fast, expected 15 to 767", kept));
        end
        for (int k = 0; k < kept && k < 1536; k++) begin
            checks++;
            if (u_tx.received_word[earlier + k] !== u_tx.expect_line[model_first + k][32:0]) begin
                fail($sformatf("TX: carrier %0d before the overflow sends %h, model %h", k,
                               u_tx.received_word[earlier + k], u_tx.expect_line[model_first + k][32:0]));
            end
        end
        expect_pin(irq, 1'b1, "irq with RX_OVERFLOW enabled");
        expect_reg(REG_EVENTS, 16'h0001 << EV_RX_OVERFLOW, "EVENTS after an overflow");
        u_spi.write_reg(REG_EVENTS, 16'h003F);
        core_cycles(8);
        expect_pin(irq, 1'b0, "irq after RX_OVERFLOW is cleared");

        // The same symbol again at the normal rate is taken whole. Its bins
        // after the cut are undecided and send the estimates and weights
        // of the symbol before the overflow.
        cut_first = u_tx.received;
        u_rx.lateness = u_rx.gap_of(fast_symbol);
        u_rx.play(fast_symbol, fast_symbol);
        wait_received(cut_first + 1536, "data symbol after an overflow");
        for (int k = kept; k < 1536 && kept > 0; k++) begin
            checks++;
            if (u_tx.received_word[cut_first + k] !== u_tx.received_word[before_first + k]) begin
                fail($sformatf("TX: carrier %0d after the overflow sends %h, before it %h", k,
                               u_tx.received_word[cut_first + k], u_tx.received_word[before_first + k]));
            end
        end
        expect_reg(REG_EVENTS, 16'h0000, "EVENTS after the symbol that follows an overflow");
        $display("BENCH: %0d carriers left before the overflow", kept);
        required_checks += 800;
    endtask

    // ------------------------------------------------------------------------
    // Flushes, resets and rules without model vectors
    // ------------------------------------------------------------------------

    // The receive reset synchronizer counts rx_clk edges only. Whatever the
    // phase of rst_n against clk, a start on the third rx_clk edge after
    // rst_n rises meets an unarmed port and is dropped, and a start on the
    // fourth is taken.
    task automatic rx_reset_phases();
        for (int step = 0; step < 10; step++) begin
            for (int edge_count = RX_FIRST_EDGE - 1; edge_count <= RX_FIRST_EDGE; edge_count++) begin
                @(posedge rx_clk);
                rst_n = 1'b0;
                repeat (4) @(posedge rx_clk);
                #(0.4 + real'(step) * u_rx.rx_period / 10.0);
                rst_n = 1'b1;
                released_at = $realtime;
                u_tx.start(u_tx.expected);
                u_tx.expect_zero((edge_count == RX_FIRST_EDGE) ? 7 : 0);
                u_rx.idle(edge_count - 2);
                u_rx.filler(8, 1'b0, 1'b0);
                drain($sformatf("start on rx_clk edge %0d after rst_n, released %0d tenths of a period after an edge",
                                edge_count, step));
            end
        end
    endtask

    // The first frame of the loaded scenario from the first symbol start
    // that the receive port takes after a flush command. lead moves the
    // second symbol that many rx_clk cycles earlier.
    task automatic frame_after_flush(input int lead, input string what);
        u_tx.start(0);
        u_tx.stop_at(frame_carriers());
        while ($realtime < flush_edge_at + real'(COMMAND_CYCLES) * period_ns) begin
            u_rx.idle(1);
        end
        released_at = $realtime;
        u_rx.lateness = u_rx.gap_of(0) + lead;
        u_rx.play(0, frame_symbols() - 1);
        drain(what);
    endtask

    // A reference symbol, flushed by CORE_FLUSH the given number of cycles
    // after its last carrier, then the first frame at once. The transform
    // that the flush ended must not act on the next reference path.
    task automatic flush_in_transform(input int delay, input logic [15:0] status, input string what);
        u_tx.stop();
        u_rx.lateness = u_rx.gap_of(0);
        u_rx.play(0, 0);
        core_cycles(delay);
        expect_status(16'h0012, status, {"reference path before CORE_FLUSH ", what});
        u_spi.write_reg(REG_CONTROL, CMD_CORE_FLUSH);
        flush_edge_at = u_spi.last_edge_at;
        frame_after_flush(0, {"first frame after CORE_FLUSH ", what});
    endtask

    // rst_n asserted around the cycle in which BIST ends. The run's timing
    // is taken from a first run whose BIST_DONE interrupt is seen. Whatever
    // the cycle, no event survives the reset.
    task automatic reset_at_bist_end();
        realtime start_edge;
        realtime until_irq;
        realtime deadline;
        u_spi.write_reg(REG_IRQ_ENABLE, 16'h0001 << EV_BIST_DONE);
        wait_status(ST_TW_READY, 1'b1, TWIDDLE_CYCLES, "TW_READY before BIST");
        write_late(REG_CONTROL, CMD_BIST_START, 40.0, 0.0);
        start_edge = u_spi.last_edge_at;
        deadline   = $realtime + real'(BIST_CYCLES) * period_ns;
        while (!irq && $realtime < deadline) begin
            #1;
        end
        until_irq = $realtime - start_edge;
        checks++;
        if (!irq) begin
            fail("IRQ: BIST_DONE not seen");
            return;
        end
        for (int early = 0; early < 4; early++) begin
            wait_status(ST_TW_READY, 1'b1, TWIDDLE_CYCLES, "TW_READY before BIST");
            write_late(REG_CONTROL, CMD_BIST_START, 40.0, 0.0);
            #(u_spi.last_edge_at + until_irq - (real'(early) + 0.5) * period_ns - $realtime);
            chip_reset(5.0 * period_ns);
            expect_reg(REG_EVENTS, 16'h0000, $sformatf("EVENTS after rst_n %0d.5 cycles before BIST_DONE reaches irq", early));
            expect_reg(REG_STATUS, 16'h0000, "STATUS in the first frame after rst_n");
        end
    endtask

    // Noise floor over one pass of zero taps, from the recursion of the tap
    // tracker section. Every bin is noise, since S' = 0. Returns the floor
    // left by bin 2,047 and the lowest floor left by bins 1,024 to 2,047.
    function automatic void zero_tap_floor(input longint floor_in, input int shift, input longint floor_min,
                                           output longint floor_out, output longint lowest);
        longint floor;
        longint rounding;
        longint share;
        floor    = (floor_in < floor_min) ? floor_min : floor_in;
        rounding = (shift == 0) ? 0 : (longint'(1) << (shift - 1));
        share    = (floor_min + rounding) >> shift;
        if (share > (longint'(32'hFFFF_FFFF) >> shift)) begin
            share = longint'(32'hFFFF_FFFF) >> shift;
        end
        lowest = longint'(32'hFFFF_FFFF);
        for (int bin = 0; bin < BINS; bin++) begin
            floor = floor + share - (floor >> shift);
            if (bin >= BINS / 2 && floor < lowest) begin
                lowest = floor;
            end
        end
        floor_out = floor;
    endfunction

    // Reference symbols of zero carriers give zero taps, so NOISE_FLOOR
    // follows the floor recursion alone and is known exactly for every
    // floor shift and FLOOR_MIN
    task automatic zero_tap_passes();
        int          shift [3];
        logic [15:0] floor_min [3];
        longint      floor;
        longint      lowest;
        logic [15:0] high;
        logic [15:0] low;
        shift     = '{0, 2, 6};
        floor_min = '{16'hFFFF, 16'h1235, 16'h0077};
        u_tx.stop();
        u_spi.write_reg(REG_IRQ_ENABLE, 16'h0001 << EV_REF_DONE);
        u_spi.write_reg(REG_FLOOR_MIN, floor_min[0]);
        u_spi.write_reg(REG_CONTROL, CMD_CORE_FLUSH);
        floor = longint'(floor_min[0]);
        wait_status(ST_TW_READY, 1'b1, TWIDDLE_CYCLES + 100, "TW_READY after CORE_FLUSH");
        foreach (shift[k]) begin
            u_spi.write_reg(REG_TAP_CONFIG, 16'(shift[k]) << 12 | 16'h0252);
            u_spi.write_reg(REG_FLOOR_MIN, floor_min[k]);
            u_rx.constant(BINS, 1'b1, 24'h000000);
            wait_irq(32000, "REF_DONE after a reference symbol of zero carriers");
            u_spi.write_reg(REG_EVENTS, 16'h003F);
            zero_tap_floor(floor, shift[k], longint'((floor_min[k] == 0) ? 16'h1 : floor_min[k]), floor, lowest);
            u_spi.read_reg(REG_NOISE_FLOOR_HI, high);
            u_spi.read_reg(REG_NOISE_FLOOR_LO, low);
            checks++;
            if ({high, low} !== 32'(lowest)) begin
                fail($sformatf("REG: NOISE_FLOOR %h%h after zero taps with floor shift %0d and FLOOR_MIN %h, expected %h",
                               high, low, shift[k], floor_min[k], 32'(lowest)));
            end
        end
        expect_reg(REG_ECHO_COUNT, 16'h0000, "ECHO_COUNT after zero taps");
    endtask

    // Reads the whole echo list and checks the rules of the echo list
    // section: rank order, kept power, spacing, guard flag, empty entries.
    // Returns the count and the entries as read.
    task automatic check_echo_rules(input string what, output logic [15:0] count, output logic [15:0] delay [32],
                                    output logic [31:0] power [32]);
        logic [15:0] high;
        logic [15:0] low;
        int          distance;
        int          lead;
        u_spi.read_reg(REG_ECHO_COUNT, count);
        checks++;
        if (count > 32) begin
            fail($sformatf("ECHO: %s: ECHO_COUNT %0d above 32", what, count));
            return;
        end
        for (int entry = 0; entry < 32; entry++) begin
            u_spi.write_reg(REG_ECHO_SELECT, 16'(entry));
            u_spi.read_reg(REG_ECHO_DELAY, delay[entry]);
            u_spi.read_reg(REG_ECHO_POWER_HI, high);
            u_spi.read_reg(REG_ECHO_POWER_LO, low);
            power[entry] = {high, low};
            checks++;
            if (entry >= count) begin
                if (delay[entry] !== 16'h0 || power[entry] !== 32'h0) begin
                    fail($sformatf("ECHO: %s: entry %0d of %0d reads delay %h power %h", what, entry, count,
                                   delay[entry], power[entry]));
                end
                continue;
            end
            lead = 31;
            while (lead > 0 && !power[entry][lead]) begin
                lead--;
            end
            if (delay[entry][15] !== 1'b1 || delay[entry][13:11] !== 3'b000 ||
                delay[entry][14] !== (delay[entry][10:0] >= 507 && delay[entry][10:0] <= 1541) ||
                (lead >= 8 && (power[entry] & ((32'h1 << (lead - 7)) - 32'h1)) !== 32'h0)) begin
                fail($sformatf("ECHO: %s: entry %0d reads delay %h power %h", what, entry, delay[entry], power[entry]));
            end
            if (entry > 0 && !(power[entry] < power[entry-1] ||
                               power[entry] == power[entry-1] && delay[entry][10:0] > delay[entry-1][10:0])) begin
                fail($sformatf("ECHO: %s: entry %0d (delay %0d power %h) ranks above entry %0d (delay %0d power %h)",
                               what, entry, delay[entry][10:0], power[entry], entry - 1, delay[entry-1][10:0], power[entry-1]));
            end
            for (int other = 0; other < entry; other++) begin
                distance = (int'(delay[entry][10:0]) - int'(delay[other][10:0]) + BINS) % BINS;
                distance = (distance > BINS / 2) ? BINS - distance : distance;
                if (distance <= 8) begin
                    fail($sformatf("ECHO: %s: entries %0d and %0d lie %0d delays apart", what, other, entry, distance));
                end
            end
        end
        $display("BENCH: %s: %0d echo entries checked against the rules", what, count);
    endtask

    // Expected lists of the crowded test, one per pass and per capacity from
    // 16 to 32, as {capacity, pass, register or echo pseudo-address, value}
    logic [39:0] crowded_line [0:4095];

    // Compares the list as read with the model's list for the capacity whose
    // count it shows. The pin-visible count tells the capacity, since the
    // model gives a different count for every capacity on this input.
    task automatic check_echo_model(input int pass, input logic [15:0] count, input logic [15:0] delay [32],
                                    input logic [31:0] power [32], inout int capacity, input string what);
        int          found;
        int          compared;
        int          entry;
        int          field;
        logic [15:0] value;
        logic [15:0] floor_high;
        logic [15:0] floor_low;
        found = 0;
        for (int i = 0; i < 4096 && crowded_line[i] !== 40'hFFFFFFFFFF; i++) begin
            if (int'(crowded_line[i][31:24]) == pass && crowded_line[i][23:16] == 8'(REG_ECHO_COUNT) &&
                crowded_line[i][15:0] == count) begin
                found = int'(crowded_line[i][39:32]);
            end
        end
        checks++;
        if (found == 0) begin
            fail($sformatf("ECHO: %s: ECHO_COUNT %0d is the model's count for no capacity from 16 to 32", what, count));
            return;
        end
        if (capacity != 0 && found != capacity) begin
            fail($sformatf("ECHO: %s: count %0d gives capacity %0d, an earlier pass gave %0d", what, count, found, capacity));
        end
        capacity = found;
        u_spi.read_reg(REG_NOISE_FLOOR_HI, floor_high);
        u_spi.read_reg(REG_NOISE_FLOOR_LO, floor_low);
        compared = 0;
        for (int i = 0; i < 4096 && crowded_line[i] !== 40'hFFFFFFFFFF; i++) begin
            if (int'(crowded_line[i][39:32]) != capacity || int'(crowded_line[i][31:24]) != pass) begin
                continue;
            end
            if (crowded_line[i][23:16] >= ECHO_PSEUDO_BASE) begin
                entry = (int'(crowded_line[i][23:16]) - ECHO_PSEUDO_BASE) / 3;
                field = (int'(crowded_line[i][23:16]) - ECHO_PSEUDO_BASE) % 3;
                value = (field == 0) ? delay[entry] : (field == 1) ? power[entry][31:16] : power[entry][15:0];
            end else if (crowded_line[i][23:16] == 8'(REG_NOISE_FLOOR_HI)) begin
                value = floor_high;
            end else if (crowded_line[i][23:16] == 8'(REG_NOISE_FLOOR_LO)) begin
                value = floor_low;
            end else begin
                value = count;
            end
            checks++;
            compared++;
            if (value !== crowded_line[i][15:0]) begin
                fail($sformatf("ECHO: %s: capacity %0d, model address %h reads %h, expected %h", what, capacity,
                               crowded_line[i][23:16], value, crowded_line[i][15:0]));
            end
        end
        checks++;
        if (compared != 3 + 3 * int'(count)) begin
            fail($sformatf("ECHO: %s: %0d model lines for %0d entries", what, compared, count));
        end
        $display("BENCH: %s: list of %0d entries equal to the model's for a capacity of %0d", what, count, capacity);
    endtask

    // With a threshold shift of 0 most noise bins are admitted, so the list
    // fills and every rule of ranking and suppression is exercised. On this
    // input the strongest path, at delay 0, is decided last and removes two
    // entries near it, so a full list ends one entry below its capacity.
    // The second pass takes a long-term shift of 1, below its start-up
    // shift, and a FLOOR_MIN above the floor that the first pass leaves.
    task automatic crowded_echo_list();
        string       path;
        logic [15:0] count;
        logic [15:0] delay [32];
        logic [31:0] power [32];
        int          capacity;
        logic [15:0] tap_config [2];
        logic [15:0] floor_min [2];
        tap_config = '{16'h4052, 16'h4012};
        floor_min  = '{16'h0077, 16'h0200};
        path = {case_dir, "/crowded_echo.reg.hex"};
        checks++;
        if (!exists(path)) begin
            fail($sformatf("ECHO: %s missing", path));
            return;
        end
        for (int i = 0; i < 4096; i++) begin
            crowded_line[i] = '1;
        end
        $readmemh(path, crowded_line);
        capacity = 0;
        u_tx.stop();
        for (int frame = 0; frame < 2; frame++) begin
            u_spi.write_reg(REG_TAP_CONFIG, tap_config[frame]);
            u_spi.write_reg(REG_FLOOR_MIN, floor_min[frame]);
            u_rx.lateness = u_rx.gap_of(0);
            u_rx.play(0, 0);
            wait_irq(32000, "REF_DONE with a threshold shift of 0");
            u_spi.write_reg(REG_EVENTS, 16'h003F);
            check_echo_rules($sformatf("echo list of pass %0d with a threshold shift of 0", frame + 1), count, delay, power);
            check_echo_model(frame + 1, count, delay, power, capacity,
                             $sformatf("echo list of pass %0d with a threshold shift of 0", frame + 1));
        end
        required_checks += 2 * 48;
    endtask

    task automatic test_replay();
        string base;
        bit    ok;

        // Receive reset release at ten phases
        rx_reset_phases();

        // Core flush early in the IFFT and early in the FFT. In both cases
        // the new reference symbol starts before the ended transform would
        // have finished.
        base = scenario("flat");
        load_scenario(base, ok);
        if (!ok) begin
            return;
        end
        wait_status(ST_TW_READY, 1'b1, TWIDDLE_CYCLES, "TW_READY after rst_n");
        flush_in_transform(200, 16'h0002, "early in the IFFT");
        flush_in_transform(TRANSFORM_CYCLES + TAP_CYCLES + 200, 16'h0002, "early in the FFT");

        // A data symbol that streams while the reference path waits for the
        // twiddle table after a flush is not captured
        base = scenario("workload");
        load_scenario(base, ok);
        if (!ok) begin
            return;
        end
        u_spi.write_reg(REG_CONTROL, CMD_CORE_FLUSH);
        flush_edge_at = u_spi.last_edge_at;
        frame_after_flush(500, "first frame with a data symbol during the twiddle wait");

        // rst_n at the end of BIST
        reset_at_bist_end();

        // Noise floor of zero taps, and a crowded echo list
        zero_tap_passes();
        base = scenario("flat");
        load_scenario(base, ok);
        if (!ok) begin
            return;
        end
        crowded_echo_list();
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    // Simulated time limits, about 1.5 times each run's length
    function automatic int watchdog_for(input string name);
        case (name)
            "floor":   return 10000;
            "echo":    return 12000;
            "offset":  return 4000;
            "bist":    return 4500;
            "resets":  return 6000;
            "replay":  return 6000;
            default:   return 3000;
        endcase
    endfunction

    // rst_n starts high and falls after 50 ns, once the reset synchronizers
    // have released, so that every reset net of the chip falls with an edge
    // whatever the power-up state of the simulation
    initial begin
        rst_n     = 1'b1;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 10.0;
        end
        if (!$value$plusargs("rx_ppm=%d", rx_ppm)) begin
            rx_ppm = 300;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("cases=%s", case_dir)) begin
            case_dir = "tests/cases";
        end
        if (!$value$plusargs("case=%s", case_name)) begin
            case_name = "";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
            watchdog_us = watchdog_for(test_name);
        end
        void'($urandom(seed));
        $display("BENCH: test %s, clk %0.3f ns, rx_clk %0d ppm, seed %0d", test_name, period_ns, rx_ppm, seed);

        fork
            core_clock();
            rx_clock();
            begin
                #(real'(watchdog_us) * 1000.0);
                $display("ERROR: watchdog: test %s still running after %0d us", test_name, watchdog_us);
                $display("BENCH FAIL");
                $error("watchdog");
                $finish;
            end
        join_none

        #50.0;
        rst_n = 1'b0;
        #95.3;
        rst_n = 1'b1;
        released_at = $realtime;

        case (test_name)
            "workload":  test_workload();
            "registers": test_registers();
            "bist":      test_bist();
            "resets":    test_resets();
            "abort":     test_abort();
            "flat":      test_scenarios('{"flat", "two_path"});
            "floor":     test_scenarios('{"snr_step"});
            "offset":    test_scenarios('{"offset", "doppler"});
            "slip":      test_scenarios('{"wrong_decision"});
            "echo":      test_scenarios('{"echo_half", "echo_ten", "echo_four", "full_scale"});
            "weights":   test_scenarios('{"weights"});
            "replay":    test_replay();
            default:     fail({"unknown test ", test_name});
        endcase

        finish_run();
    end

    task automatic finish_run();
        int total;

        // The count check itself is added only after the comparison, so that
        // a run one check short of its sum fails
        if (u_tx.checked < required_carriers || checks < required_checks || required_carriers == 0 && required_checks == 0) begin
            fail($sformatf("BENCH: %0d carriers compared and %0d other checks, at least %0d and %0d required",
                           u_tx.checked, checks, required_carriers, required_checks));
        end
        checks++;
        if (u_tx.clk_edges - u_tx.tx_clk_edges > 1 || u_tx.tx_clk_edges - u_tx.clk_edges > 1) begin
            fail($sformatf("TX: %0d tx_clk edges for %0d clk edges", u_tx.tx_clk_edges, u_tx.clk_edges));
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
