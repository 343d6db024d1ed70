// ARETE-RALU package

package ralu_pkg;

  // sizing
  localparam int ALU_LANES = 8;
  localparam int LANE_PARTITIONS = 4;
  localparam int ROW_ELEMENTS = LANE_PARTITIONS * ALU_LANES;
  localparam int ELEMENT_BITS = 32;
  localparam int ROW_BITS = ROW_ELEMENTS * ELEMENT_BITS;
  localparam int SLICE_BITS = ALU_LANES * ELEMENT_BITS;
  localparam int BEAT_BITS = 1024;
  localparam int DESC_BITS = 64;

  // macro geometry
  localparam int MACRO_BITS = 64;
  localparam int MACRO_ROWS = 128;
  localparam int LANE_PAIRS = ALU_LANES / 2;
  localparam int STAGING_ROWS = 128;
  localparam int SLOT_BITS = 7;
  localparam int ACC_ROWS = 256;
  localparam int ACC_ROW_BITS = 8;

  // jobs and packets
  localparam int JOBS = 64;
  localparam int JOB_BITS = 6;
  localparam int MAX_BEATS = 8;
  localparam int MAX_PACKET_ROWS = MAX_BEATS * 4;
  localparam int ROW_INDEX_BITS = $clog2(MAX_PACKET_ROWS);
  localparam int MAX_CONTRIBUTORS = 64;
  localparam int QUEUE_ENTRIES = 128;

  // pipeline contract between levels
  localparam int LANE_LATENCY = 7;
  localparam int RESULT_ROWS = 16;

  // scan chains per level
  localparam int SCAN_CHAINS_SLICER = 4;
  localparam int SCAN_CHAINS_LANE = 4;
  localparam int SCAN_CHAINS_TOP_CORE = 10;
  localparam int SCAN_CHAINS_TOP_APB = 1;
  localparam int SCAN_CHAINS_TOP = SCAN_CHAINS_TOP_CORE + SCAN_CHAINS_TOP_APB;
  localparam int SCAN_CHAINS = SCAN_CHAINS_TOP + SCAN_CHAINS_SLICER + LANE_PARTITIONS * SCAN_CHAINS_LANE;

  // descriptor fields
  localparam int DESC_JOB_LSB = 0;
  localparam int DESC_FORMAT_LSB = 6;
  localparam int DESC_OP_LSB = 9;
  localparam int DESC_BEATS_LSB = 11;
  localparam int DESC_CHUNK_LSB = 14;
  localparam int DESC_COUNT_LSB = 30;
  localparam int DESC_USED_BITS = 37;

  typedef enum logic [2:0] {
    FMT_FP32 = 3'd0,
    FMT_BF16 = 3'd1,
    FMT_E4M3 = 3'd2,
    FMT_E5M2 = 3'd3,
    FMT_INT32 = 3'd4
  } format_e;

  typedef enum logic [1:0] {
    OP_SUM = 2'd0,
    OP_MAX = 2'd1,
    OP_MIN = 2'd2
  } op_e;

  typedef struct packed {
    logic [26:0] reserved;
    logic [6:0] count;
    logic [15:0] chunk;
    logic [2:0] beats_minus_one;
    logic [1:0] op;
    logic [2:0] format;
    logic [5:0] job;
  } desc_t;

  // drop causes
  localparam logic [3:0] DROP_FORMAT = 4'd1;
  localparam logic [3:0] DROP_OP = 4'd2;
  localparam logic [3:0] DROP_COUNT_RANGE = 4'd3;
  localparam logic [3:0] DROP_NO_WINDOW = 4'd4;
  localparam logic [3:0] DROP_CHUNK = 4'd5;
  localparam logic [3:0] DROP_FORMAT_MISMATCH = 4'd6;
  localparam logic [3:0] DROP_OP_MISMATCH = 4'd7;
  localparam logic [3:0] DROP_LENGTH_MISMATCH = 4'd8;
  localparam logic [3:0] DROP_COUNT_MISMATCH = 4'd9;
  localparam logic [3:0] DROP_SHORT = 4'd10;
  localparam logic [3:0] DROP_LONG = 4'd11;

  // control commands from the top
  localparam logic [1:0] CSR_WINDOW = 2'd1;
  localparam logic [1:0] CSR_ABORT = 2'd2;
  localparam logic [1:0] CSR_READ = 2'd3;

  // canonical NaN
  localparam logic [31:0] FP32_QNAN = 32'h7fc0_0000;

  function automatic int rows_per_beat(logic [2:0] format);
    case (format)
      FMT_BF16: return 2;
      FMT_E4M3: return 4;
      FMT_E5M2: return 4;
      default: return 1;
    endcase
  endfunction

endpackage
