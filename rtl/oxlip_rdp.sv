// Oxlip-RDP range and Doppler processor slice. Samples from the front end
// go through the range FFT, the code correlation and the accumulator banks;
// the transform engine turns each finished frame into range profiles and
// transforms the columns that the cube memory returns. Settings and the code
// spectra arrive over the register ring.
module oxlip_rdp
  import oxlip_pkg::*;
(
  // clocks and resets
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  // samples
  input  logic smp_tvalid,
  input  logic [31:0] smp_tdata,
  input  logic smp_tlast,
  input  logic [1:0] smp_tuser,

  // range profiles
  output logic rp_tvalid,
  input  logic rp_tready,
  output logic [63:0] rp_tdata,
  output logic rp_tlast,
  output logic [15:0] rp_tuser,

  // returned columns
  input  logic col_tvalid,
  output logic col_tready,
  input  logic [63:0] col_tdata,
  input  logic col_tlast,
  input  logic [15:0] col_tuser,

  // Doppler output
  output logic dop_tvalid,
  input  logic dop_tready,
  output logic [63:0] dop_tdata,
  output logic dop_tlast,
  output logic [15:0] dop_tuser,

  // register ring
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  // scan
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic rst;
  logic rst_early;
  logic port_rst;
  logic ring_rst;

  oxlip_rst_sync u_rst_sync (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst(rst),
    .rst_early(rst_early)
  );

  // Stream port registers clear one cycle ahead of the logic behind them,
  // so no port shows valid or ready while that logic is in reset.
  assign port_rst = rst | rst_early;

  oxlip_rst_sync u_ring_rst_sync (
    .clk(ring_clk),
    .rst_n_async(ring_rst_n),
    .rst(ring_rst),
    .rst_early()
  );

  // The chains are stitched after placement.
  assign scan_out = '0;

  // sample input to range FFT
  logic smp_valid;
  logic [DATA_W-1:0] smp_i;
  logic [DATA_W-1:0] smp_q;
  logic smp_first;
  logic smp_last;
  period_tag_t smp_tag;
  logic smp_in_frame;
  logic smp_framing_error;
  logic frame_enable;

  oxlip_smp_in u_smp_in (
    .clk(clk),
    .rst(rst),
    .smp_tvalid(smp_tvalid),
    .smp_tdata(smp_tdata),
    .smp_tlast(smp_tlast),
    .smp_tuser(smp_tuser),
    .frame_enable(frame_enable),
    .out_valid(smp_valid),
    .out_i(smp_i),
    .out_q(smp_q),
    .out_first(smp_first),
    .out_last(smp_last),
    .out_tag(smp_tag),
    .in_frame(smp_in_frame),
    .framing_error(smp_framing_error)
  );

  // range FFT to correlation
  logic bin_valid;
  logic [DATA_W-1:0] bin_i;
  logic [DATA_W-1:0] bin_q;
  logic bin_first;
  logic bin_next_first;
  period_tag_t bin_tag;

  oxlip_rfft u_rfft (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(smp_valid),
    .in_i(smp_i),
    .in_q(smp_q),
    .in_first(smp_first),
    .in_last(smp_last),
    .in_tag(smp_tag),
    .out_valid(bin_valid),
    .out_i(bin_i),
    .out_q(bin_q),
    .out_first(bin_first),
    .out_next_first(bin_next_first),
    .out_tag(bin_tag)
  );

  // correlation to accumulator
  logic prod_valid;
  logic prod_first;
  logic prod_lead_first;
  period_tag_t prod_tag;
  logic [CODES-1:0][PROD_W-1:0] prod_i;
  logic [CODES-1:0][PROD_W-1:0] prod_q;

  // spectrum access
  logic spec_req;
  logic spec_write;
  logic [6:0] spec_bin;
  logic [2:0] spec_code;
  logic [2*SPEC_W-1:0] spec_wdata;
  logic spec_done;
  logic [2*SPEC_W-1:0] spec_rdata;

  oxlip_corr u_corr (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .bin_valid(bin_valid),
    .bin_i(bin_i),
    .bin_q(bin_q),
    .bin_first(bin_first),
    .bin_next_first(bin_next_first),
    .bin_tag(bin_tag),
    .prod_valid(prod_valid),
    .prod_first(prod_first),
    .prod_lead_first(prod_lead_first),
    .prod_tag(prod_tag),
    .prod_i(prod_i),
    .prod_q(prod_q),
    .spec_req(spec_req),
    .spec_write(spec_write),
    .spec_bin(spec_bin),
    .spec_code(spec_code),
    .spec_wdata(spec_wdata),
    .spec_done(spec_done),
    .spec_rdata(spec_rdata)
  );

  // accumulator and drain
  drain_cfg_t cfg_live;
  drain_cfg_t drain_cfg;
  logic drain_pending;
  logic drain_rd;
  logic [7:0] drain_addr;
  logic [2:0] drain_code;
  logic drain_data_valid;
  logic [SUM_W-1:0] drain_data_i;
  logic [SUM_W-1:0] drain_data_q;
  logic drain_done;
  logic acc_frame_done;
  logic acc_frame_dropped;
  logic acc_saturated;

  oxlip_acc u_acc (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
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
    .frame_done(acc_frame_done),
    .frame_dropped(acc_frame_dropped),
    .saturated(acc_saturated)
  );

  // transform engine
  logic run;
  logic xfe_clearing;
  logic xfe_ready;
  logic xfe_draining;
  logic xfe_col_error;
  logic xfe_saturated;

  oxlip_xfe u_xfe (
    .clk(clk),
    .rst(rst),
    .port_rst(port_rst),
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
    .clearing(xfe_clearing),
    .ready(xfe_ready),
    .draining(xfe_draining),
    .col_error(xfe_col_error),
    .saturated(xfe_saturated)
  );

  // register ring and bridge
  logic req_valid;
  logic req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic rsp_valid;
  logic rsp_refused;
  logic [31:0] rsp_rdata;

  oxlip_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .clk(clk),
    .rst(rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .rsp_valid(rsp_valid),
    .rsp_refused(rsp_refused),
    .rsp_rdata(rsp_rdata)
  );

  // settings and status
  // metal revision
  // Each bit comes from a kept tie cell, so that a metal-only change can move the revision.
  logic [REVISION_W-1:0] revision;

  for (genvar b = 0; b < REVISION_W; b++) begin : u_revision
    oxlip_tie #(
      .VALUE(REVISION[b])
    ) u_tie (
      .value(revision[b])
    );
  end

  oxlip_regs u_regs (
    .clk(clk),
    .rst(rst),
    .revision(revision),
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
    .sample_entered(smp_valid),
    .in_frame(smp_in_frame),
    .framing_error(smp_framing_error),
    .frame_done(acc_frame_done),
    .frame_dropped(acc_frame_dropped),
    .col_error(xfe_col_error),
    .acc_saturated(acc_saturated),
    .xfe_saturated(xfe_saturated),
    .clearing(xfe_clearing),
    .ready(xfe_ready),
    .draining(xfe_draining),
    .spec_req(spec_req),
    .spec_write(spec_write),
    .spec_bin(spec_bin),
    .spec_code(spec_code),
    .spec_wdata(spec_wdata),
    .spec_done(spec_done),
    .spec_rdata(spec_rdata)
  );

endmodule
