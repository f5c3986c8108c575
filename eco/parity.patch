--- a/rtl/ifc_packer.sv
+++ b/rtl/ifc_packer.sv
@@ -38,6 +38,7 @@ module ifc_packer
   localparam logic [15:0] CONTEXT_WORDS = 16'd24;
   localparam logic [9:0] CONTEXT_BEATS = 10'd12;
   localparam logic [3:0] LAST_CONTEXT_BEAT = 4'd11;
+  localparam logic [3:0] PARITY_BEAT = 4'd12;
 
   // beats of a span: three header beats and two bins a beat
   function automatic logic [9:0] span_beats(input logic [8:0] first, input logic [8:0] last);
@@ -93,6 +94,7 @@ module ifc_packer
   logic        frame_underrun;
   logic        frame_overflow;
   logic        frame_skipped;
+  logic        frame_parity;
   logic [4:0]  span_count;
   logic [8:0]  runs_found;
   logic [15:0] frame_number;
@@ -100,6 +102,7 @@ module ifc_packer
 
   // beat launch
   logic [3:0] context_beat;
+  logic [3:0] last_context_beat;
   logic [3:0] span_index;
   logic [1:0] span_phase;
   logic [8:0] current_first;
@@ -145,6 +148,11 @@ module ifc_packer
   logic [3:0]  data_count;
   logic        dropped_flag;
 
+  // parity of the context packet
+  logic        parity_start;
+  logic        parity_block;
+  logic [31:0] context_parity;
+
   // launch conditions
   logic read_taken;
   logic context_read;
@@ -169,6 +177,7 @@ module ifc_packer
   assign next_last = span_index[0] ? record_word[56:48] : record_word[24:16];
   assign next_exponent = span_index[0] ? record_word[62:60] : record_word[30:28];
   assign frame_fits = frame_beats <= egress_free_beats;
+  assign last_context_beat = frame_parity ? PARITY_BEAT : LAST_CONTEXT_BEAT;
 
   // word and kind of the next record read
   logic [4:0] next_context_word;
@@ -192,7 +201,7 @@ module ifc_packer
       request_kind <= READ_PAIR;
     end else if (context_launch) begin
       // the next beat's read, or after the last beat the first pair of descriptors
-      if (context_beat == LAST_CONTEXT_BEAT) begin
+      if (context_beat == last_context_beat) begin
         record_read_request <= span_count != '0;
         record_read_address[4:0] <= WORD_SPANS;
         request_kind <= READ_PAIR;
@@ -229,6 +238,7 @@ module ifc_packer
     if (record_read_valid && taken2_kind == READ_HEADER) begin
       frame_underrun <= record_read_data[0];
       frame_overflow <= record_read_data[1];
+      frame_parity <= record_read_data[2];
       frame_skipped <= record_read_data[3];
       span_count <= record_read_data[12:8];
       runs_found <= record_read_data[24:16];
@@ -276,6 +286,10 @@ module ifc_packer
 
       // descriptor pairs arrive in order while the frame is measured, and one at a time while it is sent
       measure_word_valid <= record_read_valid && taken2_kind == READ_PAIR && state == MEASURE;
+      // the parity beat counts in the drop check
+      if (record_read_valid && taken2_kind == READ_HEADER && record_read_data[2]) begin
+        frame_beats <= frame_beats + 10'd1;
+      end
       if (measure_word_valid) begin
         measure_pair <= measure_pair + 3'd1;
         pairs_summed <= pairs_summed + 4'd1;
@@ -306,7 +320,7 @@ module ifc_packer
       end else if (state == CONTEXT) begin
         if (context_launch) begin
           context_beat <= context_beat + 4'd1;
-          if (context_beat == LAST_CONTEXT_BEAT) begin
+          if (context_beat == last_context_beat) begin
             state <= span_count == '0 ? IDLE : SPANS;
           end
         end
@@ -437,7 +451,7 @@ module ifc_packer
   logic [63:0] beat;
 
   assign launch_length = 10'(current_last) - 10'(current_first) + 10'd1;
