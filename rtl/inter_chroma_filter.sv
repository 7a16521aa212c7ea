// Chroma interpolation filter
module inter_chroma_filter
  import inter_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,

  // Window rows, Cb and Cr interleaved
  input  logic        crow_valid,
  output logic        crow_ready,
  input  chroma_row_t crow,
  input  tile_desc_t  ctile,
  input  logic        crow_last,

  // Tile stream (a descriptor header, then 32 transfers of two pairs)
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_head,
  output logic        out_last,
  output logic [63:0] out_data,

  output logic        idle
);

  localparam int PHASES     = (4 + LANES - 1) / LANES;
  localparam int PW         = (PHASES > 1) ? $clog2(PHASES) : 1;

  // Three entries give three quarters of the full rate, which is enough
  // because a chroma tile needs 44 of the 92 cycles of a luma tile
  localparam int FIFO_DEPTH = 2;
  localparam int CAPACITY   = FIFO_DEPTH + 1;
  localparam int CW         = $clog2(CAPACITY + 1);

  // Sum widths (horizontal -8184 to 73658, vertical within 80 * 2**15)
  localparam int HSW        = 18;
  localparam int VSW        = 23;

  // Window stage
  logic [21:0][9:0] window;
  logic             win_valid;
  logic [1:0]       win_group;
  logic [PW-1:0]    win_phase;
  logic [3:0]       win_row;
  logic             win_first;
  tile_desc_t       win_tile;
  logic             win_last_phase;
  logic             win_produce;
  logic             win_go;
  logic             win_done;
  logic             row_take;
  logic             win_full;
  logic             win_ymirror;
  logic [3:0]       win_yposition;
  logic             win_yfull;
  logic [CW-1:0]    committed;
  logic             fifo_pop;

  // Horizontal lanes
  logic             hs1_valid;
  logic             hs1_head;
  logic             hs1_data;
  logic             hs1_last;
  logic [PW-1:0]    hs1_phase;
  logic             hs1_full;
  logic             hs1_ymirror;
  logic [3:0]       hs1_yposition;
  logic             hs1_yfull;
  logic [LANES-1:0][9:0]  hs1_center;
  logic signed [HSW-1:0]  hsum [LANES];

  logic             hs2_valid;
  logic             hs2_head;
  logic             hs2_data;
  logic             hs2_last;
  logic [PW-1:0]    hs2_phase;
  logic             hs2_yfull;
  logic [LANES-1:0][15:0] hs2_value;
  logic [3:0][15:0]       hgroup;

  // Line buffer of three rows by four groups, head group at index 0
  logic [3:0][15:0] lines [3][4];

  // Vertical lanes
  logic             vs1_valid;
  logic             vs1_head;
  logic             vs1_last;
  logic [PW-1:0]    vs1_phase;
  logic             vs1_full;
  logic [LANES-1:0][15:0] vs1_center;
  logic signed [VSW-1:0]  vsum [LANES];
  logic [LANES-1:0][15:0] pvalue;
  logic [3:0][15:0]       pword;

  logic             fifo_in_valid;
  logic             fifo_in_ready;
  logic [65:0]      fifo_in;
  logic [65:0]      fifo_out;
  logic             fifo_empty;

  // Positions 5/8 to 7/8 use the 3/8 to 1/8 taps reversed
  function automatic logic [3:0] position_select(input logic [2:0] f);
    case (f)
      3'd1, 3'd7: return 4'b0001;
      3'd2, 3'd6: return 4'b0010;
      3'd3, 3'd5: return 4'b0100;
      3'd4:       return 4'b1000;
      default:    return 4'b0000;
    endcase
  endfunction

  // Rows 3 to 10 give output rows 0 to 7, and row 0 group 0 the header
  assign win_last_phase = (win_phase == PW'(PHASES - 1));
  assign win_produce    = win_last_phase & ((win_row >= 4'd3) | ((win_row == 4'd0) & (win_group == 2'd0)));
  assign win_go         = win_valid & (~win_produce | (committed < CW'(CAPACITY)));
  assign win_done       = win_go & win_last_phase & (win_group == 2'd3);
  assign crow_ready     = ~win_valid | win_done;
  assign row_take       = crow_valid & crow_ready;
  assign fifo_pop       = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
      win_first <= 1'b1;
      win_group <= '0;
      win_phase <= '0;
      win_row   <= '0;
      committed <= '0;
    end else begin
      if (row_take) begin
        win_valid <= 1'b1;
        win_first <= crow_last;
        win_group <= '0;
        win_phase <= '0;
        win_row   <= win_first ? 4'd0 : win_row + 4'd1;
      end else if (win_go) begin
        if (win_done) begin
          win_valid <= 1'b0;
        end else if (win_last_phase) begin
          win_group <= win_group + 2'd1;
          win_phase <= '0;
        end else begin
          win_phase <= win_phase + PW'(1);
        end
      end
      committed <= committed + CW'(win_go & win_produce) - CW'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (row_take) begin
      window        <= crow;
      win_tile      <= ctile;
      win_full      <= (ctile.chroma_fx == 3'd0);
      win_ymirror   <= (ctile.chroma_fy > 3'd4);
      win_yposition <= position_select(ctile.chroma_fy);
      win_yfull     <= (ctile.chroma_fy == 3'd0);
    end else if (win_go & win_last_phase) begin
      for (int i = 0; i < 18; i++)
        window[i] <= window[i+4];
    end
  end

  // Horizontal lanes, output sample s using samples s, s+2, s+4 and s+6
  for (genvar lane = 0; lane < LANES; lane++) begin : g_hlane
    logic [3:0][9:0] taps;
    logic            mirror;
    logic [3:0]      position;
    logic            rounding;

    // Give each lane its own copy of the tap selects, to split their fanout.
    // The keep attribute stops synthesis from merging the copies.
    // A tile with a vertical fraction rounds its horizontal sums.
    (* keep *)
    always_ff @(posedge clk) begin
      if (row_take) begin
        mirror   <= (ctile.chroma_fx > 3'd4);
        position <= position_select(ctile.chroma_fx);
        rounding <= (ctile.chroma_fy != 3'd0);
      end
    end

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        taps[k] = window[2*k + lane];
        for (int ph = 1; ph < PHASES; ph++) begin
          if ((int'(win_phase) == ph) && (ph * LANES + lane < 4))
            taps[k] = window[2*k + ph * LANES + lane];
        end
      end
    end

    inter_chroma_tap #(
      .IW        (10),
      .SIGNED_IN (1'b0),
      .SW        (HSW)
    ) u_tap (
      .clk      (clk),
      .taps     (taps),
      .mirror   (mirror),
      .position (position),
      .rounding (rounding),
      .sum      (hsum[lane])
    );

    always_ff @(posedge clk) begin
      hs1_center[lane] <= taps[1];
    end

    always_ff @(posedge clk) begin
      if (hs1_full)
        hs2_value[lane] <= {2'b00, hs1_center[lane], 4'b0000};
      else
        hs2_value[lane] <= hsum[lane][HSW-1:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hs1_valid <= 1'b0;
      hs2_valid <= 1'b0;
    end else begin
      hs1_valid <= win_go;
      hs2_valid <= hs1_valid;
    end
  end

  always_ff @(posedge clk) begin
    hs1_head      <= win_produce & (win_row == 4'd0);
    hs1_data      <= (win_row >= 4'd3);
    hs1_last      <= (win_row == 4'd10) & (win_group == 2'd3);
    hs1_phase     <= win_phase;
    hs1_full      <= win_full;
    hs1_ymirror   <= win_ymirror;
    hs1_yposition <= win_yposition;
    hs1_yfull     <= win_yfull;
    hs2_head      <= hs1_head;
    hs2_data      <= hs1_data;
    hs2_last      <= hs1_last;
    hs2_phase     <= hs1_phase;
    hs2_yfull     <= hs1_yfull;
  end

  // Gather the phases of a group for the line buffer
  if (PHASES > 1) begin : g_hgather
    logic [PHASES-2:0][LANES-1:0][15:0] held;

    always_ff @(posedge clk) begin
      for (int ph = 0; ph < PHASES - 1; ph++) begin
        if (hs2_valid && (int'(hs2_phase) == ph))
          held[ph] <= hs2_value;
      end
    end

    always_comb begin
      for (int c = 0; c < 4; c++) begin
        if (c / LANES == PHASES - 1)
          hgroup[c] = hs2_value[c % LANES];
        else
          hgroup[c] = held[c / LANES][c % LANES];
      end
    end
  end else begin : g_hdirect
    always_comb begin
      for (int c = 0; c < 4; c++)
        hgroup[c] = hs2_value[c];
    end
  end

  // Rotate the line buffer by one group once a group is complete
  always_ff @(posedge clk) begin
    if (hs2_valid && (hs2_phase == PW'(PHASES - 1))) begin
      for (int j = 0; j < 3; j++) begin
        for (int g = 0; g < 3; g++)
          lines[j][g] <= lines[j][g+1];
      end
      lines[0][3] <= hgroup;
      lines[1][3] <= lines[0][0];
      lines[2][3] <= lines[1][0];
    end
  end

  // Vertical lanes, taps being rows r-3, r-2, r-1 and the new row r
  for (genvar lane = 0; lane < LANES; lane++) begin : g_vlane
    logic [3:0][15:0] taps;
    logic             ymirror;
    logic [3:0]       yposition;

    // Give each lane its own copy of the tap selects, to split their fanout.
    // The keep attribute stops synthesis from merging the copies.
    (* keep *)
    always_ff @(posedge clk) begin
      ymirror   <= hs1_ymirror;
      yposition <= hs1_yposition;
    end

    always_comb begin
      taps[0] = lines[2][0][lane];
      taps[1] = lines[1][0][lane];
      taps[2] = lines[0][0][lane];
      taps[3] = hs2_value[lane];
      for (int ph = 1; ph < PHASES; ph++) begin
        if ((int'(hs2_phase) == ph) && (ph * LANES + lane < 4)) begin
          taps[0] = lines[2][0][ph * LANES + lane];
          taps[1] = lines[1][0][ph * LANES + lane];
          taps[2] = lines[0][0][ph * LANES + lane];
        end
      end
    end

    inter_chroma_tap #(
      .IW        (16),
      .SIGNED_IN (1'b1),
      .SW        (VSW)
    ) u_tap (
      .clk      (clk),
      .taps     (taps),
      .mirror   (ymirror),
      .position (yposition),
      .rounding (1'b0),
      .sum      (vsum[lane])
    );

    always_ff @(posedge clk) begin
      vs1_center[lane] <= taps[1];
    end

    // Saturate (sum >> 6) to 16 bits
    logic signed [VSW-7:0] scaled;

    assign scaled = vsum[lane][VSW-1:6];

    always_comb begin
      if (vs1_full)
        pvalue[lane] = vs1_center[lane];
      else if (scaled[VSW-7] != scaled[VSW-8])
        pvalue[lane] = {scaled[VSW-7], {15{~scaled[VSW-7]}}};
      else
        pvalue[lane] = scaled[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      vs1_valid <= 1'b0;
    else
      vs1_valid <= hs2_valid & (hs2_head | hs2_data);
  end

  always_ff @(posedge clk) begin
    vs1_head  <= hs2_head;
    vs1_last  <= hs2_last;
    vs1_phase <= hs2_phase;
    vs1_full  <= hs2_yfull;
  end

  // Gather the phases of a transfer
  if (PHASES > 1) begin : g_vgather
    logic [PHASES-2:0][LANES-1:0][15:0] held;

    always_ff @(posedge clk) begin
      for (int ph = 0; ph < PHASES - 1; ph++) begin
        if (vs1_valid && (int'(vs1_phase) == ph))
          held[ph] <= pvalue;
      end
    end

    always_comb begin
      for (int c = 0; c < 4; c++) begin
        if (c / LANES == PHASES - 1)
          pword[c] = pvalue[c % LANES];
        else
          pword[c] = held[c / LANES][c % LANES];
      end
    end
  end else begin : g_vdirect
    always_comb begin
      for (int c = 0; c < 4; c++)
        pword[c] = pvalue[c];
    end
  end

  assign fifo_in_valid = vs1_valid & (vs1_phase == PW'(PHASES - 1));
  // The window keeps the descriptor until the next tile's first row, long
  // after the header has left
  assign fifo_in       = {vs1_head, vs1_last, vs1_head ? 64'(win_tile) : pword};

  inter_fifo #(
    .WIDTH (66),
    .DEPTH (FIFO_DEPTH)
  ) u_out_fifo (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (fifo_in_valid),
    .in_ready  (fifo_in_ready),
    .in_data   (fifo_in),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (fifo_out),
    .empty     (fifo_empty)
  );

  assign out_head = fifo_out[65];
  assign out_last = fifo_out[64];
  assign out_data = fifo_out[63:0];

  assign idle = ~win_valid & ~hs1_valid & ~hs2_valid & ~vs1_valid & fifo_empty;

  // Checks
  a_fifo_room : assert property (@(posedge clk) disable iff (rst)
    !fifo_in_valid || fifo_in_ready);

endmodule
