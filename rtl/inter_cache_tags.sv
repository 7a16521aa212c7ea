// Cache tags and window lookup
module inter_cache_tags #(
  parameter int ROW_BITS    = 3,
  parameter int ROW_W       = 10,
  parameter int COL_W       = 8,
  parameter int WINDOW_ROWS = 7,
  parameter int WINDOW_COLS = 3
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               clear,

  // Window of the tile in lookup, in lines
  input  logic                               lookup,
  input  logic                               hyp,
  input  logic [1:0]                         refbuf,
  input  logic [ROW_W-1:0]                   row_first,
  input  logic [ROW_BITS-1:0]                row_last,
  input  logic [COL_W-1:0]                   col_first,
  input  logic [1:0]                         col_last,

  // Window by index, and the misses in window order
  output logic [2**ROW_BITS-1:0]             row_mask,
  output logic [3:0]                         col_mask,
  output logic [WINDOW_ROWS*WINDOW_COLS-1:0] miss
);

  localparam int ROWS    = 2 ** ROW_BITS;
  localparam int ENTRIES = 8 * ROWS;
  localparam int HIGH_W  = ROW_W - ROW_BITS;
  localparam int TAG_W   = 2 + HIGH_W + COL_W - 2;

  logic [ROW_BITS-1:0] row_span;
  logic [1:0]          col_span;
  logic [HIGH_W-1:0]   row_base;
  logic [HIGH_W-1:0]   row_next;
  logic [COL_W-3:0]    col_base;
  logic [COL_W-3:0]    col_next;
  logic [HIGH_W-1:0]   row_high [ROWS];
  logic [COL_W-3:0]    col_high [4];
  logic [ENTRIES-1:0]  valid_q;
  logic [TAG_W-1:0]    tag_q [ENTRIES];
  logic [3:0]          index_miss [ROWS];

  // Rows and columns of the window by index, and their expected tag parts
  assign row_span = row_last - row_first[ROW_BITS-1:0];
  assign col_span = col_last - col_first[1:0];
  assign row_base = row_first[ROW_W-1:ROW_BITS];
  assign row_next = row_base + 1'b1;
  assign col_base = col_first[COL_W-1:2];
  assign col_next = col_base + 1'b1;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [ROW_BITS-1:0] offset;
    logic                wrap;
    assign {wrap, offset} = (ROW_BITS+1)'(r) - {1'b0, row_first[ROW_BITS-1:0]};
    assign row_mask[r] = (offset <= row_span);
    assign row_high[r] = wrap ? row_next : row_base;
  end

  for (genvar c = 0; c < 4; c++) begin : g_col
    logic [1:0] offset;
    logic       wrap;
    assign {wrap, offset} = 3'(c) - {1'b0, col_first[1:0]};
    assign col_mask[c] = (offset <= col_span);
    assign col_high[c] = wrap ? col_next : col_base;
  end

  // Compare the entry of the tile's hypothesis at every index with the tag
  // that the window expects there
  for (genvar r = 0; r < ROWS; r++) begin : g_index_row
    for (genvar c = 0; c < 4; c++) begin : g_index_col
      localparam int LOW  = 4 * r + c;
      localparam int HIGH = 4 * ROWS + 4 * r + c;

      logic [TAG_W-1:0] expected;
      logic [TAG_W-1:0] stored;
      logic             stored_valid;
      logic             match;

      assign expected          = {refbuf, row_high[r], col_high[c]};
      assign stored            = hyp ? tag_q[HIGH] : tag_q[LOW];
      assign stored_valid      = hyp ? valid_q[HIGH] : valid_q[LOW];
      assign match             = stored_valid & (stored == expected);
      assign index_miss[r][c]  = row_mask[r] & col_mask[c] & ~match;

      // Allocate a missing line at lookup
      always_ff @(posedge clk) begin
        if (rst || clear) begin
          valid_q[LOW]  <= 1'b0;
          valid_q[HIGH] <= 1'b0;
        end else if (lookup && index_miss[r][c]) begin
          if (hyp)
            valid_q[HIGH] <= 1'b1;
          else
            valid_q[LOW] <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (lookup && index_miss[r][c]) begin
          if (hyp)
            tag_q[HIGH] <= expected;
          else
            tag_q[LOW] <= expected;
        end
      end
    end
  end

  // Rotate rows and columns into window order
  for (genvar wr = 0; wr < WINDOW_ROWS; wr++) begin : g_window_row
    logic [3:0] row_lines;
    assign row_lines = index_miss[row_first[ROW_BITS-1:0] + ROW_BITS'(wr)];
    for (genvar wc = 0; wc < WINDOW_COLS; wc++) begin : g_window_col
      assign miss[wr*WINDOW_COLS+wc] = row_lines[col_first[1:0] + 2'(wc)];
    end
  end

endmodule
