module ifc_fft_rotator
  import ifc_pkg::*;
#(
  parameter int QUARTER_BITS = 7
) (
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

  // twiddle of the next input, e = (512 / L) j (b1 + 2 b2) with L = 4 << QUARTER_BITS
  // W[0] is 32768, outside 16 bits, and would return the sample unchanged, so those samples pass the multipliers
  logic [8:0]         next_position;
  logic [8:0]         index;
  logic [8:0]         factor;
  logic [8:0]         exponent;
  logic signed [15:0] next_twiddle_re;
  logic signed [15:0] next_twiddle_im;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  logic               bypass;

  assign next_position = in_position + 9'(in_valid);
  assign index = 9'(next_position[QUARTER_BITS-1:0]);
  assign factor = {7'd0, next_position[QUARTER_BITS], next_position[QUARTER_BITS + 1]};
  assign exponent = (index * factor) << (7 - QUARTER_BITS);

  ifc_fft_twiddles u_twiddles (
    .exponent(exponent),
    .twiddle_re(next_twiddle_re),
    .twiddle_im(next_twiddle_im)
  );

  always_ff @(posedge clk) begin
    twiddle_re <= next_twiddle_re;
    twiddle_im <= next_twiddle_im;
    bypass <= exponent == 9'd0;
  end

  // products with rounding, one tree for each part
  logic signed [15:0] z_re;
  logic signed [15:0] z_im;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;

  assign z_re = in_data[31:16];
  assign z_im = in_data[15:0];
  assign product_re = z_re * twiddle_re - z_im * twiddle_im + 33'sd16384;
  assign product_im = z_re * twiddle_im + z_im * twiddle_re + 33'sd16384;

  always_ff @(posedge clk) begin
    rounded_re <= bypass ? 18'(z_re) : 18'(product_re >>> 15);
    rounded_im <= bypass ? 18'(z_im) : 18'(product_im >>> 15);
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
  logic product_valid;
  logic product_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
      out_valid <= 1'b0;
      out_position <= '0;
    end else if (restart) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
      out_valid <= 1'b0;
      out_position <= '0;
    end else begin
      product_valid <= in_valid;
      product_last <= in_valid & (&in_position);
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
