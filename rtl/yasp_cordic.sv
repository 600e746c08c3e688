// Vectoring CORDIC, one of 16 iterations a cycle.
// A start folds the vector into the right half plane, adding half a turn to
// the angle when u is negative. Each iteration then rotates it towards the
// x axis by atan(2^-i), so after 16 cycles x holds the gained magnitude and
// z the angle in 16 bits of a turn.
module yasp_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               start,
  input  logic signed [22:0] u,
  input  logic signed [22:0] v,
  output logic [24:0]        magnitude,
  output logic [15:0]        angle
);

  logic signed [24:0] x;
  logic signed [24:0] y;
  logic [15:0]        z;
  logic [3:0]         iteration;
  logic               running;
  logic [15:0]        arctangent;
  logic signed [24:0] x_shifted;
  logic signed [24:0] y_shifted;

  // atan(2^-i) in 16 bits of a turn
  always_comb begin
    case (iteration)
      4'd0:    arctangent = 16'd8192;
      4'd1:    arctangent = 16'd4836;
      4'd2:    arctangent = 16'd2555;
      4'd3:    arctangent = 16'd1297;
      4'd4:    arctangent = 16'd651;
      4'd5:    arctangent = 16'd326;
      4'd6:    arctangent = 16'd163;
      4'd7:    arctangent = 16'd81;
      4'd8:    arctangent = 16'd41;
      4'd9:    arctangent = 16'd20;
      4'd10:   arctangent = 16'd10;
      4'd11:   arctangent = 16'd5;
      4'd12:   arctangent = 16'd3;
      4'd13:   arctangent = 16'd1;
      4'd14:   arctangent = 16'd1;
      4'd15:   arctangent = 16'd0;
    endcase
  end

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      iteration <= 4'd0;
    end else begin
      if (start) begin
        running   <= 1'b1;
        iteration <= 4'd0;
      end else if (running) begin
        iteration <= iteration + 4'd1;
        if (iteration == 4'd15) begin
          running <= 1'b0;
        end
      end
    end
  end

  logic rotate_clock;

  yasp_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (start || running),
    .test_enable (test_mode),
    .gclk        (rotate_clock)
  );

  always_ff @(posedge rotate_clock) begin
    if (start) begin
      if (u < 0) begin
        x <= -25'(u);
        y <= -25'(v);
        z <= 16'h8000;
      end else begin
        x <= 25'(u);
        y <= 25'(v);
        z <= 16'h0000;
      end
    end else begin
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + arctangent;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - arctangent;
      end
    end
  end

  assign magnitude = x;
  assign angle     = z;

endmodule
