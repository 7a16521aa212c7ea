// Luma window row reader
module inter_cache_luma_reader
  import inter_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic [12:0]     cfg_height,

  // Tile entering the pass
  input  logic            start,
  input  tile_desc_t      start_desc,
  input  logic [15:0]     start_x,
  input  logic [11:0]     start_x_first,
  input  logic [3:0]      start_x_last,
  input  logic [15:0]     start_y,
  output logic            busy,
  output logic            free,

  // Bank reads
  output logic [3:0]      bank_read,
  output logic [3:0][7:0] bank_addr,

  // Row strobes and tile parameters for the crossbar
  output logic            row_strobe,
  output logic            row_first,
  output logic            row_last,
  output tile_desc_t      row_desc,
  output logic [1:0]      row_rotate,
  output logic [1:0]      row_fine,
  output logic [6:0]      row_left,
  output logic [6:0]      row_right,
  output logic [1:0]      row_edge_bank,
  output logic            row_edge_second,
  input  logic            row_delivered,

  output logic            idle
);

  localparam int ROWS = 23;

  logic               busy_q;
  logic               second_q;
  logic [4:0]         row_q;
  logic [4:0]         last_row_q;
  logic               fetch_row_q;
  logic signed [15:0] y_q;
  logic [1:0]         credits_q;
  logic               hyp_q;
  logic [3:0]         group_q;
  logic [1:0]         fine_q;
  logic [7:0]         read_q;
  logic [6:0]         left_q;
  logic [6:0]         right_q;
  logic [3:0]         last_group_q;
  logic               right_read_q;
  logic               edge_second_q;
  tile_desc_t         desc_q;
  logic [2:0]         strobe_q;
  logic [2:0]         first_q;
  logic [2:0]         last_q;

  logic               issue_first;
  logic               issue_second;
  logic               last_read;
  logic [4:0]         y;
  logic               left_out;
  logic               right_out;
  logic               far_left;
  logic [2:0]         left_limit;
  logic [2:0]         right_limit;
  logic [6:0]         ahead;
  logic [6:0]         beyond;
  logic [6:0]         left;
  logic [6:0]         right;

  // Two read cycles per row, at most two rows in flight to the crossbar
  assign issue_first  = busy_q & ~second_q & (credits_q != 2'd2);
  assign issue_second = busy_q & second_q;
  assign last_read    = issue_second & (row_q == 5'(ROWS - 1));
  assign free         = ~busy_q | last_read;
  assign busy         = busy_q;

  // Slot p of a row holds group floor(x/4) + p of the span. Picture edges
  // fall on group boundaries, so a slot is either read or a copy of an edge
  // sample. The span start is not clamped, and the fetch window's ends are.
  assign left_out    = signed'(start_x) < 0;
  assign right_out   = ~left_out & (signed'(start_x) > signed'({4'b0000, start_x_first}));
  assign far_left    = signed'(start_x) < -16'sd28;
  assign left_limit  = start_x_first[4:2] - start_x[4:2];
  assign right_limit = start_x_last[2:0] - start_x[4:2];

  // Groups outside the fetch window are never used, and their lines may be
  // filling for the next tile, so they are not read. Past the window's last
  // group the slots copy an edge sample, which is right at the picture edge.
  assign ahead       = ~(7'h7f << left_limit);
  assign beyond      = 7'h7e << right_limit;

  for (genvar p = 0; p < 7; p++) begin : g_slot
    localparam logic signed [4:0] NEG_P = 5'(-p);
    assign left[p]  = left_out & (far_left | (signed'({start_x[5], start_x[5:2]}) < NEG_P));
    assign right[p] = right_out | beyond[p];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q    <= 1'b0;
      second_q  <= 1'b0;
      row_q     <= '0;
      credits_q <= '0;
    end else begin
      credits_q <= credits_q + 2'(issue_first) - 2'(row_delivered);
      if (start) begin
        busy_q   <= 1'b1;
        second_q <= 1'b0;
        row_q    <= '0;
      end else if (issue_first) begin
        second_q <= 1'b1;
      end else if (issue_second) begin
        second_q <= 1'b0;
        row_q    <= row_q + 1'b1;
        if (last_read)
          busy_q <= 1'b0;
      end
    end
  end

  // Read only the rows of the fetch window: span rows 0 to th + 6 with a
  // vertical fraction, else rows 3 to th + 2. The other rows keep their
  // cycles, so that the pass time stays the same.
  // Every load sets bit 1 of the last row. The reset keeps it a flip-flop:
  // with no reset and no initial value, synthesis would tie it to 1, and the
  // netlist could not be proved against this RTL.
  always_ff @(posedge clk) begin
    if (rst)
      last_row_q <= 5'd0;
    else if (start) begin
      if (start_desc.luma_fy != 2'd0)
        last_row_q <= start_desc.full_height ? 5'd22 : 5'd14;
      else
        last_row_q <= start_desc.full_height ? 5'd18 : 5'd10;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_row_q <= (start_desc.luma_fy != 2'd0);
    end else if (issue_second) begin
      if (row_q == last_row_q)
        fetch_row_q <= 1'b0;
      else if (row_q == 5'd2)
        fetch_row_q <= 1'b1;
    end
  end

  // Slots to read: in the picture and inside the fetch window
  always_ff @(posedge clk) begin
    if (start) begin
      y_q           <= signed'(start_y);
      hyp_q         <= start_desc.hyp;
      desc_q        <= start_desc;
      group_q       <= start_x[5:2];
      fine_q        <= start_x[1:0];
      left_q        <= left;
      right_q       <= right;
      read_q        <= {1'b0, ~left & ~right & ~ahead};
      last_group_q  <= start_x_last;
      right_read_q  <= right_out;
      edge_second_q <= ~right_out & (right_limit >= 3'd4);
    end else if (issue_second) begin
      y_q <= y_q + 16'sd1;
    end
  end

  // Rows above and below the picture read the edge row
  always_comb begin
    if (y_q < 0)
      y = '0;
    else if (y_q >= signed'({3'b000, cfg_height}))
      y = 5'(cfg_height - 13'd1);
    else
      y = y_q[4:0];
  end

  // Bank b reads slot (b - first group) mod 4 in the first cycle, four on in
  // the second. The first cycle also reads the edge group that a fully
  // outside window copies: group 0 on bank 0, or the last group.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] position;
    logic       wrap;
    logic [1:0] line_col;
    logic       left_edge;
    logic       right_edge;
    assign {wrap, position} = 3'(b) - {1'b0, group_q[1:0]};
    assign left_edge    = (b == 0) & left_q[0];
    assign right_edge   = right_read_q & (last_group_q[1:0] == 2'(b));
    assign bank_read[b] = fetch_row_q & (second_q ? (issue_second & read_q[{1'b1, position}])
                                                 : (issue_first & (read_q[{1'b0, position}] | left_edge | right_edge)));
    always_comb begin
      if (left_edge & ~second_q)
        line_col = 2'd0;
      else if (right_edge & ~second_q)
        line_col = last_group_q[3:2];
      else
        line_col = group_q[3:2] + 2'(wrap) + 2'(second_q);
    end
    assign bank_addr[b] = {hyp_q, y[4:2], line_col, y[1:0]};
  end

  // First words reach the bank outputs three cycles after the read
  always_ff @(posedge clk) begin
    if (rst)
      strobe_q <= '0;
    else
      strobe_q <= {strobe_q[1:0], issue_first};
  end

  always_ff @(posedge clk) begin
    first_q <= {first_q[1:0], row_q == 5'd0};
    last_q  <= {last_q[1:0], row_q == 5'(ROWS - 1)};
  end

  assign row_strobe      = strobe_q[2];
  assign row_first       = first_q[2];
  assign row_last        = last_q[2];
  assign row_desc        = desc_q;
  assign row_rotate      = group_q[1:0];
  assign row_fine        = fine_q;
  assign row_left        = left_q;
  assign row_right       = right_q;
  assign row_edge_bank   = last_group_q[1:0];
  assign row_edge_second = edge_second_q;
  assign idle            = ~busy_q & (credits_q == 2'd0);

endmodule
