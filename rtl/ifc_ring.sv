module ifc_ring
  import ifc_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic [7:0]  response_status,
  input  logic [31:0] response_data,
  input  logic        core_ready
);

  // byte positions in a frame
  localparam logic [3:0] HOP_BYTE = 4'd0;
  localparam logic [3:0] COMMAND_BYTE = 4'd1;
  localparam logic [3:0] ADDRESS_HIGH_BYTE = 4'd2;
  localparam logic [3:0] ADDRESS_LOW_BYTE = 4'd3;
  localparam logic [3:0] DATA_FIRST_BYTE = 4'd4;
  localparam logic [3:0] DATA_LAST_BYTE = 4'd7;
  localparam logic [3:0] STATUS_BYTE = 4'd8;
  localparam logic [3:0] NO_BYTE = 4'd9;

  typedef enum logic [1:0] {
    ANSWER_NOT_READY,
    ANSWER_BUSY,
    ANSWER_RESULT,
    ANSWER_START
  } answer_t;

  // input stage
  logic [7:0] in_byte;
  logic       in_valid;
  logic [3:0] position;

  // position is NO_BYTE while the input stage is idle, so every step below that
  // names a position acts only on valid bytes
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      position <= NO_BYTE;
      ring_out_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      ring_out_valid <= in_valid;
      if (!ring_in_valid) begin
        position <= NO_BYTE;
      end else if (!in_valid) begin
        position <= HOP_BYTE;
      end else if (position != NO_BYTE) begin
        position <= position + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_byte <= ring_in_data;
  end

  // core side of the handshake
  logic acknowledge_seen;
  logic core_ready_seen;
  logic in_flight;

  ifc_sync u_acknowledge_sync (
    .clk(clk),
    .async_in(acknowledge_toggle),
    .sync_out(acknowledge_seen)
  );

  ifc_sync u_core_ready_sync (
    .clk(clk),
    .async_in(core_ready),
    .sync_out(core_ready_seen)
  );

  assign in_flight = request_toggle != acknowledge_seen;

  // held result
  logic        awaiting_response;
  logic        response_due;
  logic        capture;
  logic        result_held;
  logic        result_done;
  logic        result_error;
  logic [31:0] result_data;

  assign response_due = awaiting_response && !result_held;
  assign capture = response_due && !in_flight;

  // awaiting_response has no reset and result_held is held clear during a ring reset,
  // so a response that arrives during the reset is captured once it ends
  always_ff @(posedge clk) begin
    awaiting_response <= in_flight || response_due;
  end

  // a status other than done or error is held as not ready
  always_ff @(posedge clk) begin
    if (capture) begin
      result_done <= response_status == RING_DONE;
      result_error <= response_status == RING_ERROR;
      result_data <= response_data;
    end
  end

  // frame fields and the answer
  logic        addressed;
  logic        frame_write;
  logic [15:0] frame_address;
  logic [31:0] frame_data;
  logic        data_bytes;
  logic        frame_matches;
  answer_t     answer;

  assign data_bytes = position >= DATA_FIRST_BYTE && position <= DATA_LAST_BYTE;
  assign frame_matches = result_held && frame_write == request_write && {frame_address[15:8], in_byte} == request_address;

  always_ff @(posedge clk) begin
    if (position == HOP_BYTE) begin
      addressed <= in_byte == 8'd0;
    end

    if (position == COMMAND_BYTE) begin
      frame_write <= in_byte[7];
    end

    if (position == ADDRESS_HIGH_BYTE) begin
      frame_address[15:8] <= in_byte;
    end

    if (position == ADDRESS_LOW_BYTE) begin
      frame_address[7:0] <= in_byte;
      if (!core_ready_seen) begin
        answer <= ANSWER_NOT_READY;
      end else if (in_flight || response_due) begin
        answer <= ANSWER_BUSY;
      end else if (frame_matches) begin
        answer <= ANSWER_RESULT;
      end else begin
        answer <= ANSWER_START;
      end
    end

    if (data_bytes) begin
      frame_data <= {frame_data[23:0], in_byte};
    end
  end

  // action on the ninth byte
  logic status_turn;
  logic data_matches;
  logic release_result;
  logic start;
  logic toggle_pending;

  assign status_turn = addressed && position == STATUS_BYTE;
  assign data_matches = !frame_write || frame_data == request_data;
  assign release_result = status_turn && answer == ANSWER_RESULT && data_matches;
  assign start = status_turn && (answer == ANSWER_START || (answer == ANSWER_RESULT && !data_matches));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_held <= 1'b0;
      toggle_pending <= 1'b0;
    end else begin
      toggle_pending <= start;
      if (capture) begin
        result_held <= 1'b1;
      end else if (release_result || start) begin
        result_held <= 1'b0;
      end
    end
  end

  // the request is loaded one cycle before the toggle, so a ring reset that cuts
  // the start can never send a half-loaded request to the core
  always_ff @(posedge clk) begin
    if (start) begin
      request_write <= frame_write;
      request_address <= frame_address;
      request_data <= frame_data;
    end

    if (toggle_pending) begin
      request_toggle <= !request_toggle;
    end
  end

  // output stage
  logic       read_answered;
  logic [7:0] read_byte;
  logic [7:0] result_status;
  logic [7:0] status_byte;
  logic [7:0] out_byte;

  assign read_answered = addressed && answer == ANSWER_RESULT && !frame_write && (result_done || result_error);

  always_comb begin
    case (position[1:0])
      2'd0: read_byte = result_data[31:24];
      2'd1: read_byte = result_data[23:16];
      2'd2: read_byte = result_data[15:8];
      default: read_byte = result_data[7:0];
    endcase
  end

  always_comb begin
    if (result_done) begin
      result_status = RING_DONE;
    end else if (result_error) begin
      result_status = RING_ERROR;
    end else begin
      result_status = RING_NOT_READY;
    end
  end

  always_comb begin
    if (answer == ANSWER_NOT_READY) begin
      status_byte = RING_NOT_READY;
    end else if (answer == ANSWER_RESULT && data_matches) begin
      status_byte = result_status;
    end else begin
      status_byte = RING_BUSY;
    end
  end

  always_comb begin
    out_byte = in_byte;
    if (position == HOP_BYTE) begin
      out_byte = in_byte - 8'd1;
    end else if (read_answered && data_bytes) begin
      out_byte = read_byte;
    end else if (status_turn) begin
      out_byte = status_byte;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= out_byte;
  end

endmodule
