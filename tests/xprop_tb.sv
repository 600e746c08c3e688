// No unknown level on the control outputs after a reset of minimum length
`timescale 1ns / 1ps

module xprop_tb;
  localparam real CorePeriod = 8.695;
  localparam real LinkPeriod = 20.0;
  localparam real Watch = 5000.0;

  logic core_clk = 1'b0;
  logic adc_dco_a = 1'b0;
  logic adc_dco_b = 1'b0;
  logic pos_clk = 1'b0;
  logic rst_n = 1'b1;
  wire spi_miso;
  wire irq;
  wire [3:0] scan_out;

  yasp_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .adc_dco_a  (adc_dco_a),
    .adc_a_frame(1'b0),
    .adc_a_data (8'd0),
    .adc_dco_b  (adc_dco_b),
    .adc_b_frame(1'b0),
    .adc_b_data (8'd0),
    .pos_clk    (pos_clk),
    .pos_frame  (1'b0),
    .pos_data   (4'd0),
    .spi_sck    (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .scan_out   (scan_out)
  );

  // clocks, the links a little apart so that no edges line up
  always #(CorePeriod / 2) core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #(LinkPeriod / 2) adc_dco_a = ~adc_dco_a;
  end
  initial begin
    #3.7;
    forever #(LinkPeriod / 2) adc_dco_b = ~adc_dco_b;
  end
  initial begin
    #6.1;
    forever #(LinkPeriod / 2) pos_clk = ~pos_clk;
  end

  // Every output is looked at on each change and at each core clock edge,
  // from the release of the reset to the end of the watch.
  logic watching = 1'b0;
  int unknown = 0;
  real reset_length = 100.0;

  task automatic look(string when);
    if ($isunknown({spi_miso, irq, scan_out})) begin
      unknown++;
      if (unknown <= 10)
        $display("%0t ns %s: spi_miso %b, irq %b, scan_out %b", $time, when, spi_miso, irq, scan_out);
    end
  endtask

  always @(spi_miso or irq or scan_out)
    if (watching)
      look("change");

  always @(posedge core_clk)
    if (watching)
      look("clock");

  // The reset is asserted once the clocks run. +reset_ns shortens it, and
  // 0 leaves it out, to see the check fail.
  initial begin
    if ($value$plusargs("reset_ns=%f", reset_length))
      $display("reset held for %0.1f ns", reset_length);
    #(4 * LinkPeriod);
    if (reset_length > 0) begin
      rst_n = 1'b0;
      #(reset_length);
      rst_n = 1'b1;
    end
    watching = 1'b1;
    look("release");
    #(Watch);
    watching = 1'b0;
    if (unknown > 0) begin
      $display("FAIL: unknown outputs: %0d times in %0.0f ns after a reset of %0.0f ns", unknown, Watch, reset_length);
      $error("unknown control output after reset");
      $finish;
    end
    $display("PASS: unknown outputs: spi_miso, irq and scan_out known for %0.0f ns after a reset of %0.0f ns", Watch,
      reset_length);
    $finish;
  end
endmodule
