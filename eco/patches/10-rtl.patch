Release 1.2.1 RTL: sticky STATUS[3] acc_sat and STATUS[4] xfe_sat, metal revision 0x01 (ID 0x4F58_0101)

diff --git a/rtl/oxlip_acc.sv b/rtl/oxlip_acc.sv
index 0aa0b08..2a33e48 100644
--- a/rtl/oxlip_acc.sv
+++ b/rtl/oxlip_acc.sv
@@ -28,7 +28,8 @@ module oxlip_acc
   output logic [SUM_W-1:0] drain_data_q,
   input  logic drain_done,
   output logic frame_done,
-  output logic frame_dropped
+  output logic frame_dropped,
+  output logic saturated
 );
 
   localparam int FIELD_W = 2 * SUM_W;
@@ -405,8 +406,11 @@ module oxlip_acc
   // Group g takes the codes whose sums lie mostly in bank g: codes 0-2,
   // 3-4 and 5-7.
   logic group_enable;
+  logic sum_write;
+  logic [BANKS_PER_SET-1:0] group_saturated;
 
   assign group_enable = read_port_busy || read_data_busy || prod_valid || sum_valid;
+  assign sum_write = |write_hit;
 
   for (genvar g = 0; g < BANKS_PER_SET; g++) begin : u_group
     localparam int FIRST = g == 0 ? 0 : (g == 1 ? 3 : 5);
@@ -431,10 +435,16 @@ module oxlip_acc
       .set_read_data(group_read_data),
       .prod_i(prod_i[FIRST +: COUNT]),
       .prod_q(prod_q[FIRST +: COUNT]),
-      .write_data(write_word[FIRST*FIELD_W +: COUNT*FIELD_W])
+      .sum_write(sum_write),
+      .write_data(write_word[FIRST*FIELD_W +: COUNT*FIELD_W]),
+      .saturated(group_saturated[g])
     );
   end
 
+  // The group flags rise at the edge at which the port registers take the
+  // write, so the sticky bit behind them rises as the banks store the sums.
+  assign saturated = |group_saturated;
+
   // drain read port
   oxlip_acc_drain u_drain (
     .clk(clk),
diff --git a/rtl/oxlip_acc_group.sv b/rtl/oxlip_acc_group.sv
index b80e429..a85dc1f 100644
--- a/rtl/oxlip_acc_group.sv
+++ b/rtl/oxlip_acc_group.sv
@@ -18,7 +18,9 @@ module oxlip_acc_group
   input  logic [SETS-1:0][CODE_COUNT*2*SUM_W-1:0] set_read_data,
   input  logic [CODE_COUNT-1:0][PROD_W-1:0] prod_i,
   input  logic [CODE_COUNT-1:0][PROD_W-1:0] prod_q,
-  output logic [CODE_COUNT*2*SUM_W-1:0] write_data
+  input  logic sum_write,
+  output logic [CODE_COUNT*2*SUM_W-1:0] write_data,
+  output logic saturated
 );
 
   localparam int PARTS = 2 * CODE_COUNT;
@@ -105,4 +107,19 @@ module oxlip_acc_group
     end
   end
 
