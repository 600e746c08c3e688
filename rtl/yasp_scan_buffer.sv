// Two sets of scan memory, each a first-order, a third-order and a position
// SRAM. A set is free, filling, full, fitting or in read-back; a scan takes
// a free set at its first position frame and hands it to the fit engine
// after exactly N frames, and a scan that finds no free set is counted but
// not stored. Each set's macros are driven by whichever owner holds the set.
module yasp_scan_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_start,
  input  logic        scan_abort,
  input  logic        scan_run,
  input  logic [9:0]  scan_len,
  input  logic [2:0]  cfg_passes,
  input  logic [2:0]  cfg_ref_ch,
  input  logic [15:0] cfg_amp_min,
  input  logic [31:0] cfg_period,
  input  logic        point_valid,
  input  logic        point_drop,
  input  logic [63:0] point_ord1,
  input  logic [63:0] point_ord3,
  input  logic [31:0] point_pos,
  input  logic        point_saturated,
  output logic        fit_req,
  output logic        fit_set,
  output logic [9:0]  fit_points,
  output logic [9:0]  fit_dropped,
  output logic [9:0]  fit_saturated,
  output logic [2:0]  fit_passes,
  output logic [2:0]  fit_ref_ch,
  output logic [15:0] fit_amp_min,
  output logic [31:0] fit_period,
  input  logic        fit_ack,
  input  logic        fit_done,
  input  logic        pos_rd_en,
  input  logic [8:0]  pos_rd_addr,
  output logic [31:0] pos_rd_data,
  input  logic        smp_rd_en,
  input  logic [8:0]  smp_rd_addr,
  output logic [63:0] ord1_rd_data,
  output logic [63:0] ord3_rd_data,
  input  logic        rb_request,
  input  logic        rb_set,
  input  logic [8:0]  rb_addr,
  input  logic        rb_read,
  output logic        rb_granted,
  output logic        rb_load,
  output logic [63:0] rb_ord1,
  output logic [63:0] rb_ord3,
  output logic [31:0] rb_pos,
  output logic [3:0]  set_state,
  output logic        scan_running,
  output logic        scan_lost,
  output logic        last_fit_set
);

  typedef enum logic [2:0] {
    SET_FREE,
    SET_FILLING,
    SET_FULL,
    SET_FITTING,
    SET_READBACK
  } set_state_t;

  set_state_t state_q [2];

  // scan in progress; the counts rest at zero between scans
  logic       scan_running_q;
  logic       start_pending_q;
  logic       scan_lost_q;
  logic       scan_set_q;
  logic       last_set_q;
  logic [9:0] frames_left_q;
  logic [9:0] fill_count_q;
  logic [9:0] drop_count_q;
  logic [9:0] saturated_count_q;
  logic       lost_pulse_q;

  // what a frame does this cycle
  logic       frame_event;
  logic       frame_taken;
  logic       scan_begin;
  logic       preferred_free;
  logic       previous_free;
  logic       begin_set;
  logic       begin_lost;
  logic       current_set;
  logic       current_lost;
  logic [9:0] fill_next;
  logic [9:0] drops_next;
  logic [9:0] saturated_next;
  logic       scan_end;
  logic       store_point;
  logic       fill_take [2];

  assign frame_event = point_valid | point_drop;
  assign frame_taken = frame_event & (scan_running_q | start_pending_q) & ~scan_abort;
  assign scan_begin = frame_taken & ~scan_running_q;

  // set choice: the other set first, then the same one again
  assign preferred_free = (state_q[~last_set_q] == SET_FREE);
  assign previous_free = (state_q[last_set_q] == SET_FREE);
  assign begin_set = preferred_free ? ~last_set_q : last_set_q;
  assign begin_lost = ~preferred_free & ~previous_free;

  assign current_set = scan_running_q ? scan_set_q : begin_set;
  assign current_lost = scan_running_q ? scan_lost_q : begin_lost;

  assign store_point = frame_taken & point_valid & ~current_lost;
  assign fill_next = fill_count_q + {9'd0, store_point};
  assign drops_next = drop_count_q + {9'd0, point_drop};
  assign saturated_next = saturated_count_q + {9'd0, store_point & point_saturated};
  assign scan_end = frame_taken & (frames_left_q == 10'd0);

  assign fill_take[0] = scan_begin & ~begin_lost & (begin_set == 1'b0);
  assign fill_take[1] = scan_begin & ~begin_lost & (begin_set == 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_running_q <= 1'b0;
      start_pending_q <= 1'b0;
      scan_lost_q <= 1'b0;
      scan_set_q <= 1'b0;
      last_set_q <= 1'b1;
      frames_left_q <= 10'd0;
      fill_count_q <= 10'd0;
      drop_count_q <= 10'd0;
      saturated_count_q <= 10'd0;
      lost_pulse_q <= 1'b0;
    end else begin
      lost_pulse_q <= scan_begin & begin_lost;
      if (scan_abort || scan_end) begin
        fill_count_q <= 10'd0;
        drop_count_q <= 10'd0;
        saturated_count_q <= 10'd0;
      end else if (frame_taken) begin
        fill_count_q <= fill_next;
        drop_count_q <= drops_next;
        saturated_count_q <= saturated_next;
      end
      // the length is taken from the register until the first frame
      if (frame_taken && !scan_end) begin
        frames_left_q <= frames_left_q - 10'd1;
      end else if (!scan_running_q || scan_abort || scan_end) begin
        frames_left_q <= scan_len - 10'd1;
      end
      if (scan_abort) begin
        scan_running_q <= 1'b0;
        start_pending_q <= 1'b0;
      end else if (frame_taken) begin
        scan_running_q <= ~scan_end;
        start_pending_q <= scan_end & scan_run;
        scan_set_q <= current_set;
        scan_lost_q <= current_lost;
        if (scan_begin && !begin_lost) begin
          last_set_q <= begin_set;
        end
      end else if (scan_start && !scan_running_q) begin
        start_pending_q <= 1'b1;
      end
    end
  end

  assign scan_running = scan_running_q;
  assign scan_lost = lost_pulse_q;

  // The point is written one cycle after its frame is taken, from the
  // resampler's held outputs, so the macro pins see registered controls.
  logic       write_q;
  logic       write_set_q;
  logic [8:0] write_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      write_set_q <= 1'b0;
      write_addr_q <= 9'd0;
    end else begin
      write_q <= store_point;
      write_set_q <= current_set;
      write_addr_q <= fill_count_q[8:0];
    end
  end

  // per-set scan results and configuration, handed to the fit engine
  logic [9:0]  set_points_q [2];
  logic [9:0]  set_dropped_q [2];
  logic [9:0]  set_saturated_q [2];
  logic [2:0]  set_passes_q [2];
  logic [2:0]  set_ref_ch_q [2];
  logic [15:0] set_amp_min_q [2];
  logic [31:0] set_period_q [2];

  for (genvar s = 0; s < 2; s++) begin : g_set_info
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        set_points_q[s] <= 10'd0;
        set_dropped_q[s] <= 10'd0;
        set_saturated_q[s] <= 10'd0;
        set_passes_q[s] <= 3'd0;
        set_ref_ch_q[s] <= 3'd0;
        set_amp_min_q[s] <= 16'd0;
        set_period_q[s] <= 32'd0;
      end else begin
        if (fill_take[s]) begin
          set_passes_q[s] <= cfg_passes;
          set_ref_ch_q[s] <= cfg_ref_ch;
          set_amp_min_q[s] <= cfg_amp_min;
          set_period_q[s] <= cfg_period;
        end
        if (scan_end && !current_lost && current_set == s) begin
          set_points_q[s] <= fill_next;
          set_dropped_q[s] <= drops_next;
          set_saturated_q[s] <= saturated_next;
        end
      end
    end
  end

  // fit request: the older of two full sets goes first
  logic older_full_q;
  logic fitting_set_q;
  logic last_fit_set_q;
  logic both_full;
  logic request_set;

  assign both_full = (state_q[0] == SET_FULL) & (state_q[1] == SET_FULL);
  assign request_set = both_full ? older_full_q : (state_q[1] == SET_FULL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_full_q <= 1'b0;
      fitting_set_q <= 1'b0;
      last_fit_set_q <= 1'b0;
    end else begin
      if (scan_end && !current_lost && state_q[~current_set] != SET_FULL) begin
        older_full_q <= current_set;
      end
      if (fit_ack) begin
        fitting_set_q <= request_set;
      end
      if (fit_done) begin
        last_fit_set_q <= fitting_set_q;
      end
    end
  end

  assign fit_req = (state_q[request_set] == SET_FULL);
  assign fit_set = request_set;
  assign fit_points = set_points_q[request_set];
  assign fit_dropped = set_dropped_q[request_set];
  assign fit_saturated = set_saturated_q[request_set];
  assign fit_passes = set_passes_q[request_set];
  assign fit_ref_ch = set_ref_ch_q[request_set];
  assign fit_amp_min = set_amp_min_q[request_set];
  assign fit_period = set_period_q[request_set];
  assign last_fit_set = last_fit_set_q;

  // read-back: a pending read goes out once the set is granted
  logic rb_pending_q;
  logic rb_issue;
  logic rb_issue_q;
  logic rb_data_q;
  logic rb_read_set_q;

  assign rb_granted = rb_request & (state_q[rb_set] == SET_READBACK);
  assign rb_issue = rb_pending_q & rb_granted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_pending_q <= 1'b0;
      rb_issue_q <= 1'b0;
      rb_data_q <= 1'b0;
      rb_read_set_q <= 1'b0;
    end else begin
      if (rb_read) begin
        rb_pending_q <= 1'b1;
      end else if (rb_issue || !rb_request) begin
        rb_pending_q <= 1'b0;
      end
      rb_issue_q <= rb_issue;
      rb_data_q <= rb_issue_q;
      if (rb_issue) begin
        rb_read_set_q <= rb_set;
      end
    end
  end

  // set owners
  for (genvar s = 0; s < 2; s++) begin : g_state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q[s] <= SET_FREE;
      end else begin
        case (state_q[s])
          SET_FREE: begin
            if (fill_take[s]) begin
              state_q[s] <= scan_end ? SET_FULL : SET_FILLING;
            end else if (rb_request && rb_set == s) begin
              state_q[s] <= SET_READBACK;
            end
          end
          SET_FILLING: begin
            if (scan_abort) begin
              state_q[s] <= SET_FREE;
            end else if (scan_end) begin
              state_q[s] <= SET_FULL;
            end
          end
          SET_FULL: begin
            if (fit_ack && request_set == s) begin
              state_q[s] <= SET_FITTING;
            end
          end
          SET_FITTING: begin
            if (fit_done) begin
              state_q[s] <= SET_FREE;
            end
          end
          SET_READBACK: begin
            if (!rb_request || rb_set != s) begin
              state_q[s] <= SET_FREE;
            end
          end
          default: state_q[s] <= SET_FREE;
        endcase
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      case (state_q[s])
        SET_FREE: set_state[2*s +: 2] = 2'd0;
        SET_FILLING: set_state[2*s +: 2] = 2'd1;
        SET_READBACK: set_state[2*s +: 2] = 2'd3;
        default: set_state[2*s +: 2] = 2'd2;
      endcase
    end
  end

  // macros and their owners
  logic [63:0] ord1_rdata [2];
  logic [63:0] ord3_rdata [2];
  logic [31:0] pos_rdata [2];

  logic       write_here [2];
  logic       fit_here [2];
  logic       rb_here [2];
  logic       smp_rd [2];
  logic       pos_rd [2];
  logic [8:0] smp_addr [2];
  logic [8:0] pos_addr [2];

  // The fit engine may read in the cycle of its ack, before the set shows as
  // fitting. A write never meets a read of its set; it is kept first all the
  // same.
  for (genvar s = 0; s < 2; s++) begin : g_macro_ports
    assign write_here[s] = write_q & (write_set_q == s);
    assign fit_here[s] = (state_q[s] == SET_FITTING) | (fit_ack & (request_set == s));
    assign rb_here[s] = rb_issue & (rb_set == s);
    assign smp_rd[s] = ~write_here[s] & ((fit_here[s] & smp_rd_en) | rb_here[s]);
    assign pos_rd[s] = ~write_here[s] & ((fit_here[s] & pos_rd_en) | rb_here[s]);
    assign smp_addr[s] = write_here[s] ? write_addr_q : (fit_here[s] ? smp_rd_addr : rb_addr);
    assign pos_addr[s] = write_here[s] ? write_addr_q : (fit_here[s] ? pos_rd_addr : rb_addr);
  end

  yasp_sram_512x64 u_set0_ord1 (
    .clk  (clk),
    .rd_en(smp_rd[0]),
    .wr_en(write_here[0]),
    .addr (smp_addr[0]),
    .wdata(point_ord1),
    .rdata(ord1_rdata[0])
  );

  yasp_sram_512x64 u_set1_ord1 (
    .clk  (clk),
    .rd_en(smp_rd[1]),
    .wr_en(write_here[1]),
    .addr (smp_addr[1]),
    .wdata(point_ord1),
    .rdata(ord1_rdata[1])
  );

  yasp_sram_512x64 u_set0_ord3 (
    .clk  (clk),
    .rd_en(smp_rd[0]),
    .wr_en(write_here[0]),
    .addr (smp_addr[0]),
    .wdata(point_ord3),
    .rdata(ord3_rdata[0])
  );

  yasp_sram_512x64 u_set1_ord3 (
    .clk  (clk),
    .rd_en(smp_rd[1]),
    .wr_en(write_here[1]),
    .addr (smp_addr[1]),
    .wdata(point_ord3),
    .rdata(ord3_rdata[1])
  );

  yasp_sram_512x32 u_set0_pos (
    .clk  (clk),
    .rd_en(pos_rd[0]),
    .wr_en(write_here[0]),
    .addr (pos_addr[0]),
    .wdata(point_pos),
    .rdata(pos_rdata[0])
  );

  yasp_sram_512x32 u_set1_pos (
    .clk  (clk),
    .rd_en(pos_rd[1]),
    .wr_en(write_here[1]),
    .addr (pos_addr[1]),
    .wdata(point_pos),
    .rdata(pos_rdata[1])
  );

  // read data to the fit engine and to the read-back registers
  assign ord1_rd_data = ord1_rdata[fitting_set_q];
  assign ord3_rd_data = ord3_rdata[fitting_set_q];
  assign pos_rd_data = pos_rdata[fitting_set_q];

  assign rb_load = rb_data_q;
  assign rb_ord1 = ord1_rdata[rb_read_set_q];
  assign rb_ord3 = ord3_rdata[rb_read_set_q];
  assign rb_pos = pos_rdata[rb_read_set_q];

endmodule
