// Turns a link's Gray-coded error count into one core pulse per error.
// The link side counts at most once per link clock, slower than the core
// clock, so the synchronized count never moves by more than one per cycle.
module yasp_error_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic [3:0] count_gray,
  output logic       error_pulse
);

  logic [3:0] gray_sync;
  logic [3:0] count_sync;
  logic [3:0] seen_q;
  logic       pulse_q;

  for (genvar i = 0; i < 4; i++) begin : g_sync
    yasp_sync u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (count_gray[i]),
      .q    (gray_sync[i])
    );
  end

  // Gray to binary
  assign count_sync[3] = gray_sync[3];
  assign count_sync[2] = count_sync[3] ^ gray_sync[2];
  assign count_sync[1] = count_sync[2] ^ gray_sync[1];
  assign count_sync[0] = count_sync[1] ^ gray_sync[0];

  // The link's counter returns to zero during a soft reset, which must not
  // look like errors, so we follow it to zero without pulsing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_q <= 4'd0;
      pulse_q <= 1'b0;
    end else if (clear) begin
      seen_q <= 4'd0;
      pulse_q <= 1'b0;
    end else begin
      pulse_q <= (count_sync != seen_q);
      if (count_sync != seen_q) begin
        seen_q <= seen_q + 4'd1;
      end
    end
  end

  assign error_pulse = pulse_q;

endmodule
