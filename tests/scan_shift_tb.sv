`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD = 50.0;
  localparam int REPORT_LIMIT = 5;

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
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [5:0]   scan_in = '0;
  logic [5:0]   scan_out;
  logic [63:0]  egress_tdata;
  logic [7:0]   egress_tkeep;
  logic         egress_tlast;
  logic         egress_tvalid;
  logic         egress_tready = 1'b0;
  logic [143:0] agg_in = '0;
  logic [143:0] agg_out;

  ifc dut (.*);

  // chain lengths and the state of every flip-flop, by position from scan_in
  `include "scan_chains.svh"

  always #(PERIOD / 2) clk_core = !clk_core;

  int alternating_errors [CHAINS];
  int walking_errors [CHAINS];

  function automatic void mismatch(ref int errors [CHAINS], input int chain, input string message);
    if (errors[chain] < REPORT_LIMIT) begin
      $display("scan: chain %0d %s", chain, message);
    end
    errors[chain]++;
  endfunction

  // scan_in is driven and the chains are read half a period after each rising edge
  task automatic shift(input logic [CHAINS-1:0] bits);
    scan_in = bits;
    @(posedge clk_core);
    #(PERIOD / 2);
  endtask

  function automatic logic alternating_bit(int chain, int edge_index);
    return logic'((edge_index + chain) % 2);
  endfunction

  initial begin
    logic [CHAINS-1:0] bits;
    logic [LONGEST-1:0] expected;
    bit failed;

    failed = 0;
    #(PERIOD * 3 / 4);

    // alternating bits, each chain in its own phase
    for (int edges = 1; edges <= 2 * LONGEST; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = alternating_bit(chain, edges - 1);
      end
      shift(bits);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= CHAIN_LENGTH[chain] && scan_out[chain] !== alternating_bit(chain, edges - CHAIN_LENGTH[chain])) begin
          mismatch(alternating_errors, chain, $sformatf("scan_out is %b after %0d shifts", scan_out[chain], edges));
        end
      end
      if (edges == LONGEST) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
            if (chain_state[chain][position] !== alternating_bit(chain, edges - 1 - position)) begin
              mismatch(alternating_errors, chain, $sformatf("position %0d holds %b", position, chain_state[chain][position]));
            end
          end
        end
      end
    end

    // flush, then a single one from scan_in to scan_out
    for (int edges = 0; edges < LONGEST; edges++) begin
      shift('0);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_state[chain] !== '0) begin
        mismatch(walking_errors, chain, "is not all zero after the flush");
      end
    end
    bits = '1;
    for (int edges = 1; edges <= LONGEST + 1; edges++) begin
      shift(bits);
      bits = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        expected = edges <= CHAIN_LENGTH[chain] ? LONGEST'(1) << (edges - 1) : '0;
        if (chain_state[chain] !== expected) begin
          mismatch(walking_errors, chain, $sformatf("one not alone at position %0d after %0d shifts", edges - 1, edges));
        end
        if (scan_out[chain] !== (edges == CHAIN_LENGTH[chain])) begin
          mismatch(walking_errors, chain, $sformatf("scan_out is %b after %0d shifts", scan_out[chain], edges));
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d alternating %s walking one %s", chain, CHAIN_LENGTH[chain],
               alternating_errors[chain] == 0 ? "pass" : $sformatf("FAIL (%0d)", alternating_errors[chain]),
               walking_errors[chain] == 0 ? "pass" : $sformatf("FAIL (%0d)", walking_errors[chain]));
      failed |= alternating_errors[chain] != 0 || walking_errors[chain] != 0;
    end
    if (failed) begin
      $error("scan: FAIL");
    end else begin
      $display("scan: PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
