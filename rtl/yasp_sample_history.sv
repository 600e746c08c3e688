// Eight-sample history of one ADC, indexed by sample count modulo 8. Every
// entry keeps its full 16-bit count and a valid bit. The valid bits are
// cleared by the link's soft reset, by 35 cycles without a sample, and (all
// but the new entry) by a break mark or a count that does not follow on.
module yasp_sample_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [80:0] in_data,
  output logic        in_pop,
  input  logic [2:0]  read_index,
  output logic [63:0] read_data,
  output logic [15:0] read_count,
  output logic        read_valid,
  output logic [15:0] newest,
  output logic        any_valid
);

  localparam logic [5:0] IDLE_LIMIT = 6'd35;

  logic        break_mark;
  logic [15:0] count;
  logic [2:0]  index;
  logic        restart;

  assign in_pop = in_valid;
  assign break_mark = in_data[80];
  assign count = in_data[79:64];
  assign index = count[2:0];

  // valid bits, newest count and the idle timer
  logic [7:0]  valid_q;
  logic [15:0] newest_q;
  logic [5:0]  idle_count_q;

  assign any_valid = |valid_q;
  assign restart = break_mark | (any_valid & (count != newest_q + 16'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 8'd0;
      newest_q <= 16'd0;
      idle_count_q <= 6'd0;
    end else if (clear) begin
      valid_q <= 8'd0;
      idle_count_q <= 6'd0;
    end else if (in_valid) begin
      valid_q <= (restart ? 8'd0 : valid_q) | (8'd1 << index);
      newest_q <= count;
      idle_count_q <= 6'd0;
    end else if (idle_count_q != IDLE_LIMIT) begin
      idle_count_q <= idle_count_q + 6'd1;
      if (idle_count_q == IDLE_LIMIT - 6'd1) begin
        valid_q <= 8'd0;
      end
    end
  end

  assign newest = newest_q;

  // entries: count and four channels
  logic [79:0] entry [8];

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clk;
    logic [79:0] entry_q;

    yasp_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (in_valid & (index == i)),
      .test_enable(test_mode),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_data[79:0];
    end

    assign entry[i] = entry_q;
  end

  assign read_data = entry[read_index][63:0];
  assign read_count = entry[read_index][79:64];
  assign read_valid = valid_q[read_index];

endmodule
