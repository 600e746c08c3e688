// Reset synchronizer: asynchronous assertion, release after two clock edges
module yasp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Scan mode hands the pin straight to the flops. A kit mux keeps synthesis
  // from adding a consensus term that would let the raw reset past the
  // synchronizer in functional mode.
  sg13g2_mux2_2 u_cell (
    .A0(sync_q),
    .A1(rst_n),
    .S (test_mode),
    .X (rst_n_out)
  );

endmodule
