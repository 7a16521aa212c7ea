// Reference cache
module inter_ref_cache
  import inter_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Configuration
  input  logic [12:0]      cfg_height,
  input  logic [8:0]       cfg_luma_stride,
  input  logic [8:0]       cfg_chroma_stride,
  input  logic [3:0][39:0] cfg_luma_base,
  input  logic [3:0][39:0] cfg_chroma_base,
  input  logic             commit_pulse,

  // Tile from the scheduler
  input  logic             tile_valid,
  output logic             tile_ready,
  input  logic             tile_lookup,
  input  tile_desc_t       tile_desc,
  input  logic [1:0]       tile_refbuf,
  input  logic [15:0]      tile_luma_x,
  input  logic [11:0]      tile_luma_x_first,
  input  logic [3:0]       tile_luma_x_last,
  input  logic [15:0]      tile_luma_y,
  input  logic [9:0]       tile_luma_row_first,
  input  logic [2:0]       tile_luma_row_last,
  input  logic [15:0]      tile_chroma_x,
  input  logic [10:0]      tile_chroma_x_first,
  input  logic [2:0]       tile_chroma_x_last,
  input  logic [15:0]      tile_chroma_y,
  input  logic [8:0]       tile_chroma_row_first,
  input  logic [1:0]       tile_chroma_row_last,

  // Line reads
  output logic             luma_ar_valid,
  input  logic             luma_ar_ready,
  output logic [39:0]      luma_ar_addr,
  output logic             chroma_ar_valid,
  input  logic             chroma_ar_ready,
  output logic [39:0]      chroma_ar_addr,

  // Fill beats
  input  logic             luma_beat_valid,
  output logic             luma_beat_ready,
  input  logic             chroma_beat_valid,
  output logic             chroma_beat_ready,
  input  logic [127:0]     beat_data,

  // Window rows
  output logic             lrow_valid,
  input  logic             lrow_ready,
  output luma_row_t        lrow,
  output tile_desc_t       ltile,
  output logic             lrow_last,
  output logic             crow_valid,
  input  logic             crow_ready,
  output chroma_row_t      crow,
  output tile_desc_t       ctile,
  output logic             crow_last,

  output logic             idle
);

  logic [7:0]       luma_row_mask;
  logic [3:0]       luma_col_mask;
  logic [20:0]      luma_miss;
  logic [3:0]       chroma_row_mask;
  logic [3:0]       chroma_col_mask;
  logic [15:0]      chroma_miss;

  logic             luma_pass_hyp_q;
  logic [7:0]       luma_pass_row_q;
  logic [3:0]       luma_pass_col_q;
  logic             chroma_pass_hyp_q;
  logic [3:0]       chroma_pass_row_q;
  logic [3:0]       chroma_pass_col_q;

  logic             luma_line_room;
  logic [5:0]       luma_ar_entry;
  logic             luma_miss_empty;
  logic             chroma_line_room;
  logic [4:0]       chroma_ar_entry;
  logic             chroma_miss_empty;

  logic             luma_write;
  logic [2:0]       luma_write_beat;
  logic             luma_slot_free;
  logic [7:0]       luma_write_addr;
  logic [5:0]       luma_write_entry;
  logic             luma_fill_empty;
  logic             chroma_write;
  logic [1:0]       chroma_write_beat;
  logic             chroma_slot_free;
  logic [6:0]       chroma_write_addr;
  logic [4:0]       chroma_write_entry;
  logic             chroma_fill_empty;

  logic             start;
  logic             luma_busy;
  logic             luma_free;
  logic [3:0]       luma_read;
  logic [3:0][7:0]  luma_read_addr;
  logic             luma_strobe;
  logic             luma_first;
  logic             luma_last;
  tile_desc_t       luma_desc;
  logic [1:0]       luma_rotate;
  logic [1:0]       luma_fine;
  logic [6:0]       luma_left;
  logic [6:0]       luma_right;
  logic [1:0]       luma_edge_bank;
  logic             luma_edge_second;
  logic             luma_reader_idle;
  logic             chroma_busy;
  logic             chroma_free;
  logic [1:0]       chroma_read;
  logic [1:0][6:0]  chroma_read_addr;
  logic             chroma_strobe;
  logic             chroma_first;
  logic             chroma_last;
  tile_desc_t       chroma_desc;
  logic             chroma_rotate;
  logic             chroma_fine;
  logic [5:0]       chroma_left;
  logic [5:0]       chroma_right;
  logic             chroma_edge_bank;
  logic [1:0]       chroma_edge_cycle;
  logic             chroma_reader_idle;

  logic [3:0]       luma_req;
  logic [3:0]       luma_we;
  logic [3:0][7:0]  luma_addr;
  logic [3:0][63:0] luma_rdata;
  logic [3:0]       luma_rvalid;
  logic [1:0]       chroma_req;
  logic [1:0][6:0]  chroma_addr;
  logic [1:0][63:0] chroma_rdata;
  logic [1:0]       chroma_rvalid;

  // Tags
  inter_cache_tags #(
    .ROW_BITS    (3),
    .ROW_W       (10),
    .COL_W       (8),
    .WINDOW_ROWS (7),
    .WINDOW_COLS (3)
  ) u_luma_tags (
    .clk       (clk),
    .rst       (rst),
    .clear     (commit_pulse),
    .lookup    (tile_lookup),
    .hyp       (tile_desc.hyp),
    .refbuf    (tile_refbuf),
    .row_first (tile_luma_row_first),
    .row_last  (tile_luma_row_last),
    .col_first (tile_luma_x_first[11:4]),
    .col_last  (tile_luma_x_last[3:2]),
    .row_mask  (luma_row_mask),
    .col_mask  (luma_col_mask),
    .miss      (luma_miss)
  );

  inter_cache_tags #(
    .ROW_BITS    (2),
    .ROW_W       (9),
    .COL_W       (9),
    .WINDOW_ROWS (4),
    .WINDOW_COLS (4)
  ) u_chroma_tags (
    .clk       (clk),
    .rst       (rst),
    .clear     (commit_pulse),
    .lookup    (tile_lookup),
    .hyp       (tile_desc.hyp),
    .refbuf    (tile_refbuf),
    .row_first (tile_chroma_row_first),
    .row_last  (tile_chroma_row_last),
    .col_first (tile_chroma_x_first[10:2]),
    .col_last  (tile_chroma_x_last[2:1]),
    .row_mask  (chroma_row_mask),
    .col_mask  (chroma_col_mask),
    .miss      (chroma_miss)
  );

  // Window of the tile being read, whose entries no request may refill
  always_ff @(posedge clk) begin
    if (start) begin
      luma_pass_hyp_q   <= tile_desc.hyp;
      luma_pass_row_q   <= luma_row_mask;
      luma_pass_col_q   <= luma_col_mask;
      chroma_pass_hyp_q <= tile_desc.hyp;
      chroma_pass_row_q <= chroma_row_mask;
      chroma_pass_col_q <= chroma_col_mask;
    end
  end

  // Miss lists
  inter_cache_miss #(
    .ROW_BITS    (3),
    .ROW_W       (10),
    .COL_W       (8),
    .WINDOW_ROWS (7),
    .WINDOW_COLS (3),
    .LINE_SHIFT  (7)
  ) u_luma_miss (
    .clk           (clk),
    .rst           (rst),
    .stride        (cfg_luma_stride),
    .base          (cfg_luma_base),
    .lookup        (tile_lookup),
    .lookup_miss   (luma_miss),
    .hyp           (tile_desc.hyp),
    .refbuf        (tile_refbuf),
    .row_first     (tile_luma_row_first),
    .col_first     (tile_luma_x_first[11:4]),
    .pass_active   (luma_busy),
    .pass_hyp      (luma_pass_hyp_q),
    .pass_row_mask (luma_pass_row_q),
    .pass_col_mask (luma_pass_col_q),
    .line_room     (luma_line_room),
    .ar_valid      (luma_ar_valid),
    .ar_ready      (luma_ar_ready),
    .ar_addr       (luma_ar_addr),
    .ar_entry      (luma_ar_entry),
    .empty         (luma_miss_empty)
  );

  inter_cache_miss #(
    .ROW_BITS    (2),
    .ROW_W       (9),
    .COL_W       (9),
    .WINDOW_ROWS (4),
    .WINDOW_COLS (4),
    .LINE_SHIFT  (6)
  ) u_chroma_miss (
    .clk           (clk),
    .rst           (rst),
    .stride        (cfg_chroma_stride),
    .base          (cfg_chroma_base),
    .lookup        (tile_lookup),
    .lookup_miss   (chroma_miss),
    .hyp           (tile_desc.hyp),
    .refbuf        (tile_refbuf),
    .row_first     (tile_chroma_row_first),
    .col_first     (tile_chroma_x_first[10:2]),
    .pass_active   (chroma_busy),
    .pass_hyp      (chroma_pass_hyp_q),
    .pass_row_mask (chroma_pass_row_q),
    .pass_col_mask (chroma_pass_col_q),
    .line_room     (chroma_line_room),
    .ar_valid      (chroma_ar_valid),
    .ar_ready      (chroma_ar_ready),
    .ar_addr       (chroma_ar_addr),
    .ar_entry      (chroma_ar_entry),
    .empty         (chroma_miss_empty)
  );

  // Fills, in the bank cycles that the readers leave free. A luma beat is
  // half a row of its line and goes to one bank pair, a chroma beat is a row.
  assign luma_slot_free    = luma_write_beat[0] ? ~(luma_read[3] | luma_read[2])
                                                : ~(luma_read[1] | luma_read[0]);
  assign luma_write_addr   = {luma_write_entry, luma_write_beat[2:1]};
  assign chroma_slot_free  = ~(chroma_read[1] | chroma_read[0]);
  assign chroma_write_addr = {chroma_write_entry, chroma_write_beat};

  inter_cache_fill #(
    .ENTRY_W   (6),
    .BEAT_BITS (3),
    .LINES     (8)
  ) u_luma_fill (
    .clk         (clk),
    .rst         (rst),
    .issue       (luma_ar_valid & luma_ar_ready),
    .issue_entry (luma_ar_entry),
    .line_room   (luma_line_room),
    .beat_valid  (luma_beat_valid),
    .beat_ready  (luma_beat_ready),
    .slot_free   (luma_slot_free),
    .write       (luma_write),
    .write_beat  (luma_write_beat),
    .write_entry (luma_write_entry),
    .empty       (luma_fill_empty)
  );

  inter_cache_fill #(
    .ENTRY_W   (5),
    .BEAT_BITS (2),
    .LINES     (8)
  ) u_chroma_fill (
    .clk         (clk),
    .rst         (rst),
    .issue       (chroma_ar_valid & chroma_ar_ready),
    .issue_entry (chroma_ar_entry),
    .line_room   (chroma_line_room),
    .beat_valid  (chroma_beat_valid),
    .beat_ready  (chroma_beat_ready),
    .slot_free   (chroma_slot_free),
    .write       (chroma_write),
    .write_beat  (chroma_write_beat),
    .write_entry (chroma_write_entry),
    .empty       (chroma_fill_empty)
  );

  // A looked-up tile enters the pass once its misses are requested and
  // filled and both readers have issued their last reads. The next tile is
  // looked up only then, so a lookup never meets a line in flight and the
  // tags need no pending state.
  assign tile_ready = tile_valid & ~tile_lookup
                    & luma_miss_empty & luma_fill_empty
                    & chroma_miss_empty & chroma_fill_empty
                    & luma_free & chroma_free;
  assign start      = tile_ready;

  // Row readers
  inter_cache_luma_reader u_luma_reader (
    .clk           (clk),
    .rst           (rst),
    .cfg_height    (cfg_height),
    .start         (start),
    .start_desc    (tile_desc),
    .start_x       (tile_luma_x),
    .start_x_first (tile_luma_x_first),
    .start_x_last  (tile_luma_x_last),
    .start_y       (tile_luma_y),
    .busy          (luma_busy),
    .free          (luma_free),
    .bank_read     (luma_read),
    .bank_addr     (luma_read_addr),
    .row_strobe    (luma_strobe),
    .row_first     (luma_first),
    .row_last      (luma_last),
    .row_desc      (luma_desc),
    .row_rotate      (luma_rotate),
    .row_fine        (luma_fine),
    .row_left        (luma_left),
    .row_right       (luma_right),
    .row_edge_bank   (luma_edge_bank),
    .row_edge_second (luma_edge_second),
    .row_delivered (lrow_valid & lrow_ready),
    .idle          (luma_reader_idle)
  );

  inter_cache_chroma_reader u_chroma_reader (
    .clk           (clk),
    .rst           (rst),
    .height        (cfg_height[12:1]),
    .start         (start),
    .start_desc    (tile_desc),
    .start_x       (tile_chroma_x),
    .start_x_first (tile_chroma_x_first),
    .start_x_last  (tile_chroma_x_last),
    .start_y       (tile_chroma_y),
    .busy          (chroma_busy),
    .free          (chroma_free),
    .bank_read     (chroma_read),
    .bank_addr     (chroma_read_addr),
    .row_strobe    (chroma_strobe),
    .row_first     (chroma_first),
    .row_last      (chroma_last),
    .row_desc      (chroma_desc),
    .row_rotate     (chroma_rotate),
    .row_fine       (chroma_fine),
    .row_left       (chroma_left),
    .row_right      (chroma_right),
    .row_edge_bank  (chroma_edge_bank),
    .row_edge_cycle (chroma_edge_cycle),
    .row_delivered (crow_valid & crow_ready),
    .idle          (chroma_reader_idle)
  );

  // Luma banks, reader first
  for (genvar b = 0; b < 4; b++) begin : g_luma_port
    assign luma_we[b]   = luma_write & (luma_write_beat[0] == 1'(b / 2));
    assign luma_req[b]  = luma_read[b] | luma_we[b];
    assign luma_addr[b] = luma_read[b] ? luma_read_addr[b] : luma_write_addr;
  end

  inter_sram #(.DEPTH(256), .WIDTH(64)) u_luma_bank0 (
    .clk    (clk),
    .rst    (rst),
    .req    (luma_req[0]),
    .we     (luma_we[0]),
    .addr   (luma_addr[0]),
    .wdata  (beat_data[63:0]),
    .rdata  (luma_rdata[0]),
    .rvalid (luma_rvalid[0])
  );

  inter_sram #(.DEPTH(256), .WIDTH(64)) u_luma_bank1 (
    .clk    (clk),
    .rst    (rst),
    .req    (luma_req[1]),
    .we     (luma_we[1]),
    .addr   (luma_addr[1]),
    .wdata  (beat_data[127:64]),
    .rdata  (luma_rdata[1]),
    .rvalid (luma_rvalid[1])
  );

  inter_sram #(.DEPTH(256), .WIDTH(64)) u_luma_bank2 (
    .clk    (clk),
    .rst    (rst),
    .req    (luma_req[2]),
    .we     (luma_we[2]),
    .addr   (luma_addr[2]),
    .wdata  (beat_data[63:0]),
    .rdata  (luma_rdata[2]),
    .rvalid (luma_rvalid[2])
  );

  inter_sram #(.DEPTH(256), .WIDTH(64)) u_luma_bank3 (
    .clk    (clk),
    .rst    (rst),
    .req    (luma_req[3]),
    .we     (luma_we[3]),
    .addr   (luma_addr[3]),
    .wdata  (beat_data[127:64]),
    .rdata  (luma_rdata[3]),
    .rvalid (luma_rvalid[3])
  );

  // Chroma banks, reader first
  for (genvar b = 0; b < 2; b++) begin : g_chroma_port
    assign chroma_req[b]  = chroma_read[b] | chroma_write;
    assign chroma_addr[b] = chroma_read[b] ? chroma_read_addr[b] : chroma_write_addr;
  end

  inter_sram #(.DEPTH(128), .WIDTH(64)) u_chroma_bank0 (
    .clk    (clk),
    .rst    (rst),
    .req    (chroma_req[0]),
    .we     (chroma_write),
    .addr   (chroma_addr[0]),
    .wdata  (beat_data[63:0]),
    .rdata  (chroma_rdata[0]),
    .rvalid (chroma_rvalid[0])
  );

  inter_sram #(.DEPTH(128), .WIDTH(64)) u_chroma_bank1 (
    .clk    (clk),
    .rst    (rst),
    .req    (chroma_req[1]),
    .we     (chroma_write),
    .addr   (chroma_addr[1]),
    .wdata  (beat_data[127:64]),
    .rdata  (chroma_rdata[1]),
    .rvalid (chroma_rvalid[1])
  );

  // Crossbars
  inter_luma_xbar u_luma_xbar (
    .clk        (clk),
    .rst        (rst),
    .bank_data  (luma_rdata),
    .bank_valid (luma_rvalid),
    .row_strobe (luma_strobe),
    .row_first  (luma_first),
    .row_last   (luma_last),
    .tile       (luma_desc),
    .rotate      (luma_rotate),
    .fine        (luma_fine),
    .left        (luma_left),
    .right       (luma_right),
    .edge_bank   (luma_edge_bank),
    .edge_second (luma_edge_second),
    .lrow_valid (lrow_valid),
    .lrow_ready (lrow_ready),
    .lrow       (lrow),
    .ltile      (ltile),
    .lrow_last  (lrow_last)
  );

  inter_cache_chroma_xbar u_chroma_xbar (
    .clk        (clk),
    .rst        (rst),
    .bank_data  (chroma_rdata),
    .bank_valid (chroma_rvalid),
    .row_strobe (chroma_strobe),
    .row_first  (chroma_first),
    .row_last   (chroma_last),
    .tile       (chroma_desc),
    .rotate     (chroma_rotate),
    .fine       (chroma_fine),
    .left       (chroma_left),
    .right      (chroma_right),
    .edge_bank  (chroma_edge_bank),
    .edge_cycle (chroma_edge_cycle),
    .crow_valid (crow_valid),
    .crow_ready (crow_ready),
    .crow       (crow),
    .ctile      (ctile),
    .crow_last  (crow_last)
  );

  assign idle = luma_reader_idle & chroma_reader_idle
              & luma_miss_empty & luma_fill_empty
              & chroma_miss_empty & chroma_fill_empty;

  // The readers read only entries of the window that is being read
  for (genvar b = 0; b < 4; b++) begin : g_luma_read_check
    assert property (@(posedge clk) disable iff (rst)
      ~luma_read[b]
      | ((luma_read_addr[b][7] == luma_pass_hyp_q)
         & luma_pass_row_q[luma_read_addr[b][6:4]]
         & luma_pass_col_q[luma_read_addr[b][3:2]]));
  end

  for (genvar b = 0; b < 2; b++) begin : g_chroma_read_check
    assert property (@(posedge clk) disable iff (rst)
      ~chroma_read[b]
      | ((chroma_read_addr[b][6] == chroma_pass_hyp_q)
         & chroma_pass_row_q[chroma_read_addr[b][5:4]]
         & chroma_pass_col_q[chroma_read_addr[b][3:2]]));
  end

  // A fill never writes an entry of the window that is being read
  assert property (@(posedge clk) disable iff (rst)
    ~(luma_write & luma_busy
      & (luma_write_entry[5] == luma_pass_hyp_q)
      & luma_pass_row_q[luma_write_entry[4:2]]
      & luma_pass_col_q[luma_write_entry[1:0]]));

  assert property (@(posedge clk) disable iff (rst)
    ~(chroma_write & chroma_busy
      & (chroma_write_entry[4] == chroma_pass_hyp_q)
      & chroma_pass_row_q[chroma_write_entry[3:2]]
      & chroma_pass_col_q[chroma_write_entry[1:0]]));

endmodule
