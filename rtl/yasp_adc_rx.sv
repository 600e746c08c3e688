// ADC link receiver. Data and frame are captured on both edges of the link
// clock, the falling edge on an inverted clock branch, and each rising edge
// pairs the last two beats into a 16-bit word. Five words make a frame, which
// goes to the FIFO in one entry; malformed or lost frames are counted and
// the next delivered frame carries the break mark.
module yasp_adc_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame,
  input  logic [7:0]  data,
  output logic        fifo_wr_en,
  output logic [80:0] fifo_wr_data,
  input  logic        fifo_full,
  output logic [3:0]  error_count_gray
);

  logic clk_n;

  yasp_clock_inv u_clock_inv (
    .clk  (clk),
    .clk_n(clk_n)
  );

  // capture registers, fed straight from the pads
  logic [8:0] capture_rise_q;
  logic [8:0] capture_fall_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_rise_q <= 9'd0;
    end else begin
      capture_rise_q <= {frame, data};
    end
  end

  always_ff @(posedge clk_n or negedge rst_n) begin
    if (!rst_n) begin
      capture_fall_q <= 9'd0;
    end else begin
      capture_fall_q <= {frame, data};
    end
  end

  // beat pair of the last clock period
  logic        rise_frame;
  logic        fall_frame;
  logic [15:0] word;

  assign rise_frame = capture_rise_q[8];
  assign fall_frame = capture_fall_q[8];
  assign word = {capture_rise_q[7:0], capture_fall_q[7:0]};

  // deframing
  logic        in_frame_q;
  logic [2:0]  word_index_q;
  logic [63:0] channels_q;
  logic        break_pending_q;
  logic        frame_done;
  logic        restart;
  logic        lost;
  logic        error;

  assign frame_done = in_frame_q & ~rise_frame & ~fall_frame & (word_index_q == 3'd4);
  assign restart = in_frame_q & rise_frame;
  assign lost = frame_done & fifo_full;
  assign error = fall_frame | restart | lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      word_index_q <= 3'd0;
    end else if (fall_frame) begin
      in_frame_q <= 1'b0;
      word_index_q <= 3'd0;
    end else if (rise_frame) begin
      in_frame_q <= 1'b1;
      word_index_q <= 3'd1;
    end else if (in_frame_q) begin
      in_frame_q <= (word_index_q != 3'd4);
      word_index_q <= word_index_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!fall_frame && rise_frame) begin
      channels_q[15:0] <= word;
    end
    if (!fall_frame && !rise_frame && in_frame_q) begin
      case (word_index_q)
        3'd1: channels_q[31:16] <= word;
        3'd2: channels_q[47:32] <= word;
        3'd3: channels_q[63:48] <= word;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      break_pending_q <= 1'b0;
    end else if (error) begin
      break_pending_q <= 1'b1;
    end else if (frame_done) begin
      break_pending_q <= 1'b0;
    end
  end

  assign fifo_wr_en = frame_done & ~fifo_full;
  assign fifo_wr_data = {break_pending_q, word, channels_q};

  // error count, Gray coded for the core
  logic [3:0] error_count_q;
  logic [3:0] error_gray_q;
  logic [3:0] error_count_next;

  assign error_count_next = error_count_q + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count_q <= 4'd0;
      error_gray_q <= 4'd0;
    end else if (error) begin
      error_count_q <= error_count_next;
      error_gray_q <= error_count_next ^ (error_count_next >> 1);
    end
  end

  assign error_count_gray = error_gray_q;

endmodule
