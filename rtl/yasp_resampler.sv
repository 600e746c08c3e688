// Resamples the eight ADC channels at each position frame's latch time. The
// frame's 4-bit integer time is resolved to a full sample count n, we wait
// for sample n + 2 on both links, check and load taps n - 1 to n + 2, and
// then run one channel per cycle through a Catmull-Rom interpolator in Farrow
// form with registered multiplies. Every frame leaves either a point or a
// drop marker, in the order the frames were taken.
module yasp_resampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        link_reset_a,
  input  logic        link_reset_b,
  input  logic        adc_a_valid,
  input  logic [80:0] adc_a_data,
  output logic        adc_a_pop,
  input  logic        adc_b_valid,
  input  logic [80:0] adc_b_data,
  output logic        adc_b_pop,
  input  logic        pos_valid,
  input  logic [48:0] pos_data,
  output logic        pos_pop,
  output logic        point_valid,
  output logic        point_drop,
  output logic [63:0] point_ord1,
  output logic [63:0] point_ord3,
  output logic [31:0] point_pos,
  output logic        point_saturated
);

  localparam logic [5:0] WAIT_LIMIT = 6'd46;

  // histories
  logic [2:0]  tap_index;
  logic [63:0] tap_data_a;
  logic [63:0] tap_data_b;
  logic [15:0] tap_count_a;
  logic [15:0] tap_count_b;
  logic        tap_valid_a;
  logic        tap_valid_b;
  logic [15:0] newest_a;
  logic [15:0] newest_b;
  logic        any_valid_a;
  logic        any_valid_b;

  yasp_sample_history u_history_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (link_reset_a),
    .in_valid  (adc_a_valid),
    .in_data   (adc_a_data),
    .in_pop    (adc_a_pop),
    .read_index(tap_index),
    .read_data (tap_data_a),
    .read_count(tap_count_a),
    .read_valid(tap_valid_a),
    .newest    (newest_a),
    .any_valid (any_valid_a)
  );

  yasp_sample_history u_history_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (link_reset_b),
    .in_valid  (adc_b_valid),
    .in_data   (adc_b_data),
    .in_pop    (adc_b_pop),
    .read_index(tap_index),
    .read_data (tap_data_b),
    .read_count(tap_count_b),
    .read_valid(tap_valid_b),
    .newest    (newest_b),
    .any_valid (any_valid_b)
  );

  // frame control
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_RESOLVE,
    STATE_WAIT,
    STATE_LOAD,
    STATE_ISSUE,
    STATE_DROP
  } state_t;

  state_t      state_q;
  logic [31:0] frame_pos_q;
  logic [15:0] frame_time_q;
  logic [15:0] target_q;
  logic [15:0] expected_q;
  logic [5:0]  wait_count_q;
  logic [1:0]  tap_q;
  logic        taps_ok_q;
  logic [2:0]  channel_q;
  logic [31:0] pending_pos_q;

  // n from the newest count of ADC A and the 4-bit integer time
  logic [3:0]  distance;
  logic [15:0] sample_n;
  logic        histories_valid;
  logic        taps_arrived;
  logic        tap_ok;
  logic [15:0] lead_a;
  logic [15:0] lead_b;

  assign distance = frame_time_q[15:12] - newest_a[3:0];
  assign sample_n = newest_a + {{12{distance[3]}}, distance};
  assign histories_valid = any_valid_a & any_valid_b;
  assign lead_a = newest_a - target_q;
  assign lead_b = newest_b - target_q;
  assign taps_arrived = ~lead_a[15] & ~lead_b[15];
  assign tap_index = expected_q[2:0];
  assign tap_ok = tap_valid_a & tap_valid_b & (tap_count_a == expected_q) & (tap_count_b == expected_q);

  assign pos_pop = (state_q == STATE_IDLE) & pos_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      frame_pos_q <= 32'd0;
      frame_time_q <= 16'd0;
      target_q <= 16'd0;
      expected_q <= 16'd0;
      wait_count_q <= 6'd0;
      tap_q <= 2'd0;
      taps_ok_q <= 1'b0;
      channel_q <= 3'd0;
      pending_pos_q <= 32'd0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (pos_valid) begin
            frame_pos_q <= pos_data[31:0];
            frame_time_q <= pos_data[47:32];
            wait_count_q <= 6'd0;
            state_q <= STATE_RESOLVE;
          end
        end
        STATE_RESOLVE: begin
          wait_count_q <= wait_count_q + 6'd1;
          target_q <= sample_n + 16'd2;
          expected_q <= sample_n - 16'd1;
          state_q <= histories_valid ? STATE_WAIT : STATE_DROP;
        end
        STATE_WAIT: begin
          wait_count_q <= wait_count_q + 6'd1;
          tap_q <= 2'd0;
          taps_ok_q <= 1'b1;
          if (!histories_valid) begin
            state_q <= STATE_DROP;
          end else if (taps_arrived) begin
            state_q <= STATE_LOAD;
          end else if (wait_count_q == WAIT_LIMIT) begin
            state_q <= STATE_DROP;
          end
        end
        STATE_LOAD: begin
          tap_q <= tap_q + 2'd1;
          expected_q <= expected_q + 16'd1;
          taps_ok_q <= taps_ok_q & tap_ok;
          channel_q <= 3'd0;
          if (tap_q == 2'd3) begin
            state_q <= (taps_ok_q & tap_ok) ? STATE_ISSUE : STATE_DROP;
          end
        end
        STATE_ISSUE: begin
          channel_q <= channel_q + 3'd1;
          if (channel_q == 3'd7) begin
            pending_pos_q <= frame_pos_q;
            state_q <= STATE_IDLE;
          end
        end
        STATE_DROP: begin
          state_q <= STATE_IDLE;
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // tap buffer: rows p[-1] to p[2], ADC B in the upper half
  logic [127:0] tap_row [4];

  for (genvar r = 0; r < 4; r++) begin : g_tap_row
    logic         row_clk;
    logic [127:0] row_q;

    yasp_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     ((state_q == STATE_LOAD) & (tap_q == r)),
      .test_enable(test_mode),
      .gclk       (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= {tap_data_b, tap_data_a};
    end

    assign tap_row[r] = row_q;
  end

  // Interpolator pipeline, one channel per cycle: taps (stage 1),
  // coefficients (2), three multiply-add steps of three stages each (3 to
  // 11) and saturation (12). Tags and operands that a later stage needs
  // travel along in delay registers.
  localparam int DEPTH = 12;

  logic               issue;
  logic               issue_drop;
  // Delay lines are numbered from zero: entry k holds stage k + 1. The
  // one-bit lines are packed vectors, since the RTL reader and synthesis
  // number the bits of a one-bit unpacked array from opposite ends.
  logic [DEPTH-1:0]   valid_q;
  logic [DEPTH-1:0]   drop_q;
  logic [2:0]         channel_tag_q [DEPTH];
  logic [11:0]        fraction_q [8];

  assign issue = (state_q == STATE_ISSUE) | (state_q == STATE_DROP);
  assign issue_drop = (state_q == STATE_DROP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      drop_q <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        channel_tag_q[i] <= 3'd0;
      end
    end else begin
      valid_q <= {valid_q[DEPTH-2:0], issue};
      drop_q <= {drop_q[DEPTH-2:0], issue_drop};
      channel_tag_q[0] <= channel_q;
      for (int i = 1; i < DEPTH; i++) begin
        channel_tag_q[i] <= channel_tag_q[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    fraction_q[0] <= frame_time_q[11:0];
    for (int i = 1; i < 8; i++) begin
      fraction_q[i] <= fraction_q[i-1];
    end
  end

  // stage 1: taps of one channel and their differences
  logic signed [15:0] pm;
  logic signed [15:0] p0;
  logic signed [15:0] p1;
  logic signed [15:0] p2;
  logic signed [15:0] p0_q;
  logic signed [16:0] p0_minus_p1_q;
  logic signed [16:0] p2_minus_pm_q;
  logic signed [16:0] p1_minus_pm_q;
  logic signed [16:0] pm_minus_p0_q;

  assign pm = tap_row[0][16 * channel_q +: 16];
  assign p0 = tap_row[1][16 * channel_q +: 16];
  assign p1 = tap_row[2][16 * channel_q +: 16];
  assign p2 = tap_row[3][16 * channel_q +: 16];

  always_ff @(posedge clk) begin
    p0_q <= p0;
    p0_minus_p1_q <= 17'(p0) - 17'(p1);
    p2_minus_pm_q <= 17'(p2) - 17'(pm);
    p1_minus_pm_q <= 17'(p1) - 17'(pm);
    pm_minus_p0_q <= 17'(pm) - 17'(p0);
  end

  // stage 2: Farrow coefficients
  //   c1 = p1 - pm
  //   c2 = (pm - p0) - (p2 - pm) - 4 (p0 - p1)
  //   c3 = (p2 - pm) + 3 (p0 - p1)
  logic signed [21:0] c1_q [4];
  logic signed [21:0] c2_q;
  logic signed [21:0] c3_q;
  logic signed [21:0] rounded_p0_q [7];

  always_ff @(posedge clk) begin
    c1_q[0] <= 22'(p1_minus_pm_q);
    c2_q <= 22'(pm_minus_p0_q) - 22'(p2_minus_pm_q) - (22'(p0_minus_p1_q) <<< 2);
    c3_q <= 22'(p2_minus_pm_q) + 22'(p0_minus_p1_q) + (22'(p0_minus_p1_q) <<< 1);
    rounded_p0_q[0] <= (22'(p0_q) <<< 2) + 22'sd2;
    for (int i = 1; i < 4; i++) begin
      c1_q[i] <= c1_q[i-1];
    end
    for (int i = 1; i < 7; i++) begin
      rounded_p0_q[i] <= rounded_p0_q[i-1];
    end
  end

  // stages 3 to 11: acc = c3, then acc * t / 4096 + c2, + c1, + 2 p0, and
  // the last step also takes (acc + 1) >>> 1 by its shift of two
  logic signed [21:0] step1;
  logic signed [21:0] step2;
  logic signed [21:0] step3;

  yasp_farrow_step #(
    .SHIFT(1)
  ) u_step1 (
    .clk     (clk),
    .x       (c3_q),
    .fraction(fraction_q[1]),
    .addend  (c2_q <<< 1),
    .result  (step1)
  );

  yasp_farrow_step #(
    .SHIFT(1)
  ) u_step2 (
    .clk     (clk),
    .x       (step1),
    .fraction(fraction_q[4]),
    .addend  (c1_q[3] <<< 1),
    .result  (step2)
  );

  yasp_farrow_step #(
    .SHIFT(2)
  ) u_step3 (
    .clk     (clk),
    .x       (step2),
    .fraction(fraction_q[7]),
    .addend  (rounded_p0_q[6]),
    .result  (step3)
  );

  // stage 12: saturation
  logic signed [15:0] sample_q;
  logic               clipped_q;

  always_ff @(posedge clk) begin
    if (step3 > 22'sd32767) begin
      sample_q <= 16'sd32767;
      clipped_q <= 1'b1;
    end else if (step3 < -22'sd32767) begin
      sample_q <= -16'sd32767;
      clipped_q <= 1'b1;
    end else begin
      sample_q <= step3[15:0];
      clipped_q <= 1'b0;
    end
  end

  // point assembly: channels shift in from the top, channel 0 ends lowest
  logic         words_clk;
  logic         word_shift;
  logic [127:0] words_q;
  logic         clipped_any_q;
  logic         point_valid_q;
  logic         point_drop_q;
  logic         point_saturated_q;

  assign word_shift = valid_q[DEPTH-1] & ~drop_q[DEPTH-1];

  yasp_clock_gate u_clock_gate_words (
    .clk        (clk),
    .enable     (word_shift),
    .test_enable(test_mode),
    .gclk       (words_clk)
  );

  always_ff @(posedge words_clk) begin
    words_q <= {sample_q, words_q[127:16]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clipped_any_q <= 1'b0;
      point_valid_q <= 1'b0;
      point_drop_q <= 1'b0;
      point_saturated_q <= 1'b0;
    end else begin
      point_valid_q <= word_shift & (channel_tag_q[DEPTH-1] == 3'd7);
      point_drop_q <= valid_q[DEPTH-1] & drop_q[DEPTH-1];
      if (word_shift) begin
        clipped_any_q <= clipped_q | (clipped_any_q & (channel_tag_q[DEPTH-1] != 3'd0));
      end
      if (word_shift && channel_tag_q[DEPTH-1] == 3'd7) begin
        point_saturated_q <= clipped_q | clipped_any_q;
      end
    end
  end

  // The scan buffer writes a point one cycle after point_valid, straight
  // from these registers. The next point's last channel is issued at least
  // 15 cycles after this one's, so DEPTH must stay at 13 or less.
  assign point_valid = point_valid_q;
  assign point_drop = point_drop_q;
  assign point_ord1 = words_q[63:0];
  assign point_ord3 = words_q[127:64];
  assign point_pos = pending_pos_q;
  assign point_saturated = point_saturated_q;

endmodule
