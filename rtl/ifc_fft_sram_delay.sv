module ifc_fft_sram_delay
  import ifc_pkg::*;
#(
  parameter int WORDS = 256
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  output logic [7:0]  memory_write_address,
  output logic [31:0] memory_write_data,
  output logic [7:0]  memory_read_address,
  input  logic [31:0] memory_read_data
);

  // the write register, the read latency of two cycles and the read register hold four of the words,
  // so the memory itself delays by WORDS - 4 and its two ports never meet on one address
  localparam logic [7:0] MEMORY_WORDS = 8'(WORDS - 4);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      memory_write_address <= MEMORY_WORDS;
      memory_read_address <= '0;
    end else begin
      memory_write_address <= memory_write_address + 8'd1;
      memory_read_address <= memory_read_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    memory_write_data <= write_data;
    read_data <= memory_read_data;
  end

endmodule
