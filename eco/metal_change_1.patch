diff --git a/rtl/ifc.sv b/rtl/ifc.sv
index c7d6744..53aa9fe 100644
--- a/rtl/ifc.sv
+++ b/rtl/ifc.sv
@@ -109,6 +109,7 @@ module ifc
   logic [15:0] frames_dropped;
   logic [15:0] underrun_count;
   logic [15:0] overflow_count;
+  logic        overflow_seen;
 
   // framer to transform
   logic        window_valid;
@@ -198,7 +199,8 @@ module ifc
     .frames_sent(frames_sent),
     .frames_dropped(frames_dropped),
     .underrun_count(underrun_count),
-    .overflow_count(overflow_count)
+    .overflow_count(overflow_count),
+    .overflow_seen(overflow_seen)
   );
 
   ifc_framer u_framer (
@@ -289,6 +291,7 @@ module ifc
     .record_read_valid(record_read_valid),
     .record_read_data(record_read_data),
     .overflow_count(overflow_count),
+    .overflow_seen(overflow_seen),
     .busy(spans_busy)
   );
 
diff --git a/rtl/ifc_regs.sv b/rtl/ifc_regs.sv
index 48c3229..71c6af2 100644
--- a/rtl/ifc_regs.sv
+++ b/rtl/ifc_regs.sv
@@ -35,10 +35,11 @@ module ifc_regs
   input  logic [15:0] frames_sent,
   input  logic [15:0] frames_dropped,
   input  logic [15:0] underrun_count,
-  input  logic [15:0] overflow_count
+  input  logic [15:0] overflow_count,
+  input  logic        overflow_seen
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4946_4302;
+  localparam logic [31:0] BLOCK_ID = 32'h4946_4303;
   localparam logic [6:0] THRESHOLD_PAGE = REG_THRESHOLD_BASE[15:9];
 
   // adoption after a core reset
@@ -93,7 +94,7 @@ module ifc_regs
     case (request_address)
       REG_ID: read_value = BLOCK_ID;
       REG_CONTROL: read_value[1:0] = {parity_enable, enable};
-      REG_STATUS: read_value[1:0] = {draining, datapath_clock_enable};
+      REG_STATUS: read_value[2:0] = {overflow_seen, draining, datapath_clock_enable};
       REG_STREAM_ID: read_value = stream_id;
       REG_SCALE: read_value[8:0] = scale_schedule;
       REG_DETECT: read_value = {13'd0, hysteresis, 4'd0, threshold_shift, 4'd0, smoothing};
diff --git a/rtl/ifc_spans.sv b/rtl/ifc_spans.sv
index b0f4b74..3b53c9b 100644
--- a/rtl/ifc_spans.sv
+++ b/rtl/ifc_spans.sv
@@ -22,6 +22,7 @@ module ifc_spans
   output logic        record_read_valid,
   output logic [63:0] record_read_data,
   output logic [15:0] overflow_count,
+  output logic        overflow_seen,
   output logic        busy
 );
 
@@ -401,6 +402,18 @@ module ifc_spans
     end
   end
 
+  // overflow seen since the last core reset or restart (metal change 1); a frame counted in the cycle of a
+  // restart sets it
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      overflow_seen <= 1'b0;
+    end else if (bin_valid & bin_last & bin_overflow) begin
+      overflow_seen <= 1'b1;
+    end else if (restart) begin
+      overflow_seen <= 1'b0;
+    end
+  end
+
   assign busy = scan_busy | valid_1 | valid_2 | walk_pending | walk_active | record_pending | record_finish | record_ready |
                 read_taken;
 
diff --git a/tb/ifc_model_pkg.sv b/tb/ifc_model_pkg.sv
index 3b3ab83..072c92d 100644
--- a/tb/ifc_model_pkg.sv
+++ b/tb/ifc_model_pkg.sv
@@ -317,6 +317,9 @@ package ifc_model_pkg;
     local model_span_t last_spans[$];
     local int last_runs;
 
