module ifc_fft
  import ifc_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        restart,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_data,
  input  logic [8:0]  in_scale,
  input  frame_info_t in_info,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [8:0]  out_bin,
  output logic [31:0] out_data,
  output frame_info_t out_info,
  output logic        out_overflow,
  output logic        busy
);

  // stage s takes stage_*[s], stage 9 gives stage_*[10]
  logic        stage_valid [2:10];
  logic [8:0]  stage_position [2:10];
  logic [31:0] stage_data [2:10];
  logic        stage_overflow [2:10];
  logic        stage_first [2:9];

  // stage 2p gives turn_*[p] to its twiddle multiplier
  logic        turn_valid [1:4];
  logic [8:0]  turn_position [1:4];
  logic [31:0] turn_data [1:4];
  logic        turn_overflow [1:4];

  // delay lines
  logic [31:0] delay_write_data [1:9];
  logic [31:0] delay_read_data [1:9];

  // input register
  // positions count valid samples and wrap at 512, and every frame is 512 contiguous samples, so each frame
  // starts at position 0 in every stage without a first flag
  logic        input_valid;
  logic [8:0]  input_position;
  logic [31:0] input_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_position <= '0;
    end else if (restart) begin
      input_valid <= 1'b0;
      input_position <= '0;
    end else begin
      input_valid <= in_valid;
      input_position <= input_position + 9'(input_valid);
    end
  end

  always_ff @(posedge clk) begin
    input_data <= in_data;
  end

  // scale bits, each taken when its frame reaches the stage
  logic [8:0] scale_1;
  logic [7:0] scale_2;
  logic [6:0] scale_3;
  logic [5:0] scale_4;
  logic [4:0] scale_5;
  logic [3:0] scale_6;
  logic [2:0] scale_7;
  logic [1:0] scale_8;
  logic       scale_9;

  for (genvar s = 2; s <= 9; s++) begin : g_first
    assign stage_first[s] = stage_valid[s] & (stage_position[s] == 9'd0);
  end

  // stage 1 takes its bits with in_first, a cycle before its first input, and uses them only from then on
  always_ff @(posedge clk) begin
    if (in_valid & in_first) begin
      scale_1 <= in_scale;
    end
    if (stage_first[2]) begin
      scale_2 <= scale_1[8:1];
    end
    if (stage_first[3]) begin
      scale_3 <= scale_2[7:1];
    end
    if (stage_first[4]) begin
      scale_4 <= scale_3[6:1];
    end
    if (stage_first[5]) begin
      scale_5 <= scale_4[5:1];
    end
    if (stage_first[6]) begin
      scale_6 <= scale_5[4:1];
    end
    if (stage_first[7]) begin
      scale_7 <= scale_6[3:1];
    end
    if (stage_first[8]) begin
      scale_8 <= scale_7[2:1];
    end
    if (stage_first[9]) begin
      scale_9 <= scale_8[1];
    end
  end

  // stages 1 to 3, delay lines in memory
  ifc_fft_butterfly #(.DELAY_BITS(8), .ROTATE(1'b0)) u_stage1 (
    .clk(clk),
    .reset_n(reset_n),
    .restart(restart),
    .scale(scale_1[0]),
    .in_valid(input_valid),
    .in_position(input_position),
    .in_data(input_data),
    .in_overflow(1'b0),
    .delay_write_data(delay_write_data[1]),
    .delay_read_data(delay_read_data[1]),
    .out_valid(stage_valid[2]),
    .out_position(stage_position[2]),
    .out_data(stage_data[2]),
    .out_overflow(stage_overflow[2])
  );

  logic [7:0]  d0_write_address;
  logic [31:0] d0_write_data;
  logic [7:0]  d0_read_address;
  logic [31:0] d0_read_data;

  ifc_fft_sram_delay #(.WORDS(256)) u_delay1 (
    .clk(clk),
    .reset_n(reset_n),
    .write_data(delay_write_data[1]),
    .read_data(delay_read_data[1]),
    .memory_write_address(d0_write_address),
    .memory_write_data(d0_write_data),
    .memory_read_address(d0_read_address),
    .memory_read_data(d0_read_data)
  );

  ifc_sram_2p #(.WORDS(256), .BITS(32)) u_d0 (
    .clk(clk),
    .a_enable(1'b1),
    .a_write(1'b1),
    .a_address(d0_write_address),
    .a_write_data(d0_write_data),
    .a_read_data(),
    .b_enable(1'b1),
    .b_write(1'b0),
    .b_address(d0_read_address),
    .b_write_data('0),
    .b_read_data(d0_read_data)
  );

  ifc_fft_butterfly #(.DELAY_BITS(7), .ROTATE(1'b1)) u_stage2 (
    .clk(clk),
    .reset_n(reset_n),
    .restart(restart),
    .scale(scale_2[0]),
    .in_valid(stage_valid[2]),
    .in_position(stage_position[2]),
    .in_data(stage_data[2]),
    .in_overflow(stage_overflow[2]),
    .delay_write_data(delay_write_data[2]),
    .delay_read_data(delay_read_data[2]),
    .out_valid(turn_valid[1]),
    .out_position(turn_position[1]),
    .out_data(turn_data[1]),
    .out_overflow(turn_overflow[1])
  );

  logic [7:0]  d1_write_address;
  logic [31:0] d1_write_data;
  logic [7:0]  d1_read_address;
  logic [31:0] d1_read_data;

  ifc_fft_sram_delay #(.WORDS(128)) u_delay2 (
    .clk(clk),
    .reset_n(reset_n),
    .write_data(delay_write_data[2]),
    .read_data(delay_read_data[2]),
    .memory_write_address(d1_write_address),
    .memory_write_data(d1_write_data),
    .memory_read_address(d1_read_address),
    .memory_read_data(d1_read_data)
  );

  ifc_sram_2p #(.WORDS(256), .BITS(32)) u_d1 (
    .clk(clk),
    .a_enable(1'b1),
    .a_write(1'b1),
    .a_address(d1_write_address),
    .a_write_data(d1_write_data),
    .a_read_data(),
    .b_enable(1'b1),
    .b_write(1'b0),
    .b_address(d1_read_address),
    .b_write_data('0),
    .b_read_data(d1_read_data)
  );

  ifc_fft_rotator #(.QUARTER_BITS(7)) u_rotator2 (
    .clk(clk),
    .reset_n(reset_n),
    .restart(restart),
    .in_valid(turn_valid[1]),
    .in_position(turn_position[1]),
    .in_data(turn_data[1]),
    .in_overflow(turn_overflow[1]),
    .out_valid(stage_valid[3]),
    .out_position(stage_position[3]),
    .out_data(stage_data[3]),
    .out_overflow(stage_overflow[3])
  );

  ifc_fft_butterfly #(.DELAY_BITS(6), .ROTATE(1'b0)) u_stage3 (
    .clk(clk),
    .reset_n(reset_n),
    .restart(restart),
    .scale(scale_3[0]),
    .in_valid(stage_valid[3]),
    .in_position(stage_position[3]),
    .in_data(stage_data[3]),
    .in_overflow(stage_overflow[3]),
    .delay_write_data(delay_write_data[3]),
    .delay_read_data(delay_read_data[3]),
    .out_valid(stage_valid[4]),
    .out_position(stage_position[4]),
    .out_data(stage_data[4]),
    .out_overflow(stage_overflow[4])
  );

  logic [7:0]  d2_write_address;
  logic [31:0] d2_write_data;
  logic [7:0]  d2_read_address;
  logic [31:0] d2_read_data;

  ifc_fft_sram_delay #(.WORDS(64)) u_delay3 (
    .clk(clk),
    .reset_n(reset_n),
    .write_data(delay_write_data[3]),
    .read_data(delay_read_data[3]),
    .memory_write_address(d2_write_address),
    .memory_write_data(d2_write_data),
    .memory_read_address(d2_read_address),
    .memory_read_data(d2_read_data)
  );

  ifc_sram_2p #(.WORDS(256), .BITS(32)) u_d2 (
    .clk(clk),
    .a_enable(1'b1),
    .a_write(1'b1),
    .a_address(d2_write_address),
    .a_write_data(d2_write_data),
    .a_read_data(),
    .b_enable(1'b1),
    .b_write(1'b0),
    .b_address(d2_read_address),
    .b_write_data('0),
    .b_read_data(d2_read_data)
  );

  // stages 4 to 9, delay lines in flip-flops, circular up to stage 6
  ifc_fft_butterfly #(.DELAY_BITS(5), .ROTATE(1'b1)) u_stage4 (
    .clk(clk),
    .reset_n(reset_n),
    .restart(restart),
    .scale(scale_4[0]),
    .in_valid(stage_valid[4]),
    .in_position(stage_position[4]),
    .in_data(stage_data[4]),
    .in_overflow(stage_overflow[4]),
    .delay_write_data(delay_write_data[4]),
    .delay_read_data(delay_read_data[4]),
    .out_valid(turn_valid[2]),
    .out_position(turn_position[2]),
    .out_data(turn_data[2]),
    .out_overflow(turn_overflow[2])
  );

  ifc_fft_word_delay #(.WORDS(32)) u_delay4 (
    .clk(clk),
    .reset_n(reset_n),
    .write_data(delay_write_data[4]),
    .read_data(delay_read_data[4])
  );

  ifc_fft_rotator #(.QUARTER_BITS(5)) u_rotator4 (
    .clk(clk),
    .reset_n(reset_n),
    .restart(restart),
    .in_valid(turn_valid[2]),
    .in_position(turn_position[2]),
    .in_data(turn_data[2]),
    .in_overflow(turn_overflow[2]),
    .out_valid(stage_valid[5]),
    .out_position(stage_position[5]),
    .out_data(stage_data[5]),
    .out_overflow(stage_overflow[5])
  );

  ifc_fft_butterfly #(.DELAY_BITS(4), .ROTATE(1'b0)) u_stage5 (
    .clk(clk),
    .reset_n(reset_n),
    .restart(restart),
    .scale(scale_5[0]),
    .in_valid(stage_valid[5]),
    .in_position(stage_position[5]),
    .in_data(stage_data[5]),
    .in_overflow(stage_overflow[5]),
    .delay_write_data(delay_write_data[5]),
    .delay_read_data(delay_read_data[5]),
    .out_valid(stage_valid[6]),
    .out_position(stage_position[6]),
    .out_data(stage_data[6]),
    .out_overflow(stage_overflow[6])
  );

  ifc_fft_word_delay #(.WORDS(16)) u_delay5 (
    .clk(clk),
    .reset_n(reset_n),
    .write_data(delay_write_data[5]),
    .read_data(delay_read_data[5])
  );

  ifc_fft_butterfly #(.DELAY_BITS(3), .ROTATE(1'b1)) u_stage6 (
    .clk(clk),
    .reset_n(reset_n),
    .restart(restart),
    .scale(scale_6[0]),
    .in_valid(stage_valid[6]),
    .in_position(stage_position[6]),
    .in_data(stage_data[6]),
    .in_overflow(stage_overflow[6]),
    .delay_write_data(delay_write_data[6]),
    .delay_read_data(delay_read_data[6]),
    .out_valid(turn_valid[3]),
    .out_position(turn_position[3]),
    .out_data(turn_data[3]),
    .out_overflow(turn_overflow[3])
  );

  ifc_fft_word_delay #(.WORDS(8)) u_delay6 (
    .clk(clk),
    .reset_n(reset_n),
    .write_data(delay_write_data[6]),
    .read_data(delay_read_data[6])
  );

  ifc_fft_rotator #(.QUARTER_BITS(3)) u_rotator6 (
    .clk(clk),
    .reset_n(reset_n),
    .restart(restart),
    .in_valid(turn_valid[3]),
    .in_position(turn_position[3]),
    .in_data(turn_data[3]),
    .in_overflow(turn_overflow[3]),
    .out_valid(stage_valid[7]),
    .out_position(stage_position[7]),
    .out_data(stage_data[7]),
    .out_overflow(stage_overflow[7])
  );

  ifc_fft_butterfly #(.DELAY_BITS(2), .ROTATE(1'b0)) u_stage7 (
    .clk(clk),
    .reset_n(reset_n),
    .restart(restart),
    .scale(scale_7[0]),
    .in_valid(stage_valid[7]),
    .in_position(stage_position[7]),
    .in_data(stage_data[7]),
    .in_overflow(stage_overflow[7]),
    .delay_write_data(delay_write_data[7]),
    .delay_read_data(delay_read_data[7]),
    .out_valid(stage_valid[8]),
    .out_position(stage_position[8]),
    .out_data(stage_data[8]),
    .out_overflow(stage_overflow[8])
  );

  ifc_fft_shift_delay #(.WORDS(4)) u_delay7 (
    .clk(clk),
    .write_data(delay_write_data[7]),
    .read_data(delay_read_data[7])
  );

  ifc_fft_butterfly #(.DELAY_BITS(1), .ROTATE(1'b1)) u_stage8 (
    .clk(clk),
    .reset_n(reset_n),
    .restart(restart),
    .scale(scale_8[0]),
    .in_valid(stage_valid[8]),
    .in_position(stage_position[8]),
    .in_data(stage_data[8]),
    .in_overflow(stage_overflow[8]),
    .delay_write_data(delay_write_data[8]),
    .delay_read_data(delay_read_data[8]),
    .out_valid(turn_valid[4]),
    .out_position(turn_position[4]),
    .out_data(turn_data[4]),
    .out_overflow(turn_overflow[4])
  );

  ifc_fft_shift_delay #(.WORDS(2)) u_delay8 (
    .clk(clk),
    .write_data(delay_write_data[8]),
    .read_data(delay_read_data[8])
  );

  ifc_fft_eighth_rotator u_rotator8 (
    .clk(clk),
    .reset_n(reset_n),
    .restart(restart),
    .in_valid(turn_valid[4]),
    .in_position(turn_position[4]),
    .in_data(turn_data[4]),
    .in_overflow(turn_overflow[4]),
    .out_valid(stage_valid[9]),
    .out_position(stage_position[9]),
    .out_data(stage_data[9]),
    .out_overflow(stage_overflow[9])
  );

  ifc_fft_butterfly #(.DELAY_BITS(0), .ROTATE(1'b0)) u_stage9 (
    .clk(clk),
    .reset_n(reset_n),
    .restart(restart),
    .scale(scale_9),
    .in_valid(stage_valid[9]),
    .in_position(stage_position[9]),
    .in_data(stage_data[9]),
    .in_overflow(stage_overflow[9]),
    .delay_write_data(delay_write_data[9]),
    .delay_read_data(delay_read_data[9]),
    .out_valid(stage_valid[10]),
    .out_position(stage_position[10]),
    .out_data(stage_data[10]),
    .out_overflow(stage_overflow[10])
  );

  ifc_fft_shift_delay #(.WORDS(1)) u_delay9 (
    .clk(clk),
    .write_data(delay_write_data[9]),
    .read_data(delay_read_data[9])
  );

  // outputs in bit-reversed order
  assign out_valid = stage_valid[10];
  assign out_first = stage_valid[10] & (stage_position[10] == 9'd0);
  assign out_last = stage_valid[10] & (stage_position[10] == 9'd511);
  assign out_data = stage_data[10];
  assign out_overflow = stage_overflow[10];

  for (genvar i = 0; i < 9; i++) begin : g_bin
    assign out_bin[i] = stage_position[10][8 - i];
  end

  // frame information, held from the frame's last input to its first output and then to its last
  // stage 9 delays by one word, so its first output is formed when its input reaches position 1
  frame_info_t pending_info;
  logic        output_start;

  assign output_start = stage_valid[9] & (stage_position[9] == 9'd1);

  always_ff @(posedge clk) begin
    if (in_valid & in_last) begin
      pending_info <= in_info;
    end
    if (output_start) begin
      out_info <= pending_info;
    end
  end

  // frames inside, at most two
  logic [1:0] frames_inside;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frames_inside <= '0;
    end else if (restart) begin
      frames_inside <= '0;
    end else begin
      frames_inside <= frames_inside + 2'(in_valid & in_first) - 2'(out_last);
    end
  end

  assign busy = |frames_inside;

endmodule
