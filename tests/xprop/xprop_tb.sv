// Four-state reset test: once both resets have acted, no control output is X
`timescale 1ns/1ps

module oxlip_xprop_tb;

  localparam real CLK_NS = 0.709;
  localparam real RING_NS = 5.0;
  localparam real RING_PHASE_NS = 1.234;

  // minimum reset lengths of the interface specification
  localparam real CORE_RESET_NS = 100.0;
  localparam real RING_RESET_NS = 10.0;
  localparam real IDLE_NS = 1000.0;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ports, idle apart from the resets
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  wire rp_tvalid;
  wire [63:0] rp_tdata;
  wire rp_tlast;
  wire [15:0] rp_tuser;
  wire col_tready;
  wire dop_tvalid;
  wire [63:0] dop_tdata;
  wire dop_tlast;
  wire [15:0] dop_tuser;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [7:0] scan_out;

  oxlip_rdp dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .smp_tvalid(1'b0),
    .smp_tdata(32'h0),
    .smp_tlast(1'b0),
    .smp_tuser(2'b00),
    .rp_tvalid(rp_tvalid),
    .rp_tready(1'b1),
    .rp_tdata(rp_tdata),
    .rp_tlast(rp_tlast),
    .rp_tuser(rp_tuser),
    .col_tvalid(1'b0),
    .col_tready(col_tready),
    .col_tdata(64'h0),
    .col_tlast(1'b0),
    .col_tuser(16'h0),
    .dop_tvalid(dop_tvalid),
    .dop_tready(1'b1),
    .dop_tdata(dop_tdata),
    .dop_tlast(dop_tlast),
    .dop_tuser(dop_tuser),
    .ring_in_valid(1'b0),
    .ring_in_data(8'h00),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // checks
  // A reset acts from the fourth rising edge of its clock after the port
  // falls, or the fifth when the port falls close to an edge. So each
  // domain's outputs are checked from its fifth rising edge on. Outputs
  // change after a rising edge, so they are sampled at the falling edge.
  localparam int ACT_EDGES = 5;
  int core_edges = 0;
  int ring_edges = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int unknown [string];
  realtime first_unknown [string];

  function automatic void check(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_unknown[name] = $realtime;
        $display("xprop: %s is %b at %0.3f ns", name, value, $realtime);
      end
      unknown[name]++;
    end
  endfunction

  always @(posedge clk) begin
    if (core_edges < ACT_EDGES) begin
      core_edges++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_edges < ACT_EDGES) begin
      ring_edges++;
    end
  end

  always @(negedge clk) begin
    if (core_edges == ACT_EDGES) begin
      core_samples++;
      check("rp_tvalid", rp_tvalid);
      check("rp_tlast", rp_tlast);
      check("dop_tvalid", dop_tvalid);
      check("dop_tlast", dop_tlast);
      check("col_tready", col_tready);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges == ACT_EDGES) begin
      ring_samples++;
      check("ring_out_valid", ring_out_valid);
    end
  end

  // Both resets are low from the start, with every register unknown. Each
  // is released after its own minimum length, ring_rst_n first. Each is then
  // applied alone at its minimum length, with the other domain running. The
  // releases fall at odd times against both clocks.
  // The design's assertions hold only once the reset is known, so they are
  // off until both resets have acted.
  initial begin
    wait (core_edges == ACT_EDGES && ring_edges == ACT_EDGES);
    $display("xprop: both resets acted at %0.3f ns", $realtime);
    $asserton(0, dut);
  end

  initial begin
    $assertoff(0, dut);
    $display("xprop: rst_n %0.1f ns, ring_rst_n %0.1f ns, clk %0.3f ns, ring_clk %0.1f ns",
             CORE_RESET_NS, RING_RESET_NS, CLK_NS, RING_NS);
    #(RING_RESET_NS + 0.1);
    ring_rst_n = 1'b1;
    #(CORE_RESET_NS - RING_RESET_NS);
    rst_n = 1'b1;
    #(IDLE_NS);

    #0.27;
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    #(IDLE_NS);

    #1.9;
    ring_rst_n = 1'b0;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    #(IDLE_NS);

    if (unknown.size() == 0) begin
      $display("xprop: %0d core and %0d ring samples, no control output unknown", core_samples, ring_samples);
      $display("XPROP PASS");
    end else begin
      foreach (unknown[name]) begin
        $display("xprop: %s unknown in %0d samples, first at %0.3f ns", name, unknown[name], first_unknown[name]);
      end
      $error("XPROP FAIL: %0d control outputs unknown after the resets acted", unknown.size());
    end
    $finish;
  end

endmodule
