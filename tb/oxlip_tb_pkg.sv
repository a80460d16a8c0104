// Constants and helpers of the oxlip_rdp testbench
package oxlip_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0001;
  localparam logic [15:0] REG_XFE = 16'h0002;
  localparam logic [15:0] REG_RP_ID = 16'h0003;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_FRAMES_DONE = 16'h0005;
  localparam logic [15:0] REG_FRAMES_DROPPED = 16'h0006;
  localparam logic [15:0] REG_FRAMING_ERRORS = 16'h0007;
  localparam logic [15:0] REG_COL_ERRORS = 16'h0008;
  localparam logic [15:0] REG_SPECTRUM = 16'h0400;

  localparam logic [31:0] ID_VALUE = 32'h4F58_0300;
  localparam logic [31:0] XFE_RESET = 32'h0000_0038;

  // STATUS bits
  localparam int STATUS_FRAME_ERR = 0;
  localparam int STATUS_DROP_LATE = 1;
  localparam int STATUS_COL_ERR = 2;
  localparam int STATUS_ACC_SAT = 3;
  localparam int STATUS_XFE_SAT = 4;
  localparam int STATUS_IN_FRAME = 8;
  localparam int STATUS_IDLE = 9;
  localparam int STATUS_CLEARING = 10;
  localparam int STATUS_DRAINING = 11;
  localparam int STATUS_READY = 12;
  localparam logic [31:0] STATUS_SAT_MASK = (32'd1 << STATUS_ACC_SAT) | (32'd1 << STATUS_XFE_SAT);

  // ring operations
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_FETCH = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // header bits
  localparam int HEADER_BROADCAST = 3;
  localparam int HEADER_DONE = 6;
  localparam int HEADER_REFUSED = 7;

  // meta.hex lines
  localparam int META_SAMPLE_LINES = 0;
  localparam int META_COLUMN_BEATS = 1;
  localparam int META_RP_BEATS = 2;
  localparam int META_DOP_BEATS = 3;
  localparam int META_FRAMES_TAKEN = 4;
  localparam int META_FRAMING_DROPPED = 5;
  localparam int META_FRAMING_ERRORS = 6;
  localparam int META_COL_ERRORS = 7;
  localparam int META_PERIODS_TAKEN = 8;
  localparam int META_LATE_DROPS = 9;
  localparam int META_ACC_SAT = 10;
  localparam int META_XFE_SAT = 11;
  localparam int META_LINES = 12;

  // The RTL elaborates eight lanes only.
  localparam int LANES = 8;

  // timing of the specification
  localparam int LATENCY_CYCLES = 151;
  localparam int PERIOD_SAMPLES = 128;
  localparam int FRAME_CYCLES = 8192;
  localparam int IDLE_CYCLES = 160;
  localparam real CORE_RESET_MIN_NS = 100.0;
  localparam real RING_RESET_MIN_NS = 10.0;
  localparam real RING_PERIOD_NS = 5.0;
  localparam int RESET_ACT_EDGES = 3;
  localparam int FRAME_PERIODS = 64;
  localparam int PROFILE_BEATS = 64;
  localparam int PROFILES_PER_FRAME = 16;
  localparam int SPILL_READS_PER_PROFILE = 16;
  localparam int SCAN_RING_CYCLES = 4;
  // rp_ stall inside a frame's last profile, with columns flowing
  localparam int DIRECTED_STALL_CYCLES = 300;
  localparam int COL_STOP_CYCLES = 4;
  localparam int COL_STREAK_BEATS = 4;
  localparam int COL_RESUME_CYCLES = 2048;

  // case sizes the bench can hold
  localparam int MAX_SAMPLE_LINES = 1 << 17;
  localparam int MAX_BEATS = 1 << 14;
  localparam int MAX_FRAMES = 64;
  localparam int SPECTRUM_WORDS = 1024;

  // bytes of a ring packet, byte 0 first
  typedef logic [7:0][7:0] ring_bytes_t;

  typedef struct packed {
    logic [3:0] length;
    logic [31:0] first_edge;
    ring_bytes_t bytes;
  } ring_packet_t;

  function automatic logic [7:0] ring_header(input logic [2:0] hop, input logic broadcast,
                                             input logic [1:0] operation);
    return {2'b00, operation, broadcast, hop};
  endfunction

  function automatic int packet_length(input logic [1:0] operation);
    case (operation)
      OP_WRITE: return 7;
      OP_READ: return 3;
      OP_FETCH: return 6;
      default: return 1;
    endcase
  endfunction

  function automatic string operation_name(input logic [1:0] operation);
    case (operation)
      OP_WRITE: return "write";
      OP_READ: return "read";
      OP_FETCH: return "fetch";
      default: return "reserved";
    endcase
  endfunction

  function automatic ring_bytes_t request_bytes(input logic [7:0] header, input logic [15:0] address,
                                                input logic [31:0] data);
    ring_bytes_t bytes;
    bytes = '0;
    bytes[0] = header;
    bytes[1] = address[15:8];
    bytes[2] = address[7:0];
    bytes[3] = data[31:24];
    bytes[4] = data[23:16];
    bytes[5] = data[15:8];
    bytes[6] = data[7:0];
    return bytes;
  endfunction

  // A fetch goes out with this filler, so that a replaced byte is seen.
  localparam logic [7:0] FETCH_FILLER = 8'hA5;

  function automatic ring_bytes_t fetch_bytes(input logic [7:0] header);
    ring_bytes_t bytes;
    bytes = '0;
    bytes[0] = header;
    for (int i = 1; i < 6; i++) begin
      bytes[i] = FETCH_FILLER;
    end
    return bytes;
  endfunction

  function automatic logic [15:0] spectrum_address(input int bin, input int code);
    return REG_SPECTRUM + 16'(8 * bin + code);
  endfunction

  // drain-side settings line: {rp_id[6:0], 3'b0, leak_minus_1[1:0], shift[3:0]}
  function automatic logic [31:0] settings_xfe(input logic [15:0] line);
    return {26'd0, line[5:0]};
  endfunction

  function automatic logic [31:0] settings_rp_id(input logic [15:0] line);
    return {25'd0, line[15:9]};
  endfunction

  function automatic string beat_text(input logic [80:0] beat);
    return $sformatf("last %0d user %04h (first %0d id %04h) data %016h", beat[80], beat[79:64],
                     beat[64], beat[79:65], beat[63:0]);
  endfunction

endpackage
