// Prediction output packer
module inter_out_packer (
  input  logic         clk,
  input  logic         rst,

  // Final luma samples, one strip row per transfer
  input  logic         lin_valid,
  output logic         lin_ready,
  input  logic [39:0]  lin_data,
  input  logic         lin_last,
  input  logic         lin_full_width,
  input  logic         lin_full_height,

  // Final chroma samples, two pairs per transfer
  input  logic         cin_valid,
  output logic         cin_ready,
  input  logic [39:0]  cin_data,
  input  logic         cin_last,
  input  logic         cin_full_width,
  input  logic         cin_full_height,

  // Prediction output
  output logic         pred_valid_q,
  input  logic         pred_ready,
  output logic [127:0] pred_data_q,

  output logic         idle
);

  localparam int OUT_DEPTH  = 1;
  localparam int HOLD_DEPTH = 15;

  // Luma transfer count (strip in bits 5:4, row in bits 3:0)
  logic [5:0]  luma_count;
  logic [39:0] luma_pair;
  logic        luma_keep;
  logic        luma_beat;
  logic        luma_take;
  logic        sending_chroma;

  // Chroma transfer count (row in bits 4:2, transfer in bits 1:0)
  logic [4:0]  chroma_count;
  logic [39:0] chroma_pair;
  logic        chroma_keep;
  logic        chroma_beat;
  logic        chroma_end;
  logic        chroma_take;

  logic        hold_in_ready;
  logic        hold_valid;
  logic        hold_pop;
  logic [80:0] hold_out;
  logic        hold_empty;

  logic        out_push;
  logic        out_room;
  logic [79:0] out_in;
  logic [79:0] out_data;
  logic        out_empty;

  // Drop strips 2 and 3 of 8-wide tiles and rows 8 to 15 of 8-tall tiles
  assign luma_keep = (lin_full_width | ~luma_count[5]) & (lin_full_height | ~luma_count[3]);
  assign luma_beat = luma_keep & luma_count[0];
  assign lin_ready = ~luma_beat | (~sending_chroma & out_room);
  assign luma_take = lin_valid & lin_ready;

  always_ff @(posedge clk) begin
    if (rst)
      luma_count <= '0;
    else if (luma_take)
      luma_count <= lin_last ? 6'd0 : luma_count + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (luma_take & luma_keep & ~luma_count[0])
      luma_pair <= lin_data;
  end

  // Drop pairs 4 to 7 of 8-wide tiles and rows 4 to 7 of 8-tall tiles
  assign chroma_keep = (cin_full_width | ~chroma_count[1]) & (cin_full_height | ~chroma_count[4]);
  assign chroma_beat = chroma_keep & chroma_count[0];
  assign chroma_end  = (chroma_count[4:2] == {cin_full_height, 2'b11}) & (chroma_count[1:0] == {cin_full_width, 1'b1});
  assign cin_ready   = ~chroma_beat | hold_in_ready;
  assign chroma_take = cin_valid & cin_ready;

  always_ff @(posedge clk) begin
    if (rst)
      chroma_count <= '0;
    else if (chroma_take)
      chroma_count <= cin_last ? 5'd0 : chroma_count + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (chroma_take & chroma_keep & ~chroma_count[0])
      chroma_pair <= cin_data;
  end

  // Hold a tile's chroma beats while its luma beats are sent
  inter_fifo #(
    .WIDTH (81),
    .DEPTH (HOLD_DEPTH)
  ) u_hold_fifo (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (cin_valid & chroma_beat),
    .in_ready  (hold_in_ready),
    .in_data   ({chroma_end, cin_data, chroma_pair}),
    .out_valid (hold_valid),
    .out_ready (hold_pop),
    .out_data  (hold_out),
    .empty     (hold_empty)
  );

  // Send a tile's luma beats, then its chroma beats
  assign hold_pop = sending_chroma & out_room;
  assign out_push = sending_chroma ? hold_valid : (lin_valid & luma_beat);
  assign out_in   = sending_chroma ? hold_out[79:0] : {lin_data, luma_pair};

  always_ff @(posedge clk) begin
    if (rst)
      sending_chroma <= 1'b0;
    else if (luma_take & lin_last)
      sending_chroma <= 1'b1;
    else if (hold_valid & hold_pop & hold_out[80])
      sending_chroma <= 1'b0;
  end

  // Drive the port from the prediction FIFO's head register
  inter_fifo #(
    .WIDTH (80),
    .DEPTH (OUT_DEPTH)
  ) u_pred_fifo (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (out_push),
    .in_ready  (out_room),
    .in_data   (out_in),
    .out_valid (pred_valid_q),
    .out_ready (pred_ready),
    .out_data  (out_data),
    .empty     (out_empty)
  );

  always_comb begin
    for (int k = 0; k < 8; k++)
      pred_data_q[16*k +: 16] = {6'b000000, out_data[10*k +: 10]};
  end

  assign idle = out_empty & hold_empty & ~sending_chroma & (luma_count == '0) & (chroma_count == '0);

endmodule
