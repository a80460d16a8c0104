`timescale 1ps / 1ps

// Unit testbench of the settings, status and counters
module regs_tb
  import oxlip_pkg::*;
;

  localparam int DRIVE_PS = 150;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_XFE = 16'h0002;
  localparam logic [15:0] ADDR_RP_ID = 16'h0003;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_FRAMES_DONE = 16'h0005;
  localparam logic [15:0] ADDR_FRAMES_DROPPED = 16'h0006;
  localparam logic [15:0] ADDR_FRAMING_ERRORS = 16'h0007;
  localparam logic [15:0] ADDR_COL_ERRORS = 16'h0008;
  localparam logic [15:0] ADDR_SPECTRUM = 16'h0400;

  // clock
  logic clk = 1'b0;

  initial begin
    forever begin
      #354 clk = 1'b1;
      #355 clk = 1'b0;
    end
  end

  // design under test
  logic rst_n = 1'b0;
  logic rst;
  logic req_valid = 1'b0;
  logic req_write = 1'b0;
  logic [15:0] req_addr = 16'd0;
  logic [31:0] req_wdata = 32'd0;
  logic rsp_valid;
  logic rsp_refused;
  logic [31:0] rsp_rdata;
  logic run;
  logic frame_enable;
  drain_cfg_t cfg_live;
  logic sample_entered = 1'b0;
  logic in_frame = 1'b0;
  logic framing_error = 1'b0;
  logic frame_done = 1'b0;
  logic frame_dropped = 1'b0;
  logic col_error = 1'b0;
  logic acc_saturated = 1'b0;
  logic xfe_saturated = 1'b0;
  logic clearing = 1'b0;
  logic ready = 1'b0;
  logic draining = 1'b0;
  logic spec_req;
  logic spec_write;
  logic [6:0] spec_bin;
  logic [2:0] spec_code;
  logic [23:0] spec_wdata;
  logic spec_done = 1'b0;
  logic [23:0] spec_rdata = 24'd0;

  oxlip_rst_sync u_rst_sync (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst(rst)
  );

  oxlip_regs dut (
    .clk(clk),
    .rst(rst),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .rsp_valid(rsp_valid),
    .rsp_refused(rsp_refused),
    .rsp_rdata(rsp_rdata),
    .run(run),
    .frame_enable(frame_enable),
    .cfg_live(cfg_live),
    .sample_entered(sample_entered),
    .in_frame(in_frame),
    .framing_error(framing_error),
    .frame_done(frame_done),
    .frame_dropped(frame_dropped),
    .col_error(col_error),
    .acc_saturated(acc_saturated),
    .xfe_saturated(xfe_saturated),
    .clearing(clearing),
    .ready(ready),
    .draining(draining),
    .spec_req(spec_req),
    .spec_write(spec_write),
    .spec_bin(spec_bin),
    .spec_code(spec_code),
    .spec_wdata(spec_wdata),
    .spec_done(spec_done),
    .spec_rdata(spec_rdata)
  );

  // error count
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("%0t: %s", $time, message);
  endfunction

  task automatic step(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #DRIVE_PS;
    end
  endtask

  // spectrum memory model
  // Answers each spec_req after a random latency, and checks that the
  // request fields hold until then.
  logic [23:0] spectrum [0:127][0:7];
  int spec_latency_max = 4;
  int spec_requests = 0;
  logic spec_busy = 1'b0;
  int spec_countdown;
  logic spec_held_write;
  logic [6:0] spec_held_bin;
  logic [2:0] spec_held_code;
  logic [23:0] spec_held_wdata;

  initial begin
    for (int b = 0; b < 128; b++) begin
      for (int t = 0; t < 8; t++) begin
        spectrum[b][t] = 24'($urandom());
      end
    end
  end

  always @(posedge clk) begin
    spec_done <= 1'b0;
    if (rst) begin
      spec_busy <= 1'b0;
    end else if (spec_req) begin
      if (spec_busy) begin
        fail("spec_req while an access is in progress");
      end
      spec_requests++;
      spec_busy <= 1'b1;
      spec_countdown <= $urandom_range(spec_latency_max, 0);
      spec_held_write <= spec_write;
      spec_held_bin <= spec_bin;
      spec_held_code <= spec_code;
      spec_held_wdata <= spec_wdata;
    end else if (spec_busy) begin
      if (spec_write !== spec_held_write || spec_bin !== spec_held_bin || spec_code !== spec_held_code || spec_wdata !== spec_held_wdata) begin
        fail("spectrum request changed before spec_done");
      end
      if (spec_countdown == 0) begin
        spec_busy <= 1'b0;
        spec_done <= 1'b1;
        spec_rdata <= spectrum[spec_held_bin][spec_held_code];
        if (spec_held_write) begin
          spectrum[spec_held_bin][spec_held_code] <= spec_held_wdata;
        end
      end else begin
        spec_countdown <= spec_countdown - 1;
      end
    end
  end

  // response monitor: exactly one response to each request
  int outstanding = 0;

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (req_valid && !rst) begin
      outstanding++;
    end
    if (rsp_valid === 1'b1 && reset_seen) begin
      if (rst) begin
        fail("response during reset");
      end
      if (outstanding == 0) begin
        fail("response without a request");
      end
      outstanding--;
    end
    if (rst) begin
      outstanding = 0;
    end
    // judged from the cycle after the reset has first acted
    if (rst === 1'b1) begin
      reset_seen = 1'b1;
    end
  end

  // One access. The fields stay as they were until the next request, as
  // the bridge holds them. Returns the cycles from req_valid to rsp_valid.
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] data, output logic refused, output logic [31:0] rdata, output int cycles);
    req_valid = 1'b1;
    req_write = write;
    req_addr = addr;
    req_wdata = data;
    step(1);
    req_valid = 1'b0;
    cycles = 1;
    while (rsp_valid !== 1'b1 && cycles < 100) begin
      step(1);
      cycles++;
    end
    if (rsp_valid !== 1'b1) begin
      fail($sformatf("no response to write %0b at %04h", write, addr));
    end
    refused = rsp_refused;
    rdata = rsp_rdata;
    step(1);
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected);
    logic refused;
    logic [31:0] rdata;
    int cycles;
    access(1'b0, addr, 32'd0, refused, rdata, cycles);
    if (refused || rdata !== expected) begin
      fail($sformatf("read %04h gave %08h refused %0b, expected %08h", addr, rdata, refused, expected));
    end
    if (cycles != 1) begin
      fail($sformatf("register read answered after %0d cycles", cycles));
    end
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic expect_refused);
    logic refused;
    logic [31:0] rdata;
    int cycles;
    access(1'b1, addr, data, refused, rdata, cycles);
    if (refused !== expect_refused || rdata !== 32'd0) begin
      fail($sformatf("write %04h gave refused %0b data %08h", addr, refused, rdata));
    end
  endtask

  task automatic read_refused(input logic [15:0] addr);
    logic refused;
    logic [31:0] rdata;
    int cycles;
    access(1'b0, addr, 32'd0, refused, rdata, cycles);
    if (!refused || rdata !== 32'd0) begin
      fail($sformatf("read %04h not refused", addr));
    end
  endtask

  function automatic logic [31:0] status_expected(input logic [4:0] sticky, input logic idle);
    return {19'd0, ready, draining, clearing, idle, in_frame, 3'd0, sticky};
  endfunction

  task automatic check_reset_values();
    read_expect(ADDR_ID, 32'h4F58_0300);
    read_expect(ADDR_CTRL, 32'd0);
    read_expect(ADDR_XFE, 32'h38);
    read_expect(ADDR_RP_ID, 32'd0);
    read_expect(ADDR_STATUS, status_expected(5'd0, 1'b0));
    read_expect(ADDR_FRAMES_DONE, 32'd0);
    read_expect(ADDR_FRAMES_DROPPED, 32'd0);
    read_expect(ADDR_FRAMING_ERRORS, 32'd0);
    read_expect(ADDR_COL_ERRORS, 32'd0);
    if (run !== 1'b0 || frame_enable !== 1'b0) begin
      fail("run or frame_enable set after reset");
    end
    if (cfg_live !== drain_cfg_t'{shift: 4'd8, leak: 2'd3, rp_id: 7'd0, frame: 4'd0}) begin
      fail("cfg_live wrong after reset");
    end
  endtask

  // Events 0 to 2 and 4 to 5 set STATUS bits 0 to 2 and 3 to 4; event 3
  // is a frame handed to the drain.
  task automatic set_event(input int which, input logic value);
    case (which)
      0: framing_error = value;
      1: frame_dropped = value;
      2: col_error = value;
      3: frame_done = value;
      4: acc_saturated = value;
      default: xfe_saturated = value;
    endcase
  endtask

  task automatic clear_events();
    {framing_error, frame_dropped, col_error, frame_done, acc_saturated, xfe_saturated} = 6'b000000;
  endtask

  int sticky_events [5] = '{0, 1, 2, 4, 5};

  function automatic logic [4:0] sticky_bit(input int which);
    return which < 3 ? 5'b00001 << which : 5'b01000 << (which - 4);
  endfunction

  task automatic pulse_event(input int which);
    set_event(which, 1'b1);
    step(1);
    clear_events();
    step(2);
  endtask

  // An event pulse, and a write offset cycles later.
  task automatic collide(input logic [15:0] addr, input logic [31:0] data, input int which, input int offset);
    req_write = 1'b1;
    req_addr = addr;
    req_wdata = data;
    for (int i = 0; i <= offset; i++) begin
      req_valid = i == offset;
      set_event(which, i == 0);
      step(1);
    end
    req_valid = 1'b0;
    clear_events();
    step(3);
  endtask

  // A STATUS read requested offset cycles after an event cycle. Returns
  // the read data.
  task automatic read_after_event(input int which, input int offset, output logic [31:0] rdata);
    req_write = 1'b0;
    req_addr = ADDR_STATUS;
    req_wdata = 32'd0;
    for (int i = 0; i <= offset; i++) begin
      req_valid = i == offset;
      set_event(which, i == 0);
      step(1);
    end
    req_valid = 1'b0;
    clear_events();
    if (rsp_valid !== 1'b1) begin
      fail("no response to a STATUS read");
    end
    rdata = rsp_rdata;
    step(3);
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    step(8);
    rst_n = 1'b1;
    while (rst !== 1'b0) begin
      step(1);
    end
  endtask

  // tests
  task automatic test_registers();
    logic refused;
    logic [31:0] rdata;
    int cycles;
    logic [15:0] counter_addr [0:3];
    logic [31:0] value;
    int counts [0:3];

    counter_addr[0] = ADDR_FRAMING_ERRORS;
    counter_addr[1] = ADDR_FRAMES_DROPPED;
    counter_addr[2] = ADDR_COL_ERRORS;
    counter_addr[3] = ADDR_FRAMES_DONE;

    // values after reset, and the first cycle after it
    check_reset_values();

    // ID is read only; unmapped addresses refused both ways
    write_expect(ADDR_ID, 32'h0, 1'b1);
    read_expect(ADDR_ID, 32'h4F58_0300);
    begin
      logic [15:0] unmapped [0:9];
      unmapped = '{16'h0009, 16'h000a, 16'h000f, 16'h0010, 16'h0101, 16'h03ff, 16'h0800, 16'h0c00, 16'h8001, 16'hffff};
      for (int i = 0; i < 10; i++) begin
        read_refused(unmapped[i]);
        write_expect(unmapped[i], 32'hffffffff, 1'b1);
      end
    end
    check_reset_values();

    // settings
    write_expect(ADDR_CTRL, 32'hffffffff, 1'b0);
    read_expect(ADDR_CTRL, 32'd1);
    if (run !== 1'b1 || frame_enable !== 1'b0) begin
      fail("run or frame_enable wrong with ready low");
    end
    ready = 1'b1;
    #1;
    if (frame_enable !== 1'b1) begin
      fail("frame_enable low with run and ready");
    end
    write_expect(ADDR_CTRL, 32'hfffffffe, 1'b0);
    read_expect(ADDR_CTRL, 32'd0);
    if (run !== 1'b0 || frame_enable !== 1'b0) begin
      fail("run or frame_enable set after run cleared");
    end
    ready = 1'b0;
    for (int i = 0; i < 20; i++) begin
      value = $urandom();
      write_expect(ADDR_XFE, value, 1'b0);
      read_expect(ADDR_XFE, value & 32'h3f);
      value = $urandom();
      write_expect(ADDR_RP_ID, value, 1'b0);
      read_expect(ADDR_RP_ID, value & 32'h7f);
      if (cfg_live.rp_id !== value[6:0] || cfg_live.frame !== 4'd0) begin
        fail("cfg_live rp_id or frame wrong");
      end
    end
    write_expect(ADDR_XFE, 32'h0000_0025, 1'b0);
    if (cfg_live.shift !== 4'd5 || cfg_live.leak !== 2'd2) begin
      fail("cfg_live shift or leak wrong");
    end

    // read-only status bits follow their inputs; writes do not change them
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      {ready, draining, clearing, in_frame} = 4'b0001 << bit_index;
      step(1);
      read_expect(ADDR_STATUS, status_expected(5'd0, 1'b1 && !in_frame));
      write_expect(ADDR_STATUS, 32'hffffffff, 1'b0);
      read_expect(ADDR_STATUS, status_expected(5'd0, 1'b1 && !in_frame));
    end
    {ready, draining, clearing, in_frame} = 4'b0000;

    // sticky bits: set by their event alone, cleared by a write of 1 alone
    foreach (sticky_events[e]) begin
      int which;
      which = sticky_events[e];
      pulse_event(which);
      read_expect(ADDR_STATUS, status_expected(sticky_bit(which), 1'b1));
      write_expect(ADDR_STATUS, ~32'(sticky_bit(which)), 1'b0);
      read_expect(ADDR_STATUS, status_expected(sticky_bit(which), 1'b1));
      write_expect(ADDR_STATUS, 32'(sticky_bit(which)), 1'b0);
      read_expect(ADDR_STATUS, status_expected(5'b00000, 1'b1));
    end

    // The saturation bits are set and cleared apart from each other.
    pulse_event(4);
    pulse_event(5);
    read_expect(ADDR_STATUS, status_expected(5'b11000, 1'b1));
    write_expect(ADDR_STATUS, 32'h08, 1'b0);
    read_expect(ADDR_STATUS, status_expected(5'b10000, 1'b1));
    pulse_event(4);
    write_expect(ADDR_STATUS, 32'h10, 1'b0);
    read_expect(ADDR_STATUS, status_expected(5'b01000, 1'b1));
    write_expect(ADDR_STATUS, 32'h1f, 1'b0);
    read_expect(ADDR_STATUS, status_expected(5'b00000, 1'b1));

    // First read that shows the bit: the events of bits 0 to 2 are
    // registered here first, the saturation flags are not.
    foreach (sticky_events[e]) begin
      int which;
      int rise;
      which = sticky_events[e];
      rise = which < 3 ? 2 : 1;
      for (int offset = 0; offset <= rise; offset++) begin
        logic [31:0] rdata;
        read_after_event(which, offset, rdata);
        if (rdata !== status_expected(offset >= rise ? sticky_bit(which) : 5'b00000, 1'b1)) begin
          fail($sformatf("STATUS read %0d cycles after event %0d gave %08h", offset, which, rdata));
        end
        write_expect(ADDR_STATUS, 32'h1f, 1'b0);
      end
    end

    // An event that meets the clearing write leaves the bit set. Bits 0 to
    // 2 take their event a cycle late, so for them an event in the cycle
    // before the write meets it too, and one two cycles before is cleared.
    foreach (sticky_events[e]) begin
      int which;
      int rise;
      which = sticky_events[e];
      rise = which < 3 ? 2 : 1;
      for (int offset = 0; offset <= rise; offset++) begin
        collide(ADDR_STATUS, 32'h1f, which, offset);
        read_expect(ADDR_STATUS, status_expected(offset == rise ? 5'b00000 : sticky_bit(which), 1'b1));
        write_expect(ADDR_STATUS, 32'h1f, 1'b0);
      end
    end

    // a flag held over the clearing write
    for (int which = 4; which < 6; which++) begin
      set_event(which, 1'b1);
      write_expect(ADDR_STATUS, 32'h1f, 1'b0);
      read_expect(ADDR_STATUS, status_expected(sticky_bit(which), 1'b1));
      clear_events();
      step(1);
      write_expect(ADDR_STATUS, 32'h1f, 1'b0);
      read_expect(ADDR_STATUS, status_expected(5'b00000, 1'b1));
    end

    // counters: each counts its own event, any write clears it
    for (int i = 0; i < 4; i++) begin
      write_expect(counter_addr[i], 32'h0, 1'b0);
    end
    write_expect(ADDR_STATUS, 32'h1f, 1'b0);
    for (int i = 0; i < 4; i++) begin
      counts[i] = 0;
    end
    for (int n = 0; n < 60; n++) begin
      int which;
      which = $urandom_range(3, 0);
      pulse_event(which);
      counts[which]++;
      step($urandom_range(2, 0));
    end
    for (int i = 0; i < 4; i++) begin
      read_expect(counter_addr[i], 32'(counts[i]));
    end
    for (int i = 0; i < 4; i++) begin
      write_expect(counter_addr[i], $urandom(), 1'b0);
      read_expect(counter_addr[i], 32'd0);
      for (int k = i + 1; k < 4; k++) begin
        read_expect(counter_addr[k], 32'(counts[k]));
      end
    end

    // an event that meets the clearing write is counted after it
    for (int which = 0; which < 4; which++) begin
      for (int offset = 0; offset < 3; offset++) begin
        pulse_event(which);
        collide(counter_addr[which], 32'h0, which, offset);
        read_expect(counter_addr[which], offset == 2 ? 32'd0 : 32'd1);
        write_expect(counter_addr[which], 32'h0, 1'b0);
      end
    end
    write_expect(ADDR_STATUS, 32'h7, 1'b0);

    // counters wrap at 2^16
    {framing_error, frame_dropped, col_error, frame_done} = 4'b1111;
    step(65536 + 3);
    {framing_error, frame_dropped, col_error, frame_done} = 4'b0000;
    step(2);
    for (int i = 0; i < 4; i++) begin
      read_expect(counter_addr[i], 32'd3);
    end
    write_expect(ADDR_STATUS, 32'h7, 1'b0);

    // reset clears settings, status and counters
    write_expect(ADDR_CTRL, 32'h1, 1'b0);
    write_expect(ADDR_XFE, 32'h0, 1'b0);
    write_expect(ADDR_RP_ID, 32'h55, 1'b0);
    pulse_event(0);
    pulse_event(1);
    pulse_event(2);
    pulse_event(3);
    pulse_event(4);
    pulse_event(5);
    read_expect(ADDR_STATUS, status_expected(5'b11111, 1'b0));
    core_reset();
    check_reset_values();

    // Saturation flags while the reset acts are lost; one in the first
    // cycle after it counts.
    rst_n = 1'b0;
    while (rst !== 1'b1) begin
      step(1);
    end
    {acc_saturated, xfe_saturated} = 2'b11;
    rst_n = 1'b1;
    while (rst !== 1'b0) begin
      step(1);
    end
    clear_events();
    check_reset_values();
    set_event(4, 1'b1);
    step(1);
    clear_events();
    read_expect(ADDR_STATUS, status_expected(5'b01000, 1'b0));
    write_expect(ADDR_STATUS, 32'h1f, 1'b0);
  endtask

  task automatic test_idle();
    logic refused;
    logic [31:0] rdata;
    int cycles;

    // idle only after 160 cycles with no sample, counted from reset too
    core_reset();
    step(IDLE_CYCLES - 3);
    read_expect(ADDR_STATUS, status_expected(5'd0, 1'b0));
    step(1);
    read_expect(ADDR_STATUS, status_expected(5'd0, 1'b1));

    // a sample in cycle s: refused in cycle s + 160, taken in s + 161
    for (int gap = IDLE_CYCLES - 2; gap <= IDLE_CYCLES + 1; gap++) begin
      sample_entered = 1'b1;
      step(1);
      sample_entered = 1'b0;
      step(gap - 1);
      access(1'b0, ADDR_SPECTRUM, 32'd0, refused, rdata, cycles);
      if (refused !== (gap <= IDLE_CYCLES)) begin
        fail($sformatf("spectrum read %0d cycles after a sample refused %0b", gap, refused));
      end
    end

    // not idle while running or in a frame
    write_expect(ADDR_CTRL, 32'h1, 1'b0);
    step(IDLE_CYCLES + 2);
    access(1'b1, ADDR_SPECTRUM + 16'd9, 32'h123456, refused, rdata, cycles);
    if (!refused || cycles != 1) begin
      fail("spectrum write while running not refused at once");
    end
    read_expect(ADDR_STATUS, status_expected(5'd0, 1'b0));
    write_expect(ADDR_CTRL, 32'h0, 1'b0);
    in_frame = 1'b1;
    access(1'b0, ADDR_SPECTRUM + 16'd9, 32'h0, refused, rdata, cycles);
    if (!refused) begin
      fail("spectrum read in a frame not refused");
    end
    read_expect(ADDR_STATUS, status_expected(5'd0, 1'b0) | 32'h100);
    in_frame = 1'b0;
    step(1);
    read_expect(ADDR_STATUS, status_expected(5'd0, 1'b1));
  endtask

  task automatic test_spectrum();
    logic refused;
    logic [31:0] rdata;
    int cycles;
    int requests_before;

    step(IDLE_CYCLES + 2);
    for (int i = 0; i < 200; i++) begin
      int bin;
      int code;
      logic [15:0] addr;
      logic [31:0] value;
      bin = i < 2 ? 127 * i : $urandom_range(127, 0);
      code = i < 2 ? 7 * i : $urandom_range(7, 0);
      addr = ADDR_SPECTRUM + 16'(8 * bin + code);
      value = $urandom();
      spec_latency_max = $urandom_range(6, 0);
      requests_before = spec_requests;
      if ($urandom_range(1, 0) == 1) begin
        access(1'b1, addr, value, refused, rdata, cycles);
        if (refused || rdata !== 32'd0) begin
          fail($sformatf("spectrum write %04h refused %0b", addr, refused));
        end
        // the model has written when it answered
        if (spectrum[bin][code] !== value[23:0]) begin
          fail($sformatf("spectrum write %04h wrote %06h", addr, spectrum[bin][code]));
        end
      end else begin
        access(1'b0, addr, 32'd0, refused, rdata, cycles);
        if (refused || rdata !== {8'd0, spectrum[bin][code]}) begin
          fail($sformatf("spectrum read %04h gave %08h", addr, rdata));
        end
      end
      if (spec_requests != requests_before + 1) begin
        fail("spectrum access did not make exactly one spec_req");
      end
    end

    // a reset during a spectrum access: no answer, and the next access works
    spec_latency_max = 0;
    req_valid = 1'b1;
    req_write = 1'b0;
    req_addr = ADDR_SPECTRUM;
    step(1);
    req_valid = 1'b0;
    spec_latency_max = 20;
    rst_n = 1'b0;
    step(12);
    rst_n = 1'b1;
    step(IDLE_CYCLES + 8);
    spec_latency_max = 2;
    access(1'b0, ADDR_SPECTRUM + 16'd1, 32'd0, refused, rdata, cycles);
    if (refused || rdata !== {8'd0, spectrum[0][1]}) begin
      fail("spectrum read after a reset failed");
    end
  endtask

  // main
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "registers";
    end
    step(6);
    rst_n = 1'b1;
    while (rst !== 1'b0) begin
      step(1);
    end
    case (test_name)
      "registers": test_registers();
      "idle": test_idle();
      "spectrum": test_spectrum();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    step(4);
    if (outstanding != 0) begin
      fail("request left without a response");
    end
    $display("spectrum requests: %0d, simulated time: %0t", spec_requests, $time);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #10ms;
    fail("watchdog");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
