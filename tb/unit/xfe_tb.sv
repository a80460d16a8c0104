// Unit testbench of the transform engine, self-checking against the
// reference arithmetic or against the block model's vectors. Runs:
// +test=mixed, spill, clear, columns, reset, model (+vectors=FOLDER).
`timescale 1ns / 1ps

module xfe_tb;
  import oxlip_pkg::*;
  import xfe_reference_pkg::*;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_early = 1'b1;
  logic scan_en = 1'b0;
  logic run = 1'b0;

  always #0.5 clk = !clk;

  // drain port
  logic drain_pending = 1'b0;
  drain_cfg_t drain_cfg = '0;
  logic drain_rd;
  logic [7:0] drain_addr;
  logic [2:0] drain_code;
  logic drain_data_valid = 1'b0;
  logic [SUM_W-1:0] drain_data_i = '0;
  logic [SUM_W-1:0] drain_data_q = '0;
  logic drain_done;

  // streams
  logic rp_tvalid;
  logic rp_tready = 1'b0;
  logic [63:0] rp_tdata;
  logic rp_tlast;
  logic [15:0] rp_tuser;
  logic col_tvalid = 1'b0;
  logic col_tready;
  logic [63:0] col_tdata = '0;
  logic col_tlast = 1'b0;
  logic [15:0] col_tuser = '0;
  logic dop_tvalid;
  logic dop_tready = 1'b0;
  logic [63:0] dop_tdata;
  logic dop_tlast;
  logic [15:0] dop_tuser;

  // status
  logic clearing;
  logic ready;
  logic draining;
  logic col_error;
  logic saturated;

  oxlip_xfe dut (
    .clk(clk),
    .rst(rst),
    .port_rst(rst || rst_early),
    .scan_en(scan_en),
    .run(run),
    .drain_pending(drain_pending),
    .drain_cfg(drain_cfg),
    .drain_rd(drain_rd),
    .drain_addr(drain_addr),
    .drain_code(drain_code),
    .drain_data_valid(drain_data_valid),
    .drain_data_i(drain_data_i),
    .drain_data_q(drain_data_q),
    .drain_done(drain_done),
    .rp_tvalid(rp_tvalid),
    .rp_tready(rp_tready),
    .rp_tdata(rp_tdata),
    .rp_tlast(rp_tlast),
    .rp_tuser(rp_tuser),
    .col_tvalid(col_tvalid),
    .col_tready(col_tready),
    .col_tdata(col_tdata),
    .col_tlast(col_tlast),
    .col_tuser(col_tuser),
    .dop_tvalid(dop_tvalid),
    .dop_tready(dop_tready),
    .dop_tdata(dop_tdata),
    .dop_tlast(dop_tlast),
    .dop_tuser(dop_tuser),
    .clearing(clearing),
    .ready(ready),
    .draining(draining),
    .col_error(col_error),
    .saturated(saturated)
  );

  // test settings
  string test_name;
  bit model_run = 1'b0;
  int seed;
  int errors = 0;
  longint now = 0;

  // rp_ready_pct and dop_ready_pct: chance of tready in a cycle
  int rp_ready_pct = 100;
  int dop_ready_pct = 100;
  bit rp_hold = 1'b0;
  bit dop_hold = 1'b0;
  int column_gap_pct = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", now, text);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  // beats
  typedef struct packed {
    logic last;
    logic [15:0] user;
    logic [63:0] data;
  } beat_t;

  beat_t rp_expected [$];
  beat_t dop_expected [$];
  int rp_received = 0;
  int dop_received = 0;

  function automatic logic [31:0] point_word(input int i, input int q);
    return {16'(q), 16'(i)};
  endfunction

  // spillover estimates by channel and range bin
  int estimate_i [16][16];
  int estimate_q [16][16];

  function automatic void clear_estimates();
    for (int c = 0; c < 16; c++) begin
      for (int r = 0; r < 16; r++) begin
        estimate_i[c][r] = 0;
        estimate_q[c][r] = 0;
      end
    end
  endfunction

  // one finished set, as the accumulator would hand it over
  class frame_c;
    drain_cfg_t cfg;
    int sum_i [2048];
    int sum_q [2048];
  endclass

  frame_c drain_queue [$];
  int read_index = 0;
  int returned = 0;
  int frames_drained = 0;
  int frames_started = 0;
  longint drain_start_cycle = 0;
  longint drain_cycles_last = 0;

  typedef struct {
    longint due;
    int sum_i;
    int sum_q;
  } read_return_t;

  read_return_t returns [$];

  // expected profiles of a frame, in the order they leave
  task automatic expect_frame(input frame_c frame);
    int xi [128];
    int xq [128];
    int channel;
    int k;
    int range_bin;
    int difference_i;
    int difference_q;
    beat_t beat;
    k = int'(frame.cfg.leak) + 1;
    for (int profile = 0; profile < 16; profile++) begin
      channel = profile;
      for (int bin = 0; bin < 128; bin++) begin
        xq[bin] = sat16(round_shift(frame.sum_i[profile * 128 + bin], frame.cfg.shift));
        xi[bin] = sat16(round_shift(frame.sum_q[profile * 128 + bin], frame.cfg.shift));
      end
      transform(xi, xq, 1'b1);
      for (int p = 0; p < 128; p++) begin
        int yi;
        yi = xq[p];
        xq[p] = xi[p];
        xi[p] = yi;
      end
      for (int p = 0; p < 128; p += 8) begin
        range_bin = bitrev(p, 7);
        difference_i = xi[p] - estimate_i[channel][range_bin];
        difference_q = xq[p] - estimate_q[channel][range_bin];
        xi[p] = sat16(difference_i);
        xq[p] = sat16(difference_q);
        estimate_i[channel][range_bin] += int'((difference_i + (1 << (k - 1))) >>> k);
        estimate_q[channel][range_bin] += int'((difference_q + (1 << (k - 1))) >>> k);
      end
      for (int m = 0; m < 64; m++) begin
        beat.data = {point_word(xi[2 * m + 1], xq[2 * m + 1]), point_word(xi[2 * m], xq[2 * m])};
        beat.user = {frame.cfg.rp_id, frame.cfg.frame, 1'(profile / 8), 3'(profile % 8), m == 0};
        beat.last = m == 63;
        rp_expected.push_back(beat);
      end
    end
  endtask

  // random sums: mostly in range for the shift, some saturating
  function automatic int random_sum(input int shift, input int style);
    int limit;
    int pick;
    pick = $urandom_range(99);
    if (style == 1 || pick < 3) begin
      return pick % 2 ? 8388607 : -8388608;
    end
    limit = 1 << (shift + 14);
    if (limit > 8388607 || pick < 8) begin
      limit = 8388607;
    end
    return $signed($urandom_range(2 * limit)) - limit;
  endfunction

  function automatic frame_c random_frame(input bit fixed_settings, input int style);
    frame_c frame;
    frame = new();
    if (fixed_settings) begin
      frame.cfg.shift = 4'd2;
      frame.cfg.leak = 2'd3;
    end else begin
      frame.cfg.shift = 4'($urandom_range(15));
      frame.cfg.leak = 2'($urandom_range(3));
    end
    frame.cfg.rp_id = 7'($urandom);
    frame.cfg.frame = 4'(frames_started);
    for (int n = 0; n < 2048; n++) begin
      frame.sum_i[n] = random_sum(frame.cfg.shift, style);
      frame.sum_q[n] = random_sum(frame.cfg.shift, style);
    end
    frames_started++;
    return frame;
  endfunction

  // clear pass bookkeeping: a drain that starts after a rise of run must find
  // the estimates cleared
  bit clear_due = 1'b0;
  bit clear_seen = 1'b0;
  bit clear_finished = 1'b0;
  longint rise_cycle = 0;

  // returned columns, as sent
  beat_t column_beats [$];
  bit column_sending = 1'b0;
  int column_errors_expected = 0;
  int column_errors_seen = 0;
  bit monitor_in_column = 1'b0;
  int monitor_count = 0;
  logic [63:0] monitor_data [32];
  logic [14:0] monitor_id;
  int columns_good = 0;

  task automatic expect_column();
    int xi [128];
    int xq [128];
    beat_t beat;
    for (int m = 0; m < 32; m++) begin
      xi[2 * m] = signed_field(monitor_data[m][15:0], 16);
      xq[2 * m] = signed_field(monitor_data[m][31:16], 16);
      xi[2 * m + 1] = signed_field(monitor_data[m][47:32], 16);
      xq[2 * m + 1] = signed_field(monitor_data[m][63:48], 16);
    end
    transform(xi, xq, 1'b0);
    for (int m = 0; m < 32; m++) begin
      beat.data = {point_word(xi[2 * m + 1], xq[2 * m + 1]), point_word(xi[2 * m], xq[2 * m])};
      beat.user = {monitor_id, m == 0};
      beat.last = m == 31;
      dop_expected.push_back(beat);
    end
    columns_good++;
  endtask

  // column framing as the interface specification gives it
  task automatic monitor_column_beat(input beat_t beat);
    bit first;
    first = beat.user[0];
    if (!monitor_in_column) begin
      if (first && beat.last) begin
        column_errors_expected++;
      end else if (first) begin
        monitor_in_column = 1'b1;
        monitor_count = 1;
        monitor_id = beat.user[15:1];
        monitor_data[0] = beat.data;
      end
    end else if (first || (beat.last != (monitor_count == 31))) begin
      column_errors_expected++;
      monitor_in_column = 1'b0;
    end else begin
      monitor_data[monitor_count] = beat.data;
      monitor_count++;
      if (monitor_count == 32) begin
        monitor_in_column = 1'b0;
        if (!model_run) begin
          expect_column();
        end
      end
    end
  endtask

  function automatic logic [63:0] random_column_data(input int style);
    logic [63:0] data;
    for (int h = 0; h < 4; h++) begin
      if (style == 1) begin
        data[16 * h +: 16] = $urandom_range(1) ? 16'h7fff : 16'h8000;
      end else begin
        data[16 * h +: 16] = 16'($urandom);
      end
    end
    return data;
  endfunction

  // Adds one column to the send queue: kind 0 is good, 1 a first mark in the
  // middle, 2 an early tlast, 3 a missing tlast, 4 a lone first and last beat,
  // 5 stray beats without a first mark.
  task automatic queue_column(input int kind);
    beat_t beat;
    int length;
    int style;
    logic [14:0] id;
    id = 15'($urandom);
    style = $urandom_range(9) == 0 ? 1 : 0;
    length = 32;
    if (kind == 1 || kind == 2) begin
      length = $urandom_range(1, 31);
    end
    if (kind == 4) begin
      length = 1;
    end
    if (kind == 5) begin
      length = $urandom_range(1, 4);
    end
    for (int m = 0; m < length; m++) begin
      beat.data = random_column_data(style);
      beat.user = {id, m == 0 && kind != 5};
      beat.last = (m == 31 && kind != 3) || (kind == 2 && m == length - 1) || kind == 4;
      column_beats.push_back(beat);
    end
  endtask

  // Transform input saturation: the flag shows for one cycle for each
  // clipped point, three cycles after its sums arrive on the drain port.
  localparam int SAT_FLAG_DELAY = 3;
  longint sat_due [$];
  int sat_points = 0;
  int sat_flags = 0;
  bit reset_before = 1'b1;

  function automatic bit input_clipped(input logic [SUM_W-1:0] sum, input int shift);
    longint scaled;
    scaled = round_shift(longint'($signed(sum)), shift);
    return sat16(scaled) != scaled;
  endfunction

  // clocked driving and checking
  beat_t rp_previous;
  beat_t dop_previous;
  bit rp_was_stalled = 1'b0;
  bit dop_was_stalled = 1'b0;

  always @(posedge clk) begin
    beat_t beat;
    now++;

    if (rst) begin
      if (rp_tvalid || dop_tvalid || col_tready) begin
        fail("a port is open during reset");
      end
    end

    // profile stream
    if (!rst && rp_tvalid && rp_tready) begin
      beat = {rp_tlast, rp_tuser, rp_tdata};
      rp_received++;
      if (rp_expected.size() == 0) begin
        fail($sformatf("unexpected profile beat %h", beat));
      end else begin
        if (beat !== rp_expected[0]) begin
          fail($sformatf("profile beat %0d: got %h, expected %h", rp_received - 1, beat, rp_expected[0]));
        end
        void'(rp_expected.pop_front());
      end
    end
    if (!rst && rp_was_stalled && (!rp_tvalid || {rp_tlast, rp_tuser, rp_tdata} !== rp_previous)) begin
      fail("profile beat changed before it was taken");
    end
    rp_was_stalled = !rst && rp_tvalid && !rp_tready;
    rp_previous = {rp_tlast, rp_tuser, rp_tdata};

    // Doppler stream
    if (!rst && dop_tvalid && dop_tready) begin
      beat = {dop_tlast, dop_tuser, dop_tdata};
      dop_received++;
      if (dop_expected.size() == 0) begin
        fail($sformatf("unexpected Doppler beat %h", beat));
      end else begin
        if (beat !== dop_expected[0]) begin
          fail($sformatf("Doppler beat %0d: got %h, expected %h", dop_received - 1, beat, dop_expected[0]));
        end
        void'(dop_expected.pop_front());
      end
    end
    if (!rst && dop_was_stalled && (!dop_tvalid || {dop_tlast, dop_tuser, dop_tdata} !== dop_previous)) begin
      fail("Doppler beat changed before it was taken");
    end
    dop_was_stalled = !rst && dop_tvalid && !dop_tready;
    dop_previous = {dop_tlast, dop_tuser, dop_tdata};

    // returned columns
    if (col_tvalid && col_tready) begin
      monitor_column_beat({col_tlast, col_tuser, col_tdata});
      void'(column_beats.pop_front());
      column_sending = 1'b0;
    end
    if (!rst && col_error) begin
      column_errors_seen++;
    end

    // clear pass
    if (clear_due && now > rise_cycle) begin
      if (clearing) begin
        clear_seen = 1'b1;
      end else if (clear_seen) begin
        clear_finished = 1'b1;
      end
    end
    if (!rst && ready !== (run && !clearing)) begin
      fail("ready does not follow run and clearing");
    end

    // drain reads
    if (!rst && drain_rd) begin
      if (drain_queue.size() == 0) begin
        fail("drain read with no set pending");
      end else begin
        if (read_index == 0) begin
          if (clear_due && now > rise_cycle) begin
            if (!clear_finished) begin
              fail("drain started before the clear pass ended");
            end
            clear_estimates();
            clear_due = 1'b0;
          end
          drain_start_cycle = now;
          if (!model_run) begin
            expect_frame(drain_queue[0]);
          end
        end
        if (read_index >= 2048) begin
          fail("more than 2048 drain reads");
        end else if (drain_addr !== {1'(read_index / 1024), 7'(read_index % 128)} || drain_code !== 3'((read_index / 128) % 8)) begin
          fail($sformatf("drain read %0d at %h code %0d", read_index, drain_addr, drain_code));
        end else begin
          returns.push_back('{now + DRAIN_READ_LATENCY, drain_queue[0].sum_i[read_index], drain_queue[0].sum_q[read_index]});
        end
        read_index++;
      end
    end
    // transform input saturation
    // The flag register has no reset, so a point that was in flight at a
    // reset edge can show in the first cycle after the reset.
    if (rst) begin
      sat_due.delete();
    end else begin
      bit flag_expected;
      if (drain_data_valid && (input_clipped(drain_data_i, drain_cfg.shift) || input_clipped(drain_data_q, drain_cfg.shift))) begin
        sat_due.push_back(now + SAT_FLAG_DELAY);
        sat_points++;
      end
      flag_expected = sat_due.size() != 0 && sat_due[0] == now;
      if (!reset_before && saturated !== flag_expected) begin
        fail($sformatf("transform input saturation flag %b, expected %b", saturated, flag_expected));
      end
      if (flag_expected) begin
        void'(sat_due.pop_front());
      end
      if (saturated === 1'b1) begin
        sat_flags++;
      end
    end
    reset_before = rst;

    if (!rst && drain_done) begin
      if (read_index != 2048 || returns.size() != 0) begin
        fail($sformatf("drain done after %0d reads with %0d returns left", read_index, returns.size()));
      end
      drain_cycles_last = now - drain_start_cycle;
      void'(drain_queue.pop_front());
      read_index = 0;
      frames_drained++;
    end
  end

  // inputs change on the falling edge
  always @(negedge clk) begin
    drain_pending <= drain_queue.size() != 0;
    if (drain_queue.size() != 0) begin
      drain_cfg <= drain_queue[0].cfg;
    end
    drain_data_valid <= 1'b0;
    if (returns.size() != 0 && returns[0].due == now + 1) begin
      drain_data_valid <= 1'b1;
      drain_data_i <= SUM_W'(returns[0].sum_i);
      drain_data_q <= SUM_W'(returns[0].sum_q);
      void'(returns.pop_front());
    end else begin
      drain_data_i <= 'x;
      drain_data_q <= 'x;
    end

    rp_tready <= !rp_hold && $urandom_range(99) < rp_ready_pct;
    dop_tready <= !dop_hold && $urandom_range(99) < dop_ready_pct;

    if (!column_sending && column_beats.size() != 0 && $urandom_range(99) >= column_gap_pct) begin
      column_sending = 1'b1;
    end
    col_tvalid <= column_sending;
    if (column_sending) begin
      {col_tlast, col_tuser, col_tdata} <= column_beats[0];
    end else begin
      col_tdata <= 'x;
    end
  end

  // test steps
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // The block's reset synchroniser clears the port registers one cycle
  // ahead of the rest of the engine.
  task automatic reset_engine(input int length);
    @(negedge clk);
    rst_early <= 1'b1;
    @(negedge clk);
    rst <= 1'b1;
    cycles(length);
    rst <= 1'b0;
    rst_early <= 1'b0;
  endtask

  task automatic start_run();
    @(negedge clk);
    run <= 1'b1;
    clear_due = 1'b1;
    clear_seen = 1'b0;
    clear_finished = 1'b0;
    rise_cycle = now + 1;
  endtask

  task automatic stop_run();
    @(negedge clk);
    run <= 1'b0;
  endtask

  // A column left open holds the engine until its next beat, so every run
  // ends its columns with a good one.
  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    if (!model_run && (column_beats.size() != 0 || monitor_in_column)) begin
      queue_column(0);
    end
    while ((drain_queue.size() != 0 || column_beats.size() != 0 || rp_expected.size() != 0
            || dop_expected.size() != 0 || draining) && waited < limit) begin
      cycles(1);
      waited++;
    end
    cycles(400);
    if (waited >= limit) begin
      fail($sformatf("not finished: %0d sets, %0d column beats, %0d profile and %0d Doppler beats left",
                     drain_queue.size(), column_beats.size(), rp_expected.size(), dop_expected.size()));
    end
  endtask

  task automatic check_reference();
    int xi [128];
    int xq [128];
    int yi [128];
    int yq [128];
    real worst;
    for (int trial = 0; trial < 4; trial++) begin
      for (int n = 0; n < 128; n++) begin
        xi[n] = $signed($urandom_range(32767)) - 16384;
        xq[n] = $signed($urandom_range(32767)) - 16384;
      end
      yi = xi;
      yq = xq;
      transform(yi, yq, trial % 2 == 0);
      worst = transform_error(xi, xq, yi, yq, trial % 2 == 0);
      if (worst > 3.0) begin
        fail($sformatf("reference transform is %0.2f LSB from the exact DFT", worst));
      end
    end
  endtask

  // runs
  task automatic run_mixed();
    int column_kind;
    rp_ready_pct = 70;
    dop_ready_pct = 60;
    column_gap_pct = 20;
    start_run();
    for (int f = 0; f < 5; f++) begin
      drain_queue.push_back(random_frame(1'b0, 0));
      for (int c = 0; c < 12; c++) begin
        column_kind = $urandom_range(9) < 7 ? 0 : $urandom_range(1, 5);
        queue_column(column_kind);
      end
      while (drain_queue.size() > 1) begin
        cycles(1);
      end
      if (f == 2) begin
        rp_hold = 1'b1;
        cycles(3000);
        rp_hold = 1'b0;
      end
    end
    wait_idle(200000);
  endtask

  // R3: a sum of 128 * level in bin 0 of every profile gives the level in
  // every range bin, so the estimates settle in the dead band below or above.
  function automatic frame_c level_frame(input int level, input int number);
    frame_c frame;
    frame = new();
    frame.cfg.shift = 4'd0;
    frame.cfg.leak = 2'd3;
    frame.cfg.rp_id = 7'd5;
    frame.cfg.frame = 4'(number);
    for (int n = 0; n < 2048; n++) begin
      frame.sum_i[n] = n % 128 == 0 ? 128 * level : 0;
      frame.sum_q[n] = 0;
    end
    return frame;
  endfunction

  task automatic run_spill();
    int levels [3] = '{100, 200, 100};
    int settled [3] = '{93, 193, 108};
    int number;
    rp_ready_pct = 100;
    dop_ready_pct = 100;
    start_run();
    number = 0;
    for (int phase = 0; phase < 3; phase++) begin
      for (int f = 0; f < 48; f++) begin
        drain_queue.push_back(level_frame(levels[phase], number));
        number++;
        while (drain_queue.size() > 1) begin
          cycles(1);
        end
      end
      wait_idle(100000);
      for (int c = 0; c < 16; c++) begin
        for (int r = 0; r < 16; r++) begin
          if (estimate_i[c][r] != settled[phase] || estimate_q[c][r] != 0) begin
            fail($sformatf("estimate of channel %0d, bin %0d is %0d + j%0d after level %0d", c, r, estimate_i[c][r], estimate_q[c][r], levels[phase]));
          end
        end
      end
      $display("estimates after 48 frames at level %0d: %0d", levels[phase], estimate_i[0][0]);
    end
    $display("FIGURE drain_cycles %0d", drain_cycles_last);
  endtask

  // L9: run stops and starts while a drain is held by the profile stream
  task automatic run_clear();
    rp_ready_pct = 100;
    start_run();
    drain_queue.push_back(random_frame(1'b0, 0));
    wait_idle(100000);
    rp_hold = 1'b1;
    drain_queue.push_back(random_frame(1'b0, 0));
    drain_queue.push_back(random_frame(1'b0, 0));
    while (rp_expected.size() < 64 * 16) begin
      cycles(1);
    end
    cycles(500);
    stop_run();
    cycles(20);
    start_run();
    cycles(2000);
    if (!clearing) begin
      fail("clear pass did not wait for the held drain");
    end
    rp_hold = 1'b0;
    wait_idle(100000);
    drain_queue.push_back(random_frame(1'b0, 0));
    wait_idle(100000);
  endtask

  task automatic run_columns();
    dop_ready_pct = 50;
    column_gap_pct = 40;
    for (int kind = 0; kind <= 5; kind++) begin
      queue_column(kind);
      queue_column(0);
    end
    for (int c = 0; c < 30; c++) begin
      queue_column($urandom_range(2) == 0 ? $urandom_range(1, 5) : 0);
    end
    wait_idle(100000);
  endtask

  // L5: a core reset while both outputs are held
  task automatic run_reset();
    rp_hold = 1'b1;
    dop_hold = 1'b1;
    start_run();
    drain_queue.push_back(random_frame(1'b0, 0));
    for (int c = 0; c < 6; c++) begin
      queue_column(0);
    end
    cycles(3000);
    // The shortest reset: a gated stage that missed it would show.
    reset_engine(1);
    drain_queue.delete();
    returns.delete();
    read_index = 0;
    column_beats.delete();
    column_sending = 1'b0;
    rp_expected.delete();
    dop_expected.delete();
    monitor_in_column = 1'b0;
    run <= 1'b0;
    cycles(1);
    rp_hold = 1'b0;
    dop_hold = 1'b0;
    rp_ready_pct = 80;
    dop_ready_pct = 80;
    start_run();
    drain_queue.push_back(random_frame(1'b0, 0));
    for (int c = 0; c < 4; c++) begin
      queue_column(0);
    end
    wait_idle(100000);
  endtask

  // Against the block model: sets, columns and expected beats come from
  // files that xfe_vectors.py writes.
  task automatic read_beats(input string name, ref beat_t beats [$]);
    int file;
    int count;
    beat_t beat;
    file = $fopen(name, "r");
    if (file == 0) begin
      fail({"cannot read ", name});
      return;
    end
    void'($fscanf(file, "%d", count));
    for (int n = 0; n < count; n++) begin
      void'($fscanf(file, "%h", beat));
      beats.push_back(beat);
    end
    $fclose(file);
  endtask

  task automatic run_model();
    string folder;
    int file;
    int number;
    int shift;
    int leak_field;
    int identity;
    int errors_expected;
    frame_c frame;
    frame_c frames [$];
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/xfe/vectors";
    end
    model_run = 1'b1;
    rp_ready_pct = 70;
    dop_ready_pct = 60;
    column_gap_pct = 20;
    file = $fopen({folder, "/frames.txt"}, "r");
    if (file == 0) begin
      fail({"cannot read ", folder, "/frames.txt"});
      return;
    end
    while ($fscanf(file, "%d %d %d %d", number, shift, leak_field, identity) == 4) begin
      frame = new();
      frame.cfg.frame = 4'(number);
      frame.cfg.shift = 4'(shift);
      frame.cfg.leak = 2'(leak_field);
      frame.cfg.rp_id = 7'(identity);
      for (int n = 0; n < 2048; n++) begin
        void'($fscanf(file, "%d %d", frame.sum_i[n], frame.sum_q[n]));
      end
      frames.push_back(frame);
    end
    $fclose(file);
    read_beats({folder, "/rp_expected.txt"}, rp_expected);
    read_beats({folder, "/dop_expected.txt"}, dop_expected);
    read_beats({folder, "/columns.txt"}, column_beats);
    file = $fopen({folder, "/col_errors.txt"}, "r");
    void'($fscanf(file, "%d", errors_expected));
    $fclose(file);
    start_run();
    foreach (frames[f]) begin
      drain_queue.push_back(frames[f]);
      while (drain_queue.size() > 1) begin
        cycles(1);
      end
    end
    wait_idle(200000);
    if (errors_expected != column_errors_expected) begin
      fail($sformatf("the model counts %0d column errors, the bench's framing %0d", errors_expected, column_errors_expected));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mixed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    make_twiddles();
    clear_estimates();
    check_reference();
    cycles(5);
    rst <= 1'b0;
    rst_early <= 1'b0;
    cycles(5);
    case (test_name)
      "mixed": run_mixed();
      "spill": run_spill();
      "clear": run_clear();
      "columns": run_columns();
      "reset": run_reset();
      "model": run_model();
      default: fail({"unknown test ", test_name});
    endcase
    if (column_errors_seen != column_errors_expected) begin
      fail($sformatf("%0d column errors reported, %0d expected", column_errors_seen, column_errors_expected));
    end
    if (sat_due.size() != 0) begin
      fail($sformatf("%0d transform input saturation flags missing", sat_due.size()));
    end
    $display("%0d clipped transform input points, %0d saturation flags", sat_points, sat_flags);
    $display("%s: %0d sets drained, %0d profile beats, %0d good columns, %0d Doppler beats, %0d column errors, %0d cycles",
             test_name, frames_drained, rp_received, columns_good, dop_received, column_errors_seen, now);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
