// Two slices of the strip side by side, the ring and the scan chains joined across the abutment
module oxlip_rdp_strip (
  input        clk,
  input        rst_n,
  input        ring_clk,
  input        ring_rst_n,
  input        scan_en,
  input        ring_in_valid,
  input  [7:0] ring_in_data,
  output       ring_out_valid,
  output [7:0] ring_out_data,
  input  [7:0] scan_in,
  output [7:0] scan_out
);

  wire       joint_ring_valid;
  wire [7:0] joint_ring_data;
  wire [7:0] joint_scan;

  oxlip_rdp u_west (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(joint_ring_valid),
    .ring_out_data(joint_ring_data),
    .scan_in(scan_in),
    .scan_out(joint_scan)
  );

  oxlip_rdp u_east (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .ring_in_valid(joint_ring_valid),
    .ring_in_data(joint_ring_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_in(joint_scan),
    .scan_out(scan_out)
  );

endmodule
