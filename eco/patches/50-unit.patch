Unit benches: set, clear, coincidence and reset of STATUS[3] and STATUS[4] in regs_tb, ID 0x4F58_0101

diff --git a/tb/unit/regs_tb.sv b/tb/unit/regs_tb.sv
index 01c1a19..b3af050 100644
--- a/tb/unit/regs_tb.sv
+++ b/tb/unit/regs_tb.sv
@@ -47,6 +47,8 @@ module regs_tb
   logic frame_done = 1'b0;
   logic frame_dropped = 1'b0;
   logic col_error = 1'b0;
+  logic acc_saturated = 1'b0;
+  logic xfe_saturated = 1'b0;
   logic clearing = 1'b0;
   logic ready = 1'b0;
   logic draining = 1'b0;
@@ -83,6 +85,8 @@ module regs_tb
     .frame_done(frame_done),
     .frame_dropped(frame_dropped),
     .col_error(col_error),
+    .acc_saturated(acc_saturated),
+    .xfe_saturated(xfe_saturated),
     .clearing(clearing),
     .ready(ready),
     .draining(draining),
@@ -245,16 +249,16 @@ module regs_tb
     end
   endtask
 
-  function automatic logic [31:0] status_expected(input logic [2:0] sticky, input logic idle);
-    return {19'd0, ready, draining, clearing, idle, in_frame, 5'd0, sticky};
+  function automatic logic [31:0] status_expected(input logic [4:0] sticky, input logic idle);
+    return {19'd0, ready, draining, clearing, idle, in_frame, 3'd0, sticky};
   endfunction
 
   task automatic check_reset_values();
