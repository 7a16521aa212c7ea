// Cache miss list
module inter_cache_miss #(
  parameter int ROW_BITS    = 3,
  parameter int ROW_W       = 10,
  parameter int COL_W       = 8,
  parameter int WINDOW_ROWS = 7,
  parameter int WINDOW_COLS = 3,
  parameter int LINE_SHIFT  = 7
) (
  input  logic                               clk,
  input  logic                               rst,

  // Line rows per picture row, and the base of each reference buffer
  input  logic [8:0]                         stride,
  input  logic [3:0][39:0]                   base,

  // Tile in lookup
  input  logic                               lookup,
  input  logic [WINDOW_ROWS*WINDOW_COLS-1:0] lookup_miss,
  input  logic                               hyp,
  input  logic [1:0]                         refbuf,
  input  logic [ROW_W-1:0]                   row_first,
  input  logic [COL_W-1:0]                   col_first,

  // Window of the tile being read
  input  logic                               pass_active,
  input  logic                               pass_hyp,
  input  logic [2**ROW_BITS-1:0]             pass_row_mask,
  input  logic [3:0]                         pass_col_mask,

  // Line reads
  input  logic                               line_room,
  output logic                               ar_valid,
  input  logic                               ar_ready,
  output logic [39:0]                        ar_addr,
  output logic [ROW_BITS+2:0]                ar_entry,

  output logic                               empty
);

  localparam int LINES   = WINDOW_ROWS * WINDOW_COLS;
  localparam int PICK_W  = $clog2(WINDOW_ROWS);
  localparam int CPICK_W = $clog2(WINDOW_COLS);
  localparam int LINE_W  = ROW_W + 9;
  localparam int STEP_W  = 12;

  // Three terms into a sum and a carry word
  function automatic logic [2*LINE_W-1:0] carry_save(input logic [LINE_W-1:0] a,
                                                     input logic [LINE_W-1:0] b,
                                                     input logic [LINE_W-1:0] c);
    logic [LINE_W-1:0] sum;
    logic [LINE_W-1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    carry_save = {sum, carry};
  endfunction

  logic [LINES-1:0]       missing_q;
  logic [LINES-1:0]       held_q;
  logic [LINES-1:0]       blocked;
  logic [LINES-1:0]       eligible;
  logic [LINE_W-1:0]      line_base_q;
  logic [STEP_W-1:0]      step_q [8];
  logic [11:0]            row_digits;
  logic [LINE_W-1:0]      line_first;
  logic [LINE_W-1:0]      request_line;
  logic [39-LINE_SHIFT:0] base_q;
  logic [LINE_W-1:0]      row_offset;
  logic [WINDOW_ROWS-1:0] row_any;
  logic [WINDOW_ROWS-1:0] row_pick;
  logic [WINDOW_COLS-1:0] col_pick;
  logic [WINDOW_ROWS-1:0] pass_rows;
  logic [WINDOW_COLS-1:0] pass_cols;
  logic [PICK_W-1:0]      pick_row;
  logic [CPICK_W-1:0]     pick_col;
  logic [WINDOW_COLS-1:0] pick_row_lines;
  logic [LINES-1:0]       pick_mask;
  logic                   take;

  logic                   req_valid_q;
  logic [LINE_W-1:0]      req_line_q;
  logic [ROW_BITS+2:0]    req_entry_q;
  logic [39-LINE_SHIFT:0] line_address;
  logic                   line_carry;

  // Lines of the new window whose entries the reading tile still uses
  for (genvar wr = 0; wr < WINDOW_ROWS; wr++) begin : g_pass_row
    assign pass_rows[wr] = pass_row_mask[row_first[ROW_BITS-1:0] + ROW_BITS'(wr)];
  end

  for (genvar wc = 0; wc < WINDOW_COLS; wc++) begin : g_pass_col
    assign pass_cols[wc] = pass_col_mask[col_first[1:0] + 2'(wc)];
  end

  for (genvar wr = 0; wr < WINDOW_ROWS; wr++) begin : g_blocked_row
    for (genvar wc = 0; wc < WINDOW_COLS; wc++) begin : g_blocked_col
      assign blocked[wr*WINDOW_COLS+wc] = (pass_hyp == hyp) & pass_rows[wr] & pass_cols[wc];
    end
  end

  // Hold back the blocked lines until the pass ends
  assign eligible = missing_q & ~held_q;

  // Pick the first eligible line in window order, one-hot
  for (genvar wr = 0; wr < WINDOW_ROWS; wr++) begin : g_row_any
    assign row_any[wr] = |eligible[wr*WINDOW_COLS +: WINDOW_COLS];
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int wr = 0; wr < WINDOW_ROWS; wr++) begin
      row_pick[wr] = row_any[wr] & ~seen;
      seen         = seen | row_any[wr];
    end
  end

  always_comb begin
    pick_row_lines = '0;
    for (int wr = 0; wr < WINDOW_ROWS; wr++) begin
      if (row_pick[wr])
        pick_row_lines = pick_row_lines | eligible[wr*WINDOW_COLS +: WINDOW_COLS];
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int wc = 0; wc < WINDOW_COLS; wc++) begin
      col_pick[wc] = pick_row_lines[wc] & ~seen;
      seen         = seen | pick_row_lines[wc];
    end
  end

  always_comb begin
    pick_row = '0;
    pick_col = '0;
    for (int wr = 0; wr < WINDOW_ROWS; wr++) begin
      if (row_pick[wr])
        pick_row = pick_row | PICK_W'(wr);
    end
    for (int wc = 0; wc < WINDOW_COLS; wc++) begin
      if (col_pick[wc])
        pick_col = pick_col | CPICK_W'(wc);
    end
  end

  for (genvar wr = 0; wr < WINDOW_ROWS; wr++) begin : g_pick_row
    for (genvar wc = 0; wc < WINDOW_COLS; wc++) begin : g_pick_col
      assign pick_mask[wr*WINDOW_COLS+wc] = row_pick[wr] & col_pick[wc];
    end
  end

  assign take = (|eligible) & (~req_valid_q | (ar_valid & ar_ready));

  // Miss vector, loaded at lookup
  always_ff @(posedge clk) begin
    if (rst)
      missing_q <= '0;
    else if (lookup)
      missing_q <= lookup_miss;
    else if (take)
      missing_q <= missing_q & ~pick_mask;
  end

  always_ff @(posedge clk) begin
    if (rst)
      held_q <= '0;
    else if (lookup)
      held_q <= blocked & {LINES{pass_active}};
    else if (!pass_active)
      held_q <= '0;
  end

  // Multiples of the stride, 0 to 7, from the configuration. They give the
  // row offsets inside the window and the radix-8 digits of the first row.
  for (genvar k = 0; k < 8; k++) begin : g_step
    always_ff @(posedge clk) begin
      step_q[k] <= STEP_W'(k) * STEP_W'(stride);
    end
  end

  // Line number of the window's first line, and the buffer base, at lookup.
  // The five terms go through carry-save adders into one fast add.
  assign row_digits = 12'(row_first);

  always_comb begin
    logic [LINE_W-1:0] sum;
    logic [LINE_W-1:0] carry;
    {sum, carry} = carry_save(LINE_W'(step_q[row_digits[2:0]]),
                              LINE_W'(step_q[row_digits[5:3]]) << 3,
                              LINE_W'(step_q[row_digits[8:6]]) << 6);
    {sum, carry} = carry_save(sum, carry, LINE_W'(step_q[row_digits[11:9]]) << 9);
    {sum, carry} = carry_save(sum, carry, LINE_W'(col_first));
    line_first   = sum + carry;
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      line_base_q <= line_first;
      base_q      <= base[refbuf][39:LINE_SHIFT];
    end
  end

  always_comb begin
    row_offset = '0;
    for (int wr = 1; wr < WINDOW_ROWS; wr++) begin
      if (row_pick[wr])
        row_offset = row_offset | LINE_W'(step_q[wr]);
    end
  end

  always_comb begin
    logic [LINE_W-1:0] sum;
    logic [LINE_W-1:0] carry;
    {sum, carry} = carry_save(line_base_q, row_offset, LINE_W'(pick_col));
    request_line = sum + carry;
  end

  // Request register: line number here, buffer base added on the way out
  always_ff @(posedge clk) begin
    if (rst)
      req_valid_q <= 1'b0;
    else if (take)
      req_valid_q <= 1'b1;
    else if (ar_valid && ar_ready)
      req_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      req_line_q  <= request_line;
      req_entry_q <= {hyp,
                      row_first[ROW_BITS-1:0] + ROW_BITS'(pick_row),
                      col_first[1:0] + 2'(pick_col)};
    end
  end

  // Add the line number to the low part of the base and select the high
  // part by the carry, to keep the adder short
  assign {line_carry, line_address[LINE_W-1:0]} = {1'b0, base_q[LINE_W-1:0]} + {1'b0, req_line_q};
  assign line_address[39-LINE_SHIFT:LINE_W] = line_carry ? base_q[39-LINE_SHIFT:LINE_W] + 1'b1
                                                         : base_q[39-LINE_SHIFT:LINE_W];

  assign ar_valid = req_valid_q & line_room;
  assign ar_addr  = {line_address, LINE_SHIFT'(0)};
  assign ar_entry = req_entry_q;
  assign empty    = ~(|missing_q) & ~req_valid_q;

endmodule
