// Core: clock selection, reset synchronizers and the units of the data path.
// Every link and SPI domain takes core_clk in test mode, and every reset
// synchronizer then passes rst_n straight through.
module yasp_core #(
  parameter int FIT_LANES = 2
) (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       adc_dco_a,
  input  logic       adc_a_frame,
  input  logic [7:0] adc_a_data,
  input  logic       adc_dco_b,
  input  logic       adc_b_frame,
  input  logic [7:0] adc_b_data,
  input  logic       pos_clk,
  input  logic       pos_frame,
  input  logic [3:0] pos_data,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic       spi_miso,
  output logic       irq,
  output logic [3:0] scan_out
);

  localparam int ADC_ENTRY = 81;
  localparam int POS_ENTRY = 49;

  // scan chains are stitched in the layout
  assign scan_out = 4'b0000;

  // clocks
  logic adc_a_clk;
  logic adc_b_clk;
  logic pos_link_clk;
  logic spi_clk;

  yasp_clock_mux u_clock_mux_adc_a (
    .clk0   (adc_dco_a),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(adc_a_clk)
  );

  yasp_clock_mux u_clock_mux_adc_b (
    .clk0   (adc_dco_b),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(adc_b_clk)
  );

  yasp_clock_mux u_clock_mux_pos (
    .clk0   (pos_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(pos_link_clk)
  );

  yasp_clock_mux u_clock_mux_spi (
    .clk0   (spi_sck),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(spi_clk)
  );

  // resets
  logic core_rst_n;
  logic link_reset_a;
  logic link_reset_b;
  logic link_reset_pos;
  logic adc_a_rst_n;
  logic adc_b_rst_n;
  logic pos_rst_n;

  // A soft reset bit asserts its link's reset at once and is released
  // through that link's synchronizer. Test mode keeps rst_n in control.
  logic adc_a_rst_request_n;
  logic adc_b_rst_request_n;
  logic pos_rst_request_n;

  assign adc_a_rst_request_n = rst_n & (test_mode | ~link_reset_a);
  assign adc_b_rst_request_n = rst_n & (test_mode | ~link_reset_b);
  assign pos_rst_request_n = rst_n & (test_mode | ~link_reset_pos);

  yasp_reset_sync u_reset_sync_core (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  yasp_reset_sync u_reset_sync_adc_a (
    .clk      (adc_a_clk),
    .rst_n    (adc_a_rst_request_n),
    .test_mode(test_mode),
    .rst_n_out(adc_a_rst_n)
  );

  yasp_reset_sync u_reset_sync_adc_b (
    .clk      (adc_b_clk),
    .rst_n    (adc_b_rst_request_n),
    .test_mode(test_mode),
    .rst_n_out(adc_b_rst_n)
  );

  yasp_reset_sync u_reset_sync_pos (
    .clk      (pos_link_clk),
    .rst_n    (pos_rst_request_n),
    .test_mode(test_mode),
    .rst_n_out(pos_rst_n)
  );

  // ADC link A
  logic                 fifo_a_wr_en;
  logic [ADC_ENTRY-1:0] fifo_a_wr_data;
  logic                 fifo_a_full;
  logic                 fifo_a_valid;
  logic [ADC_ENTRY-1:0] fifo_a_rd_data;
  logic                 fifo_a_pop;
  logic [3:0]           error_count_a;
  logic                 error_a;

  yasp_adc_rx u_adc_rx_a (
    .clk             (adc_a_clk),
    .rst_n           (adc_a_rst_n),
    .frame           (adc_a_frame),
    .data            (adc_a_data),
    .fifo_wr_en      (fifo_a_wr_en),
    .fifo_wr_data    (fifo_a_wr_data),
    .fifo_full       (fifo_a_full),
    .error_count_gray(error_count_a)
  );

  yasp_async_fifo #(
    .WIDTH(ADC_ENTRY)
  ) u_fifo_a (
    .wr_clk  (adc_a_clk),
    .wr_rst_n(adc_a_rst_n),
    .wr_en   (fifo_a_wr_en),
    .wr_data (fifo_a_wr_data),
    .wr_full (fifo_a_full),
    .rd_clk  (core_clk),
    .rd_rst_n(core_rst_n),
    .rd_clear(link_reset_a),
    .rd_en   (fifo_a_pop),
    .rd_valid(fifo_a_valid),
    .rd_data (fifo_a_rd_data)
  );

  yasp_error_sync u_error_sync_a (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .clear      (link_reset_a),
    .count_gray (error_count_a),
    .error_pulse(error_a)
  );

  // ADC link B
  logic                 fifo_b_wr_en;
  logic [ADC_ENTRY-1:0] fifo_b_wr_data;
  logic                 fifo_b_full;
  logic                 fifo_b_valid;
  logic [ADC_ENTRY-1:0] fifo_b_rd_data;
  logic                 fifo_b_pop;
  logic [3:0]           error_count_b;
  logic                 error_b;

  yasp_adc_rx u_adc_rx_b (
    .clk             (adc_b_clk),
    .rst_n           (adc_b_rst_n),
    .frame           (adc_b_frame),
    .data            (adc_b_data),
    .fifo_wr_en      (fifo_b_wr_en),
    .fifo_wr_data    (fifo_b_wr_data),
    .fifo_full       (fifo_b_full),
    .error_count_gray(error_count_b)
  );

  yasp_async_fifo #(
    .WIDTH(ADC_ENTRY)
  ) u_fifo_b (
    .wr_clk  (adc_b_clk),
    .wr_rst_n(adc_b_rst_n),
    .wr_en   (fifo_b_wr_en),
    .wr_data (fifo_b_wr_data),
    .wr_full (fifo_b_full),
    .rd_clk  (core_clk),
    .rd_rst_n(core_rst_n),
    .rd_clear(link_reset_b),
    .rd_en   (fifo_b_pop),
    .rd_valid(fifo_b_valid),
    .rd_data (fifo_b_rd_data)
  );

  yasp_error_sync u_error_sync_b (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .clear      (link_reset_b),
    .count_gray (error_count_b),
    .error_pulse(error_b)
  );

  // position link
  logic                 fifo_pos_wr_en;
  logic [POS_ENTRY-1:0] fifo_pos_wr_data;
  logic                 fifo_pos_full;
  logic                 fifo_pos_valid;
  logic [POS_ENTRY-1:0] fifo_pos_rd_data;
  logic                 fifo_pos_pop;
  logic [3:0]           error_count_pos;
  logic                 error_pos;

  yasp_pos_rx u_pos_rx (
    .clk             (pos_link_clk),
    .rst_n           (pos_rst_n),
    .frame           (pos_frame),
    .data            (pos_data),
    .fifo_wr_en      (fifo_pos_wr_en),
    .fifo_wr_data    (fifo_pos_wr_data),
    .fifo_full       (fifo_pos_full),
    .error_count_gray(error_count_pos)
  );

  yasp_async_fifo #(
    .WIDTH(POS_ENTRY)
  ) u_fifo_pos (
    .wr_clk  (pos_link_clk),
    .wr_rst_n(pos_rst_n),
    .wr_en   (fifo_pos_wr_en),
    .wr_data (fifo_pos_wr_data),
    .wr_full (fifo_pos_full),
    .rd_clk  (core_clk),
    .rd_rst_n(core_rst_n),
    .rd_clear(link_reset_pos),
    .rd_en   (fifo_pos_pop),
    .rd_valid(fifo_pos_valid),
    .rd_data (fifo_pos_rd_data)
  );

  yasp_error_sync u_error_sync_pos (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .clear      (link_reset_pos),
    .count_gray (error_count_pos),
    .error_pulse(error_pos)
  );

  // resampler
  logic        point_valid;
  logic        point_drop;
  logic [63:0] point_ord1;
  logic [63:0] point_ord3;
  logic [31:0] point_pos;
  logic        point_saturated;

  yasp_resampler u_resampler (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .link_reset_a   (link_reset_a),
    .link_reset_b   (link_reset_b),
    .adc_a_valid    (fifo_a_valid),
    .adc_a_data     (fifo_a_rd_data),
    .adc_a_pop      (fifo_a_pop),
    .adc_b_valid    (fifo_b_valid),
    .adc_b_data     (fifo_b_rd_data),
    .adc_b_pop      (fifo_b_pop),
    .pos_valid      (fifo_pos_valid),
    .pos_data       (fifo_pos_rd_data),
    .pos_pop        (fifo_pos_pop),
    .point_valid    (point_valid),
    .point_drop     (point_drop),
    .point_ord1     (point_ord1),
    .point_ord3     (point_ord3),
    .point_pos      (point_pos),
    .point_saturated(point_saturated)
  );

  // register file controls
  logic        scan_start;
  logic        scan_abort;
  logic        scan_run;
  logic [9:0]  scan_len;
  logic [2:0]  cfg_passes;
  logic [2:0]  cfg_ref_ch;
  logic [15:0] cfg_amp_min;
  logic [31:0] cfg_period;
  logic        cfg_corr_en;
  logic        rb_request;
  logic        rb_set;
  logic [8:0]  rb_addr;
  logic        rb_read;
  logic        rb_granted;
  logic        rb_load;
  logic [63:0] rb_ord1;
  logic [63:0] rb_ord3;
  logic [31:0] rb_pos;
  logic [3:0]  set_state;
  logic        scan_running;
  logic        scan_lost;
  logic        last_fit_set;

  // fit engine handshake and reads
  logic        fit_req;
  logic        fit_set;
  logic [9:0]  fit_points;
  logic [9:0]  fit_dropped;
  logic [9:0]  fit_saturated;
  logic [2:0]  fit_passes;
  logic [2:0]  fit_ref_ch;
  logic [15:0] fit_amp_min;
  logic [31:0] fit_period;
  logic        fit_ack;
  logic        fit_done;
  logic        fit_busy;
  logic        pos_rd_en;
  logic [8:0]  pos_rd_addr;
  logic [31:0] pos_rd_data;
  logic        smp_rd_en;
  logic [8:0]  smp_rd_addr;
  logic [63:0] ord1_rd_data;
  logic [63:0] ord3_rd_data;

  yasp_scan_buffer u_scan_buffer (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_start     (scan_start),
    .scan_abort     (scan_abort),
    .scan_run       (scan_run),
    .scan_len       (scan_len),
    .cfg_passes     (cfg_passes),
    .cfg_ref_ch     (cfg_ref_ch),
    .cfg_amp_min    (cfg_amp_min),
    .cfg_period     (cfg_period),
    .point_valid    (point_valid),
    .point_drop     (point_drop),
    .point_ord1     (point_ord1),
    .point_ord3     (point_ord3),
    .point_pos      (point_pos),
    .point_saturated(point_saturated),
    .fit_req        (fit_req),
    .fit_set        (fit_set),
    .fit_points     (fit_points),
    .fit_dropped    (fit_dropped),
    .fit_saturated  (fit_saturated),
    .fit_passes     (fit_passes),
    .fit_ref_ch     (fit_ref_ch),
    .fit_amp_min    (fit_amp_min),
    .fit_period     (fit_period),
    .fit_ack        (fit_ack),
    .fit_done       (fit_done),
    .pos_rd_en      (pos_rd_en),
    .pos_rd_addr    (pos_rd_addr),
    .pos_rd_data    (pos_rd_data),
    .smp_rd_en      (smp_rd_en),
    .smp_rd_addr    (smp_rd_addr),
    .ord1_rd_data   (ord1_rd_data),
    .ord3_rd_data   (ord3_rd_data),
    .rb_request     (rb_request),
    .rb_set         (rb_set),
    .rb_addr        (rb_addr),
    .rb_read        (rb_read),
    .rb_granted     (rb_granted),
    .rb_load        (rb_load),
    .rb_ord1        (rb_ord1),
    .rb_ord3        (rb_ord3),
    .rb_pos         (rb_pos),
    .set_state      (set_state),
    .scan_running   (scan_running),
    .scan_lost      (scan_lost),
    .last_fit_set   (last_fit_set)
  );

  // fit engine results
  logic         res_commit;
  logic [15:0]  res_info;
  logic [9:0]   res_points;
  logic [9:0]   res_dropped;
  logic [9:0]   res_saturated;
  logic [31:0]  res_period;
  logic [31:0]  res_ref;
  logic [127:0] res_amp;
  logic [127:0] res_phase;
  logic [255:0] res_pos;
  logic [63:0]  res_asym;

  yasp_fit #(
    .FIT_LANES(FIT_LANES)
  ) u_fit (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .fit_req      (fit_req),
    .fit_set      (fit_set),
    .fit_points   (fit_points),
    .fit_dropped  (fit_dropped),
    .fit_saturated(fit_saturated),
    .fit_ack      (fit_ack),
    .fit_done     (fit_done),
    .fit_busy     (fit_busy),
    .pos_rd_en    (pos_rd_en),
    .pos_rd_addr  (pos_rd_addr),
    .pos_rd_data  (pos_rd_data),
    .smp_rd_en    (smp_rd_en),
    .smp_rd_addr  (smp_rd_addr),
    .ord1_rd_data (ord1_rd_data),
    .ord3_rd_data (ord3_rd_data),
    .cfg_passes   (fit_passes),
    .cfg_ref_ch   (fit_ref_ch),
    .cfg_amp_min  (fit_amp_min),
    .cfg_period   (fit_period),
    .cfg_corr_en  (cfg_corr_en),
    .res_commit   (res_commit),
    .res_info     (res_info),
    .res_points   (res_points),
    .res_dropped  (res_dropped),
    .res_saturated(res_saturated),
    .res_period   (res_period),
    .res_ref      (res_ref),
    .res_amp      (res_amp),
    .res_phase    (res_phase),
    .res_pos      (res_pos),
    .res_asym     (res_asym)
  );

  // SPI slave and registers
  logic        reg_wr_en;
  logic [7:0]  reg_wr_addr;
  logic [15:0] reg_wr_data;
  logic [7:0]  reg_rd_addr;
  logic [15:0] reg_rd_data;

  yasp_spi_slave u_spi (
    .spi_clk    (spi_clk),
    .core_clk   (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .reg_wr_en  (reg_wr_en),
    .reg_wr_addr(reg_wr_addr),
    .reg_wr_data(reg_wr_data),
    .reg_rd_addr(reg_rd_addr),
    .reg_rd_data(reg_rd_data)
  );

  yasp_regs #(
    .FIT_LANES(FIT_LANES)
  ) u_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .wr_en         (reg_wr_en),
    .wr_addr       (reg_wr_addr),
    .wr_data       (reg_wr_data),
    .rd_addr       (reg_rd_addr),
    .rd_data       (reg_rd_data),
    .irq           (irq),
    .scan_start    (scan_start),
    .scan_abort    (scan_abort),
    .scan_run      (scan_run),
    .scan_len      (scan_len),
    .cfg_passes    (cfg_passes),
    .cfg_ref_ch    (cfg_ref_ch),
    .cfg_amp_min   (cfg_amp_min),
    .cfg_period    (cfg_period),
    .cfg_corr_en   (cfg_corr_en),
    .link_reset_a  (link_reset_a),
    .link_reset_b  (link_reset_b),
    .link_reset_pos(link_reset_pos),
    .error_a       (error_a),
    .error_b       (error_b),
    .error_pos     (error_pos),
    .scan_lost     (scan_lost),
    .set_state     (set_state),
    .scan_running  (scan_running),
    .fit_busy      (fit_busy),
    .last_fit_set  (last_fit_set),
    .rb_request    (rb_request),
    .rb_set        (rb_set),
    .rb_addr       (rb_addr),
    .rb_read       (rb_read),
    .rb_granted    (rb_granted),
    .rb_load       (rb_load),
    .rb_ord1       (rb_ord1),
    .rb_ord3       (rb_ord3),
    .rb_pos        (rb_pos),
    .res_commit    (res_commit),
    .res_info      (res_info),
    .res_points    (res_points),
    .res_dropped   (res_dropped),
    .res_saturated (res_saturated),
    .res_period    (res_period),
    .res_ref       (res_ref),
    .res_amp       (res_amp),
    .res_phase     (res_phase),
    .res_pos       (res_pos),
    .res_asym      (res_asym)
  );

endmodule