-    read_expect(ADDR_ID, 32'h4F58_0100);
+    read_expect(ADDR_ID, 32'h4F58_0101);
     read_expect(ADDR_CTRL, 32'd0);
     read_expect(ADDR_XFE, 32'h38);
     read_expect(ADDR_RP_ID, 32'd0);
-    read_expect(ADDR_STATUS, status_expected(3'd0, 1'b0));
+    read_expect(ADDR_STATUS, status_expected(5'd0, 1'b0));
     read_expect(ADDR_FRAMES_DONE, 32'd0);
     read_expect(ADDR_FRAMES_DROPPED, 32'd0);
     read_expect(ADDR_FRAMING_ERRORS, 32'd0);
@@ -267,18 +271,33 @@ module regs_tb
     end
   endtask
 
-  task automatic pulse_event(input int which);
+  // Events 0 to 2 and 4 to 5 set STATUS bits 0 to 2 and 3 to 4; event 3
+  // is a frame handed to the drain.
+  task automatic set_event(input int which, input logic value);
     case (which)
-      0: framing_error = 1'b1;
-      1: frame_dropped = 1'b1;
-      2: col_error = 1'b1;
-      default: frame_done = 1'b1;
+      0: framing_error = value;
+      1: frame_dropped = value;
+      2: col_error = value;
+      3: frame_done = value;
+      4: acc_saturated = value;
+      default: xfe_saturated = value;
     endcase
+  endtask
+
+  task automatic clear_events();
+    {framing_error, frame_dropped, col_error, frame_done, acc_saturated, xfe_saturated} = 6'b000000;
+  endtask
+
+  int sticky_events [5] = '{0, 1, 2, 4, 5};
+
+  function automatic logic [4:0] sticky_bit(input int which);
+    return which < 3 ? 5'b00001 << which : 5'b01000 << (which - 4);
+  endfunction
+
+  task automatic pulse_event(input int which);
+    set_event(which, 1'b1);
     step(1);
-    framing_error = 1'b0;
-    frame_dropped = 1'b0;
-    col_error = 1'b0;
-    frame_done = 1'b0;
+    clear_events();
     step(2);
   endtask
 
@@ -289,16 +308,31 @@ module regs_tb
     req_wdata = data;
     for (int i = 0; i <= offset; i++) begin
       req_valid = i == offset;
-      case (which)
-        0: framing_error = i == 0;
-        1: frame_dropped = i == 0;
-        2: col_error = i == 0;
-        default: frame_done = i == 0;
-      endcase
+      set_event(which, i == 0);
       step(1);
     end
     req_valid = 1'b0;
-    {framing_error, frame_dropped, col_error, frame_done} = 4'b0000;
+    clear_events();
+    step(3);
+  endtask
+
+  // A STATUS read requested offset cycles after an event cycle. Returns
+  // the read data.
+  task automatic read_after_event(input int which, input int offset, output logic [31:0] rdata);
+    req_write = 1'b0;
+    req_addr = ADDR_STATUS;
+    req_wdata = 32'd0;
+    for (int i = 0; i <= offset; i++) begin
+      req_valid = i == offset;
+      set_event(which, i == 0);
+      step(1);
+    end
+    req_valid = 1'b0;
+    clear_events();
+    if (rsp_valid !== 1'b1) begin
+      fail("no response to a STATUS read");
+    end
+    rdata = rsp_rdata;
     step(3);
   endtask
 
@@ -330,7 +364,7 @@ module regs_tb
 
     // ID is read only; unmapped addresses refused both ways
     write_expect(ADDR_ID, 32'h0, 1'b1);
-    read_expect(ADDR_ID, 32'h4F58_0100);
+    read_expect(ADDR_ID, 32'h4F58_0101);
     begin
       logic [15:0] unmapped [0:9];
       unmapped = '{16'h0009, 16'h000a, 16'h000f, 16'h0010, 16'h0101, 16'h03ff, 16'h0800, 16'h0c00, 16'h8001, 16'hffff};
@@ -378,38 +412,84 @@ module regs_tb
     for (int bit_index = 0; bit_index < 4; bit_index++) begin
       {ready, draining, clearing, in_frame} = 4'b0001 << bit_index;
       step(1);
-      read_expect(ADDR_STATUS, status_expected(3'd0, 1'b1 && !in_frame));
+      read_expect(ADDR_STATUS, status_expected(5'd0, 1'b1 && !in_frame));
       write_expect(ADDR_STATUS, 32'hffffffff, 1'b0);
-      read_expect(ADDR_STATUS, status_expected(3'd0, 1'b1 && !in_frame));
+      read_expect(ADDR_STATUS, status_expected(5'd0, 1'b1 && !in_frame));
     end
     {ready, draining, clearing, in_frame} = 4'b0000;
 
     // sticky bits: set by their event alone, cleared by a write of 1 alone
-    for (int which = 0; which < 3; which++) begin
+    foreach (sticky_events[e]) begin
+      int which;
+      which = sticky_events[e];
       pulse_event(which);
-      read_expect(ADDR_STATUS, status_expected(3'b001 << which, 1'b1));
-      write_expect(ADDR_STATUS, ~(32'b1 << which), 1'b0);
-      read_expect(ADDR_STATUS, status_expected(3'b001 << which, 1'b1));
-      write_expect(ADDR_STATUS, 32'b1 << which, 1'b0);
-      read_expect(ADDR_STATUS, status_expected(3'b000, 1'b1));
+      read_expect(ADDR_STATUS, status_expected(sticky_bit(which), 1'b1));
+      write_expect(ADDR_STATUS, ~32'(sticky_bit(which)), 1'b0);
+      read_expect(ADDR_STATUS, status_expected(sticky_bit(which), 1'b1));
+      write_expect(ADDR_STATUS, 32'(sticky_bit(which)), 1'b0);
+      read_expect(ADDR_STATUS, status_expected(5'b00000, 1'b1));
+    end
+
+    // The saturation bits are set and cleared apart from each other.
+    pulse_event(4);
+    pulse_event(5);
+    read_expect(ADDR_STATUS, status_expected(5'b11000, 1'b1));
+    write_expect(ADDR_STATUS, 32'h08, 1'b0);
+    read_expect(ADDR_STATUS, status_expected(5'b10000, 1'b1));
+    pulse_event(4);
+    write_expect(ADDR_STATUS, 32'h10, 1'b0);
+    read_expect(ADDR_STATUS, status_expected(5'b01000, 1'b1));
+    write_expect(ADDR_STATUS, 32'h1f, 1'b0);
+    read_expect(ADDR_STATUS, status_expected(5'b00000, 1'b1));
+
+    // First read that shows the bit: the events of bits 0 to 2 are
+    // registered here first, the saturation flags are not.
+    foreach (sticky_events[e]) begin
+      int which;
+      int rise;
+      which = sticky_events[e];
+      rise = which < 3 ? 2 : 1;
+      for (int offset = 0; offset <= rise; offset++) begin
+        logic [31:0] rdata;
+        read_after_event(which, offset, rdata);
+        if (rdata !== status_expected(offset >= rise ? sticky_bit(which) : 5'b00000, 1'b1)) begin
+          fail($sformatf("STATUS read %0d cycles after event %0d gave %08h", offset, which, rdata));
+        end
+        write_expect(ADDR_STATUS, 32'h1f, 1'b0);
+      end
     end
 
-    // An event is registered before it counts, so one in the cycle before
-    // the clearing write meets it and leaves the bit set; one two cycles
-    // before is cleared.
-    for (int which = 0; which < 3; which++) begin
-      for (int offset = 0; offset < 3; offset++) begin
-        collide(ADDR_STATUS, 32'h7, which, offset);
-        read_expect(ADDR_STATUS, status_expected(offset == 2 ? 3'b000 : 3'b001 << which, 1'b1));
-        write_expect(ADDR_STATUS, 32'h7, 1'b0);
+    // An event that meets the clearing write leaves the bit set. Bits 0 to
+    // 2 take their event a cycle late, so for them an event in the cycle
+    // before the write meets it too, and one two cycles before is cleared.
+    foreach (sticky_events[e]) begin
+      int which;
+      int rise;
+      which = sticky_events[e];
+      rise = which < 3 ? 2 : 1;
+      for (int offset = 0; offset <= rise; offset++) begin
+        collide(ADDR_STATUS, 32'h1f, which, offset);
+        read_expect(ADDR_STATUS, status_expected(offset == rise ? 5'b00000 : sticky_bit(which), 1'b1));
+        write_expect(ADDR_STATUS, 32'h1f, 1'b0);
       end
     end
 
+    // a flag held over the clearing write
+    for (int which = 4; which < 6; which++) begin
+      set_event(which, 1'b1);
+      write_expect(ADDR_STATUS, 32'h1f, 1'b0);
+      read_expect(ADDR_STATUS, status_expected(sticky_bit(which), 1'b1));
+      clear_events();
+      step(1);
+      write_expect(ADDR_STATUS, 32'h1f, 1'b0);
+      read_expect(ADDR_STATUS, status_expected(5'b00000, 1'b1));
+    end
+
     // counters: each counts its own event, any write clears it
     for (int i = 0; i < 4; i++) begin
       write_expect(counter_addr[i], 32'h0, 1'b0);
     end
-    write_expect(ADDR_STATUS, 32'h7, 1'b0);
+    write_expect(ADDR_STATUS, 32'h1f, 1'b0);
     for (int i = 0; i < 4; i++) begin
       counts[i] = 0;
     end
@@ -460,8 +540,30 @@ module regs_tb
     pulse_event(1);
     pulse_event(2);
     pulse_event(3);
+    pulse_event(4);
+    pulse_event(5);
+    read_expect(ADDR_STATUS, status_expected(5'b11111, 1'b0));
     core_reset();
     check_reset_values();
+
+    // Saturation flags while the reset acts are lost; one in the first
+    // cycle after it counts.
+    rst_n = 1'b0;
+    while (rst !== 1'b1) begin
+      step(1);
+    end
+    {acc_saturated, xfe_saturated} = 2'b11;
+    rst_n = 1'b1;
+    while (rst !== 1'b0) begin
+      step(1);
+    end
+    clear_events();
+    check_reset_values();
+    set_event(4, 1'b1);
+    step(1);
+    clear_events();
+    read_expect(ADDR_STATUS, status_expected(5'b01000, 1'b0));
+    write_expect(ADDR_STATUS, 32'h1f, 1'b0);
   endtask
 
   task automatic test_idle();
@@ -472,9 +574,9 @@ module regs_tb
     // idle only after 160 cycles with no sample, counted from reset too
     core_reset();
     step(IDLE_CYCLES - 3);
-    read_expect(ADDR_STATUS, status_expected(3'd0, 1'b0));
+    read_expect(ADDR_STATUS, status_expected(5'd0, 1'b0));
     step(1);
-    read_expect(ADDR_STATUS, status_expected(3'd0, 1'b1));
+    read_expect(ADDR_STATUS, status_expected(5'd0, 1'b1));
 
     // a sample in cycle s: refused in cycle s + 160, taken in s + 161
     for (int gap = IDLE_CYCLES - 2; gap <= IDLE_CYCLES + 1; gap++) begin
@@ -495,17 +597,17 @@ module regs_tb
     if (!refused || cycles != 1) begin
       fail("spectrum write while running not refused at once");
     end
-    read_expect(ADDR_STATUS, status_expected(3'd0, 1'b0));
+    read_expect(ADDR_STATUS, status_expected(5'd0, 1'b0));
     write_expect(ADDR_CTRL, 32'h0, 1'b0);
     in_frame = 1'b1;
     access(1'b0, ADDR_SPECTRUM + 16'd9, 32'h0, refused, rdata, cycles);
     if (!refused) begin
       fail("spectrum read in a frame not refused");
     end
-    read_expect(ADDR_STATUS, status_expected(3'd0, 1'b0) | 32'h100);
+    read_expect(ADDR_STATUS, status_expected(5'd0, 1'b0) | 32'h100);
     in_frame = 1'b0;
     step(1);
-    read_expect(ADDR_STATUS, status_expected(3'd0, 1'b1));
+    read_expect(ADDR_STATUS, status_expected(5'd0, 1'b1));
   endtask
 
   task automatic test_spectrum();
