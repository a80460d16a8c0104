// Code-spectrum memory wrapper
module oxlip_sram_128x64 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [6:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // clocked only in cycles that access the macro, as the accumulator banks
  logic macro_clk;

  oxlip_icg u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(1'b0),
    .gated_clk(macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
