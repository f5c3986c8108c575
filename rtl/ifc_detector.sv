module ifc_detector
  import ifc_pkg::*;
(
  input  logic        clk,
  input  logic        clk_free,
  input  logic        reset_n,
  input  logic        restart,
  input  logic        bin_valid,
  input  logic        bin_first,
  input  logic        bin_last,
  input  logic [8:0]  bin_index,
  input  logic [31:0] bin_data,
  input  frame_info_t bin_info,
  output logic        map_ready,
  input  logic [7:0]  map_pair_index,
  output logic [1:0]  map_pair_bits,
  input  logic        threshold_request,
  input  logic        threshold_write,
  input  logic [8:0]  threshold_bin,
  input  logic [15:0] threshold_write_data,
  output logic        threshold_done,
  output logic [15:0] threshold_read_data,
  output logic        busy
);

  // threshold memory and ring access, on the free-running clock
  logic        access_in_flight;
  logic        access_open;
  logic        access_on_visit;
  logic        access_at_once;
  logic        access_start;
  logic        access_step_1;
  logic        access_step_2;
  logic        t_enable;
  logic        t_write;
  logic [8:0]  t_address;
  logic [15:0] t_read_data;

  // bin_valid comes from the transform's gated registers and the gates close only after every unit is idle, so
  // it is low whenever the datapath clock is stopped and an access is then carried out at once
  assign access_in_flight = access_step_1 | access_step_2 | threshold_done;
  assign access_open = threshold_request & ~access_in_flight;
  assign access_on_visit = access_open & bin_valid & (threshold_bin == bin_index);
  assign access_at_once = access_open & ~bin_valid;
  assign access_start = access_on_visit | access_at_once;

  always_ff @(posedge clk_free or negedge reset_n) begin
    if (!reset_n) begin
      t_enable <= 1'b0;
      t_write <= 1'b0;
      access_step_1 <= 1'b0;
      access_step_2 <= 1'b0;
      threshold_done <= 1'b0;
    end else begin
      t_enable <= bin_valid | access_at_once;
      t_write <= access_start & threshold_write;
      access_step_1 <= access_start;
      access_step_2 <= access_step_1;
      threshold_done <= access_step_2;
    end
  end

  always_ff @(posedge clk_free) begin
    t_address <= bin_valid ? bin_index : threshold_bin;
  end

  // the write data stays driven by the requester until threshold_done
  ifc_sram_1p #(
    .WORDS(POINTS),
    .BITS(16)
  ) u_thr (
    .clk(clk_free),
    .enable(t_enable),
    .write(t_write),
    .address(t_address),
    .write_data(threshold_write_data),
    .read_data(t_read_data)
  );

  assign threshold_read_data = t_read_data;

  // stage 1: magnitudes and frame settings
  logic        initialized;
  logic        valid_1;
  logic        last_1;
  logic [8:0]  index_1;
  logic [15:0] i_magnitude_1;
  logic [15:0] q_magnitude_1;
  logic [3:0]  smoothing_1;
  logic [3:0]  threshold_shift_1;
  logic [2:0]  hysteresis_1;
  logic        fresh_1;
  logic        underrun_1;
  logic        bypass_1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      initialized <= 1'b0;
      valid_1 <= 1'b0;
    end else if (restart) begin
      initialized <= 1'b0;
      valid_1 <= 1'b0;
    end else begin
      if (bin_valid & bin_last & ~bin_info.underrun) begin
        initialized <= 1'b1;
      end
      valid_1 <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_1 <= bin_last;
    index_1 <= bin_index;
    i_magnitude_1 <= bin_data[31] ? 16'(-bin_data[31:16]) : bin_data[31:16];
    q_magnitude_1 <= bin_data[15] ? 16'(-bin_data[15:0]) : bin_data[15:0];
    smoothing_1 <= bin_info.smoothing;
    threshold_shift_1 <= bin_info.threshold_shift;
    hysteresis_1 <= bin_info.hysteresis;
    fresh_1 <= ~initialized;
    underrun_1 <= bin_info.underrun;
    bypass_1 <= access_on_visit & threshold_write;
  end

  // state read
  logic [31:0] s_read_data;
  logic        s_write_enable;
  logic [8:0]  s_write_address;
  logic [31:0] s_write_data;

  ifc_sram_2p #(
    .WORDS(POINTS),
    .BITS(32)
  ) u_state (
    .clk(clk),
    .a_enable(s_write_enable),
    .a_write(s_write_enable),
    .a_address(s_write_address),
    .a_write_data(s_write_data),
    .a_read_data(),
    .b_enable(valid_1),
    .b_write(1'b0),
    .b_address(index_1),
    .b_write_data('0),
    .b_read_data(s_read_data)
  );

  // stage 2: byte products of the magnitudes
  // m = 256 h + l gives m^2 = 65536 h^2 + 512 h l + l^2, and as l^2 < 65536 the two squares share one word
  logic               valid_2;
  logic               last_2;
  logic [8:0]         index_2;
  logic [15:0]        i_cross_2;
  logic [15:0]        q_cross_2;
  logic [30:0]        i_squares_2;
  logic [30:0]        q_squares_2;
  logic [3:0]         smoothing_2;
  logic [3:0]         threshold_shift_2;
  logic [2:0]         hysteresis_2;
  logic               fresh_2;
  logic               underrun_2;
  logic               bypass_2;

  always_ff @(posedge clk) begin
    last_2 <= last_1;
    index_2 <= index_1;
    i_squares_2[30:16] <= i_magnitude_1[15:8] * i_magnitude_1[15:8];
    i_squares_2[15:0] <= i_magnitude_1[7:0] * i_magnitude_1[7:0];
    i_cross_2 <= i_magnitude_1[15:8] * i_magnitude_1[7:0];
    q_squares_2[30:16] <= q_magnitude_1[15:8] * q_magnitude_1[15:8];
    q_squares_2[15:0] <= q_magnitude_1[7:0] * q_magnitude_1[7:0];
    q_cross_2 <= q_magnitude_1[15:8] * q_magnitude_1[7:0];
    smoothing_2 <= smoothing_1;
    threshold_shift_2 <= threshold_shift_1;
    hysteresis_2 <= hysteresis_1;
    fresh_2 <= fresh_1;
    underrun_2 <= underrun_1;
    bypass_2 <= bypass_1;
  end

  // stage 3: squares
  logic [30:0]        i_square;
  logic [30:0]        q_square;
  logic               valid_3;
  logic               last_3;
  logic [8:0]         index_3;
  logic [30:0]        i_square_3;
  logic [30:0]        q_square_3;
  logic [3:0]         smoothing_3;
  logic [3:0]         threshold_shift_3;
  logic [2:0]         hysteresis_3;
  logic               fresh_3;
  logic               underrun_3;
  logic               bypass_3;

  assign i_square = i_squares_2 + {6'd0, i_cross_2, 9'd0};
  assign q_square = q_squares_2 + {6'd0, q_cross_2, 9'd0};

  always_ff @(posedge clk) begin
    last_3 <= last_2;
    index_3 <= index_2;
    i_square_3 <= i_square;
    q_square_3 <= q_square;
    smoothing_3 <= smoothing_2;
    threshold_shift_3 <= threshold_shift_2;
    hysteresis_3 <= hysteresis_2;
    fresh_3 <= fresh_2;
    underrun_3 <= underrun_2;
    bypass_3 <= bypass_2;
  end

  // stage 4: power sum, state and threshold from the memories
  logic        valid_4;
  logic        last_4;
  logic [8:0]  index_4;
  logic [31:0] power_sum_4;
  logic [31:0] state_4;
  logic [15:0] threshold_4;
  logic [3:0]  smoothing_4;
  logic [3:0]  threshold_shift_4;
  logic [2:0]  hysteresis_4;
  logic        fresh_4;
  logic        underrun_4;

  // an uninitialized bin starts from zero with no smoothing, so its new smoothed value is its power
  always_ff @(posedge clk) begin
    last_4 <= last_3;
    index_4 <= index_3;
    power_sum_4 <= {1'b0, i_square_3} + {1'b0, q_square_3};
    state_4 <= fresh_3 ? '0 : s_read_data;
    threshold_4 <= bypass_3 ? threshold_write_data : t_read_data;
    smoothing_4 <= fresh_3 ? '0 : smoothing_3;
    threshold_shift_4 <= threshold_shift_3;
    hysteresis_4 <= hysteresis_3;
    fresh_4 <= fresh_3;
    underrun_4 <= underrun_3;
  end

  // stage 5: difference to the smoothed power, on level
  logic [30:0]        power;
  logic               valid_5;
  logic               last_5;
  logic [8:0]         index_5;
  logic signed [31:0] difference_5;
  logic [30:0]        smoothed_5;
  logic               occupied_5;
  logic [30:0]        on_level_5;
  logic [3:0]         smoothing_5;
  logic [2:0]         hysteresis_5;
  logic               fresh_5;
  logic               underrun_5;

  assign power = power_sum_4[31] ? '1 : power_sum_4[30:0];

  always_ff @(posedge clk) begin
    last_5 <= last_4;
    index_5 <= index_4;
    difference_5 <= $signed({1'b0, power}) - $signed({1'b0, state_4[30:0]});
    smoothed_5 <= state_4[30:0];
    occupied_5 <= state_4[31];
    on_level_5 <= 31'(threshold_4) << threshold_shift_4;
    smoothing_5 <= smoothing_4;
    hysteresis_5 <= hysteresis_4;
    fresh_5 <= fresh_4;
    underrun_5 <= underrun_4;
  end

  // stage 6: smoothing, off level
  logic [30:0]        smoothed_next;
  logic               valid_6;
  logic               last_6;
  logic [8:0]         index_6;
  logic [30:0]        smoothed_6;
  logic               occupied_6;
  logic [30:0]        on_level_6;
  logic [30:0]        off_level_6;
  logic               fresh_6;
  logic               underrun_6;

  assign smoothed_next = smoothed_5 + 31'(difference_5 >>> smoothing_5);

  always_ff @(posedge clk) begin
    last_6 <= last_5;
    index_6 <= index_5;
    smoothed_6 <= smoothed_next;
    occupied_6 <= occupied_5;
    on_level_6 <= on_level_5;
    off_level_6 <= on_level_5 >> hysteresis_5;
    fresh_6 <= fresh_5;
    underrun_6 <= underrun_5;
  end

  // stage 7: decision, state write and map bit
  logic       occupied_next;
  logic       valid_7;
  logic       last_7;
  logic [8:0] index_7;
  logic       map_bit_7;

  assign occupied_next = ~fresh_6 & (occupied_6 ? (smoothed_6 >= off_level_6) : (smoothed_6 > on_level_6));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      s_write_enable <= 1'b0;
      map_ready <= 1'b0;
    end else if (restart) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      s_write_enable <= 1'b0;
      map_ready <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
      s_write_enable <= valid_6 & ~underrun_6;
      map_ready <= valid_7 & last_7;
    end
  end

  always_ff @(posedge clk) begin
    last_7 <= last_6;
    index_7 <= index_6;
    s_write_data <= {occupied_next, smoothed_6};
    map_bit_7 <= underrun_6 ? occupied_6 : occupied_next;
  end

  assign s_write_address = index_7;

  // bin maps
  // position p holds bin bitrev(p), the p-th bin of the frame. Bits are collected in visiting order and written
  // 16 at a time with the last bin of each group, and the last group goes straight into the completed map. Every
  // frame writes every group before its last bin and the extractor reads a map only after map_ready, so nothing
  // is cleared.
  logic [8:0]         position_7;
  logic               group_end;
  logic [14:0]        map_collecting;
  logic [POINTS-17:0] map_filling;
  logic [POINTS-1:0]  map_complete;
  logic [7:0]         reversed_pair;

  always_comb begin
    for (int b = 0; b < 9; b++) begin
      position_7[b] = index_7[8-b];
    end
  end

  assign group_end = valid_7 & (&position_7[3:0]);

  always_ff @(posedge clk) begin
    if (valid_7) begin
      map_collecting <= {map_bit_7, map_collecting[14:1]};
    end
    for (int g = 0; g < POINTS / 16 - 1; g++) begin
      if (group_end && position_7[8:4] == 5'(g)) begin
        map_filling[16*g +: 16] <= {map_bit_7, map_collecting};
      end
    end
    if (valid_7 & last_7) begin
      map_complete <= {map_bit_7, map_collecting, map_filling};
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      reversed_pair[b] = map_pair_index[7-b];
    end
  end

  assign map_pair_bits = {map_complete[{1'b1, reversed_pair}], map_complete[{1'b0, reversed_pair}]};

  assign busy = valid_1 | valid_2 | valid_3 | valid_4 | valid_5 | valid_6 | valid_7 | map_ready;

endmodule
