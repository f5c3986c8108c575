package ifc_tb_pkg;

  import ifc_model_pkg::*;

  // ring status codes
  localparam logic [7:0] STATUS_IDLE = 8'h00;
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_BUSY = 8'h02;
  localparam logic [7:0] STATUS_NOT_READY = 8'h03;
  localparam logic [7:0] STATUS_ERROR = 8'h04;

  // register addresses
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_STREAM_ID = 16'h0003;
  localparam logic [15:0] ADDRESS_SCALE = 16'h0004;
  localparam logic [15:0] ADDRESS_DETECT = 16'h0005;
  localparam logic [15:0] ADDRESS_FRAMES = 16'h0006;
  localparam logic [15:0] ADDRESS_DROPS = 16'h0007;
  localparam logic [15:0] ADDRESS_UNDERRUNS = 16'h0008;
  localparam logic [15:0] ADDRESS_OVERFLOWS = 16'h0009;
  localparam logic [15:0] ADDRESS_THRESHOLD = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h49464301;
  localparam logic [8:0] SCALE_RESET = 9'h1ff;
  localparam logic [31:0] DETECT_RESET = 32'h00010004;
  localparam logic [31:0] DETECT_MASK = 32'h00070f0f;

  typedef enum int {
    WRITE_SCALE,
    WRITE_DETECT,
    WRITE_THRESHOLD,
    WRITE_ENABLE
  } write_kind_t;

  typedef enum int {
    EVENT_FRAMES,
    EVENT_DROPS,
    EVENT_UNDERRUNS,
    EVENT_OVERFLOWS
  } event_kind_t;

  function automatic bit valid_address(logic [15:0] address);
    return address <= ADDRESS_OVERFLOWS || (address >= ADDRESS_THRESHOLD && address < ADDRESS_THRESHOLD + 512);
  endfunction

  function automatic int bit_reverse9(int index);
    int result = 0;
    for (int i = 0; i < 9; i++) if (index[i]) result |= 1 << (8 - i);
    return result;
  endfunction

  // a write whose landing in the core lies between t_lo and t_hi
  class config_write;
    int id;
    write_kind_t kind;
    int bin;
    logic [31:0] value;
    int core_epoch;
    int run_epoch;
    realtime t_lo;
    realtime t_hi;

    function new(int id, write_kind_t kind, int bin, logic [31:0] value, int core_epoch, int run_epoch, realtime t_lo);
      this.id = id;
      this.kind = kind;
      this.bin = bin;
      this.value = value;
      this.core_epoch = core_epoch;
      this.run_epoch = run_epoch;
      this.t_lo = t_lo;
      this.t_hi = 0;
    endfunction
  endclass

  // a counter increment, known to lie between two times
  class counter_event;
    int core_epoch;
    event_kind_t kind;
    realtime earliest;
    realtime latest;
    bit certain;

    function new(int core_epoch, event_kind_t kind, realtime earliest, realtime latest, bit certain);
      this.core_epoch = core_epoch;
      this.kind = kind;
      this.earliest = earliest;
      this.latest = latest;
      this.certain = certain;
    endfunction
  endclass

  // one window read as the framer rules place it
  class frame_record;
    int seq;
    int core_epoch;
    int run_epoch;
    int window_serial;
    int window_index;
    int frame_number;
    longint timestamp;
    int underrun_count;
    bit underrun;
    bit skipped;
    bit undecided;
    bit started;
    bit cancelled;
    bit restart_met;
    longint read_cycle;
    realtime read_time;
    longint hop_cycle;
    longint hop_pace;
    logic [31:0] stream_id;
    bit complete;
    word_t window[512];

    function new();
      seq = 0;
      core_epoch = 0;
      run_epoch = 0;
      window_serial = 0;
      window_index = 0;
      frame_number = 0;
      timestamp = 0;
      underrun_count = 0;
      underrun = 0;
      skipped = 0;
      undecided = 0;
      started = 0;
      cancelled = 0;
      restart_met = 0;
      read_cycle = 0;
      read_time = 0;
      hop_cycle = 0;
      hop_pace = 0;
      stream_id = 0;
      complete = 0;
      foreach (window[i]) window[i] = '0;
    endfunction
  endclass

  // a packet as the sink received it, or a core reset marker
  class observed_packet;
    word_t words[$];
    longint first_cycle;
    longint last_cycle;
    realtime last_time;
    bit reset_marker;

    function new();
      first_cycle = 0;
      last_cycle = 0;
      last_time = 0;
      reset_marker = 0;
    endfunction
  endclass

  // a register read whose value was taken between t_lo and t_hi
  class counter_read;
    int core_epoch;
    logic [15:0] address;
    logic [31:0] value;
    realtime t_lo;
    realtime t_hi;

    function new(int core_epoch, logic [15:0] address, logic [31:0] value, realtime t_lo, realtime t_hi);
      this.core_epoch = core_epoch;
      this.address = address;
      this.value = value;
      this.t_lo = t_lo;
      this.t_hi = t_hi;
    endfunction
  endclass

  // one call on the model, kept so that a hypothesis can be rebuilt
  class journal_entry;
    int kind;
    int bin;
    logic [15:0] value;
    model_frame_t info;
    frame_record frame;
    logic [31:0] stream_id;

    function new(int kind);
      this.kind = kind;
      bin = 0;
      value = 0;
      info = '{default: '0};
      frame = null;
      stream_id = 0;
    endfunction
  endclass

  localparam int JOURNAL_RESET = 0;
  localparam int JOURNAL_RESTART = 1;
  localparam int JOURNAL_THRESHOLD = 2;
  localparam int JOURNAL_PROCESS = 3;

  // one reading of where the uncertain writes landed, with its own model
  class hypothesis;
    ifc_model model;
    journal_entry journal[$];
    bit applied[int];
    logic [8:0] scale;
    logic [31:0] detect;
    packet_t packets[$];
    bit overflow;

    function new();
      model = new();
      scale = SCALE_RESET;
      detect = DETECT_RESET;
      overflow = 0;
    endfunction

    task run_entry(journal_entry entry);
      packet_t discarded[$];
      case (entry.kind)
        JOURNAL_RESET: model.reset();
        JOURNAL_RESTART: model.restart();
        JOURNAL_THRESHOLD: model.set_threshold(entry.bin, entry.value);
        default: begin
          model.stream_id = entry.stream_id;
          model.process(entry.info, entry.frame.window, discarded);
        end
      endcase
    endtask

    task add_entry(journal_entry entry);
      journal.push_back(entry);
      run_entry(entry);
    endtask

    task copy(output hypothesis other);
      other = new();
      other.scale = scale;
      other.detect = detect;
      foreach (applied[id]) other.applied[id] = applied[id];
      foreach (journal[i]) other.add_entry(journal[i]);
    endtask
  endclass

  // one request to the ring host, served in order
  typedef enum int {
    HOST_ACCESS,
    HOST_WRITE,
    HOST_READ,
    HOST_READ_CHECK,
    HOST_FRAME,
    HOST_FRAME_AFTER_RESET,
    HOST_FRAME_ANSWER
  } host_operation_t;

  class host_request;
    host_operation_t operation;
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    bit resumed;
    realtime resumed_start;
    logic [7:0] bytes[$];
    logic [7:0] status;
    logic [31:0] read_data;
    realtime t_lo;
    realtime t_hi;
    bit crossed;
    int serial;
    bit done;

    function new(host_operation_t operation, bit write = 0, logic [15:0] address = 0, logic [31:0] data = 0);
      this.operation = operation;
      this.write = write;
      this.address = address;
      this.data = data;
      resumed = 0;
      resumed_start = 0;
      status = 0;
      read_data = 0;
      t_lo = 0;
      t_hi = 0;
      crossed = 0;
      serial = 0;
      done = 0;
    endfunction
  endclass

endpackage
