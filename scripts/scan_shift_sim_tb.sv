// Scan shift through every chain of the layout's netlist
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int Chains = 4;
  localparam int Checked = 256;
  localparam int Margin = 64;
  localparam int MaxLength = 8192;
  localparam real Period = 40.0;

  logic core_clk = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;
  wire spi_miso;
  wire irq;

  yasp_chip dut (
    .core_clk   (core_clk),
    .rst_n      (1'b1),
    .adc_dco_a  (1'b0),
    .adc_a_frame(1'b0),
    .adc_a_data (8'd0),
    .adc_dco_b  (1'b0),
    .adc_b_frame(1'b0),
    .adc_b_data (8'd0),
    .pos_clk    (1'b0),
    .pos_frame  (1'b0),
    .pos_data   (4'd0),
    .spi_sck    (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .scan_out   (scan_out)
  );

  int length [Chains];
  bit pattern [Chains][MaxLength + Checked + Margin];
  bit seen [Chains][MaxLength + Checked + Margin];

  // lengths from the chain report, patterns from a 32-bit LFSR per chain
  initial begin
    int cycles;
    int failures;
    logic [31:0] lfsr;

    cycles = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          length[chain] < 1 || length[chain] > MaxLength) begin
        $display("FAIL: scan shift: no usable length for chain %0d", chain);
        $fatal(1);
      end
      cycles = (length[chain] + Checked + Margin > cycles) ? length[chain] + Checked + Margin : cycles;
      lfsr = 32'h1234_5678 + chain;
      for (int bit_index = 0; bit_index < MaxLength + Checked + Margin; bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][bit_index] = lfsr[0];
      end
    end

    // Bit k enters in cycle k, 12 ns after the rising edge as the tester
    // drives it, and scan_out is sampled 5 ns before the next rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(12.0);
      for (int chain = 0; chain < Chains; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(Period / 2 - 12.0);
      core_clk = 1'b0;
      #(Period / 2 - 5.0);
      for (int chain = 0; chain < Chains; chain++)
        seen[chain][cycle] = scan_out[chain];
      #(5.0);
      core_clk = 1'b1;
    end

    // A chain of length N returns bit k in cycle k + N.
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int errors;
      int best;
      int best_errors;

      errors = 0;
      for (int bit_index = 0; bit_index < Checked; bit_index++)
        if (seen[chain][bit_index + length[chain]] != pattern[chain][bit_index])
          errors++;
      if (errors == 0) begin
        $display("chain %0d: %0d bits out after %0d cycles, its length", chain, Checked, length[chain]);
        continue;
      end
      failures++;
      best = 0;
      best_errors = Checked + 1;
      for (int delay = 0; delay + Checked <= cycles; delay++) begin
        int wrong;
        wrong = 0;
        for (int bit_index = 0; bit_index < Checked; bit_index++)
          if (seen[chain][bit_index + delay] != pattern[chain][bit_index])
            wrong++;
        if (wrong < best_errors) begin
          best = delay;
          best_errors = wrong;
        end
      end
      $display("chain %0d: %0d of %0d bits wrong after %0d cycles, its length; best match after %0d cycles with %0d wrong",
        chain, errors, Checked, length[chain], best, best_errors);
    end

    if (failures > 0) begin
      $display("FAIL: scan shift: %0d of %0d chains broken", failures, Chains);
      $fatal(1);
    end
    $display("PASS: scan shift: %0d chains, %0d, %0d, %0d and %0d cycles long", Chains,
      length[0], length[1], length[2], length[3]);
    $finish;
  end
endmodule
