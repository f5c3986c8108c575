module ifc_regs
  import ifc_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge_toggle,
  output logic [7:0]  response_status,
  output logic [31:0] response_data,
  output logic        core_ready,
  output logic        enable,
  output logic        restart,
  output logic        datapath_clock_enable,
  output logic [31:0] stream_id,
  output logic [8:0]  scale_schedule,
  output logic [3:0]  smoothing,
  output logic [3:0]  threshold_shift,
  output logic [2:0]  hysteresis,
  output logic        parity_enable,
  output logic        threshold_request,
  output logic        threshold_write,
  output logic [8:0]  threshold_bin,
  output logic [15:0] threshold_write_data,
  input  logic        threshold_done,
  input  logic [15:0] threshold_read_data,
  input  logic        framer_busy,
  input  logic        fft_busy,
  input  logic        detector_busy,
  input  logic        spans_busy,
  input  logic        packer_busy,
  input  logic        egress_busy,
  input  logic [15:0] frames_sent,
  input  logic [15:0] frames_dropped,
  input  logic [15:0] underrun_count,
  input  logic [15:0] overflow_count
);

  localparam logic [31:0] BLOCK_ID = 32'h4946_4301;
  localparam logic [6:0] THRESHOLD_PAGE = REG_THRESHOLD_BASE[15:9];

  // parity is added in the next revision
  assign parity_enable = 1'b0;

  // adoption after a core reset
  logic [2:0] ready_stages;
  logic       adopting;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready_stages <= '0;
    end else begin
      ready_stages <= {ready_stages[1:0], 1'b1};
    end
  end

  assign core_ready = ready_stages[2];
  assign adopting = !ready_stages[2];

  // access decode
  logic request_seen;
  logic request_open;
  logic access_start;
  logic threshold_address;
  logic register_access;
  logic threshold_start;
  logic threshold_finish;

  ifc_sync u_request_sync (
    .clk(clk),
    .async_in(request_toggle),
    .sync_out(request_seen)
  );

  assign request_open = request_seen != acknowledge_toggle;
  assign access_start = core_ready && request_open && !threshold_request;
  assign threshold_address = request_address[15:9] == THRESHOLD_PAGE;
  assign register_access = access_start && !threshold_address;
  assign threshold_start = access_start && threshold_address;
  assign threshold_finish = threshold_request && threshold_done;

  // register reads
  logic        any_busy;
  logic        draining;
  logic        register_known;
  logic [31:0] read_value;

  assign any_busy = framer_busy || fft_busy || detector_busy || spans_busy || packer_busy || egress_busy;
  assign draining = !enable && any_busy;

  always_comb begin
    register_known = 1'b1;
    read_value = '0;
    case (request_address)
      REG_ID: read_value = BLOCK_ID;
      REG_CONTROL: read_value[0] = enable;
      REG_STATUS: read_value[1:0] = {draining, datapath_clock_enable};
      REG_STREAM_ID: read_value = stream_id;
      REG_SCALE: read_value[8:0] = scale_schedule;
      REG_DETECT: read_value = {13'd0, hysteresis, 4'd0, threshold_shift, 4'd0, smoothing};
      REG_FRAMES: read_value[15:0] = frames_sent;
      REG_DROPS: read_value[15:0] = frames_dropped;
      REG_UNDERRUNS: read_value[15:0] = underrun_count;
      REG_OVERFLOWS: read_value[15:0] = overflow_count;
      default: register_known = 1'b0;
    endcase
  end

  // response and acknowledge
  // neither has a reset, because the toggle must survive a core reset. The status
  // changes only together with the toggle, so the node never samples it while it moves.
  logic [2:0] response_code;

  assign response_status = {5'd0, response_code};

  always_ff @(posedge clk) begin
    if (adopting) begin
      acknowledge_toggle <= request_seen;
      if (request_open) begin
        response_code <= RING_NOT_READY[2:0];
      end
    end else if (register_access) begin
      acknowledge_toggle <= !acknowledge_toggle;
      response_code <= register_known ? RING_DONE[2:0] : RING_ERROR[2:0];
      response_data <= read_value;
    end else if (threshold_finish) begin
      acknowledge_toggle <= !acknowledge_toggle;
      response_code <= RING_DONE[2:0];
      response_data <= {16'd0, threshold_read_data};
    end
  end

  // register writes
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
      stream_id <= '0;
      scale_schedule <= 9'h1ff;
      smoothing <= 4'd4;
      threshold_shift <= 4'd0;
      hysteresis <= 3'd1;
    end else if (register_access && request_write) begin
      case (request_address)
        REG_CONTROL: begin
          enable <= request_data[0];
        end
        REG_STREAM_ID: begin
          stream_id <= request_data;
        end
        REG_SCALE: begin
          scale_schedule <= request_data[8:0];
        end
        REG_DETECT: begin
          smoothing <= request_data[3:0];
          threshold_shift <= request_data[11:8];
          hysteresis <= request_data[18:16];
        end
        default: begin
        end
      endcase
    end
  end

  // threshold memory access
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      threshold_request <= 1'b0;
    end else if (threshold_start) begin
      threshold_request <= 1'b1;
    end else if (threshold_done) begin
      threshold_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (threshold_start) begin
      threshold_write <= request_write;
      threshold_bin <= request_address[8:0];
      threshold_write_data <= request_data[15:0];
    end
  end

  // enable sequencing
  // restart rises one cycle after enable, and the clock enable is registered from
  // enable in that same cycle, so the latch of every datapath clock gate is open
  // before the edge at which the units take the restart
  logic enable_previous;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable_previous <= 1'b0;
      restart <= 1'b0;
      // clocks run through a reset, so every gated register sees it
      datapath_clock_enable <= 1'b1;
    end else begin
      enable_previous <= enable;
      restart <= enable && !enable_previous;
      datapath_clock_enable <= enable || any_busy;
    end
  end

endmodule
