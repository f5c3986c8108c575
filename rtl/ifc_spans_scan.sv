module ifc_spans_scan
  import ifc_pkg::*;
#(
  localparam int GAPS = MAX_SPANS - 1,
  localparam int COUNT_BITS = $clog2(MAX_SPANS + 1),
  localparam int GAP_BITS = $clog2(MAX_SPANS)
) (
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   restart,
  input  logic                                   map_ready,
  output logic [LOG2_POINTS-2:0]                 map_pair_index,
  input  logic [1:0]                             map_pair_bits,
  output logic [1:0][MAX_SPANS-1:0][LOG2_POINTS-1:0] span_first,
  output logic [1:0][MAX_SPANS-1:0][LOG2_POINTS-1:0] span_last,
  output logic [1:0][COUNT_BITS-1:0]             span_count,
  output logic [1:0][LOG2_POINTS-1:0]            run_count,
  output logic                                   busy
);

  // scan control
  logic                   map_pending;
  logic                   scan_set;
  logic                   scan_active;
  logic                   scan_running;
  logic                   scan_start;
  logic [LOG2_POINTS-2:0] scan_pair;
  logic                   pair_valid;
  logic                   pair_last;
  logic                   insert_last;
  logic                   scan_finish;

  // the set filled here is read by the record of the frame two back until 10 cycles after that frame's last bin,
  // while map_ready comes 8 cycles after that bin and the scan's first write 3 cycles later
  assign scan_running = scan_active | pair_valid | insert_last | scan_finish;
  assign scan_start = map_pending & ~scan_running;
  assign map_pair_index = scan_pair;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      map_pending <= 1'b0;
      scan_active <= 1'b0;
      scan_pair <= '0;
    end else if (restart) begin
      map_pending <= 1'b0;
      scan_active <= 1'b0;
      scan_pair <= '0;
    end else begin
      if (map_ready) begin
        map_pending <= 1'b1;
      end else if (scan_start) begin
        map_pending <= 1'b0;
      end
      if (scan_start) begin
        scan_active <= 1'b1;
      end else if (scan_active & (scan_pair == '1)) begin
        scan_active <= 1'b0;
      end
      if (scan_active) begin
        scan_pair <= scan_pair + 1'b1;
      end
    end
  end

  // runs in each pair
  logic [1:0]             pair_bits;
  logic [LOG2_POINTS-2:0] pair_index;
  logic                   previous_bit;
  logic [LOG2_POINTS-1:0] last_set_bin;
  logic [LOG2_POINTS-1:0] runs;
  logic                   run_start;
  logic [LOG2_POINTS-1:0] start_bin;

  // at most one run starts in a pair, at the low bin or, when that is clear, at the high bin
  assign run_start = pair_valid & ((pair_bits[0] & ~previous_bit) | (pair_bits[1] & ~pair_bits[0]));
  assign start_bin = {pair_index, ~pair_bits[0]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
    end else if (restart) begin
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      pair_valid <= scan_active;
      pair_last <= scan_active & (scan_pair == '1);
    end
  end

  always_ff @(posedge clk) begin
    pair_bits <= map_pair_bits;
    pair_index <= scan_pair;
    if (scan_start) begin
      previous_bit <= 1'b0;
      runs <= '0;
    end else if (pair_valid) begin
      previous_bit <= pair_bits[1];
      if (run_start) begin
        runs <= runs + 1'b1;
      end
      if (pair_bits[1]) begin
        last_set_bin <= {pair_index, 1'b1};
      end else if (pair_bits[0]) begin
        last_set_bin <= {pair_index, 1'b0};
      end
    end
  end

  // gaps between runs
  logic                   gap_valid;
  logic [LOG2_POINTS-1:0] gap_before;
  logic [LOG2_POINTS-1:0] gap_after;
  logic [LOG2_POINTS-1:0] gap_length;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gap_valid <= 1'b0;
      insert_last <= 1'b0;
      scan_finish <= 1'b0;
    end else if (restart) begin
      gap_valid <= 1'b0;
      insert_last <= 1'b0;
      scan_finish <= 1'b0;
    end else begin
      gap_valid <= run_start & (runs != '0);
      insert_last <= pair_last;
      scan_finish <= insert_last;
    end
  end

  always_ff @(posedge clk) begin
    gap_before <= last_set_bin;
    gap_after <= start_bin;
    gap_length <= start_bin - last_set_bin - 1'b1;
  end

  // kept gaps in bin order, gap j between span j and span j+1 of the set being filled
  // rank 0 is the best gap, and a new gap lies above every kept one, so it ranks below each kept gap of equal or
  // greater length and only the gap of rank GAPS-1 can be pushed out
  logic [GAP_BITS-1:0]                    gap_count;
  logic [GAPS-1:0][LOG2_POINTS-1:0]       kept_length;
  logic [GAPS-1:0][GAP_BITS-1:0]          kept_rank;
  logic [GAPS-1:0]                        kept;
  logic [GAPS-1:0]                        kept_longer;
  logic [GAPS-1:0]                        kept_shorter;
  logic [GAP_BITS-1:0]                    new_rank;
  logic                                   list_full;
  logic                                   push_out;
  logic [GAPS-1:0]                        removed;
  logic [GAPS-1:0]                        moved;
  logic [GAPS-1:0]                        appended;
  logic [GAPS:0][LOG2_POINTS-1:0]         source_length;
  logic [GAPS:0][GAP_BITS-1:0]            source_rank;
  logic [GAPS:0][LOG2_POINTS-1:0]         source_before;
  logic [GAPS:0][LOG2_POINTS-1:0]         source_after;

  assign list_full = gap_count == GAP_BITS'(GAPS);

  always_comb begin
    for (int j = 0; j < GAPS; j++) begin
      kept[j] = j < gap_count;
      kept_longer[j] = kept[j] & (kept_length[j] >= gap_length);
      kept_shorter[j] = kept[j] & (kept_length[j] < gap_length);
    end
  end

  always_comb begin
    new_rank = '0;
    for (int j = 0; j < GAPS; j++) begin
      new_rank = new_rank + GAP_BITS'(kept_longer[j]);
    end
  end

  assign push_out = list_full & |kept_shorter;

  always_comb begin
    for (int j = 0; j < GAPS; j++) begin
      removed[j] = gap_valid & push_out & (kept_rank[j] == GAP_BITS'(GAPS - 1));
      appended[j] = gap_valid & (gap_count == GAP_BITS'(j));
    end
  end

  always_comb begin
    logic below;
    below = 1'b0;
    for (int j = 0; j < GAPS; j++) begin
      below = below | removed[j];
      moved[j] = below;
    end
  end

  // entry j takes entry j+1 when a lower entry is removed, and the new gap sits past the last entry
  always_comb begin
    for (int j = 0; j < GAPS; j++) begin
      source_length[j] = kept_length[j];
      source_rank[j] = kept_rank[j] + GAP_BITS'(kept_shorter[j]);
      source_before[j] = span_last[scan_set][j];
      source_after[j] = span_first[scan_set][j+1];
    end
    source_length[GAPS] = gap_length;
    source_rank[GAPS] = new_rank;
    source_before[GAPS] = gap_before;
    source_after[GAPS] = gap_after;
  end

  always_ff @(posedge clk) begin
    if (scan_start) begin
      gap_count <= '0;
    end else if (gap_valid & ~list_full) begin
      gap_count <= gap_count + 1'b1;
    end
    if (gap_valid) begin
      for (int j = 0; j < GAPS; j++) begin
        if (moved[j]) begin
          kept_length[j] <= source_length[j+1];
          kept_rank[j] <= source_rank[j+1];
        end else if (appended[j]) begin
          kept_length[j] <= gap_length;
          kept_rank[j] <= new_rank;
        end else begin
          kept_rank[j] <= source_rank[j];
        end
      end
    end
  end

  // span sets
  always_ff @(posedge clk) begin
    if (run_start & (runs == '0)) begin
      span_first[scan_set][0] <= start_bin;
    end
    for (int j = 0; j < GAPS; j++) begin
      if (moved[j]) begin
        span_last[scan_set][j] <= source_before[j+1];
        span_first[scan_set][j+1] <= source_after[j+1];
      end else if (appended[j]) begin
        span_last[scan_set][j] <= gap_before;
        span_first[scan_set][j+1] <= gap_after;
      end
    end
    if (scan_finish) begin
      span_last[scan_set][gap_count] <= last_set_bin;
    end
  end

  // frames 0 and 1 after a reset or an enable take the two sets empty, and no map is scanned for them
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      scan_set <= 1'b0;
      span_count <= '0;
      run_count <= '0;
    end else if (restart) begin
      scan_set <= 1'b0;
      span_count <= '0;
      run_count <= '0;
    end else if (scan_finish) begin
      scan_set <= ~scan_set;
      span_count[scan_set] <= (runs == '0) ? '0 : COUNT_BITS'(gap_count) + 1'b1;
      run_count[scan_set] <= runs;
    end
  end

  assign busy = map_pending | scan_running;

endmodule
