module ifc_sram_2p #(
  parameter int WORDS = 512,
  parameter int BITS = 32,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 a_enable,
  input  logic                 a_write,
  input  logic [ADDR_BITS-1:0] a_address,
  input  logic [BITS-1:0]      a_write_data,
  output logic [BITS-1:0]      a_read_data,
  input  logic                 b_enable,
  input  logic                 b_write,
  input  logic [ADDR_BITS-1:0] b_address,
  input  logic [BITS-1:0]      b_write_data,
  output logic [BITS-1:0]      b_read_data
);

  logic [BITS-1:0] a_macro_data;
  logic [BITS-1:0] b_macro_data;

  // read data registered straight from the macro pins
  always_ff @(posedge clk) begin
    a_read_data <= a_macro_data;
    b_read_data <= b_macro_data;
  end

  if (WORDS == 512 && BITS == 32) begin : g_512x32
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(a_enable), .A_WEN(a_write), .A_REN(a_enable & ~a_write),
      .A_ADDR(a_address), .A_DIN(a_write_data), .A_DLY(1'b1), .A_DOUT(a_macro_data), .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
      .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0),
      .B_CLK(clk), .B_MEN(b_enable), .B_WEN(b_write), .B_REN(b_enable & ~b_write),
      .B_ADDR(b_address), .B_DIN(b_write_data), .B_DLY(1'b1), .B_DOUT(b_macro_data), .B_BM({BITS{1'b1}}),
      .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0), .B_BIST_REN(1'b0),
      .B_BIST_ADDR('0), .B_BIST_DIN('0), .B_BIST_BM('0)
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_256x32
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(a_enable), .A_WEN(a_write), .A_REN(a_enable & ~a_write),
      .A_ADDR(a_address), .A_DIN(a_write_data), .A_DLY(1'b1), .A_DOUT(a_macro_data), .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
      .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0),
      .B_CLK(clk), .B_MEN(b_enable), .B_WEN(b_write), .B_REN(b_enable & ~b_write),
      .B_ADDR(b_address), .B_DIN(b_write_data), .B_DLY(1'b1), .B_DOUT(b_macro_data), .B_BM({BITS{1'b1}}),
      .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0), .B_BIST_REN(1'b0),
      .B_BIST_ADDR('0), .B_BIST_DIN('0), .B_BIST_BM('0)
    );
  end

endmodule
