module ifc_sync #(
  parameter int BITS = 1
) (
  input  logic            clk,
  input  logic [BITS-1:0] async_in,
  output logic [BITS-1:0] sync_out
);

  logic [BITS-1:0] stage1;

  // no reset, so the stages carry the true level through either reset
  always_ff @(posedge clk) begin
    stage1 <= async_in;
    sync_out <= stage1;
  end

endmodule
