--- a/rtl/ifc.sv
+++ b/rtl/ifc.sv
@@ -79,6 +79,7 @@ module ifc
   logic [3:0]  threshold_shift;
   logic [2:0]  hysteresis;
   logic        parity_enable;
+  logic        context_only;
 
   // crossing between the ring node and the registers
   logic        request_toggle;
@@ -184,6 +185,7 @@ module ifc
     .threshold_shift(threshold_shift),
     .hysteresis(hysteresis),
     .parity_enable(parity_enable),
+    .context_only(context_only),
     .threshold_request(threshold_request),
     .threshold_write(threshold_write),
     .threshold_bin(threshold_bin),
@@ -305,6 +307,7 @@ module ifc
     .bin_index(bin_index),
     .bin_data(bin_data),
     .stream_id(stream_id),
+    .context_only(context_only),
     .record_ready(record_ready),
     .record_slot(record_slot),
     .record_read_request(record_read_request),
--- a/rtl/ifc_packer.sv
+++ b/rtl/ifc_packer.sv
@@ -10,6 +10,7 @@ module ifc_packer
   input  logic [8:0]  bin_index,
   input  logic [31:0] bin_data,
   input  logic [31:0] stream_id,
+  input  logic        context_only,
   input  logic        record_ready,
   input  logic        record_slot,
   output logic        record_read_request,
@@ -95,6 +96,7 @@ module ifc_packer
   logic        frame_overflow;
   logic        frame_skipped;
   logic        frame_parity;
+  logic        frame_context_only;
   logic [4:0]  span_count;
   logic [8:0]  runs_found;
   logic [15:0] frame_number;
@@ -165,6 +167,7 @@ module ifc_packer
   logic [8:0] next_last;
   logic [2:0] next_exponent;
   logic frame_fits;
+  logic frame_has_data;
 
   assign read_taken = record_read_request && record_read_grant;
   assign context_read = context_beat == 4'd1 || (context_beat >= 4'd3 && context_beat <= 4'd10);
@@ -177,6 +180,7 @@ module ifc_packer
   assign next_last = span_index[0] ? record_word[56:48] : record_word[24:16];
   assign next_exponent = span_index[0] ? record_word[62:60] : record_word[30:28];
   assign frame_fits = frame_beats <= egress_free_beats;
+  assign frame_has_data = span_count != '0 && !frame_context_only;
   assign last_context_beat = frame_parity ? PARITY_BEAT : LAST_CONTEXT_BEAT;
 
   // word and kind of the next record read
@@ -202,7 +206,7 @@ module ifc_packer
     end else if (context_launch) begin
       // the next beat's read, or after the last beat the first pair of descriptors
       if (context_beat == last_context_beat) begin
-        record_read_request <= span_count != '0;
+        record_read_request <= frame_has_data;
         record_read_address[4:0] <= WORD_SPANS;
         request_kind <= READ_PAIR;
       end else begin
@@ -321,7 +325,7 @@ module ifc_packer
         if (context_launch) begin
           context_beat <= context_beat + 4'd1;
           if (context_beat == last_context_beat) begin
-            state <= span_count == '0 ? IDLE : SPANS;
+            state <= frame_has_data ? SPANS : IDLE;
           end
         end
       end else if (span_launch) begin
@@ -341,6 +345,16 @@ module ifc_packer
     end
   end
 
