// Luma interpolation filter
module inter_luma_filter
  import inter_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,

  // Window rows
  input  logic        lrow_valid,
  output logic        lrow_ready,
  input  luma_row_t   lrow,
  input  tile_desc_t  ltile,
  input  logic        lrow_last,

  // Tile stream (a descriptor header, then 64 strip rows)
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_head,
  output logic        out_last,
  output logic [63:0] out_data,

  output logic        idle
);

  localparam int PHASES     = (4 + LANES - 1) / LANES;
  localparam int PW         = (PHASES > 1) ? $clog2(PHASES) : 1;

  // A result holds its entry for seven cycles from its read to its pop, so
  // six entries and the head keep one read per cycle
  localparam int FIFO_DEPTH = 6;
  localparam int CAPACITY   = FIFO_DEPTH + 1;
  localparam int CW         = $clog2(CAPACITY + 1);

  // Sum widths (horizontal -24552 to 90026, vertical within 112 * 2**15)
  localparam int HSW        = 18;
  localparam int VSW        = 23;

  // Horizontal pass

  logic [22:0][9:0] window;
  logic             win_valid;
  logic [1:0]       win_group;
  logic [PW-1:0]    win_phase;
  logic [4:0]       win_row;
  logic             win_bank;
  logic             win_full;
  logic             win_first;
  logic             win_last_phase;
  logic             win_done;
  logic             row_take;
  logic             bank_free;

  logic             next_bank;
  logic [1:0]       bank_busy;
  logic [1:0]       bank_ready;
  tile_desc_t       bank_tile [2];

  logic             hs1_valid;
  logic [1:0]       hs1_group;
  logic [PW-1:0]    hs1_phase;
  logic [4:0]       hs1_row;
  logic             hs1_bank;
  logic             hs1_full;
  logic [LANES-1:0][9:0]  hs1_center;
  logic signed [HSW-1:0]  hsum [LANES];
  logic [LANES-1:0][15:0] hvalue;
  logic [3:0][15:0]       hword;
  logic             hwrite;
  logic             hwrite_end;
  logic [7:0]       hwrite_addr;

  logic             vbank;
  logic [1:0]       vstrip;
  logic [4:0]       vrow;
  logic [PW-1:0]    vpace;
  logic             vproduce;
  logic             vhead;
  logic             vlast;
  logic             vissue;
  logic [7:0]       vread_addr;
  logic [CW-1:0]    committed;
  logic             fifo_pop;

  logic [3:0]       tok_valid;
  logic [3:0]       tok_head;
  logic [3:0]       tok_data;
  logic [3:0]       tok_last;
  logic [2:0]       tok_bank;
  logic [PW-1:0]    tap_phase;
  logic             tap_last_phase;

  logic [63:0]      ram_rdata [2];
  logic [1:0]       ram_rvalid;
  logic [63:0]      newest;
  logic [63:0]      rows [8];
  /* verilator lint_off UNUSEDSIGNAL */
  tile_desc_t       early_tile;
  /* verilator lint_on UNUSEDSIGNAL */
  tile_desc_t       read_tile;
  tile_desc_t       vtile;
  logic             vmirror;
  logic             vhalf;
  logic             vfull;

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

  // A tile may take a bank in the cycle of the bank's last read, because its
  // first write reaches the SRAM two cycles later
  assign win_last_phase = (win_phase == PW'(PHASES - 1));
  assign win_done       = win_valid & win_last_phase & (win_group == 2'd3);
  assign bank_free      = ~bank_busy[next_bank] | (vissue & vlast & (vbank == next_bank));
  assign lrow_ready     = (~win_valid | win_done) & (~win_first | bank_free);
  assign row_take       = lrow_valid & lrow_ready;

  // Take a row, then walk its four groups, shifting by one group each time
  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
      win_first <= 1'b1;
      win_group <= '0;
      win_phase <= '0;
      win_row   <= '0;
      win_bank  <= 1'b0;
      next_bank <= 1'b0;
    end else if (row_take) begin
      win_valid <= 1'b1;
      win_first <= lrow_last;
      win_group <= '0;
      win_phase <= '0;
      win_row   <= win_first ? 5'd0 : win_row + 5'd1;
      if (win_first) begin
        win_bank  <= next_bank;
        next_bank <= ~next_bank;
      end
    end else if (win_valid) begin
      if (win_done) begin
        win_valid <= 1'b0;
      end else if (win_last_phase) begin
        win_group <= win_group + 2'd1;
        win_phase <= '0;
      end else begin
        win_phase <= win_phase + PW'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_take) begin
      window     <= lrow;
      win_full   <= (ltile.luma_fx == 2'd0);
    end else if (win_valid & win_last_phase) begin
      for (int i = 0; i < 19; i++)
        window[i] <= window[i+4];
    end
  end

  // Record the descriptor when a tile takes its bank
  always_ff @(posedge clk) begin
    if (row_take & win_first)
      bank_tile[next_bank] <= ltile;
  end

  // Horizontal lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_hlane
    logic [7:0][9:0] taps;
    logic            mirror;
    logic            half;
    logic            rounding;

    // Give each lane its own copy of the tap selects, to split their fanout.
    // The keep attribute stops synthesis from merging the copies.
    // A tile with a vertical fraction rounds its horizontal sums.
    (* keep *)
    always_ff @(posedge clk) begin
      if (row_take) begin
        mirror   <= (ltile.luma_fx == 2'd3);
        half     <= (ltile.luma_fx == 2'd2);
        rounding <= (ltile.luma_fy != 2'd0);
      end
    end

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        taps[k] = window[k + lane];
        for (int ph = 1; ph < PHASES; ph++) begin
          if ((int'(win_phase) == ph) && (ph * LANES + lane < 4))
            taps[k] = window[k + ph * LANES + lane];
        end
      end
    end

    inter_luma_tap #(
      .IW        (10),
      .SIGNED_IN (1'b0),
      .SW        (HSW)
    ) u_tap (
      .clk      (clk),
      .taps     (taps),
      .mirror   (mirror),
      .half     (half),
      .rounding (rounding),
      .sum      (hsum[lane])
    );

    always_ff @(posedge clk) begin
      hs1_center[lane] <= taps[3];
    end

    assign hvalue[lane] = hs1_full ? {2'b00, hs1_center[lane], 4'b0000} : hsum[lane][HSW-1:2];
  end

  always_ff @(posedge clk) begin
    if (rst)
      hs1_valid <= 1'b0;
    else
      hs1_valid <= win_valid;
  end

  always_ff @(posedge clk) begin
    hs1_group <= win_group;
    hs1_phase <= win_phase;
    hs1_row   <= win_row;
    hs1_bank  <= win_bank;
    hs1_full  <= win_full;
  end

  // Gather the phases of a group into one word
  if (PHASES > 1) begin : g_hgather
    logic [PHASES-2:0][LANES-1:0][15:0] held;

    always_ff @(posedge clk) begin
      for (int ph = 0; ph < PHASES - 1; ph++) begin
        if (hs1_valid && (int'(hs1_phase) == ph))
          held[ph] <= hvalue;
      end
    end

    always_comb begin
      for (int c = 0; c < 4; c++) begin
        if (c / LANES == PHASES - 1)
          hword[c] = hvalue[c % LANES];
        else
          hword[c] = held[c / LANES][c % LANES];
      end
    end
  end else begin : g_hdirect
    always_comb begin
      for (int c = 0; c < 4; c++)
        hword[c] = hvalue[c];
    end
  end

  // Address words by group (bits 6:5) and window row (bits 4:0)
  assign hwrite      = hs1_valid & (hs1_phase == PW'(PHASES - 1));
  assign hwrite_end  = hwrite & (hs1_group == 2'd3) & (hs1_row == 5'd22);
  assign hwrite_addr = {1'b0, hs1_group, hs1_row};

  // Vertical pass

  assign vproduce   = (vrow >= 5'd7) | vhead;
  assign vhead      = (vstrip == 2'd0) & (vrow == 5'd0);
  assign vlast      = (vstrip == 2'd3) & (vrow == 5'd22);
  assign vissue     = bank_ready[vbank] & (vpace == '0) & (~vproduce | (committed < CW'(CAPACITY)));
  assign vread_addr = {1'b0, vstrip, vrow};
  assign fifo_pop   = out_valid & out_ready;

  // Read each strip top to bottom, one word per PHASES cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      vbank     <= 1'b0;
      vstrip    <= '0;
      vrow      <= '0;
      vpace     <= '0;
      committed <= '0;
    end else begin
      if (vissue) begin
        vpace <= PW'(PHASES - 1);
        if (vrow == 5'd22) begin
          vrow   <= '0;
          vstrip <= vstrip + 2'd1;
          if (vstrip == 2'd3)
            vbank <= ~vbank;
        end else begin
          vrow <= vrow + 5'd1;
        end
      end else if (vpace != '0) begin
        vpace <= vpace - PW'(1);
      end
      committed <= committed + CW'(vissue & vproduce) - CW'(fifo_pop);
    end
  end

  // Track bank ownership. A bank is busy from its first row until its last
  // read, and ready from its last write until its last read.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy  <= '0;
      bank_ready <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (row_take & win_first & (next_bank == 1'(b)))
          bank_busy[b] <= 1'b1;
        else if (vissue & vlast & (vbank == 1'(b)))
          bank_busy[b] <= 1'b0;

        if (hwrite_end & (hs1_bank == 1'(b)))
          bank_ready[b] <= 1'b1;
        else if (vissue & vlast & (vbank == 1'(b)))
          bank_ready[b] <= 1'b0;
      end
    end
  end

  // Horizontal-pass SRAMs
  logic [1:0] ram_req;
  logic [1:0] ram_we;
  logic [7:0] ram_addr [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ram_we[b]   = hwrite & (hs1_bank == 1'(b));
      ram_req[b]  = ram_we[b] | (vissue & (vbank == 1'(b)));
      ram_addr[b] = ram_we[b] ? hwrite_addr : vread_addr;
    end
  end

  inter_sram #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_hpass_ram0 (
    .clk    (clk),
    .rst    (rst),
    .req    (ram_req[0]),
    .we     (ram_we[0]),
    .addr   (ram_addr[0]),
    .wdata  (hword),
    .rdata  (ram_rdata[0]),
    .rvalid (ram_rvalid[0])
  );

  inter_sram #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_hpass_ram1 (
    .clk    (clk),
    .rst    (rst),
    .req    (ram_req[1]),
    .we     (ram_we[1]),
    .addr   (ram_addr[1]),
    .wdata  (hword),
    .rdata  (ram_rdata[1]),
    .rvalid (ram_rvalid[1])
  );

  // Delay the read tokens to the SRAM latency. Stage 3 is the tap stage and
  // holds a word for its phases.
  assign tap_last_phase = (tap_phase == PW'(PHASES - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      tok_valid <= '0;
      tap_phase <= '0;
    end else begin
      tok_valid[0] <= vissue;
      tok_valid[1] <= tok_valid[0];
      tok_valid[2] <= tok_valid[1];
      tok_valid[3] <= tok_valid[2] | (tok_valid[3] & ~tap_last_phase);
      if (tok_valid[3])
        tap_phase <= tap_last_phase ? '0 : tap_phase + PW'(1);
    end
  end

  always_ff @(posedge clk) begin
    tok_head[0] <= vhead;
    tok_data[0] <= vrow >= 5'd7;
    tok_last[0] <= vlast;
    tok_bank[0] <= vbank;
    for (int i = 1; i < 3; i++) begin
      tok_head[i] <= tok_head[i-1];
      tok_data[i] <= tok_data[i-1];
      tok_last[i] <= tok_last[i-1];
      tok_bank[i] <= tok_bank[i-1];
    end
    if (tok_valid[2]) begin
      tok_head[3] <= tok_head[2];
      tok_data[3] <= tok_data[2];
      tok_last[3] <= tok_last[2];
    end
  end

  // Shift each word into the eight-row tap window. For the 3/4 position the
  // window shifts the other way, which reverses the taps without a
  // multiplexer in the lanes.
  assign newest = tok_bank[2] ? ram_rdata[1] : ram_rdata[0];

  always_ff @(posedge clk) begin
    if (tok_valid[2]) begin
      if (vmirror) begin
        rows[0] <= newest;
        for (int k = 1; k < 8; k++)
          rows[k] <= rows[k-1];
      end else begin
        rows[7] <= newest;
        for (int k = 0; k < 7; k++)
          rows[k] <= rows[k+1];
      end
    end
  end

  // Take the direction before a tile's first word and the rest with it
  assign early_tile = bank_tile[tok_bank[1]];
  assign read_tile  = bank_tile[tok_bank[2]];

  always_ff @(posedge clk) begin
    if (tok_valid[1] & tok_head[1])
      vmirror <= (early_tile.luma_fy == 2'd3);
  end

  always_ff @(posedge clk) begin
    if (tok_valid[2] & tok_head[2]) begin
      vtile <= read_tile;
      vhalf <= (read_tile.luma_fy == 2'd2);
      vfull <= (read_tile.luma_fy == 2'd0);
    end
  end

  // Vertical lanes, tap k being window row (output row + k)
  for (genvar lane = 0; lane < LANES; lane++) begin : g_vlane
    logic [7:0][15:0] taps;

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        taps[k] = rows[k][16*lane +: 16];
        for (int ph = 1; ph < PHASES; ph++) begin
          if ((int'(tap_phase) == ph) && (ph * LANES + lane < 4))
            taps[k] = rows[k][16*(ph*LANES+lane) +: 16];
        end
      end
    end

    inter_luma_tap #(
      .IW        (16),
      .SIGNED_IN (1'b1),
      .SW        (VSW)
    ) u_tap (
      .clk      (clk),
      .taps     (taps),
      .mirror   (1'b0),
      .half     (vhalf),
      .rounding (1'b0),
      .sum      (vsum[lane])
    );

    always_ff @(posedge clk) begin
      vs1_center[lane] <= taps[3];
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
      vs1_valid <= tok_valid[3] & (tok_head[3] | tok_data[3]);
  end

  always_ff @(posedge clk) begin
    vs1_head  <= tok_head[3];
    vs1_last  <= tok_last[3];
    vs1_phase <= tap_phase;
    vs1_full  <= vfull;
  end

  // Gather the phases of a strip row into one transfer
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

  // Output FIFO, with reads issued only against free entries
  assign fifo_in_valid = vs1_valid & (vs1_phase == PW'(PHASES - 1));
  assign fifo_in       = {vs1_head, vs1_last, vs1_head ? 64'(vtile) : pword};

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

  assign idle = ~win_valid & ~hs1_valid & (bank_busy == 2'b00) & (tok_valid == 4'b0000)
              & ~vs1_valid & fifo_empty;

  // Checks
  a_bank_port : assert property (@(posedge clk) disable iff (rst)
    !(hwrite && vissue && (hs1_bank == vbank)));
  a_read_return : assert property (@(posedge clk) disable iff (rst)
    tok_valid[2] == (ram_rvalid != 2'b00));
  a_fifo_room : assert property (@(posedge clk) disable iff (rst)
    !fifo_in_valid || fifo_in_ready);

endmodule
