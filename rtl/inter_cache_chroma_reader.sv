// Chroma window row reader
module inter_cache_chroma_reader
  import inter_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic [11:0]     height,

  // Tile entering the pass
  input  logic            start,
  input  tile_desc_t      start_desc,
  input  logic [15:0]     start_x,
  input  logic [10:0]     start_x_first,
  input  logic [2:0]      start_x_last,
  input  logic [15:0]     start_y,
  output logic            busy,
  output logic            free,

  // Bank reads
  output logic [1:0]      bank_read,
  output logic [1:0][6:0] bank_addr,

  // Row strobes and tile parameters for the crossbar
  output logic            row_strobe,
  output logic            row_first,
  output logic            row_last,
  output tile_desc_t      row_desc,
  output logic            row_rotate,
  output logic            row_fine,
  output logic [5:0]      row_left,
  output logic [5:0]      row_right,
  output logic            row_edge_bank,
  output logic [1:0]      row_edge_cycle,
  input  logic            row_delivered,

  output logic            idle
);

  localparam int ROWS = 11;

  logic               busy_q;
  logic [1:0]         phase_q;
  logic [3:0]         row_q;
  logic [3:0]         last_row_q;
  logic               fetch_row_q;
  logic signed [15:0] y_q;
  logic [1:0]         credits_q;
  logic               hyp_q;
  logic [2:0]         word_q;
  logic               fine_q;
  logic [5:0]         read_q;
  logic [5:0]         left_q;
  logic [5:0]         right_q;
  logic [2:0]         last_word_q;
  logic               right_read_q;
  logic [1:0]         edge_cycle_q;
  tile_desc_t         desc_q;
  logic [2:0]         strobe_q;
  logic [2:0]         first_q;
  logic [2:0]         last_q;

  logic               issue;
  logic               issue_first;
  logic               issue_last;
  logic               last_read;
  logic [3:0]         y;
  logic               left_out;
  logic               right_out;
  logic               far_left;
  logic [2:0]         left_limit;
  logic [2:0]         right_limit;
  logic [5:0]         ahead;
  logic [5:0]         beyond;
  logic [5:0]         left;
  logic [5:0]         right;

  // Three read cycles per row, at most two rows in flight to the crossbar
  assign issue_first = busy_q & (phase_q == 2'd0) & (credits_q != 2'd2);
  assign issue_last  = busy_q & (phase_q == 2'd2);
  assign issue       = issue_first | (busy_q & (phase_q != 2'd0));
  assign last_read   = issue_last & (row_q == 4'(ROWS - 1));
  assign free        = ~busy_q | last_read;
  assign busy        = busy_q;

  // Slot p of a row holds word floor(x/2) + p of the span, two pairs.
  // Picture edges fall on word boundaries, so a slot is either read or a
  // copy of an edge pair. The span start is not clamped, and the fetch
  // window's ends are.
  assign left_out    = signed'(start_x) < 0;
  assign right_out   = ~left_out & (signed'(start_x) > signed'({5'b00000, start_x_first}));
  assign far_left    = signed'(start_x) < -16'sd12;
  assign left_limit  = start_x_first[3:1] - start_x[3:1];
  assign right_limit = start_x_last - start_x[3:1];

  // Words outside the fetch window are not read, as in the luma reader
  assign ahead       = ~(6'h3f << left_limit);
  assign beyond      = 6'h3e << right_limit;

  for (genvar p = 0; p < 6; p++) begin : g_slot
    localparam logic signed [4:0] NEG_P = 5'(-p);
    assign left[p]  = left_out & (far_left | (signed'({start_x[4], start_x[4:1]}) < NEG_P));
    assign right[p] = right_out | beyond[p];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q    <= 1'b0;
      phase_q   <= '0;
      row_q     <= '0;
      credits_q <= '0;
    end else begin
      credits_q <= credits_q + 2'(issue_first) - 2'(row_delivered);
      if (start) begin
        busy_q  <= 1'b1;
        phase_q <= '0;
        row_q   <= '0;
      end else if (issue) begin
        phase_q <= issue_last ? 2'd0 : phase_q + 2'd1;
        if (issue_last)
          row_q <= row_q + 1'b1;
        if (last_read)
          busy_q <= 1'b0;
      end
    end
  end

  // Read only the rows of the fetch window: span rows 0 to th/2 + 2 with a
  // vertical fraction, else rows 1 to th/2
  always_ff @(posedge clk) begin
    if (start) begin
      fetch_row_q <= (start_desc.chroma_fy != 3'd0);
      if (start_desc.chroma_fy != 3'd0)
        last_row_q <= start_desc.full_height ? 4'd10 : 4'd6;
      else
        last_row_q <= start_desc.full_height ? 4'd8 : 4'd4;
    end else if (issue_last) begin
      if (row_q == last_row_q)
        fetch_row_q <= 1'b0;
      else if (row_q == 4'd0)
        fetch_row_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      y_q          <= signed'(start_y);
      hyp_q        <= start_desc.hyp;
      desc_q       <= start_desc;
      word_q       <= start_x[3:1];
      fine_q       <= start_x[0];
      left_q       <= left;
      right_q      <= right;
      read_q       <= ~left & ~right & ~ahead;
      last_word_q  <= start_x_last;
      right_read_q <= right_out;
      edge_cycle_q <= right_out ? 2'd0 : right_limit[2:1];
    end else if (issue_last) begin
      y_q <= y_q + 16'sd1;
    end
  end

  // Rows above and below the picture read the edge row
  always_comb begin
    if (y_q < 0)
      y = '0;
    else if (y_q >= signed'({4'b0000, height}))
      y = 4'(height - 12'd1);
    else
      y = y_q[3:0];
  end

  // Bank b reads slot 2k + (b xor first word) in cycle k. The first cycle
  // also reads the edge word that a fully outside window copies.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       position;
    logic       wrap;
    logic [1:0] line_col;
    logic       left_edge;
    logic       right_edge;
    logic       first_cycle;
    assign {wrap, position} = 2'(b) - {1'b0, word_q[0]};
    assign first_cycle  = (phase_q == 2'd0);
    assign left_edge    = (b == 0) & left_q[0] & first_cycle;
    assign right_edge   = right_read_q & (last_word_q[0] == 1'(b)) & first_cycle;
    assign bank_read[b] = fetch_row_q & issue & (read_q[{phase_q, position}] | left_edge | right_edge);
    always_comb begin
      if (left_edge)
        line_col = 2'd0;
      else if (right_edge)
        line_col = last_word_q[2:1];
      else
        line_col = word_q[2:1] + phase_q + 2'(wrap);
    end
    assign bank_addr[b] = {hyp_q, y[3:2], line_col, y[1:0]};
  end

  // First words reach the bank outputs three cycles after the read
  always_ff @(posedge clk) begin
    if (rst)
      strobe_q <= '0;
    else
      strobe_q <= {strobe_q[1:0], issue_first};
  end

  always_ff @(posedge clk) begin
    first_q <= {first_q[1:0], row_q == 4'd0};
    last_q  <= {last_q[1:0], row_q == 4'(ROWS - 1)};
  end

  assign row_strobe     = strobe_q[2];
  assign row_first      = first_q[2];
  assign row_last       = last_q[2];
  assign row_desc       = desc_q;
  assign row_rotate     = word_q[0];
  assign row_fine       = fine_q;
  assign row_left       = left_q;
  assign row_right      = right_q;
  assign row_edge_bank  = last_word_q[0];
  assign row_edge_cycle = edge_cycle_q;
  assign idle           = ~busy_q & (credits_q == 2'd0);

endmodule
