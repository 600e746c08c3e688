// Pass control and point sequencing of the fit engine.
// A fit reads the reference position, then runs passes over the set's points
// at SLOTS cycles a point, with the position word read ahead of the sample
// words (5 cycles, or 10 with four slots) so that cosine and sine meet the
// samples in the lanes. Each point's tags (slot, first point, first of half 1,
// last point) run down a delay line, and every stage of the phase generator
// and lanes takes them at its own depth. Between passes the solver corrects
// the period, and after the last one it solves all channels, while the lanes
// rest with zero terms.
module yasp_fit_ctrl #(
  parameter int SLOTS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // set handshake and configuration
  input  logic        fit_req,
  input  logic [9:0]  fit_points,
  input  logic [9:0]  fit_dropped,
  input  logic [9:0]  fit_saturated,
  input  logic [2:0]  cfg_passes,
  input  logic [2:0]  cfg_ref_ch,
  input  logic [15:0] cfg_amp_min,
  input  logic [31:0] cfg_period,
  input  logic        cfg_corr_en,
  output logic        fit_ack,
  output logic        fit_done,
  output logic        fit_busy,

  // reads
  output logic        pos_rd_en,
  output logic [8:0]  pos_rd_addr,
  input  logic [31:0] pos_rd_data,
  output logic        smp_rd_en,
  output logic [8:0]  smp_rd_addr,

  // fit parameters
  output logic [9:0]  points,
  output logic [9:0]  points_dropped,
  output logic [9:0]  points_saturated,
  output logic [2:0]  reference_channel,
  output logic [15:0] amp_min,
  output logic [31:0] recip,
  output logic [31:0] reference,
  output logic [2:0]  passes_used,
  output logic [2:0]  pass_flags,

  // point tags
  output logic        span_first,
  output logic        span_last,
  output logic [1:0]  multiply_slot,
  output logic [1:0]  table_slot,
  output logic        hold_load,
  output logic        order_load,
  output logic [1:0]  basis_slot,
  output logic [1:0]  select_slot,
  output logic        sum_valid,
  output logic [1:0]  sum_slot,
  output logic        sum_first,
  output logic        sum_boundary,
  output logic        lane_rest,

  // solver
  output logic        start_reference,
  output logic        start_full,
  input  logic        reference_done,
  input  logic [2:0]  reference_flags,
  input  logic [31:0] recip_next,
  input  logic        res_commit
);

  // With four slots the phase generator takes five cycles more, and the
  // sample side of the line is delayed to match.
  localparam logic [1:0] LAST_SLOT = 2'(SLOTS - 1);
  localparam int         LAG       = (SLOTS == 4) ? 5 : 0;
  localparam int         DEPTH     = 9 + LAG;

  typedef enum logic [2:0] {
    IDLE,
    REFERENCE,
    PASS,
    DRAIN,
    SOLVE_REFERENCE,
    SOLVE_FULL
  } state_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] slot;
    logic       first;
    logic       boundary;
    logic       last;
  } tag_t;

  state_t     state;
  logic [2:0] passes;
  logic       correction_enable;
  logic [1:0] wait_count;
  logic       reference_read;
  logic [9:0] point;
  logic [1:0] slot;
  logic       issuing;
  logic [8:0] sample_address;
  logic       pass_end;
  logic       last_pass;
  tag_t       issue_tag;
  tag_t       tag [1:DEPTH];

  // tag of the point being issued; stage k of the line is k cycles later
  assign issue_tag.valid    = issuing;
  assign issue_tag.slot     = slot;
  assign issue_tag.first    = issuing && (point == 10'd0);
  assign issue_tag.boundary = issuing && (point == {1'b0, points[9:1]});
  assign issue_tag.last     = (point == points - 10'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= DEPTH; stage++) begin
        tag[stage] <= '0;
      end
    end else begin
      tag[1] <= issue_tag;
      for (int stage = 2; stage <= DEPTH; stage++) begin
        tag[stage] <= tag[stage-1];
      end
    end
  end

  assign span_first    = tag[3].valid && (tag[3].slot == 2'd0) && tag[3].first;
  assign span_last     = tag[3].valid && (tag[3].slot == 2'd0) && tag[3].last;
  assign multiply_slot = tag[3].slot;
  assign hold_load     = tag[6].valid && (tag[6].slot == 2'd0);
  assign select_slot   = tag[7+LAG].slot;
  assign basis_slot    = tag[8+LAG].slot;

  if (SLOTS == 4) begin : g_four_slots
    assign table_slot = tag[8].slot;
    assign order_load = tag[9].valid && (tag[9].slot == 2'd3);
  end else begin : g_two_slots
    assign table_slot = tag[5].slot;
    assign order_load = tag[6].valid && (tag[6].slot == 2'd1);
  end
  assign sum_valid     = tag[DEPTH].valid;
  assign sum_slot      = tag[DEPTH].slot;
  assign sum_first     = tag[DEPTH].first;
  assign sum_boundary  = tag[DEPTH].boundary;

  // reads: positions at issue, samples 5 + LAG cycles later
  assign pos_rd_en   = reference_read || (issuing && (slot == 2'd0));
  assign pos_rd_addr = point[8:0];
  assign smp_rd_en   = tag[5+LAG].valid && (tag[5+LAG].slot == 2'd0);
  assign smp_rd_addr = sample_address;

  assign pass_end  = tag[DEPTH].valid && tag[DEPTH].last && (tag[DEPTH].slot == LAST_SLOT);
  assign last_pass = (passes_used == passes) || !correction_enable;
  assign fit_busy  = (state != IDLE);
  assign lane_rest = (state == SOLVE_REFERENCE) || (state == SOLVE_FULL);

  // configuration, taken with the set
  logic take;
  logic recip_load;
  logic reference_load;
  logic take_clock;
  logic recip_clock;
  logic reference_clock;

  assign take           = (state == IDLE) && fit_req;
  assign recip_load     = (state == SOLVE_REFERENCE) && reference_done && (reference_flags == 3'd0);
  assign reference_load = (state == REFERENCE) && (wait_count == 2'd2);

  yasp_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gclk        (take_clock)
  );

  yasp_clock_gate u_recip_gate (
    .clk         (clk),
    .enable      (take || recip_load),
    .test_enable (test_mode),
    .gclk        (recip_clock)
  );

  yasp_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (take || reference_load),
    .test_enable (test_mode),
    .gclk        (reference_clock)
  );

  always_ff @(posedge take_clock or negedge rst_n) begin
    if (!rst_n) begin
      points            <= 10'd0;
      points_dropped    <= 10'd0;
      points_saturated  <= 10'd0;
      passes            <= 3'd1;
      reference_channel <= 3'd0;
      amp_min           <= 16'd0;
      correction_enable <= 1'b0;
    end else begin
      points            <= fit_points;
      points_dropped    <= fit_dropped;
      points_saturated  <= fit_saturated;
      passes            <= cfg_passes;
      reference_channel <= cfg_ref_ch;
      amp_min           <= cfg_amp_min;
      correction_enable <= cfg_corr_en;
    end
  end

  always_ff @(posedge recip_clock or negedge rst_n) begin
    if (!rst_n) begin
      recip <= 32'd0;
    end else begin
      recip <= take ? cfg_period : recip_next;
    end
  end

  always_ff @(posedge reference_clock or negedge rst_n) begin
    if (!rst_n) begin
      reference <= 32'd0;
    end else begin
      reference <= take ? 32'd0 : pos_rd_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      fit_ack           <= 1'b0;
      fit_done          <= 1'b0;
      start_reference   <= 1'b0;
      start_full        <= 1'b0;
      passes_used       <= 3'd0;
      pass_flags        <= 3'd0;
      wait_count        <= 2'd0;
      reference_read    <= 1'b0;
      point             <= 10'd0;
      slot              <= 2'd0;
      issuing           <= 1'b0;
      sample_address    <= 9'd0;
    end else begin
      fit_ack         <= 1'b0;
      fit_done        <= 1'b0;
      start_reference <= 1'b0;
      start_full      <= 1'b0;
      reference_read  <= 1'b0;

      if (smp_rd_en) begin
        sample_address <= sample_address + 9'd1;
      end

      case (state)
        IDLE: begin
          if (fit_req) begin
            fit_ack     <= 1'b1;
            pass_flags  <= 3'd0;
            if (fit_points == 10'd0) begin
              passes_used <= 3'd0;
              fit_done    <= 1'b1;
              start_full  <= 1'b1;
              state       <= SOLVE_FULL;
            end else begin
              passes_used    <= 3'd1;
              point          <= {1'b0, fit_points[9:1]};
              reference_read <= 1'b1;
              wait_count     <= 2'd0;
              state          <= REFERENCE;
            end
          end
        end

        REFERENCE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            point          <= 10'd0;
            slot           <= 2'd0;
            sample_address <= 9'd0;
            issuing        <= 1'b1;
            state          <= PASS;
          end
        end

        PASS: begin
          slot <= slot + 2'd1;
          if (slot == LAST_SLOT) begin
            slot  <= 2'd0;
            point <= point + 10'd1;
            if (point == points - 10'd1) begin
              issuing <= 1'b0;
              state   <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (pass_end) begin
            if (last_pass) begin
              fit_done   <= 1'b1;
              start_full <= 1'b1;
              state      <= SOLVE_FULL;
            end else begin
              start_reference <= 1'b1;
              state           <= SOLVE_REFERENCE;
            end
          end
        end

        SOLVE_REFERENCE: begin
          if (reference_done) begin
            if (reference_flags != 3'd0) begin
              pass_flags <= reference_flags;
              fit_done   <= 1'b1;
              start_full <= 1'b1;
              state      <= SOLVE_FULL;
            end else begin
              passes_used    <= passes_used + 3'd1;
              point          <= 10'd0;
              slot           <= 2'd0;
              sample_address <= 9'd0;
              issuing        <= 1'b1;
              state          <= PASS;
            end
          end
        end

        default: begin
          if (res_commit) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
