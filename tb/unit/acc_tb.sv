// Unit bench of u_acc: set rotation, sums, bank write timing and the drain port
`timescale 1ns/1ps

module acc_tb;
  import oxlip_pkg::*;

  localparam int PROD_MAX = (1 << (PROD_W - 1)) - 1;
  localparam int SUM_MAX = (1 << (SUM_W - 1)) - 1;
  localparam int SUM_MIN = -(1 << (SUM_W - 1));
  localparam int RECEIVERS = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  // design
  logic prod_valid = 1'b0;
  logic prod_first = 1'b0;
  logic prod_lead_first = 1'b0;
  period_tag_t prod_tag = '0;
  logic [CODES-1:0][PROD_W-1:0] prod_i = '0;
  logic [CODES-1:0][PROD_W-1:0] prod_q = '0;
  drain_cfg_t cfg_live = '0;
  logic drain_pending;
  drain_cfg_t drain_cfg;
  logic drain_rd = 1'b0;
  logic [7:0] drain_addr = '0;
  logic [2:0] drain_code = '0;
  logic drain_data_valid;
  logic [SUM_W-1:0] drain_data_i;
  logic [SUM_W-1:0] drain_data_q;
  logic drain_done = 1'b0;
  logic frame_done;
  logic frame_dropped;
  logic sum_saturated;

  oxlip_acc dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .prod_valid(prod_valid),
    .prod_first(prod_first),
    .prod_lead_first(prod_lead_first),
    .prod_tag(prod_tag),
    .prod_i(prod_i),
    .prod_q(prod_q),
    .cfg_live(cfg_live),
    .drain_pending(drain_pending),
    .drain_cfg(drain_cfg),
    .drain_rd(drain_rd),
    .drain_addr(drain_addr),
    .drain_code(drain_code),
    .drain_data_valid(drain_data_valid),
    .drain_data_i(drain_data_i),
    .drain_data_q(drain_data_q),
    .drain_done(drain_done),
    .frame_done(frame_done),
    .frame_dropped(frame_dropped),
    .saturated(sum_saturated)
  );

  int errors = 0;
  longint cycle = 0;
  int saturated = 0;
  logic corrupt = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    $error("%0d: %s", cycle, text);
  endtask

  function automatic int reverse7(input int position);
    int result;
    result = 0;
    for (int b = 0; b < 7; b++) begin
      result = (result << 1) | ((position >> b) & 1);
    end
    return result;
  endfunction

  function automatic int sat24(input int value);
    if (value > SUM_MAX || value < SUM_MIN) begin
      saturated++;
    end
    if (value > SUM_MAX) begin
      return SUM_MAX;
    end
    if (value < SUM_MIN) begin
      return SUM_MIN;
    end
    return value;
  endfunction

  // Periods as the bench sends them. Products are kept per period for the
  // model, and the driver reads the schedule by cycle.
  typedef struct {
    int frame;
    int number;
    logic drop;
    longint lead_cycle;
    int product_i [BINS][CODES];
    int product_q [BINS][CODES];
  } period_t;

  period_t sent [$];
  logic [CODES-1:0][PROD_W-1:0] schedule_i [longint];
  logic [CODES-1:0][PROD_W-1:0] schedule_q [longint];
  logic schedule_first [longint];
  period_tag_t schedule_lead [longint];
  longint next_lead = 0;
  logic [CODES-1:0] saturate_mask = '0;
  int frames_sent = 0;

  task automatic send_period(input int number, input logic drop, input int gap);
    period_t period;
    longint start;
    start = next_lead + gap;
    if (start <= cycle + 2) begin
      start = cycle + 3;
    end
    if (number == 0) begin
      frames_sent++;
    end
    period.frame = frames_sent - 1;
    period.number = number;
    period.drop = drop;
    period.lead_cycle = start;
    for (int p = 0; p < BINS; p++) begin
      logic [CODES-1:0][PROD_W-1:0] values_i;
      logic [CODES-1:0][PROD_W-1:0] values_q;
      for (int t = 0; t < CODES; t++) begin
        int value_i;
        int value_q;
        value_i = $signed(PROD_W'($urandom));
        value_q = $signed(PROD_W'($urandom));
        if (saturate_mask[t]) begin
          value_i = t[0] ? -PROD_MAX - 1 : PROD_MAX;
          value_q = t[0] ? PROD_MAX : -PROD_MAX - 1;
        end
        period.product_i[p][t] = value_i;
        period.product_q[p][t] = value_q;
        values_i[t] = PROD_W'(value_i);
        values_q[t] = PROD_W'(value_q);
      end
      schedule_i[start + PROD_LEAD + p] = values_i;
      schedule_q[start + PROD_LEAD + p] = values_q;
      schedule_first[start + PROD_LEAD + p] = p == 0;
    end
    schedule_lead[start] = '{frame: 4'(period.frame), drop: drop, period: 6'(number)};
    sent.push_back(period);
    next_lead = start + BINS;
    // stay about one period ahead of the driver
    while (cycle + BINS < next_lead) begin
      @(negedge clk);
    end
  endtask

  // driver, half a cycle ahead of each sampling edge
  always @(negedge clk) begin
    prod_lead_first <= schedule_lead.exists(cycle);
    if (schedule_lead.exists(cycle)) begin
      prod_tag <= schedule_lead[cycle];
    end
    prod_valid <= schedule_i.exists(cycle);
    prod_first <= schedule_first.exists(cycle) && schedule_first[cycle];
    if (schedule_i.exists(cycle)) begin
      prod_i <= schedule_i[cycle];
      prod_q <= schedule_q[cycle];
    end else begin
      prod_i <= 'x;
      prod_q <= 'x;
    end
  end

  // rotation model, as the specification states it
  logic [SETS-1:0] busy = '0;
  logic frame_active = 1'b0;
  logic frame_has_last = 1'b0;
  int frame_set [3];
  int running_i [RECEIVERS][BINS][CODES];
  int running_q [RECEIVERS][BINS][CODES];
  int finished_i [RECEIVERS][BINS][CODES];
  int finished_q [RECEIVERS][BINS][CODES];
  int handed = 0;
  int finished_frame = 0;
  int dropped_late = 0;


  typedef struct {
    int set;
    drain_cfg_t cfg;
    int sum_i [RECEIVERS][BINS][CODES];
    int sum_q [RECEIVERS][BINS][CODES];
  } handover_t;

  handover_t queued [$];

  typedef struct {
    longint due;
    int set;
    int address;
    logic [ACC_WORD_W-1:0] data;
    logic last_of_frame;
    logic [2:0] group_clipped;
  } write_t;

  write_t expected_writes [$];
  longint expected_dropped [$];
  longint expected_done [$];

  function automatic int lowest_free();
    for (int s = 0; s < SETS; s++) begin
      if (!busy[s]) begin
        return s;
      end
    end
    return -1;
  endfunction

  // bank group of a code: codes 0-2, 3-4 and 5-7
  function automatic int group_of(input int code);
    return code < 3 ? 0 : (code < 5 ? 1 : 2);
  endfunction

  function automatic int write_set_of(input int number);
    if (number >= PERIODS - 2) begin
      return frame_set[2];
    end
    return frame_set[number % 3];
  endfunction

  task automatic free_frame();
    busy[frame_set[0]] = 1'b0;
    busy[frame_set[1]] = 1'b0;
    if (frame_has_last) begin
      busy[frame_set[2]] = 1'b0;
    end
    frame_active = 1'b0;
  endtask

  task automatic period_starts(input period_t period);
    logic live;
    int write_set;
    int number;
    number = period.number;
    live = 1'b0;
    if (period.drop) begin
      if (frame_active) begin
        free_frame();
      end
    end else if (number == 0) begin
      if (frame_active) begin
        free_frame();
      end
      frame_set[0] = lowest_free();
      busy[frame_set[0]] = 1'b1;
      frame_set[1] = lowest_free();
      busy[frame_set[1]] = 1'b1;
      frame_active = 1'b1;
      frame_has_last = 1'b0;
      live = 1'b1;
    end else if (frame_active && number == 2) begin
      if (lowest_free() < 0) begin
        busy[frame_set[0]] = 1'b0;
        busy[frame_set[1]] = 1'b0;
        frame_active = 1'b0;
        expected_dropped.push_back(period.lead_cycle + 1);
        dropped_late++;
      end else begin
        frame_set[2] = lowest_free();
        busy[frame_set[2]] = 1'b1;
        frame_has_last = 1'b1;
        live = 1'b1;
      end
    end else if (frame_active) begin
      live = 1'b1;
    end
    if (!live) begin
      return;
    end

    // sums after this period, and the writes that carry them
    write_set = write_set_of(number);
    for (int p = 0; p < BINS; p++) begin
      int bin;
      write_t write;
      bin = reverse7(p);
      write.group_clipped = 3'b000;
      for (int t = 0; t < CODES; t++) begin
        int clipped_before;
        clipped_before = saturated;
        if (number < RECEIVERS) begin
          running_i[number % 2][bin][t] = period.product_i[p][t];
          running_q[number % 2][bin][t] = period.product_q[p][t];
        end else begin
          running_i[number % 2][bin][t] = sat24(running_i[number % 2][bin][t] + period.product_i[p][t]);
          running_q[number % 2][bin][t] = sat24(running_q[number % 2][bin][t] + period.product_q[p][t]);
        end
        if (saturated != clipped_before) begin
          write.group_clipped[group_of(t)] = 1'b1;
        end
        write.data[t*2*SUM_W +: SUM_W] = SUM_W'(running_i[number % 2][bin][t]);
        write.data[t*2*SUM_W + SUM_W +: SUM_W] = SUM_W'(running_q[number % 2][bin][t]);
      end
      write.due = period.lead_cycle + PROD_LEAD + p + ACC_LATENCY;
      write.set = write_set;
      write.address = (number % 2) * BINS + bin;
      write.last_of_frame = number == PERIODS - 1 && p == BINS - 1;
      if (corrupt && number == 40 && p == 9) begin
        write.data[100] = !write.data[100];
      end
      expected_writes.push_back(write);
    end
    // The next frame can start before this period's last write.
    if (number == PERIODS - 1) begin
      finished_frame = period.frame;
      finished_i = running_i;
      finished_q = running_q;
      busy[frame_set[0]] = 1'b0;
      busy[frame_set[1]] = 1'b0;
      frame_active = 1'b0;
    end
  endtask

  task automatic hand_over(input int set);
    handover_t entry;
    entry.set = set;
    entry.cfg = cfg_live;
    entry.cfg.frame = 4'(finished_frame);
    entry.sum_i = finished_i;
    entry.sum_q = finished_q;
    queued.push_back(entry);
    handed++;
  endtask

  // bank pins of every set
  logic [SETS-1:0] bank_enable;
  logic [SETS-1:0] bank_write;
  logic [SETS-1:0][7:0] bank_address;
  logic [SETS-1:0][ACC_WORD_W-1:0] bank_data;

  assign bank_enable[0] = dut.u_set_0.u_bank_0.u_macro.ce_in;
  assign bank_write[0] = dut.u_set_0.u_bank_0.u_macro.we_in;
  assign bank_address[0] = dut.u_set_0.u_bank_0.u_macro.addr_in;
  assign bank_data[0] = {dut.u_set_0.u_bank_2.u_macro.wd_in, dut.u_set_0.u_bank_1.u_macro.wd_in,
                         dut.u_set_0.u_bank_0.u_macro.wd_in};
  assign bank_enable[1] = dut.u_set_1.u_bank_0.u_macro.ce_in;
  assign bank_write[1] = dut.u_set_1.u_bank_0.u_macro.we_in;
  assign bank_address[1] = dut.u_set_1.u_bank_0.u_macro.addr_in;
  assign bank_data[1] = {dut.u_set_1.u_bank_2.u_macro.wd_in, dut.u_set_1.u_bank_1.u_macro.wd_in,
                         dut.u_set_1.u_bank_0.u_macro.wd_in};
  assign bank_enable[2] = dut.u_set_2.u_bank_0.u_macro.ce_in;
  assign bank_write[2] = dut.u_set_2.u_bank_0.u_macro.we_in;
  assign bank_address[2] = dut.u_set_2.u_bank_0.u_macro.addr_in;
  assign bank_data[2] = {dut.u_set_2.u_bank_2.u_macro.wd_in, dut.u_set_2.u_bank_1.u_macro.wd_in,
                         dut.u_set_2.u_bank_0.u_macro.wd_in};
  assign bank_enable[3] = dut.u_set_3.u_bank_0.u_macro.ce_in;
  assign bank_write[3] = dut.u_set_3.u_bank_0.u_macro.we_in;
  assign bank_address[3] = dut.u_set_3.u_bank_0.u_macro.addr_in;
  assign bank_data[3] = {dut.u_set_3.u_bank_2.u_macro.wd_in, dut.u_set_3.u_bank_1.u_macro.wd_in,
                         dut.u_set_3.u_bank_0.u_macro.wd_in};

  // Monitor at each edge: the edge number is the cycle that begins there.
  int writes_checked = 0;
  int clipped_writes = 0;

  always @(posedge clk) begin
    longint edge_now;
    logic [2:0] flags_expected;
    edge_now = cycle + 1;
    if (!rst) begin
      if (drain_pending !== (queued.size() > 0)) begin
        fail($sformatf("drain_pending %b with %0d frames queued", drain_pending, queued.size()));
      end

      // the drain queue moves first, then a period start
      if (drain_done) begin
        if (queued.size() == 0) begin
          fail("drain_done with nothing queued");
        end else begin
          busy[queued[0].set] = 1'b0;
          void'(queued.pop_front());
        end
      end
      if (prod_lead_first) begin
        if (sent.size() == 0 || sent[0].lead_cycle != cycle) begin
          fail("lead flag out of schedule");
        end else begin
          period_starts(sent.pop_front());
        end
      end

      // one use of a set at a time
      if (|(dut.read_hit & dut.write_hit) || |(dut.read_hit & dut.drain_hit) || |(dut.write_hit & dut.drain_hit)) begin
        fail($sformatf("set used twice: read %b write %b drain %b", dut.read_hit, dut.write_hit, dut.drain_hit));
      end

      // bank writes
      // The group flags are registered with the write, so each shows in the
      // cycle in which the banks' pins carry the clipped sum.
      flags_expected = 3'b000;
      for (int s = 0; s < SETS; s++) begin
        if (bank_enable[s] === 1'b1 && bank_write[s] === 1'b1) begin
          if (expected_writes.size() == 0) begin
            fail($sformatf("write to set %0d address %0d with none expected", s, bank_address[s]));
          end else begin
            write_t write;
            write = expected_writes.pop_front();
            if (write.due != edge_now || write.set != s || write.address != bank_address[s]
                || write.data !== bank_data[s]) begin
              fail($sformatf("write at edge %0d set %0d address %0d, expected edge %0d set %0d address %0d%s",
                             edge_now, s, bank_address[s], write.due, write.set, write.address,
                             write.data !== bank_data[s] ? " (data differ)" : ""));
            end
            flags_expected |= write.group_clipped;
            if (write.last_of_frame) begin
              hand_over(s);
              expected_done.push_back(edge_now);
            end
            writes_checked++;
          end
        end
      end
      if (dut.group_saturated !== flags_expected || sum_saturated !== |flags_expected) begin
        fail($sformatf("group saturation flags %b (output %b) at edge %0d, expected %b", dut.group_saturated,
                       sum_saturated, edge_now, flags_expected));
      end
      if (flags_expected != 3'b000) begin
        clipped_writes++;
      end
      if (expected_writes.size() > 0 && expected_writes[0].due < edge_now) begin
        fail($sformatf("write due at edge %0d missing", expected_writes[0].due));
        void'(expected_writes.pop_front());
      end

      // one-cycle flags
      if (frame_done) begin
        if (expected_done.size() == 0 || expected_done[0] != cycle) begin
          fail("frame_done out of place");
        end else begin
          void'(expected_done.pop_front());
        end
      end
      if (frame_dropped) begin
        if (expected_dropped.size() == 0 || expected_dropped[0] != cycle) begin
          fail("frame_dropped out of place");
        end else begin
          void'(expected_dropped.pop_front());
        end
      end
    end
  end

  // Drain reader in the place of the transform engine. It can be held off
  // to make a drain late.
  logic hold_drain = 1'b0;
  int drains_started = 0;
  int hold_drain_number = -1;
  longint read_cycles [$];
  int read_index [$];
  int reads_checked = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (drain_rd) begin
        read_cycles.push_back(cycle);
      end
      if (drain_data_valid) begin
        if (read_cycles.size() == 0 || read_cycles[0] + DRAIN_READ_LATENCY != cycle) begin
          fail("drain data out of place");
        end else begin
          int index;
          int rx;
          int code;
          int bin;
          void'(read_cycles.pop_front());
          index = read_index.pop_front();
          rx = index / (CODES * BINS);
          code = (index / BINS) % CODES;
          bin = index % BINS;
          if ($signed(drain_data_i) != queued[0].sum_i[rx][bin][code]
              || $signed(drain_data_q) != queued[0].sum_q[rx][bin][code]) begin
            fail($sformatf("drain rx %0d code %0d bin %0d: %0d %0d, expected %0d %0d", rx, code, bin,
                           $signed(drain_data_i), $signed(drain_data_q),
                           queued[0].sum_i[rx][bin][code], queued[0].sum_q[rx][bin][code]));
          end
          reads_checked++;
        end
      end
      if (read_cycles.size() > 0 && read_cycles[0] + DRAIN_READ_LATENCY < cycle) begin
        fail("drain data missing");
        void'(read_cycles.pop_front());
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (drain_pending && !(hold_drain && drains_started == hold_drain_number)) begin
        if (queued.size() == 0) begin
          fail("drain_pending with nothing queued");
        end else if (drain_cfg !== queued[0].cfg) begin
          fail($sformatf("drain settings %p, expected %p", drain_cfg, queued[0].cfg));
        end
        drains_started++;
        for (int index = 0; index < RECEIVERS * CODES * BINS; index++) begin
          while ($urandom_range(7) == 0) begin
            drain_rd <= 1'b0;
            @(negedge clk);
          end
          drain_rd <= 1'b1;
          drain_addr <= 8'((index / (CODES * BINS)) * BINS + index % BINS);
          drain_code <= 3'((index / BINS) % CODES);
          read_index.push_back(index);
          @(negedge clk);
        end
        drain_rd <= 1'b0;
        repeat (DRAIN_READ_LATENCY) @(negedge clk);
        drain_done <= 1'b1;
        @(negedge clk);
        drain_done <= 1'b0;
      end
    end
  end

  // settings change often, also just after a handover
  initial begin
    forever begin
      @(negedge clk);
      if (frame_done || $urandom_range(999) == 0) begin
        cfg_live <= drain_cfg_t'($urandom);
      end
    end
  end

  // watchdog
  initial begin
    #400000;
    fail("watchdog");
    $finish;
  end

  task automatic send_frame(input int periods, input int drop_at);
    for (int j = 0; j < periods; j++) begin
      send_period(j, j == drop_at, $urandom_range(9) == 0 ? $urandom_range(1, 4) : 0);
    end
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt");
    repeat (5) @(negedge clk);
    rst <= 1'b0;
    repeat (3) @(negedge clk);
    next_lead = cycle + 3;

    // frame 0, drained at once
    send_frame(PERIODS, -1);

    // frame 1, whose drain waits until frame 3 has been dropped at period 2
    hold_drain_number = 1;
    hold_drain = 1'b1;
    send_frame(PERIODS, -1);

    // frame 2 takes the last free set at period 2
    send_frame(PERIODS, -1);

    // frame 3 finds no free set at period 2
    for (int j = 0; j < PERIODS; j++) begin
      send_period(j, 1'b0, 0);
      if (j == 4) begin
        hold_drain = 1'b0;
      end
    end

    // frame 4 ends with a framing drop at period 17
    send_frame(18, 17);

    // frame 5 runs periods 3 to 8 over and over, so that its sums saturate
    // in codes 0 and 1, or in the codes that +saturate_mask=HEX names
    if (!$value$plusargs("saturate_mask=%h", saturate_mask)) begin
      saturate_mask = 8'h03;
    end
    for (int j = 0; j < 3; j++) begin
      send_period(j, 1'b0, 0);
    end
    for (int round = 0; round < 16; round++) begin
      for (int j = 3; j < 9; j++) begin
        send_period(j, 1'b0, 0);
      end
    end
    for (int j = 9; j < PERIODS; j++) begin
      send_period(j, 1'b0, 0);
    end
    saturate_mask = 8'h00;

    // frame 6 is cut short by the start of frame 7
    send_frame(30, -1);
    send_frame(PERIODS, -1);

    // let the last drains finish
    while (cycle < next_lead + 2 * BINS || drain_pending || drain_rd || read_cycles.size() > 0) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);

    if (expected_writes.size() != 0) begin
      fail($sformatf("%0d writes never came", expected_writes.size()));
    end
    if (expected_done.size() != 0 || expected_dropped.size() != 0) begin
      fail("frame_done or frame_dropped missing");
    end
    if (clipped_writes == 0) begin
      fail("no write carried a clipped sum");
    end
    if (handed != 5 || dropped_late != 1) begin
      fail($sformatf("%0d frames handed over and %0d dropped, expected 5 and 1", handed, dropped_late));
    end
    $display("%0d writes, %0d drain reads, %0d frames handed over, %0d dropped late, %0d saturated sums in %0d writes",
             writes_checked, reads_checked, handed, dropped_late, saturated, clipped_writes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