+  // the mode is taken once a frame, with its drop decision, so that every packet of a frame is sent under
+  // one value. the drop check still counts the frame's data beats
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      frame_context_only <= 1'b0;
+    end else if (state == DECIDE) begin
+      frame_context_only <= context_only;
+    end
+  end
+
   // current span, taken from the descriptor pair at its first header beat
   always_ff @(posedge clk) begin
     if (span_launch && span_phase == 2'd0) begin
@@ -451,7 +465,7 @@ module ifc_packer
   logic [63:0] beat;
 
   assign launch_length = 10'(current_last) - 10'(current_first) + 10'd1;
-  assign status_word = {7'd0, runs_found, 3'd0, span_count, 3'd0, frame_parity, frame_skipped, dropped_flag, frame_overflow, frame_underrun};
+  assign status_word = {7'd0, runs_found, 3'd0, span_count, 2'd0, frame_context_only, frame_parity, frame_skipped, dropped_flag, frame_overflow, frame_underrun};
   assign even_bin = active_slot ? frame1_a_data : frame0_a_data;
   assign odd_bin = active_slot ? frame1_b_data : frame0_b_data;
 
--- a/rtl/ifc_regs.sv
+++ b/rtl/ifc_regs.sv
@@ -20,6 +20,7 @@ module ifc_regs
   output logic [3:0]  threshold_shift,
   output logic [2:0]  hysteresis,
   output logic        parity_enable,
+  output logic        context_only,
   output logic        threshold_request,
   output logic        threshold_write,
   output logic [8:0]  threshold_bin,
@@ -39,7 +40,7 @@ module ifc_regs
   input  logic        overflow_seen
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4946_4303;
+  localparam logic [31:0] BLOCK_ID = 32'h4946_4305;
   localparam logic [6:0] THRESHOLD_PAGE = REG_THRESHOLD_BASE[15:9];
 
   // adoption after a core reset
@@ -93,7 +94,7 @@ module ifc_regs
     read_value = '0;
     case (request_address)
       REG_ID: read_value = BLOCK_ID;
-      REG_CONTROL: read_value[1:0] = {parity_enable, enable};
+      REG_CONTROL: read_value[2:0] = {context_only, parity_enable, enable};
       REG_STATUS: read_value[2:0] = {overflow_seen, draining, datapath_clock_enable};
       REG_STREAM_ID: read_value = stream_id;
       REG_SCALE: read_value[8:0] = scale_schedule;
@@ -135,6 +136,7 @@ module ifc_regs
     if (!reset_n) begin
       enable <= 1'b0;
       parity_enable <= 1'b0;
+      context_only <= 1'b0;
       stream_id <= '0;
       scale_schedule <= 9'h1ff;
       smoothing <= 4'd4;
@@ -145,6 +147,7 @@ module ifc_regs
         REG_CONTROL: begin
           enable <= request_data[0];
           parity_enable <= request_data[1];
+          context_only <= request_data[2];
         end
         REG_STREAM_ID: begin
           stream_id <= request_data;
--- a/tb/ifc_model_pkg.sv
+++ b/tb/ifc_model_pkg.sv
@@ -14,6 +14,7 @@ package ifc_model_pkg;
     logic [3:0]  threshold_shift;
     logic [2:0]  hysteresis;
     bit          parity;
+    bit          context_only;
   } model_frame_t;
 
   typedef struct {
@@ -384,11 +385,12 @@ package ifc_model_pkg;
         spans[s].exponent = exponent;
       end
 
-      // packets
+      // packets, without the data packets under CONTEXT_ONLY
       packets.delete();
       packets.push_back(context_packet(info, overflow, spans.size(), runs, sent_map));
-      foreach (spans[s])
-        packets.push_back(data_packet(info, spans[s], s, spans.size(), bin_re, bin_im));
+      if (!info.context_only)
+        foreach (spans[s])
+          packets.push_back(data_packet(info, spans[s], s, spans.size(), bin_re, bin_im));
 
       // detector
       detect(info, bin_re, bin_im, map_new);
@@ -419,6 +421,7 @@ package ifc_model_pkg;
       status[1] = overflow;
       status[3] = info.skipped;
       status[4] = info.parity;
+      status[5] = info.context_only;
       status[12:8] = 5'(span_count);
       status[24:16] = 9'(runs);
 
--- a/tb/ifc_tb.sv
+++ b/tb/ifc_tb.sv
@@ -602,6 +602,11 @@ module ifc_tb;
   int hypotheses_peak = 1;
   int mismatches_reported = 0;
   int parity_frames = 0;
+  int context_only_frames = 0;
+  int context_only_underrun_frames = 0;
+  int data_packets_seen = 0;
+  int frames_across_write = 0;
+  frame_outcome outcomes[$];
   int parity_after_drop_frames = 0;
   int plain_after_drop_frames = 0;
   int last_frame_beats = 0;
@@ -651,6 +656,17 @@ module ifc_tb;
   int packets_cut = 0;
   int empty_beats = 0;
   longint beats_total = 0;
+  longint beat_shown_cycle = 0;
+  int contexts_taken = 0;
+  word_t last_context_status = '0;
+  longint last_beat_cycle = 0;
+  longint packet_idle_cycles = 0;
+
+  // context packets as they left: status, time of the first beat, and whether that beat left an empty buffer
+  // at once after an idle port
+  word_t context_statuses[$];
+  realtime context_first_times[$];
+  bit context_first_clean[$];
 
   function automatic void egress_core_reset();
     observed_packet marker = new();
@@ -677,6 +693,7 @@ module ifc_tb;
           fail($sformatf("egress beat changed under backpressure: %h/%h/%b became %h/%h/%b",
                          stalled_data, stalled_keep, stalled_last, egress_tdata, egress_tkeep, egress_tlast));
       end
+      if (!stalled) beat_shown_cycle = cyc;
       stalled = (egress_tvalid === 1'b1 && egress_tready !== 1'b1);
       stalled_data = egress_tdata;
       stalled_keep = egress_tkeep;
@@ -694,9 +711,12 @@ module ifc_tb;
         end else begin
           if (assembling == null) begin
             assembling = new();
+            assembling.shown_cycle = beat_shown_cycle;
             assembling.first_cycle = cyc;
+            packet_idle_cycles = cyc - last_beat_cycle;
             beats_in_packet = 0;
           end
+          last_beat_cycle = cyc;
           beats_in_packet++;
           if (egress_tkeep === 8'hff) begin
             assembling.words.push_back(egress_tdata[31:0]);
@@ -718,6 +738,13 @@ module ifc_tb;
                              size, assembling.words.size(), assembling.words[0]));
             assembling.last_cycle = cyc;
             assembling.last_time = $realtime;
+            if (assembling.words[0][31:28] == 4'h4 && assembling.words.size() > 5) begin
+              last_context_status = assembling.words[5];
+              contexts_taken++;
+              context_statuses.push_back(assembling.words[5]);
+              context_first_times.push_back($realtime - (cyc - assembling.first_cycle) * core_period);
+              context_first_clean.push_back(assembling.shown_cycle == assembling.first_cycle && packet_idle_cycles > 64);
+            end
             observed.push_back(assembling);
             assembling = null;
             beats_in_packet = 0;
@@ -979,6 +1006,8 @@ module ifc_tb;
   int write_serial = 0;
   counter_read counter_reads[$];
   status_read status_reads[$];
+  config_write context_only_writes[$];
+  realtime context_only_write_start = -1;
 
   // checker state that the host reads too
   hypothesis hypotheses[$];
@@ -993,6 +1022,7 @@ module ifc_tb;
       if (kind == WRITE_SCALE) hypotheses[i].scale = value[8:0];
       else if (kind == WRITE_DETECT) hypotheses[i].detect = value & DETECT_MASK;
       else if (kind == WRITE_PARITY) hypotheses[i].parity = value[1];
+      else if (kind == WRITE_CONTEXT_ONLY) hypotheses[i].context_only = value[2];
       else if (kind == WRITE_THRESHOLD) begin
         journal_entry entry = new(JOURNAL_THRESHOLD);
         entry.bin = bin;
@@ -1023,12 +1053,15 @@ module ifc_tb;
     bit shaping = 0;
     int entry_epoch = core_epoch;
     bit enabling = address == ADDRESS_CONTROL && data[0] && !control_value[0];
+    bit context_only_changing = address == ADDRESS_CONTROL && data[2] != control_value[2];
     if (address == ADDRESS_CONTROL && data[0] != control_value[0]) begin
       enable_state = 2;
       if (data[0]) framer_restart();
     end
     if (address == ADDRESS_CONTROL && !data[0] && control_value[0]) disable_begin();
+    if (context_only_changing) context_only_write_start = $realtime;
     ring_access(1, address, data, status, read_data, t_lo, t_hi, crossed_reset, resumed, resumed_start);
+    context_only_write_start = -1;
     if (crossed_reset || entry_epoch != core_epoch) begin
       crossed_reset = 1;
       return;
@@ -1041,10 +1074,16 @@ module ifc_tb;
         w.t_hi = t_hi;
         // a write that leaves ENABLE as it was neither starts nor ends a run
         if (data[0] != control_value[0]) writes.push_back(w);
-        control_value = {30'h0, data[1:0]};
+        control_value = {29'h0, data[2:0]};
         enable_state = data[0] ? 1 : 0;
         if (!data[0]) disable_certain_time = t_hi + 2 * core_period;
         if (parity_changed) note_write(WRITE_PARITY, 0, data, t_lo, t_hi);
+        if (context_only_changing) begin
+          config_write c = new(-1, WRITE_CONTEXT_ONLY, 0, data, core_epoch, run_epoch, t_lo);
+          c.t_hi = t_hi;
+          context_only_writes.push_back(c);
+          note_write(WRITE_CONTEXT_ONLY, 0, data, t_lo, t_hi);
+        end
         // the restart clears OVERFLOW_SEEN two core cycles after the core takes the write
         if (enabling) begin
           counter_event e = new(core_epoch, EVENT_OVERFLOW_SEEN_CLEAR, t_lo, t_hi + 3 * core_period, 1);
@@ -1093,7 +1132,7 @@ module ifc_tb;
     serve_read(address, value, t_lo, t_hi);
     case (address)
       ADDRESS_ID: expected = ID_VALUE;
-      ADDRESS_CONTROL: expected = control_value & 32'h3;
+      ADDRESS_CONTROL: expected = control_value & 32'h7;
       ADDRESS_STREAM_ID: expected = stream_id_value;
       ADDRESS_SCALE: expected = {23'h0, scale_value};
       ADDRESS_DETECT: expected = detect_value;
@@ -1226,12 +1265,16 @@ module ifc_tb;
 
   // block enable
   task automatic set_enable(input bit on);
-    write_register(ADDRESS_CONTROL, {30'h0, control_value[1], on});
+    write_register(ADDRESS_CONTROL, {29'h0, control_value[2:1], on});
   endtask
 
-  // the parity enable, keeping the block enable
+  // the parity enable, keeping the other bits
   task automatic set_parity(input bit on);
-    write_register(ADDRESS_CONTROL, {30'h0, on, control_value[0]});
+    write_register(ADDRESS_CONTROL, {29'h0, control_value[2], on, control_value[0]});
+  endtask
+
+  task automatic set_context_only(input bit on);
+    write_register(ADDRESS_CONTROL, {29'h0, on, control_value[1:0]});
   endtask
 
   // all thresholds, two frames per access
@@ -1421,6 +1464,15 @@ module ifc_tb;
       if (early > arrival) return 1;
       return 2;
     end
+    if (w.kind == WRITE_CONTEXT_ONLY) begin
+      // taken at the drop decision, after the frame's last bin and before its context packet shows at the port.
+      // A dropped frame shows neither value, so the write is left to the next frame sent.
+      if (frame.decided_by <= 0) return 0;
+      early = frame.read_time + 1000 * core_period;
+      if (frame.decided_by < w.t_lo) return 0;
+      if (early > w.t_hi) return 1;
+      return 2;
+    end
     early = frame.read_time - core_period;
     late = frame.read_time + core_period;
     if (late < w.t_lo) return 0;
@@ -1437,6 +1489,7 @@ module ifc_tb;
     if (w.kind == WRITE_SCALE) h.scale = w.value[8:0];
     else if (w.kind == WRITE_DETECT) h.detect = w.value & DETECT_MASK;
     else if (w.kind == WRITE_PARITY) h.parity = w.value[1];
+    else if (w.kind == WRITE_CONTEXT_ONLY) h.context_only = w.value[2];
     else begin
       journal_entry entry = new(JOURNAL_THRESHOLD);
       entry.bin = w.bin;
@@ -1517,11 +1570,15 @@ module ifc_tb;
       entry.info.threshold_shift = h.detect[11:8];
       entry.info.hysteresis = h.detect[18:16];
       entry.info.parity = h.parity;
+      entry.info.context_only = h.context_only;
       h.journal.push_back(entry);
       h.model.stream_id = frame.stream_id;
       h.model.process(entry.info, frame.window, h.packets);
       h.model.last_frame(overflow, map, spans, runs);
       h.overflow = overflow;
+      // the frame's beats with its data packets, as the drop check counts them
+      h.frame_beats = h.parity ? (CONTEXT_WORDS + 2) / 2 : CONTEXT_WORDS / 2;
+      foreach (spans[s]) h.frame_beats += (DATA_HEADER_WORDS + spans[s].last - spans[s].first + 2) / 2;
     end
   endtask
 
@@ -1550,7 +1607,7 @@ module ifc_tb;
     if (context_words[0][31:28] != 4'h4 || context_words[0][27:20] != 8'h01)
       fail($sformatf("frame %0d: context header %h", frame.frame_number, context_words[0]));
     if (context_words[4] != 0) fail($sformatf("frame %0d: context word 4 is %h", frame.frame_number, context_words[4]));
-    if (context_words[5][31:25] != 0 || context_words[5][15:13] != 0 || context_words[5][7:5] != 0)
+    if (context_words[5][31:25] != 0 || context_words[5][15:13] != 0 || context_words[5][7:6] != 0)
       fail($sformatf("frame %0d: status word %h has reserved bits set", frame.frame_number, context_words[5]));
     if (parity) begin
       logic [31:0] syndromes = context_syndromes(context_words);
@@ -1583,7 +1640,8 @@ module ifc_tb;
       for (int k = first; k < first + length && k < 512; k++) map[k] = 1;
       previous_last = first + length - 1;
     end
-    for (int w = 0; w < 16; w++)
+    // a frame under CONTEXT_ONLY has no data packet to hold its map against, so the model alone checks it
+    for (int w = 0; w < 16 && !context_words[5][5]; w++)
       for (int j = 0; j < 32; j++)
         if (context_words[6 + w][j] != map[32 * w + j])
           fail($sformatf("frame %0d: sent map bin %0d is %b, the spans say %b", frame.frame_number, 32 * w + j,
@@ -1727,6 +1785,10 @@ module ifc_tb;
                          candidate.frame_number, int'(candidate.timestamp), number));
         run_frame(candidate, 0);
         note_overflow_seen(candidate, context_packet.last_time);
+        begin
+          frame_outcome dropped = new(candidate.seq, 0, 0, hypotheses[0].frame_beats, 0, -1);
+          outcomes.push_back(dropped);
+        end
         drops_total++;
         frames_dropped_seen++;
         drop_flag_pending = 1;
@@ -1741,7 +1803,7 @@ module ifc_tb;
     // the packets of the frame
     packets.push_back(context_packet);
     underrun = context_packet.words[5][0];
-    span_count = underrun ? 0 : context_packet.words[5][12:8];
+    span_count = (underrun || context_packet.words[5][5]) ? 0 : context_packet.words[5][12:8];
     for (int i = 0; i < span_count; i++) begin
       observed_packet packet;
       while (observed.size() == 0) @(posedge clk_core);
@@ -1755,6 +1817,13 @@ module ifc_tb;
       next_observed(packet);
       packets.push_back(packet);
     end
+    // only a core reset may end a frame before its last data packet
+    if (packets.size() < span_count + 1 && !observed[0].reset_marker)
+      fail($sformatf("frame %0d ended after %0d of its %0d data packets with no core reset", number, packets.size() - 1, span_count));
+
+    // a CONTEXT_ONLY write still in flight may have reached the core before the frame's decision
+    frame.decided_by = $realtime - (cyc - context_packet.shown_cycle) * core_period;
+    while (context_only_write_start >= 0 && context_only_write_start <= frame.decided_by) @(posedge clk_core);
 
     run_frame(frame, $realtime - (cyc - context_packet.first_cycle) * core_period);
     cut = packets.size() < span_count + 1;
@@ -1786,10 +1855,29 @@ module ifc_tb;
           events[e].earliest <= frame.read_time + 512 * core_period && events[e].latest > context_packet.last_time)
         events[e].latest = context_packet.last_time;
 
+    // CONTEXT_ONLY, and the frames whose data packets were leaving when a write of it landed
+    if (context_packet.words[5][5]) begin
+      context_only_frames++;
+      if (frame.underrun) context_only_underrun_frames++;
+    end
+    foreach (context_only_writes[j])
+      if (!cut && packets.size() > 1 && frame.decided_by < context_only_writes[j].t_lo &&
+          packets[packets.size() - 1].last_time > context_only_writes[j].t_hi) frames_across_write++;
+    begin
+      int beats = 0;
+      foreach (packets[p]) beats += (packets[p].words.size() + 1) / 2;
+      begin
+        frame_outcome sent = new(frame.seq, 1, context_packet.words[5][5], hypotheses[0].frame_beats, beats,
+                                 context_packet.shown_cycle);
+        outcomes.push_back(sent);
+      end
+    end
+
     // counts that follow the packets sent
     drop_flag_pending = 0;
     context_count++;
     data_count += packets.size() - 1;
+    data_packets_seen += packets.size() - 1;
     frames_checked++;
     if (frame.underrun) underrun_frames_seen++;
     begin
@@ -1814,6 +1902,7 @@ module ifc_tb;
       if (frame.underrun) flags = {flags, ", underrun"};
       if (frame.skipped) flags = {flags, ", after a skip"};
       if (context_packet.words[5][1]) flags = {flags, ", overflow"};
+      if (context_packet.words[5][5]) flags = {flags, ", context only"};
       note($sformatf("frame %0d window %0d read %0d: %0d spans%s, latency %0d after a hop pace of %0d",
                      frame.frame_number, frame.window_index, frame.read_cycle, span_count, flags,
                      packets[packets.size() - 1].last_cycle - frame.hop_cycle, frame.hop_pace));
@@ -3010,6 +3099,300 @@ module ifc_tb;
     finish_run();
   endtask
 
+  // a frame whose data packets are leaving now: its context packet came with eight spans or more and without
+  // CONTEXT_ONLY
+  task automatic wait_data_leaving();
+    int seen = contexts_taken;
+    realtime limit = $realtime + 20 * 520 * core_period;
+    while ($realtime < limit) begin
+      @(posedge clk_core);
+      if (contexts_taken == seen) continue;
+      seen = contexts_taken;
+      if (last_context_status[12:8] >= 8 && !last_context_status[5] && !last_context_status[0]) return;
+    end
+    fail("no frame with eight spans or more came within twenty frames");
+  endtask
+
+  // the sink stops between two frames, and the next frame's first beat then waits at the port
+  task automatic stop_sink_at_frame(output longint stopped);
+    int quiet = 0;
+    while (quiet < 40) begin
+      @(posedge clk_core);
+      quiet = (egress_tvalid !== 1'b1) ? quiet + 1 : 0;
+    end
+    tready_credit = 0;
+    tready_counted = 1;
+    stopped = cyc;
+    while (egress_tvalid !== 1'b1 && quiet < 1200) begin
+      @(posedge clk_core);
+      quiet++;
+    end
+    if (egress_tvalid !== 1'b1) fail("no frame reached the stopped sink");
+  endtask
+
+  function automatic bit dropped_since(longint stopped);
+    for (int i = outcomes.size() - 1; i >= 0 && (!outcomes[i].sent || outcomes[i].shown_cycle >= stopped); i--)
+      if (!outcomes[i].sent) return 1;
+    return 0;
+  endfunction
+
+  // With the sink stopped from frame A on, each frame is sent while its beats with its data packets fit the
+  // space left by the beats sent since A, of which one waits at the port, and the first that does not fit is
+  // dropped.
+  function automatic void check_fit(longint stop_cycle, bit parity);
+    int first = -1;
+    int held = 0;
+    int sent = 0;
+    for (int i = 0; i < outcomes.size(); i++)
+      if (outcomes[i].sent && outcomes[i].shown_cycle >= stop_cycle) begin
+        first = i;
+        break;
+      end
+    if (first < 0) begin
+      fail("no frame was sent after the sink stopped");
+      return;
+    end
+    for (int i = first; i < outcomes.size(); i++) begin
+      int space = 512 - ((held > 0) ? held - 1 : 0);
+      bit fits = outcomes[i].full_beats <= space;
+      if (outcomes[i].sent != fits) begin
+        fail($sformatf("frame %0d after the sink stopped, %0d beats with its data packets against %0d free: %s, expected %s",
+                       i - first, outcomes[i].full_beats, space, outcomes[i].sent ? "sent" : "dropped", fits ? "sent" : "dropped"));
+        return;
+      end
+      if (outcomes[i].sent && !outcomes[i].context_only) begin
+        fail($sformatf("frame %0d after the sink stopped was sent with its data packets", i - first));
+        return;
+      end
+      if (!fits) begin
+        note($sformatf("sink stopped with parity %b: %0d frames of %0d beats sent as %0d, the next of %0d beats dropped at %0d free",
+                       parity, sent, outcomes[first].full_beats, outcomes[first].sent_beats, outcomes[i].full_beats, space));
+        return;
+      end
+      held += outcomes[i].sent_beats;
+      sent++;
+    end
+    fail($sformatf("no frame was dropped while the sink was stopped, %0d sent", sent));
+  endfunction
+
+  // The disable is written just after a read starts, so that it lands long before the next one and the frames
+  // that drain after it are those whose reads had started.
+  task automatic disable_after_read(input logic [31:0] data);
+    int placed = frame_seq;
+    while (frame_seq == placed) @(posedge clk_core);
+    while (cyc < frames[frames.size() - 1].read_cycle) @(posedge clk_core);
+    wait_core_cycles($urandom_range(0, 100));
+    write_register(ADDRESS_CONTROL, data);
+  endtask
+
+  // A CONTEXT_ONLY write whose ninth ring byte is captured at t reaches the decision of a frame whose context
+  // packet leaves an idle port at p exactly when p - t is at least one ring period plus AIM_LEAD core cycles.
+  // The request crosses to the core one ring cycle after that byte, and the decision lies a fixed number of
+  // cycles before the first beat at an idle port. AIM_BAND on either side is accepted either way, and must stay
+  // well inside the 13 cycles from the decision to the end of the context packet.
+  localparam real AIM_LEAD = 17.0;
+  localparam real AIM_BAND = 1.5;
+  localparam int AIM_STEPS = 30;
+  localparam int AIM_TURN = 18;
+
+  // CONTEXT_ONLY toggled once a frame around its decision. Byte 8 of each write follows the last by 104 ring
+  // periods, while frames follow each other by 512 core cycles, so every write lands 0.82 core cycles earlier
+  // against its frame. The first pass runs from about 5 cycles after the decision to 9 before it, the second
+  // from 15 cycles after to 6 after.
+  task automatic aim_context_only_writes();
+    int late_writes = 0;
+    int early_writes = 0;
+    int seen = contexts_taken;
+    realtime byte_8 = 0;
+    while (contexts_taken == seen) @(posedge clk_core);
+    for (int step = 0; step < AIM_STEPS; step++) begin
+      int target = contexts_taken;
+      bit previous = control_value[2];
+      bit expected;
+      realtime lead;
+      word_t status;
+      config_write w;
+
+      // the host takes the request on the next ring edge, and the node captures byte 8 ten edges after that
+      if (step == 0) byte_8 = context_first_times[target - 1] + 512 * core_period - ring_period - (AIM_LEAD - 5.0) * core_period;
+      else byte_8 += ((step == AIM_TURN) ? 109 : 104) * ring_period;
+      while ($realtime < byte_8 - 10.5 * ring_period) @(posedge clk_core);
+      set_context_only(!previous);
+      w = context_only_writes[context_only_writes.size() - 1];
+      byte_8 = w.t_lo;
+      while (contexts_taken <= target) @(posedge clk_core);
+
+      status = context_statuses[target];
+      lead = (context_first_times[target] - w.t_lo - ring_period) / core_period;
+      if (!context_first_clean[target] || w.t_hi - w.t_lo > 30 * ring_period) begin
+        fail($sformatf("aimed CONTEXT_ONLY write %0d: the frame's decision cannot be timed", step));
+        continue;
+      end
+      if (lead >= AIM_LEAD + AIM_BAND) begin
+        expected = !previous;
+        early_writes++;
+      end else if (lead <= AIM_LEAD - AIM_BAND) begin
+        expected = previous;
+        if (lead > AIM_LEAD - 13.0) late_writes++;
+      end else begin
+        expected = status[5];
+      end
+      if (status[5] != expected)
+        fail($sformatf("CONTEXT_ONLY written to %b landed %0.2f cycles after the frame's decision, frame status %h, expected bit 5 %b",
+                       !previous, AIM_LEAD - lead, status, expected));
+    end
+    if (control_value[2]) set_context_only(0);
+    if (late_writes < 8 || early_writes < 3)
+      fail($sformatf("%0d aimed writes landed just after a decision and %0d before it", late_writes, early_writes));
+    note($sformatf("%0d CONTEXT_ONLY writes aimed at decisions, %0d landed up to 13 cycles after one and %0d before",
+                   AIM_STEPS, late_writes, early_writes));
+  endtask
+
+  // CONTEXT_ONLY written in mid-frame, held under backpressure and with the sink stopped, carried over a disable,
+  // and ended by a write of 0 and by a core reset
+  task automatic run_context_only();
+    logic [31:0] detect = detect_word(0, 5, 1);
+    int earlier;
+    int data_before;
+    chirp_table = make_chirp_table(20000.0);
+    hop_regime = {chirp_table};
+    noise_amplitude = 16;
+    bring_up(0, detect, SCALE_RESET);
+    read_check(ADDRESS_STATUS);
+    start_traffic();
+    wait_frames(4);
+    read_check(ADDRESS_STATUS);
+    aim_context_only_writes();
+
+    // written while a frame's data packets leave, the first time with every upper bit set
+    for (int i = 0; i < 3; i++) begin
+      earlier = frames_across_write;
+      wait_data_leaving();
+      if (i == 0) write_register(ADDRESS_CONTROL, 32'hfffffff8 | {29'h0, 1'b1, control_value[1:0]});
+      else set_context_only(1);
+      read_check(ADDRESS_CONTROL);
+      wait_frames(3);
+      if (frames_across_write == earlier) fail("no frame with data packets was leaving when CONTEXT_ONLY was written");
+      read_check(ADDRESS_STATUS);
+      wait_core_cycles($urandom_range(0, 511));
+      set_context_only(0);
+      read_check(ADDRESS_CONTROL);
+      wait_frames(3);
+    end
+
+    // written while a frame that was decided before it waits at the stopped sink
+    for (int i = 0; i < 2; i++) begin
+      longint stopped;
+      earlier = frames_across_write;
+      stop_sink_at_frame(stopped);
+      set_context_only(1);
+      tready_counted = 0;
+      wait_frames(3);
+      if (frames_across_write == earlier) fail("the frame held at the sink was not sent whole after the write");
+      set_context_only(0);
+      wait_frames(3);
+    end
+
+    // underrun frames in the mode
+    set_context_only(1);
+    ddc_backlog_limit = 4096;
+    for (int i = 0; i < 2; i++) begin
+      ddc_pause_at_hop_offset = 100;
+      ddc_pause_at_hop_cycles = 650;
+      ddc_pause_at_hop = 1;
+      wait_frames(3);
+    end
+    ddc_pause_at_hop_offset = 0;
+    ddc_backlog_limit = 4;
+    wait_frames(2);
+    if (context_only_underrun_frames == 0) fail("no underrun frame was sent under CONTEXT_ONLY");
+
+    // the drop check counts the data beats that the mode holds back. Once the sink runs again, the frames held
+    // at it drain, and the first frame sent after them shows which were dropped.
+    drops_allowed = 1;
+    latency_checked = 0;
+    for (int round = 0; round < 2; round++) begin
+      bit parity = round[0];
+      longint stopped;
+      if (control_value[1] != parity) set_parity(parity);
+      wait_frames(3);
+      stop_sink_at_frame(stopped);
+      wait_core_cycles(22 * 512);
+      tready_counted = 0;
+      for (int i = 0; i < 40 && !dropped_since(stopped); i++) wait_frames(1);
+      check_fit(stopped, parity);
+    end
+
+    // egress backpressure while the mode and the parity change
+    for (int i = 0; i < 10; i++) begin
+      tready_percent = $urandom_range(30, 100);
+      wait_core_cycles($urandom_range(100, 900));
+      if ($urandom_range(0, 2) == 0) set_parity(!control_value[1]);
+      else set_context_only(!control_value[2]);
+      read_check(ADDRESS_CONTROL);
+    end
+    tready_percent = 100;
+    set_context_only(0);
+    wait_frames(4);
+    drops_allowed = 0;
+    latency_checked = 1;
+
+    // a disable that sets the mode: frames drained after it hold the mode, and so do the next run's
+    earlier = context_only_frames;
+    disable_after_read({29'h0, 1'b1, control_value[1], 1'b0});
+    wait_quiet(40us);
+    read_check(ADDRESS_CONTROL);
+    read_check(ADDRESS_STATUS);
+    if (context_only_frames == earlier) fail("no frame drained after the disable was sent under CONTEXT_ONLY");
+    data_before = data_packets_seen;
+    set_enable(1);
+    read_check(ADDRESS_CONTROL);
+    wait_frames(5);
+
+    // a disable that keeps it
+    disable_after_read({29'h0, control_value[2:1], 1'b0});
+    wait_quiet(40us);
+    read_check(ADDRESS_CONTROL);
+    set_enable(1);
+    wait_frames(5);
+    if (data_packets_seen != data_before) fail($sformatf("%0d data packets were sent under CONTEXT_ONLY", data_packets_seen - data_before));
+
+    // a disable that clears it, after which data packets are sent again
+    disable_after_read({29'h0, 1'b0, control_value[1], 1'b0});
+    wait_quiet(40us);
+    read_check(ADDRESS_CONTROL);
+    data_before = data_packets_seen;
+    set_enable(1);
+    wait_frames(5);
+    if (data_packets_seen == data_before) fail("no data packet was sent after CONTEXT_ONLY was cleared");
+
+    // a core reset ends it
+    set_context_only(1);
+    wait_frames(3);
+    wait_core_cycles($urandom_range(0, 511));
+    core_reset(4 * core_period);
+    expect_disabled(50);
+    read_check(ADDRESS_CONTROL);
+    read_check(ADDRESS_ID);
+    read_check(ADDRESS_STATUS);
+    program_again(detect, SCALE_RESET);
+    data_before = data_packets_seen;
+    earlier = context_only_frames;
+    set_enable(1);
+    wait_frames(5);
+    if (data_packets_seen == data_before || context_only_frames != earlier)
+      fail($sformatf("after the core reset %0d data packets and %0d frames under CONTEXT_ONLY were sent",
+                     data_packets_seen - data_before, context_only_frames - earlier));
+    for (logic [15:0] a = 0; a <= ADDRESS_OVERFLOWS; a++) read_check(a);
+    ddc_stop();
+    wait_quiet(60us);
+    check_counters_now();
+    if (frames_across_write < 5) fail($sformatf("%0d frames were leaving when CONTEXT_ONLY was written, five expected", frames_across_write));
+    note($sformatf("%0d frames under CONTEXT_ONLY, %0d of them underrun, %0d frames sent whole across a write", context_only_frames,
+                   context_only_underrun_frames, frames_across_write));
+    finish_run();
+  endtask
+
   // a bin joining two runs with its peak early in the stream, maps changing every frame, the worst frame
   task automatic run_spans();
     real amplitude[512];
@@ -3319,6 +3702,7 @@ module ifc_tb;
       "spans": run_spans();
       "restart_drain": run_restart_drain();
       "overflow_seen": run_overflow_seen();
+      "context_only": run_context_only();
       default: begin
         fail($sformatf("no run named %s", test_name));
         $finish;
--- a/tb/ifc_tb_pkg.sv
+++ b/tb/ifc_tb_pkg.sv
@@ -22,7 +22,7 @@ package ifc_tb_pkg;
   localparam logic [15:0] ADDRESS_OVERFLOWS = 16'h0009;
   localparam logic [15:0] ADDRESS_THRESHOLD = 16'h1000;
 
-  localparam logic [31:0] ID_VALUE = 32'h49464303;
+  localparam logic [31:0] ID_VALUE = 32'h49464305;
   localparam logic [8:0] SCALE_RESET = 9'h1ff;
   localparam logic [31:0] DETECT_RESET = 32'h00010004;
   localparam logic [31:0] DETECT_MASK = 32'h00070f0f;
@@ -32,7 +32,8 @@ package ifc_tb_pkg;
     WRITE_DETECT,
     WRITE_THRESHOLD,
     WRITE_ENABLE,
-    WRITE_PARITY
+    WRITE_PARITY,
+    WRITE_CONTEXT_ONLY
   } write_kind_t;
 
   typedef enum int {
@@ -137,6 +138,7 @@ package ifc_tb_pkg;
     longint hop_pace;
     logic [31:0] stream_id;
     bit complete;
+    realtime decided_by;
     word_t window[512];
 
     function new();
@@ -160,6 +162,7 @@ package ifc_tb_pkg;
       hop_pace = 0;
       stream_id = 0;
       complete = 0;
+      decided_by = 0;
       foreach (window[i]) window[i] = '0;
     endfunction
   endclass
@@ -167,12 +170,14 @@ package ifc_tb_pkg;
   // a packet as the sink received it, or a core reset marker
   class observed_packet;
     word_t words[$];
+    longint shown_cycle;
     longint first_cycle;
     longint last_cycle;
     realtime last_time;
     bit reset_marker;
 
     function new();
+      shown_cycle = 0;
       first_cycle = 0;
       last_cycle = 0;
       last_time = 0;
@@ -214,6 +219,25 @@ package ifc_tb_pkg;
     endfunction
   endclass
 
+  // a frame as the checker found it, sent or dropped, with the beats that the drop check counts
+  class frame_outcome;
+    int seq;
+    bit sent;
+    bit context_only;
+    int full_beats;
+    int sent_beats;
+    longint shown_cycle;
+
+    function new(int seq, bit sent, bit context_only, int full_beats, int sent_beats, longint shown_cycle);
+      this.seq = seq;
+      this.sent = sent;
+      this.context_only = context_only;
+      this.full_beats = full_beats;
+      this.sent_beats = sent_beats;
+      this.shown_cycle = shown_cycle;
+    endfunction
+  endclass
+
   // one call on the model, kept so that a hypothesis can be rebuilt
   class journal_entry;
     int kind;
@@ -246,15 +270,19 @@ package ifc_tb_pkg;
     logic [8:0] scale;
     logic [31:0] detect;
     bit parity;
+    bit context_only;
     packet_t packets[$];
     bit overflow;
+    int frame_beats;
 
     function new();
       model = new();
       scale = SCALE_RESET;
       detect = DETECT_RESET;
       parity = 0;
+      context_only = 0;
       overflow = 0;
+      frame_beats = 0;
     endfunction
 
     task run_entry(journal_entry entry);
@@ -280,6 +308,7 @@ package ifc_tb_pkg;
       other.scale = scale;
       other.detect = detect;
       other.parity = parity;
+      other.context_only = context_only;
       foreach (applied[id]) other.applied[id] = applied[id];
       foreach (journal[i]) other.add_entry(journal[i]);
     endtask
