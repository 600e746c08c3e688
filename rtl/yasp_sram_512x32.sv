// 512 x 32 single-port SRAM with registered read data
module yasp_sram_512x32 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic        wr_en,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout;
  logic [31:0] rdata_q;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (rd_en | wr_en),
    .A_WEN      (wr_en),
    .A_REN      (rd_en),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN ({32{1'b0}}),
    .A_BIST_BM  ({32{1'b0}})
  );

  // The macro holds its output between reads, so the register loads every
  // cycle and needs no enable in front of it.
  always_ff @(posedge clk) begin
    rdata_q <= macro_dout;
  end

  assign rdata = rdata_q;

endmodule
