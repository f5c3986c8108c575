package ifc_pkg;

  // transform size
  localparam int LOG2_POINTS = 9;
  localparam int POINTS = 1 << LOG2_POINTS;
  localparam int HOP = POINTS / 2;

  // spans and packets
  localparam int MAX_SPANS = 16;
  localparam int MAP_WORDS = POINTS / 64;

  // frame information carried beside the transform
  typedef struct packed {
    logic [63:0] timestamp;
    logic [15:0] frame_number;
    logic [15:0] underrun_count;
    logic        underrun;
    logic        skipped;
    logic [3:0]  smoothing;
    logic [3:0]  threshold_shift;
    logic [2:0]  hysteresis;
    logic        parity_enable;
  } frame_info_t;

  // register addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_STREAM_ID = 16'h0003;
  localparam logic [15:0] REG_SCALE = 16'h0004;
  localparam logic [15:0] REG_DETECT = 16'h0005;
  localparam logic [15:0] REG_FRAMES = 16'h0006;
  localparam logic [15:0] REG_DROPS = 16'h0007;
  localparam logic [15:0] REG_UNDERRUNS = 16'h0008;
  localparam logic [15:0] REG_OVERFLOWS = 16'h0009;
  localparam logic [15:0] REG_THRESHOLD_BASE = 16'h1000;

  // ring status codes
  localparam logic [7:0] RING_IDLE = 8'h00;
  localparam logic [7:0] RING_DONE = 8'h01;
  localparam logic [7:0] RING_BUSY = 8'h02;
  localparam logic [7:0] RING_NOT_READY = 8'h03;
  localparam logic [7:0] RING_ERROR = 8'h04;

endpackage
