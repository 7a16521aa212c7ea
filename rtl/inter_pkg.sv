// Shared types of the inter partition
package inter_pkg;

  // PU modes
  localparam logic [2:0] MODE_INTRA  = 3'd0;
  localparam logic [2:0] MODE_L0     = 3'd1;
  localparam logic [2:0] MODE_L1     = 3'd2;
  localparam logic [2:0] MODE_BI     = 3'd3;
  localparam logic [2:0] MODE_SYM    = 3'd4;
  localparam logic [2:0] MODE_DUAL   = 3'd5;
  localparam logic [2:0] MODE_DIRECT = 3'd6;

  // Decoded PU
  typedef struct packed {
    logic [8:0]  x8;
    logic [8:0]  y8;
    logic [1:0]  wlog;
    logic [1:0]  hlog;
    logic [2:0]  mode;
    logic [1:0]  ref0;
    logic [1:0]  ref1;
    logic        pic_start;
    logic        pic_end;
    logic [15:0] mvd0x;
    logic [15:0] mvd0y;
    logic [15:0] mvd1x;
    logic [15:0] mvd1y;
  } pu_cmd_t;

  // Picture configuration, as copied into the core at a commit
  typedef struct packed {
    logic [12:0]            width;
    logic [12:0]            height;
    logic                   b_picture;
    logic [8:0]             luma_stride;
    logic [8:0]             chroma_stride;
    logic [5:0]             lcu_stride;
    logic [1:0][3:0][8:0]   ref_dist;
    logic [1:0][3:0][1:0]   refmap;
    logic [39:0]            col_base;
    logic [3:0][39:0]       luma_base;
    logic [3:0][39:0]       chroma_base;
    logic [1:0][3:0][14:0]  recip;
  } cfg_t;

  // One hypothesis of a predicted block
  typedef struct packed {
    logic [1:0]  refbuf;
    logic [15:0] mvx;
    logic [15:0] mvy;
  } hyp_t;

  // Predicted block from vector derivation to the scheduler
  typedef struct packed {
    logic [8:0]  x8;
    logic [8:0]  y8;
    logic [1:0]  wlog;
    logic [1:0]  hlog;
    logic        bi;
    hyp_t        hyp0;
    hyp_t        hyp1;
  } blk_cmd_t;

  // Tile descriptor from the scheduler to the filters
  typedef struct packed {
    logic        hyp;
    logic        bi;
    logic [1:0]  slot;
    logic        full_width;
    logic        full_height;
    logic [1:0]  luma_fx;
    logic [1:0]  luma_fy;
    logic [2:0]  chroma_fx;
    logic [2:0]  chroma_fy;
  } tile_desc_t;

  // Window rows, 10-bit samples, sample 0 in the low bits
  localparam int LUMA_ROW_SAMPLES   = 23;
  localparam int CHROMA_ROW_SAMPLES = 22;
  localparam int LUMA_WINDOW_ROWS   = 23;
  localparam int CHROMA_WINDOW_ROWS = 11;

  typedef logic [LUMA_ROW_SAMPLES*10-1:0]   luma_row_t;
  typedef logic [CHROMA_ROW_SAMPLES*10-1:0] chroma_row_t;

  // AXI read request from a client
  typedef struct packed {
    logic [39:0] addr;
    logic [7:0]  len;
  } axi_req_t;

endpackage
