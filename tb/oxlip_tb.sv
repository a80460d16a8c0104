// Top-level testbench of oxlip_rdp, one run for each +test=NAME
module oxlip_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import oxlip_tb_pkg::*;

  // run options
  string test_name = "workload";
  string case_name = "";
  int seed = 1;
  real period_ns = 0.709;
  int clk_high_ps = 354;
  int clk_low_ps = 355;
  int ring_phase_ps = 1234;
  real watchdog_us = 400.0;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  bit clocks_on = 0;
  bit clk_hold = 0;

  // ports
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic smp_tvalid = 1'b0;
  logic [31:0] smp_tdata = '0;
  logic smp_tlast = 1'b0;
  logic [1:0] smp_tuser = '0;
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
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  bit scan_shifting = 0;

  oxlip_rdp dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .smp_tvalid(smp_tvalid),
    .smp_tdata(smp_tdata),
    .smp_tlast(smp_tlast),
    .smp_tuser(smp_tuser),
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
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ------------------------------------------------------------------
  // results

  int errors = 0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("BENCH FAIL: at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  // ------------------------------------------------------------------
  // case data

  logic [35:0] samples [0:MAX_SAMPLE_LINES-1];
  logic [23:0] spectrum [0:SPECTRUM_WORDS-1];
  logic [80:0] columns [0:MAX_BEATS-1];
  logic [80:0] rp_expected [0:MAX_BEATS-1];
  logic [80:0] dop_expected [0:MAX_BEATS-1];
  logic [15:0] settings [0:MAX_FRAMES-1];
  logic [31:0] meta [0:META_LINES-1];

  int sample_lines = 0;
  int column_beats = 0;
  int expected_beats [2] = '{0, 0};
  int frames_taken = 0;

  task automatic load_case(input string name);
    string folder;
    string cases_dir;
    // The patched copy's vectors lie outside the working folder of a run from the
    // repository's root: +cases names their folder.
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    folder = {cases_dir, "/", name};
    for (int i = 0; i < META_LINES; i++) begin
      meta[i] = '0;
    end
    $readmemh({folder, "/meta.hex"}, meta);
    sample_lines = int'(meta[META_SAMPLE_LINES]);
    column_beats = int'(meta[META_COLUMN_BEATS]);
    expected_beats[0] = int'(meta[META_RP_BEATS]);
    expected_beats[1] = int'(meta[META_DOP_BEATS]);
    frames_taken = int'(meta[META_FRAMES_TAKEN]);
    if (sample_lines == 0 || sample_lines > MAX_SAMPLE_LINES || column_beats > MAX_BEATS
        || expected_beats[0] > MAX_BEATS || expected_beats[1] > MAX_BEATS
        || frames_taken == 0 || frames_taken > MAX_FRAMES) begin
      fail($sformatf("case %s: meta.hex is missing or gives sizes the bench cannot hold", name));
      finish_run();
    end
    $readmemh({folder, "/samples.hex"}, samples, 0, sample_lines - 1);
    $readmemh({folder, "/spectrum.hex"}, spectrum);
    if (column_beats > 0) begin
      $readmemh({folder, "/columns.hex"}, columns, 0, column_beats - 1);
    end
    if (expected_beats[0] > 0) begin
      $readmemh({folder, "/rp_expected.hex"}, rp_expected, 0, expected_beats[0] - 1);
    end
    if (expected_beats[1] > 0) begin
      $readmemh({folder, "/dop_expected.hex"}, dop_expected, 0, expected_beats[1] - 1);
    end
    $readmemh({folder, "/settings.hex"}, settings, 0, frames_taken - 1);
    $display("INFO: case %s: %0d sample lines, %0d column beats, %0d rp beats, %0d dop beats, %0d frames",
             name, sample_lines, column_beats, expected_beats[0], expected_beats[1], frames_taken);
  endtask

  function automatic logic [80:0] expected_beat(input int stream, input int index);
    return stream == 0 ? rp_expected[index] : dop_expected[index];
  endfunction

  // ------------------------------------------------------------------
  // clocks

  initial begin
    wait (clocks_on);
    forever begin
      #(clk_low_ps * 1ps);
      while (clk_hold) begin
        #(clk_low_ps * 1ps);
      end
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(ring_phase_ps * 1ps);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0 * 1ns);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0 * 1ns);
    end
  end

  // ------------------------------------------------------------------
  // core clock side: drivers on the rising edge, all sampling on the falling edge

  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_FROM_LINE = 3;

  int clk_edges = 0;
  int core_fall_edges = 0;
  int core_rise_edges = 0;
  bit core_quiet = 0;
  bit core_writes_stopped = 0;
  bit core_after_scan = 0;

  bit samples_on = 0;
  int sample_line = 0;
  int first_sample_edge = -1;
  int last_sample_edge = -1;

  bit columns_on = 0;
  bit column_gaps = 0;
  bit column_offered = 0;
  bit column_fired = 0;
  bit column_replay = 0;
  bit column_hold_at_first = 0;
  int column_index = 0;
  int column_gap_left = 0;

  int ready_mode [2] = '{READY_ON, READY_ON};
  int ready_run_left [2] = '{0, 0};
  bit ready_state [2] = '{1'b1, 1'b1};
  int ready_from_line = 0;

  always @(posedge clk) begin
    logic [35:0] line;
    logic [80:0] beat;
    bit fired;
    clk_edges = clk_edges + 1;

    // Core reset window: from 4 edges after the fall to 3 edges after the rise.
    // Scan shift leaves the synchronisers in any state, so a reset held
    // through it is counted again from the end of the shift.
    if (scan_en !== 1'b0) begin
      core_fall_edges = 0;
      core_rise_edges = 0;
      core_quiet = 0;
      core_writes_stopped = 0;
      core_after_scan = 1;
    end else if (rst_n === 1'b0) begin
      core_rise_edges = 0;
      core_fall_edges = core_fall_edges + 1;
      if (core_fall_edges > RESET_ACT_EDGES) begin
        core_quiet = 1;
      end
      // a write enable registered just before the reset acted still reaches the macro
      if (core_fall_edges > RESET_ACT_EDGES + 1) begin
        core_writes_stopped = 1;
      end
    end else begin
      core_fall_edges = 0;
      core_rise_edges = core_rise_edges + 1;
      if (core_rise_edges > RESET_ACT_EDGES) begin
        core_quiet = 0;
        core_writes_stopped = 0;
        core_after_scan = 0;
      end
    end

    // samples
    if (samples_on && sample_line < sample_lines) begin
      line = samples[sample_line];
      smp_tvalid <= line[35];
      smp_tlast <= line[34];
      smp_tuser <= line[33:32];
      smp_tdata <= line[31:0];
      if (line[35] === 1'b1) begin
        if (first_sample_edge < 0) begin
          first_sample_edge = clk_edges + 1;
        end
        last_sample_edge = clk_edges + 1;
        if (line[34] === 1'b1) begin
          note_last_sample(line[33], clk_edges + 1);
        end
      end
      sample_line = sample_line + 1;
    end else begin
      smp_tvalid <= 1'b0;
      smp_tlast <= 1'b0;
      smp_tuser <= '0;
      smp_tdata <= '0;
    end

    // returned columns; an offered beat stays until it is accepted
    fired = column_fired;
    column_fired = 0;
    if (!column_offered || fired) begin
      if (fired) begin
        column_index = column_index + 1;
        if (column_gaps && $urandom_range(99) < 30) begin
          column_gap_left = $urandom_range(8, 1);
        end
      end
      // after a core reset the cut column's tail goes out, then the columns start over
      if (column_replay && (column_index >= column_beats || columns[column_index][64] === 1'b1)) begin
        column_index = 0;
        column_replay = 0;
      end
      if (columns_on && column_index < column_beats && column_gap_left == 0
          && !(column_hold_at_first && (column_replay || columns[column_index][64] === 1'b1))) begin
        column_offered = 1;
      end else begin
        column_offered = 0;
        if (column_gap_left > 0) begin
          column_gap_left = column_gap_left - 1;
        end
      end
    end
    beat = column_offered ? columns[column_index] : '0;
    col_tvalid <= column_offered;
    col_tlast <= beat[80];
    col_tuser <= beat[79:64];
    col_tdata <= beat[63:0];

    // output stalls
    for (int s = 0; s < 2; s++) begin
      case (ready_mode[s])
        READY_OFF: ready_state[s] = 1'b0;
        READY_RANDOM: begin
          if (ready_run_left[s] == 0) begin
            ready_state[s] = !ready_state[s];
            ready_run_left[s] = ready_state[s] ? $urandom_range(24, 1) : $urandom_range(12, 1);
          end
          ready_run_left[s] = ready_run_left[s] - 1;
        end
        READY_FROM_LINE: ready_state[s] = samples_on && sample_line > ready_from_line;
        default: ready_state[s] = 1'b1;
      endcase
    end
    rp_tready <= ready_state[0];
    dop_tready <= ready_state[1];
  end

  function automatic string core_window();
    string origin;
    if (core_fall_edges == 0) begin
      return $sformatf("while the core reset acts (edge %0d after the rise)", core_rise_edges);
    end
    origin = "fall";
    if (core_after_scan) begin
      origin = "end of scan shift";
    end
    return $sformatf("while the core reset acts (edge %0d after the %s)", core_fall_edges, origin);
  endfunction

  // output streams: 0 is rp_, 1 is dop_
  bit streams_checked = 0;
  bit streams_silent = 0;
  int beat_index [2] = '{0, 0};
  int beats_total [2] = '{0, 0};
  bit in_packet [2] = '{1'b0, 1'b0};
  bit beat_held [2] = '{1'b0, 1'b0};
  logic [80:0] held_beat [2];
  int stream_mismatches [2] = '{0, 0};

  function automatic string stream_name(input int stream);
    return stream == 0 ? "rp_" : "dop_";
  endfunction

  function automatic void take_beat(input int stream, input logic [80:0] beat);
    logic [80:0] expected;
    beats_total[stream] = beats_total[stream] + 1;
    in_packet[stream] = beat[80] !== 1'b1;
    if (beat_index[stream] >= expected_beats[stream]) begin
      fail($sformatf("%s: beat beyond the %0d expected: %s", stream_name(stream),
                     expected_beats[stream], beat_text(beat)));
      return;
    end
    expected = expected_beat(stream, beat_index[stream]);
    if (beat !== expected) begin
      stream_mismatches[stream] = stream_mismatches[stream] + 1;
      if (stream_mismatches[stream] <= 6) begin
        fail($sformatf("%s beat %0d: got %s, expected %s", stream_name(stream), beat_index[stream],
                       beat_text(beat), beat_text(expected)));
      end else begin
        errors = errors + 1;
      end
    end
    beat_index[stream] = beat_index[stream] + 1;
  endfunction

  always @(negedge clk) begin
    logic valid;
    logic ready;
    logic [80:0] beat;

    // returned columns
    column_fired = col_tvalid === 1'b1 && col_tready === 1'b1;
    if (core_quiet && col_tready !== 1'b0) begin
      fail({"col_tready is not 0 ", core_window()});
    end else if (streams_checked && !core_quiet && $isunknown(col_tready)) begin
      fail("col_tready is unknown");
    end

    for (int s = 0; s < 2; s++) begin
      valid = s == 0 ? rp_tvalid : dop_tvalid;
      ready = s == 0 ? rp_tready : dop_tready;
      beat = s == 0 ? {rp_tlast, rp_tuser, rp_tdata} : {dop_tlast, dop_tuser, dop_tdata};
      if (core_quiet || rst_n !== 1'b1) begin
        if (core_quiet && valid !== 1'b0) begin
          fail($sformatf("%stvalid is not 0 %s", stream_name(s), core_window()));
        end
        // a packet may be cut once the reset port falls
        beat_held[s] = 0;
        if (!core_quiet && valid === 1'b1 && ready === 1'b1 && streams_checked) begin
          take_beat(s, beat);
        end
      end else if (streams_checked) begin
        if (valid !== 1'b0 && valid !== 1'b1) begin
          fail($sformatf("%stvalid is unknown", stream_name(s)));
        end else if (valid === 1'b1) begin
          if (streams_silent) begin
            fail($sformatf("%stvalid rose while no output is due: %s", stream_name(s), beat_text(beat)));
          end
          if (beat_held[s] && beat !== held_beat[s]) begin
            fail($sformatf("%s beat changed before it was accepted: %s, then %s", stream_name(s),
                           beat_text(held_beat[s]), beat_text(beat)));
          end
          if (ready === 1'b1) begin
            take_beat(s, beat);
            beat_held[s] = 0;
          end else begin
            beat_held[s] = 1;
            held_beat[s] = beat;
          end
        end else begin
          if (beat_held[s]) begin
            fail($sformatf("%stvalid fell before the beat was accepted", stream_name(s)));
          end
          beat_held[s] = 0;
        end
      end
    end

    read_write_log();
    check_macro_writes();
  end

  // SRAM writes, counted by the macro models; none may land while a core reset acts
  longint unsigned writes_seen [3] = '{0, 0, 0};
  string macro_names [3] = '{"accumulator", "code-spectrum", "spillover"};

  function automatic void check_macro_writes();
    longint unsigned counts [3];
    counts[0] = oxlip_mem_probe_pkg::acc_write_count;
    counts[1] = oxlip_spec_probe_pkg::write_count;
    counts[2] = oxlip_spill_probe_pkg::write_count;
    for (int m = 0; m < 3; m++) begin
      if (core_writes_stopped && counts[m] != writes_seen[m]) begin
        fail($sformatf("%0d %s write(s) %s", counts[m] - writes_seen[m], macro_names[m], core_window()));
      end
      writes_seen[m] = counts[m];
    end
  endfunction

  // ------------------------------------------------------------------
  // latency: accumulator writes of bin 127 against the last samples at the port

  int last_sample_history [2][4];
  int period_end_edge [2] = '{-1, -1};
  int periods_matched = 0;
  int periods_unmatched = 0;
  int latency_measured = -1;
  bit latency_log_on = 0;

  function automatic void note_last_sample(input logic receiver, input int edge_number);
    for (int i = 3; i > 0; i--) begin
      last_sample_history[receiver][i] = last_sample_history[receiver][i - 1];
    end
    last_sample_history[receiver][0] = edge_number;
  endfunction

  function automatic void note_period_end(input logic receiver, input int edge_number);
    int nearest;
    bit matched;
    matched = 0;
    nearest = -1;
    for (int i = 0; i < 4; i++) begin
      if (last_sample_history[receiver][i] == edge_number - LATENCY_CYCLES) begin
        matched = 1;
      end
      if (last_sample_history[receiver][i] > 0 && edge_number - last_sample_history[receiver][i] < 256
          && nearest < 0) begin
        nearest = edge_number - last_sample_history[receiver][i];
      end
    end
    if (matched) begin
      periods_matched = periods_matched + 1;
      if (latency_measured < 0) begin
        latency_measured = LATENCY_CYCLES;
      end
    end else begin
      periods_unmatched = periods_unmatched + 1;
      if (nearest > latency_measured) begin
        latency_measured = nearest;
      end
      if (periods_unmatched <= 4) begin
        $display("NOTE: accumulator write of receiver %0d bin 127 at edge %0d has no last sample %0d edges before (nearest %0d)",
                 receiver, edge_number, LATENCY_CYCLES, nearest);
      end
    end
  endfunction

  function automatic void read_write_log();
    logic [7:0] address;
    while (oxlip_mem_probe_pkg::acc_log.size() > 0) begin
      address = oxlip_mem_probe_pkg::acc_log.pop_front();
      if (latency_log_on && address[6:0] === 7'h7F && period_end_edge[address[7]] != clk_edges) begin
        period_end_edge[address[7]] = clk_edges;
        note_period_end(address[7], clk_edges);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // ring: the bench is the rest of the ring

  int ring_edges = 0;
  int ring_fall_edges = 0;
  int ring_rise_edges = 0;
  bit ring_quiet = 0;
  bit ring_after_scan = 0;
  // the port as sampled at the last edges, newest in bit 0
  logic [RESET_ACT_EDGES-1:0] ring_reset_samples = '1;
  bit ring_busy = 0;
  bit ring_monitor_on = 0;
  bit ring_strays_allowed = 0;
  logic [9:0] ring_send_queue [$];
  ring_packet_t ring_received [$];
  int ring_header_edge = 0;
  int ring_receive_length = 0;
  ring_packet_t ring_receiving;

  always @(posedge ring_clk) begin
    logic [9:0] entry;
    ring_edges = ring_edges + 1;
    // A ring reset acts at the fourth edge after each edge that samples it
    // low, so a pulse of two ring cycles acts for two edges.
    if (scan_en !== 1'b0) begin
      ring_fall_edges = 0;
      ring_rise_edges = 0;
      ring_quiet = 0;
      ring_after_scan = 1;
      ring_reset_samples = '1;
    end else begin
      ring_quiet = ring_reset_samples[RESET_ACT_EDGES-1] === 1'b0;
      ring_reset_samples = {ring_reset_samples[RESET_ACT_EDGES-2:0], ring_rst_n};
      if (ring_rst_n === 1'b0) begin
        ring_rise_edges = 0;
        ring_fall_edges = ring_fall_edges + 1;
      end else begin
        ring_fall_edges = 0;
        ring_rise_edges = ring_rise_edges + 1;
        if (ring_rise_edges > RESET_ACT_EDGES) begin
          ring_after_scan = 0;
        end
      end
    end
    if (ring_send_queue.size() > 0) begin
      entry = ring_send_queue.pop_front();
      if (entry[9]) begin
        ring_header_edge = ring_edges;
      end
      ring_in_valid <= entry[8];
      ring_in_data <= entry[7:0];
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
    end
  end

  always @(negedge ring_clk) begin
    string origin;
    if (ring_quiet && ring_out_valid !== 1'b0) begin
      origin = "fall";
      if (ring_fall_edges == 0) begin
        origin = "rise";
      end else if (ring_after_scan) begin
        origin = "end of scan shift";
      end
      fail($sformatf("ring_out_valid is not 0 while the ring reset acts (edge %0d after the %s)",
                     ring_fall_edges > 0 ? ring_fall_edges : ring_rise_edges, origin));
    end
    if (ring_monitor_on && !ring_quiet) begin
      if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data)) begin
          fail("ring_out_data is unknown with ring_out_valid");
        end
        if (ring_receive_length == 0) begin
          ring_receiving = '0;
          ring_receiving.first_edge = ring_edges;
        end
        if (ring_receive_length < 8) begin
          ring_receiving.bytes[ring_receive_length] = ring_out_data;
        end
        if (ring_receive_length < 15) begin
          ring_receive_length = ring_receive_length + 1;
        end
      end else begin
        if (ring_out_valid !== 1'b0) begin
          fail("ring_out_valid is unknown");
        end
        if (ring_receive_length > 0) begin
          ring_receiving.length = 4'(ring_receive_length);
          ring_received.push_back(ring_receiving);
          ring_receive_length = 0;
        end
      end
    end
  end

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic ring_lock();
    while (ring_busy) begin
      @(posedge ring_clk);
    end
    ring_busy = 1;
  endtask

  task automatic ring_unlock();
    ring_busy = 0;
  endtask

  // Sends one packet followed by idle cycles, and gives what came back.
  task automatic agent_transfer(input ring_bytes_t bytes, input int length, input int idles,
                               output bit came_back, output ring_packet_t returned);
    int waited;
    if (ring_received.size() != 0 && !ring_strays_allowed) begin
      fail($sformatf("ring_out gave a packet that no request explains (header %02h)",
                     ring_received[0].bytes[0]));
    end
    ring_received.delete();
    for (int i = 0; i < length; i++) begin
      ring_send_queue.push_back({i == 0, 1'b1, bytes[i]});
    end
    for (int i = 0; i < idles; i++) begin
      ring_send_queue.push_back(10'd0);
    end
    waited = 0;
    while ((ring_received.size() == 0 || ring_send_queue.size() > 0) && waited < length + idles + 4) begin
      @(negedge ring_clk);
      waited = waited + 1;
    end
    came_back = ring_received.size() > 0;
    returned = '0;
    if (came_back) begin
      returned = ring_received.pop_front();
      if (returned.first_edge != 32'(ring_header_edge + 1)) begin
        fail($sformatf("packet %02h came back %0d ring cycles after it was sent, not 1",
                       bytes[0], int'(returned.first_edge) - ring_header_edge));
      end
    end
  endtask

  localparam int RING_LOST = 0;
  localparam int RING_DONE = 1;
  localparam int RING_REFUSED = 2;
  localparam int RING_PASSED = 3;

  // Sends a packet and checks it against the forwarding rules; gives the outcome at this slice.
  task automatic agent_packet(input ring_bytes_t bytes, input int length, input int idles,
                              output int outcome, output ring_bytes_t back);
    bit came_back;
    ring_packet_t returned;
    logic [7:0] header;
    logic [7:0] header_back;
    logic [1:0] operation;
    bit for_us;
    bit payload_same;
    agent_transfer(bytes, length, idles, came_back, returned);
    back = returned.bytes;
    outcome = RING_LOST;
    if (!came_back) begin
      return;
    end
    header = bytes[0];
    header_back = returned.bytes[0];
    operation = header[5:4];
    if (int'(returned.length) != length) begin
      fail($sformatf("%s packet %02h of %0d bytes came back with %0d", operation_name(operation), header,
                     length, returned.length));
    end
    payload_same = 1;
    for (int i = 1; i < length; i++) begin
      if (returned.bytes[i] !== bytes[i]) begin
        payload_same = 0;
      end
    end
    if (operation == OP_RESERVED) begin
      check(header_back === header, $sformatf("reserved packet %02h came back as %02h", header, header_back));
      outcome = RING_PASSED;
      return;
    end
    if (header_back[2:0] !== header[2:0] - 3'd1 || header_back[5:3] !== header[5:3]) begin
      fail($sformatf("header %02h came back as %02h: the hop count is not decremented or the operation changed",
                     header, header_back));
    end
    for_us = header[HEADER_BROADCAST] || (header[2:0] == 3'd0 && !header[HEADER_DONE] && !header[HEADER_REFUSED]);
    if (!for_us) begin
      check(header_back[7:6] === header[7:6] && payload_same,
            $sformatf("packet %02h for another slice came back changed (header %02h)", header, header_back));
      outcome = RING_PASSED;
      return;
    end
    if (header[HEADER_BROADCAST] && operation != OP_WRITE) begin
      check(header_back[HEADER_REFUSED] === 1'b1 && header_back[HEADER_DONE] === header[HEADER_DONE] && payload_same,
            $sformatf("broadcast %s %02h was not refused unchanged (header %02h)", operation_name(operation),
                      header, header_back));
      outcome = RING_REFUSED;
      return;
    end
    if (header_back[HEADER_REFUSED] === 1'b1 && header_back[HEADER_DONE] === header[HEADER_DONE]) begin
      check(payload_same, $sformatf("refused packet %02h came back with its payload changed", header));
      outcome = RING_REFUSED;
    end else if (header_back[HEADER_DONE] === 1'b1 && header_back[HEADER_REFUSED] === header[HEADER_REFUSED]) begin
      outcome = RING_DONE;
      if (operation == OP_FETCH) begin
        check(returned.bytes[1][7:3] === 5'd0,
              $sformatf("fetch gave result status %02h with bits [7:3] set", returned.bytes[1]));
      end else begin
        check(payload_same, $sformatf("%s packet %02h came back with its payload changed",
                                      operation_name(operation), header));
      end
    end else begin
      fail($sformatf("%s packet %02h for this slice came back with header %02h, neither done nor refused",
                     operation_name(operation), header, header_back));
    end
  endtask

  // The ring agent runs every packet, so that the packet code is built once.
  localparam int AGENT_PACKET = 0;
  localparam int AGENT_FETCH = 1;
  localparam int AGENT_ACCESS = 2;

  bit agent_start = 0;
  bit agent_done = 0;
  int agent_command = 0;
  ring_bytes_t agent_bytes;
  int agent_length = 0;
  int agent_idles = 0;
  logic [1:0] agent_operation;
  logic [15:0] agent_address;
  logic [31:0] agent_data;
  int agent_outcome = 0;
  ring_bytes_t agent_back;
  logic [7:0] agent_status;
  logic [31:0] agent_result;
  int agent_refusals = 0;

  task automatic agent_call(input int command);
    agent_command = command;
    agent_done = 0;
    agent_start = 1;
    wait (agent_done);
  endtask

  initial begin
    int tries;
    forever begin
      wait (agent_start);
      agent_start = 0;
      if (agent_command == AGENT_PACKET) begin
        agent_packet(agent_bytes, agent_length, agent_idles, agent_outcome, agent_back);
      end else begin
        // a read or write to this slice, retried while the ring side refuses
        agent_outcome = RING_DONE;
        if (agent_command == AGENT_ACCESS) begin
          tries = 0;
          do begin
            agent_packet(request_bytes(ring_header(3'd0, 1'b0, agent_operation), agent_address, agent_data),
                         packet_length(agent_operation), 2, agent_outcome, agent_back);
            tries = tries + 1;
          end while (agent_outcome == RING_REFUSED && tries < 200);
          if (agent_outcome != RING_DONE) begin
            fail($sformatf("%s of register %04h was not taken after %0d tries (outcome %0d)",
                           operation_name(agent_operation), agent_address, tries, agent_outcome));
          end
        end

        // the held result, fetched again while a request is outstanding
        agent_refusals = 0;
        agent_status = '0;
        agent_result = '0;
        while (agent_outcome == RING_DONE || agent_outcome == RING_REFUSED) begin
          agent_packet(fetch_bytes(ring_header(3'd0, 1'b0, OP_FETCH)), 6, 2, agent_outcome, agent_back);
          if (agent_outcome == RING_DONE) begin
            agent_status = agent_back[1];
            agent_result = {agent_back[2], agent_back[3], agent_back[4], agent_back[5]};
            break;
          end
          if (agent_outcome != RING_REFUSED || agent_refusals >= 200) begin
            fail($sformatf("fetch found no result after %0d refusals (outcome %0d)", agent_refusals, agent_outcome));
            break;
          end
          agent_refusals = agent_refusals + 1;
        end
      end
      agent_done = 1;
    end
  end

  task automatic ring_packet(input ring_bytes_t bytes, input int length, input int idles,
                             output int outcome, output ring_bytes_t back);
    agent_bytes = bytes;
    agent_length = length;
    agent_idles = idles;
    agent_call(AGENT_PACKET);
    outcome = agent_outcome;
    back = agent_back;
  endtask

  // Collects the held result; retries while a request is outstanding.
  task automatic ring_fetch(output logic [7:0] status, output logic [31:0] data, output int refusals);
    agent_call(AGENT_FETCH);
    status = agent_status;
    data = agent_result;
    refusals = agent_refusals;
  endtask

  task automatic register_access(input logic [1:0] operation, input logic [15:0] address,
                                 input logic [31:0] data, output logic [7:0] status, output logic [31:0] result);
    ring_lock();
    agent_operation = operation;
    agent_address = address;
    agent_data = data;
    agent_call(AGENT_ACCESS);
    status = agent_status;
    result = agent_result;
    ring_unlock();
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] status;
    logic [31:0] result;
    register_access(OP_WRITE, address, data, status, result);
    check(status === 8'h01, $sformatf("write of %08h to register %04h gave result status %02h, not 01",
                                      data, address, status));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    register_access(OP_READ, address, '0, status, data);
    check(status === 8'h05, $sformatf("read of register %04h gave result status %02h, not 05", address, status));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    check(data === expected, $sformatf("%s: register %04h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic reg_write_refused(input logic [15:0] address, input logic [31:0] data, input string what);
    logic [7:0] status;
    logic [31:0] result;
    register_access(OP_WRITE, address, data, status, result);
    check(status === 8'h03, $sformatf("%s: write to %04h gave result status %02h, not 03 (refused by the core)",
                                      what, address, status));
  endtask

  task automatic reg_read_refused(input logic [15:0] address, input string what);
    logic [7:0] status;
    logic [31:0] result;
    register_access(OP_READ, address, '0, status, result);
    check(status === 8'h07, $sformatf("%s: read of %04h gave result status %02h, not 07 (a refused read)",
                                      what, address, status));
  endtask

  task automatic wait_status(input int bit_number, input logic value, input int limit_us, input string what);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(REG_STATUS, data);
      if (data[bit_number] === value) begin
        return;
      end
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("%s: STATUS bit %0d did not become %0d within %0d us (STATUS %08h)", what,
                       bit_number, value, limit_us, data));
        return;
      end
      ring_cycles(20);
    end
  endtask

  // Spectrum words as writes without a fetch each; the gap after a write grows while the next is refused.
  int spectrum_gap = 2;
  int spectrum_refusals = 0;

  task automatic spectrum_write_words(input int first, input int count, input logic broadcast,
                                      input logic [2:0] hop);
    int outcome;
    int tries;
    int refusals;
    ring_bytes_t back;
    logic [7:0] status;
    logic [31:0] result;
    ring_lock();
    for (int word = first; word < first + count; word++) begin
      tries = 0;
      do begin
        ring_packet(request_bytes(ring_header(hop, broadcast, OP_WRITE), REG_SPECTRUM + 16'(word),
                                  {8'd0, spectrum[word]}), 7, spectrum_gap, outcome, back);
        tries = tries + 1;
        if (outcome == RING_REFUSED) begin
          spectrum_refusals = spectrum_refusals + 1;
          if (spectrum_gap < 24) begin
            spectrum_gap = spectrum_gap + 1;
          end
        end
      end while (outcome == RING_REFUSED && tries < 50);
      if (outcome != RING_DONE) begin
        fail($sformatf("spectrum word %0d was not taken (outcome %0d)", word, outcome));
        break;
      end
    end
    ring_fetch(status, result, refusals);
    check(status === 8'h01, $sformatf("last spectrum write gave result status %02h, not 01", status));
    ring_unlock();
  endtask

  task automatic load_spectrum();
    realtime start;
    start = $realtime;
    spectrum_write_words(0, SPECTRUM_WORDS, 1'b0, 3'd0);
    $display("INFO: spectrum loaded in %0.1f us, gap %0d idle ring cycles, %0d refusals",
             ($realtime - start) / 1000.0, spectrum_gap, spectrum_refusals);
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_core_reset_over();
    @(negedge clk);
    while (rst_n !== 1'b1 || core_quiet) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_ring_reset_over();
    @(negedge ring_clk);
    while (ring_rst_n !== 1'b1 || ring_quiet || ring_reset_samples !== '1) begin
      @(negedge ring_clk);
    end
  endtask

  // Both resets from time 0; outputs are judged once they have acted.
  task automatic power_on_reset(input real length_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clocks_on = 1;
    #(length_ns * 1ns);
    power_on_release();
  endtask

  // random bits into every chain while scan_en is high
  always @(negedge clk) begin
    if (scan_shifting) begin
      scan_in[6:0] <= 7'($urandom);
    end
  end

  always @(negedge ring_clk) begin
    if (scan_shifting) begin
      scan_in[7] <= 1'($urandom);
    end
  end

  // Both resets low from time 0 while scan shift runs from the start state
  // (review L8). Each reset acts from the fourth edge of its clock after the
  // shift ends, and from then on until it ends no port offers or accepts a
  // transfer and no SRAM is written.
  task automatic power_on_through_scan(input real length_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b1;
    scan_shifting = 1;
    clocks_on = 1;
    ring_cycles(SCAN_RING_CYCLES);

    // the shift ends between edges of both clocks
    @(negedge ring_clk);
    @(negedge clk);
    #(0.1ns);
    scan_shifting = 0;
    scan_en = 1'b0;
    scan_in = '0;
    #(length_ns * 1ns);
    $display("INFO: scan shift for %0d ring cycles with both resets low, then %0.1f ns of reset", SCAN_RING_CYCLES,
             length_ns);
    power_on_release();
  endtask

  task automatic power_on_release();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_core_reset_over();
    wait_ring_reset_over();
    streams_checked = 1;
    ring_monitor_on = 1;
    oxlip_mem_probe_pkg::acc_log.delete();
    oxlip_mem_probe_pkg::acc_log_on = 1;
    ring_cycles(2);
  endtask

  task automatic core_reset_pulse(input real length_ns);
    rst_n = 1'b0;
    #(length_ns * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns * 1ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic check_reset_values(input string what);
    logic [31:0] data;
    reg_expect(REG_ID, ID_VALUE, what);
    reg_expect(REG_CTRL, 32'd0, what);
    reg_expect(REG_XFE, XFE_RESET, what);
    reg_expect(REG_RP_ID, 32'd0, what);
    reg_read(REG_STATUS, data);
    check((data & ~(32'd1 << STATUS_IDLE)) === 32'd0, $sformatf("%s: STATUS reads %08h after reset", what, data));
    reg_expect(REG_FRAMES_DONE, 32'd0, what);
    reg_expect(REG_FRAMES_DROPPED, 32'd0, what);
    reg_expect(REG_FRAMING_ERRORS, 32'd0, what);
    reg_expect(REG_COL_ERRORS, 32'd0, what);
  endtask

  // ------------------------------------------------------------------
  // case runs

  bit settings_follow_on = 0;
  bit settings_follower_busy = 0;

  task automatic write_settings(input int frame);
    reg_write(REG_XFE, settings_xfe(settings[frame]));
    reg_write(REG_RP_ID, settings_rp_id(settings[frame]));
  endtask

  // Frame f's settings go in once frame f-1 is handed to the drain or dropped.
  task automatic follow_settings();
    int applied;
    int finished;
    logic [31:0] done_count;
    logic [31:0] dropped_count;
    settings_follower_busy = 1;
    applied = 0;
    while (settings_follow_on && applied < frames_taken - 1) begin
      clk_cycles(1500);
      if (!settings_follow_on) begin
        break;
      end
      reg_read(REG_FRAMES_DONE, done_count);
      reg_read(REG_FRAMES_DROPPED, dropped_count);
      finished = int'(done_count[15:0]) + int'(dropped_count[15:0]);
      if (finished > applied && finished < frames_taken) begin
        if (settings[finished] !== settings[applied]) begin
          write_settings(finished);
        end
        applied = finished;
      end
    end
    settings_follower_busy = 0;
  endtask

  function automatic bit settings_vary();
    for (int f = 1; f < frames_taken; f++) begin
      if (settings[f] !== settings[0]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic start_core(input string what);
    write_settings(0);
    reg_write(REG_CTRL, 32'd1);
    wait_status(STATUS_READY, 1'b1, 20, what);
  endtask

  task automatic setup_case(input string name);
    load_case(name);
    power_on_reset(100.0);
    check_reset_values("after power-on reset");
    wait_status(STATUS_IDLE, 1'b1, 5, "idle after reset");
    load_spectrum();
    start_core("start");
  endtask

  longint unsigned spill_reads_at_start = 0;

  // Traffic from the first line of the case; the expected beats start over too.
  task automatic start_traffic();
    @(negedge clk);
    spill_reads_at_start = oxlip_spill_probe_pkg::read_count;
    beat_index[0] = 0;
    beat_index[1] = 0;
    streams_silent = 0;
    latency_log_on = 1;
    sample_line = 0;
    samples_on = 1;
    if (!column_replay) begin
      column_index = 0;
    end
    column_hold_at_first = 0;
    columns_on = 1;
    if (settings_vary()) begin
      settings_follow_on = 1;
      fork
        follow_settings();
      join_none
    end
  endtask

  task automatic stop_settings();
    settings_follow_on = 0;
    wait (!settings_follower_busy);
  endtask

  task automatic wait_traffic_end(input int quiet_cycles);
    wait (sample_line >= sample_lines && column_index >= column_beats
          && beat_index[0] >= expected_beats[0] && beat_index[1] >= expected_beats[1]);
    clk_cycles(quiet_cycles);
    stop_settings();
  endtask

  task automatic check_case_registers(input bit periods_exact);
    logic [31:0] data;
    logic [31:0] sticky;
    longint unsigned spill_reads;
    int profiles;
    int late_drops;
    int framing_errors;
    int column_errors;
    late_drops = int'(meta[META_LATE_DROPS]);
    framing_errors = int'(meta[META_FRAMING_ERRORS]);
    column_errors = int'(meta[META_COL_ERRORS]);
    reg_expect(REG_FRAMES_DONE, 32'(frames_taken - late_drops), "FRAMES_DONE at the end");
    reg_expect(REG_FRAMES_DROPPED, 32'(late_drops), "FRAMES_DROPPED at the end");
    reg_expect(REG_FRAMING_ERRORS, 32'(framing_errors), "FRAMING_ERRORS at the end");
    reg_expect(REG_COL_ERRORS, 32'(column_errors), "COL_ERRORS at the end");
    sticky = '0;
    sticky[STATUS_FRAME_ERR] = framing_errors > 0;
    sticky[STATUS_DROP_LATE] = late_drops > 0;
    sticky[STATUS_COL_ERR] = column_errors > 0;
    sticky[STATUS_ACC_SAT] = meta[META_ACC_SAT] != 0;
    sticky[STATUS_XFE_SAT] = meta[META_XFE_SAT] != 0;
    status_expect(sticky | (32'd1 << STATUS_READY), "STATUS at the end, running");
    reg_write(REG_CTRL, 32'd0);
    clk_cycles(IDLE_CYCLES + 20);
    status_expect(sticky | (32'd1 << STATUS_IDLE), "STATUS at the end, stopped");
    if ((sticky & STATUS_SAT_MASK) != 0) begin
      clear_saturation_bits(sticky | (32'd1 << STATUS_IDLE));
    end
    if (periods_exact) begin
      check(periods_matched == int'(meta[META_PERIODS_TAKEN]),
            $sformatf("%0d code periods ended %0d cycles after their last sample, expected %0d (%0d other bin 127 writes)",
                      periods_matched, LATENCY_CYCLES, meta[META_PERIODS_TAKEN], periods_unmatched));
    end
    check(stream_mismatches[0] == 0 && stream_mismatches[1] == 0,
          $sformatf("%0d rp_ and %0d dop_ beats differ from the model", stream_mismatches[0], stream_mismatches[1]));

    // The spillover estimates are read once for each point of range bins 0 to 15.
    spill_reads = oxlip_spill_probe_pkg::read_count - spill_reads_at_start;
    profiles = expected_beats[0] / PROFILE_BEATS;
    check(spill_reads == longint'(SPILL_READS_PER_PROFILE * profiles),
          $sformatf("the spillover memory was read %0d times for %0d profiles, expected %0d", spill_reads,
                    profiles, SPILL_READS_PER_PROFILE * profiles));
    $display("INFO: %0d rp_ and %0d dop_ beats checked, %0d periods with latency %0d, %0d other bin 127 writes",
             beats_total[0], beats_total[1], periods_matched, LATENCY_CYCLES, periods_unmatched);
  endtask

  // acc_sat and xfe_sat are checked apart from the other bits, so that a
  // failure names them.
  task automatic status_expect(input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    check((data & ~STATUS_SAT_MASK) === (expected & ~STATUS_SAT_MASK),
          $sformatf("%s: register %04h reads %08h, expected %08h outside acc_sat and xfe_sat", what, REG_STATUS,
                    data, expected));
    check(data[STATUS_ACC_SAT] === expected[STATUS_ACC_SAT] && data[STATUS_XFE_SAT] === expected[STATUS_XFE_SAT],
          $sformatf("%s: acc_sat %b xfe_sat %b, expected %b %b (STATUS %08h)", what, data[STATUS_ACC_SAT],
                    data[STATUS_XFE_SAT], expected[STATUS_ACC_SAT], expected[STATUS_XFE_SAT], data));
  endtask

  // Each saturation bit clears alone when written with 1, and a write of 0 keeps both.
  task automatic clear_saturation_bits(input logic [31:0] expected);
    reg_write(REG_STATUS, 32'd0);
    status_expect(expected, "STATUS after writing 0");
    reg_write(REG_STATUS, 32'd1 << STATUS_ACC_SAT);
    expected[STATUS_ACC_SAT] = 1'b0;
    status_expect(expected, "STATUS after writing 1 to acc_sat");
    reg_write(REG_STATUS, 32'd1 << STATUS_XFE_SAT);
    expected[STATUS_XFE_SAT] = 1'b0;
    status_expect(expected, "STATUS after writing 1 to xfe_sat");
  endtask

  task automatic run_whole_case(input string name);
    setup_case(name);
    start_traffic();
    wait_traffic_end(3000);
    check_case_registers(1);
  endtask

  // ------------------------------------------------------------------
  // tests

  task automatic test_workload();
    int samples_accepted;
    int span;
    run_whole_case(case_name);
    if (test_name != "workload") begin
      return;
    end
    samples_accepted = periods_matched * PERIOD_SAMPLES;
    span = last_sample_edge - first_sample_edge + 1;
    $display("FIGURE samples_per_kcycle %0d", span > 0 ? (1000 * samples_accepted) / span : 0);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE latency_sample_periods %0d", latency_measured);
  endtask

  // Columns flow while the last profile of a frame is sent, then rp_tready is
  // held low. The engine must stop the column input with the profile, and
  // take columns again once rp_tready rises (review S3).
  task automatic profile_stall_with_columns();
    int start;
    int streak;
    int gap;
    int stall_edge;
    int stop_cycles;
    int resume_cycles;
    int columns_taken;

    // the second half of the columns waits for the frame's last profile
    wait (column_index >= column_beats / 2);
    column_hold_at_first = 1;
    wait (beat_index[0] >= (PROFILES_PER_FRAME - 1) * PROFILE_BEATS);
    ready_mode[0] = READY_ON;
    ready_mode[1] = READY_ON;
    column_gaps = 0;
    column_hold_at_first = 0;

    // The engine takes a beat of two points every other cycle at most. Wait
    // for a run of such beats while the profile is sent.
    start = clk_edges;
    streak = 0;
    gap = 0;
    while (!(streak >= COL_STREAK_BEATS && rp_tvalid === 1'b1) && clk_edges < start + 12000) begin
      @(negedge clk);
      if (col_tvalid === 1'b1 && col_tready === 1'b1) begin
        streak = streak + 1;
        gap = 0;
      end else begin
        gap = gap + 1;
        if (gap > 1) begin
          streak = 0;
        end
      end
    end
    check(streak >= COL_STREAK_BEATS && rp_tvalid === 1'b1,
          $sformatf("stall phase: no run of %0d column beats while a profile was sent", COL_STREAK_BEATS));
    $display("INFO: stall phase: column beat %0d taken with rp_ beat %0d after %0d cycles", column_index,
             beat_index[0], clk_edges - start);

    // rp_tready falls at the next edge
    ready_mode[0] = READY_OFF;
    stall_edge = clk_edges + 1;
    stop_cycles = 0;
    columns_taken = 0;
    for (int cycle = 0; cycle < DIRECTED_STALL_CYCLES; cycle++) begin
      @(negedge clk);
      if (col_tvalid === 1'b1 && col_tready === 1'b1) begin
        columns_taken = columns_taken + 1;
      end
      // col_tready is low from stop_cycles on
      if (col_tready !== 1'b0) begin
        stop_cycles = cycle + 1;
      end
    end
    check(stop_cycles <= COL_STOP_CYCLES,
          $sformatf("stall phase: col_tready stayed low only from %0d cycles after rp_tready fell (at edge %0d), limit %0d",
                    stop_cycles, stall_edge, COL_STOP_CYCLES));

    // columns move again once rp_tready rises
    ready_mode[0] = READY_ON;
    resume_cycles = 0;
    do begin
      @(negedge clk);
      resume_cycles = resume_cycles + 1;
    end while (!(col_tvalid === 1'b1 && col_tready === 1'b1) && resume_cycles < COL_RESUME_CYCLES);
    check(col_tready === 1'b1, $sformatf("stall phase: no column beat taken within %0d cycles after rp_tready rose",
                                         COL_RESUME_CYCLES));
    $display("INFO: stall phase: rp_tready low for %0d cycles from edge %0d, col_tready low from %0d cycles on, %0d column beats taken meanwhile, columns again after %0d cycles, rp_ beat %0d column beat %0d",
             DIRECTED_STALL_CYCLES, stall_edge, stop_cycles, columns_taken, resume_cycles, beat_index[0], column_index);
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;
    column_gaps = 1;
  endtask

  task automatic test_stalls();
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;
    column_gaps = 1;
    setup_case(case_name);
    start_traffic();
    profile_stall_with_columns();
    wait_traffic_end(3000);
    check_case_registers(1);
  endtask

  task automatic test_drop_late();
    // The case holds rp_tready low from its cycle 0 to its cycle 17408.
    ready_mode[0] = READY_FROM_LINE;
    ready_from_line = 2 * 64 * PERIOD_SAMPLES + 8 * PERIOD_SAMPLES;
    run_whole_case(case_name);
  endtask

  task automatic test_framing();
    logic [31:0] data;
    setup_case(case_name);
    start_traffic();
    wait (sample_line >= 3000);
    reg_read(REG_STATUS, data);
    check(data[STATUS_IN_FRAME] === 1'b1 && data[STATUS_READY] === 1'b1 && data[STATUS_IDLE] === 1'b0,
          $sformatf("STATUS reads %08h inside a frame", data));
    wait_traffic_end(3000);
    check_case_registers(1);

    // sticky bits clear by writing 1, counters by any write
    reg_write(REG_STATUS, 32'd0);
    reg_read(REG_STATUS, data);
    check(data[2:0] === 3'b101, $sformatf("writing 0 to STATUS changed the sticky bits (%08h)", data));
    reg_write(REG_STATUS, 32'h0000_0001);
    reg_read(REG_STATUS, data);
    check(data[2:0] === 3'b100, $sformatf("writing 1 to frame_err did not clear it alone (%08h)", data));
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_read(REG_STATUS, data);
    check(data[2:0] === 3'b000 && data[STATUS_IDLE] === 1'b1,
          $sformatf("writing ones to STATUS left %08h", data));
    reg_write(REG_FRAMES_DONE, 32'h0000_1234);
    reg_expect(REG_FRAMES_DONE, 32'd0, "FRAMES_DONE after a write");
    reg_write(REG_FRAMING_ERRORS, 32'd0);
    reg_expect(REG_FRAMING_ERRORS, 32'd0, "FRAMING_ERRORS after a write");
    reg_write(REG_COL_ERRORS, 32'h0000_0003);
    reg_expect(REG_COL_ERRORS, 32'd0, "COL_ERRORS after a write");

    frame_with_error_in_last_period();
  endtask

  // A frame whose last period misses its tlast is dropped whole: nothing of
  // it is sent and it is not handed to the drain.
  task automatic frame_with_error_in_last_period();
    logic [31:0] data;
    int period;
    int slot;
    bit last;
    for (int line = 0; line < FRAME_PERIODS * PERIOD_SAMPLES; line++) begin
      period = line / PERIOD_SAMPLES;
      slot = line % PERIOD_SAMPLES;
      last = slot == PERIOD_SAMPLES - 1 && period != FRAME_PERIODS - 1;
      samples[line] = {1'b1, last, 1'(period % 2), period == 0, 4'd0, 12'($urandom), 4'd0, 12'($urandom)};
    end
    sample_lines = FRAME_PERIODS * PERIOD_SAMPLES;
    start_core("error in the last period");
    @(negedge clk);
    streams_silent = 1;
    sample_line = 0;
    samples_on = 1;
    wait (sample_line >= sample_lines);

    // a frame handed over would be draining well within this time
    clk_cycles(LATENCY_CYCLES + 3000);
    reg_expect(REG_FRAMES_DONE, 32'd0, "FRAMES_DONE after an error in the last period");
    reg_expect(REG_FRAMING_ERRORS, 32'd1, "FRAMING_ERRORS after an error in the last period");
    reg_read(REG_STATUS, data);
    check(data[STATUS_FRAME_ERR] === 1'b1 && data[STATUS_IN_FRAME] === 1'b0 && data[STATUS_DRAINING] === 1'b0,
          $sformatf("STATUS reads %08h after an error in the last period", data));
  endtask

  // Spectrum test words: bin b code t gets a value that differs in every word.
  function automatic logic [23:0] test_word(input int bin, input int code, input int round);
    logic [23:0] value;
    value = 24'(bin * 8 + code) ^ 24'(round * 24'h5A5A5) ^ 24'h3C_0000;
    return value;
  endfunction

  task automatic test_ring();
    ring_bytes_t back;
    logic [7:0] status;
    logic [31:0] data;
    int outcome;
    int refusals;
    power_on_reset(100.0);

    // nothing held after reset
    ring_lock();
    ring_fetch(status, data, refusals);
    ring_unlock();
    check(status === 8'h00, $sformatf("fetch after reset gave status %02h, not 00", status));
    check_reset_values("after reset");

    // fields and unused bits
    reg_write(REG_XFE, 32'hFFFF_FFFF);
    reg_expect(REG_XFE, 32'h0000_003F, "XFE written with ones");
    reg_write(REG_RP_ID, 32'hFFFF_FFFF);
    reg_expect(REG_RP_ID, 32'h0000_007F, "RP_ID written with ones");
    reg_write(REG_RP_ID, 32'h0000_0055);
    reg_expect(REG_RP_ID, 32'h0000_0055, "RP_ID");
    reg_write(REG_XFE, 32'h0000_0021);
    reg_expect(REG_XFE, 32'h0000_0021, "XFE");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'd0, "CTRL written with run 0");

    // refused by the core: read-only and unmapped
    reg_write_refused(REG_ID, 32'h1234_5678, "ID is read-only");
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_read_refused(16'h0009, "unmapped 0009");
    reg_read_refused(16'h03FF, "unmapped 03ff");
    reg_read_refused(16'h0800, "unmapped 0800");
    reg_read_refused(16'h8400, "unmapped 8400");
    reg_read_refused(16'hFFFF, "unmapped ffff");
    reg_write_refused(16'h0009, 32'h1, "unmapped 0009");
    reg_write_refused(16'h8401, 32'h1, "unmapped 8401");
    reg_expect(REG_RP_ID, 32'h0000_0055, "RP_ID after refused writes");

    // spectrum, addressed and broadcast, read back
    wait_status(STATUS_IDLE, 1'b1, 5, "idle before the spectrum");
    for (int bin = 0; bin < 128; bin++) begin
      for (int code = 0; code < 8; code++) begin
        spectrum[8 * bin + code] = test_word(bin, code, 0);
      end
    end
    spectrum_write_words(0, 64, 1'b0, 3'd0);
    spectrum_write_words(64, 64, 1'b1, 3'd5);
    spectrum_write_words(960, 64, 1'b1, 3'd0);
    for (int word = 0; word < 128; word++) begin
      reg_expect(REG_SPECTRUM + 16'(word), {8'd0, spectrum[word]}, "spectrum read-back");
    end
    for (int word = 960; word < 1024; word += 7) begin
      reg_expect(REG_SPECTRUM + 16'(word), {8'd0, spectrum[word]}, "spectrum read-back");
    end
    reg_write(spectrum_address(5, 2), 32'hFFFF_FFFF);
    reg_expect(spectrum_address(5, 2), 32'h00FF_FFFF, "spectrum word written with ones");
    reg_expect(spectrum_address(5, 1), {8'd0, test_word(5, 1, 0)}, "neighbour of a written spectrum word");
    reg_expect(spectrum_address(5, 3), {8'd0, test_word(5, 3, 0)}, "neighbour of a written spectrum word");

    // packets that this slice passes on or refuses
    ring_lock();
    for (int hop = 1; hop < 8; hop++) begin
      ring_packet(request_bytes(ring_header(3'(hop), 1'b0, OP_WRITE), REG_RP_ID, 32'h0000_0011), 7, 2, outcome, back);
      check(outcome == RING_PASSED, $sformatf("write with hop count %0d: outcome %0d", hop, outcome));
    end
    ring_packet(request_bytes(ring_header(3'd0, 1'b0, OP_WRITE) | 8'h40, REG_RP_ID, 32'h0000_0012), 7, 2, outcome, back);
    check(outcome == RING_PASSED, "write already done upstream was not passed on");
    ring_packet(request_bytes(ring_header(3'd0, 1'b0, OP_WRITE) | 8'h80, REG_RP_ID, 32'h0000_0013), 7, 2, outcome, back);
    check(outcome == RING_PASSED, "write already refused upstream was not passed on");
    ring_packet(request_bytes(ring_header(3'd2, 1'b1, OP_READ), REG_RP_ID, '0), 3, 2, outcome, back);
    check(outcome == RING_REFUSED, "broadcast read was not refused");
    ring_packet(fetch_bytes(ring_header(3'd0, 1'b1, OP_FETCH)), 6, 2, outcome, back);
    check(outcome == RING_REFUSED, "broadcast fetch was not refused");
    ring_packet(request_bytes(8'h35, '0, '0), 1, 2, outcome, back);
    ring_packet(request_bytes(8'hF0, '0, '0), 1, 2, outcome, back);
    // the last request taken was the read of bin 5 code 3
    ring_fetch(status, data, refusals);
    check(status === 8'h05 && data === {8'd0, test_word(5, 3, 0)},
          $sformatf("held result %02h %08h after packets for others, not that of the last read", status, data));

    // a packet cut short is discarded
    ring_packet(request_bytes(ring_header(3'd0, 1'b0, OP_WRITE), REG_RP_ID, 32'h0000_0014), 4, 2, outcome, back);
    ring_packet(request_bytes(ring_header(3'd0, 1'b0, OP_READ), REG_ID, '0), 2, 2, outcome, back);
    ring_fetch(status, data, refusals);
    check(status === 8'h05 && data === {8'd0, test_word(5, 3, 0)},
          $sformatf("held result %02h %08h after cut packets, not that of the last read", status, data));
    ring_unlock();
    reg_expect(REG_RP_ID, 32'h0000_0055, "RP_ID after packets for other slices and cut packets");

    // a broadcast write already done upstream is still taken
    ring_lock();
    ring_packet(request_bytes(ring_header(3'd3, 1'b1, OP_WRITE) | 8'h40, REG_RP_ID, 32'h0000_0066), 7, 2, outcome, back);
    check(outcome == RING_DONE && back[0][HEADER_DONE] === 1'b1, "broadcast write with done set was not taken");
    ring_fetch(status, data, refusals);
    check(status === 8'h01, $sformatf("broadcast write gave result status %02h, not 01", status));
    ring_unlock();
    reg_expect(REG_RP_ID, 32'h0000_0066, "RP_ID after a broadcast write");

    // a request while one is outstanding, and a fetch while busy; the core clock stops to hold the first
    ring_lock();
    @(negedge clk);
    clk_hold = 1;
    ring_packet(request_bytes(ring_header(3'd0, 1'b0, OP_READ), REG_RP_ID, '0), 3, 2, outcome, back);
    check(outcome == RING_DONE, "read with the core clock stopped was not taken");
    ring_packet(request_bytes(ring_header(3'd0, 1'b0, OP_WRITE), REG_RP_ID, 32'h0000_0077), 7, 2, outcome, back);
    check(outcome == RING_REFUSED, "write while a request is outstanding was not refused");
    ring_packet(fetch_bytes(ring_header(3'd0, 1'b0, OP_FETCH)), 6, 2, outcome, back);
    check(outcome == RING_REFUSED, "fetch while a request is outstanding was not refused");
    ring_packet(request_bytes(ring_header(3'd0, 1'b1, OP_WRITE), REG_RP_ID, 32'h0000_0078), 7, 2, outcome, back);
    check(outcome == RING_REFUSED, "broadcast write while a request is outstanding was not refused");
    clk_hold = 0;
    ring_fetch(status, data, refusals);
    check(status === 8'h05 && data === 32'h0000_0066,
          $sformatf("held read gave status %02h data %08h, not 05 and 00000066", status, data));
    ring_unlock();
    reg_expect(REG_RP_ID, 32'h0000_0066, "RP_ID after refused writes");

    // a spectrum access while running is refused at once, and the next request is served (L3)
    reg_write(REG_CTRL, 32'd1);
    reg_write_refused(spectrum_address(9, 4), 32'h0012_3456, "spectrum write while running");
    reg_read_refused(spectrum_address(9, 4), "spectrum read while running");
    reg_expect(REG_CTRL, 32'd1, "CTRL after a refused spectrum write");
    wait_status(STATUS_READY, 1'b1, 5, "ready after run");
    reg_write(REG_CTRL, 32'd0);
    wait_status(STATUS_IDLE, 1'b1, 5, "idle after stop");
    reg_expect(spectrum_address(9, 4), {8'd0, test_word(9, 4, 0)}, "spectrum word after a refused write");
    reg_write(spectrum_address(9, 4), 32'h0012_3456);
    reg_expect(spectrum_address(9, 4), 32'h0012_3456, "spectrum word written when idle");
  endtask

  // Returns just after the given ring edge, so that a byte queued now goes out at the next one.
  task automatic wait_ring_edge(input int number);
    while (ring_edges < number) begin
      @(posedge ring_clk);
      #(0.1ns);
    end
  endtask

  task automatic queue_packet(input ring_bytes_t bytes, input int length, input int idles);
    for (int i = 0; i < length; i++) begin
      ring_send_queue.push_back({i == 0, 1'b1, bytes[i]});
    end
    for (int i = 0; i < idles; i++) begin
      ring_send_queue.push_back(10'd0);
    end
  endtask

  task automatic read_expect_ring(input logic [15:0] address, input logic [31:0] expected, input string what);
    int outcome;
    int refusals;
    ring_bytes_t back;
    logic [7:0] status;
    logic [31:0] data;
    ring_packet(request_bytes(ring_header(3'd0, 1'b0, OP_READ), address, '0), 3, 2, outcome, back);
    check(outcome == RING_DONE, $sformatf("%s: read of %04h was not taken (outcome %0d)", what, address, outcome));
    if (outcome == RING_DONE) begin
      ring_fetch(status, data, refusals);
      check(status === 8'h05 && data === expected,
            $sformatf("%s: read of %04h gave status %02h data %08h, expected 05 and %08h", what, address,
                      status, data, expected));
    end
  endtask

  // core reset in mid-traffic with the outputs held low (L5), then with packets moving (L6)
  localparam int CUT_HELD = 0;
  localparam int CUT_COLUMNS = 1;
  localparam int CUT_PROFILES = 2;

  task automatic core_reset_in_traffic(input int cut, input string what);
    int outcome;
    int refusals;
    int start;
    ring_bytes_t back;
    logic [7:0] status;
    logic [31:0] data;
    stop_settings();
    start = clk_edges;
    if (cut == CUT_HELD) begin
      ready_mode[0] = READY_OFF;
      ready_mode[1] = READY_OFF;
      clk_cycles(300);
    end else if (cut == CUT_COLUMNS) begin
      wait ((in_packet[1] && column_offered && column_index % 32 > 2) || clk_edges > start + 6000);
    end else begin
      wait ((in_packet[0] && beat_index[0] % 64 > 2) || clk_edges > start + 12000);
    end
    check(clk_edges < start + 6000 || cut == CUT_PROFILES, $sformatf("%s: no packet in flight to cut", what));
    $display("INFO: %s: core reset at rp_ beat %0d, dop_ beat %0d, column beat %0d, sample line %0d",
             what, beat_index[0], beat_index[1], column_index, sample_line);

    fork
      core_reset_pulse(CORE_RESET_MIN_NS + $urandom_range(700) / 1000.0);
      begin
        // a request that arrives while the reset acts is refused by the ring side
        #(22ns);
        ring_lock();
        ring_packet(request_bytes(ring_header(3'd0, 1'b0, OP_READ), REG_CTRL, '0), 3, 2, outcome, back);
        ring_unlock();
        check(outcome == RING_REFUSED, $sformatf("%s: read during the core reset was not refused (outcome %0d)",
                                                 what, outcome));
      end
    join
    wait_core_reset_over();
    streams_silent = 1;
    samples_on = 0;
    column_replay = 1;
    column_hold_at_first = 1;

    // an access in the first ring cycle after the reset ends: refused, or taken and performed
    ring_lock();
    refusals = 0;
    do begin
      ring_packet(request_bytes(ring_header(3'd0, 1'b0, OP_READ), REG_XFE, '0), 3, 2, outcome, back);
      refusals = refusals + 1;
    end while (outcome == RING_REFUSED && refusals < 50);
    ring_fetch(status, data, refusals);
    ring_unlock();
    check(status === 8'h05 && data === XFE_RESET,
          $sformatf("%s: first read after the reset gave status %02h data %08h", what, status, data));

    if (cut == CUT_HELD) begin
      clk_cycles(300);
      ready_mode[0] = READY_ON;
      ready_mode[1] = READY_ON;
    end
    check_reset_values($sformatf("%s: after the core reset", what));
    clk_cycles(200);
    start_core(what);
    periods_matched = 0;
    periods_unmatched = 0;
    start_traffic();
  endtask

  task automatic test_core_reset();
    setup_case(case_name);
    start_traffic();
    wait (beat_index[0] >= 400);
    core_reset_in_traffic(CUT_HELD, "rp_ and dop_ held low");
    core_reset_in_traffic(CUT_COLUMNS, "dop_ and col_ moving");
    core_reset_in_traffic(CUT_PROFILES, "rp_ moving");
    wait_traffic_end(3000);
    check_case_registers(1);
  endtask

  // ring reset in mid-traffic: the core runs on, and the slice waits for an idle cycle (L7)
  task automatic test_ring_reset();
    int fall_edge;
    int rise_edge;
    int header_edge;
    int start_edge;
    int outcome;
    ring_bytes_t back;
    ring_bytes_t other;
    setup_case(case_name);
    start_traffic();
    wait (sample_line >= FRAME_CYCLES + 1000);
    other = request_bytes(ring_header(3'd3, 1'b0, OP_WRITE), 16'h0000, 32'h0010_0003);

    // The reset ends while a packet passes: byte `position` reaches the slice at the third
    // edge after the rise, the last one in reset. Position -1 puts the header on the first
    // edge out of reset. No byte of the packet may be forwarded.
    for (int position = -1; position < 7; position++) begin
      ring_lock();
      ring_strays_allowed = 1;
      wait_ring_edge(ring_edges + 1);
      fall_edge = ring_edges;
      #(1.2ns);
      ring_rst_n = 1'b0;
      rise_edge = fall_edge + 9;
      header_edge = rise_edge + 2 - position;
      fork
        begin
          wait_ring_edge(header_edge - 1);
          queue_packet(other, 7, 1);
        end
        begin
          wait_ring_edge(rise_edge);
          #(1.0ns);
          ring_rst_n = 1'b1;
        end
      join
      wait (ring_send_queue.size() == 0);
      ring_cycles(3);
      check(ring_received.size() == 0,
            $sformatf("ring reset ending at byte %0d of a packet: %0d packets forwarded before an idle cycle",
                      position, ring_received.size()));
      ring_received.delete();
      ring_strays_allowed = 0;
      read_expect_ring(REG_CTRL, 32'd1, $sformatf("after a ring reset ending at byte %0d", position));
      ring_unlock();
    end

    // the reset starts inside a packet, at each of its bytes
    for (int position = 0; position < 7; position++) begin
      ring_lock();
      ring_strays_allowed = 1;
      wait_ring_edge(ring_edges + 1);
      start_edge = ring_edges;
      queue_packet(other, 7, 1);
      wait_ring_edge(start_edge + 1 + position);
      #(0.9ns);
      ring_reset_pulse(RING_RESET_MIN_NS);
      wait_ring_reset_over();
      ring_cycles(1);
      ring_received.delete();
      ring_strays_allowed = 0;
      ring_packet(request_bytes(ring_header(3'd1, 1'b0, OP_READ), REG_CTRL, '0), 3, 2, outcome, back);
      check(outcome == RING_PASSED,
            $sformatf("packet for another slice after a ring reset at byte %0d: outcome %0d", position, outcome));
      read_expect_ring(REG_CTRL, 32'd1, $sformatf("after a ring reset at byte %0d", position));
      ring_unlock();
    end

    reg_expect(REG_CTRL, 32'd1, "CTRL after ring resets");
    reg_expect(REG_XFE, settings_xfe(settings[0]), "XFE after ring resets");
    reg_expect(REG_RP_ID, settings_rp_id(settings[0]), "RP_ID after ring resets");
    wait_traffic_end(3000);
    check_case_registers(1);
    refused_write_and_ring_reset();
  endtask

  // A spectrum write that the core refused is never performed later, whatever
  // ring reset follows it (review S4). The probe counts every spectrum write.
  localparam int REFUSED_BIN = 21;
  localparam int REFUSED_CODE = 6;
  localparam int REFUSED_WRITE_STEPS = 18;

  task automatic refused_write_and_ring_reset();
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [7:0] status;
    longint unsigned spectrum_writes;
    int refusals;
    address = spectrum_address(REFUSED_BIN, REFUSED_CODE);
    value = {8'd0, ~spectrum[8 * REFUSED_BIN + REFUSED_CODE]};
    spectrum_writes = oxlip_spec_probe_pkg::write_count;
    reg_write(REG_CTRL, 32'd1);

    // ring resets in each third of a ring cycle while the refused write is open
    for (int step = 0; step < REFUSED_WRITE_STEPS; step++) begin
      ring_reset_after_write(step * 1667, address, value);
    end

    // the write refused while running, then a ring reset alone once idle
    reg_write_refused(address, value, "spectrum write while running");
    reg_write(REG_CTRL, 32'd0);
    wait_status(STATUS_IDLE, 1'b1, 5, "idle before the ring reset");
    ring_lock();
    ring_reset_pulse(RING_RESET_MIN_NS);
    wait_ring_reset_over();
    ring_cycles(20);
    ring_fetch(status, data, refusals);
    ring_unlock();
    check(status === 8'h00 && data === 32'd0,
          $sformatf("fetch after a ring reset alone gave status %02h data %08h, not 00 and 0", status, data));
    reg_expect(address, {8'd0, spectrum[8 * REFUSED_BIN + REFUSED_CODE]}, "spectrum word after a refused write and a ring reset");
    check(oxlip_spec_probe_pkg::write_count == spectrum_writes,
          $sformatf("%0d spectrum write(s) after a refused write and ring resets, none expected",
                    oxlip_spec_probe_pkg::write_count - spectrum_writes));
    $display("INFO: refused spectrum write at %04h: %0d ring resets while it was open, one once idle, %0d spectrum writes",
             address, REFUSED_WRITE_STEPS, oxlip_spec_probe_pkg::write_count - spectrum_writes);
  endtask

  // A spectrum write that the running core refuses, with a ring reset of the
  // minimum length delay_ps after the edge that takes its last byte. The
  // result is discarded, so a fetch then finds none.
  task automatic ring_reset_after_write(input int delay_ps, input logic [15:0] address, input logic [31:0] value);
    int start_edge;
    int refusals;
    bit taken;
    logic [7:0] status;
    logic [31:0] data;
    ring_lock();
    ring_strays_allowed = 1;
    wait_ring_edge(ring_edges + 1);
    start_edge = ring_edges;
    fork
      begin
        wait_ring_edge(start_edge + 4);
        queue_packet(request_bytes(ring_header(3'd0, 1'b0, OP_WRITE), address, value), 7, 2);
      end
      begin
        #((delay_ps + 12 * 5000 - 100) * 1ps);
        ring_reset_pulse(RING_RESET_MIN_NS);
      end
    join
    wait (ring_send_queue.size() == 0);
    wait_ring_reset_over();
    ring_cycles(2);
    taken = ring_received.size() > 0 && ring_received[0].bytes[0][HEADER_DONE] === 1'b1;
    ring_received.delete();
    ring_strays_allowed = 0;
    check(taken, $sformatf("spectrum write with a ring reset %0d ps after its last byte was not taken", delay_ps));
    ring_fetch(status, data, refusals);
    ring_unlock();
    check(status === 8'h00 && data === 32'd0,
          $sformatf("ring reset %0d ps after the last byte of a refused write: fetch gave status %02h data %08h, not 00 and 0",
                    delay_ps, status, data));
  endtask

  // minimum-length resets, alone and together, across a spectrum write through the bridge
  logic [23:0] shadow [0:63];
  int sweep_outcomes [4] = '{0, 0, 0, 0};

  task automatic check_shadow_bin(input int bin, input string what);
    for (int code = 0; code < 8; code++) begin
      reg_expect(spectrum_address(bin, code), {8'd0, shadow[8 * bin + code]}, what);
    end
  endtask

  // kind: 0 core reset, 1 ring reset, 2 both; delay from the edge that takes the last byte
  task automatic reset_across_write(input int kind, input int delay_ps, input int step);
    int outcome;
    int bin;
    int code;
    int refusals;
    int start_edge;
    ring_bytes_t bytes;
    ring_bytes_t back;
    logic [7:0] status;
    logic [31:0] data;
    logic [23:0] value;
    string what;
    bin = step % 8;
    code = (step % 3 == 0) ? 2 : (step % 3 == 1) ? 5 : (step * 5) % 8;
    value = test_word(bin, code, step + 1);
    what = $sformatf("%s reset %0d ps from the last byte of a spectrum write",
                     kind == 0 ? "core" : kind == 1 ? "ring" : "both", delay_ps);
    bytes = request_bytes(ring_header(3'd0, 1'b0, OP_WRITE), spectrum_address(bin, code), {8'd0, value});

    // header out at start + 5, last byte out at start + 11, taken by the slice at start + 12
    ring_lock();
    ring_strays_allowed = 1;
    wait_ring_edge(ring_edges + 1);
    start_edge = ring_edges;
    fork
      begin
        wait_ring_edge(start_edge + 4);
        queue_packet(bytes, 7, 2);
      end
      begin
        #((delay_ps + 12 * 5000 - 100) * 1ps);
        // each reset at its own minimum length; together they fall at once
        fork
          if (kind != 1) begin
            core_reset_pulse(CORE_RESET_MIN_NS);
          end
          if (kind != 0) begin
            ring_reset_pulse(RING_RESET_MIN_NS);
          end
        join
      end
    join
    wait (ring_send_queue.size() == 0);
    wait_core_reset_over();
    wait_ring_reset_over();
    ring_cycles(2);

    // the header came back before the reset; it tells whether the slice took the write
    outcome = RING_LOST;
    if (ring_received.size() > 0) begin
      back = ring_received[0].bytes;
      outcome = back[0][HEADER_DONE] === 1'b1 ? RING_DONE : back[0][HEADER_REFUSED] === 1'b1 ? RING_REFUSED : RING_LOST;
    end
    ring_received.delete();
    ring_strays_allowed = 0;
    check(outcome != RING_LOST || kind != 0, $sformatf("%s: the header did not come back", what));
    if (kind != 1) begin
      clk_cycles(IDLE_CYCLES + 40);
    end

    // A taken write is performed or refused by the core, never half done. After a ring
    // reset its result is gone, and only the word shows whether the core wrote it.
    status = '0;
    if (kind == 0 && outcome == RING_DONE) begin
      ring_fetch(status, data, refusals);
      if (status === 8'h01) begin
        shadow[8 * bin + code] = value;
      end else begin
        check(status === 8'h03, $sformatf("%s: result status %02h, neither performed (01) nor refused by the core (03)",
                                          what, status));
      end
    end
    ring_unlock();
    // Refused by the core for a reset during the request: whole or not at all.
    if (outcome == RING_DONE && !(kind == 0 && status === 8'h01)) begin
      reg_read(spectrum_address(bin, code), data);
      check(data[23:0] === shadow[8 * bin + code] || data[23:0] === value,
            $sformatf("%s: the word reads %06h, neither old %06h nor new %06h", what, data[23:0],
                      shadow[8 * bin + code], value));
      if (data[23:0] === value) begin
        shadow[8 * bin + code] = value;
      end
    end

    // outcomes: ring side refused, performed, not performed, performed without a result
    if (outcome != RING_DONE) begin
      sweep_outcomes[0] = sweep_outcomes[0] + 1;
    end else if (shadow[8 * bin + code] !== value) begin
      sweep_outcomes[2] = sweep_outcomes[2] + 1;
    end else if (kind == 0 && status === 8'h01) begin
      sweep_outcomes[1] = sweep_outcomes[1] + 1;
    end else begin
      sweep_outcomes[3] = sweep_outcomes[3] + 1;
    end
    check_shadow_bin(bin, what);
  endtask

  task automatic test_resets_min();
    logic [31:0] data;
    int refusals;
    logic [7:0] status;
    // both resets from the state that a scan shift leaves, then at the minimum length
    power_on_through_scan(CORE_RESET_MIN_NS);
    check_reset_values("after both resets at the minimum length");
    wait_status(STATUS_IDLE, 1'b1, 5, "idle after reset");
    for (int bin = 0; bin < 8; bin++) begin
      for (int code = 0; code < 8; code++) begin
        spectrum[8 * bin + code] = test_word(bin, code, 0);
        shadow[8 * bin + code] = test_word(bin, code, 0);
      end
    end
    spectrum_write_words(0, 64, 1'b0, 3'd0);
    check_shadow_bin(0, "spectrum before the sweeps");

    // core reset alone, in steps of one core cycle across the bridge transfer
    for (int kind = 0; kind < 3; kind++) begin
      sweep_outcomes = '{0, 0, 0, 0};
      if (kind == 0) begin
        for (int step = 0; step < 130; step++) begin
          reset_across_write(0, step * (clk_high_ps + clk_low_ps) - 59000, step);
        end
      end else begin
        // in steps of a third of a ring cycle
        for (int step = 0; step < 42; step++) begin
          reset_across_write(kind, step * 1667 - 38000, step);
        end
      end
      $display("INFO: %s reset sweep: %0d refused by the ring side, %0d performed, %0d not performed, %0d performed with the result lost or refused",
               kind == 0 ? "core" : kind == 1 ? "ring" : "both", sweep_outcomes[0], sweep_outcomes[1],
               sweep_outcomes[2], sweep_outcomes[3]);
    end

    check_reset_values("after the sweeps");
    reg_write(REG_RP_ID, 32'h0000_0042);
    reg_expect(REG_RP_ID, 32'h0000_0042, "RP_ID after the sweeps");
    for (int bin = 0; bin < 8; bin++) begin
      check_shadow_bin(bin, "spectrum after the sweeps");
    end
  endtask

  // ------------------------------------------------------------------
  // run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "stalls", "core_reset", "ring_reset": case_name = "workload";
        default: case_name = test_name;
      endcase
    end
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    void'($urandom(seed));
    ring_phase_ps = 500 + $urandom_range(3000);
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 4; i++) begin
        last_sample_history[r][i] = -1000;
      end
    end
    $display("INFO: test %s, case %s, seed %0d, clk %0d ps, ring_clk %0.1f ns", test_name, case_name, seed,
             clk_high_ps + clk_low_ps, RING_PERIOD_NS);
    case (test_name)
      "ring": watchdog_us = 300.0;
      "resets_min": watchdog_us = 600.0;
      "core_reset": watchdog_us = 500.0;
      default: watchdog_us = 400.0;
    endcase
    fork
      begin
        #(watchdog_us * 1us);
        fail($sformatf("watchdog: test %s did not end within %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload", "fullscale", "spill", "settings": test_workload();
      "stalls": test_stalls();
      "framing": test_framing();
      "drop_late": test_drop_late();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "resets_min": test_resets_min();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", clk_edges);
    finish_run();
  end

endmodule
