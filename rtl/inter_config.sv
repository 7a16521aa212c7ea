// Commit handshake and shadow configuration
module inter_config
  import inter_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // Commit handshake with the APB side
  input  cfg_t       cfg_raw,
  input  logic       commit_req,
  input  logic       commit_open,
  output logic       commit_ack,

  // Work state of the core
  input  logic       derive_idle,
  input  logic       prefetch_idle,
  input  logic       fetch_idle,
  input  logic       filter_idle,
  input  logic       fifo_empty,
  input  logic       head_pic_start,
  input  logic       pic_started,
  input  logic       pic_ended,

  // Shadow configuration and picture state
  output cfg_t       cfg,
  output logic       commit_pulse,
  output logic       configured,
  output logic       fresh,
  output logic       busy,
  output logic [7:0] pic_count_gray
);

  logic       request_sync;
  logic       open_sync;
  logic       blocks_idle;
  logic       between_pictures;
  logic       take;
  logic       in_picture_q;
  logic [7:0] pic_count_q;
  logic [7:0] pic_count_next;
  logic [7:0] gray_target;
  logic [7:0] gray_diff;
  logic [7:0] gray_step;
  logic [7:0] gray_held;

  // Synchronize the request and open levels. Neither synchronizer is reset
  // with the core, so that the acknowledge logic sees the APB side's state
  // during the core reset and in the first cycle after it.
  inter_sync u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (commit_req),
    .sync_out (request_sync)
  );

  inter_sync u_open_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (commit_open),
    .sync_out (open_sync)
  );

  // Take one commit per picture, between pictures with every block idle.
  // A picture that has started is finished first, unless its successor
  // already waits at the head of the PU FIFO.
  assign blocks_idle      = derive_idle & prefetch_idle & fetch_idle & filter_idle;
  assign between_pictures = ((fifo_empty & ~in_picture_q) | head_pic_start) & ~fresh;

  // A held acknowledge without a commit behind it is left over from a core
  // reset, so the core takes the same registers again. They cannot have
  // changed, because the APB side keeps the commit open while it sees the
  // acknowledge.
  assign take = open_sync & blocks_idle & between_pictures & (commit_ack ? ~configured : request_sync);

  always_ff @(posedge clk) begin
    if (take)
      cfg <= cfg_raw;
  end

  // Hold the acknowledge through a core reset for as long as the APB side
  // keeps the commit open. It falls only once the request has fallen and the
  // core holds the commit, or when an APB reset has closed the commit.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack   <= commit_ack & open_sync;
      commit_pulse <= 1'b0;
      configured   <= 1'b0;
    end else begin
      commit_pulse <= take;
      if (take)
        commit_ack <= 1'b1;
      else if (!open_sync || (!request_sync && configured))
        commit_ack <= 1'b0;
      if (take)
        configured <= 1'b1;
    end
  end

  // Release the first PU of a picture one cycle after the pulse, so that no
  // PU enters decode while the blocks restart
  always_ff @(posedge clk) begin
    if (rst)
      fresh <= 1'b0;
    else if (commit_pulse)
      fresh <= 1'b1;
    else if (pic_started)
      fresh <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      in_picture_q <= 1'b0;
    else if (pic_started)
      in_picture_q <= 1'b1;
    else if (pic_ended)
      in_picture_q <= 1'b0;
  end

  // Count finished pictures
  assign pic_count_next = pic_count_q + 8'(pic_ended);

  always_ff @(posedge clk) begin
    if (rst) begin
      pic_count_q <= 8'd0;
      busy        <= 1'b0;
    end else begin
      pic_count_q <= pic_count_next;
      busy        <= ~(blocks_idle & fifo_empty);
    end
  end

  // Move the Gray copy toward the count by its lowest differing bit
  assign gray_target = pic_count_next ^ (pic_count_next >> 1);
  assign gray_diff   = pic_count_gray ^ gray_target;

  for (genvar i = 0; i < 8; i++) begin : g_gray_step
    if (i == 0) begin : g_low
      assign gray_step[i] = gray_diff[i];
      assign gray_held[i] = 1'b0;
    end else begin : g_high
      assign gray_step[i] = gray_diff[i] & ~|gray_diff[i-1:0];
      assign gray_held[i] = pic_count_gray[i] & |pic_count_gray[i-1:0];
    end
  end

  // Step the Gray copy to zero over a core reset, one bit per edge, because
  // the APB side samples every bit on its own. In reset each bit clears once
  // every bit below it is clear, which also settles an unknown power-up value.
  always_ff @(posedge clk) begin
    if (rst)
      pic_count_gray <= gray_held;
    else
      pic_count_gray <= pic_count_gray ^ gray_step;
  end

endmodule
