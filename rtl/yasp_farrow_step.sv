// One multiply-add step of the interpolator, (x * t / 4096 + addend / 2^SHIFT)
// rounded down, three register stages deep. The product is split into four
// 11 x 6-bit parts so that no stage carries across more than about 25 bits.
module yasp_farrow_step #(
  parameter int SHIFT = 1
) (
  input  logic               clk,
  input  logic signed [21:0] x,
  input  logic [11:0]        fraction,
  input  logic signed [21:0] addend,
  output logic signed [21:0] result
);

  // x = high * 2^11 + low, t = fraction_high * 64 + fraction_low
  logic [10:0]        x_low;
  logic signed [10:0] x_high;
  logic signed [6:0]  fraction_low;
  logic signed [6:0]  fraction_high;

  assign x_low = x[10:0];
  assign x_high = x[21:11];
  assign fraction_low = {1'b0, fraction[5:0]};
  assign fraction_high = {1'b0, fraction[11:6]};

  // partial products
  logic [16:0]        low_low_q;
  logic [16:0]        low_high_q;
  logic signed [17:0] high_low_q;
  logic signed [17:0] high_high_q;
  logic signed [21:0] addend_q;

  always_ff @(posedge clk) begin
    low_low_q <= x_low * fraction[5:0];
    low_high_q <= x_low * fraction[11:6];
    high_low_q <= 18'(x_high) * 18'(fraction_low);
    high_high_q <= 18'(x_high) * 18'(fraction_high);
    addend_q <= addend;
  end

  // x * t = high_sum * 2^11 + low_sum, the addend joins the high sum, and
  // only the part of the low sum above bit 11 is kept
  logic [12:0]        low_sum_q;
  logic signed [25:0] high_sum_q;

  always_ff @(posedge clk) begin
    low_sum_q <= 13'((24'(low_low_q) + (24'(low_high_q) << 6)) >> 11);
    high_sum_q <= 26'(high_low_q) + (26'(high_high_q) <<< 6) + 26'(addend_q);
  end

  // floor((x * t + addend * 2^11) / 2^(11 + SHIFT)) from the two sums
  logic signed [26:0] total;
  logic signed [21:0] result_q;

  assign total = 27'(high_sum_q) + 27'(low_sum_q);

  always_ff @(posedge clk) begin
    result_q <= 22'(total >>> SHIFT);
  end

  assign result = result_q;

endmodule
