// Register file: configuration, control, status, counters, read-back words
// and the result bank. Writes and reads come from the SPI slave in the core
// clock domain; reads have no side effects. The result bank is copied in one
// cycle on res_commit unless the lock is set.
module yasp_regs #(
  parameter int FIT_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [15:0]  wr_data,
  input  logic [7:0]   rd_addr,
  output logic [15:0]  rd_data,
  output logic         irq,
  output logic         scan_start,
  output logic         scan_abort,
  output logic         scan_run,
  output logic [9:0]   scan_len,
  output logic [2:0]   cfg_passes,
  output logic [2:0]   cfg_ref_ch,
  output logic [15:0]  cfg_amp_min,
  output logic [31:0]  cfg_period,
  output logic         cfg_corr_en,
  output logic         link_reset_a,
  output logic         link_reset_b,
  output logic         link_reset_pos,
  input  logic         error_a,
  input  logic         error_b,
  input  logic         error_pos,
  input  logic         scan_lost,
  input  logic [3:0]   set_state,
  input  logic         scan_running,
  input  logic         fit_busy,
  input  logic         last_fit_set,
  output logic         rb_request,
  output logic         rb_set,
  output logic [8:0]   rb_addr,
  output logic         rb_read,
  input  logic         rb_granted,
  input  logic         rb_load,
  input  logic [63:0]  rb_ord1,
  input  logic [63:0]  rb_ord3,
  input  logic [31:0]  rb_pos,
  input  logic         res_commit,
  input  logic [15:0]  res_info,
  input  logic [9:0]   res_points,
  input  logic [9:0]   res_dropped,
  input  logic [9:0]   res_saturated,
  input  logic [31:0]  res_period,
  input  logic [31:0]  res_ref,
  input  logic [127:0] res_amp,
  input  logic [127:0] res_phase,
  input  logic [255:0] res_pos,
  input  logic [63:0]  res_asym
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_SCAN_LEN = 8'h02;
  localparam logic [7:0] ADDR_PASSES = 8'h03;
  localparam logic [7:0] ADDR_REF_CH = 8'h04;
  localparam logic [7:0] ADDR_AMP_MIN = 8'h05;
  localparam logic [7:0] ADDR_PERIOD_LO = 8'h06;
  localparam logic [7:0] ADDR_PERIOD_HI = 8'h07;
  localparam logic [7:0] ADDR_IRQ_EN = 8'h08;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h09;
  localparam logic [7:0] ADDR_STATUS = 8'h0A;
  localparam logic [7:0] ADDR_RES_STATUS = 8'h0B;
  localparam logic [7:0] ADDR_LOST_SCANS = 8'h0C;
  localparam logic [7:0] ADDR_LINK_ERR_A = 8'h0D;
  localparam logic [7:0] ADDR_LINK_ERR_B = 8'h0E;
  localparam logic [7:0] ADDR_LINK_ERR_POS = 8'h0F;
  localparam logic [7:0] ADDR_RB_CTRL = 8'h10;
  localparam logic [7:0] ADDR_RB_FIRST = 8'h11;
  localparam logic [7:0] ADDR_RB_LAST = 8'h1A;
  localparam logic [7:0] ADDR_RES_INFO = 8'h20;
  localparam logic [7:0] ADDR_RES_POINTS = 8'h21;
  localparam logic [7:0] ADDR_RES_DROPPED = 8'h22;
  localparam logic [7:0] ADDR_RES_SATURATED = 8'h23;
  localparam logic [7:0] ADDR_RES_PERIOD_LO = 8'h24;
  localparam logic [7:0] ADDR_RES_PERIOD_HI = 8'h25;
  localparam logic [7:0] ADDR_RES_REF_LO = 8'h26;
  localparam logic [7:0] ADDR_RES_REF_HI = 8'h27;
  localparam logic [7:0] ADDR_RES_CHANNEL_FIRST = 8'h30;
  localparam logic [7:0] ADDR_RES_CHANNEL_LAST = 8'h4F;
  localparam logic [7:0] ADDR_RES_ASYM_FIRST = 8'h50;
  localparam logic [7:0] ADDR_RES_ASYM_LAST = 8'h53;

  localparam logic [15:0] CHIP_ID = {8'hA5, 4'h1, 4'(FIT_LANES)};
  localparam logic [31:0] PERIOD_MIN = 32'h0002_0000;

  // write strobes
  logic write_ctrl;
  logic write_irq_status;
  logic write_res_status;
  logic write_rb_ctrl;

  assign write_ctrl = wr_en & (wr_addr == ADDR_CTRL);
  assign write_irq_status = wr_en & (wr_addr == ADDR_IRQ_STATUS);
  assign write_res_status = wr_en & (wr_addr == ADDR_RES_STATUS);
  assign write_rb_ctrl = wr_en & (wr_addr == ADDR_RB_CTRL);

  // control and configuration
  logic        run_q;
  logic        lock_q;
  logic        link_reset_a_q;
  logic        link_reset_b_q;
  logic        link_reset_pos_q;
  logic        corr_en_q;
  logic        start_q;
  logic        abort_q;
  logic [9:0]  scan_len_q;
  logic [2:0]  passes_q;
  logic [2:0]  ref_ch_q;
  logic [15:0] amp_min_q;
  logic [31:0] period_q;
  logic [3:0]  irq_en_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      lock_q <= 1'b0;
      link_reset_a_q <= 1'b0;
      link_reset_b_q <= 1'b0;
      link_reset_pos_q <= 1'b0;
      corr_en_q <= 1'b1;
      start_q <= 1'b0;
      abort_q <= 1'b0;
      scan_len_q <= 10'h200;
      passes_q <= 3'd4;
      ref_ch_q <= 3'd0;
      amp_min_q <= 16'h0040;
      period_q <= 32'h0004_1893;
      irq_en_q <= 4'd0;
    end else begin
      start_q <= write_ctrl & (wr_data[1] | wr_data[0]) & ~wr_data[2];
      abort_q <= write_ctrl & wr_data[2];
      if (write_ctrl) begin
        run_q <= wr_data[0] & ~wr_data[2];
        lock_q <= wr_data[3];
        link_reset_a_q <= wr_data[4];
        link_reset_b_q <= wr_data[5];
        link_reset_pos_q <= wr_data[6];
        corr_en_q <= wr_data[7];
      end
      if (wr_en) begin
        case (wr_addr)
          ADDR_SCAN_LEN: scan_len_q <= wr_data[9:0];
          ADDR_PASSES: passes_q <= wr_data[2:0];
          ADDR_REF_CH: ref_ch_q <= wr_data[2:0];
          ADDR_AMP_MIN: amp_min_q <= wr_data;
          ADDR_PERIOD_LO: period_q[15:0] <= wr_data;
          ADDR_PERIOD_HI: period_q[31:16] <= wr_data;
          ADDR_IRQ_EN: irq_en_q <= wr_data[3:0];
          default: ;
        endcase
      end
    end
  end

  assign scan_start = start_q;
  assign scan_abort = abort_q;
  assign scan_run = run_q;
  assign link_reset_a = link_reset_a_q;
  assign link_reset_b = link_reset_b_q;
  assign link_reset_pos = link_reset_pos_q;
  assign cfg_corr_en = corr_en_q;
  assign cfg_ref_ch = ref_ch_q;
  assign cfg_amp_min = amp_min_q;

  // decoded configuration
  always_comb begin
    if (scan_len_q == 10'd0 || scan_len_q > 10'd512) begin
      scan_len = 10'd512;
    end else begin
      scan_len = scan_len_q;
    end
    if (passes_q == 3'd0) begin
      cfg_passes = 3'd1;
    end else if (passes_q > 3'd4) begin
      cfg_passes = 3'd4;
    end else begin
      cfg_passes = passes_q;
    end
    if (period_q < PERIOD_MIN) begin
      cfg_period = PERIOD_MIN;
    end else begin
      cfg_period = period_q;
    end
  end

  // A write that sets the lock already holds back a fit that completes in
  // the same cycle.
  logic lock_now;
  logic bank_store;
  logic bank_lost;

  assign lock_now = write_ctrl ? wr_data[3] : lock_q;
  assign bank_store = res_commit & ~lock_now;
  assign bank_lost = res_commit & lock_now;

  // interrupt and result status, hardware set wins over the clear
  logic [3:0] irq_status_q;
  logic [3:0] irq_set;
  logic [3:0] irq_clear;
  logic [2:0] res_status_q;
  logic [2:0] res_set;
  logic [2:0] res_clear;
  logic       irq_q;

  assign irq_set = {bank_lost, error_a | error_b | error_pos, scan_lost, res_commit};
  assign irq_clear = write_irq_status ? wr_data[3:0] : 4'd0;
  assign res_set = {bank_lost, bank_store & res_status_q[0], bank_store};
  assign res_clear = write_res_status ? wr_data[2:0] : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= 4'd0;
      res_status_q <= 3'd0;
      irq_q <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      res_status_q <= (res_status_q & ~res_clear) | res_set;
      irq_q <= |(irq_status_q & irq_en_q);
    end
  end

  assign irq = irq_q;

  // saturating event counters, cleared by any write; an event in the
  // clearing cycle leaves the count at one
  logic [15:0] lost_scans_q;
  logic [15:0] link_err_a_q;
  logic [15:0] link_err_b_q;
  logic [15:0] link_err_pos_q;

  yasp_regs_counter u_lost_scans (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (wr_en & (wr_addr == ADDR_LOST_SCANS)),
    .event_pulse(scan_lost),
    .count      (lost_scans_q)
  );

  yasp_regs_counter u_link_err_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (wr_en & (wr_addr == ADDR_LINK_ERR_A)),
    .event_pulse(error_a),
    .count      (link_err_a_q)
  );

  yasp_regs_counter u_link_err_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (wr_en & (wr_addr == ADDR_LINK_ERR_B)),
    .event_pulse(error_b),
    .count      (link_err_b_q)
  );

  yasp_regs_counter u_link_err_pos (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (wr_en & (wr_addr == ADDR_LINK_ERR_POS)),
    .event_pulse(error_pos),
    .count      (link_err_pos_q)
  );

  // read-back control
  logic       rb_request_q;
  logic       rb_set_q;
  logic [8:0] rb_addr_q;
  logic       rb_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_request_q <= 1'b0;
      rb_set_q <= 1'b0;
      rb_addr_q <= 9'd0;
      rb_read_q <= 1'b0;
    end else begin
      rb_read_q <= write_rb_ctrl & wr_data[15];
      if (write_rb_ctrl) begin
        rb_request_q <= wr_data[15];
        rb_set_q <= wr_data[12];
        rb_addr_q <= wr_data[8:0];
      end
    end
  end

  assign rb_request = rb_request_q;
  assign rb_set = rb_set_q;
  assign rb_addr = rb_addr_q;
  assign rb_read = rb_read_q;

  // read-back words
  logic         rb_clk;
  logic [159:0] rb_words_q;

  yasp_clock_gate u_clock_gate_rb (
    .clk        (clk),
    .enable     (rb_load),
    .test_enable(test_mode),
    .gclk       (rb_clk)
  );

  always_ff @(posedge rb_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_words_q <= 160'd0;
    end else begin
      rb_words_q <= {rb_pos, rb_ord3, rb_ord1};
    end
  end

  // result bank
  logic         bank_clk;
  logic [15:0]  bank_info_q;
  logic [9:0]   bank_points_q;
  logic [9:0]   bank_dropped_q;
  logic [9:0]   bank_saturated_q;
  logic [31:0]  bank_period_q;
  logic [31:0]  bank_ref_q;
  logic [127:0] bank_amp_q;
  logic [127:0] bank_phase_q;
  logic [255:0] bank_pos_q;
  logic [63:0]  bank_asym_q;

  yasp_clock_gate u_clock_gate_bank (
    .clk        (clk),
    .enable     (bank_store),
    .test_enable(test_mode),
    .gclk       (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_info_q <= 16'd0;
      bank_points_q <= 10'd0;
      bank_dropped_q <= 10'd0;
      bank_saturated_q <= 10'd0;
      bank_period_q <= 32'd0;
      bank_ref_q <= 32'd0;
      bank_amp_q <= 128'd0;
      bank_phase_q <= 128'd0;
      bank_pos_q <= 256'd0;
      bank_asym_q <= 64'd0;
    end else begin
      bank_info_q <= res_info;
      bank_points_q <= res_points;
      bank_dropped_q <= res_dropped;
      bank_saturated_q <= res_saturated;
      bank_period_q <= res_period;
      bank_ref_q <= res_ref;
      bank_amp_q <= res_amp;
      bank_phase_q <= res_phase;
      bank_pos_q <= res_pos;
      bank_asym_q <= res_asym;
    end
  end

  // read multiplexer
  logic [15:0] ctrl_value;
  logic [15:0] status_value;
  logic [15:0] rb_ctrl_value;
  logic [2:0]  channel;

  assign ctrl_value = {8'd0, corr_en_q, link_reset_pos_q, link_reset_b_q, link_reset_a_q, lock_q, 2'b00, run_q};
  assign status_value = {5'd0, link_reset_pos_q, link_reset_b_q, link_reset_a_q, last_fit_set, rb_granted,
                         fit_busy, scan_running, set_state};
  assign rb_ctrl_value = {rb_request_q, 2'b00, rb_set_q, 3'b000, rb_addr_q};
  assign channel = {~rd_addr[4], rd_addr[3:2]};

  always_comb begin
    rd_data = 16'd0;
    case (rd_addr)
      ADDR_ID: rd_data = CHIP_ID;
      ADDR_CTRL: rd_data = ctrl_value;
      ADDR_SCAN_LEN: rd_data = {6'd0, scan_len_q};
      ADDR_PASSES: rd_data = {13'd0, passes_q};
      ADDR_REF_CH: rd_data = {13'd0, ref_ch_q};
      ADDR_AMP_MIN: rd_data = amp_min_q;
      ADDR_PERIOD_LO: rd_data = period_q[15:0];
      ADDR_PERIOD_HI: rd_data = period_q[31:16];
      ADDR_IRQ_EN: rd_data = {12'd0, irq_en_q};
      ADDR_IRQ_STATUS: rd_data = {12'd0, irq_status_q};
      ADDR_STATUS: rd_data = status_value;
      ADDR_RES_STATUS: rd_data = {13'd0, res_status_q};
      ADDR_LOST_SCANS: rd_data = lost_scans_q;
      ADDR_LINK_ERR_A: rd_data = link_err_a_q;
      ADDR_LINK_ERR_B: rd_data = link_err_b_q;
      ADDR_LINK_ERR_POS: rd_data = link_err_pos_q;
      ADDR_RB_CTRL: rd_data = rb_ctrl_value;
      ADDR_RES_INFO: rd_data = bank_info_q;
      ADDR_RES_POINTS: rd_data = {6'd0, bank_points_q};
      ADDR_RES_DROPPED: rd_data = {6'd0, bank_dropped_q};
      ADDR_RES_SATURATED: rd_data = {6'd0, bank_saturated_q};
      ADDR_RES_PERIOD_LO: rd_data = bank_period_q[15:0];
      ADDR_RES_PERIOD_HI: rd_data = bank_period_q[31:16];
      ADDR_RES_REF_LO: rd_data = bank_ref_q[15:0];
      ADDR_RES_REF_HI: rd_data = bank_ref_q[31:16];
      default: begin
        if (rd_addr >= ADDR_RB_FIRST && rd_addr <= ADDR_RB_LAST) begin
          rd_data = rb_words_q[16 * (rd_addr[3:0] - 4'h1) +: 16];
        end else if (rd_addr >= ADDR_RES_CHANNEL_FIRST && rd_addr <= ADDR_RES_CHANNEL_LAST) begin
          case (rd_addr[1:0])
            2'd0: rd_data = bank_amp_q[16 * channel +: 16];
            2'd1: rd_data = bank_phase_q[16 * channel +: 16];
            2'd2: rd_data = bank_pos_q[32 * channel +: 16];
            default: rd_data = bank_pos_q[32 * channel + 16 +: 16];
          endcase
        end else if (rd_addr >= ADDR_RES_ASYM_FIRST && rd_addr <= ADDR_RES_ASYM_LAST) begin
          rd_data = bank_asym_q[16 * rd_addr[1:0] +: 16];
        end
      end
    endcase
  end

endmodule
