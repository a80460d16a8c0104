// Accumulator. Twelve banks in four sets of three hold the sums of the frame
// in progress and the finished frames that wait for the drain. At each
// period's lead flag, four cycles before its first product, the rotation
// picks the set that the period reads (the one that period j-2 wrote) and
// the one it writes, so the bank reads can start ahead. After the last write
// of period 63 the frame's last set goes to a two-entry drain queue with the
// drain-side settings.
module oxlip_acc
  import oxlip_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic prod_valid,
  input  logic prod_first,
  input  logic prod_lead_first,
  input  period_tag_t prod_tag,
  input  logic [CODES-1:0][PROD_W-1:0] prod_i,
  input  logic [CODES-1:0][PROD_W-1:0] prod_q,
  input  drain_cfg_t cfg_live,
  output logic drain_pending,
  output drain_cfg_t drain_cfg,
  input  logic drain_rd,
  input  logic [7:0] drain_addr,
  input  logic [2:0] drain_code,
  output logic drain_data_valid,
  output logic [SUM_W-1:0] drain_data_i,
  output logic [SUM_W-1:0] drain_data_q,
  input  logic drain_done,
  output logic frame_done,
  output logic frame_dropped,
  output logic saturated
);

  localparam int FIELD_W = 2 * SUM_W;
  localparam int LAST_POSITION = BINS - 1;
  localparam int LAST_PERIOD = PERIODS - 1;

  function automatic logic [SETS-1:0] set_bit(input logic [1:0] index);
    return SETS'(1) << index;
  endfunction

  function automatic logic [6:0] reverse(input logic [6:0] position);
    for (int b = 0; b < 7; b++) begin
      reverse[b] = position[6 - b];
    end
  endfunction

  // frame state
  logic frame_active;
  logic frame_has_last;
  logic [2:0][1:0] frame_set;
  logic [SETS-1:0] set_busy;

  // drain queue
  logic [1:0] queue_valid;
  logic [1:0][1:0] queue_set;
  drain_cfg_t [1:0] queue_cfg;
  logic [3:0] finishing_frame;

  // events at the lead flag
  logic [5:0] period;
  logic drop;
  logic start_frame;
  logic abort_frame;
  logic take_last;
  logic late_drop;
  logic finish_frame;
  logic period_live;

  assign period = prod_tag.period;
  assign drop = prod_tag.drop;
  assign start_frame = prod_lead_first && !drop && period == 6'd0;
  assign abort_frame = prod_lead_first && frame_active && (drop || period == 6'd0);
  assign take_last = prod_lead_first && frame_active && !drop && period == 6'd2;
  assign finish_frame = prod_lead_first && frame_active && !drop && period == 6'(LAST_PERIOD);

  // Sets freed in this cycle count as free for the choice.
  logic [SETS-1:0] frame_mask;
  logic [SETS-1:0] head_mask;
  logic [SETS-1:0] free_sets;
  logic [1:0] free_first;
  logic [1:0] free_second;

  assign frame_mask = frame_active
                    ? set_bit(frame_set[0]) | set_bit(frame_set[1])
                      | (frame_has_last ? set_bit(frame_set[2]) : '0)
                    : '0;
  assign head_mask = (drain_done && queue_valid[0]) ? set_bit(queue_set[0]) : '0;
  assign free_sets = ~set_busy | head_mask | (abort_frame ? frame_mask : '0);

  always_comb begin
    int found;
    found = 0;
    free_first = '0;
    free_second = '0;
    for (int s = 0; s < SETS; s++) begin
      if (free_sets[s]) begin
        if (found == 0) begin
          free_first = 2'(s);
        end
        if (found == 1) begin
          free_second = 2'(s);
        end
        found = found + 1;
      end
    end
  end

  assign late_drop = take_last && free_sets == '0;
  assign period_live = start_frame
                     || (prod_lead_first && frame_active && !drop && period != 6'd0 && !late_drop);

  // sets of this period: it writes w(j) and reads w(j-2)
  logic [2:0][1:0] period_set;
  logic [1:0] phase;
  logic [1:0] write_part;
  logic [1:0] read_part;
  logic [1:0] write_set_now;
  logic [1:0] read_set_now;
  logic read_enable;

  assign period_set[0] = start_frame ? free_first : frame_set[0];
  assign period_set[1] = start_frame ? free_second : frame_set[1];
  assign period_set[2] = take_last ? free_first : frame_set[2];
  assign phase = 2'(period % 6'd3);
  assign write_part = period >= 6'(PERIODS - 2) ? 2'd2 : phase;
  assign read_part = phase == 2'd2 ? 2'd0 : phase + 2'd1;
  assign write_set_now = period_set[write_part];
  assign read_set_now = period_set[read_part];
  assign read_enable = period_live && period >= 6'd2;

  // set allocation
  logic [SETS-1:0] release_mask;
  logic [SETS-1:0] allocate_mask;

  assign release_mask = head_mask
                      | (abort_frame ? frame_mask : '0)
                      | ((late_drop || finish_frame) ? set_bit(frame_set[0]) | set_bit(frame_set[1]) : '0);
  assign allocate_mask = (start_frame ? set_bit(free_first) | set_bit(free_second) : '0)
                       | ((take_last && !late_drop) ? set_bit(free_first) : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      set_busy <= '0;
      frame_active <= 1'b0;
      frame_has_last <= 1'b0;
    end else begin
      set_busy <= (set_busy & ~release_mask) | allocate_mask;
      if (start_frame) begin
        frame_active <= 1'b1;
        frame_has_last <= 1'b0;
      end else if (abort_frame || late_drop || finish_frame) begin
        frame_active <= 1'b0;
      end else if (take_last) begin
        frame_has_last <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_frame) begin
      frame_set[0] <= free_first;
      frame_set[1] <= free_second;
    end
    if (take_last) begin
      frame_set[2] <= free_first;
    end
  end

  // read side, one address a cycle from the cycle after the lead flag
  logic read_busy;
  logic read_port_busy;
  logic read_data_busy;
  logic [6:0] read_position;
  logic read_rx;
  logic [SETS-1:0] read_sets;
  logic [SETS-1:0] read_issued;
  logic [7:0] read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy <= 1'b0;
      read_port_busy <= 1'b0;
      read_data_busy <= 1'b0;
    end else begin
      read_port_busy <= read_busy;
      read_data_busy <= read_port_busy;
      if (prod_lead_first) begin
        read_busy <= 1'b1;
      end else if (read_position == 7'(LAST_POSITION)) begin
        read_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prod_lead_first) begin
      read_position <= '0;
      read_rx <= period[0];
      read_sets <= read_enable ? set_bit(read_set_now) : '0;
    end else if (read_busy) begin
      read_position <= read_position + 7'd1;
    end
  end

  assign read_address = {read_rx, reverse(read_position)};

  // write side, taken over from the lead flag at the first sum
  logic pending_rx;
  logic pending_finish;
  logic [1:0] pending_set;
  logic [SETS-1:0] pending_sets;

  always_ff @(posedge clk) begin
    if (prod_lead_first) begin
      pending_rx <= period[0];
      pending_finish <= finish_frame;
      pending_set <= write_set_now;
      pending_sets <= period_live ? set_bit(write_set_now) : '0;
    end
  end

  logic sum_valid;
  logic write_rx;
  logic write_finish;
  logic [1:0] write_set;
  logic [SETS-1:0] write_sets;
  logic [6:0] write_position;
  logic [7:0] write_address;
  logic handover;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= prod_valid;
    end
  end

  // The write address goes with the sums, so that the port registers and
  // the write registers load at the same edge.
  always_ff @(posedge clk) begin
    if (prod_valid && prod_first) begin
      write_position <= '0;
      write_rx <= pending_rx;
      write_finish <= pending_finish;
      write_set <= pending_set;
      write_sets <= pending_sets;
    end else if (sum_valid) begin
      write_position <= write_position + 7'd1;
    end
  end

  assign write_address = {write_rx, reverse(write_position)};

  // The handover takes place at the edge of the frame's last write.
  always_ff @(posedge clk) begin
    if (rst) begin
      handover <= 1'b0;
    end else begin
      handover <= sum_valid && write_finish && write_position == 7'(LAST_POSITION);
    end
  end

  logic [1:0] handover_set;

  always_ff @(posedge clk) begin
    handover_set <= write_set;
  end

  // drain queue, head first
  drain_cfg_t handed_cfg;
  logic [1:0] queue_valid_next;
  logic [1:0][1:0] queue_set_next;
  drain_cfg_t [1:0] queue_cfg_next;

  always_comb begin
    handed_cfg = cfg_live;
    handed_cfg.frame = finishing_frame;
    queue_valid_next = queue_valid;
    queue_set_next = queue_set;
    queue_cfg_next = queue_cfg;
    if (drain_done && queue_valid[0]) begin
      queue_valid_next = {1'b0, queue_valid[1]};
      queue_set_next[0] = queue_set[1];
      queue_cfg_next[0] = queue_cfg[1];
    end
    if (handover) begin
      if (queue_valid_next[0]) begin
        queue_valid_next[1] = 1'b1;
        queue_set_next[1] = handover_set;
        queue_cfg_next[1] = handed_cfg;
      end else begin
        queue_valid_next[0] = 1'b1;
        queue_set_next[0] = handover_set;
        queue_cfg_next[0] = handed_cfg;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      frame_done <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      queue_valid <= queue_valid_next;
      frame_done <= handover;
      frame_dropped <= late_drop;
    end
  end

  // The number is taken at the last period's lead flag, before the next
  // frame's tag replaces it, and held until the handover.
  always_ff @(posedge clk) begin
    if (finish_frame) begin
      finishing_frame <= prod_tag.frame;
    end
  end

  always_ff @(posedge clk) begin
    queue_set <= queue_set_next;
    queue_cfg <= queue_cfg_next;
  end

  assign drain_pending = queue_valid[0];
  assign drain_cfg = queue_cfg[0];

  // set ports
  logic drain_read;
  logic [SETS-1:0] write_hit;
  logic [SETS-1:0] read_hit;
  logic [SETS-1:0] drain_hit;
  logic [ACC_WORD_W-1:0] write_word;
  logic [SETS-1:0][ACC_WORD_W-1:0] set_read_data;

  assign drain_read = drain_rd && drain_pending;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      write_hit[s] = sum_valid && write_sets[s];
      read_hit[s] = read_busy && read_sets[s];
      drain_hit[s] = drain_read && queue_set[0] == 2'(s);
    end
  end

  // The port registers take the read one cycle later, and the groups
  // choose the set another cycle later, when the banks show the words.
  always_ff @(posedge clk) begin
    read_issued <= read_hit;
  end

  oxlip_acc_set u_set_0 (
    .clk(clk),
    .rst(rst),
    .write_hit(write_hit[0]),
    .read_hit(read_hit[0]),
    .drain_hit(drain_hit[0]),
    .write_address(write_address),
    .read_address(read_address),
    .drain_address(drain_addr),
    .write_data(write_word),
    .read_data(set_read_data[0])
  );

  oxlip_acc_set u_set_1 (
    .clk(clk),
    .rst(rst),
    .write_hit(write_hit[1]),
    .read_hit(read_hit[1]),
    .drain_hit(drain_hit[1]),
    .write_address(write_address),
    .read_address(read_address),
    .drain_address(drain_addr),
    .write_data(write_word),
    .read_data(set_read_data[1])
  );

  oxlip_acc_set u_set_2 (
    .clk(clk),
    .rst(rst),
    .write_hit(write_hit[2]),
    .read_hit(read_hit[2]),
    .drain_hit(drain_hit[2]),
    .write_address(write_address),
    .read_address(read_address),
    .drain_address(drain_addr),
    .write_data(write_word),
    .read_data(set_read_data[2])
  );

  oxlip_acc_set u_set_3 (
    .clk(clk),
    .rst(rst),
    .write_hit(write_hit[3]),
    .read_hit(read_hit[3]),
    .drain_hit(drain_hit[3]),
    .write_address(write_address),
    .read_address(read_address),
    .drain_address(drain_addr),
    .write_data(write_word),
    .read_data(set_read_data[3])
  );

  // Group g takes the codes whose sums lie mostly in bank g: codes 0-2,
  // 3-4 and 5-7.
  logic group_enable;
  logic sum_write;
  logic [BANKS_PER_SET-1:0] group_saturated;

  assign group_enable = read_port_busy || read_data_busy || prod_valid || sum_valid;
  assign sum_write = |write_hit;

  for (genvar g = 0; g < BANKS_PER_SET; g++) begin : u_group
    localparam int FIRST = g == 0 ? 0 : (g == 1 ? 3 : 5);
    localparam int COUNT = g == 1 ? 2 : 3;

    logic [SETS-1:0][COUNT*FIELD_W-1:0] group_read_data;

    always_comb begin
      for (int s = 0; s < SETS; s++) begin
        group_read_data[s] = set_read_data[s][FIRST*FIELD_W +: COUNT*FIELD_W];
      end
    end

    oxlip_acc_group #(
      .CODE_COUNT(COUNT)
    ) u_datapath (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .enable(group_enable),
      .read_select(read_issued),
      .set_read_data(group_read_data),
      .prod_i(prod_i[FIRST +: COUNT]),
      .prod_q(prod_q[FIRST +: COUNT]),
      .sum_write(sum_write),
      .write_data(write_word[FIRST*FIELD_W +: COUNT*FIELD_W]),
      .saturated(group_saturated[g])
    );
  end

  // The group flags rise at the edge at which the port registers take the
  // write, so the sticky bit behind them rises as the banks store the sums.
  assign saturated = |group_saturated;

  // drain read port
  oxlip_acc_drain u_drain (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .drain_read(drain_read),
    .drain_set(queue_set[0]),
    .drain_code(drain_code),
    .set_read_data(set_read_data),
    .drain_data_valid(drain_data_valid),
    .drain_data_i(drain_data_i),
    .drain_data_q(drain_data_q)
  );

endmodule
