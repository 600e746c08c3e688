// Signed 25 x 33 multiplier of the solver, three register stages deep.
module yasp_multiplier (
  input  logic               clk,
  input  logic signed [24:0] a,
  input  logic signed [32:0] b,
  output logic signed [57:0] product
);

  logic signed [24:0] a_q;
  logic signed [32:0] b_q;
  logic signed [42:0] low_q;
  logic signed [40:0] high_q;

  // operands
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // partial products on the low 17 and high 16 bits of b
  always_ff @(posedge clk) begin
    low_q  <= a_q * $signed({1'b0, b_q[16:0]});
    high_q <= a_q * $signed(b_q[32:17]);
  end

  // final sum
  always_ff @(posedge clk) begin
    product <= (58'(high_q) <<< 17) + 58'(low_q);
  end

endmodule
