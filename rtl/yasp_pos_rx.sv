// Position link receiver. Nibbles are captured on both edges of the link
// clock and paired into bytes on the rising edge. The frame goes to the FIFO
// as soon as its sixth byte (latch time bits 7:0) is in, and the four idle
// bytes that follow are only watched for a misplaced frame marker.
module yasp_pos_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame,
  input  logic [3:0]  data,
  output logic        fifo_wr_en,
  output logic [48:0] fifo_wr_data,
  input  logic        fifo_full,
  output logic [3:0]  error_count_gray
);

  logic clk_n;

  yasp_clock_inv u_clock_inv (
    .clk  (clk),
    .clk_n(clk_n)
  );

  // capture registers, fed straight from the pads
  logic [4:0] capture_rise_q;
  logic [4:0] capture_fall_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_rise_q <= 5'd0;
    end else begin
      capture_rise_q <= {frame, data};
    end
  end

  always_ff @(posedge clk_n or negedge rst_n) begin
    if (!rst_n) begin
      capture_fall_q <= 5'd0;
    end else begin
      capture_fall_q <= {frame, data};
    end
  end

  // beat pair of the last clock period
  logic       rise_frame;
  logic       fall_frame;
  logic [7:0] byte_in;

  assign rise_frame = capture_rise_q[4];
  assign fall_frame = capture_fall_q[4];
  assign byte_in = {capture_rise_q[3:0], capture_fall_q[3:0]};

  // deframing, byte index 0 to 9
  logic        in_frame_q;
  logic [3:0]  byte_index_q;
  logic [39:0] bytes_q;
  logic        break_pending_q;
  logic        frame_done;
  logic        restart;
  logic        lost;
  logic        error;

  assign frame_done = in_frame_q & ~rise_frame & ~fall_frame & (byte_index_q == 4'd5);
  assign restart = in_frame_q & rise_frame;
  assign lost = frame_done & fifo_full;
  assign error = fall_frame | restart | lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      byte_index_q <= 4'd0;
    end else if (fall_frame) begin
      in_frame_q <= 1'b0;
      byte_index_q <= 4'd0;
    end else if (rise_frame) begin
      in_frame_q <= 1'b1;
      byte_index_q <= 4'd1;
    end else if (in_frame_q) begin
      in_frame_q <= (byte_index_q != 4'd9);
      byte_index_q <= byte_index_q + 4'd1;
    end
  end

  // position bytes 31:24 to 7:0, then latch time bits 15:8
  always_ff @(posedge clk) begin
    if (!fall_frame && rise_frame) begin
      bytes_q[39:32] <= byte_in;
    end
    if (!fall_frame && !rise_frame && in_frame_q) begin
      case (byte_index_q)
        4'd1: bytes_q[31:24] <= byte_in;
        4'd2: bytes_q[23:16] <= byte_in;
        4'd3: bytes_q[15:8] <= byte_in;
        4'd4: bytes_q[7:0] <= byte_in;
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

  // entry: break mark, latch time, position
  assign fifo_wr_en = frame_done & ~fifo_full;
  assign fifo_wr_data = {break_pending_q, bytes_q[7:0], byte_in, bytes_q[39:8]};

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