+    // STATUS.OVERFLOW_SEEN after the frames so far
+    bit overflow_seen;
+
     function new();
       foreach (threshold[k])
         threshold[k] = '0;
@@ -339,6 +342,7 @@ package ifc_model_pkg;
         last_map[k] = 0;
       end
       last_overflow = 0;
+      overflow_seen = 0;
       last_spans.delete();
       last_runs = 0;
     endfunction
@@ -392,6 +396,8 @@ package ifc_model_pkg;
       map_after_next = map_new;
 
       last_overflow = overflow;
+      if (overflow)
+        overflow_seen = 1;
       last_map = sent_map;
       last_spans = spans;
       last_runs = runs;
diff --git a/tb/ifc_tb.sv b/tb/ifc_tb.sv
index 997fadc..871a705 100644
--- a/tb/ifc_tb.sv
+++ b/tb/ifc_tb.sv
@@ -978,6 +978,7 @@ module ifc_tb;
   config_write writes[$];
   int write_serial = 0;
   counter_read counter_reads[$];
+  status_read status_reads[$];
 
   // checker state that the host reads too
   hypothesis hypotheses[$];
@@ -1021,6 +1022,7 @@ module ifc_tb;
     write_kind_t kind = WRITE_SCALE;
     bit shaping = 0;
     int entry_epoch = core_epoch;
+    bit enabling = address == ADDRESS_CONTROL && data[0] && !control_value[0];
     if (address == ADDRESS_CONTROL && data[0] != control_value[0]) begin
       enable_state = 2;
       if (data[0]) framer_restart();
@@ -1043,6 +1045,11 @@ module ifc_tb;
         enable_state = data[0] ? 1 : 0;
         if (!data[0]) disable_certain_time = t_hi + 2 * core_period;
         if (parity_changed) note_write(WRITE_PARITY, 0, data, t_lo, t_hi);
+        // the restart clears OVERFLOW_SEEN two core cycles after the core takes the write
+        if (enabling) begin
+          counter_event e = new(core_epoch, EVENT_OVERFLOW_SEEN_CLEAR, t_lo, t_hi + 3 * core_period, 1);
+          events.push_back(e);
+        end
       end
       ADDRESS_STREAM_ID: stream_id_value = data;
       ADDRESS_SCALE: begin
