// Transform engine. Finished sets are drained, scaled and sent through the
// 128-point inverse transform and the spillover subtraction as range
// profiles; returned columns take the 64-point forward transform in the gaps.
// The whole engine moves one step on each cycle of advance, which falls when
// an output buffer is full or a started block waits for its next point.
module oxlip_xfe
  import oxlip_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_rst,
  input  logic scan_en,
  input  logic run,

  // drain port
  input  logic drain_pending,
  input  drain_cfg_t drain_cfg,
  output logic drain_rd,
  output logic [7:0] drain_addr,
  output logic [2:0] drain_code,
  input  logic drain_data_valid,
  input  logic [SUM_W-1:0] drain_data_i,
  input  logic [SUM_W-1:0] drain_data_q,
  output logic drain_done,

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

  // status
  output logic clearing,
  output logic ready,
  output logic draining,
  output logic col_error,
  output logic saturated
);

  // The point queue holds every read in flight: the drain latency, the read
  // register, the two scaling stages and the queue's own output, rounded up
  // to a power of two so that its index never passes the end.
  localparam int POINT_DEPTH = 1 << $clog2(DRAIN_READ_LATENCY + 5);
  localparam int POINT_COUNT_W = $clog2(POINT_DEPTH + 1);

  // drop marks of column blocks that are in the transform
  localparam int DROP_DEPTH = 1 << $clog2(XFE_FFT_LATENCY / DOPPLER_POINTS + 2);

  logic advance;
  logic stall;
  logic rp_full;
  logic dop_full;

  // A reset forces a step, so that every gated stage sees it (review L5).
  assign advance = rst || (!rp_full && !dop_full && !stall);

  // drain
  drain_cfg_t read_cfg;
  logic drain_active;
  logic drain_busy;
  logic point_written;
  logic [DATA_W-1:0] scaled_i;
  logic [DATA_W-1:0] scaled_q;
  logic [POINT_COUNT_W-1:0] point_count;

  oxlip_xfe_drain #(
    .DEPTH(POINT_DEPTH)
  ) u_drain (
    .clk(clk),
    .rst(rst),
    .drain_pending(drain_pending),
    .drain_cfg(drain_cfg),
    .start_allowed(!clearing),
    .drain_rd(drain_rd),
    .drain_addr(drain_addr),
    .drain_code(drain_code),
    .drain_done(drain_done),
    .point_written(point_written),
    .queue_count(point_count),
    .active(drain_active),
    .busy(drain_busy),
    .cfg(read_cfg)
  );

  oxlip_xfe_scale u_scale (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .shift(read_cfg.shift),
    .in_valid(drain_data_valid),
    .in_i(drain_data_i),
    .in_q(drain_data_q),
    .out_valid(point_written),
    .out_i(scaled_i),
    .out_q(scaled_q),
    .saturated(saturated)
  );

  logic [2*DATA_W-1:0] point_head;
  logic point_pop;

  oxlip_xfe_fifo #(
    .WIDTH(2 * DATA_W),
    .DEPTH(POINT_DEPTH)
  ) u_points (
    .clk(clk),
    .rst(rst),
    .push(point_written),
    .push_data({scaled_q, scaled_i}),
    .pop(point_pop),
    .head(point_head),
    .count(point_count)
  );

  // returned columns
  logic column_valid;
  logic column_abort;
  logic [63:0] column_data;
  logic [14:0] column_id;
  logic column_pop;

  oxlip_xfe_col u_col (
    .clk(clk),
    .rst(rst),
    .port_rst(port_rst),
    .col_tvalid(col_tvalid),
    .col_tready(col_tready),
    .col_tdata(col_tdata),
    .col_tlast(col_tlast),
    .col_tuser(col_tuser),
    .col_error(col_error),
    .head_valid(column_valid),
    .head_abort(column_abort),
    .head_data(column_data),
    .head_id(column_id),
    .pop(column_pop)
  );

  // scheduling
  logic fft_in_valid;
  logic fft_in_first;
  logic fft_in_long;
  logic [DATA_W-1:0] fft_in_i;
  logic [DATA_W-1:0] fft_in_q;
  logic [XFE_TAG_W-1:0] fft_in_tag;
  logic drop_push;
  logic drop_mark_in;
  logic range_block_done;
  logic range_in_flight;

  oxlip_xfe_sched u_sched (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .advance(advance),
    .stall(stall),
    .range_waiting(drain_busy),
    .range_valid(point_count != '0),
    .range_i(point_head[DATA_W-1:0]),
    .range_q(point_head[2*DATA_W-1:DATA_W]),
    .range_pop(point_pop),
    .drain_cfg(read_cfg),
    .column_valid(column_valid),
    .column_abort(column_abort),
    .column_data(column_data),
    .column_id(column_id),
    .column_pop(column_pop),
    .in_valid(fft_in_valid),
    .in_first(fft_in_first),
    .in_long(fft_in_long),
    .in_i(fft_in_i),
    .in_q(fft_in_q),
    .in_tag(fft_in_tag),
    .drop_push(drop_push),
    .drop_mark(drop_mark_in),
    .range_block_done(range_block_done),
    .range_in_flight(range_in_flight)
  );

  assign draining = drain_active || point_count != '0 || range_in_flight;

  // transform
  logic fft_out_valid;
  logic fft_out_first;
  logic fft_out_long;
  logic [DATA_W-1:0] fft_out_i;
  logic [DATA_W-1:0] fft_out_q;
  logic [XFE_TAG_W-1:0] fft_out_tag;

  oxlip_xfe_fft #(
    .TAG_W(XFE_TAG_W)
  ) u_fft (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(fft_in_valid),
    .in_first(fft_in_first),
    .in_long(fft_in_long),
    .in_i(fft_in_i),
    .in_q(fft_in_q),
    .in_tag(fft_in_tag),
    .out_valid(fft_out_valid),
    .out_first(fft_out_first),
    .out_long(fft_out_long),
    .out_i(fft_out_i),
    .out_q(fft_out_q),
    .out_tag(fft_out_tag),
    .busy()
  );

  logic [DATA_W-1:0] profile_i;
  logic [DATA_W-1:0] profile_q;

  oxlip_xfe_swap u_out_swap (
    .swap(fft_out_long),
    .in_i(fft_out_i),
    .in_q(fft_out_q),
    .out_i(profile_i),
    .out_q(profile_q)
  );

  // spillover
  logic spill_valid;
  logic spill_long;
  logic [6:0] spill_position;
  logic [14:0] spill_identity;
  logic [DATA_W-1:0] spill_i;
  logic [DATA_W-1:0] spill_q;

  oxlip_spill u_spill (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .advance(advance),
    .run(run),
    .draining(draining),
    .in_valid(fft_out_valid),
    .in_first(fft_out_first),
    .in_long(fft_out_long),
    .in_i(profile_i),
    .in_q(profile_q),
    .in_tag(fft_out_tag),
    .out_valid(spill_valid),
    .out_long(spill_long),
    .out_position(spill_position),
    .out_identity(spill_identity),
    .out_i(spill_i),
    .out_q(spill_q),
    .range_block_done(range_block_done),
    .clearing(clearing),
    .ready(ready)
  );

  // drop marks of column blocks
  logic drop_pop;
  logic drop_mark_out;

  oxlip_xfe_fifo #(
    .WIDTH(1),
    .DEPTH(DROP_DEPTH)
  ) u_drops (
    .clk(clk),
    .rst(rst),
    .push(drop_push),
    .push_data(drop_mark_in),
    .pop(drop_pop),
    .head(drop_mark_out),
    .count()
  );

  // output
  logic range_push;
  logic column_push;
  logic [80:0] beat;

  oxlip_xfe_pack u_pack (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(spill_valid),
    .in_long(spill_long),
    .in_position(spill_position),
    .in_identity(spill_identity),
    .in_i(spill_i),
    .in_q(spill_q),
    .drop_mark(drop_mark_out),
    .drop_pop(drop_pop),
    .range_push(range_push),
    .column_push(column_push),
    .beat(beat)
  );

  logic rp_valid;
  logic dop_valid;

  oxlip_xfe_skid #(
    .WIDTH(81)
  ) u_rp_skid (
    .clk(clk),
    .rst(port_rst),
    .push(range_push),
    .push_data(beat),
    .full(rp_full),
    .out_valid(rp_valid),
    .out_ready(rp_tready),
    .out_data({rp_tlast, rp_tuser, rp_tdata})
  );

  oxlip_xfe_skid #(
    .WIDTH(81)
  ) u_dop_skid (
    .clk(clk),
    .rst(port_rst),
    .push(column_push),
    .push_data(beat),
    .full(dop_full),
    .out_valid(dop_valid),
    .out_ready(dop_tready),
    .out_data({dop_tlast, dop_tuser, dop_tdata})
  );

  // The skid registers drive the ports. They clear one cycle ahead of rst,
  // so no beat is offered while the reset acts.
  assign rp_tvalid = rp_valid;
  assign dop_tvalid = dop_valid;

endmodule
