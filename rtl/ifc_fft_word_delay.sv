module ifc_fft_word_delay
  import ifc_pkg::*;
#(
  parameter int WORDS = 32
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  localparam int POINTER_BITS = $clog2(WORDS);

  // the word at the pointer was written WORDS cycles ago, and is read and then written again
  logic [POINTER_BITS-1:0] pointer;
  logic [WORDS-1:0]        word_enable;
  logic [31:0]             words [WORDS];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + POINTER_BITS'(1);
    end
  end

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      word_enable[i] = pointer == POINTER_BITS'(i);
    end
  end

  // one enable a word, so that synthesis gates each word's clock
  always_ff @(posedge clk) begin
    for (int i = 0; i < WORDS; i++) begin
      if (word_enable[i]) begin
        words[i] <= write_data;
      end
    end
  end

  // read through the one-hot enables rather than a multiplexer on the pointer bits, because only two enables
  // change in a cycle while the low pointer bit would switch every select of a multiplexer tree
  always_comb begin
    read_data = '0;
    for (int i = 0; i < WORDS; i++) begin
      read_data = read_data | (words[i] & {32{word_enable[i]}});
    end
  end

endmodule
