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
