module ifc_framer
  import ifc_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        restart,
  input  logic        enable,
  input  logic [31:0] ddc_data,
  input  logic        ddc_valid,
  output logic        ddc_ready,
  input  logic [8:0]  scale_schedule,
  input  logic [3:0]  smoothing,
  input  logic [3:0]  threshold_shift,
  input  logic [2:0]  hysteresis,
  input  logic        parity_enable,
  output logic        window_valid,
  output logic        window_first,
  output logic        window_last,
  output logic [31:0] window_data,
  output logic [8:0]  window_scale,
  output frame_info_t window_info,
  output logic [15:0] underrun_count,
  output logic        busy
);

  localparam int COUNT_BITS = LOG2_POINTS + 1;

  // values of ahead at which a window has the first 64 samples of its hop
  localparam int START_SAMPLES = 64;
  localparam logic [COUNT_BITS-1:0] START_AHEAD = COUNT_BITS'(HOP + START_SAMPLES - 1);
  localparam logic [COUNT_BITS-1:0] NEXT_AHEAD = COUNT_BITS'(POINTS + START_SAMPLES - 1);

  // a window whose read would start more than 250 cycles after its trigger is skipped
  localparam int SKIP_LIMIT = 250;
  localparam logic [LOG2_POINTS-1:0] SKIP_STEP = LOG2_POINTS'(POINTS - 1 - SKIP_LIMIT);

  // samples accepted before the previous cycle, in 16-bit parts that take each carry a cycle later
  logic [3:0][15:0] sample_count;
  logic [2:0]       count_carry;

  // window read state
  logic                   armed;
  logic                   ready;
  logic                   read_active;
  logic [LOG2_POINTS-1:0] read_step;
  logic                   final_step;
  logic [COUNT_BITS-1:0]  ahead;
  logic [COUNT_BITS-1:0]  room;
  logic                   next_seen;
  logic                   next_skip;
  logic                   frame_underrun;
  logic                   skip_pending;
  logic [15:0]            frame_number;
  logic [15:0]            underrun_total;

  // frame-shaping configuration of the window being read
  logic [3:0] frame_smoothing;
  logic [3:0] frame_threshold_shift;
  logic [2:0] frame_hysteresis;
  logic       frame_parity_enable;

  // history writes and window reads
  logic                   write_enable;
  logic [LOG2_POINTS-1:0] write_address;
  logic [31:0]            write_data;
  logic                   read_enable;
  logic [LOG2_POINTS-1:0] read_address;
  logic [31:0]            history_data;

  // read pipeline
  logic step1_valid;
  logic step1_first;
  logic step1_last;
  logic step1_present;
  logic step2_valid;
  logic step2_first;
  logic step2_last;
  logic step2_present;
  logic step3_present;

  // frame information of the last window read
  logic [3:0][15:0] info_timestamp;
  logic             info_borrow;
  logic [15:0] info_frame_number;
  logic [15:0] info_underrun_count;
  logic        info_underrun;
  logic        info_skipped;
  logic [3:0]  info_smoothing;
  logic [3:0]  info_threshold_shift;
  logic [2:0]  info_hysteresis;
  logic        info_parity_enable;

  logic accept;
  assign accept = ddc_valid & ready;

  // read events
  // ahead counts the samples written beyond the window's first sample, and room those that may still be
  // accepted. both follow the history writes, so that the ddc port reaches no adder, and write_enable
  // completes them. the sample of read_step was accepted in an earlier cycle exactly when read_step is
  // below ahead plus write_enable.
  logic first_step;
  logic last_step;
  logic sample_present;
  logic start_trigger;
  logic next_trigger;
  logic chain_next;
  logic skip_next;

  assign first_step = read_active && read_step == '0;
  assign last_step = final_step;
  assign sample_present = COUNT_BITS'(read_step) < ahead || (write_enable && COUNT_BITS'(read_step) == ahead);
  assign start_trigger = !read_active && accept && enable && ahead == START_AHEAD - COUNT_BITS'(write_enable);
  assign next_trigger = read_active && accept && ahead == NEXT_AHEAD - COUNT_BITS'(write_enable);
  assign chain_next = last_step && (next_seen || next_trigger) && !next_skip && enable;
  assign skip_next = last_step && next_skip;

  // ahead and room of the next cycle, before this cycle's sample
  logic [COUNT_BITS-1:0] ahead_base;
  logic [COUNT_BITS-1:0] room_base;
  logic                  room_left;

  always_comb begin
    ahead_base = ahead + COUNT_BITS'(write_enable);
    room_base = room - COUNT_BITS'(write_enable);
    if (read_active && read_step < LOG2_POINTS'(HOP)) begin
      room_base = room_base + 1'b1;
    end
    if (last_step) begin
      ahead_base = ahead_base - COUNT_BITS'(next_skip ? POINTS : HOP);
    end
    if (skip_next) begin
      room_base = room_base + COUNT_BITS'(HOP);
    end
    room_left = accept ? room_base > COUNT_BITS'(1) : room_base != '0;
  end

  // control
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      armed <= 1'b0;
      ready <= 1'b0;
      read_active <= 1'b0;
      read_step <= '0;
      final_step <= 1'b0;
      ahead <= '0;
      room <= COUNT_BITS'(POINTS);
      next_seen <= 1'b0;
      next_skip <= 1'b0;
      frame_underrun <= 1'b0;
      skip_pending <= 1'b0;
      frame_number <= '0;
    end else if (restart) begin
      armed <= 1'b1;
      ready <= enable;
      read_active <= 1'b0;
      read_step <= '0;
      final_step <= 1'b0;
      ahead <= '0;
      room <= COUNT_BITS'(POINTS);
      next_seen <= 1'b0;
      next_skip <= 1'b0;
      frame_underrun <= 1'b0;
      skip_pending <= 1'b0;
      frame_number <= '0;
    end else begin
      armed <= armed && enable;
      ready <= armed && enable && room_left;
      read_active <= start_trigger || (read_active && !last_step) || chain_next;
      if (read_active) begin
        read_step <= read_step + 1'b1;
      end
      final_step <= read_active && read_step == LOG2_POINTS'(POINTS - 2);
      ahead <= ahead_base;
      room <= room_base;

      if (last_step) begin
        next_seen <= 1'b0;
        next_skip <= 1'b0;
      end else if (next_trigger) begin
        next_seen <= 1'b1;
        next_skip <= read_step <= SKIP_STEP;
      end

      if (first_step) begin
        frame_underrun <= 1'b0;
      end else if (read_active && !sample_present) begin
        frame_underrun <= 1'b1;
      end
      if (last_step) begin
        skip_pending <= next_skip;
        frame_number <= frame_number + 1'b1;
      end
    end
  end

  // sample counter
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_count <= '0;
      count_carry <= '0;
    end else begin
      if (write_enable) begin
        sample_count[0] <= sample_count[0] + 1'b1;
      end
      count_carry[0] <= write_enable && sample_count[0] == 16'hffff;
      for (int part = 1; part < 4; part++) begin
        if (count_carry[part-1]) begin
          sample_count[part] <= sample_count[part] + 1'b1;
        end
      end
      count_carry[1] <= count_carry[0] && sample_count[1] == 16'hffff;
      count_carry[2] <= count_carry[1] && sample_count[2] == 16'hffff;
    end
  end

  // underrun frames and skipped windows, counted a cycle after the last step
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      underrun_total <= '0;
    end else if (step1_last && !restart) begin
      underrun_total <= underrun_total + 16'(frame_underrun) + 16'(skip_pending);
    end
  end

  // configuration copied when the read starts
  always_ff @(posedge clk) begin
    if (first_step) begin
      window_scale <= scale_schedule;
      frame_smoothing <= smoothing;
      frame_threshold_shift <= threshold_shift;
      frame_hysteresis <= hysteresis;
      frame_parity_enable <= parity_enable;
    end
  end

  // timestamp of the window being read
  // sample_count minus ahead holds during the read, so it is worked out a part a cycle from step 3 on, when
  // each part has its carries and the previous window's information has gone to the transform
  always_ff @(posedge clk) begin
    if (read_active && read_step == LOG2_POINTS'(3)) begin
      {info_borrow, info_timestamp[0]} <= {1'b0, sample_count[0]} - 17'(ahead);
    end
    for (int part = 1; part < 4; part++) begin
      if (read_active && read_step == LOG2_POINTS'(3 + part)) begin
        {info_borrow, info_timestamp[part]} <= {1'b0, sample_count[part]} - 17'(info_borrow);
      end
    end
  end

  // frame information, complete at the last step
  always_ff @(posedge clk) begin
    if (last_step) begin
      info_frame_number <= frame_number;
      info_skipped <= skip_pending;
      info_smoothing <= frame_smoothing;
      info_threshold_shift <= frame_threshold_shift;
      info_hysteresis <= frame_hysteresis;
      info_parity_enable <= frame_parity_enable;
    end
    if (step1_last) begin
      info_underrun <= frame_underrun;
      info_underrun_count <= underrun_total + 16'(frame_underrun);
    end
  end

  assign window_info = '{
    timestamp: info_timestamp,
    frame_number: info_frame_number,
    underrun_count: info_underrun_count,
    underrun: info_underrun,
    skipped: info_skipped,
    smoothing: info_smoothing,
    threshold_shift: info_threshold_shift,
    hysteresis: info_hysteresis,
    parity_enable: info_parity_enable
  };

  // history writes, one cycle after the sample is accepted
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= accept;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= sample_count[0][LOG2_POINTS-1:0] + LOG2_POINTS'(write_enable);
    write_data <= ddc_data;
  end

  // window reads
  // a sample that is not yet in the history is not read, which also keeps a read and a write of one
  // address out of the same cycle
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= read_active && sample_present && !restart;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= sample_count[0][LOG2_POINTS-1:0] - ahead[LOG2_POINTS-1:0] + read_step;
  end

  ifc_sram_2p #(
    .WORDS(POINTS),
    .BITS(32)
  ) u_hist (
    .clk(clk),
    .a_enable(write_enable),
    .a_write(1'b1),
    .a_address(write_address),
    .a_write_data(write_data),
    .a_read_data(),
    .b_enable(read_enable),
    .b_write(1'b0),
    .b_address(read_address),
    .b_write_data('0),
    .b_read_data(history_data)
  );

  // read pipeline to the transform
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step1_valid <= 1'b0;
      step1_first <= 1'b0;
      step1_last <= 1'b0;
      step1_present <= 1'b0;
      step2_valid <= 1'b0;
      step2_first <= 1'b0;
      step2_last <= 1'b0;
      step2_present <= 1'b0;
      window_valid <= 1'b0;
      window_first <= 1'b0;
      window_last <= 1'b0;
      step3_present <= 1'b0;
    end else if (restart) begin
      step1_valid <= 1'b0;
      step1_first <= 1'b0;
      step1_last <= 1'b0;
      step1_present <= 1'b0;
      step2_valid <= 1'b0;
      step2_first <= 1'b0;
      step2_last <= 1'b0;
      step2_present <= 1'b0;
      window_valid <= 1'b0;
      window_first <= 1'b0;
      window_last <= 1'b0;
      step3_present <= 1'b0;
    end else begin
      step1_valid <= read_active;
      step1_first <= first_step;
      step1_last <= last_step;
      step1_present <= read_active && sample_present;
      step2_valid <= step1_valid;
      step2_first <= step1_first;
      step2_last <= step1_last;
      step2_present <= step1_present;
      window_valid <= step2_valid;
      window_first <= step2_first;
      window_last <= step2_last;
      step3_present <= step2_present;
    end
  end

  // a sample missing from an underrun window enters the transform as zero
  assign window_data = step3_present ? history_data : '0;

  assign ddc_ready = ready;
  assign underrun_count = underrun_total;
  assign busy = armed || ready || read_active || write_enable || step1_valid || step2_valid || window_valid;

endmodule
