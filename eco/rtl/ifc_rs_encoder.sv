module ifc_rs_encoder (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic        valid,
  input  logic [63:0] message,
  output logic [31:0] parity
);

  logic [31:0] remainder;
  logic [31:0] carried;
  logic [63:0] combined;
  logic [31:0] next_remainder;

  // a block that comes with start is the first of a new message
  assign carried = start ? '0 : remainder;
  assign combined = {carried ^ message[63:32], message[31:0]};

  ifc_rs_matrix u_matrix (
    .block(combined),
    .remainder(next_remainder)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      remainder <= '0;
    end else if (valid) begin
      remainder <= next_remainder;
    end else if (start) begin
      remainder <= '0;
    end
  end

  assign parity = remainder;

endmodule
