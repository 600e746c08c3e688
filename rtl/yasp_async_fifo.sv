// Four-entry asynchronous FIFO with Gray-coded pointers and flip-flop storage.
// Each pointer crosses to the other side through two-stage synchronizers, so
// full and empty are pessimistic by the synchronizer delay. The read side can
// be cleared synchronously while the write side is held in its own reset.
module yasp_async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_en,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  logic [WIDTH-1:0] storage_q [4];

  logic [2:0] wr_ptr_q;
  logic [2:0] wr_gray_q;
  logic [2:0] wr_ptr_next;
  logic [2:0] rd_gray_sync;
  logic       wr_accept;
  logic [2:0] rd_ptr_q;
  logic [2:0] rd_gray_q;
  logic [2:0] rd_ptr_next;
  logic [2:0] wr_gray_sync;

  // write side
  assign wr_full = (wr_gray_q == {~rd_gray_sync[2:1], rd_gray_sync[0]});
  assign wr_accept = wr_en & ~wr_full;
  assign wr_ptr_next = wr_ptr_q + 3'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr_q <= 3'd0;
      wr_gray_q <= 3'd0;
    end else if (wr_accept) begin
      wr_ptr_q <= wr_ptr_next;
      wr_gray_q <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_accept) begin
      storage_q[wr_ptr_q[1:0]] <= wr_data;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_rd_gray_sync
    yasp_sync u_sync (
      .clk  (wr_clk),
      .rst_n(wr_rst_n),
      .d    (rd_gray_q[i]),
      .q    (rd_gray_sync[i])
    );
  end

  // read side
  assign rd_valid = (rd_gray_q != wr_gray_sync) & ~rd_clear;
  assign rd_data = storage_q[rd_ptr_q[1:0]];
  assign rd_ptr_next = rd_ptr_q + 3'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr_q <= 3'd0;
      rd_gray_q <= 3'd0;
    end else if (rd_clear) begin
      rd_ptr_q <= 3'd0;
      rd_gray_q <= 3'd0;
    end else if (rd_en && rd_valid) begin
      rd_ptr_q <= rd_ptr_next;
      rd_gray_q <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_wr_gray_sync
    yasp_sync u_sync (
      .clk  (rd_clk),
      .rst_n(rd_rst_n),
      .d    (wr_gray_q[i]),
      .q    (wr_gray_sync[i])
    );
  end

endmodule
