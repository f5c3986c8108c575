module ifc_fft_eighth_rotator
  import ifc_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        restart,
  input  logic        in_valid,
  input  logic [8:0]  in_position,
  input  logic [31:0] in_data,
  input  logic        in_overflow,
  output logic        out_valid,
  output logic [8:0]  out_position,
  output logic [31:0] out_data,
  output logic        out_overflow
);

  // after stage 8 the exponent is 64 times turn = j (b1 + 2 b2), so the twiddles are W[0], W[64] = (c, -c),
  // W[128] = (0, -32768) and W[192] = (-c, -c) with c = 23170, and each product reduces to a sum or
  // difference of the parts times c
  localparam logic signed [15:0] HALF_ROOT = 16'sd23170;

  logic [1:0] turn;

  assign turn = in_position[0] ? {in_position[1], in_position[2]} : 2'd0;

  // operands: (re, im) for W[0], (re + im, im - re) for W[64], (im, -re) for W[128] and (im - re, -(re + im))
  // for W[192]
  logic signed [15:0] z_re;
  logic signed [15:0] z_im;
  logic signed [17:0] sum;
  logic signed [17:0] difference;
  logic signed [17:0] negative_re;
  logic signed [17:0] negative_sum;
  logic signed [17:0] operand_re;
  logic signed [17:0] operand_im;
  logic               multiply;

  assign z_re = in_data[31:16];
  assign z_im = in_data[15:0];
  assign sum = 18'(z_re) + 18'(z_im);
  assign difference = 18'(z_im) - 18'(z_re);
  assign negative_re = -18'(z_re);
  assign negative_sum = -18'(z_re) - 18'(z_im);

  always_ff @(posedge clk) begin
    case (turn)
      2'd0: begin
        operand_re <= 18'(z_re);
        operand_im <= 18'(z_im);
      end
      2'd1: begin
        operand_re <= sum;
        operand_im <= difference;
      end
      2'd2: begin
        operand_re <= 18'(z_im);
        operand_im <= negative_re;
      end
      default: begin
        operand_re <= difference;
        operand_im <= negative_sum;
      end
    endcase
    multiply <= turn[0];
  end

  // products with rounding for W[64] and W[192]
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;

  assign product_re = operand_re * HALF_ROOT + 33'sd16384;
  assign product_im = operand_im * HALF_ROOT + 33'sd16384;

  always_ff @(posedge clk) begin
    rounded_re <= multiply ? 18'(product_re >>> 15) : operand_re;
    rounded_im <= multiply ? 18'(product_im >>> 15) : operand_im;
  end

  // saturation
  logic        re_clipped;
  logic        im_clipped;
  logic [15:0] re_out;
  logic [15:0] im_out;

  assign re_clipped = (rounded_re[17:15] != 3'b000) & (rounded_re[17:15] != 3'b111);
  assign im_clipped = (rounded_im[17:15] != 3'b000) & (rounded_im[17:15] != 3'b111);
  assign re_out = re_clipped ? (rounded_re[17] ? 16'h8000 : 16'h7fff) : rounded_re[15:0];
  assign im_out = im_clipped ? (rounded_im[17] ? 16'h8000 : 16'h7fff) : rounded_im[15:0];

  always_ff @(posedge clk) begin
    out_data <= {re_out, im_out};
  end

  // tags
  logic operand_valid;
  logic operand_last;
  logic product_valid;
  logic product_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      operand_last <= 1'b0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
      out_valid <= 1'b0;
      out_position <= '0;
    end else if (restart) begin
      operand_valid <= 1'b0;
      operand_last <= 1'b0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
      out_valid <= 1'b0;
      out_position <= '0;
    end else begin
      operand_valid <= in_valid;
      operand_last <= in_valid & (&in_position);
      product_valid <= operand_valid;
      product_last <= operand_last;
      out_valid <= product_valid;
      out_position <= out_position + 9'(out_valid);
    end
  end

  // overflow of the frame, handed on with its last output
  logic saturated;
  logic overflow;

  assign saturated = product_valid & (re_clipped | im_clipped);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      overflow <= 1'b0;
      out_overflow <= 1'b0;
    end else if (restart) begin
      overflow <= 1'b0;
      out_overflow <= 1'b0;
    end else begin
      overflow <= ((overflow | saturated) & ~product_last) | (in_valid & (&in_position) & in_overflow);
      out_overflow <= overflow | saturated;
    end
  end

endmodule
