// Phase generator of the fit engine.
// Each point's position is taken relative to the reference, multiplied by the
// reciprocal period and tripled for the third order, then cosine and sine of
// both orders are looked up in the quarter-wave table and handed to the lanes
// together, and the basis sums are accumulated. With two slots a point, the
// multiply is done at once and a cosine and a sine table copy serve the two
// orders in turn. With four slots, one multiplier forms the phase in three
// partial products, one table copy does the four lookups in sequence, and the
// basis products share a squarer. Between passes the terms are zero, and a
// rotate step brings the other order's sums to the head of the rings, which is
// where the solver reads them.
module yasp_phase_gen #(
  parameter int SLOTS = 2
) (
  input  logic         clk,
  input  logic         test_mode,
  input  logic [31:0]  recip,
  input  logic [31:0]  reference,
  input  logic [31:0]  position,

  // point tags from the sequencer, each at its own depth
  input  logic         span_first,
  input  logic         span_last,
  input  logic [1:0]   multiply_slot,
  input  logic [1:0]   table_slot,
  input  logic         hold_load,
  input  logic         order_load,
  input  logic [1:0]   basis_slot,
  input  logic         sum_valid,
  input  logic [1:0]   sum_slot,
  input  logic         sum_first,
  input  logic         sum_boundary,
  input  logic         half_order,
  input  logic         rest,
  input  logic         rotate,

  output logic [15:0]  cos_first,
  output logic [15:0]  sin_first,
  output logic [15:0]  cos_third,
  output logic [15:0]  sin_third,
  output logic [31:0]  span,
  output logic [199:0] basis_head,
  output logic [199:0] basis_half
);

  // position relative to the reference, and the span of the scan
  logic [31:0] offset;
  logic [31:0] offset_first;

  logic first_clock;
  logic span_clock;

  yasp_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (span_first),
    .test_enable (test_mode),
    .gclk        (first_clock)
  );

  yasp_clock_gate u_span_gate (
    .clk         (clk),
    .enable      (span_last),
    .test_enable (test_mode),
    .gclk        (span_clock)
  );

  always_ff @(posedge clk) begin
    offset <= position - reference;
  end

  always_ff @(posedge first_clock) begin
    offset_first <= offset;
  end

  always_ff @(posedge span_clock) begin
    span <= offset - (span_first ? offset : offset_first);
  end

  if (SLOTS == 4) begin : g_four_slots

    // phase from three partial products, one a cycle:
    // low(offset) * low(recip), low(offset) * high(recip), high(offset) * low(recip)
    logic [15:0] factor_offset;
    logic [15:0] factor_recip;
    logic [31:0] partial;
    logic [1:0]  partial_slot;
    logic [15:0] phase_sum;
    logic [15:0] phase_1;
    logic [15:0] phase_3;
    logic        phase_clock;

    assign factor_offset = (multiply_slot == 2'd2) ? offset[31:16] : offset[15:0];
    assign factor_recip  = (multiply_slot == 2'd1) ? recip[31:16] : recip[15:0];

    always_ff @(posedge clk) begin
      partial      <= factor_offset * factor_recip;
      partial_slot <= multiply_slot;
    end

    always_ff @(posedge clk) begin
      if (partial_slot == 2'd0) begin
        phase_sum <= partial[31:16];
      end else begin
        phase_sum <= phase_sum + partial[15:0];
      end
    end

    yasp_clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (partial_slot == 2'd3),
      .test_enable (test_mode),
      .gclk        (phase_clock)
    );

    always_ff @(posedge phase_clock) begin
      phase_1 <= phase_sum;
      phase_3 <= phase_sum + {phase_sum[14:0], 1'b0};
    end

    // lookups: first-order sine and cosine, then third-order sine and cosine
    logic [15:0] phase;
    logic        lookup_cos;
    logic [8:0]  index;
    logic [14:0] entry;
    logic [14:0] magnitude;
    logic        negative;
    logic [15:0] value;
    logic [15:0] chain [3];
    logic        order_clock;

    assign phase      = table_slot[1] ? phase_3 : phase_1;
    assign lookup_cos = table_slot[0];
    assign index      = phase[13:5] ^ {9{phase[14] ^ lookup_cos}};

    yasp_sine_table u_table (
      .index (index),
      .value (entry)
    );

    always_ff @(posedge clk) begin
      magnitude <= entry;
      negative  <= phase[15] ^ (lookup_cos && phase[14]);
    end

    assign value = negative ? -{1'b0, magnitude} : {1'b0, magnitude};

    // the first three values wait for the fourth
    always_ff @(posedge clk) begin
      chain[2] <= value;
      chain[1] <= chain[2];
      chain[0] <= chain[1];
    end

    yasp_clock_gate u_order_gate (
      .clk         (clk),
      .enable      (order_load),
      .test_enable (test_mode),
      .gclk        (order_clock)
    );

    always_ff @(posedge order_clock) begin
      sin_first <= chain[0];
      cos_first <= chain[1];
      sin_third <= chain[2];
      cos_third <= value;
    end

    // basis products: squares of c1, c3, s1, s3 and then c*s of each order
    logic signed [15:0] basis_cos;
    logic signed [15:0] basis_sin;
    logic signed [15:0] square_in;
    logic signed [15:0] term_cos;
    logic signed [15:0] term_sin;
    logic signed [31:0] term_square;
    logic signed [31:0] term_cs;

    assign basis_cos = rest ? 16'sd0 : (basis_slot[0] ? cos_third : cos_first);
    assign basis_sin = rest ? 16'sd0 : (basis_slot[0] ? sin_third : sin_first);
    assign square_in = basis_slot[1] ? basis_sin : basis_cos;

    always_ff @(posedge clk) begin
      term_cos    <= basis_cos;
      term_sin    <= basis_sin;
      term_square <= square_in * square_in;
      term_cs     <= basis_cos * basis_sin;
    end

    // Sc, Ss, Scc in slots 0 and 1, Scs and Sss in slots 2 and 3
    logic [119:0] linear_head;
    logic [119:0] linear_half;
    logic [79:0]  cross_head;
    logic [79:0]  cross_half;

    yasp_accumulator #(
      .KINDS (3),
      .COUNT (2)
    ) u_linear_sums (
      .clk         (clk),
      .test_mode   (test_mode),
      .valid       ((sum_valid && !sum_slot[1]) || rotate),
      .slot        (sum_slot),
      .first       (sum_first),
      .boundary    (sum_boundary),
      .half_enable (1'b1),
      .half_slot   ({1'b0, half_order}),
      .addend      ({40'(term_square), 40'(term_sin), 40'(term_cos)}),
      .sum_head    (linear_head),
      .sum_half    (linear_half)
    );

    yasp_accumulator #(
      .KINDS (2),
      .COUNT (2)
    ) u_cross_sums (
      .clk         (clk),
      .test_mode   (test_mode),
      .valid       ((sum_valid && sum_slot[1]) || rotate),
      .slot        ({1'b0, sum_slot[0]}),
      .first       (sum_first),
      .boundary    (sum_boundary),
      .half_enable (1'b1),
      .half_slot   ({1'b0, half_order}),
      .addend      ({40'(term_square), 40'(term_cs)}),
      .sum_head    (cross_head),
      .sum_half    (cross_half)
    );

    assign basis_head = {cross_head, linear_head};
    assign basis_half = {cross_half, linear_half};

  end else begin : g_two_slots

    // low 32 bits of offset * recip, of which only bits 31:16 are kept
    logic [15:0] product_low;
    logic [15:0] product_high;
    logic [31:0] low_full;
    logic [15:0] phase_sum;
    logic [15:0] phase_1;
    logic [15:0] phase_3;

    assign low_full = offset[15:0] * recip;

    always_ff @(posedge clk) begin
      product_low  <= low_full[31:16];
      product_high <= offset[31:16] * recip[15:0];
    end

    assign phase_sum = product_low + product_high;

    always_ff @(posedge clk) begin
      phase_1 <= phase_sum;
      phase_3 <= phase_sum + {phase_sum[14:0], 1'b0};
    end

    // quarter-wave lookups, first order then third order
    logic [15:0] phase;
    logic [8:0]  sin_index;
    logic [8:0]  cos_index;
    logic [14:0] sin_entry;
    logic [14:0] cos_entry;
    logic [14:0] sin_magnitude;
    logic [14:0] cos_magnitude;
    logic        sin_negative;
    logic        cos_negative;

    assign phase     = table_slot[0] ? phase_3 : phase_1;
    assign sin_index = phase[13:5] ^ {9{phase[14]}};
    assign cos_index = phase[13:5] ^ {9{!phase[14]}};

    yasp_sine_table u_sin_table (
      .index (sin_index),
      .value (sin_entry)
    );

    yasp_sine_table u_cos_table (
      .index (cos_index),
      .value (cos_entry)
    );

    always_ff @(posedge clk) begin
      sin_magnitude <= sin_entry;
      cos_magnitude <= cos_entry;
      sin_negative  <= phase[15];
      cos_negative  <= phase[15] ^ phase[14];
    end

    // signs applied; the first order waits one cycle for the third
    logic [15:0] sin_value;
    logic [15:0] cos_value;
    logic [31:0] first_held;
    logic        hold_clock;
    logic        order_clock;

    assign sin_value = sin_negative ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};
    assign cos_value = cos_negative ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};

    yasp_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_load),
      .test_enable (test_mode),
      .gclk        (hold_clock)
    );

    yasp_clock_gate u_order_gate (
      .clk         (clk),
      .enable      (order_load),
      .test_enable (test_mode),
      .gclk        (order_clock)
    );

    always_ff @(posedge hold_clock) begin
      first_held <= {cos_value, sin_value};
    end

    always_ff @(posedge order_clock) begin
      cos_first <= first_held[31:16];
      sin_first <= first_held[15:0];
      cos_third <= cos_value;
      sin_third <= sin_value;
    end

    // basis products of one order a cycle
    logic signed [15:0] basis_cos;
    logic signed [15:0] basis_sin;
    logic signed [15:0] term_cos;
    logic signed [15:0] term_sin;
    logic signed [31:0] term_cc;
    logic signed [31:0] term_ss;
    logic signed [31:0] term_cs;

    assign basis_cos = rest ? 16'sd0 : (basis_slot[0] ? cos_third : cos_first);
    assign basis_sin = rest ? 16'sd0 : (basis_slot[0] ? sin_third : sin_first);

    always_ff @(posedge clk) begin
      term_cos <= basis_cos;
      term_sin <= basis_sin;
      term_cc  <= basis_cos * basis_cos;
      term_ss  <= basis_sin * basis_sin;
      term_cs  <= basis_cos * basis_sin;
    end

    // sums Sc, Ss, Scc, Scs, Sss of each order, entry 0 first order
    yasp_accumulator #(
      .KINDS (5),
      .COUNT (2)
    ) u_sums (
      .clk         (clk),
      .test_mode   (test_mode),
      .valid       ((sum_valid && !sum_slot[1]) || rotate),
      .slot        (sum_slot),
      .first       (sum_first),
      .boundary    (sum_boundary),
      .half_enable (1'b1),
      .half_slot   ({1'b0, half_order}),
      .addend      ({40'(term_ss), 40'(term_cs), 40'(term_cc), 40'(term_sin), 40'(term_cos)}),
      .sum_head    (basis_head),
      .sum_half    (basis_half)
    );

  end

endmodule
