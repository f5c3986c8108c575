module ifc_fft_butterfly
  import ifc_pkg::*;
#(
  parameter int DELAY_BITS = 8,
  parameter bit ROTATE = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        restart,
  input  logic        scale,
  input  logic        in_valid,
  input  logic [8:0]  in_position,
  input  logic [31:0] in_data,
  input  logic        in_overflow,
  output logic [31:0] delay_write_data,
  input  logic [31:0] delay_read_data,
  output logic        out_valid,
  output logic [8:0]  out_position,
  output logic [31:0] out_data,
  output logic        out_overflow
);

  localparam logic [8:0] DELAY = 9'(1 << DELAY_BITS);

  // the second half of each block meets the first half coming out of the delay line
  logic combine;
  logic rotate;

  assign combine = in_valid & in_position[DELAY_BITS];

  if (ROTATE) begin : g_rotate
    assign rotate = in_position[DELAY_BITS + 1];
  end else begin : g_plain
    assign rotate = 1'b0;
  end

  // operands
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic               b_re_minimum;

  assign a_re = delay_read_data[31:16];
  assign a_im = delay_read_data[15:0];
  assign b_re = in_data[31:16];
  assign b_im = in_data[15:0];
  assign b_re_minimum = b_re == 16'sh8000;

  // sums and differences, with b multiplied by -j where rotate is set
  // -j turns b into (b_im, sat(-b_re)), and sat(-b_re) is ~b_re + 1 except at -32768, where it is ~b_re,
  // so the negation goes into the operand and carry of the one adder of each part
  logic signed [16:0] cross_re;
  logic               sum_carry;
  logic               difference_carry;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;

  assign cross_re = rotate ? 17'(b_im) : 17'(b_re);
  assign sum_carry = rotate & ~b_re_minimum;
  assign difference_carry = rotate ? b_re_minimum : 1'b1;
  assign sum_re = 17'(a_re) + cross_re;
  assign difference_re = 17'(a_re) - cross_re;
  assign sum_im = 17'(a_im) + (rotate ? ~17'(b_re) : 17'(b_im)) + 17'(sum_carry);
  assign difference_im = 17'(a_im) + (rotate ? 17'(b_re) : ~17'(b_im)) + 17'(difference_carry);

  // halve or saturate
  logic [15:0] sum_re_out;
  logic [15:0] sum_im_out;
  logic [15:0] difference_re_out;
  logic [15:0] difference_im_out;
  logic [3:0]  clipped;

  ifc_fft_scale u_sum_re (.value(sum_re), .halve(scale), .result(sum_re_out), .clipped(clipped[0]));
  ifc_fft_scale u_sum_im (.value(sum_im), .halve(scale), .result(sum_im_out), .clipped(clipped[1]));
  ifc_fft_scale u_difference_re (.value(difference_re), .halve(scale), .result(difference_re_out), .clipped(clipped[2]));
  ifc_fft_scale u_difference_im (.value(difference_im), .halve(scale), .result(difference_im_out), .clipped(clipped[3]));

  // sums leave now, differences wait in the delay line for the next half block
  assign delay_write_data = combine ? {difference_re_out, difference_im_out} : in_data;

  always_ff @(posedge clk) begin
    out_data <= combine ? {sum_re_out, sum_im_out} : delay_read_data;
  end

  // output tag: the input tag delayed by the line
  logic start;
  logic output_last;

  assign start = in_valid & (in_position == DELAY);
  assign output_last = out_valid & (out_position == 9'd510);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_position <= '0;
    end else if (restart) begin
      out_valid <= 1'b0;
      out_position <= '0;
    end else begin
      out_valid <= start | (out_valid & (out_position != 9'd511));
      out_position <= out_position + 9'(out_valid);
    end
  end

  // overflow of the frame, handed on with its last output
  // the frame's last combine comes at least one cycle before its last output is formed, and the next frame's
  // first combine comes after it, so one flag serves both frames
  logic saturated;
  logic overflow;

  assign saturated = combine & ((|clipped) | (rotate & b_re_minimum));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      overflow <= 1'b0;
      out_overflow <= 1'b0;
    end else if (restart) begin
      overflow <= 1'b0;
      out_overflow <= 1'b0;
    end else begin
      overflow <= (overflow & ~output_last) | saturated | (in_valid & (&in_position) & in_overflow);
      out_overflow <= overflow;
    end
  end

endmodule
