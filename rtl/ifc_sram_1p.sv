module ifc_sram_1p #(
  parameter int WORDS = 512,
  parameter int BITS = 16,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] address,
  input  logic [BITS-1:0]      write_data,
  output logic [BITS-1:0]      read_data
);

  logic [BITS-1:0] macro_data;

  // read data registered straight from the macro pins
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

  if (WORDS == 512 && BITS == 16) begin : g_512x16
    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(enable), .A_WEN(write), .A_REN(enable & ~write),
      .A_ADDR(address), .A_DIN(write_data), .A_DLY(1'b1), .A_DOUT(macro_data), .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
      .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );
  end else if (WORDS == 64 && BITS == 64) begin : g_64x64
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(enable), .A_WEN(write), .A_REN(enable & ~write),
      .A_ADDR(address), .A_DIN(write_data), .A_DLY(1'b1), .A_DOUT(macro_data), .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
      .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );
  end

endmodule
