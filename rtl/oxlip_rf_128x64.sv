// Spillover register file wrapper (one read port, one write port)
module oxlip_rf_128x64 (
  input  logic clk,
  input  logic read_enable,
  input  logic [6:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [6:0] write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Each port has its own clock pin, so each gets its own gate and is
  // clocked only in the cycles that use that port.
  logic read_clk;
  logic write_clk;

  oxlip_icg u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(1'b0),
    .gated_clk(read_clk)
  );

  oxlip_icg u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(1'b0),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
