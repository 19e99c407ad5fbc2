diff -ruN a/rtl/core_ctrl.sv b/rtl/core_ctrl.sv
--- a/rtl/core_ctrl.sv	2026-12-23 17:23:22.453133214 +0000
+++ b/rtl/core_ctrl.sv	2026-12-23 17:23:22.632407267 +0000
@@ -13,6 +13,7 @@
     input  logic       rx_flush_cmd,
     input  logic       core_flush_cmd,
     input  logic       bist_start_cmd,
+    input  logic       bist_inject_cmd,
     output logic       flush,
     output logic       drop,
     input  logic       car_fire,
@@ -36,6 +37,7 @@
     input  logic       merge_done,
     output logic       est_valid,
     output logic       bist_go,
+    output logic       bist_inject,
     input  logic       bist_done,
     output logic       ref_busy,
     output logic       prs_missed,
@@ -160,6 +162,16 @@
         end
     end
 
+    // BIST_INJECT is taken from the CONTROL write still held in the cycle in
+    // which a BIST_START is accepted, and kept until the next accepted one
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            bist_inject <= 1'b0;
+        end else if (bist_start_cmd && hold_restart) begin
+            bist_inject <= bist_inject_cmd;
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Counters, gated while idle
     // ------------------------------------------------------------------------
diff -ruN a/rtl/mbist.sv b/rtl/mbist.sv
--- a/rtl/mbist.sv	2026-12-23 17:23:22.455014045 +0000
+++ b/rtl/mbist.sv	2026-12-23 17:23:22.633661555 +0000
@@ -8,6 +8,7 @@
     input  logic        rst_n,
     input  logic        scan_en,
     input  logic        start,
+    input  logic        inject,
     output logic        busy,
     output logic        done,
     output logic [8:0]  fail,
@@ -65,6 +66,7 @@
     logic [1:0]  check_tw;
     logic [1:0]  check_bit;
     logic [8:0]  mismatch;
+    logic        expect_bit;
 
     // ------------------------------------------------------------------------
     // Element decode
@@ -173,15 +175,19 @@
     // Compare against the data background
     // ------------------------------------------------------------------------
 
-    assign mismatch[0] = |(t0_q ^ {32{check_bit[1]}});
-    assign mismatch[1] = |(t1_q ^ {32{check_bit[1]}});
-    assign mismatch[2] = |(tw_q ^ {32{check_bit[1]}}) & check_tw[1];
-    assign mismatch[3] = |(s0_q ^ {64{check_bit[1]}});
-    assign mismatch[4] = |(s1_q ^ {64{check_bit[1]}});
-    assign mismatch[5] = |(e0_q ^ {32{check_bit[1]}});
-    assign mismatch[6] = |(e1_q ^ {32{check_bit[1]}});
-    assign mismatch[7] = |(p0_q ^ {32{check_bit[1]}});
-    assign mismatch[8] = |(p1_q ^ {32{check_bit[1]}});
+    // An injected run compares every read with the inverse of the data
+    // background, so that every macro fails
+    assign expect_bit = check_bit[1] ^ inject;
+
+    assign mismatch[0] = |(t0_q ^ {32{expect_bit}});
+    assign mismatch[1] = |(t1_q ^ {32{expect_bit}});
+    assign mismatch[2] = |(tw_q ^ {32{expect_bit}}) & check_tw[1];
+    assign mismatch[3] = |(s0_q ^ {64{expect_bit}});
+    assign mismatch[4] = |(s1_q ^ {64{expect_bit}});
+    assign mismatch[5] = |(e0_q ^ {32{expect_bit}});
+    assign mismatch[6] = |(e1_q ^ {32{expect_bit}});
+    assign mismatch[7] = |(p0_q ^ {32{expect_bit}});
+    assign mismatch[8] = |(p1_q ^ {32{expect_bit}});
 
     always_ff @(posedge gclk or negedge rst_n) begin
         if (!rst_n) begin
