`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD = 8.138;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 3.0;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 2000;
  localparam int REPORT_LIMIT = 10;

  // block ports
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_ring_n = 1'b0;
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

  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  initial begin
    #RING_PHASE;
    forever #(RING_PERIOD / 2) clk_ring = !clk_ring;
  end

  // both resets from time 0, each released after its minimum length
  initial begin
    #(RESET_CYCLES * CORE_PERIOD) rst_core_n = 1'b1;
  end

  initial begin
    #(RESET_CYCLES * RING_PERIOD) rst_ring_n = 1'b1;
  end

  // control outputs, read in the middle of each cycle of their clock
  int core_checks = 0;
  int ring_checks = 0;
  int unknowns = 0;

  function automatic void unknown(string name, string value);
    if (unknowns < REPORT_LIMIT) begin
      $display("four-state: %s is %s at %0.3f ns (rst_core_n %b, rst_ring_n %b)", name, value, $realtime, rst_core_n,
               rst_ring_n);
    end
    unknowns++;
  endfunction

  always @(negedge clk_core) begin
    core_checks++;
    if ($isunknown(ddc_ready)) unknown("ddc_ready", $sformatf("%b", ddc_ready));
    if ($isunknown(egress_tvalid)) unknown("egress_tvalid", $sformatf("%b", egress_tvalid));
    if ($isunknown(egress_tlast)) unknown("egress_tlast", $sformatf("%b", egress_tlast));
    if ($isunknown(egress_tkeep)) unknown("egress_tkeep", $sformatf("%b", egress_tkeep));
  end

  always @(negedge clk_ring) begin
    ring_checks++;
    if ($isunknown(ring_out_valid)) unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
  end

  initial begin
    #(RUN_CYCLES * CORE_PERIOD);
    $display("four-state: %0d core and %0d ring cycles checked, %0d unknown control outputs", core_checks, ring_checks,
             unknowns);
    if (unknowns != 0) begin
      $error("four-state: FAIL");
    end else begin
      $display("four-state: PASS");
    end
    $finish;
  end

endmodule
