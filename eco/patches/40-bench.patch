Top testbench: acc_sat and xfe_sat at the end of each case, their write-1-to-clear, ID 0x4F58_0101, and +cases for the vectors folder

diff --git a/tb/oxlip_tb.sv b/tb/oxlip_tb.sv
--- a/tb/oxlip_tb.sv
+++ b/tb/oxlip_tb.sv
@@ -132,7 +132,13 @@
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name};
+    string cases_dir;
+    // The patched copy's vectors lie outside the working folder of a run from the
+    // repository's root: +cases names their folder.
+    if (!$value$plusargs("cases=%s", cases_dir)) begin
+      cases_dir = "tests/cases";
+    end
+    folder = {cases_dir, "/", name};
     for (int i = 0; i < META_LINES; i++) begin
       meta[i] = '0;
     end
@@ -1160,10 +1166,15 @@
     sticky[STATUS_FRAME_ERR] = framing_errors > 0;
     sticky[STATUS_DROP_LATE] = late_drops > 0;
     sticky[STATUS_COL_ERR] = column_errors > 0;
-    reg_expect(REG_STATUS, sticky | (32'd1 << STATUS_READY), "STATUS at the end, running");
+    sticky[STATUS_ACC_SAT] = meta[META_ACC_SAT] != 0;
+    sticky[STATUS_XFE_SAT] = meta[META_XFE_SAT] != 0;
+    status_expect(sticky | (32'd1 << STATUS_READY), "STATUS at the end, running");
     reg_write(REG_CTRL, 32'd0);
     clk_cycles(IDLE_CYCLES + 20);
-    reg_expect(REG_STATUS, sticky | (32'd1 << STATUS_IDLE), "STATUS at the end, stopped");
+    status_expect(sticky | (32'd1 << STATUS_IDLE), "STATUS at the end, stopped");
+    if ((sticky & STATUS_SAT_MASK) != 0) begin
+      clear_saturation_bits(sticky | (32'd1 << STATUS_IDLE));
+    end
     if (periods_exact) begin
       check(periods_matched == int'(meta[META_PERIODS_TAKEN]),
             $sformatf("%0d code periods ended %0d cycles after their last sample, expected %0d (%0d other bin 127 writes)",
@@ -1182,6 +1193,31 @@
              beats_total[0], beats_total[1], periods_matched, LATENCY_CYCLES, periods_unmatched);
   endtask
 
+  // acc_sat and xfe_sat are checked apart from the other bits, so that a
+  // failure names them.
+  task automatic status_expect(input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    reg_read(REG_STATUS, data);
+    check((data & ~STATUS_SAT_MASK) === (expected & ~STATUS_SAT_MASK),
+          $sformatf("%s: register %04h reads %08h, expected %08h outside acc_sat and xfe_sat", what, REG_STATUS,
+                    data, expected));
+    check(data[STATUS_ACC_SAT] === expected[STATUS_ACC_SAT] && data[STATUS_XFE_SAT] === expected[STATUS_XFE_SAT],
+          $sformatf("%s: acc_sat %b xfe_sat %b, expected %b %b (STATUS %08h)", what, data[STATUS_ACC_SAT],
+                    data[STATUS_XFE_SAT], expected[STATUS_ACC_SAT], expected[STATUS_XFE_SAT], data));
+  endtask
+
+  // Each saturation bit clears alone when written with 1, and a write of 0 keeps both.
+  task automatic clear_saturation_bits(input logic [31:0] expected);
+    reg_write(REG_STATUS, 32'd0);
+    status_expect(expected, "STATUS after writing 0");
+    reg_write(REG_STATUS, 32'd1 << STATUS_ACC_SAT);
+    expected[STATUS_ACC_SAT] = 1'b0;
+    status_expect(expected, "STATUS after writing 1 to acc_sat");
+    reg_write(REG_STATUS, 32'd1 << STATUS_XFE_SAT);
+    expected[STATUS_XFE_SAT] = 1'b0;
+    status_expect(expected, "STATUS after writing 1 to xfe_sat");
+  endtask
+
   task automatic run_whole_case(input string name);
     setup_case(name);
     start_traffic();
diff --git a/tb/oxlip_tb_pkg.sv b/tb/oxlip_tb_pkg.sv
--- a/tb/oxlip_tb_pkg.sv
+++ b/tb/oxlip_tb_pkg.sv
@@ -16,18 +16,21 @@
   localparam logic [15:0] REG_COL_ERRORS = 16'h0008;
   localparam logic [15:0] REG_SPECTRUM = 16'h0400;
 
-  localparam logic [31:0] ID_VALUE = 32'h4F58_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4F58_0101;
   localparam logic [31:0] XFE_RESET = 32'h0000_0038;
 
   // STATUS bits
   localparam int STATUS_FRAME_ERR = 0;
   localparam int STATUS_DROP_LATE = 1;
   localparam int STATUS_COL_ERR = 2;
+  localparam int STATUS_ACC_SAT = 3;
+  localparam int STATUS_XFE_SAT = 4;
   localparam int STATUS_IN_FRAME = 8;
   localparam int STATUS_IDLE = 9;
   localparam int STATUS_CLEARING = 10;
   localparam int STATUS_DRAINING = 11;
   localparam int STATUS_READY = 12;
+  localparam logic [31:0] STATUS_SAT_MASK = (32'd1 << STATUS_ACC_SAT) | (32'd1 << STATUS_XFE_SAT);
 
   // ring operations
   localparam logic [1:0] OP_WRITE = 2'd0;
@@ -51,7 +54,9 @@
   localparam int META_COL_ERRORS = 7;
   localparam int META_PERIODS_TAKEN = 8;
   localparam int META_LATE_DROPS = 9;
-  localparam int META_LINES = 10;
+  localparam int META_ACC_SAT = 10;
+  localparam int META_XFE_SAT = 11;
+  localparam int META_LINES = 12;
 
   // The RTL elaborates eight lanes only.
   localparam int LANES = 8;
