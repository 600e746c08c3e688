// Fit lane: the sums Sy, Syc and Sys of COLORS channels of one order.
// The lane takes one channel a cycle from the held sample word, forms y * cos
// and y * sin in registered products, and adds y and both products into the
// channel's running sums. The half-scan sums are kept only for the reference
// channel, in the lane that holds it. Between passes the lane rests with zero
// terms, and each rotate step moves the next channel's sums to the head of the
// ring, which is the only place the solver reads.
module yasp_fit_lane #(
  parameter int COLORS = 2
) (
  input  logic                       clk,
  input  logic                       test_mode,
  input  logic [COLORS*16-1:0]       samples,
  input  logic [1:0]                 select_slot,
  input  logic [15:0]                cos_value,
  input  logic [15:0]                sin_value,
  input  logic                       sum_valid,
  input  logic [1:0]                 sum_slot,
  input  logic                       sum_first,
  input  logic                       sum_boundary,
  input  logic                       rest,
  input  logic                       rotate,
  input  logic                       half_enable,
  input  logic [1:0]                 half_slot,
  output logic [3*40-1:0]            sum_head,
  output logic [3*40-1:0]            sum_half
);

  logic signed [15:0] sample;
  logic signed [15:0] sample_delayed;
  logic signed [31:0] product_cos;
  logic signed [31:0] product_sin;

  // channel of this cycle
  always_ff @(posedge clk) begin
    sample <= rest ? 16'sd0 : samples[16*select_slot[$clog2(COLORS)-1:0] +: 16];
  end

  // products
  always_ff @(posedge clk) begin
    sample_delayed <= sample;
    product_cos    <= sample * $signed(cos_value);
    product_sin    <= sample * $signed(sin_value);
  end

  yasp_accumulator #(
    .KINDS (3),
    .COUNT (COLORS)
  ) u_sums (
    .clk         (clk),
    .test_mode   (test_mode),
    .valid       (sum_valid || rotate),
    .slot        (sum_slot),
    .first       (sum_first),
    .boundary    (sum_boundary),
    .half_enable (half_enable),
    .half_slot   (half_slot),
    .addend      ({40'(product_sin), 40'(product_cos), 40'(sample_delayed)}),
    .sum_head    (sum_head),
    .sum_half    (sum_half)
  );

endmodule
