package oxlip_pkg;

  // sizing
  localparam int LANES = 8;
  localparam int CODES = 8;
  localparam int BINS = 128;
  localparam int PERIODS = 64;
  localparam int DOPPLER_POINTS = 64;

  // number formats
  localparam int SAMPLE_W = 12;
  localparam int DATA_W = 16;
  localparam int SPEC_W = 12;
  localparam int PROD_W = 18;
  localparam int SUM_W = 24;
  localparam int TWIDDLE_FRAC = 14;

  // accumulator
  localparam int SETS = 4;
  localparam int BANKS_PER_SET = 3;
  localparam int ACC_WORD_W = CODES * 2 * SUM_W;

  // cycles from the sample register to the last accumulator write edge
  localparam int RFFT_LATENCY = 143;
  localparam int CORR_LATENCY = 5;
  localparam int ACC_LATENCY = 3;
  localparam int LATENCY = RFFT_LATENCY + CORR_LATENCY + ACC_LATENCY;

  // cycles from drain_rd to drain_data_valid
  localparam int DRAIN_READ_LATENCY = 3;

  // cycles from prod_lead_first to prod_first
  localparam int PROD_LEAD = 4;

  // transform engine: steps from a point's entry to its output position
  localparam int XFE_FFT_LATENCY = 143;

  // transform engine block tag: leak shift, then the 15 identity bits of tuser
  localparam int XFE_TAG_W = 17;

  // idle after this many cycles with no sample entering
  localparam int IDLE_CYCLES = 160;

  // scan
  localparam int SCAN_CHAINS = 8;

  // version in ID[15:8], a new one for each new base
  localparam logic [7:0] VERSION = 8'h03;

  // metal revision in ID[7:0], held in tie cells
  localparam int REVISION_W = 8;
  localparam logic [REVISION_W-1:0] REVISION = 8'h00;

  // period tag carried with each code period
  typedef struct packed {
    logic [3:0] frame;
    logic drop;
    logic [5:0] period;
  } period_tag_t;

  // settings captured with a set when it is handed to the drain
  typedef struct packed {
    logic [3:0] shift;
    logic [1:0] leak;
    logic [6:0] rp_id;
    logic [3:0] frame;
  } drain_cfg_t;

endpackage