diff -ruN a/rtl/pallene_core.sv b/rtl/pallene_core.sv
--- a/rtl/pallene_core.sv	2026-12-23 17:23:22.455239567 +0000
+++ b/rtl/pallene_core.sv	2026-12-23 17:23:22.635172443 +0000
@@ -114,6 +114,7 @@
 
     // BIST
     logic        bist_go;
+    logic        bist_inject;
     logic        bist_busy;
     logic        bist_done;
     logic        bist_pass;
@@ -563,6 +564,7 @@
         .rx_flush_cmd   (rx_flush_cmd),
         .core_flush_cmd (core_flush_cmd),
         .bist_start_cmd (bist_start_cmd),
+        .bist_inject_cmd(req_wdata[3]),
         .flush          (flush),
         .drop           (drop),
         .car_fire       (car_fire),
@@ -586,6 +588,7 @@
         .merge_done     (merge_done),
         .est_valid      (est_valid),
         .bist_go        (bist_go),
+        .bist_inject    (bist_inject),
         .bist_done      (bist_done),
         .ref_busy       (ref_busy),
         .prs_missed     (prs_missed),
@@ -656,6 +659,7 @@
         .rst_n      (core_rst_n),
         .scan_en    (scan_en),
         .start      (bist_go),
+        .inject     (bist_inject),
         .busy       (bist_busy),
         .done       (bist_done),
         .fail       (bist_fail),
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv	2026-12-23 17:23:22.455613226 +0000
+++ b/rtl/reg_file.sv	2026-12-23 17:23:22.631328017 +0000
@@ -51,6 +51,7 @@
     localparam logic [6:0]  ADDR_ECHO_POWER_LO  = 7'h0D;
     localparam logic [6:0]  ADDR_ECHO_COUNT     = 7'h0E;
     localparam logic [6:0]  ADDR_BIST_FAIL      = 7'h0F;
+    localparam logic [6:0]  ADDR_REVISION       = 7'h10;
 
     localparam logic [15:0] DEVICE_ID           = 16'h50CE;
     localparam logic [15:0] TAP_CONFIG_RESET    = 16'h4252;
@@ -58,6 +59,9 @@
     localparam logic [15:0] DD_CONFIG_RESET     = 16'h0003;
     localparam logic [15:0] DD_CONFIG_MASK      = 16'h0007;
 
+    // Metal revision in bits 3:0, base-layer revision in bits 7:4
+    localparam logic [15:0] REVISION            = 16'h0001;
+
     logic        write;
     logic        read;
     logic        clear_events;