-  assign status_word = {7'd0, runs_found, 3'd0, span_count, 3'd0, 1'b0, frame_skipped, dropped_flag, frame_overflow, frame_underrun};
+  assign status_word = {7'd0, runs_found, 3'd0, span_count, 3'd0, frame_parity, frame_skipped, dropped_flag, frame_overflow, frame_underrun};
   assign even_bin = active_slot ? frame1_a_data : frame0_a_data;
   assign odd_bin = active_slot ? frame1_b_data : frame0_b_data;
 
@@ -445,10 +459,11 @@ module ifc_packer
     beat = record_word;
     if (slot3_context) begin
       case (slot3_beat)
-        4'd0: beat = {stream_id, CONTEXT_HEADER | {12'd0, context_count, CONTEXT_WORDS}};
+        4'd0: beat = {stream_id, CONTEXT_HEADER | {12'd0, context_count, CONTEXT_WORDS + 16'(frame_parity)}};
         4'd1: beat = {record_word[31:0], record_word[63:32]};
         4'd2: beat = {status_word, 32'd0};
         4'd11: beat = {16'd0, frame_number, frames_dropped, frame_underrun_count};
+        PARITY_BEAT: beat = {32'd0, context_parity};
         default: beat = record_word;
       endcase
     end else begin
@@ -477,11 +492,25 @@ module ifc_packer
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       egress_write <= 1'b0;
+      parity_start <= 1'b0;
+      parity_block <= 1'b0;
     end else begin
       egress_write <= slot3_valid;
+      parity_start <= slot3_valid && slot3_context && frame_parity && slot3_beat == 4'd1;
+      parity_block <= slot3_valid && slot3_context && frame_parity && (slot3_beat == 4'd1 || (slot3_beat >= 4'd3 && slot3_beat <= 4'd10));
     end
   end
 
+  // blocks are taken from the registered beat, word 2i first, so the matrix starts at flip-flops
+  ifc_rs_encoder u_parity (
+    .clk(clk),
+    .reset_n(reset_n),
+    .start(parity_start),
+    .valid(parity_block),
+    .message({egress_write_data[31:0], egress_write_data[63:32]}),
+    .parity(context_parity)
+  );
+
   // packet counts and frame counters, cleared by a core reset only
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
--- a/rtl/ifc_regs.sv
+++ b/rtl/ifc_regs.sv
@@ -38,12 +38,9 @@ module ifc_regs
   input  logic [15:0] overflow_count
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4946_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h4946_4302;
   localparam logic [6:0] THRESHOLD_PAGE = REG_THRESHOLD_BASE[15:9];
 
-  // parity is added in the next revision
-  assign parity_enable = 1'b0;
-
   // adoption after a core reset
   logic [2:0] ready_stages;
   logic       adopting;
@@ -95,7 +92,7 @@ module ifc_regs
     read_value = '0;
     case (request_address)
       REG_ID: read_value = BLOCK_ID;
-      REG_CONTROL: read_value[0] = enable;
+      REG_CONTROL: read_value[1:0] = {parity_enable, enable};
       REG_STATUS: read_value[1:0] = {draining, datapath_clock_enable};
       REG_STREAM_ID: read_value = stream_id;
       REG_SCALE: read_value[8:0] = scale_schedule;
@@ -136,6 +133,7 @@ module ifc_regs
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       enable <= 1'b0;
+      parity_enable <= 1'b0;
       stream_id <= '0;
       scale_schedule <= 9'h1ff;
       smoothing <= 4'd4;
@@ -145,6 +143,7 @@ module ifc_regs
       case (request_address)
         REG_CONTROL: begin
           enable <= request_data[0];
+          parity_enable <= request_data[1];
         end
         REG_STREAM_ID: begin
           stream_id <= request_data;
--- a/tb/ifc_model_pkg.sv
+++ b/tb/ifc_model_pkg.sv
@@ -13,6 +13,7 @@ package ifc_model_pkg;
     logic [3:0]  smoothing;
     logic [3:0]  threshold_shift;
     logic [2:0]  hysteresis;
+    bit          parity;
   } model_frame_t;
 
   typedef struct {
@@ -32,6 +33,70 @@ package ifc_model_pkg;
   localparam int CONTEXT_WORDS = 24;
   localparam int DATA_HEADER_WORDS = 6;
 
+  // context parity: RS(76,72) over GF(2^8), field polynomial x^8+x^4+x^3+x^2+1, generator roots a^0 to a^3
+  localparam logic [8:0] FIELD_POLYNOMIAL = 9'h11d;
+  localparam int PARITY_SYMBOLS = 4;
+
+  function automatic logic [7:0] field_multiply(logic [7:0] a, logic [7:0] b);
+    logic [8:0] shifted = {1'b0, a};
+    logic [7:0] product = '0;
+
+    for (int i = 0; i < 8; i++) begin
+      if (b[i])
+        product ^= shifted[7:0];
+      shifted = shifted << 1;
+      if (shifted[8])
+        shifted ^= FIELD_POLYNOMIAL;
+    end
+    return product;
+  endfunction
+
+  // g(x) = (x + a^0)(x + a^1)(x + a^2)(x + a^3), generator[i] the coefficient of x^i
+  function automatic void parity_generator(output logic [7:0] generator[PARITY_SYMBOLS + 1]);
+    logic [7:0] root = 8'h01;
+
+    foreach (generator[i])
+      generator[i] = '0;
+    generator[0] = 8'h01;
+    for (int r = 0; r < PARITY_SYMBOLS; r++) begin
+      for (int i = r + 1; i > 0; i--)
+        generator[i] = generator[i - 1] ^ field_multiply(generator[i], root);
+      generator[0] = field_multiply(generator[0], root);
+      root = field_multiply(root, 8'h02);
+    end
+  endfunction
+
+  // m(x) x^4 mod g(x), one message byte at a time, the first byte the highest coefficient
+  function automatic word_t context_parity(logic [7:0] message[$]);
+    logic [7:0] generator[PARITY_SYMBOLS + 1];
+    logic [7:0] remainder[PARITY_SYMBOLS];
+
+    parity_generator(generator);
+    foreach (remainder[i])
+      remainder[i] = '0;
+    foreach (message[n]) begin
+      logic [7:0] feedback = message[n] ^ remainder[PARITY_SYMBOLS - 1];
+
+      for (int i = PARITY_SYMBOLS - 1; i > 0; i--)
+        remainder[i] = remainder[i - 1] ^ field_multiply(feedback, generator[i]);
+      remainder[0] = field_multiply(feedback, generator[0]);
+    end
+    return {remainder[3], remainder[2], remainder[1], remainder[0]};
+  endfunction
+
+  // timestamp and sent map, words 2, 3 and 6 to 21, each from its top byte down
+  function automatic word_t packet_parity(packet_t packet);
+    logic [7:0] message[$];
+
+    for (int w = 2; w <= 21; w++) begin
+      if (w == 4 || w == 5)
+        continue;
+      for (int b = 3; b >= 0; b--)
+        message.push_back(packet[w][8 * b +: 8]);
+    end
+    return context_parity(message);
+  endfunction
+
   // twiddle table
   int twiddle_re[POINTS];
   int twiddle_im[POINTS];
@@ -347,10 +412,11 @@ package ifc_model_pkg;
       status[0] = info.underrun;
       status[1] = overflow;
       status[3] = info.skipped;
+      status[4] = info.parity;
       status[12:8] = 5'(span_count);
       status[24:16] = 9'(runs);
 
-      packet.push_back(CONTEXT_HEADER | word_t'(CONTEXT_WORDS));
+      packet.push_back(CONTEXT_HEADER | word_t'(info.parity ? CONTEXT_WORDS + 1 : CONTEXT_WORDS));
       packet.push_back(stream_id);
       packet.push_back(info.timestamp[63:32]);
       packet.push_back(info.timestamp[31:0]);
@@ -365,6 +431,8 @@ package ifc_model_pkg;
       end
       packet.push_back({16'h0000, info.underrun_count});
       packet.push_back({16'h0000, info.frame_number});
+      if (info.parity)
+        packet.push_back(packet_parity(packet));
       return packet;
     endfunction
 
--- a/tb/ifc_tb.sv
+++ b/tb/ifc_tb.sv
@@ -601,6 +601,12 @@ module ifc_tb;
   int checker_run_epoch = 0;
   int hypotheses_peak = 1;
   int mismatches_reported = 0;
+  int parity_frames = 0;
+  int parity_after_drop_frames = 0;
+  int plain_after_drop_frames = 0;
+  int last_frame_beats = 0;
+  int earlier_frame_beats = 0;
+  bit last_frame_parity = 0;
 
   // what the runs set out to produce
   int full_frames = 0;
@@ -621,9 +627,15 @@ module ifc_tb;
   longint tready_low_until = 0;
   bit drops_allowed = 0;
   bit latency_checked = 1;
+  bit tready_counted = 0;
+  int tready_credit = 0;
 
   always @(posedge clk_core) begin
-    if (cyc < tready_low_until) egress_tready <= 1'b0;
+    if (tready_counted) begin
+      // exactly tready_credit more beats are taken
+      if (egress_tvalid === 1'b1 && egress_tready === 1'b1 && tready_credit > 0) tready_credit--;
+      egress_tready <= (tready_credit > 0);
+    end else if (cyc < tready_low_until) egress_tready <= 1'b0;
     else egress_tready <= ($urandom_range(0, 99) < tready_percent);
   end
 
@@ -979,6 +991,7 @@ module ifc_tb;
     foreach (hypotheses[i]) begin
       if (kind == WRITE_SCALE) hypotheses[i].scale = value[8:0];
       else if (kind == WRITE_DETECT) hypotheses[i].detect = value & DETECT_MASK;
+      else if (kind == WRITE_PARITY) hypotheses[i].parity = value[1];
       else if (kind == WRITE_THRESHOLD) begin
         journal_entry entry = new(JOURNAL_THRESHOLD);
         entry.bin = bin;
@@ -1008,9 +1021,9 @@ module ifc_tb;
     write_kind_t kind = WRITE_SCALE;
     bit shaping = 0;
     int entry_epoch = core_epoch;
-    if (address == ADDRESS_CONTROL) begin
+    if (address == ADDRESS_CONTROL && data[0] != control_value[0]) begin
       enable_state = 2;
-      if (data[0] && !control_value[0]) framer_restart();
+      if (data[0]) framer_restart();
     end
     if (address == ADDRESS_CONTROL && !data[0] && control_value[0]) disable_begin();
     ring_access(1, address, data, status, read_data, t_lo, t_hi, crossed_reset, resumed, resumed_start);
@@ -1022,11 +1035,14 @@ module ifc_tb;
     case (address)
       ADDRESS_CONTROL: begin
         config_write w = new(write_serial++, WRITE_ENABLE, 0, data, core_epoch, run_epoch, t_lo);
+        bit parity_changed = data[1] != control_value[1];
         w.t_hi = t_hi;
-          writes.push_back(w);
-        control_value = {31'h0, data[0]};
+        // a write that leaves ENABLE as it was neither starts nor ends a run
+        if (data[0] != control_value[0]) writes.push_back(w);
+        control_value = {30'h0, data[1:0]};
         enable_state = data[0] ? 1 : 0;
         if (!data[0]) disable_certain_time = t_hi + 2 * core_period;
+        if (parity_changed) note_write(WRITE_PARITY, 0, data, t_lo, t_hi);
       end
       ADDRESS_STREAM_ID: stream_id_value = data;
       ADDRESS_SCALE: begin
@@ -1062,7 +1078,7 @@ module ifc_tb;
     serve_read(address, value, t_lo, t_hi);
     case (address)
       ADDRESS_ID: expected = ID_VALUE;
-      ADDRESS_CONTROL: expected = control_value & 32'h1;
+      ADDRESS_CONTROL: expected = control_value & 32'h3;
       ADDRESS_STREAM_ID: expected = stream_id_value;
       ADDRESS_SCALE: expected = {23'h0, scale_value};
       ADDRESS_DETECT: expected = detect_value;
@@ -1196,7 +1212,12 @@ module ifc_tb;
 
   // block enable
   task automatic set_enable(input bit on);
-    write_register(ADDRESS_CONTROL, {31'h0, on});
+    write_register(ADDRESS_CONTROL, {30'h0, control_value[1], on});
+  endtask
+
+  // the parity enable, keeping the block enable
+  task automatic set_parity(input bit on);
+    write_register(ADDRESS_CONTROL, {30'h0, on, control_value[0]});
   endtask
 
   // all thresholds, two frames per access
@@ -1401,6 +1422,7 @@ module ifc_tb;
     h.applied[w.id] = 1;
     if (w.kind == WRITE_SCALE) h.scale = w.value[8:0];
     else if (w.kind == WRITE_DETECT) h.detect = w.value & DETECT_MASK;
+    else if (w.kind == WRITE_PARITY) h.parity = w.value[1];
     else begin
       journal_entry entry = new(JOURNAL_THRESHOLD);
       entry.bin = w.bin;
@@ -1480,6 +1502,7 @@ module ifc_tb;
       entry.info.smoothing = h.detect[3:0];
       entry.info.threshold_shift = h.detect[11:8];
       entry.info.hysteresis = h.detect[18:16];
+      entry.info.parity = h.parity;
       h.journal.push_back(entry);
       h.model.stream_id = frame.stream_id;
       h.model.process(entry.info, frame.window, h.packets);
@@ -1508,12 +1531,22 @@ module ifc_tb;
     int runs = context_words[5][24:16];
     bit map[512];
     int previous_last = -1;
-    if (context_words.size() != 24) return;
+    bit parity = context_words[5][4];
+    if (context_words.size() != (parity ? 25 : 24)) return;
     if (context_words[0][31:28] != 4'h4 || context_words[0][27:20] != 8'h01)
       fail($sformatf("frame %0d: context header %h", frame.frame_number, context_words[0]));
     if (context_words[4] != 0) fail($sformatf("frame %0d: context word 4 is %h", frame.frame_number, context_words[4]));
-    if (context_words[5][31:25] != 0 || context_words[5][15:13] != 0 || context_words[5][7:4] != 0)
+    if (context_words[5][31:25] != 0 || context_words[5][15:13] != 0 || context_words[5][7:5] != 0)
       fail($sformatf("frame %0d: status word %h has reserved bits set", frame.frame_number, context_words[5]));
+    if (parity) begin
+      logic [31:0] syndromes = context_syndromes(context_words);
+      if (syndromes != 0)
+        fail($sformatf("frame %0d: context parity %h gives syndromes %h", frame.frame_number, context_words[24], syndromes));
+      parity_frames++;
+      if (context_words[5][2]) parity_after_drop_frames++;
+    end else if (context_words[5][2]) begin
+      plain_after_drop_frames++;
+    end
     if (span_count > 16 || (runs <= 16 && span_count != runs) || (runs > 16 && span_count != 16))
       fail($sformatf("frame %0d: %0d spans for %0d runs", frame.frame_number, span_count, runs));
     if (context_words[23][31:16] != 0) fail($sformatf("frame %0d: context word 23 is %h", frame.frame_number, context_words[23]));
@@ -1774,6 +1807,10 @@ module ifc_tb;
       if (length % 2 == 0) all_odd = 0;
       if (first <= 250 && first + length - 1 >= 262 && packets[i].words[5][7:0] >= 3) joined_peak_frames++;
     end
+    earlier_frame_beats = last_frame_beats;
+    last_frame_beats = 0;
+    foreach (packets[p]) last_frame_beats += (packets[p].words.size() + 1) / 2;
+    last_frame_parity = packets[0].words[5][4];
     if (spans == 1 && bin_total == 512) full_frames++;
     if (spans == 16 && all_odd && bin_total >= 480) sixteen_odd_frames++;
     if (!frame.underrun) begin
@@ -1814,7 +1851,7 @@ module ifc_tb;
         reset_hypotheses();
         compact_writes();
         checker_run_epoch = run_epoch;
-      end else if (packet.words[0][31:28] == 4'h4 && packet.words.size() == 24) begin
+      end else if (packet.words[0][31:28] == 4'h4 && packet.words.size() inside {24, 25}) begin
         handle_context(packet);
       end else begin
         fail($sformatf("packet with header %h and %0d words where a context packet belongs", packet.words[0], packet.words.size()));
@@ -1853,8 +1890,8 @@ module ifc_tb;
   task automatic finish_run();
     wait_quiet(60us);
     check_counter_reads();
-    note($sformatf("%0d frames checked, %0d dropped, %0d underrun, %0d overflow, %0d skipped windows, %0d cut packets, largest latency %0d cycles, up to %0d readings of uncertain writes, %0d ring accesses, %0d bus cycles",
-                   frames_checked, frames_dropped_seen, underrun_frames_seen, overflow_frames_seen, skipped_windows_total,
+    note($sformatf("%0d frames checked, %0d with parity, %0d dropped, %0d underrun, %0d overflow, %0d skipped windows, %0d cut packets, largest latency %0d cycles, up to %0d readings of uncertain writes, %0d ring accesses, %0d bus cycles",
+                   frames_checked, parity_frames, frames_dropped_seen, underrun_frames_seen, overflow_frames_seen, skipped_windows_total,
                    packets_cut, latency_max, hypotheses_peak, accesses_done, agg_checked));
     if (frames_checked == 0) fail("no frame was checked");
     if (error_count == 0) $display("BENCH PASS");
@@ -1892,6 +1929,9 @@ module ifc_tb;
     hop_regime.push_back(chirp_table);
     noise_amplitude = 48;
     bring_up(0, detect_word(1, 0, 1), SCALE_RESET);
+    // the longer context packet of the final revision is the one measured
+    set_parity(1);
+    read_check(ADDRESS_CONTROL);
     start_traffic();
     wait_frames(14);
     write_register(ADDRESS_DETECT, detect_word(1, 5, 1));
@@ -1903,6 +1943,7 @@ module ifc_tb;
     check_counters_now();
     if (full_frames < 10 || sixteen_odd_frames < 10)
       fail($sformatf("%0d full-occupancy frames and %0d frames of sixteen odd spans, ten of each expected", full_frames, sixteen_odd_frames));
+    if (parity_frames != frames_checked) fail($sformatf("%0d of %0d frames carried parity", parity_frames, frames_checked));
     report_workload();
     finish_run();
   endtask
@@ -1941,12 +1982,13 @@ module ifc_tb;
   // egress backpressure, short and sustained, whole-frame drops
   task automatic run_backpressure();
     chirp_table = make_chirp_table(20000.0);
-    for (int h = 0; h < 140; ) begin
+    for (int h = 0; h < 50; ) begin
       int regime = ($urandom_range(0, 2) == 0) ? chirp_table : make_random_map_table(40);
       int length = $urandom_range(3, 6);
       plan_hops(length, regime);
       h += length;
     end
+    plan_hops(1, chirp_table);
     noise_amplitude = 16;
     drops_allowed = 1;
     latency_checked = 0;
@@ -1956,24 +1998,103 @@ module ifc_tb;
     wait_frames(8);
     tready_percent = 100;
     tready_low_until = cyc + 4000;
-    wait_core_cycles(4000);
+    wait_core_cycles(1500);
+    set_parity(1);
+    wait_core_cycles(2300);
     wait_frames(6);
     read_check(ADDRESS_DROPS);
+    // the parity enable toggled while the egress FIFO is nearly full, so that the drop check meets both lengths
     for (int i = 0; i < 10; i++) begin
-      tready_low_until = cyc + $urandom_range(40, 700);
+      int low = $urandom_range(40, 700);
+      int toggle_at = $urandom_range(0, low);
+      tready_low_until = cyc + low;
       tready_percent = $urandom_range(30, 100);
-      wait_core_cycles($urandom_range(800, 1500));
+      wait_core_cycles(toggle_at);
+      set_parity(!control_value[1]);
+      wait_core_cycles($urandom_range(600, 1300));
     end
+    read_check(ADDRESS_CONTROL);
+
+    // the fit checks need steady frames of over 257 beats, so every hop from the next one on is the chirp,
+    // however far the random plan reaches
+    void'(switch_signal(chirp_table));
     tready_percent = 50;
     wait_frames(6);
     tready_percent = 100;
+    for (int i = 0; i < 4; i++) drop_at_fit(i[1], i[0] - 1);
     ddc_stop();
     wait_quiet(60us);
     check_counters_now();
     if (frames_dropped_seen == 0) fail("the sustained backpressure dropped no frame");
+    if (parity_after_drop_frames == 0 || plain_after_drop_frames == 0)
+      fail($sformatf("%0d frames with parity and %0d without followed a drop, some of each expected",
+                     parity_after_drop_frames, plain_after_drop_frames));
     finish_run();
   endtask
 
+  // frames of L beats, one a period. With the sink stopped, frame A leaves one beat in the output register and
+  // L-1 in the FIFO, so frame B does not fit. After k more beats are taken, 513-L+k beats are free at frame C's
+  // drop check, and C is sent exactly when k >= 2L-513.
+  task automatic drop_at_fit(input bit parity, input int offset);
+    int length;
+    int needed;
+    int taken;
+    int drops_before;
+    int drops;
+    int quiet = 0;
+    int tries = 0;
+    longint first_beat;
+    if (control_value[1] != parity) set_parity(parity);
+    wait_frames(3);
+    while (tries < 8 && (last_frame_parity != parity || last_frame_beats != earlier_frame_beats)) begin
+      wait_frames(1);
+      tries++;
+    end
+    if (last_frame_parity != parity || last_frame_beats != earlier_frame_beats || last_frame_beats <= 257) begin
+      fail($sformatf("no steady frames of over 257 beats with parity %b (last %0d and %0d beats)", parity,
+                     earlier_frame_beats, last_frame_beats));
+      return;
+    end
+    length = last_frame_beats;
+    needed = 2 * length - 513;
+    taken = needed + offset;
+
+    // the sink stops between two frames, and A's first beat then waits in the output register
+    while (quiet < 40) begin
+      @(posedge clk_core);
+      quiet = (egress_tvalid !== 1'b1) ? quiet + 1 : 0;
+    end
+    tready_credit = 0;
+    tready_counted = 1;
+    while (egress_tvalid !== 1'b1 && quiet < 1200) begin
+      @(posedge clk_core);
+      quiet++;
+    end
+    if (egress_tvalid !== 1'b1) begin
+      fail("no frame reached the stopped sink");
+      tready_counted = 0;
+      return;
+    end
+    first_beat = cyc;
+    drops_before = frames_dropped_seen;
+
+    // the drop checks of B, C and D come about 512, 1024 and 1536 cycles after A's first beat. The k beats are
+    // taken between those of B and C, and the sink runs again before D's.
+    wait_core_cycles(712);
+    tready_credit = taken;
+    while (cyc < first_beat + 1174) @(posedge clk_core);
+    if (tready_credit != 0) fail($sformatf("%0d of %0d beats were not taken", tready_credit, taken));
+    tready_counted = 0;
+    wait_frames(3);
+    drops = frames_dropped_seen - drops_before;
+    if (drops != ((taken >= needed) ? 1 : 2))
+      fail($sformatf("frames of %0d beats with parity %b: %0d beats taken after the first, %0d frames dropped, %0d expected",
+                     length, parity, taken, drops, (taken >= needed) ? 1 : 2));
+    if ($test$plusargs("frames"))
+      note($sformatf("frames of %0d beats with parity %b: %0d beats taken after the first, %0d frames dropped",
+                     length, parity, taken, drops));
+  endtask
+
   // DDC pauses, bursts, underrun frames, skipped windows, the late hop that catches up
   task automatic run_ddc();
     chirp_table = make_chirp_table(20000.0);
@@ -2093,9 +2214,8 @@ module ifc_tb;
       read_check(address);
     end
 
-    // parity does not exist in this revision
+    // parity on under traffic, with ENABLE in the same write
     write_register(ADDRESS_CONTROL, 32'h3);
-    control_value = 32'h1;
     read_check(ADDRESS_CONTROL);
     wait_frames(2);
 
@@ -2194,12 +2314,18 @@ module ifc_tb;
     wait_frames(3);
     for (int i = 0; i < 22; i++) begin
       wait_core_cycles($urandom_range(100, 1100));
-      if ($urandom_range(0, 1) == 0) write_register(ADDRESS_SCALE, {23'h0, schedules[$urandom_range(0, schedules.size() - 1)]});
-      else write_register(ADDRESS_DETECT, detect_word($urandom_range(0, 3), $urandom_range(4, 6), $urandom_range(0, 7)));
+      case ($urandom_range(0, 2))
+        0: write_register(ADDRESS_SCALE, {23'h0, schedules[$urandom_range(0, schedules.size() - 1)]});
+        1: write_register(ADDRESS_DETECT, detect_word($urandom_range(0, 3), $urandom_range(4, 6), $urandom_range(0, 7)));
+        default: set_parity(!control_value[1]);
+      endcase
     end
     wait_frames(3);
     read_check(ADDRESS_SCALE);
     read_check(ADDRESS_DETECT);
+    read_check(ADDRESS_CONTROL);
+    if (parity_frames == 0 || parity_frames == frames_checked)
+      fail($sformatf("%0d of %0d frames carried parity, some of each expected", parity_frames, frames_checked));
     ddc_stop();
     wait_quiet(60us);
     check_counters_now();
@@ -2923,6 +3049,21 @@ module ifc_tb;
     finish_run();
   endtask
 
+  // the model's parity on the examples of the parity description
+  function automatic void check_parity_examples();
+    logic [7:0] counting[$];
+    logic [7:0] wide_map[$];
+    logic [7:0] last_symbol[$];
+    for (int i = 0; i < 72; i++) begin
+      counting.push_back(8'(i));
+      wide_map.push_back((i < 8) ? 8'(64'h0123456789abcdef >> (8 * (7 - i))) : ((i >= 16 && i < 24) ? 8'hff : 8'h00));
+      last_symbol.push_back((i == 71) ? 8'h01 : 8'h00);
+    end
+    if (context_parity(counting) != 32'h710d760a) fail($sformatf("model parity of bytes 0 to 71 is %h", context_parity(counting)));
+    if (context_parity(wide_map) != 32'he80a2dcf) fail($sformatf("model parity of bins 64 to 127 is %h", context_parity(wide_map)));
+    if (context_parity(last_symbol) != 32'h0f367840) fail($sformatf("model parity of the last symbol is %h", context_parity(last_symbol)));
+  endfunction
+
   // progress trace on request
   initial begin
     if ($test$plusargs("trace")) begin
@@ -2942,6 +3083,7 @@ module ifc_tb;
     void'($urandom(seed));
     noise_seed = seed;
     note($sformatf("run %s, seed %0d, core period %0.3f ns, ring phase %0.2f ns", test_name, seed, core_period, ring_phase));
+    check_parity_examples();
     case (test_name)
       "workload": run_workload();
       "random": run_random();
--- a/tb/ifc_tb_pkg.sv
+++ b/tb/ifc_tb_pkg.sv
@@ -22,7 +22,7 @@ package ifc_tb_pkg;
   localparam logic [15:0] ADDRESS_OVERFLOWS = 16'h0009;
   localparam logic [15:0] ADDRESS_THRESHOLD = 16'h1000;
 
-  localparam logic [31:0] ID_VALUE = 32'h49464301;
+  localparam logic [31:0] ID_VALUE = 32'h49464302;
   localparam logic [8:0] SCALE_RESET = 9'h1ff;
   localparam logic [31:0] DETECT_RESET = 32'h00010004;
   localparam logic [31:0] DETECT_MASK = 32'h00070f0f;
@@ -31,7 +31,8 @@ package ifc_tb_pkg;
     WRITE_SCALE,
     WRITE_DETECT,
     WRITE_THRESHOLD,
-    WRITE_ENABLE
+    WRITE_ENABLE,
+    WRITE_PARITY
   } write_kind_t;
 
   typedef enum int {
@@ -45,6 +46,27 @@ package ifc_tb_pkg;
     return address <= ADDRESS_OVERFLOWS || (address >= ADDRESS_THRESHOLD && address < ADDRESS_THRESHOLD + 512);
   endfunction
 
+  // syndromes c(a^j) of a context packet's 76 covered bytes, by Horner's rule; zero for a valid codeword
+  function automatic logic [7:0] times_alpha(logic [7:0] value);
+    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
+  endfunction
+
+  function automatic logic [31:0] context_syndromes(word_t words[$]);
+    logic [31:0] result;
+    for (int j = 0; j < 4; j++) begin
+      logic [7:0] sum = '0;
+      foreach (words[w]) begin
+        if (!(w inside {[2:3], [6:21], 24})) continue;
+        for (int b = 3; b >= 0; b--) begin
+          for (int k = 0; k < j; k++) sum = times_alpha(sum);
+          sum ^= words[w][8 * b +: 8];
+        end
+      end
+      result[8 * j +: 8] = sum;
+    end
+    return result;
+  endfunction
+
   function automatic int bit_reverse9(int index);
     int result = 0;
     for (int i = 0; i < 9; i++) if (index[i]) result |= 1 << (8 - i);
@@ -204,6 +226,7 @@ package ifc_tb_pkg;
     bit applied[int];
     logic [8:0] scale;
     logic [31:0] detect;
+    bit parity;
     packet_t packets[$];
     bit overflow;
 
@@ -211,6 +234,7 @@ package ifc_tb_pkg;
       model = new();
       scale = SCALE_RESET;
       detect = DETECT_RESET;
+      parity = 0;
       overflow = 0;
     endfunction
 
@@ -236,6 +260,7 @@ package ifc_tb_pkg;
       other = new();
       other.scale = scale;
       other.detect = detect;
+      other.parity = parity;
       foreach (applied[id]) other.applied[id] = applied[id];
       foreach (journal[i]) other.add_entry(journal[i]);
     endtask
