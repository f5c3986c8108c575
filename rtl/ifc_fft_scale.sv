module ifc_fft_scale
  import ifc_pkg::*;
(
  input  logic signed [16:0] value,
  input  logic               halve,
  output logic        [15:0] result,
  output logic               clipped
);

  logic out_of_range;

  assign out_of_range = value[16] != value[15];
  assign clipped = ~halve & out_of_range;

  always_comb begin
    if (halve) begin
      result = value[16:1];
    end else if (out_of_range) begin
      result = value[16] ? 16'h8000 : 16'h7fff;
    end else begin
      result = value[15:0];
    end
  end

endmodule
