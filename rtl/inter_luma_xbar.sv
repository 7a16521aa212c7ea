// Luma crossbar
module inter_luma_xbar
  import inter_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Bank outputs: first read of a row with the strobe, second read a cycle later
  input  logic [3:0][63:0] bank_data,
  input  logic [3:0]       bank_valid,
  input  logic             row_strobe,
  input  logic             row_first,
  input  logic             row_last,

  // Tile parameters, taken with the first row of a tile
  input  tile_desc_t       tile,
  input  logic [1:0]       rotate,
  input  logic [1:0]       fine,
  input  logic [6:0]       left,
  input  logic [6:0]       right,
  input  logic [1:0]       edge_bank,
  input  logic             edge_second,

  // Window rows
  output logic             lrow_valid,
  input  logic             lrow_ready,
  output luma_row_t        lrow,
  output tile_desc_t       ltile,
  output logic             lrow_last
);

  localparam int SAMPLES = LUMA_ROW_SAMPLES;
  localparam int ALIGNED = SAMPLES + 3;

  tile_desc_t               tile_q;
  logic [1:0]               rotate_q;
  logic [1:0]               fine_q;
  logic [6:0]               left_q;
  logic [6:0]               right_q;
  logic [1:0]               edge_bank_q;
  logic                     edge_second_q;

  logic                     hold_valid_q;
  logic                     hold_last_q;
  logic [3:0][3:0][9:0]     hold_q;

  logic                     align_valid_q;
  logic                     align_last_q;
  tile_desc_t               align_tile_q;
  logic [1:0]               align_fine_q;
  logic [ALIGNED-1:0][9:0]  align_q;
  logic [ALIGNED-1:0][9:0]  aligned;
  logic                     align_move;
  logic [9:0]               left_sample;
  logic [9:0]               right_sample;
  logic [SAMPLES-1:0][9:0]  window;

  // Tile parameters
  always_ff @(posedge clk) begin
    if (row_strobe && row_first) begin
      tile_q        <= tile;
      rotate_q      <= rotate;
      fine_q        <= fine;
      left_q        <= left;
      right_q       <= right;
      edge_bank_q   <= edge_bank;
      edge_second_q <= edge_second;
    end
  end

  // Hold the first words of the banks that were read, 10-bit samples only
  always_ff @(posedge clk) begin
    if (rst)
      hold_valid_q <= 1'b0;
    else
      hold_valid_q <= row_strobe;
  end

  always_ff @(posedge clk) begin
    if (row_strobe)
      hold_last_q <= row_last;
  end

  for (genvar b = 0; b < 4; b++) begin : g_hold
    always_ff @(posedge clk) begin
      if (row_strobe && bank_valid[b]) begin
        for (int s = 0; s < 4; s++)
          hold_q[b][s] <= bank_data[b][16*s +: 10];
      end
    end
  end

  // Edge samples: column 0 is group 0 on bank 0, the last column ends the
  // last group, read in the first or the second cycle
  assign left_sample  = hold_q[0][0];
  assign right_sample = edge_second_q ? bank_data[edge_bank_q][48 +: 10] : hold_q[edge_bank_q][3];

  // Put the slots in window order, edge copies outside the picture
  always_comb begin
    for (int k = 0; k < ALIGNED; k++) begin
      if (left_q[k/4])
        aligned[k] = left_sample;
      else if (right_q[k/4])
        aligned[k] = right_sample;
      else if (k < 16)
        aligned[k] = hold_q[2'(rotate_q + 2'(k/4))][k%4];
      else
        aligned[k] = bank_data[2'(rotate_q + 2'(k/4))][16*(k%4) +: 10];
    end
  end

  assign align_move = align_valid_q & (~lrow_valid | lrow_ready);

  always_ff @(posedge clk) begin
    if (rst)
      align_valid_q <= 1'b0;
    else if (hold_valid_q)
      align_valid_q <= 1'b1;
    else if (align_move)
      align_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (hold_valid_q) begin
      align_q      <= aligned;
      align_last_q <= hold_last_q;
      align_tile_q <= tile_q;
      align_fine_q <= fine_q;
    end
  end

  // Shift by the window offset inside the first group
  always_comb begin
    for (int j = 0; j < SAMPLES; j++)
      window[j] = align_q[32'(align_fine_q) + j];
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst)
      lrow_valid <= 1'b0;
    else if (align_move)
      lrow_valid <= 1'b1;
    else if (lrow_ready)
      lrow_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (align_move) begin
      lrow      <= window;
      ltile     <= align_tile_q;
      lrow_last <= align_last_q;
    end
  end

  // The reader keeps at most two rows in flight, so a new row never meets a full stage
  assert property (@(posedge clk) disable iff (rst) ~hold_valid_q | ~align_valid_q | align_move);

endmodule
