// Accumulator bank wrapper
module oxlip_sram_256x128 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The macro charges its clock pin on every edge, so it is clocked only in
  // cycles that read or write it. Its test enable stays low, because the
  // macro holds no scan state and shift needs no edge at its pin.
  logic macro_clk;

  oxlip_icg u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(1'b0),
    .gated_clk(macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