@@ -152,6 +156,7 @@
             ADDR_ECHO_POWER_LO:  read_data = echo_power[15:0];
             ADDR_ECHO_COUNT:     read_data = {10'h000, echo_count};
             ADDR_BIST_FAIL:      read_data = {7'h00, bist_fail};
+            ADDR_REVISION:       read_data = REVISION;
             default:             read_data = 16'h0000;
         endcase
     end
diff -ruN a/tb/pallene_tb.sv b/tb/pallene_tb.sv
--- a/tb/pallene_tb.sv	2026-12-23 17:35:55.771753343 +0000
+++ b/tb/pallene_tb.sv	2026-12-23 19:03:16.443366928 +0000
@@ -725,8 +725,11 @@
                     "TW_READY in time after a CORE_FLUSH during the twiddle computation");
         expect_reg(REG_STATUS, 16'h0001, "STATUS idle after rst_n");
 
+        // REVISION of release 1.2: metal revision 1 on base layers 0
+        expect_reg(REG_REVISION, 16'h0001, "REVISION after rst_n");
+
         // Unlisted addresses
-        for (int address = 16; address < 128; address++) begin
+        for (int address = 17; address < 128; address++) begin
             expect_reg(7'(address), 16'h0000, "unlisted address");
         end
 
@@ -741,12 +744,16 @@
         foreach (READ_ONLY[k]) begin
             u_spi.write_reg(READ_ONLY[k], 16'hFFFF);
         end
+        u_spi.write_reg(REG_REVISION, 16'hFFFF);
         u_spi.write_reg(7'h33, 16'hFFFF);
         u_spi.write_reg(7'h7F, 16'hFFFF);
         u_spi.write_reg(REG_CONTROL, 16'hFFF8);
         expect_reset_values(16'h4252, "after writes to read-only addresses");
         expect_reg(7'h33, 16'h0000, "unlisted address after a write");
         expect_reg(REG_STATUS, 16'h0001, "STATUS after writes to read-only addresses");
+        expect_reg(REG_REVISION, 16'h0001, "REVISION after a write of FFFF");
+        u_spi.write_reg(REG_REVISION, 16'h0000);
+        expect_reg(REG_REVISION, 16'h0001, "REVISION after a write of 0000");
 
         // A write frame cut before its 24th bit makes no access
         u_spi.take_port();
@@ -818,7 +825,7 @@
         u_spi.write_reg(REG_CONTROL, CMD_RX_FLUSH);
         expect_reg(REG_TAP_CONFIG, 16'h1003, "TAP_CONFIG kept by RX_FLUSH");
         expect_reg(REG_STATUS, 16'h0001, "STATUS after RX_FLUSH");
-        required_checks += 190;
+        required_checks += 192;
     endtask
 
     task automatic expect_pin(input logic pin, input logic want, input string what);
@@ -897,6 +904,86 @@
         u_rx.lateness = 0;
         play_checked("after BIST");
         check_expected_registers(base, 1'b1);
+
+        // BIST_INJECT: an injected run fails on every macro, and the plain
+        // run after it passes again
+        u_spi.write_reg(REG_EVENTS, 16'h003F);
+        u_spi.write_reg(REG_IRQ_ENABLE, 16'h0001 << EV_BIST_DONE);
+        wait_status(ST_TW_READY, 1'b1, TWIDDLE_CYCLES, "TW_READY before an injected BIST");
+        u_spi.write_reg(REG_CONTROL, CMD_BIST_START | CMD_BIST_INJECT);
+        expect_bist_outcome(1'b1, BIST_CYCLES, "an injected BIST");
+        u_spi.write_reg(REG_CONTROL, CMD_BIST_START);
+        expect_bist_outcome(1'b0, BIST_CYCLES, "a plain BIST after an injected one");
+
+        // Writes while the run waits for the twiddle table change the
+        // held write data, and must not change the choice
+        bist_after_writes(1'b1, '{REG_IRQ_ENABLE, REG_CONTROL}, '{16'h0010, 16'h0000},
+                          "an injected BIST followed by writes with bit 3 clear");
+        bist_after_writes(1'b0, '{REG_CONTROL, REG_IRQ_ENABLE}, '{CMD_BIST_INJECT, 16'h003F},
+                          "a plain BIST followed by writes with bit 3 set");
+        u_spi.write_reg(REG_IRQ_ENABLE, 16'h0001 << EV_BIST_DONE);
+
+        // A second BIST_START while a run waits or runs is ignored
+        bist_started_twice(1'b1, 1'b0, "a plain BIST_START while an injected BIST waits");
+        bist_started_twice(1'b0, 1'b0, "an injected BIST_START while a plain BIST waits");
+        bist_started_twice(1'b1, 1'b1, "a plain BIST_START while an injected BIST runs");
+        bist_started_twice(1'b0, 1'b1, "an injected BIST_START while a plain BIST runs");
+        u_spi.write_reg(REG_IRQ_ENABLE, 16'h0000);
+        required_checks += 1 + 2 * 6 + 4 * 7 + 2 * 8;
+    endtask
+
+    // Waits for the end of a BIST run and of the flush release after it.
+    // A plain run passes. An injected run sets all nine fail bits and leaves
+    // BIST_PASS low, and BIST_DONE is set either way.
+    task automatic expect_bist_outcome(input bit injected, input int limit, input string what);
+        logic [15:0] fail_bits;
+        logic [15:0] status;
+        fail_bits = injected ? 16'h01FF : 16'h0000;
+        status    = 16'h0001 << ST_TW_READY | (injected ? 16'h0000 : 16'h0001 << ST_BIST_PASS);
+        wait_irq(limit, {"BIST_DONE of ", what});
+        expect_reg(REG_EVENTS, 16'h0001 << EV_BIST_DONE, {"EVENTS after ", what});
+        expect_reg(REG_BIST_FAIL, fail_bits, {"BIST_FAIL after ", what});
+        wait_status(ST_TW_READY, 1'b1, TWIDDLE_CYCLES, {"TW_READY after ", what});
+        expect_reg(REG_STATUS, status, {"STATUS after ", what});
+        u_spi.write_reg(REG_EVENTS, 16'h003F);
+        core_cycles(8);
+        expect_pin(irq, 1'b0, {"irq after BIST_DONE of ", what, " is cleared"});
+    endtask
+
+    // BIST_START after a core flush, so that the run waits for the twiddle
+    // table, then the given writes while it waits
+    task automatic bist_after_writes(input bit injected, input logic [6:0] address [2], input logic [15:0] data [2],
+                                     input string what);
+        u_spi.write_reg(REG_CONTROL, CMD_CORE_FLUSH);
+        u_spi.write_reg(REG_CONTROL, injected ? CMD_BIST_START | CMD_BIST_INJECT : CMD_BIST_START);
+        foreach (address[k]) begin
+            u_spi.write_reg(address[k], data[k]);
+        end
+        expect_status(16'h0001 << ST_TW_READY | 16'h0001 << ST_BIST_BUSY | 16'h0001 << ST_FLUSHING,
+                      16'h0001 << ST_FLUSHING, {what, ": run still waiting for the twiddle table"});
+        expect_bist_outcome(injected, TWIDDLE_CYCLES + BIST_CYCLES, what);
+    endtask
+
+    // A BIST_START with the other choice, written while the first run waits
+    // for the twiddle table or once it runs
+    task automatic bist_started_twice(input bit injected, input bit running, input string what);
+        logic [15:0] first;
+        logic [15:0] second;
+        first  = injected ? CMD_BIST_START | CMD_BIST_INJECT : CMD_BIST_START;
+        second = injected ? CMD_BIST_START : CMD_BIST_START | CMD_BIST_INJECT;
+        if (running) begin
+            u_spi.write_reg(REG_CONTROL, first);
+            wait_status(ST_BIST_BUSY, 1'b1, TWIDDLE_CYCLES, {what, ": BIST_BUSY of the first run"});
+            u_spi.write_reg(REG_CONTROL, second);
+            expect_status(16'h0001 << ST_BIST_BUSY, 16'h0001 << ST_BIST_BUSY, {what, ": run still busy"});
+        end else begin
+            u_spi.write_reg(REG_CONTROL, CMD_CORE_FLUSH);
+            u_spi.write_reg(REG_CONTROL, first);
+            u_spi.write_reg(REG_CONTROL, second);
+            expect_status(16'h0001 << ST_TW_READY | 16'h0001 << ST_BIST_BUSY | 16'h0001 << ST_FLUSHING,
+                          16'h0001 << ST_FLUSHING, {what, ": run still waiting for the twiddle table"});
+        end
+        expect_bist_outcome(injected, TWIDDLE_CYCLES + BIST_CYCLES, what);
     endtask
 
     // ------------------------------------------------------------------------
@@ -1062,6 +1149,30 @@
             u_rx.play(0, frame_symbols() - 1);
             drain("after rst_n between the I and Q beats");
         end
+
+        // rst_n during an injected BIST run, then a plain run that passes.
+        // The injected run before it leaves its fail bits and BIST_DONE
+        // uncleared, so that the reset has them to clear.
+        $display("BENCH: rst_n during an injected BIST at %0t", $realtime);
+        chip_reset(50.0);
+        u_spi.write_reg(REG_IRQ_ENABLE, 16'h0001 << EV_BIST_DONE);
+        wait_status(ST_TW_READY, 1'b1, TWIDDLE_CYCLES, "TW_READY before an injected BIST");
+        u_spi.write_reg(REG_CONTROL, CMD_BIST_START | CMD_BIST_INJECT);
+        wait_irq(BIST_CYCLES, "BIST_DONE of an injected BIST");
+        expect_reg(REG_BIST_FAIL, 16'h01FF, "BIST_FAIL after an injected BIST");
+        wait_status(ST_TW_READY, 1'b1, TWIDDLE_CYCLES, "TW_READY after an injected BIST");
+        u_spi.write_reg(REG_CONTROL, CMD_BIST_START | CMD_BIST_INJECT);
+        wait_status(ST_BIST_BUSY, 1'b1, TWIDDLE_CYCLES, "BIST_BUSY of a second injected BIST");
+        core_cycles(1000);
+        chip_reset(5.0 * period_ns);
+        expect_reg(REG_BIST_FAIL, 16'h0000, "BIST_FAIL after rst_n during an injected BIST");
+        expect_reg(REG_STATUS, 16'h0000, "STATUS in the first frame after rst_n during an injected BIST");
+        expect_reg(REG_EVENTS, 16'h0000, "EVENTS after rst_n during an injected BIST");
+        u_spi.write_reg(REG_IRQ_ENABLE, 16'h0001 << EV_BIST_DONE);
+        wait_status(ST_TW_READY, 1'b1, TWIDDLE_CYCLES, "TW_READY after rst_n during an injected BIST");
+        u_spi.write_reg(REG_CONTROL, CMD_BIST_START);
+        expect_bist_outcome(1'b0, BIST_CYCLES, "a plain BIST after rst_n during an injected one");
+        required_checks += 9 + 6;
     endtask
 
     function automatic logic [15:0] tap_setting(input string base);
@@ -1724,6 +1835,7 @@
             "floor":   return 10000;
             "echo":    return 12000;
             "offset":  return 4000;
+            "bist":    return 4500;
             "resets":  return 6000;
             "replay":  return 6000;
             default:   return 3000;
diff -ruN a/tb/pallene_tb_pkg.sv b/tb/pallene_tb_pkg.sv
--- a/tb/pallene_tb_pkg.sv	2026-12-23 17:35:55.771863759 +0000
+++ b/tb/pallene_tb_pkg.sv	2026-12-23 17:36:19.983777873 +0000
@@ -27,14 +27,16 @@
     localparam logic [6:0] REG_ECHO_POWER_LO  = 7'h0D;
     localparam logic [6:0] REG_ECHO_COUNT     = 7'h0E;
     localparam logic [6:0] REG_BIST_FAIL      = 7'h0F;
+    localparam logic [6:0] REG_REVISION       = 7'h10;
 
     // ------------------------------------------------------------------------
     // CONTROL commands
     // ------------------------------------------------------------------------
 
-    localparam logic [15:0] CMD_RX_FLUSH   = 16'h0001;
-    localparam logic [15:0] CMD_CORE_FLUSH = 16'h0002;
-    localparam logic [15:0] CMD_BIST_START = 16'h0004;
+    localparam logic [15:0] CMD_RX_FLUSH    = 16'h0001;
+    localparam logic [15:0] CMD_CORE_FLUSH  = 16'h0002;
+    localparam logic [15:0] CMD_BIST_START  = 16'h0004;
+    localparam logic [15:0] CMD_BIST_INJECT = 16'h0008;
 
     // ------------------------------------------------------------------------
     // STATUS bits
