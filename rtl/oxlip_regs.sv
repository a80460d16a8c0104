// Settings, status and counters, and the gate to the code-spectrum memory.
// Each request from the ring bridge is answered with one rsp_valid pulse:
// register accesses in the next cycle, spectrum accesses when the memory
// reports spec_done. A spectrum access is passed on only while the block is
// idle and is refused at once otherwise.
module oxlip_regs
  import oxlip_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // metal revision from tie cells; a bench without them reads the package's value
  input  logic [REVISION_W-1:0] revision = REVISION,

  // requests from the ring bridge, held stable until the next req_valid
  input  logic req_valid,
  input  logic req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic rsp_valid,
  output logic rsp_refused,
  output logic [31:0] rsp_rdata,

  // settings
  output logic run,
  output logic frame_enable,
  output drain_cfg_t cfg_live,

  // status and events
  input  logic sample_entered,
  input  logic in_frame,
  input  logic framing_error,
  input  logic frame_done,
  input  logic frame_dropped,
  input  logic col_error,
  input  logic acc_saturated,
  input  logic xfe_saturated,
  input  logic clearing,
  input  logic ready,
  input  logic draining,

  // code-spectrum access
  output logic spec_req,
  output logic spec_write,
  output logic [6:0] spec_bin,
  output logic [2:0] spec_code,
  output logic [2*SPEC_W-1:0] spec_wdata,
  input  logic spec_done,
  input  logic [2*SPEC_W-1:0] spec_rdata
);

  localparam logic [31:REVISION_W] ID_DESIGN = {16'h4F58, VERSION};
  localparam logic [3:0] XFE_SHIFT_RESET = 4'd8;
  localparam logic [1:0] XFE_LEAK_RESET = 2'd3;

  localparam logic [3:0] ADDR_ID = 4'h0;
  localparam logic [3:0] ADDR_CTRL = 4'h1;
  localparam logic [3:0] ADDR_XFE = 4'h2;
  localparam logic [3:0] ADDR_RP_ID = 4'h3;
  localparam logic [3:0] ADDR_STATUS = 4'h4;
  localparam logic [3:0] ADDR_FRAMES_DONE = 4'h5;
  localparam logic [3:0] ADDR_FRAMES_DROPPED = 4'h6;
  localparam logic [3:0] ADDR_FRAMING_ERRORS = 4'h7;
  localparam logic [3:0] ADDR_COL_ERRORS = 4'h8;

  // settings and status registers
  logic [3:0] xfe_shift;
  logic [1:0] xfe_leak;
  logic [6:0] rp_id;
  logic frame_err;
  logic drop_late;
  logic col_err;
  logic acc_sat;
  logic xfe_sat;
  logic [15:0] frames_done;
  logic [15:0] frames_dropped;
  logic [15:0] framing_errors;
  logic [15:0] col_errors;

  // idle
  logic [7:0] quiet_cycles;
  logic quiet;
  logic idle;

  assign quiet = quiet_cycles == 8'(IDLE_CYCLES);
  assign idle = !run && !in_frame && quiet;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_cycles <= 8'd0;
    end else if (sample_entered) begin
      quiet_cycles <= 8'd0;
    end else if (!quiet) begin
      quiet_cycles <= quiet_cycles + 8'd1;
    end
  end

  // decode
  logic register_space;
  logic [3:0] index;
  logic mapped;
  logic spectrum;
  logic refuse;

  assign register_space = req_addr[15:4] == 12'd0;
  assign index = req_addr[3:0];
  assign mapped = register_space && index <= ADDR_COL_ERRORS;
  assign spectrum = req_addr[15:10] == 6'b000001;

  always_comb begin
    if (spectrum) begin
      refuse = !idle;
    end else if (mapped) begin
      refuse = req_write && index == ADDR_ID;
    end else begin
      refuse = 1'b1;
    end
  end

  logic register_write;
  logic spectrum_start;

  assign register_write = req_valid && req_write && mapped && !refuse;
  assign spectrum_start = req_valid && spectrum && idle;

  logic write_ctrl;
  logic write_xfe;
  logic write_rp_id;
  logic write_status;

  assign write_ctrl = register_write && index == ADDR_CTRL;
  assign write_xfe = register_write && index == ADDR_XFE;
  assign write_rp_id = register_write && index == ADDR_RP_ID;
  assign write_status = register_write && index == ADDR_STATUS;

  // settings
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      xfe_shift <= XFE_SHIFT_RESET;
      xfe_leak <= XFE_LEAK_RESET;
      rp_id <= 7'd0;
    end else begin
      if (write_ctrl) begin
        run <= req_wdata[0];
      end
      if (write_xfe) begin
        xfe_shift <= req_wdata[3:0];
        xfe_leak <= req_wdata[5:4];
      end
      if (write_rp_id) begin
        rp_id <= req_wdata[6:0];
      end
    end
  end

  assign frame_enable = run && ready;

  always_comb begin
    cfg_live = '0;
    cfg_live.shift = xfe_shift;
    cfg_live.leak = xfe_leak;
    cfg_live.rp_id = rp_id;
  end

  // events
  // The event pulses come from units at both ends of the block, so they are
  // registered here before they reach the counters' carry chains.
  logic framing_error_seen;
  logic frame_done_seen;
  logic frame_dropped_seen;
  logic col_error_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      framing_error_seen <= 1'b0;
      frame_done_seen <= 1'b0;
      frame_dropped_seen <= 1'b0;
      col_error_seen <= 1'b0;
    end else begin
      framing_error_seen <= framing_error;
      frame_done_seen <= frame_done;
      frame_dropped_seen <= frame_dropped;
      col_error_seen <= col_error;
    end
  end

  // sticky status
  // An event that meets a write of 1 leaves the bit set. The saturation
  // flags come from registers beside the accumulator groups and the engine's
  // scaling, so they need no register here.
  logic [4:0] sticky_clear;

  assign sticky_clear = write_status ? req_wdata[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_err <= 1'b0;
      drop_late <= 1'b0;
      col_err <= 1'b0;
      acc_sat <= 1'b0;
      xfe_sat <= 1'b0;
    end else begin
      frame_err <= (frame_err && !sticky_clear[0]) || framing_error_seen;
      drop_late <= (drop_late && !sticky_clear[1]) || frame_dropped_seen;
      col_err <= (col_err && !sticky_clear[2]) || col_error_seen;
      acc_sat <= (acc_sat && !sticky_clear[3]) || acc_saturated;
      xfe_sat <= (xfe_sat && !sticky_clear[4]) || xfe_saturated;
    end
  end

  // counters
  // A write clears a counter; an event that meets it is counted after it.
  logic clear_frames_done;
  logic clear_frames_dropped;
  logic clear_framing_errors;
  logic clear_col_errors;

  assign clear_frames_done = register_write && index == ADDR_FRAMES_DONE;
  assign clear_frames_dropped = register_write && index == ADDR_FRAMES_DROPPED;
  assign clear_framing_errors = register_write && index == ADDR_FRAMING_ERRORS;
  assign clear_col_errors = register_write && index == ADDR_COL_ERRORS;

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_done <= 16'd0;
      frames_dropped <= 16'd0;
      framing_errors <= 16'd0;
      col_errors <= 16'd0;
    end else begin
      frames_done <= clear_frames_done ? 16'(frame_done_seen) : frames_done + 16'(frame_done_seen);
      frames_dropped <= clear_frames_dropped ? 16'(frame_dropped_seen) : frames_dropped + 16'(frame_dropped_seen);
      framing_errors <= clear_framing_errors ? 16'(framing_error_seen) : framing_errors + 16'(framing_error_seen);
      col_errors <= clear_col_errors ? 16'(col_error_seen) : col_errors + 16'(col_error_seen);
    end
  end

  // read value
  logic [31:0] status_value;
  logic [31:0] read_value;

  assign status_value = {19'd0, ready, draining, clearing, idle, in_frame, 3'd0, xfe_sat, acc_sat, col_err, drop_late, frame_err};

  always_comb begin
    case (index)
      ADDR_ID: read_value = {ID_DESIGN, revision};
      ADDR_CTRL: read_value = {31'd0, run};
      ADDR_XFE: read_value = {26'd0, xfe_leak, xfe_shift};
      ADDR_RP_ID: read_value = {25'd0, rp_id};
      ADDR_STATUS: read_value = status_value;
      ADDR_FRAMES_DONE: read_value = {16'd0, frames_done};
      ADDR_FRAMES_DROPPED: read_value = {16'd0, frames_dropped};
      ADDR_FRAMING_ERRORS: read_value = {16'd0, framing_errors};
      ADDR_COL_ERRORS: read_value = {16'd0, col_errors};
      default: read_value = 32'd0;
    endcase
  end

  // spectrum access
  // The request fields are held by the bridge until the next request, so
  // they drive the memory port directly for the whole access.
  logic spec_busy;

  assign spec_write = req_write;
  assign spec_bin = req_addr[9:3];
  assign spec_code = req_addr[2:0];
  assign spec_wdata = req_wdata[2*SPEC_W-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      spec_req <= 1'b0;
      spec_busy <= 1'b0;
    end else begin
      spec_req <= spectrum_start;
      if (spectrum_start) begin
        spec_busy <= 1'b1;
      end else if (spec_done) begin
        spec_busy <= 1'b0;
      end
    end
  end

  // response
  // Data returns 0 for a write and for a refused request.
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= (req_valid && !spectrum_start) || (spec_busy && spec_done);
    end
  end

  always_ff @(posedge clk) begin
    if (spec_busy && spec_done) begin
      rsp_refused <= 1'b0;
      rsp_rdata <= spec_write ? 32'd0 : 32'(spec_rdata);
    end else if (req_valid) begin
      rsp_refused <= refuse;
      rsp_rdata <= req_write || refuse ? 32'd0 : read_value;
    end
  end

endmodule
