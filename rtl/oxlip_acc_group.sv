// Accumulator datapath of one bank group, for the codes whose sums lie
// mostly in that group's banks. The read data register takes the old sums
// from the set being read, the sum register adds the products, and the write
// register holds the saturated sums for the banks. All three sit by the
// group's banks, so no read, add or write path runs along the strip; codes 2
// and 5 reach only into the neighbouring group's bank.
module oxlip_acc_group
  import oxlip_pkg::*;
#(
  parameter int CODE_COUNT = 3
)
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic enable,
  input  logic [SETS-1:0] read_select,
  input  logic [SETS-1:0][CODE_COUNT*2*SUM_W-1:0] set_read_data,
  input  logic [CODE_COUNT-1:0][PROD_W-1:0] prod_i,
  input  logic [CODE_COUNT-1:0][PROD_W-1:0] prod_q,
  input  logic sum_write,
  output logic [CODE_COUNT*2*SUM_W-1:0] write_data,
  output logic saturated
);

  localparam int PARTS = 2 * CODE_COUNT;

  // clock gate
  logic group_clk;

  oxlip_icg u_icg (
    .clk(clk),
    .enable(enable || rst),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  // Each I or Q part has its own copy of the set select, so that no select
  // flop drives more than one part's 24 read bits.
  logic [PARTS-1:0][SETS-1:0] select;

  always_ff @(posedge group_clk) begin
    for (int k = 0; k < PARTS; k++) begin
      select[k] <= read_select;
    end
  end

  // read data register, zero where no set was read
  logic [PARTS-1:0][SUM_W-1:0] chosen;
  logic [PARTS-1:0][SUM_W-1:0] old_sum;

  always_comb begin
    for (int k = 0; k < PARTS; k++) begin
      chosen[k] = '0;
      for (int s = 0; s < SETS; s++) begin
        chosen[k] = chosen[k] | ({SUM_W{select[k][s]}} & set_read_data[s][k*SUM_W +: SUM_W]);
      end
    end
  end

  always_ff @(posedge group_clk) begin
    old_sum <= chosen;
  end

  // products by part, I of code c at part 2c and Q at part 2c+1
  logic [PARTS-1:0][PROD_W-1:0] product;

  always_comb begin
    for (int c = 0; c < CODE_COUNT; c++) begin
      product[2*c] = prod_i[c];
      product[2*c+1] = prod_q[c];
    end
  end

  // Sum register, with the overflow found ahead of the saturation. The
  // overflow and sign flags have one copy for each half of the part, to keep
  // them within 24 loads.
  localparam int HALF_W = SUM_W / 2;

  logic [PARTS-1:0][SUM_W-1:0] sum;
  logic [PARTS-1:0][1:0] sum_negative;
  logic [PARTS-1:0][1:0] sum_overflow;

  always_ff @(posedge group_clk) begin
    for (int k = 0; k < PARTS; k++) begin
      logic signed [SUM_W:0] wide;
      wide = (SUM_W+1)'($signed(old_sum[k])) + (SUM_W+1)'($signed(product[k]));
      sum[k] <= wide[SUM_W-1:0];
      sum_negative[k] <= {2{wide[SUM_W]}};
      sum_overflow[k] <= {2{wide[SUM_W] != wide[SUM_W-1]}};
    end
  end

  // write register
  always_ff @(posedge group_clk) begin
    for (int k = 0; k < PARTS; k++) begin
      if (sum_overflow[k][0]) begin
        write_data[k*SUM_W +: HALF_W] <= {HALF_W{!sum_negative[k][0]}};
      end else begin
        write_data[k*SUM_W +: HALF_W] <= sum[k][HALF_W-1:0];
      end
      if (sum_overflow[k][1]) begin
        write_data[k*SUM_W + HALF_W +: HALF_W] <= {sum_negative[k][1], {(HALF_W-1){!sum_negative[k][1]}}};
      end else begin
        write_data[k*SUM_W + HALF_W +: HALF_W] <= sum[k][SUM_W-1:HALF_W];
      end
    end
  end

  // Saturation flag, set with the write register when any part clips a sum
  // that the banks take (sum_write). It runs on the free clock, so that it
  // falls again when the group clock stops after the last sum.
  logic [PARTS-1:0] part_overflow;

  always_comb begin
    for (int k = 0; k < PARTS; k++) begin
      part_overflow[k] = sum_overflow[k][0];
    end
  end

  always_ff @(posedge clk) begin
    saturated <= sum_write && |part_overflow;
  end

endmodule
