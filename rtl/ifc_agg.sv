module ifc_agg (
  input  logic         clk,
  input  logic [143:0] agg_in,
  output logic [143:0] agg_out
);

  logic [143:0] first_stage;
  logic [143:0] second_stage;

  always_ff @(posedge clk) begin
    first_stage <= agg_in;
    second_stage <= first_stage;
  end

  assign agg_out = second_stage;

endmodule