+  // Saturation flag, set with the write register when any part clips a sum
+  // that the banks take (sum_write). It runs on the free clock, so that it
+  // falls again when the group clock stops after the last sum.
+  logic [PARTS-1:0] part_overflow;
+
+  always_comb begin
+    for (int k = 0; k < PARTS; k++) begin
+      part_overflow[k] = sum_overflow[k][0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    saturated <= sum_write && |part_overflow;
+  end
+
 endmodule
diff --git a/rtl/oxlip_pkg.sv b/rtl/oxlip_pkg.sv
index e77ffa5..dfb542f 100644
--- a/rtl/oxlip_pkg.sv
+++ b/rtl/oxlip_pkg.sv
@@ -46,7 +46,7 @@ package oxlip_pkg;
 
   // metal revision in ID[7:0], held in tie cells
   localparam int REVISION_W = 8;
-  localparam logic [REVISION_W-1:0] REVISION = 8'h00;
+  localparam logic [REVISION_W-1:0] REVISION = 8'h01;
 
   // period tag carried with each code period
   typedef struct packed {
diff --git a/rtl/oxlip_rdp.sv b/rtl/oxlip_rdp.sv
index 945b112..4956403 100644
--- a/rtl/oxlip_rdp.sv
+++ b/rtl/oxlip_rdp.sv
@@ -188,6 +188,7 @@ module oxlip_rdp
   logic drain_done;
   logic acc_frame_done;
   logic acc_frame_dropped;
+  logic acc_saturated;
 
   oxlip_acc u_acc (
     .clk(clk),
@@ -210,7 +211,8 @@ module oxlip_rdp
     .drain_data_q(drain_data_q),
     .drain_done(drain_done),
     .frame_done(acc_frame_done),
-    .frame_dropped(acc_frame_dropped)
+    .frame_dropped(acc_frame_dropped),
+    .saturated(acc_saturated)
   );
 
   // transform engine
@@ -219,6 +221,7 @@ module oxlip_rdp
   logic xfe_ready;
   logic xfe_draining;
   logic xfe_col_error;
+  logic xfe_saturated;
 
   oxlip_xfe u_xfe (
     .clk(clk),
@@ -253,7 +256,8 @@ module oxlip_rdp
     .clearing(xfe_clearing),
     .ready(xfe_ready),
     .draining(xfe_draining),
-    .col_error(xfe_col_error)
+    .col_error(xfe_col_error),
+    .saturated(xfe_saturated)
   );
 
   // register ring and bridge
@@ -316,6 +320,8 @@ module oxlip_rdp
     .frame_done(acc_frame_done),
     .frame_dropped(acc_frame_dropped),
     .col_error(xfe_col_error),
+    .acc_saturated(acc_saturated),
+    .xfe_saturated(xfe_saturated),
     .clearing(xfe_clearing),
     .ready(xfe_ready),
     .draining(xfe_draining),
diff --git a/rtl/oxlip_regs.sv b/rtl/oxlip_regs.sv
index 6c3df05..865fce8 100644
--- a/rtl/oxlip_regs.sv
+++ b/rtl/oxlip_regs.sv
@@ -33,6 +33,8 @@ module oxlip_regs
   input  logic frame_done,
   input  logic frame_dropped,
   input  logic col_error,
+  input  logic acc_saturated,
+  input  logic xfe_saturated,
   input  logic clearing,
   input  logic ready,
   input  logic draining,
@@ -68,6 +70,8 @@ module oxlip_regs
   logic frame_err;
   logic drop_late;
   logic col_err;
+  logic acc_sat;
+  logic xfe_sat;
   logic [15:0] frames_done;
   logic [15:0] frames_dropped;
   logic [15:0] framing_errors;
@@ -182,20 +186,26 @@ module oxlip_regs
   end
 
   // sticky status
-  // An event that meets a write of 1 leaves the bit set.
-  logic [2:0] sticky_clear;
+  // An event that meets a write of 1 leaves the bit set. The saturation
+  // flags come from registers beside the accumulator groups and the engine's
+  // scaling, so they need no register here.
+  logic [4:0] sticky_clear;
 
-  assign sticky_clear = write_status ? req_wdata[2:0] : 3'd0;
+  assign sticky_clear = write_status ? req_wdata[4:0] : 5'd0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       frame_err <= 1'b0;
       drop_late <= 1'b0;
       col_err <= 1'b0;
+      acc_sat <= 1'b0;
+      xfe_sat <= 1'b0;
     end else begin
       frame_err <= (frame_err && !sticky_clear[0]) || framing_error_seen;
       drop_late <= (drop_late && !sticky_clear[1]) || frame_dropped_seen;
       col_err <= (col_err && !sticky_clear[2]) || col_error_seen;
+      acc_sat <= (acc_sat && !sticky_clear[3]) || acc_saturated;
+      xfe_sat <= (xfe_sat && !sticky_clear[4]) || xfe_saturated;
     end
   end
 
@@ -229,7 +239,7 @@ module oxlip_regs
   logic [31:0] status_value;
   logic [31:0] read_value;
 
-  assign status_value = {19'd0, ready, draining, clearing, idle, in_frame, 5'd0, col_err, drop_late, frame_err};
+  assign status_value = {19'd0, ready, draining, clearing, idle, in_frame, 3'd0, xfe_sat, acc_sat, col_err, drop_late, frame_err};
 
   always_comb begin
     case (index)
diff --git a/rtl/oxlip_xfe.sv b/rtl/oxlip_xfe.sv
index 21b69d2..3f092ba 100644
--- a/rtl/oxlip_xfe.sv
+++ b/rtl/oxlip_xfe.sv
@@ -48,7 +48,8 @@ module oxlip_xfe
   output logic clearing,
   output logic ready,
   output logic draining,
-  output logic col_error
+  output logic col_error,
+  output logic saturated
 );
 
   // The point queue holds every read in flight: the drain latency, the read
@@ -106,7 +107,8 @@ module oxlip_xfe
     .in_q(drain_data_q),
     .out_valid(point_written),
     .out_i(scaled_i),
-    .out_q(scaled_q)
+    .out_q(scaled_q),
+    .saturated(saturated)
   );
 
   logic [2*DATA_W-1:0] point_head;
diff --git a/rtl/oxlip_xfe_scale.sv b/rtl/oxlip_xfe_scale.sv
index 0f4041b..f417e63 100644
--- a/rtl/oxlip_xfe_scale.sv
+++ b/rtl/oxlip_xfe_scale.sv
@@ -13,7 +13,8 @@ module oxlip_xfe_scale
   input  logic [SUM_W-1:0] in_q,
   output logic out_valid,
   output logic [DATA_W-1:0] out_i,
-  output logic [DATA_W-1:0] out_q
+  output logic [DATA_W-1:0] out_q,
+  output logic saturated
 );
 
   localparam int WIDE_W = SUM_W + 1;
@@ -39,6 +40,12 @@ module oxlip_xfe_scale
     return rounded[DATA_W-1:0];
   endfunction
 
+  function automatic logic clipped(input logic [WIDE_W-1:0] value);
+    logic signed [WIDE_W:0] rounded;
+    rounded = ($signed({value[WIDE_W-1], value}) + 1) >>> 1;
+    return rounded > 32767 || rounded < -32768;
+  endfunction
+
   // stage clocks
   logic capture_clk;
   logic shift_clk;
@@ -90,4 +97,10 @@ module oxlip_xfe_scale
   assign out_i = round_saturate(shifted_i);
   assign out_q = round_saturate(shifted_q);
 
+  // Saturation flag, set with the point queue's write of a clipped point.
+  // It runs on the free clock, so that it falls again after the last point.
+  always_ff @(posedge clk) begin
+    saturated <= out_valid && (clipped(shifted_i) || clipped(shifted_q));
+  end
+
 endmodule
