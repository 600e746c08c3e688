// Cells that the kit's Liberty gives no usable function for

module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);
  reg enable;

  always_latch
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_dllrq_1 (
  input  D,
  input  GATE_N,
  input  RESET_B,
  output Q
);
  reg state;

  always_latch
    if (!RESET_B)
      state <= 1'b0;
    else if (!GATE_N)
      state <= D;

  // A flop that captures on the edge that opens this latch must see its old
  // value, as it does on silicon, so the output lags by one picosecond.
  assign #0.001 Q = state;
endmodule

// The bond pad is drawn metal only. Its pin is taken as an input, because
// the simulator will not let an inout share a net with an input port.
module bondpad_70x70 (
  input pad
);
endmodule
