package ifc_model_pkg;

  typedef logic [31:0] word_t;
  typedef word_t packet_t[$];

  typedef struct {
    logic [63:0] timestamp;
    logic [15:0] frame_number;
    logic [15:0] underrun_count;
    bit          underrun;
    bit          skipped;
    logic [8:0]  scale;
    logic [3:0]  smoothing;
    logic [3:0]  threshold_shift;
    logic [2:0]  hysteresis;
  } model_frame_t;

  typedef struct {
    int first;
    int last;
    int exponent;
  } model_span_t;

  localparam int POINTS = 512;
  localparam int MAX_SPANS = 16;
  localparam real PI = 3.14159265358979323846;
  localparam longint POWER_LIMIT = 64'h7fff_ffff;

  // vita 49.2 headers with tsi 0, tsf 1 and a zero packet count
  localparam word_t CONTEXT_HEADER = 32'h4010_0000;
  localparam word_t DATA_HEADER = 32'h1110_0000;
  localparam int CONTEXT_WORDS = 24;
  localparam int DATA_HEADER_WORDS = 6;

  // twiddle table
  int twiddle_re[POINTS];
  int twiddle_im[POINTS];
  bit twiddles_ready;

  function automatic int round_half_up(real value);
    return $rtoi($floor(value + 0.5));
  endfunction

  function automatic void make_twiddles();
    for (int e = 0; e < POINTS; e++) begin
      twiddle_re[e] = round_half_up(32768.0 * $cos(2.0 * PI * e / POINTS));
      twiddle_im[e] = round_half_up(-32768.0 * $sin(2.0 * PI * e / POINTS));
    end
    twiddles_ready = 1;
  endfunction

  // set by every saturation in the current transform. it is a package variable rather than an inout argument,
  // because Verilator 5.046 lost the flag when it was passed down through nested inout arguments
  bit saturated;

  function automatic int saturate(longint value);
    int result = int'(value);

    if (value > 32767) begin
      saturated = 1;
      result = 32767;
    end
    if (value < -32768) begin
      saturated = 1;
      result = -32768;
    end
    return result;
  endfunction

  function automatic int butterfly_output(int value, bit halve);
    int result;

    if (halve)
      result = value >>> 1;
    else
      result = saturate(longint'(value));
    return result;
  endfunction

  function automatic int bit_reverse(int index);
    int reversed = 0;

    for (int b = 0; b < 9; b++)
      reversed |= ((index >> b) & 1) << (8 - b);
    return reversed;
  endfunction

  function automatic void model_fft(input word_t window[512], input logic [8:0] scale,
                                    output logic signed [15:0] bin_re[512], output logic signed [15:0] bin_im[512],
                                    output bit overflow);
    int re[POINTS];
    int im[POINTS];
    int a_re;
    int a_im;
    int b_re;
    int b_im;

    if (!twiddles_ready)
      make_twiddles();

    for (int k = 0; k < POINTS; k++) begin
      re[k] = int'($signed(window[k][31:16]));
      im[k] = int'($signed(window[k][15:0]));
    end
    saturated = 0;

    for (int pair = 1; pair <= 4; pair++) begin
      int length = POINTS >> (2 * (pair - 1));
      int half = length / 2;
      int quarter = length / 4;

      // stage 2p-1
      for (int base = 0; base < POINTS; base += length)
        for (int j = 0; j < half; j++) begin
          int top = base + j;
          int bottom = top + half;

          a_re = re[top];
          a_im = im[top];
          b_re = re[bottom];
          b_im = im[bottom];
          re[top] = butterfly_output(a_re + b_re, scale[2 * pair - 2]);
          im[top] = butterfly_output(a_im + b_im, scale[2 * pair - 2]);
          re[bottom] = butterfly_output(a_re - b_re, scale[2 * pair - 2]);
          im[bottom] = butterfly_output(a_im - b_im, scale[2 * pair - 2]);
        end

      // stage 2p, with -j on the second half of each block
      for (int base = 0; base < POINTS; base += half)
        for (int j = 0; j < quarter; j++) begin
          int top = base + j;
          int bottom = top + quarter;

          a_re = re[top];
          a_im = im[top];
          b_re = re[bottom];
          b_im = im[bottom];
          if (base % length != 0) begin
            b_re = im[bottom];
            b_im = saturate(-longint'(re[bottom]));
          end
          re[top] = butterfly_output(a_re + b_re, scale[2 * pair - 1]);
          im[top] = butterfly_output(a_im + b_im, scale[2 * pair - 1]);
          re[bottom] = butterfly_output(a_re - b_re, scale[2 * pair - 1]);
          im[bottom] = butterfly_output(a_im - b_im, scale[2 * pair - 1]);
        end

      // twiddles
      for (int k = 0; k < POINTS; k++) begin
        int offset = k % length;
        int upper = (offset >= half) ? 1 : 0;
        int second = ((offset % half) >= quarter) ? 1 : 0;
        int e = ((POINTS / length) * (offset % quarter) * (upper + 2 * second)) % POINTS;
        longint product_re = longint'(re[k]) * twiddle_re[e] - longint'(im[k]) * twiddle_im[e] + 64'sd16384;
        longint product_im = longint'(re[k]) * twiddle_im[e] + longint'(im[k]) * twiddle_re[e] + 64'sd16384;

        re[k] = saturate(product_re >>> 15);
        im[k] = saturate(product_im >>> 15);
      end
    end

    // stage 9
    for (int k = 0; k < POINTS; k += 2) begin
      a_re = re[k];
      a_im = im[k];
      b_re = re[k + 1];
      b_im = im[k + 1];
      re[k] = butterfly_output(a_re + b_re, scale[8]);
      im[k] = butterfly_output(a_im + b_im, scale[8]);
      re[k + 1] = butterfly_output(a_re - b_re, scale[8]);
      im[k + 1] = butterfly_output(a_im - b_im, scale[8]);
    end

    for (int k = 0; k < POINTS; k++) begin
      bin_re[bit_reverse(k)] = 16'(re[k]);
      bin_im[bit_reverse(k)] = 16'(im[k]);
    end
    overflow = saturated;
  endfunction

  function automatic void model_spans(input bit map[512], output model_span_t spans[$], output int runs);
    int run_first[POINTS / 2];
    int run_last[POINTS / 2];
    int gap[POINTS / 2];
    bit gap_kept[POINTS / 2];
    int start;

    runs = 0;
    for (int k = 0; k < POINTS; k++) begin
      if (map[k] && (k == 0 || !map[k - 1]))
        run_first[runs] = k;
      if (map[k] && (k == POINTS - 1 || !map[k + 1])) begin
        run_last[runs] = k;
        runs++;
      end
    end

    // gap i lies between runs i and i+1
    for (int i = 0; i < runs - 1; i++)
      gap[i] = run_first[i + 1] - run_last[i] - 1;

    // keep the 15 longest gaps, the lower one first where lengths tie
    for (int i = 0; i < runs - 1; i++) begin
      int better = 0;

      for (int other = 0; other < runs - 1; other++)
        if (gap[other] > gap[i] || (gap[other] == gap[i] && other < i))
          better++;
      gap_kept[i] = runs <= MAX_SPANS || better < MAX_SPANS - 1;
    end

    spans.delete();
    if (runs > 0) begin
      start = run_first[0];
      for (int i = 0; i < runs - 1; i++)
        if (gap_kept[i]) begin
          spans.push_back('{first: start, last: run_last[i], exponent: 0});
          start = run_first[i + 1];
        end
      spans.push_back('{first: start, last: run_last[runs - 1], exponent: 0});
    end
  endfunction

  function automatic int fold(int value);
    return (value >= 0) ? value : -value - 1;
  endfunction

  function automatic word_t scaled_bin(logic signed [15:0] re, logic signed [15:0] im, int exponent);
    logic signed [15:0] shifted_re;
    logic signed [15:0] shifted_im;

    shifted_re = re >>> exponent;
    shifted_im = im >>> exponent;
    return {{4{shifted_re[11]}}, shifted_re[11:0], {4{shifted_im[11]}}, shifted_im[11:0]};
  endfunction

  class ifc_model;
    logic [31:0] stream_id;

    // thresholds are memory contents, so neither reset clears them
    local logic [15:0] threshold[POINTS];

    // detector state and the two maps in flight
    local longint smoothed[POINTS];
    local bit occupied[POINTS];
    local bit initialized;
    local bit map_next[POINTS];
    local bit map_after_next[POINTS];

    local bit last_overflow;
    local bit last_map[POINTS];
    local model_span_t last_spans[$];
    local int last_runs;

    function new();
      foreach (threshold[k])
        threshold[k] = '0;
      reset();
    endfunction

    // STREAM_ID is a register, so a core reset clears it as well
    function void reset();
      stream_id = '0;
      restart();
    endfunction

    function void restart();
      initialized = 0;
      for (int k = 0; k < POINTS; k++) begin
        smoothed[k] = 0;
        occupied[k] = 0;
        map_next[k] = 0;
        map_after_next[k] = 0;
        last_map[k] = 0;
      end
      last_overflow = 0;
      last_spans.delete();
      last_runs = 0;
    endfunction

    function void set_threshold(int bin, logic [15:0] value);
      threshold[bin] = value;
    endfunction

    // the packet counts, the dropped flag and the drop count are left at zero, because they depend on which frames
    // the egress FIFO refused, which only the testbench sees
    function void process(input model_frame_t info, input word_t window[512], output packet_t packets[$]);
      logic signed [15:0] bin_re[POINTS];
      logic signed [15:0] bin_im[POINTS];
      bit overflow;
      model_span_t spans[$];
      int runs;
      bit sent_map[POINTS];
      bit map_new[POINTS];

      model_fft(window, info.scale, bin_re, bin_im, overflow);

      // spans and exponents. an underrun frame reports no runs as well, to match its empty map
      spans.delete();
      runs = 0;
      if (!info.underrun)
        model_spans(map_next, spans, runs);
      foreach (sent_map[k])
        sent_map[k] = 0;
      foreach (spans[s]) begin
        int magnitude = 0;
        int exponent = 0;

        for (int k = spans[s].first; k <= spans[s].last; k++) begin
          magnitude |= fold(int'(bin_re[k])) | fold(int'(bin_im[k]));
          sent_map[k] = 1;
        end
        while (exponent < 4 && magnitude >= (1 << (11 + exponent)))
          exponent++;
        spans[s].exponent = exponent;
      end

      // packets
      packets.delete();
      packets.push_back(context_packet(info, overflow, spans.size(), runs, sent_map));
      foreach (spans[s])
        packets.push_back(data_packet(info, spans[s], s, spans.size(), bin_re, bin_im));

      // detector
      detect(info, bin_re, bin_im, map_new);
      map_next = map_after_next;
      map_after_next = map_new;

      last_overflow = overflow;
      last_map = sent_map;
      last_spans = spans;
      last_runs = runs;
    endfunction

    function void last_frame(output bit overflow, output bit map[512], output model_span_t spans[$], output int runs);
      overflow = last_overflow;
      map = last_map;
      spans = last_spans;
      runs = last_runs;
    endfunction

    local function packet_t context_packet(model_frame_t info, bit overflow, int span_count, int runs,
                                           bit sent_map[POINTS]);
      packet_t packet;
      word_t status = '0;

      status[0] = info.underrun;
      status[1] = overflow;
      status[3] = info.skipped;
      status[12:8] = 5'(span_count);
      status[24:16] = 9'(runs);

      packet.push_back(CONTEXT_HEADER | word_t'(CONTEXT_WORDS));
      packet.push_back(stream_id);
      packet.push_back(info.timestamp[63:32]);
      packet.push_back(info.timestamp[31:0]);
      packet.push_back('0);
      packet.push_back(status);
      for (int i = 0; i < POINTS / 32; i++) begin
        word_t bits = '0;

        for (int j = 0; j < 32; j++)
          bits[j] = sent_map[32 * i + j];
        packet.push_back(bits);
      end
      packet.push_back({16'h0000, info.underrun_count});
      packet.push_back({16'h0000, info.frame_number});
      return packet;
    endfunction

    local function packet_t data_packet(model_frame_t info, model_span_t span, int index, int span_count,
                                        logic signed [15:0] bin_re[POINTS], logic signed [15:0] bin_im[POINTS]);
      packet_t packet;
      int length = span.last - span.first + 1;

      packet.push_back(DATA_HEADER | word_t'(DATA_HEADER_WORDS + length));
      packet.push_back(stream_id);
      packet.push_back(info.timestamp[63:32]);
      packet.push_back(info.timestamp[31:0]);
      packet.push_back({16'(span.first), 16'(length)});
      packet.push_back({8'(index), 8'(span_count), 8'h00, 8'(span.exponent)});
      for (int k = span.first; k <= span.last; k++)
        packet.push_back(scaled_bin(bin_re[k], bin_im[k], span.exponent));
      return packet;
    endfunction

    // an underrun frame keeps every state word and passes the occupied bits on as its map
    local function void detect(model_frame_t info, logic signed [15:0] bin_re[POINTS],
                               logic signed [15:0] bin_im[POINTS], output bit map_new[POINTS]);
      for (int k = 0; k < POINTS; k++) begin
        longint power;
        longint next;
        longint level;

        if (!info.underrun) begin
          power = longint'(bin_re[k]) * longint'(bin_re[k]) + longint'(bin_im[k]) * longint'(bin_im[k]);
          if (power > POWER_LIMIT)
            power = POWER_LIMIT;
          if (!initialized) begin
            smoothed[k] = power;
            occupied[k] = 0;
          end
          else begin
            next = smoothed[k] + ((power - smoothed[k]) >>> info.smoothing);
            level = longint'(threshold[k]) << info.threshold_shift;
            if (occupied[k])
              occupied[k] = next >= (level >> info.hysteresis);
            else
              occupied[k] = next > level;
            smoothed[k] = next;
          end
        end
        map_new[k] = occupied[k];
      end
      if (!info.underrun)
        initialized = 1;
    endfunction

  endclass

endpackage
