module ifc_fft_shift_delay
  import ifc_pkg::*;
#(
  parameter int WORDS = 32
) (
  input  logic        clk,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] words [WORDS];

  always_ff @(posedge clk) begin
    words[0] <= write_data;
    for (int i = 1; i < WORDS; i++) begin
      words[i] <= words[i - 1];
    end
  end

  assign read_data = words[WORDS - 1];

endmodule
