// Transform input scaling: sat16(sum >> shift), rounded half up. The sum is
// first shifted right by shift-1 (left by one for shift 0), so the rounding
// becomes an increment followed by a one-bit shift.
module oxlip_xfe_scale
  import oxlip_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [3:0] shift,
  input  logic in_valid,
  input  logic [SUM_W-1:0] in_i,
  input  logic [SUM_W-1:0] in_q,
  output logic out_valid,
  output logic [DATA_W-1:0] out_i,
  output logic [DATA_W-1:0] out_q,
  output logic saturated
);

  localparam int WIDE_W = SUM_W + 1;

  function automatic logic [WIDE_W-1:0] pre_shift(input logic [SUM_W-1:0] sum, input logic [3:0] amount);
    logic signed [WIDE_W-1:0] wide;
    wide = WIDE_W'(signed'(sum));
    if (amount == 4'd0) begin
      return wide <<< 1;
    end
    return wide >>> (amount - 4'd1);
  endfunction

  function automatic logic [DATA_W-1:0] round_saturate(input logic [WIDE_W-1:0] value);
    logic signed [WIDE_W:0] rounded;
    rounded = ($signed({value[WIDE_W-1], value}) + 1) >>> 1;
    if (rounded > 32767) begin
      return 16'h7fff;
    end
    if (rounded < -32768) begin
      return 16'h8000;
    end
    return rounded[DATA_W-1:0];
  endfunction

  function automatic logic clipped(input logic [WIDE_W-1:0] value);
    logic signed [WIDE_W:0] rounded;
    rounded = ($signed({value[WIDE_W-1], value}) + 1) >>> 1;
    return rounded > 32767 || rounded < -32768;
  endfunction

  // stage clocks
  logic capture_clk;
  logic shift_clk;

  oxlip_icg u_capture_gate (
    .clk(clk),
    .enable(in_valid || rst),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  // capture
  logic captured_valid;
  logic [SUM_W-1:0] captured_i;
  logic [SUM_W-1:0] captured_q;

  oxlip_icg u_shift_gate (
    .clk(clk),
    .enable(captured_valid || rst),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      captured_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      captured_valid <= in_valid;
      out_valid <= captured_valid;
    end
  end

  always_ff @(posedge capture_clk) begin
    captured_i <= in_i;
    captured_q <= in_q;
  end

  // shift
  logic [WIDE_W-1:0] shifted_i;
  logic [WIDE_W-1:0] shifted_q;

  always_ff @(posedge shift_clk) begin
    shifted_i <= pre_shift(captured_i, shift);
    shifted_q <= pre_shift(captured_q, shift);
  end

  // round and saturate
  assign out_i = round_saturate(shifted_i);
  assign out_q = round_saturate(shifted_q);

  // Saturation flag, set with the point queue's write of a clipped point.
  // It runs on the free clock, so that it falls again after the last point.
  always_ff @(posedge clk) begin
    saturated <= out_valid && (clipped(shifted_i) || clipped(shifted_q));
  end

endmodule
