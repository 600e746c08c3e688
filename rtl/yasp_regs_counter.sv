// 16-bit saturating event counter, cleared by a register write
module yasp_regs_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        event_pulse,
  output logic [15:0] count
);

  logic [15:0] count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 16'd0;
    end else if (clear) begin
      count_q <= {15'd0, event_pulse};
    end else if (event_pulse && count_q != 16'hFFFF) begin
      count_q <= count_q + 16'd1;
    end
  end

  assign count = count_q;

endmodule
