// Block scheduler
module inter_scheduler
  import inter_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Picture size in luma samples
  input  logic [12:0] cfg_width,
  input  logic [12:0] cfg_height,

  // Predicted blocks
  input  logic        blk_valid,
  output logic        blk_ready,
  input  blk_cmd_t    blk,

  // Tile to the reference cache
  output logic        tile_valid,
  input  logic        tile_ready,
  output logic        lookup_fire,
  output tile_desc_t  tile_desc,
  output logic [1:0]  tile_refbuf,
  output logic [15:0] tile_luma_x,
  output logic [11:0] tile_luma_x_first,
  output logic [3:0]  tile_luma_x_last,
  output logic [15:0] tile_luma_y,
  output logic [9:0]  tile_luma_row_first,
  output logic [2:0]  tile_luma_row_last,
  output logic [15:0] tile_chroma_x,
  output logic [10:0] tile_chroma_x_first,
  output logic [2:0]  tile_chroma_x_last,
  output logic [15:0] tile_chroma_y,
  output logic [8:0]  tile_chroma_row_first,
  output logic [1:0]  tile_chroma_row_last,

  output logic        idle
);

  // Clamp a coordinate to 0..size-1
  function automatic logic [11:0] clamp(input logic signed [15:0] value,
                                        input logic [12:0]        size);
    logic signed [15:0] limit;
    limit = signed'({3'b000, size});
    if (value < 0)
      clamp = '0;
    else if (value >= limit)
      clamp = 12'(size - 13'd1);
    else
      clamp = value[11:0];
  endfunction

  // Sum of three terms through one carry-save level and one add
  function automatic logic signed [15:0] sum3(input logic signed [15:0] a,
                                              input logic signed [15:0] b,
                                              input logic signed [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    sum3  = signed'(sum + carry);
  endfunction

  blk_cmd_t    block_q;
  logic        busy_q;
  logic        window_busy_q;
  logic        tile_valid_q;
  logic        lookup_q;
  logic        unit_col_q;
  logic        unit_row_q;
  logic        hyp_q;
  logic        tile_col_q;
  logic        tile_row_q;
  logic [11:0] next_pos_x_q;
  logic [11:0] next_pos_y_q;
  hyp_t        next_vector_q;

  blk_cmd_t    source;
  logic        unit_col;
  logic        unit_row;
  logic        hyp;
  logic        tile_col;
  logic        tile_row;
  logic        two_units_col;
  logic        two_units_row;
  logic        two_tiles_col;
  logic        two_tiles_row;
  logic        last_tile_col;
  logic        last_tile_row;
  logic        last_hyp;
  logic        last_unit_col;
  logic        block_last;
  logic        next_unit_col;
  logic        next_unit_row;
  logic        next_hyp;
  logic        next_tile_col;
  logic        next_tile_row;
  logic        load;

  hyp_t               vector;
  logic [11:0]        pos_x;
  logic [11:0]        pos_y;
  logic signed [15:0] mv_luma_x;
  logic signed [15:0] mv_luma_y;
  logic signed [15:0] mv_chroma_x;
  logic signed [15:0] mv_chroma_y;
  logic               luma_margin_x;
  logic               luma_margin_y;
  logic               chroma_margin_x;
  logic               chroma_margin_y;
  logic signed [15:0] luma_x_lead;
  logic signed [15:0] luma_x_tail;
  logic signed [15:0] luma_y_lead;
  logic signed [15:0] luma_y_tail;
  logic signed [15:0] chroma_x_lead;
  logic signed [15:0] chroma_x_tail;
  logic signed [15:0] chroma_y_lead;
  logic signed [15:0] chroma_y_tail;
  logic signed [15:0] luma_x;
  logic signed [15:0] luma_x_end;
  logic signed [15:0] luma_y;
  logic signed [15:0] luma_y_end;
  logic signed [15:0] chroma_x;
  logic signed [15:0] chroma_x_end;
  logic signed [15:0] chroma_y;
  logic signed [15:0] chroma_y_end;
  logic signed [15:0] span_luma_x;
  logic signed [15:0] span_luma_y;
  logic signed [15:0] span_chroma_x;
  logic signed [15:0] span_chroma_y;
  tile_desc_t         desc;
  logic [12:0]        chroma_width;
  logic [12:0]        chroma_height;

  // Take the next tile from the block in hand, or the first from the input
  assign source   = busy_q ? block_q : blk;
  assign unit_col = busy_q & unit_col_q;
  assign unit_row = busy_q & unit_row_q;
  assign hyp      = busy_q & hyp_q;
  assign tile_col = busy_q & tile_col_q;
  assign tile_row = busy_q & tile_row_q;

  // Units of at most 32x32, tiles of at most 16x16
  assign two_units_col = (source.wlog == 2'd3);
  assign two_units_row = (source.hlog == 2'd3);
  assign two_tiles_col = source.wlog[1];
  assign two_tiles_row = source.hlog[1];

  assign last_tile_col = ~two_tiles_col | tile_col;
  assign last_tile_row = ~two_tiles_row | tile_row;
  assign last_hyp      = ~source.bi | hyp;
  assign last_unit_col = ~two_units_col | unit_col;
  assign block_last    = last_tile_col & last_tile_row & last_hyp & last_unit_col
                       & (~two_units_row | unit_row);

  // Advance tile, then hypothesis, then unit, each in raster order
  always_comb begin
    next_tile_col = tile_col;
    next_tile_row = tile_row;
    next_hyp      = hyp;
    next_unit_col = unit_col;
    next_unit_row = unit_row;
    if (!last_tile_col) begin
      next_tile_col = 1'b1;
    end else begin
      next_tile_col = 1'b0;
      if (!last_tile_row) begin
        next_tile_row = 1'b1;
      end else begin
        next_tile_row = 1'b0;
        if (!last_hyp) begin
          next_hyp = 1'b1;
        end else begin
          next_hyp = 1'b0;
          if (!last_unit_col) begin
            next_unit_col = 1'b1;
          end else begin
            next_unit_col = 1'b0;
            next_unit_row = 1'b1;
          end
        end
      end
    end
  end

  // Tile position and vector: the next tile's are kept ready in registers,
  // so that the window adds start right after one multiplexer. Its select
  // is a copy of busy_q, kept apart from the wide source multiplexer.
  assign pos_x  = window_busy_q ? next_pos_x_q : {blk.x8, 3'b000};
  assign pos_y  = window_busy_q ? next_pos_y_q : {blk.y8, 3'b000};
  assign vector = window_busy_q ? next_vector_q : blk.hyp0;

  assign mv_luma_x   = signed'(vector.mvx) >>> 2;
  assign mv_luma_y   = signed'(vector.mvy) >>> 2;
  assign mv_chroma_x = signed'(vector.mvx) >>> 3;
  assign mv_chroma_y = signed'(vector.mvy) >>> 3;

  // Fetch windows: the tile, widened by the filter margin on each axis whose
  // fraction is not zero. The position is a multiple of 8, so position + 7
  // needs no add, and the margin and size select only the third term of one
  // carry-save add with the vector.
  assign chroma_width  = cfg_width >> 1;
  assign chroma_height = cfg_height >> 1;

  assign luma_margin_x   = (vector.mvx[1:0] != 2'd0);
  assign luma_margin_y   = (vector.mvy[1:0] != 2'd0);
  assign chroma_margin_x = (vector.mvx[2:0] != 3'd0);
  assign chroma_margin_y = (vector.mvy[2:0] != 3'd0);

  assign luma_x_lead    = luma_margin_x ? -16'sd3 : 16'sd0;
  assign luma_x_tail    = 16'({desc.full_width, luma_margin_x, 2'b00});
  assign luma_y_lead    = luma_margin_y ? -16'sd3 : 16'sd0;
  assign luma_y_tail    = 16'({desc.full_height, luma_margin_y, 2'b00});
  assign chroma_x_lead  = chroma_margin_x ? -16'sd1 : 16'sd0;
  assign chroma_x_tail  = 16'({desc.full_width, chroma_margin_x, 1'b0});
  assign chroma_y_lead  = chroma_margin_y ? -16'sd1 : 16'sd0;
  assign chroma_y_tail  = 16'({desc.full_height, chroma_margin_y, 1'b0});

  assign luma_x       = sum3(signed'({4'b0000, pos_x}), mv_luma_x, luma_x_lead);
  assign luma_x_end   = sum3(signed'({4'b0000, pos_x[11:3], 3'b111}), mv_luma_x, luma_x_tail);
  assign luma_y       = sum3(signed'({4'b0000, pos_y}), mv_luma_y, luma_y_lead);
  assign luma_y_end   = sum3(signed'({4'b0000, pos_y[11:3], 3'b111}), mv_luma_y, luma_y_tail);
  assign chroma_x     = sum3(signed'({5'b00000, pos_x[11:1]}), mv_chroma_x, chroma_x_lead);
  assign chroma_x_end = sum3(signed'({5'b00000, pos_x[11:3], 2'b11}), mv_chroma_x, chroma_x_tail);
  assign chroma_y     = sum3(signed'({5'b00000, pos_y[11:1]}), mv_chroma_y, chroma_y_lead);
  assign chroma_y_end = sum3(signed'({5'b00000, pos_y[11:3], 2'b11}), mv_chroma_y, chroma_y_tail);

  // Row reader span of 23x23 samples and 11x11 pairs, from the first tap of
  // the widest filter, so that every tile takes the same pass time
  assign span_luma_x   = signed'({4'b0000, pos_x}) - 16'sd3 + mv_luma_x;
  assign span_luma_y   = signed'({4'b0000, pos_y}) - 16'sd3 + mv_luma_y;
  assign span_chroma_x = signed'({5'b00000, pos_x[11:1]}) - 16'sd1 + mv_chroma_x;
  assign span_chroma_y = signed'({5'b00000, pos_y[11:1]}) - 16'sd1 + mv_chroma_y;

  assign desc.hyp         = hyp;
  assign desc.bi          = source.bi;
  assign desc.slot        = two_tiles_col ? {tile_row, tile_col} : {1'b0, tile_row};
  assign desc.full_width  = (source.wlog != 2'd0);
  assign desc.full_height = (source.hlog != 2'd0);
  assign desc.luma_fx     = vector.mvx[1:0];
  assign desc.luma_fy     = vector.mvy[1:0];
  assign desc.chroma_fx   = vector.mvx[2:0];
  assign desc.chroma_fy   = vector.mvy[2:0];

  // Handshakes
  assign load      = (~tile_valid_q | tile_ready) & (busy_q | blk_valid);
  assign blk_ready = ~busy_q & (~tile_valid_q | tile_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_valid_q <= 1'b0;
      lookup_q     <= 1'b0;
      unit_col_q   <= 1'b0;
      unit_row_q   <= 1'b0;
      hyp_q        <= 1'b0;
      tile_col_q   <= 1'b0;
      tile_row_q   <= 1'b0;
    end else begin
      lookup_q <= load;
      if (load) begin
        tile_valid_q <= 1'b1;
        unit_col_q   <= next_unit_col;
        unit_row_q   <= next_unit_row;
        hyp_q        <= next_hyp;
        tile_col_q   <= next_tile_col;
        tile_row_q   <= next_tile_row;
      end else if (tile_ready) begin
        tile_valid_q <= 1'b0;
      end
    end
  end

  // Keep both copies of the busy flag, since synthesis would merge them
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst)
      busy_q <= 1'b0;
    else if (load)
      busy_q <= ~block_last;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst)
      window_busy_q <= 1'b0;
    else if (load)
      window_busy_q <= ~block_last;
  end

  always_ff @(posedge clk) begin
    if (blk_valid && blk_ready)
      block_q <= blk;
  end

  // Offsets of units and tiles never overlap the set bits of an aligned PU
  always_ff @(posedge clk) begin
    if (load) begin
      next_pos_x_q  <= {source.x8, 3'b000} | {6'b000000, next_unit_col, next_tile_col, 4'b0000};
      next_pos_y_q  <= {source.y8, 3'b000} | {6'b000000, next_unit_row, next_tile_row, 4'b0000};
      next_vector_q <= next_hyp ? source.hyp1 : source.hyp0;
    end
  end

  // Tile register, looked up in the cycle after it loads. The window ends
  // keep only the index bits that the lookup and the readers use, and the
  // span starts are not clamped.
  always_ff @(posedge clk) begin
    if (load) begin
      tile_desc             <= desc;
      tile_refbuf           <= vector.refbuf;
      tile_luma_x           <= span_luma_x;
      tile_luma_x_first     <= clamp(luma_x, cfg_width);
      tile_luma_x_last      <= 4'(clamp(luma_x_end, cfg_width) >> 2);
      tile_luma_y           <= span_luma_y;
      tile_luma_row_first   <= 10'(clamp(luma_y, cfg_height) >> 2);
      tile_luma_row_last    <= 3'(clamp(luma_y_end, cfg_height) >> 2);
      tile_chroma_x         <= span_chroma_x;
      tile_chroma_x_first   <= 11'(clamp(chroma_x, chroma_width));
      tile_chroma_x_last    <= 3'(clamp(chroma_x_end, chroma_width) >> 1);
      tile_chroma_y         <= span_chroma_y;
      tile_chroma_row_first <= 9'(clamp(chroma_y, chroma_height) >> 2);
      tile_chroma_row_last  <= 2'(clamp(chroma_y_end, chroma_height) >> 2);
    end
  end

  assign tile_valid  = tile_valid_q;
  assign lookup_fire = lookup_q;
  assign idle        = ~busy_q & ~tile_valid_q;

endmodule
