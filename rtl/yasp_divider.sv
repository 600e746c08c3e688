// Unsigned restoring divider, two quotient bits a cycle.
// A start loads the remainder with the dividend bits above the quotient and
// flags overflow when that already reaches the divisor. Each following cycle
// brings down two dividend bits and subtracts the largest of one, two or three
// divisors that fits, so 16 or 32 quotient bits take 8 or 16 cycles.
module yasp_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic        long_quotient,
  input  logic [48:0] dividend,
  input  logic [33:0] divisor,
  output logic        done,
  output logic        overflow,
  output logic [31:0] quotient
);

  logic [33:0] remainder;
  logic [31:0] pending;
  logic [35:0] divisor_1;
  logic [35:0] divisor_2;
  logic [35:0] divisor_3;
  logic [3:0]  count;
  logic        running;

  logic [35:0] trial;
  logic [36:0] minus_1;
  logic [36:0] minus_2;
  logic [36:0] minus_3;
  logic [1:0]  digit;
  logic [35:0] next_remainder;

  // radix-4 step
  always_comb begin
    trial   = {remainder, pending[31:30]};
    minus_1 = {1'b0, trial} - {1'b0, divisor_1};
    minus_2 = {1'b0, trial} - {1'b0, divisor_2};
    minus_3 = {1'b0, trial} - {1'b0, divisor_3};
    if (!minus_3[36]) begin
      digit          = 2'd3;
      next_remainder = minus_3[35:0];
    end else if (!minus_2[36]) begin
      digit          = 2'd2;
      next_remainder = minus_2[35:0];
    end else if (!minus_1[36]) begin
      digit          = 2'd1;
      next_remainder = minus_1[35:0];
    end else begin
      digit          = 2'd0;
      next_remainder = trial;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count   <= 4'd0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        count   <= long_quotient ? 4'd15 : 4'd7;
      end else if (running) begin
        count <= count - 4'd1;
        if (count == 4'd0) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  logic start_clock;
  logic step_clock;

  yasp_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gclk        (start_clock)
  );

  yasp_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start || running),
    .test_enable (test_mode),
    .gclk        (step_clock)
  );

  always_ff @(posedge start_clock) begin
    divisor_1 <= {2'b0, divisor};
    divisor_2 <= {1'b0, divisor, 1'b0};
    divisor_3 <= {2'b0, divisor} + {1'b0, divisor, 1'b0};
    if (long_quotient) begin
      overflow <= {17'd0, dividend[48:32]} >= divisor;
    end else begin
      overflow <= {1'b0, dividend[48:16]} >= divisor;
    end
  end

  always_ff @(posedge step_clock) begin
    if (start) begin
      quotient <= 32'd0;
      if (long_quotient) begin
        remainder <= {17'd0, dividend[48:32]};
        pending   <= dividend[31:0];
      end else begin
        remainder <= {1'b0, dividend[48:16]};
        pending   <= {dividend[15:0], 16'd0};
      end
    end else begin
      remainder <= next_remainder[33:0];
      pending   <= {pending[29:0], 2'b00};
      quotient  <= {quotient[29:0], digit};
    end
  end

endmodule
