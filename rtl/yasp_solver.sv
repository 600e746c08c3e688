// Least-squares solver of the fit engine.
// Solves run in rounds of 36 cycles on a fixed schedule. In each round the
// front half of the datapath fetches the sums of one job and forms the
// normalized 3x3 system (A to Q, D, U, V), while the back half takes the
// previous job through the CORDIC, the amplitude division and the position.
// A reference solve is two jobs (ref channel, half 0 and half 1) followed by
// the period correction, and a full solve is the eight channels on the sums
// of the whole scan, with the reciprocal's periods P1 and P3 divided out in
// the first round while the back half is still empty.
module yasp_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // commands and the fit's parameters
  input  logic         start_reference,
  input  logic         start_full,
  input  logic [2:0]   reference_channel,
  input  logic [9:0]   points,
  input  logic [31:0]  recip,
  input  logic [31:0]  span,
  input  logic [15:0]  amp_min,
  input  logic [31:0]  reference_position,
  input  logic [2:0]   passes_used,
  input  logic [2:0]   pass_flags,
  input  logic [9:0]   points_dropped,
  input  logic [9:0]   points_saturated,

  // sum read port
  output logic [2:0]   sum_kind,
  output logic [2:0]   sum_channel,
  input  logic [39:0]  sum_full,
  input  logic [39:0]  sum_half,
  output logic         rotate,
  output logic         rotate_basis,
  input  logic [1:0]   rotations,
  input  logic [2:0]   rotations_after,

  // period correction
  output logic         reference_done,
  output logic [2:0]   reference_flags,
  output logic [31:0]  recip_next,

  // result bank
  output logic         res_commit,
  output logic [15:0]  res_info,
  output logic [9:0]   res_points,
  output logic [9:0]   res_dropped,
  output logic [9:0]   res_saturated,
  output logic [31:0]  res_period,
  output logic [31:0]  res_ref,
  output logic [127:0] res_amp,
  output logic [127:0] res_phase,
  output logic [255:0] res_pos,
  output logic [63:0]  res_asym
);

  localparam logic [5:0]  LAST_STEP = 6'd35;
  localparam logic [32:0] KINV      = 33'd1304025951;

  // sum kinds on the read port
  localparam logic [2:0] KIND_C  = 3'd0;
  localparam logic [2:0] KIND_S  = 3'd1;
  localparam logic [2:0] KIND_CC = 3'd2;
  localparam logic [2:0] KIND_CS = 3'd3;
  localparam logic [2:0] KIND_SS = 3'd4;
  localparam logic [2:0] KIND_Y  = 3'd5;
  localparam logic [2:0] KIND_YC = 3'd6;
  localparam logic [2:0] KIND_YS = 3'd7;

  // job halves
  localparam logic [1:0] HALF_0    = 2'd0;
  localparam logic [1:0] HALF_1    = 2'd1;
  localparam logic [1:0] HALF_BOTH = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    ROUNDS,
    CORRECT
  } state_t;

  state_t      state;
  logic        full_mode;
  logic [3:0]  round;
  logic [5:0]  step;
  logic        last_round;
  logic        round_end;

  logic [2:0]  front_channel;
  logic [1:0]  front_half;
  logic [2:0]  back_channel;
  logic [1:0]  back_half;
  logic        back_active;

  // round sequencing
  assign round_end  = (state == ROUNDS) && (step == LAST_STEP);
  assign last_round = full_mode ? (round == 4'd8) : (round == 4'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      full_mode     <= 1'b0;
      round         <= 4'd0;
      step          <= 6'd0;
      front_channel <= 3'd0;
      front_half    <= HALF_0;
      back_channel  <= 3'd0;
      back_half     <= HALF_0;
      back_active   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          step        <= 6'd0;
          round       <= 4'd0;
          back_active <= 1'b0;
          if (start_full) begin
            state         <= ROUNDS;
            full_mode     <= 1'b1;
            front_channel <= 3'd0;
            front_half    <= HALF_BOTH;
          end else if (start_reference) begin
            state         <= ROUNDS;
            full_mode     <= 1'b0;
            front_channel <= reference_channel;
            front_half    <= HALF_0;
          end
        end
        ROUNDS: begin
          step <= step + 6'd1;
          if (round_end) begin
            step         <= 6'd0;
            round        <= round + 4'd1;
            back_channel <= front_channel;
            back_half    <= front_half;
            back_active  <= 1'b1;
            if (full_mode) begin
              front_channel <= front_channel + 3'd1;
            end else begin
              front_half <= HALF_1;
            end
            if (last_round) begin
              state <= full_mode ? IDLE : CORRECT;
            end
          end
        end
        default: begin
          if (reference_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // front half: sums to the normalized system

  logic [9:0]         n_value;
  logic               fetch_valid;
  logic [39:0]        sum_value;

  logic signed [24:0] op_c;
  logic signed [24:0] op_s;
  logic signed [24:0] op_y;

  always_comb begin
    case (front_half)
      HALF_0:  n_value = {1'b0, points[9:1]};
      HALF_1:  n_value = points - {1'b0, points[9:1]};
      default: n_value = points;
    endcase
  end

  // Each product sum is fetched one step before the multiplier takes it, so
  // one register holds them all in turn. Steps 5 and 9 fetch nothing.
  logic fetch_take;

  always_comb begin
    sum_channel = front_channel;
    fetch_take  = 1'b1;
    case (step)
      6'd1:    sum_kind = KIND_C;
      6'd2:    sum_kind = KIND_CC;
      6'd3:    sum_kind = KIND_S;
      6'd4:    sum_kind = KIND_CS;
      6'd6:    sum_kind = KIND_SS;
      6'd7:    sum_kind = KIND_Y;
      6'd8:    sum_kind = KIND_YC;
      6'd10:   sum_kind = KIND_YS;
      default: begin
        sum_kind   = KIND_C;
        fetch_take = 1'b0;
      end
    endcase
  end

  assign fetch_valid = (state == ROUNDS) && fetch_take;

  // The lanes show only the head of each ring. A full solve moves its lane on
  // by one channel after its last fetch. A reference solve brings the reference
  // channel to the head while half 0, which needs no lane head, is solved,
  // and turns the ring back into order after half 1, because a flag sends the
  // fit to the full solve without another pass.
  logic [2:0] rotate_count;

  assign rotate_count = (round == 4'd0) ? 3'(rotations) : rotations_after;
  assign rotate       = (state == ROUNDS) && !last_round && (full_mode ? (step == 6'd11)
                        : ((step >= 6'd11) && (step < 6'd11 + 6'(rotate_count))));

  // The basis sums of the third order come to the head after channel 3 of a
  // full solve, and for a third-order reference channel in the same way as
  // the lane sums.
  assign rotate_basis = (state == ROUNDS) && (step == 6'd11)
                        && (full_mode ? (front_channel == 3'd3) : (reference_channel[2] && !last_round));

  // half 1 is the whole scan less half 0
  always_comb begin
    case (front_half)
      HALF_0:  sum_value = sum_half;
      HALF_1:  sum_value = sum_full - sum_half;
      default: sum_value = sum_full;
    endcase
  end

  // Operands: the product sums in one register, and Sc, Ss and Sy each in
  // its own. The last three take the normalized a, b and c in steps 13 to 15,
  // after their last use as Sc, Ss and Sy.
  logic               quadratic;
  logic signed [24:0] linear [3];
  logic [31:0]        op_quad;
  logic               quad_clock;
  logic signed [48:0] shift_out;
  logic signed [24:0] scaled_a;
  logic signed [24:0] scaled_b;
  logic signed [24:0] scaled_c;

  assign quadratic = (sum_kind != KIND_C) && (sum_kind != KIND_S) && (sum_kind != KIND_Y);

  for (genvar index = 0; index < 3; index++) begin : g_linear
    localparam logic [2:0] KIND       = (index == 0) ? KIND_C : ((index == 1) ? KIND_S : KIND_Y);
    localparam logic [5:0] SCALE_STEP = 6'(13 + index);

    logic        linear_clock;
    logic [24:0] linear_value;

    yasp_clock_gate u_linear_gate (
      .clk         (clk),
      .enable      ((fetch_valid && (sum_kind == KIND)) || (step == SCALE_STEP)),
      .test_enable (test_mode),
      .gclk        (linear_clock)
    );

    always_ff @(posedge linear_clock) begin
      linear_value <= (step == SCALE_STEP) ? {shift_out[23], shift_out[23:0]} : sum_value[24:0];
    end

    assign linear[index] = linear_value;
  end

  yasp_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (fetch_valid && quadratic),
    .test_enable (test_mode),
    .gclk        (quad_clock)
  );

  always_ff @(posedge quad_clock) begin
    op_quad <= sum_value[39:8];
  end

  assign op_c     = linear[0];
  assign op_s     = linear[1];
  assign op_y     = linear[2];
  assign scaled_a = linear[0];
  assign scaled_b = linear[1];
  assign scaled_c = linear[2];

  // shared multiplier, issue slots by step
  logic signed [24:0] mul_a;
  logic signed [32:0] mul_b;
  logic signed [57:0] product;
  logic signed [24:0] n_operand;

  logic signed [23:0] scaled_p;
  logic signed [23:0] scaled_q;
  logic [24:0]        magnitude;
  logic [15:0]        angle;
  logic signed [15:0] theta;
  logic [31:0]        period_1;
  logic [31:0]        period_3;
  logic               back_sing;

  assign n_operand = {15'd0, n_value};
  assign theta     = back_sing ? 16'sd0 : $signed(angle);

  always_comb begin
    mul_a = '0;
    mul_b = '0;
    case (step)
      6'd2: begin
        mul_a = op_c;
        mul_b = 33'(op_c);
      end
      6'd3,
      6'd5,
      6'd7,
      6'd9,
      6'd11: begin
        mul_a = n_operand;
        mul_b = 33'($signed(op_quad));
      end
      6'd4: begin
        mul_a = op_c;
        mul_b = 33'(op_s);
      end
      6'd6: begin
        mul_a = op_s;
        mul_b = 33'(op_s);
      end
      6'd8: begin
        mul_a = op_y;
        mul_b = 33'(op_c);
      end
      6'd10: begin
        mul_a = op_y;
        mul_b = 33'(op_s);
      end
      6'd16: begin
        mul_a = 25'(scaled_a);
        mul_b = 33'(scaled_c);
      end
      6'd17: begin
        mul_a = 25'(scaled_b);
        mul_b = 33'(scaled_b);
      end
      6'd18: begin
        mul_a = 25'(scaled_c);
        mul_b = 33'(scaled_p);
      end
      6'd19: begin
        mul_a = 25'(scaled_b);
        mul_b = 33'(scaled_q);
      end
      6'd20: begin
        mul_a = 25'(scaled_a);
        mul_b = 33'(scaled_q);
      end
      6'd21: begin
        mul_a = 25'(scaled_b);
        mul_b = 33'(scaled_p);
      end
      6'd22: begin
        mul_a = $signed(magnitude);
        mul_b = KINV;
      end
      6'd23: begin
        mul_a = 25'(theta);
        mul_b = back_channel[2] ? {1'b0, period_3} : {1'b0, period_1};
      end
      default: begin
        mul_a = '0;
        mul_b = '0;
      end
    endcase
  end

  yasp_multiplier u_multiplier (
    .clk     (clk),
    .a       (mul_a),
    .b       (mul_b),
    .product (product)
  );

  // differences of product pairs
  logic signed [48:0] held_product;
  logic signed [48:0] term_du;
  logic signed [48:0] term_v;
  logic signed [48:0] difference_x;
  logic signed [48:0] difference_y;
  logic signed [48:0] difference;

  // Step 21 reuses the subtractor for the test D < (a*c) >>> 8, with a*c
  // still in held_product from step 19.
  always_comb begin
    case (step)
      6'd20,
      6'd22,
      6'd24: begin
        difference_x = held_product;
        difference_y = product[48:0];
      end
      6'd21: begin
        difference_x = term_du;
        difference_y = held_product >>> 8;
      end
      default: begin
        difference_x = product[48:0];
        difference_y = held_product >>> 8;
      end
    endcase
  end

  assign difference = difference_x - difference_y;

  logic hold_enable;
  logic held_clock;

  assign hold_enable = (step == 6'd5) || (step == 6'd7) || (step == 6'd9) || (step == 6'd11)
                       || (step == 6'd13) || (step == 6'd19) || (step == 6'd21) || (step == 6'd23);

  yasp_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (test_mode),
    .gclk        (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_product <= product[48:0];
  end

  // A, B, C, P and Q queue up for the shifter. The queue moves on at every
  // write (steps 6 to 14) and every read (steps 13 to 17), which brings each
  // term to the head just in time, except Q, which is read one place early.
  logic        queue_enable;
  logic        queue_clock;
  logic [42:0] queue [4];

  assign queue_enable = (step == 6'd6) || (step == 6'd8) || (step == 6'd10) || (step == 6'd12)
                        || (step == 6'd13) || (step == 6'd14) || (step == 6'd15) || (step == 6'd17);

  yasp_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (test_mode),
    .gclk        (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    queue[3] <= difference[42:0];
    queue[2] <= queue[3];
    queue[1] <= queue[2];
    queue[0] <= queue[1];
  end

  // D and then U, whose write in step 22 follows the last use of D, and V
  logic du_clock;
  logic v_clock;

  yasp_clock_gate u_du_gate (
    .clk         (clk),
    .enable      ((step == 6'd20) || (step == 6'd22)),
    .test_enable (test_mode),
    .gclk        (du_clock)
  );

  yasp_clock_gate u_v_gate (
    .clk         (clk),
    .enable      (step == 6'd24),
    .test_enable (test_mode),
    .gclk        (v_clock)
  );

  always_ff @(posedge du_clock) begin
    term_du <= difference;
  end

  always_ff @(posedge v_clock) begin
    term_v <= difference;
  end

  // block exponents: magnitudes ORed as the terms are formed, then their bit length
  logic               wide_term;
  logic signed [48:0] magnitude_in;
  logic [48:0]        magnitude_abs;
  logic [48:0]        magnitude_or;
  logic [5:0]         length_bits;
  logic [5:0]         length_limit;
  logic [4:0]         length_excess;
  logic [4:0]         exponent_1;
  logic [4:0]         exponent_2;
  logic [4:0]         exponent_3;
  logic [4:0]         exponent_4;

  assign wide_term     = (step == 6'd20) || (step == 6'd22) || (step == 6'd24);
  assign magnitude_in  = {wide_term ? difference[48:43] : {6{difference[42]}}, difference[42:0]};
  assign magnitude_abs = magnitude_in[48] ? 49'(-magnitude_in) : 49'(magnitude_in);

  logic magnitude_restart;
  logic magnitude_enable;
  logic magnitude_clock;

  assign magnitude_restart = (step == 6'd6) || (step == 6'd12) || (step == 6'd20) || (step == 6'd22);
  assign magnitude_enable  = magnitude_restart || (step == 6'd8) || (step == 6'd10) || (step == 6'd14)
                             || (step == 6'd24);

  yasp_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (magnitude_enable),
    .test_enable (test_mode),
    .gclk        (magnitude_clock)
  );

  always_ff @(posedge magnitude_clock) begin
    magnitude_or <= magnitude_abs | (magnitude_restart ? 49'd0 : magnitude_or);
  end

  // A negative D gives a wrong e4 here, but such a solve is singular.
  assign length_limit = (step == 6'd21) ? 6'd24 : ((step == 6'd26) ? 6'd22 : 6'd23);

  always_comb begin
    length_bits = 6'd0;
    for (int i = 0; i < 49; i++) begin
      if (magnitude_or[i]) begin
        length_bits = 6'(i + 1);
      end
    end
  end

  assign length_excess = (length_bits > length_limit) ? 5'(length_bits - length_limit) : 5'd0;

  always_ff @(posedge clk) begin
    case (step)
      6'd12: exponent_1 <= length_excess;
      6'd16: exponent_2 <= length_excess;
      6'd21: exponent_4 <= length_excess;
      6'd26: exponent_3 <= length_excess;
      default: begin
      end
    endcase
  end

  // shared arithmetic right shift
  logic signed [48:0] shift_in;
  logic [4:0]         shift_amount;

  always_comb begin
    case (step)
      6'd13,
      6'd14,
      6'd15: begin
        shift_in     = 49'($signed(queue[0]));
        shift_amount = exponent_1;
      end
      6'd17: begin
        shift_in     = 49'($signed(queue[0]));
        shift_amount = exponent_2;
      end
      6'd18: begin
        shift_in     = 49'($signed(queue[1]));
        shift_amount = exponent_2;
      end
      6'd22: begin
        shift_in     = term_du;
        shift_amount = exponent_4;
      end
      6'd27: begin
        shift_in     = term_du;
        shift_amount = exponent_3;
      end
      default: begin
        shift_in     = term_v;
        shift_amount = exponent_3;
      end
    endcase
  end

  assign shift_out = shift_in >>> shift_amount;

  logic [23:0]        scaled_d;
  logic signed [22:0] scaled_u;
  logic signed [22:0] scaled_v;
  logic signed [6:0]  exponent_sum;
  logic               singular;

  // p, q, d, u, v
  localparam logic [5:0] SCALE_STEP [5] = '{6'd17, 6'd18, 6'd22, 6'd27, 6'd28};

  logic [23:0] scaled [5];

  for (genvar index = 0; index < 5; index++) begin : g_scaled
    logic        scaled_clock;
    logic [23:0] scaled_value;

    yasp_clock_gate u_scaled_gate (
      .clk         (clk),
      .enable      (step == SCALE_STEP[index]),
      .test_enable (test_mode),
      .gclk        (scaled_clock)
    );

    always_ff @(posedge scaled_clock) begin
      scaled_value <= shift_out[23:0];
    end

    assign scaled[index] = scaled_value;
  end

  assign scaled_p = scaled[0];
  assign scaled_q = scaled[1];
  assign scaled_d = scaled[2];
  assign scaled_u = scaled[3][22:0];
  assign scaled_v = scaled[4][22:0];

  always_ff @(posedge clk) begin
    if (step == 6'd21) begin
      singular <= (n_value < 10'd3) || (scaled_a <= 0) || (scaled_c <= 0) || (term_du <= 0)
                  || difference[48];
    end
    if (step == 6'd27) begin
      exponent_sum <= 7'(exponent_3) + 7'(exponent_2) - 7'(exponent_1) - 7'(exponent_4);
    end
  end

  // back half: angle, amplitude and position of the previous job

  logic [23:0]        back_divisor;
  logic signed [6:0]  back_exponent;
  logic [38:0]        amplitude_numerator;
  logic [5:0]         numerator_bits;
  logic [40:0]        scaled_numerator;
  logic [6:0]         right_shift;

  logic back_clock;

  yasp_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (step == 6'd5),
    .test_enable (test_mode),
    .gclk        (back_clock)
  );

  always_ff @(posedge back_clock) begin
    back_divisor  <= scaled_d;
    back_exponent <= exponent_sum;
    back_sing     <= singular;
  end

  yasp_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .start     ((state == ROUNDS) && (step == 6'd5)),
    .u         (scaled_u),
    .v         (scaled_v),
    .magnitude (magnitude),
    .angle     (angle)
  );

  // num * 2^t rounded down, clamped where the quotient saturates anyway
  assign amplitude_numerator = product[54:16];
  assign right_shift         = 7'(-back_exponent);

  always_comb begin
    numerator_bits = 6'd0;
    for (int i = 0; i < 39; i++) begin
      if (amplitude_numerator[i]) begin
        numerator_bits = 6'(i + 1);
      end
    end
  end

  logic numerator_clock;

  yasp_clock_gate u_numerator_gate (
    .clk         (clk),
    .enable      (step == 6'd25),
    .test_enable (test_mode),
    .gclk        (numerator_clock)
  );

  always_ff @(posedge numerator_clock) begin
    if (back_exponent[6]) begin
      scaled_numerator <= 41'(amplitude_numerator >> right_shift);
    end else if ((7'(numerator_bits) + back_exponent) > 7'sd41) begin
      scaled_numerator <= '1;
    end else begin
      scaled_numerator <= 41'(amplitude_numerator) << back_exponent;
    end
  end

  // divider: P1 and P3 in round 0 of a full solve, amplitudes, correction
  logic        divider_start;
  logic        divider_long;
  logic [48:0] divider_dividend;
  logic [33:0] divider_divisor;
  logic        divider_done;
  logic        divider_overflow;
  logic [31:0] quotient;

  logic        correction_start;
  logic [48:0] correction_dividend;
  logic [33:0] correction_divisor;

  always_comb begin
    divider_start    = 1'b0;
    divider_long     = 1'b1;
    divider_dividend = {1'b1, 48'd0};
    divider_divisor  = {2'b00, recip};
    if (correction_start) begin
      divider_start    = 1'b1;
      divider_dividend = correction_dividend;
      divider_divisor  = correction_divisor;
    end else if (state == ROUNDS) begin
      if (full_mode && (round == 4'd0) && (step == 6'd0)) begin
        divider_start = 1'b1;
      end
      if (full_mode && (round == 4'd0) && (step == 6'd17)) begin
        divider_start    = 1'b1;
        divider_dividend = {17'd0, quotient};
        divider_divisor  = 34'd3;
      end
      if (back_active && (step == 6'd26)) begin
        divider_start    = 1'b1;
        divider_long     = 1'b0;
        divider_dividend = {8'd0, scaled_numerator};
        divider_divisor  = {10'd0, back_divisor};
      end
    end
  end

  yasp_divider u_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .start         (divider_start),
    .long_quotient (divider_long),
    .dividend      (divider_dividend),
    .divisor       (divider_divisor),
    .done          (divider_done),
    .overflow      (divider_overflow),
    .quotient      (quotient)
  );

  logic period_round;
  logic period_1_clock;
  logic period_3_clock;

  assign period_round = full_mode && (state == ROUNDS) && (round == 4'd0);

  yasp_clock_gate u_period_1_gate (
    .clk         (clk),
    .enable      (period_round && (step == 6'd17)),
    .test_enable (test_mode),
    .gclk        (period_1_clock)
  );

  yasp_clock_gate u_period_3_gate (
    .clk         (clk),
    .enable      (period_round && (step == 6'd34)),
    .test_enable (test_mode),
    .gclk        (period_3_clock)
  );

  always_ff @(posedge period_1_clock) begin
    period_1 <= quotient;
  end

  always_ff @(posedge period_3_clock) begin
    period_3 <= quotient;
  end

  // amplitude, position and validity of the back job
  logic [15:0] amplitude;
  logic        amplitude_low;
  logic [31:0] position;
  logic        write_position;
  logic        write_amplitude;

  assign amplitude      = back_sing ? 16'd0 : (divider_overflow ? 16'hffff : quotient[15:0]);
  assign amplitude_low  = amplitude < amp_min;
  assign position       = reference_position + 32'($signed(product[47:32]));
  assign write_position  = (state == ROUNDS) && full_mode && back_active && (step == 6'd26);
  assign write_amplitude = (state == ROUNDS) && full_mode && back_active && (step == LAST_STEP);

  // period correction

  logic [15:0]        theta_half_0;
  logic [15:0]        theta_half_1;
  logic               flag_singular;
  logic               flag_amplitude;
  logic signed [15:0] phase_step;
  logic [16:0]        phase_step_abs;
  logic signed [33:0] span_scaled;
  logic [33:0]        span_abs;
  logic               quotient_negative;
  logic               correction_waiting;
  logic               correction_ready;
  logic [31:0]        correction;
  logic               correction_negative;
  logic signed [33:0] recip_corrected;
  logic               correction_bad;

  assign phase_step      = $signed(theta_half_1 - theta_half_0);
  assign phase_step_abs  = phase_step[15] ? 17'(-17'(phase_step)) : 17'(phase_step);
  assign span_scaled     = reference_channel[2] ? 34'(34'($signed(span)) * 34'sd3) : 34'($signed(span));
  assign correction_dividend = {15'd0, phase_step_abs, 17'd0};
  assign correction_divisor  = span_abs;
  assign quotient_negative   = phase_step[15] ^ span_scaled[33];
  assign recip_corrected     = correction_negative ? 34'(recip) + 34'(correction) : 34'(recip) - 34'(correction);
  assign correction_bad      = (phase_step_abs > 17'd16384) || (span == 32'd0)
                               || (recip_corrected < 34'sd131072) || (recip_corrected > 34'sh0_ffff_ffff);

  // the span stays put while the reference channel is solved
  always_ff @(posedge clk) begin
    span_abs <= span_scaled[33] ? 34'(-span_scaled) : 34'(span_scaled);
  end

  // step and its sign, registered ahead of the range check
  logic correction_clock;

  yasp_clock_gate u_correction_gate (
    .clk         (clk),
    .enable      (divider_done),
    .test_enable (test_mode),
    .gclk        (correction_clock)
  );

  always_ff @(posedge correction_clock) begin
    correction          <= quotient;
    correction_negative <= quotient_negative;
  end

  // the correction starts once the half 1 angle is registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_start <= 1'b0;
    end else begin
      correction_start <= round_end && !full_mode && last_round;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_singular      <= 1'b0;
      flag_amplitude     <= 1'b0;
      correction_waiting <= 1'b0;
      correction_ready   <= 1'b0;
      reference_done     <= 1'b0;
      reference_flags    <= 3'd0;
    end else begin
      reference_done <= 1'b0;
      if (start_reference && (state == IDLE)) begin
        flag_singular  <= 1'b0;
        flag_amplitude <= 1'b0;
      end
      if ((state == ROUNDS) && !full_mode && back_active && (step == LAST_STEP)) begin
        flag_singular  <= flag_singular | back_sing;
        flag_amplitude <= flag_amplitude | amplitude_low;
      end
      if (correction_start) begin
        correction_waiting <= 1'b1;
      end
      correction_ready <= correction_waiting && divider_done;
      if (correction_waiting && divider_done) begin
        correction_waiting <= 1'b0;
      end
      if (correction_ready) begin
        reference_done     <= 1'b1;
        reference_flags    <= {!flag_singular && !flag_amplitude && correction_bad,
                               !flag_singular && flag_amplitude,
                               flag_singular};
      end
    end
  end

  logic recip_clock;

  yasp_clock_gate u_recip_gate (
    .clk         (clk),
    .enable      (correction_ready),
    .test_enable (test_mode),
    .gclk        (recip_clock)
  );

  always_ff @(posedge recip_clock or negedge rst_n) begin
    if (!rst_n) begin
      recip_next <= 32'd0;
    end else begin
      recip_next <= recip_corrected[31:0];
    end
  end

  logic theta_write;
  logic theta_0_clock;
  logic theta_1_clock;

  assign theta_write = (state == ROUNDS) && !full_mode && back_active && (step == LAST_STEP);

  yasp_clock_gate u_theta_0_gate (
    .clk         (clk),
    .enable      (theta_write && (back_half == HALF_0)),
    .test_enable (test_mode),
    .gclk        (theta_0_clock)
  );

  yasp_clock_gate u_theta_1_gate (
    .clk         (clk),
    .enable      (theta_write && (back_half != HALF_0)),
    .test_enable (test_mode),
    .gclk        (theta_1_clock)
  );

  always_ff @(posedge theta_0_clock) begin
    theta_half_0 <= theta;
  end

  always_ff @(posedge theta_1_clock) begin
    theta_half_1 <= theta;
  end

  // result bank

  logic        info_gate;
  logic [7:0]  channel_valid;
  logic [2:0]  info_passes;
  logic [2:0]  info_flags;

  yasp_clock_gate u_info_gate (
    .clk         (clk),
    .enable      (start_full && (state == IDLE)),
    .test_enable (test_mode),
    .gclk        (info_gate)
  );

  always_ff @(posedge info_gate or negedge rst_n) begin
    if (!rst_n) begin
      info_passes   <= 3'd0;
      info_flags    <= 3'd0;
      res_points    <= 10'd0;
      res_dropped   <= 10'd0;
      res_saturated <= 10'd0;
      res_period    <= 32'd0;
      res_ref       <= 32'd0;
    end else begin
      info_passes   <= passes_used;
      info_flags    <= pass_flags;
      res_points    <= points;
      res_dropped   <= points_dropped;
      res_saturated <= points_saturated;
      res_period    <= recip;
      res_ref       <= reference_position;
    end
  end

  for (genvar channel = 0; channel < 8; channel++) begin : g_channel
    logic        position_gate;
    logic        amplitude_gate;
    logic [31:0] channel_position;
    logic [15:0] channel_amplitude;
    logic [15:0] channel_phase;
    logic        channel_ok;

    yasp_clock_gate u_position_gate (
      .clk         (clk),
      .enable      (write_position && (back_channel == channel)),
      .test_enable (test_mode),
      .gclk        (position_gate)
    );

    yasp_clock_gate u_amplitude_gate (
      .clk         (clk),
      .enable      (write_amplitude && (back_channel == channel)),
      .test_enable (test_mode),
      .gclk        (amplitude_gate)
    );

    always_ff @(posedge position_gate or negedge rst_n) begin
      if (!rst_n) begin
        channel_position <= 32'd0;
      end else begin
        channel_position <= position;
      end
    end

    always_ff @(posedge amplitude_gate or negedge rst_n) begin
      if (!rst_n) begin
        channel_amplitude <= 16'd0;
        channel_phase     <= 16'd0;
        channel_ok        <= 1'b0;
      end else begin
        channel_amplitude <= amplitude;
        channel_phase     <= theta;
        channel_ok        <= !back_sing && !amplitude_low;
      end
    end

    assign res_pos[32*channel +: 32]   = channel_position;
    assign res_amp[16*channel +: 16]   = channel_amplitude;
    assign res_phase[16*channel +: 16] = channel_phase;
    assign channel_valid[channel]      = channel_ok;
  end

  // Each color's asymmetry is formed once, when its third-order phase is
  // written, from the first-order phase written four jobs earlier.
  logic [15:0] first_phase;
  logic [15:0] asymmetry;

  assign first_phase = res_phase[16*back_channel[1:0] +: 16];
  assign asymmetry   = theta - 16'(3 * first_phase);

  for (genvar color = 0; color < 4; color++) begin : g_asymmetry
    logic        asymmetry_gate;
    logic [15:0] color_asymmetry;

    yasp_clock_gate u_asymmetry_gate (
      .clk         (clk),
      .enable      (write_amplitude && (back_channel == 3'(color + 4))),
      .test_enable (test_mode),
      .gclk        (asymmetry_gate)
    );

    always_ff @(posedge asymmetry_gate or negedge rst_n) begin
      if (!rst_n) begin
        color_asymmetry <= 16'd0;
      end else begin
        color_asymmetry <= asymmetry;
      end
    end

    assign res_asym[16*color +: 16] = color_asymmetry;
  end

  assign res_info = {channel_valid, 2'b00, info_flags, info_passes};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_commit <= 1'b0;
    end else begin
      res_commit <= round_end && full_mode && last_round;
    end
  end

endmodule
