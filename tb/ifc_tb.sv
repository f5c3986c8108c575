`timescale 1ns / 1ps

module ifc_tb;

  import ifc_model_pkg::*;
  import ifc_tb_pkg::*;

  // block ports
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         clk_ring = 1'b0;
  logic         rst_ring_n = 1'b1;
  logic [31:0]  ddc_data = '0;
  logic         ddc_valid = 1'b0;
  logic         ddc_ready;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [5:0]   scan_in = '0;
  logic [5:0]   scan_out;
  logic [63:0]  egress_tdata;
  logic [7:0]   egress_tkeep;
  logic         egress_tlast;
  logic         egress_tvalid;
  logic         egress_tready = 1'b1;
  logic [143:0] agg_in = '0;
  logic [143:0] agg_out;

  ifc dut (.*);

  // run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 8.138;
  real ring_period = 40.0;
  real ring_phase = 0.0;
  real ring_stretch = 0.0;
  realtime run_limit = 2.5ms;

  // a threshold visit lies at most this many cycles after its earliest time, where no packet bounds it
  int visit_margin = 400;

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0t ns: %s", $realtime, message);
    $error("%s", message);
    // a simulator that goes on after $error stops here, before the log fills
    if (error_count >= 20) $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0t ns] %s", $realtime, message);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    ring_phase = ((phase_seed * 7919) % 4000) / 100.0;
    #(ring_phase);
    forever begin
      #(ring_period / 2.0);
      clk_ring = 1'b1;
      #(ring_period / 2.0 + ring_stretch);
      ring_stretch = 0.0;
      clk_ring = 1'b0;
    end
  end

  longint cyc = 0;
  realtime last_ring_edge = 0;

  always @(posedge clk_core) cyc <= cyc + 1;
  always @(posedge clk_ring) last_ring_edge = $realtime;

  // watchdog
  initial begin
    void'($value$plusargs("test=%s", test_name));
    #(run_limit);
    fail($sformatf("watchdog: run %s did not finish within %0t ns", test_name, run_limit));
    $finish;
  end

  // test inputs with no function here
  always @(posedge clk_core) scan_in <= 6'($urandom);

  // aggregation bus, exactly two core cycles
  logic [143:0] agg_seen_1 = '0;
  logic [143:0] agg_seen_2 = '0;
  int agg_samples = 0;
  longint agg_checked = 0;

  always @(posedge clk_core) begin
    if (agg_samples >= 2) begin
      if (agg_out !== agg_seen_2)
        fail($sformatf("agg_out is %h, expected agg_in of two cycles before, %h", agg_out, agg_seen_2));
      agg_checked++;
    end
    agg_seen_2 = agg_seen_1;
    agg_seen_1 = agg_in;
    if (agg_samples < 2) agg_samples++;
    agg_in <= {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
  end

  // reset bookkeeping
  int core_epoch = 0;
  bit core_reset_seen = 0;
  bit ring_reset_seen = 0;
  bit ring_reset_asserted = 0;
  int core_edges_released = 0;
  int ring_edges_released = 0;

  // outputs are judged from four edges after the power-up reset ends: from a random start the synchronized
  // reset may already be low, so flops on a closed clock gate see no reset edge until their clock runs
  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) core_edges_released = 0;
    else if (core_edges_released < 4) core_edges_released++;
    if (core_edges_released == 4 && core_reset_start.size() > 0) core_reset_seen <= 1'b1;
  end

  always @(posedge clk_ring) begin
    if (rst_ring_n !== 1'b1) ring_edges_released = 0;
    else if (ring_edges_released < 4) ring_edges_released++;
    if (ring_edges_released == 4 && ring_reset_asserted) ring_reset_seen <= 1'b1;
  end
  realtime core_reset_start[$];
  realtime core_reset_end[$];
  int ring_release_edges = 0;

  // egress state that a core reset clears
  int context_count = 0;
  int data_count = 0;
  int drops_total = 0;
  bit drop_flag_pending = 0;

  // block enable as the host knows it: 0 off, 1 on, 2 changing
  int enable_state = 0;
  realtime disable_certain_time = 0;

  // ddc_ready is high in a cycle only if the block was enabled in the cycle before, which a read also needs to
  // start in that cycle. While a disable is in flight, enabled_until is the last such cycle seen and
  // disabled_from a cycle by which the disable has surely landed.
  bit disable_in_flight = 0;
  longint enabled_until = -1;
  longint disabled_from = -1;

  function automatic bit block_disabled();
    return (enable_state == 0 && $realtime > disable_certain_time) ||
           (disable_in_flight && disabled_from >= 0 && cyc >= disabled_from);
  endfunction

  function automatic bit core_reset_active(realtime t_start, realtime t_end);
    // a core reset, its synchronizer, the core's adoption cycles and the ring's view of it
    realtime tail = 6 * core_period + 3 * ring_period;
    foreach (core_reset_start[i]) begin
      realtime stop = (i < core_reset_end.size()) ? core_reset_end[i] + tail : $realtime + tail;
      if (core_reset_start[i] <= t_end && stop >= t_start) return 1;
    end
    return 0;
  endfunction

  function automatic bit core_reset_certain(realtime t);
    // the ring has surely seen the core in reset
    foreach (core_reset_start[i]) begin
      realtime stop = (i < core_reset_end.size()) ? core_reset_end[i] : $realtime + 1.0s;
      if (t >= core_reset_start[i] + 4 * ring_period && t <= stop) return 1;
    end
    return 0;
  endfunction

  // signal tables, 512 samples each, repeated by relative sample index
  word_t table_data[$];
  int table_count = 0;
  int hop_regime[$];
  int noise_amplitude = 0;
  int noise_seed = 1;

  function automatic word_t pack_sample(int re, int im);
    if (re > 32767) re = 32767;
    if (re < -32768) re = -32768;
    if (im > 32767) im = 32767;
    if (im < -32768) im = -32768;
    return {16'(re), 16'(im)};
  endfunction

  function automatic int add_table(word_t samples[512]);
    foreach (samples[i]) table_data.push_back(samples[i]);
    table_count++;
    return table_count - 1;
  endfunction

  function automatic int make_zero_table();
    word_t samples[512];
    foreach (samples[i]) samples[i] = '0;
    return add_table(samples);
  endfunction

  // flat spectrum: every bin near amplitude / sqrt(512) after the scaled transform
  function automatic int make_chirp_table(real amplitude);
    word_t samples[512];
    for (int n = 0; n < 512; n++) begin
      real phase = 3.14159265358979323846 * ((n * n) % 1024) / 512.0;
      samples[n] = pack_sample($rtoi($floor(amplitude * $cos(phase) + 0.5)), $rtoi($floor(amplitude * $sin(phase) + 0.5)));
    end
    return add_table(samples);
  endfunction

  // bin-centred tones: bin k of the scaled transform holds about amplitude[k]
  function automatic int make_tone_table(real amplitude[512]);
    real cosine[512];
    real sine[512];
    real best_re[512];
    real best_im[512];
    real best_peak = 1.0e30;
    word_t samples[512];
    for (int e = 0; e < 512; e++) begin
      cosine[e] = $cos(2.0 * 3.14159265358979323846 * e / 512.0);
      sine[e] = $sin(2.0 * 3.14159265358979323846 * e / 512.0);
    end
    // several phase sets, keeping the lowest peak
    for (int attempt = 0; attempt < 4; attempt++) begin
      real re[512];
      real im[512];
      real peak = 0.0;
      int phase[512];
      foreach (phase[k]) phase[k] = $urandom_range(0, 511);
      foreach (re[n]) begin
        re[n] = 0.0;
        im[n] = 0.0;
      end
      for (int k = 0; k < 512; k++) begin
        if (amplitude[k] == 0.0) continue;
        for (int n = 0; n < 512; n++) begin
          int e = (k * n + phase[k]) % 512;
          re[n] += amplitude[k] * cosine[e];
          im[n] += amplitude[k] * sine[e];
        end
      end
      foreach (re[n]) begin
        if (re[n] > peak) peak = re[n];
        if (-re[n] > peak) peak = -re[n];
        if (im[n] > peak) peak = im[n];
        if (-im[n] > peak) peak = -im[n];
      end
      if (peak < best_peak) begin
        best_peak = peak;
        best_re = re;
        best_im = im;
      end
    end
    begin
      real gain = (best_peak > 32000.0) ? 32000.0 / best_peak : 1.0;
      foreach (samples[n])
        samples[n] = pack_sample($rtoi($floor(best_re[n] * gain + 0.5)), $rtoi($floor(best_im[n] * gain + 0.5)));
    end
    return add_table(samples);
  endfunction

  // random runs of occupied bins, with ties between gap lengths
  function automatic int make_random_map_table(int max_runs);
    real amplitude[512];
    int runs = $urandom_range(1, max_runs);
    int bin = $urandom_range(0, 40);
    foreach (amplitude[k]) amplitude[k] = 0.0;
    for (int r = 0; r < runs && bin < 512; r++) begin
      int length = ($urandom_range(0, 3) == 0) ? $urandom_range(8, 40) : $urandom_range(1, 9);
      real level;
      case ($urandom_range(0, 9))
        0: level = 2600.0;
        1: level = 5200.0;
        2: level = 9000.0;
        default: level = $urandom_range(620, 1800);
      endcase
      for (int k = bin; k < bin + length && k < 512; k++) amplitude[k] = level;
      bin += length + (($urandom_range(0, 1) == 0) ? 3 : $urandom_range(1, 12));
    end
    return make_tone_table(amplitude);
  endfunction

  // the saturation case of a rotated full-scale corner
  function automatic int make_corner_table();
    word_t samples[512];
    foreach (samples[i]) samples[i] = '0;
    samples[64] = pack_sample(32767, 32767);
    samples[192] = pack_sample(-32767, 32767);
    samples[320] = pack_sample(-32767, -32767);
    samples[448] = pack_sample(32767, -32767);
    return add_table(samples);
  endfunction

  // bin-centred tone of amplitude a, whose bin leaves the transform at (0, -2a) when stages 1 to 8 halve
  function automatic int make_negative_tone_table(int bin, real amplitude);
    word_t samples[512];
    for (int n = 0; n < 512; n++) begin
      real phase = 2.0 * 3.14159265358979323846 * ((bin * n) % 512) / 512.0;
      samples[n] = pack_sample($rtoi($floor(amplitude * $sin(phase) + 0.5)), $rtoi($floor(-amplitude * $cos(phase) + 0.5)));
    end
    return add_table(samples);
  endfunction

  // samples from the next hop on come from this table, and the first window made of it alone is returned
  function automatic int switch_signal(int regime);
    int hop = int'((sample_count - s0) >> 8) + 1;
    while (hop_regime.size() > hop) void'(hop_regime.pop_back());
    while (hop_regime.size() < hop) hop_regime.push_back(hop_regime[hop_regime.size() - 1]);
    hop_regime.push_back(regime);
    return hop;
  endfunction

  function automatic word_t sample_value(longint index);
    int hop;
    int regime;
    int offset;
    word_t value;
    hop = int'(index >> 8);
    if (hop < hop_regime.size()) regime = hop_regime[hop];
    else regime = hop_regime[hop_regime.size() - 1];
    offset = regime * 512 + int'(index & 511);
    value = table_data[offset];
    if (noise_amplitude > 0) begin
      int unsigned hash;
      int span;
      hash = int'(index) * 32'h9e3779b1 ^ noise_seed * 32'h85ebca6b;
      span = 2 * noise_amplitude + 1;
      hash = hash ^ (hash >> 15);
      hash = hash * 32'h2c1b3c6d;
      hash = hash ^ (hash >> 12);
      value = pack_sample($signed(value[31:16]) + int'(hash % span) - noise_amplitude,
                         $signed(value[15:0]) + int'((hash >> 16) % span) - noise_amplitude);
    end
    return value;
  endfunction

  // DDC source
  int ddc_backlog = 0;
  int ddc_backlog_limit = 4;
  longint ddc_pause_until = 0;
  int ddc_jitter = 0;
  bit ddc_pause_at_hop = 0;
  int ddc_pause_at_hop_cycles = 300;
  int ddc_pause_at_hop_offset = 0;
  bit ddc_produce = 1;

  // framer as the specification places windows
  longint sample_count = 0;
  longint accept_cycle[4096] = '{default: 0};
  word_t accept_value[4096] = '{default: '0};
  bit epoch_pending = 0;
  bit epoch_active = 0;
  longint s0 = 0;
  int next_window = 0;
  longint previous_read_end = -1000000;
  int epoch_frames = 0;
  bit skipped_since_frame = 0;
  int frame_seq = 0;
  int run_epoch = 0;
  int window_serial_base = 0;
  int skip_serials[$];
  int underrun_frames_done = 0;
  frame_record reads[$];
  frame_record frames[$];
  logic [31:0] stream_id_value = '0;
  int ready_wait = 0;
  int skipped_windows_total = 0;
  counter_event events[$];

  function automatic longint oldest_needed();
    if (reads.size() > 0 && reads[0].read_cycle <= cyc) begin
      longint read = cyc - reads[0].read_cycle;
      return reads[0].timestamp + ((read < 256) ? read : 256);
    end
    if (reads.size() > 0) return reads[0].timestamp;
    return s0 + 256 * longint'(next_window);
  endfunction

  function automatic void count_underrun(frame_record frame);
    if (frame.underrun) begin
      counter_event e = new(frame.core_epoch, EVENT_UNDERRUNS, frame.read_time, frame.read_time + 1.0s, 1);
      underrun_frames_done++;
      events.push_back(e);
    end
  endfunction

  function automatic void finish_read(frame_record frame);
    int skips_before = 0;
    for (int j = 0; j < 512; j++) begin
      longint count = frame.timestamp + j;
      if (count < sample_count && accept_cycle[count % 4096] < frame.read_cycle + j) begin
        frame.window[j] = accept_value[count % 4096];
      end else begin
        frame.window[j] = '0;
        frame.underrun = 1;
      end
    end
    foreach (skip_serials[i]) if (skip_serials[i] < frame.window_serial) skips_before++;
    frame.underrun_count = (skips_before + underrun_frames_done + frame.underrun) & 16'hffff;
    frame.complete = 1;
    // a read that a disable may have stopped is counted once its frame shows up
    if (!frame.undecided) count_underrun(frame);
  endfunction

  // the history surely has room for the next sample, with a margin for the cycle in which ddc_ready was set.
  // A read that may not have started still needs its whole window.
  function automatic bit surely_room();
    longint oldest;
    if (!epoch_active) return 1;
    oldest = oldest_needed();
    foreach (reads[i]) if (reads[i].undecided && reads[i].timestamp < oldest) oldest = reads[i].timestamp;
    return sample_count + 8 < oldest + 512;
  endfunction

  // reads that were due to start after a disable was written
  function automatic void disable_begin();
    disable_in_flight = 1;
    enabled_until = -1;
    disabled_from = -1;
    foreach (reads[i]) if (reads[i].read_cycle > cyc) reads[i].undecided = 1;
  endfunction

  // a read is started once ddc_ready shows the block enabled in the cycle before it, and never once the disable
  // has surely landed by its first cycle
  function automatic void settle_reads();
    for (int i = reads.size() - 1; i >= 0; i--) begin
      frame_record frame = reads[i];
      if (!frame.undecided) continue;
      if (frame.read_cycle <= enabled_until) begin
        frame.undecided = 0;
        frame.started = 1;
      end else if (disabled_from >= 0 && frame.read_cycle >= disabled_from) begin
        frame.undecided = 0;
        frame.cancelled = 1;
        frame.complete = 1;
        reads.delete(i);
      end
    end
  endfunction

  function automatic void framer_core_reset();
    sample_count = 0;
    epoch_pending = 0;
    epoch_active = 0;
    reads.delete();
    skip_serials.delete();
    underrun_frames_done = 0;
    window_serial_base = 0;
    next_window = 0;
    disable_in_flight = 0;
  endfunction

  function automatic void framer_restart();
    // a frame still in flight may be lost to the restart, though only as a whole
    foreach (frames[i]) if (frames[i].core_epoch == core_epoch && frames[i].run_epoch == run_epoch) frames[i].restart_met = 1;
    epoch_pending = 1;
    epoch_active = 0;
    disable_in_flight = 0;
    reads.delete();
    run_epoch++;
    window_serial_base += next_window + 1;
  endfunction

  always @(posedge clk_core) begin : ddc_side
    if (rst_core_n !== 1'b1) begin
      if (core_reset_seen && ddc_ready !== 1'b0) fail("ddc_ready is not low during the core reset");
      ddc_backlog = (ddc_backlog > ddc_backlog_limit) ? ddc_backlog_limit : ddc_backlog;
    end else if (core_reset_seen) begin
      if ($isunknown(ddc_ready)) fail("ddc_ready is unknown after the core reset");

      // where a disable in flight lands
      if (disable_in_flight) begin
        if (ddc_ready === 1'b1 && (disabled_from < 0 || cyc < disabled_from)) enabled_until = cyc;
        else if (ddc_ready !== 1'b1 && disabled_from < 0 && (surely_room() || block_disabled())) disabled_from = cyc;
        settle_reads();
      end
      if (block_disabled() && ddc_ready === 1'b1)
        fail("ddc_ready is high while the block is disabled");

      // transfer
      if (ddc_valid === 1'b1 && ddc_ready === 1'b1) begin
        longint count;
        count = sample_count;
        if (block_disabled()) fail("a sample was accepted while the block is disabled");
        if (epoch_pending) begin
          s0 = count;
          epoch_pending = 0;
          epoch_active = 1;
          next_window = 0;
          previous_read_end = -1000000;
          epoch_frames = 0;
          skipped_since_frame = 0;
        end
        if (epoch_active && count >= oldest_needed() + 512)
          fail($sformatf("sample %0d was accepted over sample %0d, which a window read still needs", count, count - 512));
        accept_cycle[count % 4096] = cyc;
        accept_value[count % 4096] = ddc_data;
        sample_count++;
        ddc_backlog--;

        // window placement
        if (epoch_active && count == s0 + 256 * longint'(next_window) + 319) begin
          longint arrival;
          longint start;
          int serial;
          arrival = cyc;
          start = (arrival + 1 > previous_read_end + 1) ? arrival + 1 : previous_read_end + 1;
          serial = window_serial_base + next_window;
          if (block_disabled()) begin
            // no read starts once the disable has landed
          end else if (start - arrival > 250) begin
            counter_event e;
            e = new(core_epoch, EVENT_UNDERRUNS, $realtime, $realtime + 1.0s, 1);
            skip_serials.push_back(serial);
            skipped_since_frame = 1;
            skipped_windows_total++;
            events.push_back(e);
          end else begin
            frame_record frame;
            frame = new();
            frame.seq = frame_seq++;
            frame.core_epoch = core_epoch;
            frame.run_epoch = run_epoch;
            frame.window_serial = serial;
            frame.window_index = next_window;
            frame.frame_number = epoch_frames & 16'hffff;
            frame.timestamp = s0 + 256 * longint'(next_window);
            frame.skipped = skipped_since_frame;
            frame.undecided = disable_in_flight;
            frame.read_cycle = start;
            frame.read_time = $realtime + (start - cyc) * core_period;
            frame.hop_cycle = accept_cycle[(frame.timestamp + 256) % 4096];
            frame.hop_pace = arrival - frame.hop_cycle;
            frame.stream_id = stream_id_value;
            skipped_since_frame = 0;
            epoch_frames++;
            previous_read_end = start + 511;
            reads.push_back(frame);
            frames.push_back(frame);
          end
          next_window++;
        end
      end

      while (reads.size() > 0 && reads[0].read_cycle + 511 <= cyc) finish_read(reads.pop_front());

      // a waiting sample with room in the history must be taken soon
      if (epoch_active && enable_state == 1 && ddc_valid === 1'b1 && ddc_ready !== 1'b1 && sample_count + 8 < oldest_needed() + 512)
        ready_wait++;
      else
        ready_wait = 0;
      if (ready_wait > 16) begin
        fail("ddc_ready is held low although the history has room");
        ready_wait = 0;
      end
    end

    // production at the nominal rate, pauses and catch-up
    if (ddc_produce && (cyc % 2 == 0) && (ddc_jitter == 0 || $urandom_range(0, 99) >= ddc_jitter))
      if (ddc_backlog < ddc_backlog_limit) ddc_backlog++;
    if (ddc_pause_at_hop && epoch_active && ((sample_count - s0) % 256 == ddc_pause_at_hop_offset) && ddc_backlog > 0 && cyc >= ddc_pause_until) begin
      ddc_pause_until = cyc + ddc_pause_at_hop_cycles;
      ddc_pause_at_hop = 0;
    end
    ddc_valid <= (ddc_backlog > 0) && (cyc + 1 >= ddc_pause_until);
    if (hop_regime.size() == 0 || !(epoch_pending || epoch_active)) ddc_data <= 32'($urandom);
    else ddc_data <= sample_value(epoch_pending ? 0 : sample_count - s0);
  end

  // checker
  int frames_checked = 0;

  // port cycles of a frame that arrived whole
  typedef struct {
    longint read_cycle;
    longint context_first;
    longint context_last;
    longint data_first;
    longint frame_last;
    int spans;
  } packing_t;
  packing_t packings[$];

  int frames_dropped_seen = 0;
  int underrun_frames_seen = 0;
  int overflow_frames_seen = 0;
  longint latency_max = 0;
  longint context_cycles[$];
  int context_spans[$];
  int checker_run_epoch = 0;
  int hypotheses_peak = 1;
  int mismatches_reported = 0;

  // what the runs set out to produce
  int full_frames = 0;
  int sixteen_odd_frames = 0;
  int joined_peak_frames = 0;
  int map_change_streak = 0;
  int map_change_longest = 0;
  logic [511:0] previous_map = '0;
  int corner_overflow_frames = 0;
  int corner_frames = 0;
  int corner_window = -1;
  int tone_bin = 40;
  int tone_window = -1;
  int tone_clipped_frames = 0;

  // egress sink
  int tready_percent = 100;
  longint tready_low_until = 0;
  bit drops_allowed = 0;
  bit latency_checked = 1;

  always @(posedge clk_core) begin
    if (cyc < tready_low_until) egress_tready <= 1'b0;
    else egress_tready <= ($urandom_range(0, 99) < tready_percent);
  end

  observed_packet observed[$];
  observed_packet assembling = null;
  bit expect_empty_beat = 0;
  bit stalled = 0;
  logic [63:0] stalled_data = '0;
  logic [7:0] stalled_keep = '0;
  logic stalled_last = 1'b0;
  int beats_in_packet = 0;
  int packet_size_words = 0;
  int packets_cut = 0;
  int empty_beats = 0;
  longint beats_total = 0;

  function automatic void egress_core_reset();
    observed_packet marker = new();
    if (assembling != null) packets_cut++;
    assembling = null;
    beats_in_packet = 0;
    stalled = 0;
    expect_empty_beat = 1;
    marker.reset_marker = 1;
    observed.push_back(marker);
  endfunction

  always @(posedge clk_core) begin : egress_side
    if (rst_core_n !== 1'b1) begin
      if (core_reset_seen && egress_tvalid !== 1'b0) fail("egress_tvalid is not low during the core reset");
      stalled = 0;
    end else if (core_reset_start.size() > 0) begin
      if ($isunknown(egress_tvalid)) fail("egress_tvalid is unknown after the core reset");

      // a beat holds until it is taken
      if (stalled) begin
        if (egress_tvalid !== 1'b1) fail("egress_tvalid fell before its beat was taken");
        else if (egress_tdata !== stalled_data || egress_tkeep !== stalled_keep || egress_tlast !== stalled_last)
          fail($sformatf("egress beat changed under backpressure: %h/%h/%b became %h/%h/%b",
                         stalled_data, stalled_keep, stalled_last, egress_tdata, egress_tkeep, egress_tlast));
      end
      stalled = (egress_tvalid === 1'b1 && egress_tready !== 1'b1);
      stalled_data = egress_tdata;
      stalled_keep = egress_tkeep;
      stalled_last = egress_tlast;

      if (egress_tvalid === 1'b1 && egress_tready === 1'b1) begin
        beats_total++;
        if ($isunknown({egress_tdata, egress_tkeep, egress_tlast})) fail("egress beat with unknown bits");
        if (expect_empty_beat) begin
          if (egress_tlast !== 1'b1 || egress_tkeep !== 8'h00 || egress_tdata !== 64'h0)
            fail($sformatf("first beat after the core reset is %h keep %h last %b, expected the empty beat",
                           egress_tdata, egress_tkeep, egress_tlast));
          expect_empty_beat = 0;
          empty_beats++;
        end else begin
          if (assembling == null) begin
            assembling = new();
            assembling.first_cycle = cyc;
            beats_in_packet = 0;
          end
          beats_in_packet++;
          if (egress_tkeep === 8'hff) begin
            assembling.words.push_back(egress_tdata[31:0]);
            assembling.words.push_back(egress_tdata[63:32]);
          end else if (egress_tkeep === 8'h0f && egress_tlast === 1'b1) begin
            assembling.words.push_back(egress_tdata[31:0]);
            if (egress_tdata[63:32] !== 32'h0) fail("upper half of a 0x0f beat is not zero");
          end else begin
            fail($sformatf("egress_tkeep %h on beat %0d of a packet (last %b)", egress_tkeep, beats_in_packet, egress_tlast));
            assembling.words.push_back(egress_tdata[31:0]);
            assembling.words.push_back(egress_tdata[63:32]);
          end
          packet_size_words = assembling.words[0][15:0];
          if (egress_tlast === 1'b1) begin
            int size;
            size = assembling.words[0][15:0];
            if (size != assembling.words.size())
              fail($sformatf("packet header says %0d words, %0d received up to egress_tlast (header %h)",
                             size, assembling.words.size(), assembling.words[0]));
            assembling.last_cycle = cyc;
            assembling.last_time = $realtime;
            observed.push_back(assembling);
            assembling = null;
            beats_in_packet = 0;
          end
        end
      end
    end
  end

  // ring: bytes as driven, kept by ring cycle for the monitor
  int ring_drive_serial = 0;
  int ring_drive_position = 0;
  int ring_frame_serial = 0;

  typedef struct {
    bit valid;
    logic [7:0] data;
    int position;
    int serial;
    bit addressed;
    bit write;
  } ring_stage_t;

  ring_stage_t ring_stage_1 = '{0, 8'h0, 0, 0, 0, 0};
  ring_stage_t ring_stage_2 = '{0, 8'h0, 0, 0, 0, 0};
  bit ring_last_valid = 0;
  int ring_last_position = 0;
  bit ring_frame_addressed = 0;
  bit ring_frame_write = 0;
  int ring_frame_serial_seen = 0;
  logic [7:0] ring_frame_in[$];
  logic [7:0] ring_frame_out[$];

  logic [7:0] ring_answer_status[int];
  logic [31:0] ring_answer_data[int];
  realtime ring_capture_3[int];
  realtime ring_capture_8[int];

  always @(posedge clk_ring) begin : ring_monitor
    ring_stage_t captured;
    bit capturing;
    captured = '{0, 8'h0, 0, 0, 0, 0};

    if (rst_ring_n !== 1'b1) ring_release_edges = 0;
    else if (ring_release_edges < 1000) ring_release_edges++;
    // the node leaves reset on the second edge after release and takes bytes from the next one
    capturing = (rst_ring_n === 1'b1) && ring_release_edges >= 3;

    // output two cycles after capture
    if (rst_ring_n !== 1'b1) begin
      if (ring_reset_seen && ring_out_valid !== 1'b0) fail("ring_out_valid is not low during the ring reset");
      ring_stage_1.valid = 0;
      ring_stage_2.valid = 0;
    end else if (ring_reset_seen) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown after the ring reset");
      if (ring_out_valid !== ring_stage_2.valid) begin
        fail($sformatf("ring_out_valid is %b, expected %b two ring cycles after ring_in_valid", ring_out_valid, ring_stage_2.valid));
      end else if (ring_stage_2.valid) begin
        logic [7:0] expected;
        expected = ring_stage_2.data;
        if (ring_stage_2.position == 0) begin
          expected = ring_stage_2.data - 8'd1;
          ring_frame_out.delete();
        end
        ring_frame_out.push_back(ring_out_data);
        if ($isunknown(ring_out_data)) fail("ring_out_data is unknown in a valid cycle");
        if (ring_stage_2.position <= 3 || ring_stage_2.position >= 9 || !ring_stage_2.addressed) begin
          if (ring_out_data !== expected)
            fail($sformatf("ring byte %0d of frame %0d left as %h, expected %h", ring_stage_2.position,
                           ring_stage_2.serial, ring_out_data, expected));
        end
        if (ring_stage_2.position == 8 && ring_stage_2.addressed) begin
          logic [7:0] status;
          logic [31:0] data;
          logic [31:0] sent;
          status = ring_out_data;
          data = {ring_frame_out[4], ring_frame_out[5], ring_frame_out[6], ring_frame_out[7]};
          sent = {ring_frame_in[4], ring_frame_in[5], ring_frame_in[6], ring_frame_in[7]};
          if (ring_stage_2.write || !(status == STATUS_DONE || status == STATUS_ERROR)) begin
            if (data !== sent) fail($sformatf("ring frame %0d: data bytes changed from %h to %h with status %h",
                                              ring_stage_2.serial, sent, data, status));
          end else if (status == STATUS_ERROR && data !== 32'h0) begin
            fail($sformatf("ring frame %0d: a read answered error returned %h, not zero", ring_stage_2.serial, data));
          end
          ring_answer_status[ring_stage_2.serial] = status;
          ring_answer_data[ring_stage_2.serial] = data;
        end
      end
    end

    // capture as the node sees it
    if (capturing && ring_in_valid) begin
      captured.valid = 1;
      captured.data = ring_in_data;
      captured.position = ring_last_valid ? ring_last_position + 1 : 0;
      captured.serial = ring_drive_serial;
      if (captured.position == 0) begin
        ring_frame_addressed = (ring_in_data == 8'h00);
        ring_frame_serial_seen = ring_drive_serial;
        ring_frame_in.delete();
      end
      if (captured.position == 1) ring_frame_write = ring_in_data[7];
      captured.addressed = ring_frame_addressed;
      captured.write = ring_frame_write;
      captured.serial = ring_frame_serial_seen;
      ring_frame_in.push_back(ring_in_data);
      if (captured.position == 3) ring_capture_3[ring_frame_serial_seen] = $realtime;
      if (captured.position == 8) ring_capture_8[ring_frame_serial_seen] = $realtime;
      ring_last_position = captured.position;
    end
    ring_last_valid = captured.valid;
    if (rst_ring_n === 1'b1) begin
      ring_stage_2 = ring_stage_1;
      ring_stage_1 = captured;
    end
  end

  // ring host
  // bytes change 1 ns after the ring edge, so that no simulator can order them against the node's flops
  task automatic ring_send(input logic [7:0] bytes[$], output int serial, input bit at_edge = 0);
    serial = ++ring_frame_serial;
    foreach (bytes[i]) begin
      if (i > 0 || !at_edge) @(posedge clk_ring);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      ring_drive_serial = serial;
      ring_drive_position = i;
    end
    @(posedge clk_ring);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  // answer of an addressed frame, or 'x' after a time-out
  task automatic ring_wait_answer(input int serial, output logic [7:0] status, output logic [31:0] data);
    int waited = 0;
    while (!ring_answer_status.exists(serial) && waited < 12) begin
      @(posedge clk_ring);
      waited++;
    end
    if (ring_answer_status.exists(serial)) begin
      status = ring_answer_status[serial];
      data = ring_answer_data[serial];
    end else begin
      status = 8'hxx;
      data = 'x;
    end
  endtask

  int accesses_done = 0;
  realtime access_start_time = -1;
  // a register access ends within about 8 ring cycles, a threshold access within one frame period
  realtime access_limit = 1100.0;

  function automatic logic [7:0] ring_frame_byte(int index, bit write, logic [15:0] address, logic [31:0] data);
    case (index)
      0: return 8'h00;
      1: return write ? 8'h80 : 8'h00;
      2: return address[15:8];
      3: return address[7:0];
      4: return data[31:24];
      5: return data[23:16];
      6: return data[15:8];
      7: return data[7:0];
      default: return 8'h00;
    endcase
  endfunction

  // one access, repeated until the node answers with its result
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] read_data,
                             output realtime t_lo, output realtime t_hi, output bit crossed_reset,
                             input bit resumed = 0, input realtime resumed_start = 0);
    logic [7:0] bytes[$];
    realtime attempt_start = resumed ? resumed_start : -1;
    realtime first_start = -1;
    bit first = 1;
    int repeats = 0;
    for (int i = 0; i < 9; i++) bytes.push_back(ring_frame_byte(i, write, address, data));
    crossed_reset = 0;
    if (write && access_start_time < 0) access_start_time = $realtime;
    forever begin
      int serial;
      logic [7:0] answer;
      logic [31:0] answer_data;
      realtime t3;
      realtime t8;
      ring_send(bytes, serial);
      ring_wait_answer(serial, answer, answer_data);
      if ($isunknown(answer)) begin
        fail($sformatf("ring frame %0d (command %h, address %h) got no answer", serial, bytes[1], address));
        status = answer;
        read_data = answer_data;
        access_start_time = -1;
        return;
      end
      t3 = ring_capture_3[serial];
      t8 = ring_capture_8[serial];
      if (first_start < 0) first_start = t8;
      if (core_reset_certain(t3) && answer != STATUS_NOT_READY)
        fail($sformatf("ring frame %0d to %h answered %h while the core is in reset, expected not-ready", serial, address, answer));
      case (answer)
        STATUS_BUSY: begin
          if (attempt_start < 0) attempt_start = t8;
        end
        STATUS_NOT_READY: begin
          if (!core_reset_active((attempt_start < 0) ? t3 : attempt_start, t3))
            fail($sformatf("ring frame %0d to %h answered not-ready with no core reset near", serial, address));
          attempt_start = -1;
          crossed_reset = 1;
        end
        STATUS_DONE, STATUS_ERROR: begin
          if (first && !resumed)
            fail($sformatf("ring frame %0d to %h answered %h before its access was started", serial, address, answer));
          if ((answer == STATUS_ERROR) == valid_address(address))
            fail($sformatf("ring access to %h answered %h", address, answer));
          if (core_reset_active((attempt_start < 0) ? first_start : attempt_start, t3)) crossed_reset = 1;
          status = answer;
          read_data = answer_data;
          t_lo = (attempt_start < 0) ? first_start : attempt_start;
          t_hi = t3;
          accesses_done++;
          access_start_time = -1;
          return;
        end
        default: fail($sformatf("ring frame %0d to %h answered status %h", serial, address, answer));
      endcase
      if (attempt_start >= 0 && t3 - attempt_start > ((address >= ADDRESS_THRESHOLD) ? 512 * core_period + access_limit : access_limit) &&
          !core_reset_active(attempt_start, t3)) begin
        fail($sformatf("ring access to %h still busy %0t ns after it was started", address, t3 - attempt_start));
        status = answer;
        read_data = answer_data;
        access_start_time = -1;
        return;
      end
      first = 0;
      repeats++;
      if (repeats > 400) begin
        fail($sformatf("ring access to %h never completed", address));
        access_start_time = -1;
        return;
      end
    end
  endtask

  // configuration the core holds, as far as completed writes tell
  logic [31:0] control_value = '0;
  logic [8:0] scale_value = SCALE_RESET;
  logic [31:0] detect_value = DETECT_RESET;
  logic [15:0] threshold_value[512] = '{default: 16'h0};
  bit threshold_known[512] = '{default: 1'b0};
  config_write writes[$];
  int write_serial = 0;
  counter_read counter_reads[$];

  // checker state that the host reads too
  hypothesis hypotheses[$];
  bit checker_idle = 1;

  function automatic bit datapath_quiet();
    return frames.size() == 0 && checker_idle && observed.size() == 0;
  endfunction

  task automatic apply_everywhere(write_kind_t kind, int bin, logic [31:0] value);
    foreach (hypotheses[i]) begin
      if (kind == WRITE_SCALE) hypotheses[i].scale = value[8:0];
      else if (kind == WRITE_DETECT) hypotheses[i].detect = value & DETECT_MASK;
      else if (kind == WRITE_THRESHOLD) begin
        journal_entry entry = new(JOURNAL_THRESHOLD);
        entry.bin = bin;
        entry.value = value[15:0];
        hypotheses[i].add_entry(entry);
      end
    end
  endtask

  task automatic note_write(write_kind_t kind, int bin, logic [31:0] value, realtime t_lo, realtime t_hi);
    if (kind != WRITE_ENABLE && datapath_quiet() && enable_state == 0) begin
      apply_everywhere(kind, bin, value);
    end else begin
      config_write w = new(write_serial++, kind, bin, value, core_epoch, run_epoch, t_lo);
      w.t_hi = t_hi;
      writes.push_back(w);
    end
  endtask

  // register accesses
  task automatic serve_write(input logic [15:0] address, input logic [31:0] data, output bit crossed_reset,
                             input bit resumed = 0, input realtime resumed_start = 0);
    logic [7:0] status;
    logic [31:0] read_data;
    realtime t_lo;
    realtime t_hi;
    write_kind_t kind = WRITE_SCALE;
    bit shaping = 0;
    int entry_epoch = core_epoch;
    if (address == ADDRESS_CONTROL) begin
      enable_state = 2;
      if (data[0] && !control_value[0]) framer_restart();
    end
    if (address == ADDRESS_CONTROL && !data[0] && control_value[0]) disable_begin();
    ring_access(1, address, data, status, read_data, t_lo, t_hi, crossed_reset, resumed, resumed_start);
    if (crossed_reset || entry_epoch != core_epoch) begin
      crossed_reset = 1;
      return;
    end
    if (status != STATUS_DONE) return;
    case (address)
      ADDRESS_CONTROL: begin
        config_write w = new(write_serial++, WRITE_ENABLE, 0, data, core_epoch, run_epoch, t_lo);
        w.t_hi = t_hi;
          writes.push_back(w);
        control_value = {31'h0, data[0]};
        enable_state = data[0] ? 1 : 0;
        if (!data[0]) disable_certain_time = t_hi + 2 * core_period;
      end
      ADDRESS_STREAM_ID: stream_id_value = data;
      ADDRESS_SCALE: begin
        scale_value = data[8:0];
        note_write(WRITE_SCALE, 0, data, t_lo, t_hi);
      end
      ADDRESS_DETECT: begin
        detect_value = data & DETECT_MASK;
        note_write(WRITE_DETECT, 0, data, t_lo, t_hi);
      end
      default: begin
        if (address >= ADDRESS_THRESHOLD && address < ADDRESS_THRESHOLD + 512) begin
          threshold_value[address - ADDRESS_THRESHOLD] = data[15:0];
          threshold_known[address - ADDRESS_THRESHOLD] = 1;
          note_write(WRITE_THRESHOLD, address - ADDRESS_THRESHOLD, data, t_lo, t_hi);
        end
      end
    endcase
  endtask

  task automatic serve_read(input logic [15:0] address, output logic [31:0] value, output realtime t_lo, output realtime t_hi);
    logic [7:0] status;
    bit crossed;
    ring_access(0, address, 32'($urandom), status, value, t_lo, t_hi, crossed);
  endtask

  // read and compare a register whose value the host knows
  task automatic serve_read_check(input logic [15:0] address);
    logic [31:0] value;
    logic [31:0] expected;
    realtime t_lo;
    realtime t_hi;
    serve_read(address, value, t_lo, t_hi);
    case (address)
      ADDRESS_ID: expected = ID_VALUE;
      ADDRESS_CONTROL: expected = control_value & 32'h1;
      ADDRESS_STREAM_ID: expected = stream_id_value;
      ADDRESS_SCALE: expected = {23'h0, scale_value};
      ADDRESS_DETECT: expected = detect_value;
      ADDRESS_FRAMES, ADDRESS_DROPS, ADDRESS_UNDERRUNS, ADDRESS_OVERFLOWS: begin
        counter_read r = new(core_epoch, address, value, t_lo, t_hi);
        counter_reads.push_back(r);
        return;
      end
      ADDRESS_STATUS: begin
        if (value[31:2] != 0) fail($sformatf("STATUS reads %h, bits above 1 are not zero", value));
        if (enable_state == 1 && value[1:0] != 2'b01) fail($sformatf("STATUS reads %h while the block runs", value));
        return;
      end
      default: begin
        if (address >= ADDRESS_THRESHOLD && address < ADDRESS_THRESHOLD + 512) begin
          expected = {16'h0, threshold_value[address - ADDRESS_THRESHOLD]};
          if (!threshold_known[address - ADDRESS_THRESHOLD]) return;
        end else begin
          expected = 32'h0;
        end
      end
    endcase
    if (value !== expected) fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  // every ring operation goes through this one process, in order
  host_request host_queue[$];

  initial begin : ring_host
    forever begin
      host_request request;
      while (host_queue.size() == 0) @(posedge clk_ring);
      request = host_queue.pop_front();
      case (request.operation)
        HOST_ACCESS: ring_access(request.write, request.address, request.data, request.status, request.read_data,
                                 request.t_lo, request.t_hi, request.crossed, request.resumed, request.resumed_start);
        HOST_WRITE: serve_write(request.address, request.data, request.crossed, request.resumed, request.resumed_start);
        HOST_READ: serve_read(request.address, request.read_data, request.t_lo, request.t_hi);
        HOST_READ_CHECK: serve_read_check(request.address);
        HOST_FRAME: ring_send(request.bytes, request.serial);
        HOST_FRAME_AFTER_RESET: begin
          // the first byte is sampled on the first edge after the node leaves reset
          int edges;
          edges = 0;
          while (edges < 2) begin
            @(posedge clk_ring);
            edges = (rst_ring_n === 1'b1) ? edges + 1 : 0;
          end
          ring_send(request.bytes, request.serial, 1);
          ring_wait_answer(request.serial, request.status, request.read_data);
        end
        default: begin
          ring_send(request.bytes, request.serial);
          ring_wait_answer(request.serial, request.status, request.read_data);
        end
      endcase
      request.done = 1;
    end
  end

  task automatic host(host_request request);
    host_queue.push_back(request);
    while (!request.done) @(posedge clk_ring);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, output bit crossed_reset);
    host_request request = new(HOST_WRITE, 1, address, data);
    host(request);
    crossed_reset = request.crossed;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    host_request request = new(HOST_WRITE, 1, address, data);
    host(request);
    if (request.crossed) fail($sformatf("write of %h to %h met a core reset", data, address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value, output realtime t_lo, output realtime t_hi);
    host_request request = new(HOST_READ, 0, address);
    host(request);
    value = request.read_data;
    t_lo = request.t_lo;
    t_hi = request.t_hi;
  endtask

  task automatic read_check(input logic [15:0] address);
    host_request request = new(HOST_READ_CHECK, 0, address);
    host(request);
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] read_data,
                        output realtime t_lo, output realtime t_hi,
                        input bit resumed = 0, input realtime resumed_start = 0);
    host_request request = new(HOST_ACCESS, write, address, data);
    request.resumed = resumed;
    request.resumed_start = resumed_start;
    host(request);
    status = request.status;
    read_data = request.read_data;
    t_lo = request.t_lo;
    t_hi = request.t_hi;
  endtask

  task automatic send_frame(input logic [7:0] bytes[$], output int serial);
    host_request request = new(HOST_FRAME);
    request.bytes = bytes;
    host(request);
    serial = request.serial;
  endtask

  task automatic first_after_ring_reset(input bit write, input logic [15:0] address, input logic [31:0] data,
                                       output int serial, output logic [7:0] status, output logic [31:0] read_data);
    host_request request = new(HOST_FRAME_AFTER_RESET, write, address, data);
    for (int b = 0; b < 9; b++) request.bytes.push_back(ring_frame_byte(b, write, address, data));
    host(request);
    serial = request.serial;
    status = request.status;
    read_data = request.read_data;
  endtask

  task automatic send_frame_answer(input logic [7:0] bytes[$], output int serial, output logic [7:0] status,
                                   output logic [31:0] data);
    host_request request = new(HOST_FRAME_ANSWER);
    request.bytes = bytes;
    host(request);
    serial = request.serial;
    status = request.status;
    data = request.read_data;
  endtask

  // block enable
  task automatic set_enable(input bit on);
    write_register(ADDRESS_CONTROL, {31'h0, on});
  endtask

  // all thresholds, two frames per access
  task automatic load_thresholds(input logic [15:0] values[512]);
    for (int k = 0; k < 512; k++) write_register(ADDRESS_THRESHOLD + k, {16'h0, values[k]});
  endtask

  function automatic void threshold_pattern(output logic [15:0] values[512]);
    // a gap bin every 32 bins, set so high that it opens only for strong bins
    foreach (values[k]) values[k] = (k % 32 == 31) ? 16'hffff : 16'h1000;
  endfunction

  // asynchronous reset edges are kept off the clock edges, so that the bench and the block agree on the cycle
  function automatic bit near_clock_edge();
    realtime phase = $realtime - core_period / 2.0;
    realtime next_ring = last_ring_edge + ring_period + ring_stretch;
    phase = phase - $floor(phase / core_period) * core_period;
    return phase < 0.3 || phase > core_period - 0.3 || $realtime - last_ring_edge < 0.3 || next_ring - $realtime < 0.3;
  endfunction

  task automatic off_clock_edge();
    while (near_clock_edge()) #0.5;
  endtask

  // core reset, asynchronous on both edges
  task automatic core_reset(input realtime length, input bit with_ring = 0);
    off_clock_edge();
    if (with_ring) begin
      rst_ring_n = 1'b0;
      ring_reset_asserted = 1;
    end
    rst_core_n = 1'b0;
    core_reset_start.push_back($realtime);
    core_epoch++;
    enable_state = 0;
    disable_certain_time = $realtime;
    control_value = '0;
    stream_id_value = '0;
    scale_value = SCALE_RESET;
    detect_value = DETECT_RESET;
    framer_core_reset();
    egress_core_reset();
    #(length);
    off_clock_edge();
    if (with_ring) rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    core_reset_end.push_back($realtime);
  endtask

  task automatic ring_reset(input realtime length);
    off_clock_edge();
    rst_ring_n = 1'b0;
    ring_reset_asserted = 1;
    #(length);
    off_clock_edge();
    rst_ring_n = 1'b1;
  endtask

  // both at once, released together
  task automatic both_resets(input realtime length);
    core_reset(length, 1);
  endtask

  task automatic wait_node_ready();
    while (rst_ring_n !== 1'b1 || ring_release_edges < 3) @(posedge clk_ring);
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_frames(input int count);
    int target = frames_checked + count;
    realtime limit = $realtime + count * 520 * core_period + 40us;
    while (frames_checked < target && $realtime < limit) @(posedge clk_core);
    if (frames_checked < target) begin
      if (beats_total == 0)
        fail($sformatf("%0d more frames expected, and no beat at all has left the egress port (%0d empty beats)", count, empty_beats));
      else
        fail($sformatf("%0d more frames expected, %0d arrived", count, count - target + frames_checked));
    end
  endtask

  // nothing left in flight and every packet checked
  task automatic wait_quiet(input realtime limit);
    realtime stop = $realtime + limit;
    int last_beats = -1;
    longint quiet_from = cyc;
    longint quiet_beats = beats_total;
    while ($realtime < stop) begin
      bit idle = reads.size() == 0 && observed.size() == 0 && checker_idle && egress_tvalid !== 1'b1;
      if (!idle || quiet_beats != beats_total) begin
        quiet_from = cyc;
        quiet_beats = beats_total;
      end
      // a frame that a disable may have stopped is given up once the port has been quiet for 600 cycles, and no
      // sooner than its context packet would have come
      if (idle && cyc >= quiet_from + 600)
        while (frames.size() > 0) begin
          int verdict;
          disable_verdict(frames[0], verdict);
          if (verdict == 0 || (verdict == 1 && cyc < frames[0].read_cycle + 1200)) break;
          void'(frames.pop_front());
        end
      if (idle && frames.size() == 0) begin
        if (last_beats == beats_total) return;
        last_beats = beats_total;
        wait_core_cycles(600);
      end else begin
        wait_core_cycles(64);
      end
    end
    fail($sformatf("%0d frames and %0d packets still open after %0t ns", frames.size(), observed.size(), limit));
  endtask

  // DDC control
  task automatic ddc_stop();
    ddc_produce = 0;
    while (ddc_backlog > 0 && enable_state == 1) @(posedge clk_core);
  endtask

  // power-up and the host's set-up before the first enable
  task automatic bring_up(input bit minimum, input logic [31:0] detect, input logic [8:0] scale);
    logic [15:0] values[512];
    realtime length = minimum ? 4 * ring_period : (4 * ring_period + $urandom_range(0, 200));
    #(1.0 + $urandom_range(0, 7));
    fork
      ring_reset(length);
      core_reset(length + (minimum ? 0.0 : $urandom_range(0, 30)));
    join
    wait_node_ready();
    read_check(ADDRESS_ID);
    read_check(ADDRESS_CONTROL);
    read_check(ADDRESS_SCALE);
    read_check(ADDRESS_DETECT);
    read_check(ADDRESS_STREAM_ID);
    write_register(ADDRESS_STREAM_ID, $urandom);
    threshold_pattern(values);
    load_thresholds(values);
    if (scale != SCALE_RESET) write_register(ADDRESS_SCALE, {23'h0, scale});
    if (detect != DETECT_RESET) write_register(ADDRESS_DETECT, detect);
    read_check(ADDRESS_STREAM_ID);
    read_check(ADDRESS_THRESHOLD + $urandom_range(0, 511));
  endtask

  // after a core reset: the registers are back at reset, the thresholds are kept
  task automatic program_again(input logic [31:0] detect, input logic [8:0] scale);
    read_check(ADDRESS_CONTROL);
    read_check(ADDRESS_SCALE);
    write_register(ADDRESS_STREAM_ID, $urandom);
    write_register(ADDRESS_SCALE, {23'h0, scale});
    write_register(ADDRESS_DETECT, detect);
  endtask

  function automatic string packet_name(int index);
    return (index == 0) ? "context packet" : $sformatf("data packet %0d", index - 1);
  endfunction

  task automatic reset_hypotheses();
    hypothesis fresh = new();
    journal_entry entry = new(JOURNAL_RESET);
    fresh.add_entry(entry);
    for (int k = 0; k < 512; k++) begin
      journal_entry t = new(JOURNAL_THRESHOLD);
      t.bin = k;
      t.value = threshold_value[k];
      fresh.add_entry(t);
    end
    hypotheses.delete();
    hypotheses.push_back(fresh);
  endtask

  // 0 when the frame surely misses the write, 1 when it surely sees it, 2 when it may see either
  function automatic int classify(config_write w, frame_record frame, realtime context_time);
    realtime early;
    realtime late;
    if (w.kind == WRITE_THRESHOLD) begin
      // the detector reads bin k's threshold once the bin leaves the transform, at least 530 cycles after the
      // read starts, and before the frame's record is out; the request reaches the core one crossing after its ninth byte
      int position = bit_reverse9(w.bin);
      realtime arrival = w.t_lo + ring_period + 10 * core_period;
      early = frame.read_time + (530 + position) * core_period;
      late = early + visit_margin * core_period;
      if (context_time > 0 && context_time - (511 - position - 40) * core_period < late)
        late = context_time - (511 - position - 40) * core_period;
      if (late < w.t_lo) return 0;
      if (early > arrival) return 1;
      return 2;
    end
    early = frame.read_time - core_period;
    late = frame.read_time + core_period;
    if (late < w.t_lo) return 0;
    if (early > w.t_hi) return 1;
    return 2;
  endfunction

  function automatic bit same_target(config_write a, config_write b);
    return a.kind == b.kind && (a.kind != WRITE_THRESHOLD || a.bin == b.bin);
  endfunction

  task automatic apply_write(hypothesis h, config_write w);
    h.applied[w.id] = 1;
    if (w.kind == WRITE_SCALE) h.scale = w.value[8:0];
    else if (w.kind == WRITE_DETECT) h.detect = w.value & DETECT_MASK;
    else begin
      journal_entry entry = new(JOURNAL_THRESHOLD);
      entry.bin = w.bin;
      entry.value = w.value[15:0];
      h.add_entry(entry);
    end
  endtask

  // split the hypotheses on every write that this frame may or may not see
  task automatic prepare_hypotheses(frame_record frame, realtime context_time);
    hypothesis next[$];
    foreach (hypotheses[i]) begin
      hypothesis work[$];
      work.push_back(hypotheses[i]);
      foreach (writes[j]) begin
        int count;
        if (writes[j].kind == WRITE_ENABLE || writes[j].core_epoch != frame.core_epoch) continue;
        count = work.size();
        for (int h = 0; h < count; h++) begin
          bit blocked = 0;
          int verdict;
          if (work[h].applied.exists(writes[j].id)) continue;
          for (int e = 0; e < j; e++)
            if (writes[e].kind != WRITE_ENABLE && writes[e].core_epoch == frame.core_epoch &&
                same_target(writes[e], writes[j]) && !work[h].applied.exists(writes[e].id)) blocked = 1;
          if (blocked) continue;
          verdict = classify(writes[j], frame, context_time);
          if (verdict == 1) begin
            apply_write(work[h], writes[j]);
          end else if (verdict == 2) begin
            hypothesis other;
            work[h].copy(other);
            apply_write(other, writes[j]);
            work.push_back(other);
          end
        end
      end
      foreach (work[h]) next.push_back(work[h]);
    end
    hypotheses = next;
    if (hypotheses.size() > hypotheses_peak) hypotheses_peak = hypotheses.size();
    if (hypotheses.size() > 64) begin
      fail("more than 64 readings of uncertain writes are open");
      hypotheses = hypotheses[0:63];
    end
  endtask

  // drop writes that every hypothesis has applied
  function automatic void compact_writes();
    config_write kept[$];
    foreach (writes[j]) begin
      bit everywhere = (writes[j].kind != WRITE_ENABLE) && (hypotheses.size() > 0);
      foreach (hypotheses[i]) if (!hypotheses[i].applied.exists(writes[j].id)) everywhere = 0;
      if (writes[j].core_epoch < core_epoch) everywhere = 1;
      if (!everywhere) kept.push_back(writes[j]);
    end
    writes = kept;
  endfunction

  task automatic run_frame(frame_record frame, realtime context_time);
    prepare_hypotheses(frame, context_time);
    foreach (hypotheses[i]) begin
      journal_entry entry = new(JOURNAL_PROCESS);
      bit overflow;
      bit map[512];
      model_span_t spans[$];
      int runs;
      hypothesis h = hypotheses[i];
      entry.frame = frame;
      entry.stream_id = frame.stream_id;
      entry.info.timestamp = frame.timestamp;
      entry.info.frame_number = frame.frame_number;
      entry.info.underrun_count = frame.underrun_count;
      entry.info.underrun = frame.underrun;
      entry.info.skipped = frame.skipped;
      entry.info.scale = h.scale;
      entry.info.smoothing = h.detect[3:0];
      entry.info.threshold_shift = h.detect[11:8];
      entry.info.hysteresis = h.detect[18:16];
      h.journal.push_back(entry);
      h.model.stream_id = frame.stream_id;
      h.model.process(entry.info, frame.window, h.packets);
      h.model.last_frame(overflow, map, spans, runs);
      h.overflow = overflow;
    end
  endtask

  // the ENABLE write that ends this frame's run, if any
  task automatic disable_verdict(frame_record frame, output int verdict);
    verdict = frame.cancelled ? 2 : 0;
    // where the ports told whether the block started the read, no write is weighed
    foreach (writes[j]) begin
      if (writes[j].kind != WRITE_ENABLE || writes[j].value[0] || writes[j].core_epoch != frame.core_epoch ||
          writes[j].run_epoch != frame.run_epoch || frame.started || frame.cancelled) continue;
      if (writes[j].t_lo > frame.read_time + core_period) continue;
      if (frame.read_time > writes[j].t_hi + core_period) verdict = 2;
      else if (verdict == 0) verdict = 1;
    end
  endtask

  // structure that holds whatever the model says
  function automatic void check_structure(frame_record frame, observed_packet packets[$]);
    word_t context_words[$] = packets[0].words;
    int span_count = context_words[5][12:8];
    int runs = context_words[5][24:16];
    bit map[512];
    int previous_last = -1;
    if (context_words.size() != 24) return;
    if (context_words[0][31:28] != 4'h4 || context_words[0][27:20] != 8'h01)
      fail($sformatf("frame %0d: context header %h", frame.frame_number, context_words[0]));
    if (context_words[4] != 0) fail($sformatf("frame %0d: context word 4 is %h", frame.frame_number, context_words[4]));
    if (context_words[5][31:25] != 0 || context_words[5][15:13] != 0 || context_words[5][7:4] != 0)
      fail($sformatf("frame %0d: status word %h has reserved bits set", frame.frame_number, context_words[5]));
    if (span_count > 16 || (runs <= 16 && span_count != runs) || (runs > 16 && span_count != 16))
      fail($sformatf("frame %0d: %0d spans for %0d runs", frame.frame_number, span_count, runs));
    if (context_words[23][31:16] != 0) fail($sformatf("frame %0d: context word 23 is %h", frame.frame_number, context_words[23]));
    foreach (map[k]) map[k] = 0;
    for (int i = 1; i < packets.size(); i++) begin
      word_t data[$] = packets[i].words;
      int first = data[4][31:16];
      int length = data[4][15:0];
      if (data[0][31:28] != 4'h1 || data[0][27:20] != 8'h11)
        fail($sformatf("frame %0d: data header %h", frame.frame_number, data[0]));
      if (data[2] != context_words[2] || data[3] != context_words[3])
        fail($sformatf("frame %0d: data packet %0d timestamp differs from its context packet", frame.frame_number, i - 1));
      if (length < 1 || first + length > 512 || first <= previous_last || data[0][15:0] != 6 + length)
        fail($sformatf("frame %0d: span %0d at %0d, %0d bins, after bin %0d", frame.frame_number, i - 1, first, length, previous_last));
      if (data[5][31:24] != i - 1 || data[5][23:16] != span_count || data[5][15:8] != 0 || data[5][7:0] > 4)
        fail($sformatf("frame %0d: span word %h for span %0d of %0d", frame.frame_number, data[5], i - 1, span_count));
      for (int w = 6; w < data.size(); w++)
        if (data[w][15:11] != {5{data[w][11]}} || data[w][31:27] != {5{data[w][27]}})
          fail($sformatf("frame %0d: bin word %h is not 12 bits sign-extended", frame.frame_number, data[w]));
      for (int k = first; k < first + length && k < 512; k++) map[k] = 1;
      previous_last = first + length - 1;
    end
    for (int w = 0; w < 16; w++)
      for (int j = 0; j < 32; j++)
        if (context_words[6 + w][j] != map[32 * w + j])
          fail($sformatf("frame %0d: sent map bin %0d is %b, the spans say %b", frame.frame_number, 32 * w + j,
                         context_words[6 + w][j], map[32 * w + j]));
    if (context_words[5][0] && (span_count != 0 || packets.size() != 1))
      fail($sformatf("frame %0d: underrun frame with spans", frame.frame_number));
  endfunction

  // compare one reading with what arrived; returns the first difference or an empty string
  function automatic string compare_frame(packet_t expected[$], observed_packet packets[$], bit mask_overflow);
    if (expected.size() != packets.size())
      return $sformatf("%0d packets expected, %0d received", expected.size(), packets.size());
    foreach (expected[p]) begin
      if (expected[p].size() != packets[p].words.size())
        return $sformatf("%s: %0d words expected, %0d received", packet_name(p), expected[p].size(), packets[p].words.size());
      for (int w = 0; w < expected[p].size(); w++) begin
        word_t seen = packets[p].words[w];
        word_t want = expected[p][w];
        if (p == 0 && w == 5 && mask_overflow) begin
          seen[1] = 0;
          want[1] = 0;
        end
        if (seen !== want)
          return $sformatf("%s word %0d: expected %h, seen %h", packet_name(p), w, want, seen);
      end
    end
    return "";
  endfunction

  function automatic void fill_counts(inout packet_t packets[$], input int contexts, input int data_packets,
                                      input int drops, input bit dropped_flag);
    foreach (packets[p]) begin
      if (p == 0) begin
        packets[p][0][19:16] = 4'(contexts);
        packets[p][5][2] = dropped_flag;
        packets[p][22][31:16] = 16'(drops);
      end else begin
        packets[p][0][19:16] = 4'(data_packets + p - 1);
      end
    end
  endfunction

  task automatic next_observed(output observed_packet packet);
    while (observed.size() == 0) @(posedge clk_core);
    packet = observed.pop_front();
  endtask

  task automatic wait_frame_ready(frame_record frame);
    realtime limit = $realtime + 200us;
    // reads finish, and writes that may reach this frame are answered
    while (!frame.complete && $realtime < limit) @(posedge clk_core);
    while (access_start_time >= 0 && access_start_time <= frame.read_time + (1100 + visit_margin) * core_period && $realtime < limit)
      @(posedge clk_core);
    if ($realtime >= limit) fail($sformatf("frame %0d never completed its read", frame.frame_number));
  endtask

  // a frame that a restart met, and the first of its run to be lost
  int restart_lost_run = -1;
  int restart_lost_number = 0;
  int restart_lost_frames = 0;

  task automatic handle_context(observed_packet context_packet);
    int number = context_packet.words[23][15:0];
    frame_record frame = null;
    observed_packet packets[$];
    int span_count;
    bit underrun;
    string first_difference = "";
    hypothesis surviving[$];
    bit dropped_flag;
    bit cut;
    string underrun_note = "";

    // which frame this is; frames before it were dropped or never started
    while (frame == null) begin
      frame_record candidate;
      int verdict;
      realtime limit = $realtime + 20us;
      while (frames.size() == 0 && $realtime < limit) @(posedge clk_core);
      if (frames.size() == 0) begin
        fail($sformatf("context packet for frame %0d has no window read behind it", number));
        return;
      end
      candidate = frames[0];
      wait_frame_ready(candidate);
      if (candidate.run_epoch != checker_run_epoch) begin
        foreach (hypotheses[i]) begin
          journal_entry entry = new(JOURNAL_RESTART);
          hypotheses[i].add_entry(entry);
        end
        checker_run_epoch = candidate.run_epoch;
      end
      disable_verdict(candidate, verdict);
      if (candidate.restart_met && verdict == 0 && !(candidate.frame_number == number &&
          context_packet.words[2] == candidate.timestamp[63:32] && context_packet.words[3] == candidate.timestamp[31:0])) begin
        void'(frames.pop_front());
        if (restart_lost_run != candidate.run_epoch) begin
          restart_lost_run = candidate.run_epoch;
          restart_lost_number = candidate.frame_number;
        end
        restart_lost_frames++;
        continue;
      end
      if (candidate.restart_met && candidate.run_epoch == restart_lost_run && candidate.frame_number == number)
        fail($sformatf("frame %0d came after frame %0d of its run was lost to the restart", number, restart_lost_number));
      if (candidate.frame_number == number && verdict != 2) begin
        frame = frames.pop_front();
        if (frame.undecided) begin
          frame.undecided = 0;
          frame.started = 1;
          if (frame.core_epoch == core_epoch) count_underrun(frame);
        end
      end else begin
        void'(frames.pop_front());
        if (verdict != 0) continue;
        if (!drops_allowed)
          fail($sformatf("frame %0d (timestamp %0d) is missing from the stream; frame %0d came instead",
                         candidate.frame_number, int'(candidate.timestamp), number));
        run_frame(candidate, 0);
        drops_total++;
        frames_dropped_seen++;
        drop_flag_pending = 1;
        begin
          counter_event e = new(candidate.core_epoch, EVENT_DROPS, candidate.read_time, context_packet.last_time, 1);
          events.push_back(e);
        end
        if (frames_dropped_seen > 4000) return;
      end
    end

    // the packets of the frame
    packets.push_back(context_packet);
    underrun = context_packet.words[5][0];
    span_count = underrun ? 0 : context_packet.words[5][12:8];
    for (int i = 0; i < span_count; i++) begin
      observed_packet packet;
      while (observed.size() == 0) @(posedge clk_core);
      if (observed[0].reset_marker || observed[0].words[0][31:28] != 4'h1) begin
        // only a core reset may cut a frame short
        if (!observed[0].reset_marker)
          fail($sformatf("frame %0d (timestamp %0d): the context packet announces %0d data packets, %0d came before a packet with header %h",
                         frame.frame_number, int'(frame.timestamp), span_count, i, observed[0].words[0]));
        break;
      end
      next_observed(packet);
      packets.push_back(packet);
    end

    run_frame(frame, $realtime - (cyc - context_packet.first_cycle) * core_period);
    cut = packets.size() < span_count + 1;
    if (!cut) check_structure(frame, packets);
    dropped_flag = drop_flag_pending;
    foreach (hypotheses[i]) begin
      string difference;
      fill_counts(hypotheses[i].packets, context_count, data_count, drops_total, dropped_flag);
      if (cut) while (hypotheses[i].packets.size() > packets.size()) void'(hypotheses[i].packets.pop_back());
      difference = compare_frame(hypotheses[i].packets, packets, frame.underrun);
      if (difference == "") surviving.push_back(hypotheses[i]);
      else if (i == 0) first_difference = difference;
    end
    if (frame.underrun) underrun_note = ", underrun";
    if (surviving.size() == 0) begin
      if (mismatches_reported < 8)
        fail($sformatf("frame %0d (sequence %0d, timestamp %0d%s): %s", frame.frame_number, frame.seq, int'(frame.timestamp),
                       underrun_note, first_difference));
      mismatches_reported++;
      surviving.push_back(hypotheses[0]);
    end
    hypotheses = surviving;
    compact_writes();

    // skips and underruns up to this frame are counted by the time its context packet is out
    foreach (events[e])
      if (events[e].kind == EVENT_UNDERRUNS && events[e].core_epoch == frame.core_epoch &&
          events[e].earliest <= frame.read_time + 512 * core_period && events[e].latest > context_packet.last_time)
        events[e].latest = context_packet.last_time;

    // counts that follow the packets sent
    drop_flag_pending = 0;
    context_count++;
    data_count += packets.size() - 1;
    frames_checked++;
    if (frame.underrun) underrun_frames_seen++;
    begin
      counter_event e = new(frame.core_epoch, EVENT_FRAMES, frame.read_time, context_packet.last_time, 1);
      events.push_back(e);
    end
    if (hypotheses[0].overflow || frame.underrun) begin
      counter_event e = new(frame.core_epoch, EVENT_OVERFLOWS, frame.read_time, context_packet.last_time + 1.0s, !frame.underrun);
      events.push_back(e);
      if (!frame.underrun) overflow_frames_seen++;
    end

    // latency from the hop's first sample to the frame's last beat
    begin
      longint latency = packets[packets.size() - 1].last_cycle - frame.hop_cycle;
      if (frame.hop_pace <= 130 && latency > latency_max) latency_max = latency;
      if (latency_checked && !cut && frame.hop_pace <= 130 && latency > 1800)
        fail($sformatf("frame %0d took %0d cycles from its hop's first sample to its last beat", frame.frame_number, latency));
    end
    if ($test$plusargs("frames")) begin
      string flags = "";
      if (frame.underrun) flags = {flags, ", underrun"};
      if (frame.skipped) flags = {flags, ", after a skip"};
      if (context_packet.words[5][1]) flags = {flags, ", overflow"};
      note($sformatf("frame %0d window %0d read %0d: %0d spans%s, latency %0d after a hop pace of %0d",
                     frame.frame_number, frame.window_index, frame.read_cycle, span_count, flags,
                     packets[packets.size() - 1].last_cycle - frame.hop_cycle, frame.hop_pace));
    end
    context_cycles.push_back(context_packet.first_cycle);
    context_spans.push_back(span_count);
    if (!cut) tally_frame(frame, packets);
    if (!cut) begin
      packing_t packing;
      packing.read_cycle = frame.read_cycle;
      packing.context_first = packets[0].first_cycle;
      packing.context_last = packets[0].last_cycle;
      packing.data_first = (packets.size() > 1) ? packets[1].first_cycle : -1;
      packing.frame_last = packets[packets.size() - 1].last_cycle;
      packing.spans = span_count;
      packings.push_back(packing);
    end
  endtask

  function automatic void tally_frame(frame_record frame, observed_packet packets[$]);
    int spans = packets.size() - 1;
    bit all_odd = 1;
    int bin_total = 0;
    logic [511:0] map;
    for (int w = 0; w < 16; w++) map[32 * w +: 32] = packets[0].words[6 + w];
    for (int i = 1; i < packets.size(); i++) begin
      int first = packets[i].words[4][31:16];
      int length = packets[i].words[4][15:0];
      bin_total += length;
      if (length % 2 == 0) all_odd = 0;
      if (first <= 250 && first + length - 1 >= 262 && packets[i].words[5][7:0] >= 3) joined_peak_frames++;
    end
    if (spans == 1 && bin_total == 512) full_frames++;
    if (spans == 16 && all_odd && bin_total >= 480) sixteen_odd_frames++;
    if (!frame.underrun) begin
      if (map != previous_map) map_change_streak++;
      else map_change_streak = 0;
      if (map_change_streak > map_change_longest) map_change_longest = map_change_streak;
      previous_map = map;
    end
    if (frame.window_index == corner_window) begin
      corner_frames++;
      if (packets[0].words[5][1]) corner_overflow_frames++;
    end
    if (tone_window >= 0 && frame.window_index >= tone_window && packets[0].words[5][1])
      for (int i = 1; i < packets.size(); i++) begin
        int first = packets[i].words[4][31:16];
        int length = packets[i].words[4][15:0];
        if (tone_bin >= first && tone_bin < first + length && packets[i].words[5][7:0] == 4 &&
            packets[i].words[6 + tone_bin - first][15:0] == 16'hf800) tone_clipped_frames++;
      end
  endfunction

  initial begin : packet_checker
    reset_hypotheses();
    forever begin
      observed_packet packet;
      next_observed(packet);
      checker_idle = 0;
      if (packet.reset_marker) begin
        // everything of the old core epoch is gone
        frame_record kept[$];
        kept.delete();
        foreach (frames[i]) if (frames[i].core_epoch == core_epoch) kept.push_back(frames[i]);
        frames = kept;
        context_count = 0;
        data_count = 0;
        drops_total = 0;
        drop_flag_pending = 0;
        reset_hypotheses();
        compact_writes();
        checker_run_epoch = run_epoch;
      end else if (packet.words[0][31:28] == 4'h4 && packet.words.size() == 24) begin
        handle_context(packet);
      end else begin
        fail($sformatf("packet with header %h and %0d words where a context packet belongs", packet.words[0], packet.words.size()));
      end
      checker_idle = (observed.size() == 0);
    end
  end

  // counters read under traffic, judged once every event is known
  function automatic void check_counter_reads();
    foreach (counter_reads[r]) begin
      counter_read entry = counter_reads[r];
      event_kind_t kind;
      int lower = 0;
      int upper = 0;
      case (entry.address)
        ADDRESS_FRAMES: kind = EVENT_FRAMES;
        ADDRESS_DROPS: kind = EVENT_DROPS;
        ADDRESS_UNDERRUNS: kind = EVENT_UNDERRUNS;
        default: kind = EVENT_OVERFLOWS;
      endcase
      foreach (events[e]) begin
        if (events[e].core_epoch != entry.core_epoch || events[e].kind != kind) continue;
        if (events[e].certain && events[e].latest < entry.t_lo) lower++;
        if (events[e].earliest <= entry.t_hi) upper++;
      end
      // frames still in flight at the end may add to the count
      if (kind == EVENT_FRAMES || kind == EVENT_OVERFLOWS)
        foreach (frames[i]) if (frames[i].core_epoch == entry.core_epoch && frames[i].read_time <= entry.t_hi) upper++;
      if (entry.value[31:16] != 0 || entry.value[15:0] < lower || entry.value[15:0] > upper)
        fail($sformatf("register %h read %0d between %0t and %0t ns, expected %0d to %0d",
                       entry.address, entry.value, entry.t_lo, entry.t_hi, lower, upper));
    end
  endfunction

  task automatic finish_run();
    wait_quiet(60us);
    check_counter_reads();
    note($sformatf("%0d frames checked, %0d dropped, %0d underrun, %0d overflow, %0d skipped windows, %0d cut packets, largest latency %0d cycles, up to %0d readings of uncertain writes, %0d ring accesses, %0d bus cycles",
                   frames_checked, frames_dropped_seen, underrun_frames_seen, overflow_frames_seen, skipped_windows_total,
                   packets_cut, latency_max, hypotheses_peak, accesses_done, agg_checked));
    if (frames_checked == 0) fail("no frame was checked");
    if (error_count == 0) $display("BENCH PASS");
    $finish;
  endtask

  // quiescent counters, exact
  task automatic check_counters_now();
    read_check(ADDRESS_FRAMES);
    read_check(ADDRESS_DROPS);
    read_check(ADDRESS_UNDERRUNS);
    read_check(ADDRESS_OVERFLOWS);
  endtask

  function automatic logic [31:0] detect_word(int smoothing, int shift, int hysteresis);
    return {13'h0, 3'(hysteresis), 4'h0, 4'(shift), 4'h0, 4'(smoothing)};
  endfunction

  // hop plans
  function automatic void plan_hops(int count, int regime);
    for (int h = 0; h < count; h++) hop_regime.push_back(regime);
  endfunction

  task automatic start_traffic();
    ddc_produce = 1;
    set_enable(1);
  endtask

  // runs
  int chirp_table;

  // sustained workload at the nominal rate, full occupancy and sixteen odd spans
  task automatic run_workload();
    chirp_table = make_chirp_table(20000.0);
    hop_regime.push_back(chirp_table);
    noise_amplitude = 48;
    bring_up(0, detect_word(1, 0, 1), SCALE_RESET);
    start_traffic();
    wait_frames(14);
    write_register(ADDRESS_DETECT, detect_word(1, 5, 1));
    wait_frames(18);
    write_register(ADDRESS_DETECT, detect_word(1, 0, 1));
    wait_frames(12);
    ddc_stop();
    wait_quiet(40us);
    check_counters_now();
    if (full_frames < 10 || sixteen_odd_frames < 10)
      fail($sformatf("%0d full-occupancy frames and %0d frames of sixteen odd spans, ten of each expected", full_frames, sixteen_odd_frames));
    report_workload();
    finish_run();
  endtask

  task automatic report_workload();
    // mean spacing of context packets between two frames of the same kind, after the first frames
    int first = 4;
    int last = context_cycles.size() - 1;
    while (last > first && context_spans[last] != context_spans[first]) last--;
    if (last <= first) begin
      fail("too few frames to measure the transform rate");
      return;
    end
    $display("FIGURE transform_cycles %0d", $rtoi((context_cycles[last] - context_cycles[first]) / real'(last - first) + 0.5));
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // random occupancy, more than sixteen runs, merging and ties
  task automatic run_random();
    for (int h = 0; h < 120; ) begin
      int regime = make_random_map_table(($urandom_range(0, 2) == 0) ? 12 : 60);
      int length = $urandom_range(2, 4);
      plan_hops(length, regime);
      h += length;
    end
    noise_amplitude = 4;
    bring_up(0, detect_word(0, 5, 1), SCALE_RESET);
    start_traffic();
    wait_frames(44);
    ddc_stop();
    wait_quiet(40us);
    check_counters_now();
    finish_run();
  endtask

  // egress backpressure, short and sustained, whole-frame drops
  task automatic run_backpressure();
    chirp_table = make_chirp_table(20000.0);
    for (int h = 0; h < 140; ) begin
      int regime = ($urandom_range(0, 2) == 0) ? chirp_table : make_random_map_table(40);
      int length = $urandom_range(3, 6);
      plan_hops(length, regime);
      h += length;
    end
    noise_amplitude = 16;
    drops_allowed = 1;
    latency_checked = 0;
    bring_up(0, detect_word(0, 5, 1), SCALE_RESET);
    start_traffic();
    tready_percent = 70;
    wait_frames(8);
    tready_percent = 100;
    tready_low_until = cyc + 4000;
    wait_core_cycles(4000);
    wait_frames(6);
    read_check(ADDRESS_DROPS);
    for (int i = 0; i < 10; i++) begin
      tready_low_until = cyc + $urandom_range(40, 700);
      tready_percent = $urandom_range(30, 100);
      wait_core_cycles($urandom_range(800, 1500));
    end
    tready_percent = 50;
    wait_frames(6);
    tready_percent = 100;
    ddc_stop();
    wait_quiet(60us);
    check_counters_now();
    if (frames_dropped_seen == 0) fail("the sustained backpressure dropped no frame");
    finish_run();
  endtask

  // DDC pauses, bursts, underrun frames, skipped windows, the late hop that catches up
  task automatic run_ddc();
    chirp_table = make_chirp_table(20000.0);
    hop_regime.push_back(chirp_table);
    noise_amplitude = 32;
    bring_up(0, detect_word(0, 5, 1), SCALE_RESET);
    ddc_backlog_limit = 4096;
    start_traffic();
    wait_frames(6);
    // a pause at the start of a hop, then the backlog at one sample per cycle
    ddc_pause_at_hop_cycles = 300;
    ddc_pause_at_hop = 1;
    wait_frames(5);
    ddc_pause_at_hop_cycles = 300;
    ddc_pause_at_hop = 1;
    wait_frames(5);
    // a pause after the window's first new samples leaves later ones missing at the read
    for (int i = 0; i < 4; i++) begin
      ddc_pause_at_hop_offset = 90 + 20 * i;
      ddc_pause_at_hop_cycles = 650;
      ddc_pause_at_hop = 1;
      wait_frames(3);
    end
    ddc_pause_at_hop_offset = 0;
    // and pauses anywhere
    for (int i = 0; i < 4; i++) begin
      wait_core_cycles($urandom_range(100, 700));
      ddc_pause_until = cyc + $urandom_range(150, 420);
      wait_core_cycles(1200);
    end
    wait_frames(3);
    // a long pause and a burst skip windows
    ddc_pause_until = cyc + 1500;
    wait_core_cycles(3500);
    wait_frames(3);
    ddc_pause_until = cyc + 2300;
    wait_core_cycles(4500);
    wait_frames(3);
    // uneven arrival around the nominal rate
    ddc_jitter = 10;
    wait_frames(6);
    ddc_jitter = 0;
    ddc_stop();
    wait_quiet(60us);
    check_counters_now();
    if (underrun_frames_seen < 3) fail($sformatf("%0d underrun frames were made, three or more expected", underrun_frames_seen));
    if (skipped_windows_total == 0) fail("no window was skipped");
    finish_run();
  endtask

  // the detector is taken to read a threshold within this many cycles of the earliest time it could
  int visit_spread = 120;

  // bin whose next visit by the detector is surely later than the access

  function automatic int late_bin();
    longint now = cyc;
    for (int tries = 0; tries < 4000; tries++) begin
      int bin = $urandom_range(0, 511);
      int position = bit_reverse9(bin);
      bit ok = 1;
      foreach (frames[i]) begin
        longint early = frames[i].read_cycle + 530 + position;
        if (early + visit_spread >= now - 4 && early <= now + 260) ok = 0;
      end
      if (ok) return bin;
    end
    return -1;
  endfunction

  // ring accesses under traffic, while an access is busy, errors, read-only writes
  task automatic run_ring();
    logic [15:0] missing[5] = '{16'h000a, 16'h0fff, 16'h1200, 16'h8000, 16'hffff};
    logic [15:0] read_only[6] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_FRAMES, ADDRESS_DROPS, ADDRESS_UNDERRUNS, ADDRESS_OVERFLOWS};
    logic [7:0] status;
    logic [31:0] value;
    realtime t_lo;
    realtime t_hi;
    bit crossed;
    for (int h = 0; h < 120; ) begin
      int regime = make_random_map_table(30);
      int length = $urandom_range(3, 5);
      plan_hops(length, regime);
      h += length;
    end
    noise_amplitude = 4;
    bring_up(0, detect_word(0, 5, 1), SCALE_RESET);
    start_traffic();
    wait_frames(4);

    // every register under traffic
    for (logic [15:0] a = 0; a <= ADDRESS_OVERFLOWS; a++) read_check(a);

    // thresholds under traffic
    for (int i = 0; i < 10; i++) begin
      int bin = $urandom_range(0, 511);
      logic [15:0] level = ($urandom_range(0, 1) == 0) ? 16'h0000 : 16'hffff;
      write_register(ADDRESS_THRESHOLD + bin, {16'h0, level});
      read_check(ADDRESS_THRESHOLD + bin);
      wait_core_cycles($urandom_range(0, 700));
    end

    // no register here
    foreach (missing[i]) begin
      logic [15:0] address = missing[i];
      access(1, address, $urandom, status, value, t_lo, t_hi);
      if (status != STATUS_ERROR) fail($sformatf("write to %h answered %h", address, status));
      access(0, address, $urandom, status, value, t_lo, t_hi);
      if (status != STATUS_ERROR) fail($sformatf("read of %h answered %h", address, status));
    end

    // read-only registers ignore writes
    foreach (read_only[i]) begin
      logic [15:0] address = read_only[i];
      access(1, address, 32'h0000ffff, status, value, t_lo, t_hi);
      if (status != STATUS_DONE) fail($sformatf("write to read-only %h answered %h", address, status));
      read_check(address);
    end

    // parity does not exist in this revision
    write_register(ADDRESS_CONTROL, 32'h3);
    control_value = 32'h1;
    read_check(ADDRESS_CONTROL);
    wait_frames(2);

    // a frame that meets an access in flight starts nothing
    for (int i = 0; i < 3; i++) begin
      int bin = late_bin();
      int other = (bin + 1 + $urandom_range(0, 509)) % 512;
      logic [15:0] level = ~threshold_value[bin];
      logic [15:0] old_other = threshold_value[other];
      int serial;
      logic [7:0] bytes[$];
      if (bin < 0) begin
        fail("no threshold bin with a late visit was found");
        break;
      end
      for (int b = 0; b < 9; b++) bytes.push_back(ring_frame_byte(b, 1, ADDRESS_THRESHOLD + bin, {16'h0, level}));
      access_start_time = $realtime;
      send_frame_answer(bytes, serial, status, value);
      if (status != STATUS_BUSY) fail($sformatf("threshold write answered %h, expected busy", status));
      bytes.delete();
      for (int b = 0; b < 9; b++) bytes.push_back(ring_frame_byte(b, 1, ADDRESS_THRESHOLD + other, {16'h0, ~old_other}));
      send_frame_answer(bytes, serial, status, value);
      if (status != STATUS_BUSY) fail($sformatf("frame during an access in flight answered %h, expected busy", status));
      access(1, ADDRESS_THRESHOLD + bin, {16'h0, level}, status, value, t_lo, t_hi, 1, ring_capture_8[serial - 1]);
      threshold_value[bin] = level;
      note_write(WRITE_THRESHOLD, bin, {16'h0, level}, t_lo, t_hi);
      read_check(ADDRESS_THRESHOLD + other);
      if (threshold_value[other] != old_other) fail("bench bookkeeping");
    end

    // a different frame discards a held result, and the same frame after its result is new
    begin
      int serial;
      logic [7:0] bytes[$];
      for (int b = 0; b < 9; b++) bytes.push_back(ring_frame_byte(b, 1, ADDRESS_STREAM_ID, stream_id_value));
      send_frame_answer(bytes, serial, status, value);
      if (status != STATUS_BUSY) fail($sformatf("write answered %h, expected busy", status));
      ring_idle(30);
      read_check(ADDRESS_SCALE);
      send_frame_answer(bytes, serial, status, value);
      if (status != STATUS_BUSY) fail($sformatf("write after a discarded result answered %h, expected busy", status));
      ring_idle(30);
      send_frame_answer(bytes, serial, status, value);
      if (status != STATUS_DONE) fail($sformatf("repeated write answered %h, expected done", status));
      send_frame_answer(bytes, serial, status, value);
      if (status != STATUS_BUSY) fail($sformatf("the same frame after its result answered %h, expected busy", status));
      ring_idle(30);
      send_frame_answer(bytes, serial, status, value);
      if (status != STATUS_DONE) fail($sformatf("repeat answered %h, expected done", status));
    end

    // short, long and passing frames
    begin
      int serial;
      logic [7:0] bytes[$];
      for (int b = 0; b < 6; b++) bytes.push_back(ring_frame_byte(b, 1, ADDRESS_CONTROL, 32'h0));
      send_frame(bytes, serial);
      ring_idle(30);
      read_check(ADDRESS_CONTROL);
      for (int n = 0; n < 6; n++) begin
        bytes.delete();
        bytes.push_back(8'($urandom_range(1, 255)));
        for (int b = 1; b < 9 + $urandom_range(0, 4); b++) bytes.push_back(8'($urandom));
        send_frame(bytes, serial);
        ring_idle($urandom_range(0, 3));
      end
      bytes.delete();
      for (int b = 0; b < 12; b++) bytes.push_back((b < 9) ? ring_frame_byte(b, 0, ADDRESS_ID, 32'h0) : 8'($urandom));
      send_frame(bytes, serial);
      ring_idle(20);
      send_frame_answer(bytes, serial, status, value);
      if (status != STATUS_DONE || value != ID_VALUE) fail($sformatf("long frame read of ID answered %h with %h", status, value));
    end

    wait_frames(4);
    for (logic [15:0] a = 0; a <= ADDRESS_OVERFLOWS; a++) read_check(a);
    ddc_stop();
    wait_quiet(60us);
    check_counters_now();
    finish_run();
  endtask

  // frame-shaping configuration written at random cycles under traffic
  task automatic run_config();
    logic [8:0] schedules[$] = '{9'h1ff, 9'h1fe, 9'h0ff, 9'h17f, 9'h1f7, 9'h1bf, 9'h1fb, 9'h1df};
    chirp_table = make_chirp_table(9000.0);
    for (int h = 0; h < 120; ) begin
      int regime = ($urandom_range(0, 3) == 0) ? chirp_table : make_random_map_table(30);
      int length = $urandom_range(2, 5);
      plan_hops(length, regime);
      h += length;
    end
    noise_amplitude = 8;
    bring_up(0, detect_word(0, 5, 1), SCALE_RESET);
    start_traffic();
    wait_frames(3);
    for (int i = 0; i < 22; i++) begin
      wait_core_cycles($urandom_range(100, 1100));
      if ($urandom_range(0, 1) == 0) write_register(ADDRESS_SCALE, {23'h0, schedules[$urandom_range(0, schedules.size() - 1)]});
      else write_register(ADDRESS_DETECT, detect_word($urandom_range(0, 3), $urandom_range(4, 6), $urandom_range(0, 7)));
    end
    wait_frames(3);
    read_check(ADDRESS_SCALE);
    read_check(ADDRESS_DETECT);
    ddc_stop();
    wait_quiet(60us);
    check_counters_now();
    finish_run();
  endtask

  // write that is started but not repeated, so that a reset can meet it
  task automatic start_only(input bit write, input logic [15:0] address, input logic [31:0] data, output int serial);
    logic [7:0] bytes[$];
    for (int b = 0; b < 9; b++) bytes.push_back(ring_frame_byte(b, write, address, data));
    send_frame(bytes, serial);
  endtask

  task automatic ddc_silence();
    ddc_produce = 0;
    ddc_backlog = 0;
  endtask

  task automatic expect_disabled(input int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
      if (ddc_ready === 1'b1) begin
        fail("ddc_ready rose although no enable was written after the core reset");
        break;
      end
    end
  endtask

  // after a reset, the frame of an access met by it, repeated until its result
  task automatic finish_interrupted(input logic [15:0] address, input logic [31:0] data, input int start_serial,
                                    output bit crossed);
    host_request request = new(HOST_WRITE, 1, address, data);
    request.resumed = 1;
    request.resumed_start = ring_capture_8.exists(start_serial) ? ring_capture_8[start_serial] : $realtime;
    host(request);
    crossed = request.crossed;
  endtask

  // core reset alone
  task automatic run_core_reset();
    bit crossed;
    logic [31:0] detect = detect_word(0, 5, 1);
    int serial;
    chirp_table = make_chirp_table(20000.0);
    for (int h = 0; h < 400; ) begin
      int regime = ($urandom_range(0, 1) == 0) ? chirp_table : make_random_map_table(30);
      plan_hops(3, regime);
      h += 3;
    end
    noise_amplitude = 16;
    bring_up(0, detect, SCALE_RESET);
    start_traffic();
    wait_frames(7);

    // in mid-traffic
    wait_core_cycles($urandom_range(0, 511));
    core_reset(4 * core_period);
    expect_disabled(200);
    program_again(detect, SCALE_RESET);
    set_enable(1);
    wait_frames(6);

    // in mid-packet: the cut packet, the empty beat, then a context packet
    while (!(beats_in_packet >= 5 && packet_size_words >= 40)) @(posedge clk_core);
    #(core_period * 0.3);
    core_reset(4 * core_period);
    expect_disabled(100);
    if (packets_cut == 0) fail("the core reset cut no packet");
    program_again(detect, SCALE_RESET);
    set_enable(1);
    wait_frames(6);

    // an enable already carried out is not carried out again after the reset
    core_reset(4 * core_period);
    expect_disabled(400);
    read_check(ADDRESS_CONTROL);

    // in mid-handshake: an enable whose first frame met the reset is neither repeated nor invented
    ddc_silence();
    for (int k = 0; k < 4; k++) begin
      enable_state = 2;
      start_only(1, ADDRESS_CONTROL, 32'h1, serial);
      #(core_period * (3 * k + 0.4));
      core_reset(4 * core_period);
      expect_disabled(300);
      read_check(ADDRESS_CONTROL);
      expect_disabled(100);
    end

    // a long reset answers not-ready
    fork
      core_reset(2us);
      begin
        logic [31:0] value;
        logic [7:0] status;
        logic [7:0] bytes[$];
        ring_idle(5);
        for (int b = 0; b < 9; b++) bytes.push_back(ring_frame_byte(b, 0, ADDRESS_ID, 32'h0));
        send_frame_answer(bytes, serial, status, value);
        if (status != STATUS_NOT_READY) fail($sformatf("access during a core reset answered %h", status));
      end
    join

    // an access in the first cycle after the reset ends: the reset ends just before the node takes the ninth byte
    for (int k = 0; k < 3; k++) begin
      logic [31:0] value = $urandom;
      fork
        start_only(1, ADDRESS_STREAM_ID, value, serial);
        begin
          bit seen = 0;
          while (!seen) begin
            @(posedge clk_ring);
            #1;
            seen = ring_in_valid && ring_drive_position == 8;
          end
          #(k * 2.0);
          core_reset(4 * core_period);
        end
      join
      finish_interrupted(ADDRESS_STREAM_ID, value, serial, crossed);
      stream_id_value = value;
      read_check(ADDRESS_STREAM_ID);
    end
    program_again(detect, SCALE_RESET);
    ddc_produce = 1;
    set_enable(1);
    wait_frames(6);
    ddc_stop();
    wait_quiet(60us);
    check_counters_now();
    finish_run();
  endtask

  // unaddressed frames passing through while other things happen
  bit ring_traffic_on = 0;

  task automatic ring_traffic();
    while (ring_traffic_on) begin
      int serial;
      logic [7:0] bytes[$];
      bytes.push_back(8'($urandom_range(1, 255)));
      for (int b = 1; b < 9; b++) bytes.push_back(8'($urandom));
      send_frame(bytes, serial);
      ring_idle($urandom_range(0, 2));
    end
  endtask

  // ring reset alone
  task automatic run_ring_reset();
    logic [31:0] detect = detect_word(0, 5, 1);
    int serial;
    for (int h = 0; h < 200; ) begin
      int regime = make_random_map_table(30);
      plan_hops(3, regime);
      h += 3;
    end
    noise_amplitude = 4;
    bring_up(0, detect, SCALE_RESET);
    start_traffic();
    wait_frames(4);

    // in mid-traffic on the ring
    ring_traffic_on = 1;
    fork
      ring_traffic();
      begin
        ring_idle($urandom_range(20, 40));
        #(ring_period * 0.37);
        ring_reset(4 * ring_period);
        ring_idle(10);
        ring_traffic_on = 0;
      end
    join
    wait_node_ready();
    ring_idle(4);
    read_check(ADDRESS_DETECT);

    // in mid-handshake, after odd and even numbers of accesses; the write changes the hysteresis
    for (int k = 0; k < 6; k++) begin
      logic [31:0] value = detect_word(0, 5, 1 + k % 2);
      bit crossed;
      if ((accesses_done % 2) != (k % 2)) read_check(ADDRESS_ID);
      start_only(1, ADDRESS_DETECT, value, serial);
      #(ring_period * (k + 0.5));
      ring_reset(4 * ring_period);
      wait_node_ready();
      finish_interrupted(ADDRESS_DETECT, value, serial, crossed);
      read_check(ADDRESS_DETECT);
    end

    // a threshold access waits for its bin's visit, so the reset surely meets it in flight
    for (int k = 0; k < 3; k++) begin
      int bin = late_bin();
      bit crossed;
      logic [15:0] level;
      if (bin < 0) begin
        fail("no threshold bin with a late visit was found");
        break;
      end
      level = ~threshold_value[bin];
      start_only(1, ADDRESS_THRESHOLD + bin, {16'h0, level}, serial);
      #(ring_period * (2 + k) + 10.0);
      ring_reset(4 * ring_period);
      wait_node_ready();
      finish_interrupted(ADDRESS_THRESHOLD + bin, {16'h0, level}, serial, crossed);
      read_check(ADDRESS_THRESHOLD + bin);
    end

    // an access in the first ring cycle after the reset ends
    for (int k = 0; k < 4; k++) begin
      logic [31:0] value = detect_word(0, 5, 1 + k % 2);
      logic [7:0] status;
      logic [31:0] data;
      bit crossed;
      ring_idle(1);
      #(ring_period * 0.5);
      fork
        ring_reset(4 * ring_period);
        first_after_ring_reset(1, ADDRESS_DETECT, value, serial, status, data);
      join
      if (status != STATUS_BUSY) fail($sformatf("write in the first ring cycle after the reset answered %h, expected busy", status));
      finish_interrupted(ADDRESS_DETECT, value, serial, crossed);
      read_check(ADDRESS_DETECT);
      read_check(ADDRESS_SCALE);
    end

    // the datapath ran on with its configuration
    wait_frames(6);
    ddc_stop();
    wait_quiet(60us);
    check_counters_now();
    finish_run();
  endtask

  // both resets at their minimum length, alone and together, and swept over a transfer
  task automatic run_resets();
    bit crossed;
    logic [31:0] detect = detect_word(0, 5, 1);
    int serial;
    chirp_table = make_chirp_table(20000.0);
    for (int h = 0; h < 400; ) begin
      int regime = ($urandom_range(0, 1) == 0) ? chirp_table : make_random_map_table(30);
      plan_hops(3, regime);
      h += 3;
    end
    noise_amplitude = 16;
    bring_up(1, detect, SCALE_RESET);
    start_traffic();
    wait_frames(4);

    // from a running state, each alone and both
    wait_core_cycles($urandom_range(0, 511));
    #(core_period * 0.5);
    core_reset(4 * core_period);
    expect_disabled(50);
    program_again(detect, SCALE_RESET);
    set_enable(1);
    wait_frames(3);
    #(ring_period * 0.3);
    ring_reset(4 * ring_period);
    wait_node_ready();
    read_check(ADDRESS_CONTROL);
    wait_frames(3);
    #(ring_period * 0.6);
    both_resets(4 * ring_period);
    wait_node_ready();
    expect_disabled(50);
    program_again(detect, SCALE_RESET);
    ddc_stop();

    // core reset in each core cycle of a ring-to-core transfer
    ddc_silence();
    for (int k = 0; k < 14; k++) begin
      logic [31:0] value = {23'h0, 9'($urandom)};
      start_only(1, ADDRESS_SCALE, value, serial);
      while (!ring_capture_8.exists(serial)) @(posedge clk_core);
      #(core_period * k + $urandom_range(0, 7));
      core_reset(4 * core_period);
      expect_disabled(40);
      read_check(ADDRESS_SCALE);
      write_register(ADDRESS_SCALE, value);
      read_check(ADDRESS_SCALE);
    end

    // ring reset in each ring cycle of the transfer, from the frame's seventh byte on
    for (int k = 0; k < 9; k++) begin
      logic [31:0] value = $urandom;
      fork
        start_only(1, ADDRESS_STREAM_ID, value, serial);
        begin
          #(ring_period * (6 + k) + $urandom_range(1, 30));
          ring_reset(4 * ring_period);
        end
      join
      wait_node_ready();
      finish_interrupted(ADDRESS_STREAM_ID, value, serial, crossed);
      read_check(ADDRESS_STREAM_ID);
    end

    // both at once with a write pending, the ring clock at different phases
    for (int k = 0; k < 8; k++) begin
      ring_stretch = $urandom_range(0, 39) + 0.25 * k;
      ring_idle(2);
      enable_state = 2;
      start_only(1, ADDRESS_CONTROL, 32'h1, serial);
      #(core_period * k + $urandom_range(0, 5));
      both_resets(4 * ring_period);
      wait_node_ready();
      expect_disabled(300);
      read_check(ADDRESS_CONTROL);
      expect_disabled(100);
    end

    // back to traffic
    write_register(ADDRESS_STREAM_ID, $urandom);
    write_register(ADDRESS_DETECT, detect);
    ddc_produce = 1;
    set_enable(1);
    wait_frames(4);
    ddc_stop();
    wait_quiet(60us);
    check_counters_now();
    finish_run();
  endtask

  // the DDC pauses until every frame has left, and the disable then lands between the last sample of the next
  // window and its first bin, so that only the transform holds a frame while the block drains
  task automatic disable_behind_lone_frame();
    frame_record lone;
    ddc_stop();
    wait_quiet(40us);
    ddc_produce = 1;
    while (!(reads.size() > 0 && sample_count > reads[0].timestamp + 511)) @(posedge clk_core);
    lone = reads[0];
    set_enable(0);
    for (int j = writes.size() - 1; j >= 0; j--) begin
      int after;
      if (writes[j].kind != WRITE_ENABLE) continue;
      after = $rtoi((writes[j].t_lo - lone.read_time) / core_period);
      note($sformatf("the disable reached the node %0d cycles after the read of frame %0d started", after, lone.frame_number));
      if (after > 500) fail($sformatf("the disable came %0d cycles after the read of frame %0d started, too late to meet it in the transform alone",
                                      after, lone.frame_number));
      break;
    end
  endtask

  // A disable that lands between a window's trigger and the start of its read, so that the read never starts.
  // The DDC pauses for 264 cycles at the start of a hop and then catches up at one sample a cycle for about 200
  // samples beyond the next trigger, so the trigger after that comes about 200 cycles before the read in
  // progress ends. The disable is written at once and lands about 70 cycles later.
  task automatic disable_in_read_gap();
    frame_record gap_read = null;
    longint trigger;
    longint limit;
    ddc_backlog_limit = 4096;
    ddc_pause_at_hop_offset = 0;
    ddc_pause_at_hop_cycles = 264;
    ddc_pause_at_hop = 1;
    limit = cyc + 4000;
    while (gap_read == null && cyc < limit) begin
      @(posedge clk_core);
      if (reads.size() > 1 && reads[reads.size() - 1].read_cycle > cyc + 100) gap_read = reads[reads.size() - 1];
    end
    ddc_backlog_limit = 4;
    if (gap_read == null) begin
      fail("no window was triggered 100 cycles before its read could start");
      set_enable(0);
      return;
    end
    set_enable(0);
    if (ddc_backlog > ddc_backlog_limit) ddc_backlog = ddc_backlog_limit;
    trigger = gap_read.hop_cycle + gap_read.hop_pace;
    if (!gap_read.cancelled)
      fail($sformatf("the disable did not land between the trigger of window %0d in cycle %0d and its read in cycle %0d",
                     gap_read.window_index, trigger, gap_read.read_cycle));
    else
      note($sformatf("the disable landed with ddc_ready high up to cycle %0d and low in cycle %0d, %0d cycles after window %0d was triggered and %0d before its read was due, and no read was placed",
                     enabled_until, disabled_from, disabled_from - trigger, gap_read.window_index, gap_read.read_cycle - disabled_from));
  endtask

  // disable in traffic, thresholds while disabled, enable again
  task automatic run_enable();
    for (int h = 0; h < 200; ) begin
      int regime = make_random_map_table(30);
      plan_hops(3, regime);
      h += 3;
    end
    noise_amplitude = 4;
    bring_up(0, detect_word(0, 5, 1), SCALE_RESET);
    start_traffic();
    wait_frames(8);
    for (int round = 0; round < 4; round++) begin
      logic [31:0] status_value;
      realtime t_lo;
      realtime t_hi;
      if (round < 2) begin
        wait_core_cycles($urandom_range(0, 511));
        set_enable(0);
      end else if (round == 2) begin
        disable_behind_lone_frame();
      end else begin
        disable_in_read_gap();
      end
      // frames in flight finish, then both stream ports go quiet
      wait_quiet(40us);
      if (ddc_ready === 1'b1 || egress_tvalid === 1'b1) fail("stream ports not idle after the disable");
      reg_read(ADDRESS_STATUS, status_value, t_lo, t_hi);
      if (status_value != 0) fail($sformatf("STATUS reads %h after the block went idle", status_value));
      read_check(ADDRESS_CONTROL);
      for (int i = 0; i < 12; i++) begin
        int bin = $urandom_range(0, 511);
        write_register(ADDRESS_THRESHOLD + bin, {16'h0, ($urandom_range(0, 1) == 0) ? 16'h0000 : 16'hffff});
        read_check(ADDRESS_THRESHOLD + bin);
      end
      check_counters_now();
      wait_core_cycles(300);
      set_enable(1);
      wait_frames(7);
    end
    ddc_stop();
    wait_quiet(60us);
    check_counters_now();
    finish_run();
  endtask

  // the rotated full-scale corner and other scale schedules
  task automatic run_overflow();
    logic [8:0] schedules[7] = '{9'h000, 9'h0f0, 9'h155, 9'h0aa, 9'h1fe, 9'h1ff, 9'h0ff};
    int corner_table = make_corner_table();
    int quiet_table = make_zero_table();
    int strong_table = make_chirp_table(30000.0);
    chirp_table = make_chirp_table(12000.0);
    plan_hops(6, chirp_table);
    corner_window = 6;
    plan_hops(2, corner_table);
    plan_hops(3, quiet_table);
    plan_hops(2, corner_table);
    plan_hops(4, chirp_table);
    plan_hops(200, strong_table);
    noise_amplitude = 0;
    bring_up(0, detect_word(0, 5, 1), SCALE_RESET);
    start_traffic();
    wait_frames(16);
    foreach (schedules[i]) begin
      write_register(ADDRESS_SCALE, {23'h0, schedules[i]});
      wait_frames(4);
    end

    // a tone that saturates only the last stage, negative in the imaginary part of a sum, and away from the
    // frame's last pair (bin 40 leaves at position 40)
    write_register(ADDRESS_SCALE, {23'h0, 9'h0ff});
    tone_window = switch_signal(make_negative_tone_table(tone_bin, 20000.0));
    wait_frames(7);
    ddc_stop();
    wait_quiet(60us);
    check_counters_now();
    if (overflow_frames_seen == 0) fail("no overflow frame was seen");
    if (corner_frames != 1 || corner_overflow_frames != 1)
      fail($sformatf("the rotated corner frame was seen %0d times with overflow %0d times, once each expected", corner_frames, corner_overflow_frames));
    if (tone_clipped_frames < 3)
      fail($sformatf("bin %0d was sent clipped at -32768 in %0d overflow frames, three or more expected", tone_bin, tone_clipped_frames));
    finish_run();
  endtask

  // a bin joining two runs with its peak early in the stream, maps changing every frame, the worst frame
  task automatic run_spans();
    real amplitude[512];
    int apart;
    int joined;
    foreach (amplitude[k]) amplitude[k] = 0.0;
    for (int k = 250; k <= 262; k++) if (k != 256) amplitude[k] = 1800.0;
    for (int k = 40; k < 60; k++) amplitude[k] = 900.0;
    apart = make_tone_table(amplitude);
    amplitude[256] = 16000.0;
    joined = make_tone_table(amplitude);
    chirp_table = make_chirp_table(20000.0);
    plan_hops(6, apart);
    plan_hops(6, joined);
    plan_hops(4, apart);
    plan_hops(5, joined);
    // few runs, so that the sent map is the detector's own and differs in every frame
    for (int h = 0; h < 16; h++) hop_regime.push_back(make_random_map_table(10));
    plan_hops(200, chirp_table);
    noise_amplitude = 0;
    bring_up(0, detect_word(0, 5, 1), SCALE_RESET);
    start_traffic();
    wait_frames(44);
    if (joined_peak_frames < 2) fail($sformatf("the joined span with its peak at bin 256 was sent in %0d frames", joined_peak_frames));
    if (map_change_longest < 12) fail($sformatf("the map changed in at most %0d frames in a row", map_change_longest));
    if (sixteen_odd_frames < 4) fail($sformatf("%0d frames of sixteen odd spans", sixteen_odd_frames));
    ddc_stop();
    wait_quiet(60us);
    check_counters_now();
    finish_run();
  endtask

  // restart cycles as the DDC port shows them, because ddc_ready rises in the cycle after the restart
  realtime core_edge_time = 0;
  longint core_edge_cycle = 0;
  bit restart_watch = 0;
  longint restart_cycle = -1;
  realtime restart_edge = 0;

  // whole core cycles from the node's capture of an enable's ninth byte to the edge that ends its restart cycle,
  // measured at every enable
  int ring_latency = 0;

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    core_edge_cycle = cyc;
    if (restart_watch && ddc_ready === 1'b1) begin
      restart_cycle = cyc - 1;
      restart_edge = $realtime - core_period;
      restart_watch = 0;
    end
  end

  // an enable whose restart cycle is measured
  task automatic enable_measured();
    int serial = ring_frame_serial + 1;
    longint limit;
    restart_cycle = -1;
    restart_watch = 1;
    set_enable(1);
    limit = cyc + 200;
    while (restart_watch && cyc < limit) @(posedge clk_core);
    if (restart_watch || !ring_capture_8.exists(serial)) begin
      restart_watch = 0;
      fail("ddc_ready did not rise after the enable");
      return;
    end
    ring_latency = $rtoi($floor((restart_edge - ring_capture_8[serial]) / core_period - 0.001));
  endtask

  // An enable whose restart lands in cycle target. Every aimed enable has its ninth byte captured at the same phase
  // of the core clock, so the latency measured at one holds for the next, and only the first can land a cycle off.
  // The host takes a request on the ring edge after it is queued and the node captures the ninth byte ten ring
  // cycles later, so one ring edge is moved to eleven ring periods before the capture by stretching a single high
  // phase.
  task automatic enable_at(input longint target);
    realtime capture = core_edge_time + (target - core_edge_cycle - ring_latency - 0.5) * core_period;
    realtime launch = capture - 11 * ring_period;
    realtime start;
    realtime remaining;
    @(posedge clk_ring);
    start = $realtime;
    #(ring_period * 0.75);
    remaining = launch - start - 2 * ring_period;
    if (remaining < 0) begin
      fail($sformatf("the enable for cycle %0d was started too late", target));
      enable_measured();
      return;
    end
    ring_stretch = remaining - ring_period * $floor(remaining / ring_period);
    while ($realtime < launch - 0.01) @(posedge clk_ring);
    #(ring_period * 0.25);
    if (reads.size() > 0) fail("a window read is still open at the aimed enable");
    enable_measured();
  endtask

  // where a restart lands against the frame that the packer is writing
  localparam int FACE_DATA = 0;
  localparam int FACE_GAP = 1;
  localparam int FACE_TAIL = 2;

  // a beat leaves the port four cycles after it is written into an empty FIFO
  localparam int FIFO_CYCLES = 4;

  typedef struct {
    int face;
    int frame_number;
    longint read_cycle;
    longint context_first;
    longint context_last;
    longint data_first;
    longint frame_last;
    longint aimed;
    longint landed;
  } restart_aim_t;

  // a beat written in the restart cycle is kept, and the tail holds the frame's last one to three beats
  function automatic int restart_face(longint landed, longint context_last, longint data_first, longint frame_last);
    longint context_written = context_last - FIFO_CYCLES;
    longint data_written = data_first - FIFO_CYCLES;
    longint frame_written = frame_last - FIFO_CYCLES;
    if (landed >= context_written && landed < data_written) return FACE_GAP;
    if (landed >= data_written && landed < frame_written - 3) return FACE_DATA;
    if (landed >= frame_written - 3 && landed < frame_written) return FACE_TAIL;
    return -1;
  endfunction

  function automatic int context_spans_at(longint first_cycle);
    foreach (context_cycles[c]) if (context_cycles[c] == first_cycle) return context_spans[c];
    return -1;
  endfunction

  function automatic frame_record current_frame(int number, bit started);
    foreach (frames[i])
      if (frames[i].run_epoch == run_epoch && frames[i].frame_number == number && (!started || frames[i].read_cycle <= cyc))
        return frames[i];
    return null;
  endfunction

  // a disable in mid-traffic, then an enable that lands while the drain writes a frame: in its data packets,
  // between its context packet and its first data packet, or with its last beats still to be written
  task automatic run_restart_drain();
    string face_name[3] = '{"data packets", "gap after the context packet", "last beats"};
    logic [15:0] values[512];
    restart_aim_t aims[$];
    int landed[3] = '{0, 0, 0};

    // sixteen spans of 29 bins in every frame from frame 3 on
    hop_regime.push_back(make_zero_table());
    noise_amplitude = 6000;
    bring_up(0, detect_word(0, 15, 0), SCALE_RESET);
    foreach (values[k]) values[k] = (k % 32 < 29) ? 16'h0000 : 16'hffff;
    load_thresholds(values);
    ddc_produce = 1;
    enable_measured();

    for (int round = 0; round < 12; round++) begin
      int last = (round == 0) ? 6 : 5;
      int face = (round + seed) % 3;
      frame_record closing = null;
      frame_record target = null;
      packing_t model;
      restart_aim_t aim;
      longint earliest;
      longint limit = cyc + 8000;

      // the disable lands after the last sample of the run's last window and before the next window is due
      while (closing == null && cyc < limit) begin
        @(posedge clk_core);
        closing = current_frame(last, 1);
        if (closing != null && sample_count <= closing.timestamp + 511) closing = null;
      end
      if (closing == null) begin
        fail($sformatf("round %0d: the read of frame %0d never started", round, last));
        break;
      end
      set_enable(0);

      // The target frame's packets leave at the same offsets from its read as those of the last whole frame of
      // sixteen spans. The frame before the last is packed while the last one is in the transform, but it is aimed
      // at only where the enable can follow the end of the last read, because a restart abandons a read in
      // progress. The enable also needs fifteen ring periods from here to its ninth byte.
      model.spans = 0;
      foreach (packings[p]) if (packings[p].spans == 16) model = packings[p];
      if (model.spans == 0) begin
        fail($sformatf("round %0d: no whole frame of sixteen spans to aim by", round));
        break;
      end
      earliest = closing.read_cycle + 512 + ring_latency + $rtoi(11 * ring_period / core_period) + 4;
      if (earliest < cyc + ring_latency + $rtoi(15 * ring_period / core_period) + 4)
        earliest = cyc + ring_latency + $rtoi(15 * ring_period / core_period) + 4;
      for (int back = round % 2; back >= 0; back--) begin
        longint shift;
        target = current_frame(last - back, 0);
        if (target == null) continue;
        shift = target.read_cycle - model.read_cycle;
        aim.face = face;
        aim.frame_number = target.frame_number;
        aim.read_cycle = target.read_cycle;
        aim.context_first = model.context_first + shift;
        aim.context_last = model.context_last + shift;
        aim.data_first = model.data_first + shift;
        aim.frame_last = model.frame_last + shift;

        // the gap and tail rounds step through every cycle of their face
        case (face)
          FACE_DATA: begin
            longint first = aim.data_first - FIFO_CYCLES;
            longint range;
            if (first < earliest) first = earliest;
            range = aim.frame_last - FIFO_CYCLES - 4 - first;
            aim.aimed = first + ((range > 0) ? $urandom_range(0, int'(range)) : 0);
          end
          FACE_GAP: aim.aimed = aim.context_last - FIFO_CYCLES + (round / 3) % (aim.data_first - aim.context_last);
          default: aim.aimed = aim.frame_last - FIFO_CYCLES - 3 + (round / 3) % 3;
        endcase
        if (aim.aimed >= earliest) break;
      end
      if (target == null || aim.aimed < earliest) begin
        fail($sformatf("round %0d: no frame to aim at", round));
        break;
      end
      enable_at(aim.aimed);
      aim.landed = restart_cycle;
      aims.push_back(aim);
    end

    wait_frames(5);
    ddc_stop();
    wait_quiet(60us);
    check_counters_now();

    // the aims, judged from the frames as they arrived
    foreach (aims[r]) begin
      restart_aim_t aim = aims[r];
      int face;
      bit whole = 0;
      foreach (packings[p])
        if (packings[p].read_cycle == aim.read_cycle) begin
          whole = 1;
          aim.context_first = packings[p].context_first;
          aim.context_last = packings[p].context_last;
          aim.data_first = packings[p].data_first;
          aim.frame_last = packings[p].frame_last;
        end
      face = (context_spans_at(aim.context_first) == 16) ? restart_face(aim.landed, aim.context_last, aim.data_first, aim.frame_last) : -1;
      note($sformatf("round %0d: restart aimed at the %s of frame %0d, %0d cycles after its first beat, landed %0d cycles after it%s",
                     r, face_name[aim.face], aim.frame_number, aim.aimed - aim.context_first, aim.landed - aim.context_first,
                     (face < 0) ? ", outside every face" : (face == aim.face) ? "" : $sformatf(", in the %s", face_name[face])));
      if (face >= 0) begin
        landed[face]++;
        if (!whole) fail($sformatf("frame %0d, which the packer was writing when the restart landed, did not arrive whole", aim.frame_number));
      end
    end
    note($sformatf("%0d frames in flight were lost to a restart", restart_lost_frames));
    foreach (landed[f]) if (landed[f] == 0) fail($sformatf("no restart landed in the %s of a frame", face_name[f]));
    finish_run();
  endtask

  // progress trace on request
  initial begin
    if ($test$plusargs("trace")) begin
      forever begin
        #10us;
        $display("[%0t] samples %0d frames %0d reads %0d beats %0d empty %0d observed %0d checked %0d enable %0d ready %b valid %b tvalid %b",
                 $realtime, sample_count, frames.size(), reads.size(), beats_total, empty_beats, observed.size(),
                 frames_checked, enable_state, ddc_ready, ddc_valid, egress_tvalid);
      end
    end
  end

  initial begin : main
    $timeformat(-9, 0, "", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    noise_seed = seed;
    note($sformatf("run %s, seed %0d, core period %0.3f ns, ring phase %0.2f ns", test_name, seed, core_period, ring_phase));
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "backpressure": run_backpressure();
      "ddc": run_ddc();
      "ring": run_ring();
      "config": run_config();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "resets": run_resets();
      "enable": run_enable();
      "overflow": run_overflow();
      "spans": run_spans();
      "restart_drain": run_restart_drain();
      default: begin
        fail($sformatf("no run named %s", test_name));
        $finish;
      end
    endcase
  end

endmodule
