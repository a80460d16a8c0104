Unit benches: STATUS[3] and STATUS[4] set, clear, coincidence and reset in regs_tb; acc_tb checks each group's saturation flag against clipped writes; xfe_tb checks the scaling's flag; ID 0x4F58_0101

diff --git a/tb/unit/acc_tb.sv b/tb/unit/acc_tb.sv
index f5b3537..1e20fe6 100644
--- a/tb/unit/acc_tb.sv
+++ b/tb/unit/acc_tb.sv
@@ -33,6 +33,7 @@ module acc_tb;
   logic drain_done = 1'b0;
   logic frame_done;
   logic frame_dropped;
+  logic sum_saturated;
 
   oxlip_acc dut (
     .clk(clk),
@@ -55,7 +56,8 @@ module acc_tb;
     .drain_data_q(drain_data_q),
     .drain_done(drain_done),
     .frame_done(frame_done),
-    .frame_dropped(frame_dropped)
+    .frame_dropped(frame_dropped),
+    .saturated(sum_saturated)
   );
 
   int errors = 0;
@@ -111,7 +113,7 @@ module acc_tb;
   logic schedule_first [longint];
   period_tag_t schedule_lead [longint];
   longint next_lead = 0;
-  int saturate_codes = 0;
+  logic [CODES-1:0] saturate_mask = '0;
   int frames_sent = 0;
 
   task automatic send_period(input int number, input logic drop, input int gap);
@@ -136,7 +138,7 @@ module acc_tb;
         int value_q;
         value_i = $signed(PROD_W'($urandom));
         value_q = $signed(PROD_W'($urandom));
-        if (t < saturate_codes) begin
+        if (saturate_mask[t]) begin
           value_i = t[0] ? -PROD_MAX - 1 : PROD_MAX;
           value_q = t[0] ? PROD_MAX : -PROD_MAX - 1;
         end
@@ -204,6 +206,7 @@ module acc_tb;
     int address;
     logic [ACC_WORD_W-1:0] data;
     logic last_of_frame;
+    logic [2:0] group_clipped;
   } write_t;
 
   write_t expected_writes [$];
@@ -219,6 +222,11 @@ module acc_tb;
     return -1;
   endfunction
 
+  // bank group of a code: codes 0-2, 3-4 and 5-7
+  function automatic int group_of(input int code);
+    return code < 3 ? 0 : (code < 5 ? 1 : 2);
+  endfunction
+
   function automatic int write_set_of(input int number);
     if (number >= PERIODS - 2) begin
       return frame_set[2];
@@ -282,7 +290,10 @@ module acc_tb;
       int bin;
       write_t write;
       bin = reverse7(p);
+      write.group_clipped = 3'b000;
       for (int t = 0; t < CODES; t++) begin
+        int clipped_before;
+        clipped_before = saturated;
         if (number < RECEIVERS) begin
           running_i[number % 2][bin][t] = period.product_i[p][t];
           running_q[number % 2][bin][t] = period.product_q[p][t];
@@ -290,6 +301,9 @@ module acc_tb;
           running_i[number % 2][bin][t] = sat24(running_i[number % 2][bin][t] + period.product_i[p][t]);
           running_q[number % 2][bin][t] = sat24(running_q[number % 2][bin][t] + period.product_q[p][t]);
         end
+        if (saturated != clipped_before) begin
+          write.group_clipped[group_of(t)] = 1'b1;
+        end
         write.data[t*2*SUM_W +: SUM_W] = SUM_W'(running_i[number % 2][bin][t]);
         write.data[t*2*SUM_W + SUM_W +: SUM_W] = SUM_W'(running_q[number % 2][bin][t]);
       end
@@ -353,9 +367,11 @@ module acc_tb;
 
   // Monitor at each edge: the edge number is the cycle that begins there.
   int writes_checked = 0;
+  int clipped_writes = 0;
 
   always @(posedge clk) begin
     longint edge_now;
+    logic [2:0] flags_expected;
     edge_now = cycle + 1;
     if (!rst) begin
       if (drain_pending !== (queued.size() > 0)) begin
@@ -385,6 +401,9 @@ module acc_tb;
       end
 
       // bank writes
+      // The group flags are registered with the write, so each shows in the
+      // cycle in which the banks' pins carry the clipped sum.
+      flags_expected = 3'b000;
       for (int s = 0; s < SETS; s++) begin
         if (bank_enable[s] === 1'b1 && bank_write[s] === 1'b1) begin
           if (expected_writes.size() == 0) begin
@@ -398,6 +417,7 @@ module acc_tb;
                              edge_now, s, bank_address[s], write.due, write.set, write.address,
                              write.data !== bank_data[s] ? " (data differ)" : ""));
             end
+            flags_expected |= write.group_clipped;
             if (write.last_of_frame) begin
               hand_over(s);
               expected_done.push_back(edge_now);
@@ -406,6 +426,13 @@ module acc_tb;
           end
         end
       end