@@ -1069,6 +1076,14 @@ module ifc_tb;
     ring_access(0, address, 32'($urandom), status, value, t_lo, t_hi, crossed);
   endtask
 
+  // OVERFLOW_SEEN is judged at the end, once every frame around the read is known
+  function automatic void check_status(logic [31:0] value, realtime t_lo, realtime t_hi, int intended);
+    status_read entry = new(core_epoch, value[2], intended, t_lo, t_hi);
+    if (value[31:3] != 0) fail($sformatf("STATUS reads %h, bits above 2 are not zero", value));
+    if (enable_state == 1 && value[1:0] != 2'b01) fail($sformatf("STATUS reads %h while the block runs", value));
+    status_reads.push_back(entry);
+  endfunction
+
   // read and compare a register whose value the host knows
   task automatic serve_read_check(input logic [15:0] address);
     logic [31:0] value;
@@ -1088,8 +1103,7 @@ module ifc_tb;
         return;
       end
       ADDRESS_STATUS: begin
-        if (value[31:2] != 0) fail($sformatf("STATUS reads %h, bits above 1 are not zero", value));
-        if (enable_state == 1 && value[1:0] != 2'b01) fail($sformatf("STATUS reads %h while the block runs", value));
+        check_status(value, t_lo, t_hi, -1);
         return;
       end
       default: begin
@@ -1631,6 +1645,28 @@ module ifc_tb;
   int restart_lost_number = 0;
   int restart_lost_frames = 0;
 
+  // OVERFLOW_SEEN as the models hold it once this frame is counted. An underrun frame's own overflow proves
+  // nothing, because the bench knows its window only to within the cycle in which the missing samples came.
+  bit overflow_seen_proved = 0;
+
+  function automatic void note_overflow_seen(frame_record frame, realtime latest);
+    bit seen_everywhere = 1;
+    bit seen_anywhere = 0;
+    bit overflow_everywhere = 1;
+    foreach (hypotheses[i]) begin
+      seen_everywhere &= hypotheses[i].model.overflow_seen;
+      seen_anywhere |= hypotheses[i].model.overflow_seen;
+      overflow_everywhere &= hypotheses[i].overflow;
+    end
+    if (!frame.underrun && overflow_everywhere) overflow_seen_proved = 1;
+    if (seen_anywhere) begin
+      // a frame is counted with its last bin, which leaves the transform 1,041 cycles after its first sample enters
+      counter_event e = new(frame.core_epoch, EVENT_OVERFLOW_SEEN_SET, frame.read_time + 1000 * core_period, latest,
+                            seen_everywhere && overflow_seen_proved);
+      events.push_back(e);
+    end
+  endfunction
+
   task automatic handle_context(observed_packet context_packet);
     int number = context_packet.words[23][15:0];
     frame_record frame = null;
@@ -1661,6 +1697,7 @@ module ifc_tb;
           hypotheses[i].add_entry(entry);
         end
         checker_run_epoch = candidate.run_epoch;
+        overflow_seen_proved = 0;
       end
       disable_verdict(candidate, verdict);
       if (candidate.restart_met && verdict == 0 && !(candidate.frame_number == number &&
@@ -1689,6 +1726,7 @@ module ifc_tb;
           fail($sformatf("frame %0d (timestamp %0d) is missing from the stream; frame %0d came instead",
                          candidate.frame_number, int'(candidate.timestamp), number));
         run_frame(candidate, 0);
+        note_overflow_seen(candidate, context_packet.last_time);
         drops_total++;
         frames_dropped_seen++;
         drop_flag_pending = 1;
@@ -1740,6 +1778,7 @@ module ifc_tb;
     end
     hypotheses = surviving;
     compact_writes();
+    note_overflow_seen(frame, context_packet.last_time);
 
     // skips and underruns up to this frame are counted by the time its context packet is out
     foreach (events[e])
@@ -1842,7 +1881,17 @@ module ifc_tb;
         // everything of the old core epoch is gone
         frame_record kept[$];
         kept.delete();
-        foreach (frames[i]) if (frames[i].core_epoch == core_epoch) kept.push_back(frames[i]);
+        foreach (frames[i]) begin
+          if (frames[i].core_epoch == core_epoch) begin
+            kept.push_back(frames[i]);
+          end else begin
+            // a frame cut by the reset may have set OVERFLOW_SEEN before it
+            counter_event cut_frame;
+            cut_frame = new(frames[i].core_epoch, EVENT_OVERFLOW_SEEN_SET, frames[i].read_time + 1000 * core_period,
+                            $realtime, 0);
+            events.push_back(cut_frame);
+          end
+        end
         frames = kept;
         context_count = 0;
         data_count = 0;
@@ -1851,6 +1900,7 @@ module ifc_tb;
         reset_hypotheses();
         compact_writes();
         checker_run_epoch = run_epoch;
+        overflow_seen_proved = 0;
       end else if (packet.words[0][31:28] == 4'h4 && packet.words.size() inside {24, 25}) begin
         handle_context(packet);
       end else begin
@@ -1887,9 +1937,53 @@ module ifc_tb;
     end
   endfunction
 
+  // OVERFLOW_SEEN of every STATUS read against the sets and clears around it. The bit may read 1 where a set
+  // can lie before the read with no clear surely between them, and must read 1 where a certain set lies
+  // before the read with no clear possible after it.
+  function automatic void check_status_reads();
+    foreach (status_reads[r]) begin
+      status_read entry = status_reads[r];
+      bit may_be_set = 0;
+      bit must_be_set = 0;
+      string prediction;
+      foreach (events[s]) begin
+        realtime set_time;
+        realtime read_time;
+        bit cleared_between = 0;
+        bit clear_possible = 0;
+        if (events[s].core_epoch != entry.core_epoch || events[s].kind != EVENT_OVERFLOW_SEEN_SET ||
+            events[s].earliest > entry.t_hi) continue;
+        set_time = (events[s].latest < entry.t_hi) ? events[s].latest : entry.t_hi;
+        read_time = (set_time > entry.t_lo) ? set_time : entry.t_lo;
+        foreach (events[c]) begin
+          if (events[c].core_epoch != entry.core_epoch || events[c].kind != EVENT_OVERFLOW_SEEN_CLEAR) continue;
+          if (events[c].earliest > set_time && events[c].latest < read_time) cleared_between = 1;
+          if (events[c].latest >= events[s].earliest && events[c].earliest <= entry.t_hi) clear_possible = 1;
+        end
+        if (!cleared_between) may_be_set = 1;
+        if (events[s].certain && events[s].latest < entry.t_lo && !clear_possible) must_be_set = 1;
+      end
+      if (entry.overflow_seen && !may_be_set)
+        fail($sformatf("STATUS read between %0t and %0t ns has OVERFLOW_SEEN set, with no overflow frame since the last clear",
+                       entry.t_lo, entry.t_hi));
+      if (!entry.overflow_seen && must_be_set)
+        fail($sformatf("STATUS read between %0t and %0t ns has OVERFLOW_SEEN clear, after an overflow frame and no clear",
+                       entry.t_lo, entry.t_hi));
+      if (may_be_set != must_be_set) prediction = "either";
+      else prediction = must_be_set ? "1" : "0";
+      if ($test$plusargs("status"))
+        note($sformatf("STATUS read between %0t and %0t ns: OVERFLOW_SEEN %b, the model gives %s", entry.t_lo, entry.t_hi,
+                       entry.overflow_seen, prediction));
+      if (entry.intended >= 0 && prediction != $sformatf("%0d", entry.intended))
+        fail($sformatf("STATUS read between %0t and %0t ns was meant to find OVERFLOW_SEEN at %0d, the model gives %s",
+                       entry.t_lo, entry.t_hi, entry.intended, prediction));
+    end
+  endfunction
+
   task automatic finish_run();
     wait_quiet(60us);
     check_counter_reads();
+    check_status_reads();
     note($sformatf("%0d frames checked, %0d with parity, %0d dropped, %0d underrun, %0d overflow, %0d skipped windows, %0d cut packets, largest latency %0d cycles, up to %0d readings of uncertain writes, %0d ring accesses, %0d bus cycles",
                    frames_checked, parity_frames, frames_dropped_seen, underrun_frames_seen, overflow_frames_seen, skipped_windows_total,
                    packets_cut, latency_max, hypotheses_peak, accesses_done, agg_checked));
@@ -2733,7 +2827,8 @@ module ifc_tb;
       wait_quiet(40us);
       if (ddc_ready === 1'b1 || egress_tvalid === 1'b1) fail("stream ports not idle after the disable");
       reg_read(ADDRESS_STATUS, status_value, t_lo, t_hi);
-      if (status_value != 0) fail($sformatf("STATUS reads %h after the block went idle", status_value));
+      if (status_value[1:0] != 0) fail($sformatf("STATUS reads %h after the block went idle", status_value));
+      check_status(status_value, t_lo, t_hi, -1);
       read_check(ADDRESS_CONTROL);
       for (int i = 0; i < 12; i++) begin
         int bin = $urandom_range(0, 511);
@@ -2790,6 +2885,131 @@ module ifc_tb;
     finish_run();
   endtask
 
+  // STATUS with the OVERFLOW_SEEN that the run means to find, and the clock bits at 0 where the block is idle
+  task automatic read_status(input bit seen, input bit idle = 0);
+    logic [31:0] value;
+    realtime t_lo;
+    realtime t_hi;
+    reg_read(ADDRESS_STATUS, value, t_lo, t_hi);
+    if (idle && value[1:0] != 2'b00) fail($sformatf("STATUS reads %h while the block is idle", value));
+    check_status(value, t_lo, t_hi, seen);
+  endtask
+
+  task automatic wait_overflow_frame();
+    int earlier = overflow_frames_seen;
+    for (int i = 0; i < 10 && overflow_frames_seen == earlier; i++) wait_frames(1);
+    if (overflow_frames_seen == earlier) fail("no overflow frame arrived within ten frames");
+  endtask
+
+  // OVERFLOW_SEEN set by the rotated corner, held and cleared, and read while every frame overflows. Hops are
+  // counted from the start of each run, so every enable gets its own plan.
+  task automatic run_overflow_seen();
+    logic [31:0] detect = detect_word(0, 5, 1);
+    int corner_table = make_corner_table();
+    int constant_table;
+    real amplitude[512];
+    int overflows;
+    frame_record first;
+    foreach (amplitude[k]) amplitude[k] = 0.0;
+    amplitude[0] = 12000.0;
+    constant_table = make_tone_table(amplitude);
+    chirp_table = make_chirp_table(12000.0);
+    hop_regime = {chirp_table};
+    noise_amplitude = 0;
+    bring_up(0, detect, SCALE_RESET);
+    read_status(0, 1);
+    start_traffic();
+
+    // a run without overflow leaves it clear
+    wait_frames(4);
+    read_status(0);
+    wait_frames(2);
+    read_status(0);
+    if (overflow_frames_seen != 0) fail($sformatf("%0d overflow frames before the corner", overflow_frames_seen));
+
+    // one window of the corner sets it, and frames without overflow keep it
+    corner_window = switch_signal(corner_table);
+    plan_hops(1, corner_table);
+    plan_hops(1, chirp_table);
+    wait_overflow_frame();
+    read_status(1);
+    wait_frames(3);
+    overflows = overflow_frames_seen;
+    wait_frames(4);
+    read_status(1);
+    if (overflow_frames_seen != overflows) fail("the frames after the corner overflowed");
+    if (corner_frames != 1 || corner_overflow_frames != 1)
+      fail($sformatf("the corner frame was seen %0d times with overflow %0d times, once each expected", corner_frames, corner_overflow_frames));
+
+    // CONTROL writes that leave ENABLE at 1 keep it
+    set_parity(1);
+    read_status(1);
+    set_parity(0);
+    read_status(1);
+
+    // a disable keeps it while the block drains and while its clocks are stopped
+    set_enable(0);
+    read_status(1);
+    wait_quiet(40us);
+    read_status(1, 1);
+    set_parity(1);
+    read_status(1, 1);
+    wait_core_cycles(2000);
+    read_status(1, 1);
+
+    // the re-enable clears it
+    hop_regime = {chirp_table};
+    set_enable(1);
+    read_status(0);
+    wait_frames(4);
+    read_status(0);
+
+    // every frame overflows without scaling, and the ring reads it in between
+    write_register(ADDRESS_SCALE, 32'h0);
+    overflows = overflow_frames_seen;
+    wait_overflow_frame();
+    for (int i = 0; i < 6; i++) begin
+      read_status(1);
+      wait_core_cycles($urandom_range(100, 600));
+    end
+    if (overflow_frames_seen - overflows < 4)
+      fail($sformatf("%0d overflow frames while the ring read STATUS, four or more expected", overflow_frames_seen - overflows));
+
+    // a re-enable clears it, and the next overflow frame sets it with its last bin, not while its first bins
+    // leave the transform. A constant input saturates the last stage from its first pair on, and the DDC
+    // holds 330 samples over the disable, so that the first window of the run is complete.
+    set_enable(0);
+    ddc_backlog_limit = 330;
+    wait_quiet(40us);
+    read_status(1, 1);
+    hop_regime = {constant_table};
+    set_enable(1);
+    ddc_backlog_limit = 4;
+    read_status(0);
+    while (frames.size() == 0 && enable_state == 1) @(posedge clk_core);
+    first = frames[0];
+    while (cyc < first.read_cycle + 600) @(posedge clk_core);
+    read_status(0);
+    wait_overflow_frame();
+    read_status(1);
+
+    // a core reset clears it
+    wait_core_cycles($urandom_range(0, 511));
+    core_reset(4 * core_period);
+    expect_disabled(50);
+    read_status(0, 1);
+    read_check(ADDRESS_ID);
+    hop_regime = {chirp_table};
+    program_again(detect, SCALE_RESET);
+    set_enable(1);
+    wait_frames(4);
+    read_status(0);
+    ddc_stop();
+    wait_quiet(60us);
+    check_counters_now();
+    finish_run();
+  endtask
+
   // a bin joining two runs with its peak early in the stream, maps changing every frame, the worst frame
   task automatic run_spans();
     real amplitude[512];
@@ -3098,6 +3318,7 @@ module ifc_tb;
       "overflow": run_overflow();
       "spans": run_spans();
       "restart_drain": run_restart_drain();
+      "overflow_seen": run_overflow_seen();
       default: begin
         fail($sformatf("no run named %s", test_name));
         $finish;
diff --git a/tb/ifc_tb_pkg.sv b/tb/ifc_tb_pkg.sv
index 4dd71ea..5ca3db5 100644
--- a/tb/ifc_tb_pkg.sv
+++ b/tb/ifc_tb_pkg.sv
@@ -22,7 +22,7 @@ package ifc_tb_pkg;
   localparam logic [15:0] ADDRESS_OVERFLOWS = 16'h0009;
   localparam logic [15:0] ADDRESS_THRESHOLD = 16'h1000;
 
-  localparam logic [31:0] ID_VALUE = 32'h49464302;
+  localparam logic [31:0] ID_VALUE = 32'h49464303;
   localparam logic [8:0] SCALE_RESET = 9'h1ff;
   localparam logic [31:0] DETECT_RESET = 32'h00010004;
   localparam logic [31:0] DETECT_MASK = 32'h00070f0f;
@@ -39,7 +39,9 @@ package ifc_tb_pkg;
     EVENT_FRAMES,
     EVENT_DROPS,
     EVENT_UNDERRUNS,
-    EVENT_OVERFLOWS
+    EVENT_OVERFLOWS,
+    EVENT_OVERFLOW_SEEN_SET,
+    EVENT_OVERFLOW_SEEN_CLEAR
   } event_kind_t;
 
   function automatic bit valid_address(logic [15:0] address);
@@ -96,7 +98,7 @@ package ifc_tb_pkg;
     endfunction
   endclass
 
-  // a counter increment, known to lie between two times
+  // a counter increment or a change of STATUS.OVERFLOW_SEEN, known to lie between two times
   class counter_event;
     int core_epoch;
     event_kind_t kind;
@@ -195,6 +197,23 @@ package ifc_tb_pkg;
     endfunction
   endclass
 
+  // a STATUS read, with the OVERFLOW_SEEN that its run meant to find, or -1
+  class status_read;
+    int core_epoch;
+    bit overflow_seen;
+    int intended;
+    realtime t_lo;
+    realtime t_hi;
+
+    function new(int core_epoch, bit overflow_seen, int intended, realtime t_lo, realtime t_hi);
+      this.core_epoch = core_epoch;
+      this.overflow_seen = overflow_seen;
+      this.intended = intended;
+      this.t_lo = t_lo;
+      this.t_hi = t_hi;
+    endfunction
+  endclass
+
   // one call on the model, kept so that a hypothesis can be rebuilt
   class journal_entry;
     int kind;
