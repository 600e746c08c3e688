// Chip top: pad ring around the core
module yasp_chip #(
  parameter int FIT_LANES = 2
) (
  input  wire core_clk,
  input  wire rst_n,
  input  wire adc_dco_a,
  input  wire adc_a_frame,
  input  wire [7:0] adc_a_data,
  input  wire adc_dco_b,
  input  wire adc_b_frame,
  input  wire [7:0] adc_b_data,
  input  wire pos_clk,
  input  wire pos_frame,
  input  wire [3:0] pos_data,
  input  wire spi_sck,
  input  wire spi_cs_n,
  input  wire spi_mosi,
  input  wire test_mode,
  input  wire scan_en,
  input  wire [3:0] scan_in,
  output wire spi_miso,
  output wire irq,
  output wire [3:0] scan_out
);

  // Simulators treat a pad pin as inout and refuse to connect it to an input
  // port, so every input reaches its pad through a plain net.
  wire core_clk_pad;
  wire rst_n_pad;
  wire adc_dco_a_pad;
  wire adc_a_frame_pad;
  wire [7:0] adc_a_data_pad;
  wire adc_dco_b_pad;
  wire adc_b_frame_pad;
  wire [7:0] adc_b_data_pad;
  wire pos_clk_pad;
  wire pos_frame_pad;
  wire [3:0] pos_data_pad;
  wire spi_sck_pad;
  wire spi_cs_n_pad;
  wire spi_mosi_pad;
  wire test_mode_pad;
  wire scan_en_pad;
  wire [3:0] scan_in_pad;

  assign core_clk_pad = core_clk;
  assign rst_n_pad = rst_n;
  assign adc_dco_a_pad = adc_dco_a;
  assign adc_a_frame_pad = adc_a_frame;
  assign adc_a_data_pad = adc_a_data;
  assign adc_dco_b_pad = adc_dco_b;
  assign adc_b_frame_pad = adc_b_frame;
  assign adc_b_data_pad = adc_b_data;
  assign pos_clk_pad = pos_clk;
  assign pos_frame_pad = pos_frame;
  assign pos_data_pad = pos_data;
  assign spi_sck_pad = spi_sck;
  assign spi_cs_n_pad = spi_cs_n;
  assign spi_mosi_pad = spi_mosi;
  assign test_mode_pad = test_mode;
  assign scan_en_pad = scan_en;
  assign scan_in_pad = scan_in;

  // core side of the pads
  wire core_clk_core;
  wire rst_n_core;
  wire adc_dco_a_core;
  wire adc_a_frame_core;
  wire [7:0] adc_a_data_core;
  wire adc_dco_b_core;
  wire adc_b_frame_core;
  wire [7:0] adc_b_data_core;
  wire pos_clk_core;
  wire pos_frame_core;
  wire [3:0] pos_data_core;
  wire spi_sck_core;
  wire spi_cs_n_core;
  wire spi_mosi_core;
  wire test_mode_core;
  wire scan_en_core;
  wire [3:0] scan_in_core;
  wire spi_miso_core;
  wire irq_core;
  wire [3:0] scan_out_core;

  // input pads
  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk_pad),
    .p2c(core_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n_pad),
    .p2c(rst_n_core)
  );

  sg13g2_IOPadIn u_pad_adc_dco_a (
    .pad(adc_dco_a_pad),
    .p2c(adc_dco_a_core)
  );

  sg13g2_IOPadIn u_pad_adc_a_frame (
    .pad(adc_a_frame_pad),
    .p2c(adc_a_frame_core)
  );

  sg13g2_IOPadIn u_pad_adc_a_data_0 (
    .pad(adc_a_data_pad[0]),
    .p2c(adc_a_data_core[0])
  );

  sg13g2_IOPadIn u_pad_adc_a_data_1 (
    .pad(adc_a_data_pad[1]),
    .p2c(adc_a_data_core[1])
  );

  sg13g2_IOPadIn u_pad_adc_a_data_2 (
    .pad(adc_a_data_pad[2]),
    .p2c(adc_a_data_core[2])
  );

  sg13g2_IOPadIn u_pad_adc_a_data_3 (
    .pad(adc_a_data_pad[3]),
    .p2c(adc_a_data_core[3])
  );

  sg13g2_IOPadIn u_pad_adc_a_data_4 (
    .pad(adc_a_data_pad[4]),
    .p2c(adc_a_data_core[4])
  );

  sg13g2_IOPadIn u_pad_adc_a_data_5 (
    .pad(adc_a_data_pad[5]),
    .p2c(adc_a_data_core[5])
  );

  sg13g2_IOPadIn u_pad_adc_a_data_6 (
    .pad(adc_a_data_pad[6]),
    .p2c(adc_a_data_core[6])
  );

  sg13g2_IOPadIn u_pad_adc_a_data_7 (
    .pad(adc_a_data_pad[7]),
    .p2c(adc_a_data_core[7])
  );

  sg13g2_IOPadIn u_pad_adc_dco_b (
    .pad(adc_dco_b_pad),
    .p2c(adc_dco_b_core)
  );

  sg13g2_IOPadIn u_pad_adc_b_frame (
    .pad(adc_b_frame_pad),
    .p2c(adc_b_frame_core)
  );

  sg13g2_IOPadIn u_pad_adc_b_data_0 (
    .pad(adc_b_data_pad[0]),
    .p2c(adc_b_data_core[0])
  );

  sg13g2_IOPadIn u_pad_adc_b_data_1 (
    .pad(adc_b_data_pad[1]),
    .p2c(adc_b_data_core[1])
  );

  sg13g2_IOPadIn u_pad_adc_b_data_2 (
    .pad(adc_b_data_pad[2]),
    .p2c(adc_b_data_core[2])
  );

  sg13g2_IOPadIn u_pad_adc_b_data_3 (
    .pad(adc_b_data_pad[3]),
    .p2c(adc_b_data_core[3])
  );

  sg13g2_IOPadIn u_pad_adc_b_data_4 (
    .pad(adc_b_data_pad[4]),
    .p2c(adc_b_data_core[4])
  );

  sg13g2_IOPadIn u_pad_adc_b_data_5 (
    .pad(adc_b_data_pad[5]),
    .p2c(adc_b_data_core[5])
  );

  sg13g2_IOPadIn u_pad_adc_b_data_6 (
    .pad(adc_b_data_pad[6]),
    .p2c(adc_b_data_core[6])
  );

  sg13g2_IOPadIn u_pad_adc_b_data_7 (
    .pad(adc_b_data_pad[7]),
    .p2c(adc_b_data_core[7])
  );

  sg13g2_IOPadIn u_pad_pos_clk (
    .pad(pos_clk_pad),
    .p2c(pos_clk_core)
  );

  sg13g2_IOPadIn u_pad_pos_frame (
    .pad(pos_frame_pad),
    .p2c(pos_frame_core)
  );

  sg13g2_IOPadIn u_pad_pos_data_0 (
    .pad(pos_data_pad[0]),
    .p2c(pos_data_core[0])
  );

  sg13g2_IOPadIn u_pad_pos_data_1 (
    .pad(pos_data_pad[1]),
    .p2c(pos_data_core[1])
  );

  sg13g2_IOPadIn u_pad_pos_data_2 (
    .pad(pos_data_pad[2]),
    .p2c(pos_data_core[2])
  );

  sg13g2_IOPadIn u_pad_pos_data_3 (
    .pad(pos_data_pad[3]),
    .p2c(pos_data_core[3])
  );

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad(spi_sck_pad),
    .p2c(spi_sck_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n_pad),
    .p2c(spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi_pad),
    .p2c(spi_mosi_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode_pad),
    .p2c(test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en_pad),
    .p2c(scan_en_core)
  );

  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad(scan_in_pad[0]),
    .p2c(scan_in_core[0])
  );

  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad(scan_in_pad[1]),
    .p2c(scan_in_core[1])
  );

  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad(scan_in_pad[2]),
    .p2c(scan_in_core[2])
  );

  sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad(scan_in_pad[3]),
    .p2c(scan_in_core[3])
  );

  // output pads
  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .c2p(spi_miso_core),
    .pad(spi_miso)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .c2p(irq_core),
    .pad(irq)
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .c2p(scan_out_core[0]),
    .pad(scan_out[0])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .c2p(scan_out_core[1]),
    .pad(scan_out[1])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .c2p(scan_out_core[2]),
    .pad(scan_out[2])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .c2p(scan_out_core[3]),
    .pad(scan_out[3])
  );

  // supply pads, wired up by the layout
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

  yasp_core #(
    .FIT_LANES(FIT_LANES)
  ) u_core (
    .core_clk(core_clk_core),
    .rst_n(rst_n_core),
    .adc_dco_a(adc_dco_a_core),
    .adc_a_frame(adc_a_frame_core),
    .adc_a_data(adc_a_data_core),
    .adc_dco_b(adc_dco_b_core),
    .adc_b_frame(adc_b_frame_core),
    .adc_b_data(adc_b_data_core),
    .pos_clk(pos_clk_core),
    .pos_frame(pos_frame_core),
    .pos_data(pos_data_core),
    .spi_sck(spi_sck_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .scan_in(scan_in_core),
    .spi_miso(spi_miso_core),
    .irq(irq_core),
    .scan_out(scan_out_core)
  );

endmodule