+      if (dut.group_saturated !== flags_expected || sum_saturated !== |flags_expected) begin
+        fail($sformatf("group saturation flags %b (output %b) at edge %0d, expected %b", dut.group_saturated,
+                       sum_saturated, edge_now, flags_expected));
+      end
+      if (flags_expected != 3'b000) begin
+        clipped_writes++;
+      end
       if (expected_writes.size() > 0 && expected_writes[0].due < edge_now) begin
         fail($sformatf("write due at edge %0d missing", expected_writes[0].due));
         void'(expected_writes.pop_front());
@@ -555,7 +582,10 @@ module acc_tb;
     send_frame(18, 17);
 
     // frame 5 runs periods 3 to 8 over and over, so that its sums saturate
-    saturate_codes = 2;
+    // in codes 0 and 1, or in the codes that +saturate_mask=HEX names
+    if (!$value$plusargs("saturate_mask=%h", saturate_mask)) begin
+      saturate_mask = 8'h03;
+    end
     for (int j = 0; j < 3; j++) begin
       send_period(j, 1'b0, 0);
     end
@@ -567,7 +597,7 @@ module acc_tb;
     for (int j = 9; j < PERIODS; j++) begin
       send_period(j, 1'b0, 0);
     end
-    saturate_codes = 0;
+    saturate_mask = 8'h00;
 
     // frame 6 is cut short by the start of frame 7
     send_frame(30, -1);
@@ -585,11 +615,14 @@ module acc_tb;
     if (expected_done.size() != 0 || expected_dropped.size() != 0) begin
       fail("frame_done or frame_dropped missing");
     end
+    if (clipped_writes == 0) begin
+      fail("no write carried a clipped sum");
+    end
     if (handed != 5 || dropped_late != 1) begin
       fail($sformatf("%0d frames handed over and %0d dropped, expected 5 and 1", handed, dropped_late));
     end
-    $display("%0d writes, %0d drain reads, %0d frames handed over, %0d dropped late, %0d saturated sums",
-             writes_checked, reads_checked, handed, dropped_late, saturated);
+    $display("%0d writes, %0d drain reads, %0d frames handed over, %0d dropped late, %0d saturated sums in %0d writes",
+             writes_checked, reads_checked, handed, dropped_late, saturated, clipped_writes);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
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
diff --git a/tb/unit/xfe_tb.sv b/tb/unit/xfe_tb.sv
index 2cbeb46..1ae0fa8 100644
--- a/tb/unit/xfe_tb.sv
+++ b/tb/unit/xfe_tb.sv
@@ -49,6 +49,7 @@ module xfe_tb;
   logic ready;
   logic draining;
   logic col_error;
+  logic saturated;
 
   oxlip_xfe dut (
     .clk(clk),
@@ -83,7 +84,8 @@ module xfe_tb;
     .clearing(clearing),
     .ready(ready),
     .draining(draining),
-    .col_error(col_error)
+    .col_error(col_error),
+    .saturated(saturated)
   );
 
   // test settings
@@ -344,6 +346,20 @@ module xfe_tb;
     end
   endtask
 
+  // Transform input saturation: the flag shows for one cycle for each
+  // clipped point, three cycles after its sums arrive on the drain port.
+  localparam int SAT_FLAG_DELAY = 3;
+  longint sat_due [$];
+  int sat_points = 0;
+  int sat_flags = 0;
+  bit reset_before = 1'b1;
+
+  function automatic bit input_clipped(input logic [SUM_W-1:0] sum, input int shift);
+    longint scaled;
+    scaled = round_shift(longint'($signed(sum)), shift);
+    return sat16(scaled) != scaled;
+  endfunction
+
   // clocked driving and checking
   beat_t rp_previous;
   beat_t dop_previous;
@@ -448,6 +464,30 @@ module xfe_tb;
         read_index++;
       end
     end
+    // transform input saturation
+    // The flag register has no reset, so a point that was in flight at a
+    // reset edge can show in the first cycle after the reset.
+    if (rst) begin
+      sat_due.delete();
+    end else begin
+      bit flag_expected;
+      if (drain_data_valid && (input_clipped(drain_data_i, drain_cfg.shift) || input_clipped(drain_data_q, drain_cfg.shift))) begin
+        sat_due.push_back(now + SAT_FLAG_DELAY);
+        sat_points++;
+      end
+      flag_expected = sat_due.size() != 0 && sat_due[0] == now;
+      if (!reset_before && saturated !== flag_expected) begin
+        fail($sformatf("transform input saturation flag %b, expected %b", saturated, flag_expected));
+      end
+      if (flag_expected) begin
+        void'(sat_due.pop_front());
+      end
+      if (saturated === 1'b1) begin
+        sat_flags++;
+      end
+    end
+    reset_before = rst;
+
     if (!rst && drain_done) begin
       if (read_index != 2048 || returns.size() != 0) begin
         fail($sformatf("drain done after %0d reads with %0d returns left", read_index, returns.size()));
@@ -804,6 +844,10 @@ module xfe_tb;
     if (column_errors_seen != column_errors_expected) begin
       fail($sformatf("%0d column errors reported, %0d expected", column_errors_seen, column_errors_expected));
     end
+    if (sat_due.size() != 0) begin
+      fail($sformatf("%0d transform input saturation flags missing", sat_due.size()));
+    end
+    $display("%0d clipped transform input points, %0d saturation flags", sat_points, sat_flags);
     $display("%s: %0d sets drained, %0d profile beats, %0d good columns, %0d Doppler beats, %0d column errors, %0d cycles",
              test_name, frames_drained, rp_received, columns_good, dop_received, column_errors_seen, now);
     if (errors == 0) begin
