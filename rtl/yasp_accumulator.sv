// Bank of 40-bit running sums for the fit, KINDS sums for each of COUNT entries.
// The entries take turns, one a valid cycle, so the registers of each kind
// form a ring: the head is added to the new term and the sum goes to the tail,
// and every other register moves one place on. After whole points the ring is
// back in order, entry i in place i. The sums are read at the head alone, and
// between passes a valid cycle with zero terms brings the next entry there.
// Only the solve of the reference channel needs half-scan sums, so the bank
// copies one entry's running sums, that of half_slot, at the first point of
// half 1 on their way through the adder.
module yasp_accumulator #(
  parameter int KINDS = 3,
  parameter int COUNT = 2
) (
  input  logic                      clk,
  input  logic                      test_mode,
  input  logic                      valid,
  input  logic [1:0]                slot,
  input  logic                      first,
  input  logic                      boundary,
  input  logic                      half_enable,
  input  logic [1:0]                half_slot,
  input  logic [KINDS*40-1:0]       addend,
  output logic [KINDS*40-1:0]       sum_head,
  output logic [KINDS*40-1:0]       sum_half
);

  logic        ring_clock;
  logic [39:0] head [KINDS];

  yasp_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (test_mode),
    .gclk        (ring_clock)
  );

  for (genvar kind = 0; kind < KINDS; kind++) begin : g_kind
    logic [39:0] ring [COUNT];

    // a pass starts from zero
    assign head[kind] = first ? 40'd0 : ring[0];

    always_ff @(posedge ring_clock) begin
      ring[COUNT-1] <= head[kind] + addend[40*kind +: 40];
    end

    for (genvar place = 0; place < COUNT - 1; place++) begin : g_move
      always_ff @(posedge ring_clock) begin
        ring[place] <= ring[place+1];
      end
    end

    assign sum_head[40*kind +: 40] = ring[0];
  end

  // half 0 of the selected entry
  logic half_clock;

  yasp_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (valid && boundary && half_enable && (slot == half_slot)),
    .test_enable (test_mode),
    .gclk        (half_clock)
  );

  for (genvar kind = 0; kind < KINDS; kind++) begin : g_copy
    logic [39:0] half_sum;

    always_ff @(posedge half_clock) begin
      half_sum <= head[kind];
    end

    assign sum_half[40*kind +: 40] = half_sum;
  end

endmodule
