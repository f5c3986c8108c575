module ifc
  import ifc_pkg::*;
(
  // clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  // samples from the DDC
  input  logic [31:0]  ddc_data,
  input  logic         ddc_valid,
  output logic         ddc_ready,

  // register ring
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,

  // packets to the host link
  output logic [63:0]  egress_tdata,
  output logic [7:0]   egress_tkeep,
  output logic         egress_tlast,
  output logic         egress_tvalid,
  input  logic         egress_tready,

  // aggregation bus of the neighbouring channel
  input  logic [143:0] agg_in,
  output logic [143:0] agg_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // clocks
  logic ring_clk;
  logic datapath_clock_enable;
  logic framer_clk;
  logic fft_clk;
  logic detector_clk;
  logic spans_clk;
  logic packer_clk;
  logic egress_clk;

  ifc_clock_mux u_ring_clock_mux (
    .clk_functional(clk_ring),
    .clk_test(clk_core),
    .test_mode(test_mode),
    .clk_out(ring_clk)
  );

  ifc_clock_gate u_framer_gate (.clk(clk_core), .enable(datapath_clock_enable), .scan_enable(scan_en), .gated_clk(framer_clk));
  ifc_clock_gate u_fft_gate (.clk(clk_core), .enable(datapath_clock_enable), .scan_enable(scan_en), .gated_clk(fft_clk));
  ifc_clock_gate u_detector_gate (.clk(clk_core), .enable(datapath_clock_enable), .scan_enable(scan_en), .gated_clk(detector_clk));
  ifc_clock_gate u_spans_gate (.clk(clk_core), .enable(datapath_clock_enable), .scan_enable(scan_en), .gated_clk(spans_clk));
  ifc_clock_gate u_packer_gate (.clk(clk_core), .enable(datapath_clock_enable), .scan_enable(scan_en), .gated_clk(packer_clk));
  ifc_clock_gate u_egress_gate (.clk(clk_core), .enable(datapath_clock_enable), .scan_enable(scan_en), .gated_clk(egress_clk));

  // resets
  logic core_reset_n;
  logic ring_reset_n;

  ifc_reset_sync u_core_reset_sync (.clk(clk_core), .async_reset_n(rst_core_n), .test_mode(test_mode), .reset_n(core_reset_n));
  ifc_reset_sync u_ring_reset_sync (.clk(ring_clk), .async_reset_n(rst_ring_n), .test_mode(test_mode), .reset_n(ring_reset_n));

  // configuration and control
  logic        enable;
  logic        restart;
  logic [31:0] stream_id;
  logic [8:0]  scale_schedule;
  logic [3:0]  smoothing;
  logic [3:0]  threshold_shift;
  logic [2:0]  hysteresis;
  logic        parity_enable;

  // crossing between the ring node and the registers
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic [7:0]  response_status;
  logic [31:0] response_data;
  logic        core_ready;

  // threshold memory access from the ring
  logic        threshold_request;
  logic        threshold_write;
  logic [8:0]  threshold_bin;
  logic [15:0] threshold_write_data;
  logic        threshold_done;
  logic [15:0] threshold_read_data;

  // unit activity and counters
  logic        framer_busy;
  logic        fft_busy;
  logic        detector_busy;
  logic        spans_busy;
  logic        packer_busy;
  logic        egress_busy;
  logic [15:0] frames_sent;
  logic [15:0] frames_dropped;
  logic [15:0] underrun_count;
  logic [15:0] overflow_count;

  // framer to transform
  logic        window_valid;
  logic        window_first;
  logic        window_last;
  logic [31:0] window_data;
  logic [8:0]  window_scale;
  frame_info_t window_info;

  // transform output stream
  logic        bin_valid;
  logic        bin_first;
  logic        bin_last;
  logic [8:0]  bin_index;
  logic [31:0] bin_data;
  frame_info_t bin_info;
  logic        bin_overflow;

  // bin map to the span extractor
  logic        map_ready;
  logic [7:0]  map_pair_index;
  logic [1:0]  map_pair_bits;

  // frame records
  logic        record_ready;
  logic        record_slot;
  logic        record_read_request;
  logic [5:0]  record_read_address;
  logic        record_read_grant;
  logic        record_read_valid;
  logic [63:0] record_read_data;

  // packer to egress
  logic        egress_write;
  logic [63:0] egress_write_data;
  logic [9:0]  egress_free_beats;

  ifc_ring u_ring (
    .clk(ring_clk),
    .reset_n(ring_reset_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .response_status(response_status),
    .response_data(response_data),
    .core_ready(core_ready)
  );

  ifc_regs u_regs (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .response_status(response_status),
    .response_data(response_data),
    .core_ready(core_ready),
    .enable(enable),
    .restart(restart),
    .datapath_clock_enable(datapath_clock_enable),
    .stream_id(stream_id),
    .scale_schedule(scale_schedule),
    .smoothing(smoothing),
    .threshold_shift(threshold_shift),
    .hysteresis(hysteresis),
    .parity_enable(parity_enable),
    .threshold_request(threshold_request),
    .threshold_write(threshold_write),
    .threshold_bin(threshold_bin),
    .threshold_write_data(threshold_write_data),
    .threshold_done(threshold_done),
    .threshold_read_data(threshold_read_data),
    .framer_busy(framer_busy),
    .fft_busy(fft_busy),
    .detector_busy(detector_busy),
    .spans_busy(spans_busy),
    .packer_busy(packer_busy),
    .egress_busy(egress_busy),
    .frames_sent(frames_sent),
    .frames_dropped(frames_dropped),
    .underrun_count(underrun_count),
    .overflow_count(overflow_count)
  );

  ifc_framer u_framer (
    .clk(framer_clk),
    .reset_n(core_reset_n),
    .restart(restart),
    .enable(enable),
    .ddc_data(ddc_data),
    .ddc_valid(ddc_valid),
    .ddc_ready(ddc_ready),
    .scale_schedule(scale_schedule),
    .smoothing(smoothing),
    .threshold_shift(threshold_shift),
    .hysteresis(hysteresis),
    .parity_enable(parity_enable),
    .window_valid(window_valid),
    .window_first(window_first),
    .window_last(window_last),
    .window_data(window_data),
    .window_scale(window_scale),
    .window_info(window_info),
    .underrun_count(underrun_count),
    .busy(framer_busy)
  );

  ifc_fft u_fft (
    .clk(fft_clk),
    .reset_n(core_reset_n),
    .restart(restart),
    .in_valid(window_valid),
    .in_first(window_first),
    .in_last(window_last),
    .in_data(window_data),
    .in_scale(window_scale),
    .in_info(window_info),
    .out_valid(bin_valid),
    .out_first(bin_first),
    .out_last(bin_last),
    .out_bin(bin_index),
    .out_data(bin_data),
    .out_info(bin_info),
    .out_overflow(bin_overflow),
    .busy(fft_busy)
  );

  ifc_detector u_detector (
    .clk(detector_clk),
    .clk_free(clk_core),
    .reset_n(core_reset_n),
    .restart(restart),
    .bin_valid(bin_valid),
    .bin_first(bin_first),
    .bin_last(bin_last),
    .bin_index(bin_index),
    .bin_data(bin_data),
    .bin_info(bin_info),
    .map_ready(map_ready),
    .map_pair_index(map_pair_index),
    .map_pair_bits(map_pair_bits),
    .threshold_request(threshold_request),
    .threshold_write(threshold_write),
    .threshold_bin(threshold_bin),
    .threshold_write_data(threshold_write_data),
    .threshold_done(threshold_done),
    .threshold_read_data(threshold_read_data),
    .busy(detector_busy)
  );

  ifc_spans u_spans (
    .clk(spans_clk),
    .reset_n(core_reset_n),
    .restart(restart),
    .map_ready(map_ready),
    .map_pair_index(map_pair_index),
    .map_pair_bits(map_pair_bits),
    .bin_valid(bin_valid),
    .bin_first(bin_first),
    .bin_last(bin_last),
    .bin_index(bin_index),
    .bin_data(bin_data),
    .bin_info(bin_info),
    .bin_overflow(bin_overflow),
    .record_ready(record_ready),
    .record_slot(record_slot),
    .record_read_request(record_read_request),
    .record_read_address(record_read_address),
    .record_read_grant(record_read_grant),
    .record_read_valid(record_read_valid),
    .record_read_data(record_read_data),
    .overflow_count(overflow_count),
    .busy(spans_busy)
  );

  ifc_packer u_packer (
    .clk(packer_clk),
    .reset_n(core_reset_n),
    .restart(restart),
    .bin_valid(bin_valid),
    .bin_first(bin_first),
    .bin_last(bin_last),
    .bin_index(bin_index),
    .bin_data(bin_data),
    .stream_id(stream_id),
    .record_ready(record_ready),
    .record_slot(record_slot),
    .record_read_request(record_read_request),
    .record_read_address(record_read_address),
    .record_read_grant(record_read_grant),
    .record_read_valid(record_read_valid),
    .record_read_data(record_read_data),
    .egress_write(egress_write),
    .egress_write_data(egress_write_data),
    .egress_free_beats(egress_free_beats),
    .frames_sent(frames_sent),
    .frames_dropped(frames_dropped),
    .busy(packer_busy)
  );

  ifc_egress u_egress (
    .clk(egress_clk),
    .reset_n(core_reset_n),
    .write(egress_write),
    .write_data(egress_write_data),
    .free_beats(egress_free_beats),
    .egress_tdata(egress_tdata),
    .egress_tkeep(egress_tkeep),
    .egress_tlast(egress_tlast),
    .egress_tvalid(egress_tvalid),
    .egress_tready(egress_tready),
    .busy(egress_busy)
  );

  ifc_agg u_agg (
    .clk(clk_core),
    .agg_in(agg_in),
    .agg_out(agg_out)
  );

endmodule
