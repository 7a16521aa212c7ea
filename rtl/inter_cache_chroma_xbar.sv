// Chroma row alignment
module inter_cache_chroma_xbar
  import inter_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Bank outputs: three reads of a row, the first with the strobe
  input  logic [1:0][63:0] bank_data,
  input  logic [1:0]       bank_valid,
  input  logic             row_strobe,
  input  logic             row_first,
  input  logic             row_last,

  // Tile parameters, taken with the first row of a tile
  input  tile_desc_t       tile,
  input  logic             rotate,
  input  logic             fine,
  input  logic [5:0]       left,
  input  logic [5:0]       right,
  input  logic             edge_bank,
  input  logic [1:0]       edge_cycle,

  // Window rows
  output logic             crow_valid,
  input  logic             crow_ready,
  output chroma_row_t      crow,
  output tile_desc_t       ctile,
  output logic             crow_last
);

  localparam int PAIRS   = CHROMA_ROW_SAMPLES / 2;
  localparam int ALIGNED = PAIRS + 1;

  tile_desc_t                tile_q;
  logic                      rotate_q;
  logic                      fine_q;
  logic [5:0]                left_q;
  logic [5:0]                right_q;
  logic                      edge_bank_q;
  logic [1:0]                edge_cycle_q;

  logic [1:0]                hold_valid_q;
  logic [1:0]                hold_last_q;
  logic [1:0][1:0][1:0][19:0] hold_q;
  logic [2:0][1:0][1:0][19:0] words;

  logic                      align_valid_q;
  logic                      align_last_q;
  tile_desc_t                align_tile_q;
  logic                      align_fine_q;
  logic [ALIGNED-1:0][19:0]  align_q;
  logic [ALIGNED-1:0][19:0]  aligned;
  logic                      align_move;
  logic [19:0]               left_pair;
  logic [19:0]               right_pair;
  logic [PAIRS-1:0][19:0]    window;

  // Tile parameters
  always_ff @(posedge clk) begin
    if (row_strobe && row_first) begin
      tile_q       <= tile;
      rotate_q     <= rotate;
      fine_q       <= fine;
      left_q       <= left;
      right_q      <= right;
      edge_bank_q  <= edge_bank;
      edge_cycle_q <= edge_cycle;
    end
  end

  // Hold the first two reads of the banks that were read, 10-bit samples only
  always_ff @(posedge clk) begin
    if (rst)
      hold_valid_q <= '0;
    else
      hold_valid_q <= {hold_valid_q[0], row_strobe};
  end

  always_ff @(posedge clk) begin
    if (row_strobe)
      hold_last_q[0] <= row_last;
    if (hold_valid_q[0])
      hold_last_q[1] <= hold_last_q[0];
  end

  for (genvar b = 0; b < 2; b++) begin : g_hold
    always_ff @(posedge clk) begin
      for (int p = 0; p < 2; p++) begin
        if (row_strobe && bank_valid[b])
          hold_q[0][b][p] <= {bank_data[b][32*p+16 +: 10], bank_data[b][32*p +: 10]};
        if (hold_valid_q[0] && bank_valid[b])
          hold_q[1][b][p] <= {bank_data[b][32*p+16 +: 10], bank_data[b][32*p +: 10]};
      end
    end
  end

  // Words of the three read cycles, two pairs each
  always_comb begin
    words[0] = hold_q[0];
    words[1] = hold_q[1];
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 2; p++)
        words[2][b][p] = {bank_data[b][32*p+16 +: 10], bank_data[b][32*p +: 10]};
    end
  end

  // Edge pairs: pair 0 is word 0 on bank 0, the last pair ends the last word
  assign left_pair  = hold_q[0][0][0];
  assign right_pair = words[edge_cycle_q][edge_bank_q][1];

  // Put the slots in window order, edge copies outside the picture
  always_comb begin
    for (int k = 0; k < ALIGNED; k++) begin
      if (left_q[k/2])
        aligned[k] = left_pair;
      else if (right_q[k/2])
        aligned[k] = right_pair;
      else
        aligned[k] = words[k/4][1'(k/2) ^ rotate_q][k%2];
    end
  end

  assign align_move = align_valid_q & (~crow_valid | crow_ready);

  always_ff @(posedge clk) begin
    if (rst)
      align_valid_q <= 1'b0;
    else if (hold_valid_q[1])
      align_valid_q <= 1'b1;
    else if (align_move)
      align_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (hold_valid_q[1]) begin
      align_q      <= aligned;
      align_last_q <= hold_last_q[1];
      align_tile_q <= tile_q;
      align_fine_q <= fine_q;
    end
  end

  // Shift by the window offset inside the first word
  always_comb begin
    for (int j = 0; j < PAIRS; j++)
      window[j] = align_fine_q ? align_q[j+1] : align_q[j];
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst)
      crow_valid <= 1'b0;
    else if (align_move)
      crow_valid <= 1'b1;
    else if (crow_ready)
      crow_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (align_move) begin
      crow      <= window;
      ctile     <= align_tile_q;
      crow_last <= align_last_q;
    end
  end

  // The reader keeps at most two rows in flight, so a new row never meets a full stage
  assert property (@(posedge clk) disable iff (rst) ~hold_valid_q[1] | ~align_valid_q | align_move);

endmodule
