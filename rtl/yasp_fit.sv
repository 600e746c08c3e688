// Fit engine: pass control, phase generator, FIT_LANES lanes and the solver.
// Half the lanes take the first-order word and half the third-order word, each
// lane 8 / FIT_LANES colors at one color a cycle, so a point takes that many
// cycles. The solver reads the sums through one multiplexer, channel by channel.
module yasp_fit #(
  parameter int FIT_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         fit_req,
  input  logic         fit_set,
  input  logic [9:0]   fit_points,
  input  logic [9:0]   fit_dropped,
  input  logic [9:0]   fit_saturated,
  output logic         fit_ack,
  output logic         fit_done,
  output logic         fit_busy,

  output logic         pos_rd_en,
  output logic [8:0]   pos_rd_addr,
  input  logic [31:0]  pos_rd_data,
  output logic         smp_rd_en,
  output logic [8:0]   smp_rd_addr,
  input  logic [63:0]  ord1_rd_data,
  input  logic [63:0]  ord3_rd_data,

  input  logic [2:0]   cfg_passes,
  input  logic [2:0]   cfg_ref_ch,
  input  logic [15:0]  cfg_amp_min,
  input  logic [31:0]  cfg_period,
  input  logic         cfg_corr_en,

  output logic         res_commit,
  output logic [15:0]  res_info,
  output logic [9:0]   res_points,
  output logic [9:0]   res_dropped,
  output logic [9:0]   res_saturated,
  output logic [31:0]  res_period,
  output logic [31:0]  res_ref,
  output logic [127:0] res_amp,
  output logic [127:0] res_phase,
  output logic [255:0] res_pos,
  output logic [63:0]  res_asym
);

  localparam int SLOTS           = 8 / FIT_LANES;
  localparam int LANES_PER_ORDER = FIT_LANES / 2;

  // Only two and four lanes are built. Any other count instantiates a module
  // that does not exist, so that elaboration stops.
  if ((FIT_LANES != 2) && (FIT_LANES != 4)) begin : g_lane_count_check
    yasp_fit_lanes_must_be_2_or_4 u_lane_count_check ();
  end

  logic [9:0]   points;
  logic [9:0]   points_dropped;
  logic [9:0]   points_saturated;
  logic [2:0]   reference_channel;
  logic [15:0]  amp_min;
  logic [31:0]  recip;
  logic [31:0]  reference;
  logic [2:0]   passes_used;
  logic [2:0]   pass_flags;
  logic         span_first;
  logic         span_last;
  logic [1:0]   multiply_slot;
  logic [1:0]   table_slot;
  logic         hold_load;
  logic         order_load;
  logic [1:0]   basis_slot;
  logic [1:0]   select_slot;
  logic         sum_valid;
  logic [1:0]   sum_slot;
  logic         sum_first;
  logic         sum_boundary;
  logic         lane_rest;
  logic         rotate_basis;
  logic         start_reference;
  logic         start_full;
  logic         reference_done;
  logic [2:0]   reference_flags;
  logic [31:0]  recip_next;

  yasp_fit_ctrl #(
    .SLOTS (SLOTS)
  ) u_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .fit_req           (fit_req),
    .fit_points        (fit_points),
    .fit_dropped       (fit_dropped),
    .fit_saturated     (fit_saturated),
    .cfg_passes        (cfg_passes),
    .cfg_ref_ch        (cfg_ref_ch),
    .cfg_amp_min       (cfg_amp_min),
    .cfg_period        (cfg_period),
    .cfg_corr_en       (cfg_corr_en),
    .fit_ack           (fit_ack),
    .fit_done          (fit_done),
    .fit_busy          (fit_busy),
    .pos_rd_en         (pos_rd_en),
    .pos_rd_addr       (pos_rd_addr),
    .pos_rd_data       (pos_rd_data),
    .smp_rd_en         (smp_rd_en),
    .smp_rd_addr       (smp_rd_addr),
    .points            (points),
    .points_dropped    (points_dropped),
    .points_saturated  (points_saturated),
    .reference_channel (reference_channel),
    .amp_min           (amp_min),
    .recip             (recip),
    .reference         (reference),
    .passes_used       (passes_used),
    .pass_flags        (pass_flags),
    .span_first        (span_first),
    .span_last         (span_last),
    .multiply_slot     (multiply_slot),
    .table_slot        (table_slot),
    .hold_load         (hold_load),
    .order_load        (order_load),
    .basis_slot        (basis_slot),
    .select_slot       (select_slot),
    .sum_valid         (sum_valid),
    .sum_slot          (sum_slot),
    .sum_first         (sum_first),
    .sum_boundary      (sum_boundary),
    .lane_rest         (lane_rest),
    .start_reference   (start_reference),
    .start_full        (start_full),
    .reference_done    (reference_done),
    .reference_flags   (reference_flags),
    .recip_next        (recip_next),
    .res_commit        (res_commit)
  );

  logic [15:0]  cos_first;
  logic [15:0]  sin_first;
  logic [15:0]  cos_third;
  logic [15:0]  sin_third;
  logic [31:0]  span;
  logic [199:0] basis_head;
  logic [199:0] basis_half;

  yasp_phase_gen #(
    .SLOTS (SLOTS)
  ) u_phase_gen (
    .clk           (clk),
    .test_mode     (test_mode),
    .recip         (recip),
    .reference     (reference),
    .position      (pos_rd_data),
    .span_first    (span_first),
    .span_last     (span_last),
    .multiply_slot (multiply_slot),
    .table_slot    (table_slot),
    .hold_load     (hold_load),
    .order_load    (order_load),
    .basis_slot    (basis_slot),
    .sum_valid     (sum_valid),
    .sum_slot      (sum_slot),
    .sum_first     (sum_first),
    .sum_boundary  (sum_boundary),
    .half_order    (reference_channel[2]),
    .rest          (lane_rest),
    .rotate        (rotate_basis),
    .cos_first     (cos_first),
    .sin_first     (sin_first),
    .cos_third     (cos_third),
    .sin_third     (sin_third),
    .span          (span),
    .basis_head    (basis_head),
    .basis_half    (basis_half)
  );

  // Sy, Syc, Sys at the head of each lane, and the half-scan sums of the
  // reference channel in the lane that holds it
  localparam int SLOT_BITS = $clog2(SLOTS);

  logic [119:0] lane_head [FIT_LANES];
  logic [119:0] lane_half [FIT_LANES];
  logic [1:0]   half_slot;
  logic         rotate;
  logic [2:0]   sum_channel;

  assign half_slot = 2'(reference_channel % 3'(SLOTS));

  for (genvar lane = 0; lane < FIT_LANES; lane++) begin : g_lane
    localparam int ORDER = lane / LANES_PER_ORDER;
    localparam int GROUP = lane % LANES_PER_ORDER;

    logic [63:0] word;

    assign word = (ORDER == 0) ? ord1_rd_data : ord3_rd_data;

    yasp_fit_lane #(
      .COLORS (SLOTS)
    ) u_lane (
      .clk          (clk),
      .test_mode    (test_mode),
      .samples      (word[16*SLOTS*GROUP +: 16*SLOTS]),
      .select_slot  (select_slot),
      .cos_value    ((ORDER == 0) ? cos_first : cos_third),
      .sin_value    ((ORDER == 0) ? sin_first : sin_third),
      .sum_valid    (sum_valid),
      .sum_slot     (sum_slot),
      .sum_first    (sum_first),
      .sum_boundary (sum_boundary),
      .rest         (lane_rest),
      .rotate       (rotate && (sum_channel / 3'(SLOTS) == 3'(lane))),
      .half_enable  (reference_channel / 3'(SLOTS) == 3'(lane)),
      .half_slot    (half_slot),
      .sum_head     (lane_head[lane]),
      .sum_half     (lane_half[lane])
    );
  end

  // Sum read port of the solver. The phase generator and each lane show the
  // order or channel at the head of their rings, and half-scan sums are read
  // for the reference channel alone.
  logic [2:0]   sum_kind;
  logic [39:0]  sum_full;
  logic [39:0]  sum_half;
  logic [119:0] channel_word;
  logic [119:0] reference_half;

  assign channel_word   = lane_head[sum_channel[2:SLOT_BITS]];
  assign reference_half = lane_half[sum_channel[2:SLOT_BITS]];

  always_comb begin
    case (sum_kind)
      3'd0: begin
        sum_full = basis_head[39:0];
        sum_half = basis_half[39:0];
      end
      3'd1: begin
        sum_full = basis_head[79:40];
        sum_half = basis_half[79:40];
      end
      3'd2: begin
        sum_full = basis_head[119:80];
        sum_half = basis_half[119:80];
      end
      3'd3: begin
        sum_full = basis_head[159:120];
        sum_half = basis_half[159:120];
      end
      3'd4: begin
        sum_full = basis_head[199:160];
        sum_half = basis_half[199:160];
      end
      3'd5: begin
        sum_full = channel_word[39:0];
        sum_half = reference_half[39:0];
      end
      3'd6: begin
        sum_full = channel_word[79:40];
        sum_half = reference_half[79:40];
      end
      default: begin
        sum_full = channel_word[119:80];
        sum_half = reference_half[119:80];
      end
    endcase
  end

  yasp_solver u_solver (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .start_reference    (start_reference),
    .start_full         (start_full),
    .reference_channel  (reference_channel),
    .points             (points),
    .recip              (recip),
    .span               (span),
    .amp_min            (amp_min),
    .reference_position (reference),
    .passes_used        (passes_used),
    .pass_flags         (pass_flags),
    .points_dropped     (points_dropped),
    .points_saturated   (points_saturated),
    .sum_kind           (sum_kind),
    .sum_channel        (sum_channel),
    .sum_full           (sum_full),
    .sum_half           (sum_half),
    .rotate             (rotate),
    .rotate_basis       (rotate_basis),
    .rotations          (half_slot),
    .rotations_after    (3'(SLOTS) - 3'(half_slot)),
    .reference_done     (reference_done),
    .reference_flags    (reference_flags),
    .recip_next         (recip_next),
    .res_commit         (res_commit),
    .res_info           (res_info),
    .res_points         (res_points),
    .res_dropped        (res_dropped),
    .res_saturated      (res_saturated),
    .res_period         (res_period),
    .res_ref            (res_ref),
    .res_amp            (res_amp),
    .res_phase          (res_phase),
    .res_pos            (res_pos),
    .res_asym           (res_asym)
  );

endmodule
