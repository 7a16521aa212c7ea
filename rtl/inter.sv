// AVS2 inter-prediction partition
module inter #(
  parameter int LANES = 4
) (
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // PU input
  input  logic         pu_valid,
  output logic         pu_ready,
  input  logic [127:0] pu_data,

  // AXI4 read master
  output logic [39:0]  axi_araddr,
  output logic [1:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // Prediction output
  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [127:0] pred_data,

  // Vector output
  output logic         mv_valid,
  input  logic         mv_ready,
  output logic [63:0]  mv_data,

  // APB4 slave
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import inter_pkg::*;

  // Reset synchronizers
  logic core_rst_n;
  logic axi_rst_n;
  logic apb_rst_n_sync;
  logic rst;
  logic apb_rst;

  inter_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n)
  );

  inter_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_axi_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (axi_rst_n)
  );

  inter_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .rst_n_async (apb_rst_n),
    .rst_n_sync  (apb_rst_n_sync)
  );

  assign rst     = ~core_rst_n;
  assign apb_rst = ~apb_rst_n_sync;

  // APB slave and configuration
  cfg_t       cfg_raw;
  cfg_t       cfg;
  logic       commit_req;
  logic       commit_ack;
  logic       commit_pulse;
  logic       configured;
  logic       fresh;
  logic       core_busy;
  logic [7:0] pic_count_gray;
  logic [31:0] apb_prdata_q;
  logic       apb_pready_q;
  logic       apb_pslverr_q;

  inter_apb u_apb (
    .apb_clk        (apb_clk),
    .apb_rst        (apb_rst),
    .paddr          (apb_paddr[11:2]),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .pwdata         (apb_pwdata),
    .pstrb          (apb_pstrb),
    .prdata_q       (apb_prdata_q),
    .pready_q       (apb_pready_q),
    .pslverr_q      (apb_pslverr_q),
    .cfg_raw        (cfg_raw),
    .commit_req     (commit_req),
    .commit_ack     (commit_ack),
    .core_busy      (core_busy),
    .pic_count_gray (pic_count_gray)
  );

  assign apb_prdata  = apb_prdata_q;
  assign apb_pready  = apb_pready_q & apb_rst_n_sync;
  assign apb_pslverr = apb_pslverr_q;

  logic derive_idle;
  logic prefetch_idle;
  logic fetch_idle;
  logic filter_idle;
  logic pu_fifo_empty;
  logic head_pic_start;
  logic pic_started;
  logic pic_ended;

  inter_config u_config (
    .clk            (clk),
    .rst            (rst),
    .cfg_raw        (cfg_raw),
    .commit_req     (commit_req),
    .commit_ack     (commit_ack),
    .derive_idle    (derive_idle),
    .prefetch_idle  (prefetch_idle),
    .fetch_idle     (fetch_idle),
    .filter_idle    (filter_idle),
    .fifo_empty     (pu_fifo_empty),
    .head_pic_start (head_pic_start),
    .pic_started    (pic_started),
    .pic_ended      (pic_ended),
    .cfg            (cfg),
    .commit_pulse   (commit_pulse),
    .configured     (configured),
    .fresh          (fresh),
    .busy           (core_busy),
    .pic_count_gray (pic_count_gray)
  );

  // PU input
  logic    pu_ready_q;
  logic    pu_cmd_valid;
  logic    pu_cmd_ready;
  pu_cmd_t pu_cmd;

  inter_pu_input u_pu_input (
    .clk            (clk),
    .rst            (rst),
    .pu_valid       (pu_valid),
    .pu_data        (pu_data),
    .pu_ready_q     (pu_ready_q),
    .configured     (configured),
    .out_valid      (pu_cmd_valid),
    .out_ready      (pu_cmd_ready),
    .out_cmd        (pu_cmd),
    .empty          (pu_fifo_empty),
    .head_pic_start (head_pic_start)
  );

  assign pu_ready = pu_ready_q & core_rst_n;

  // Vector derivation and collocated prefetch
  logic [11:0]       cur_lcu;
  logic [2:0][11:0]  lcu_choice;
  logic [2:0]        col_resident;
  logic        col_rd_req;
  logic [6:0]  col_rd_addr;
  logic [63:0] col_rd_data;
  logic        col_rd_valid;
  logic        blk_valid;
  logic        blk_ready;
  blk_cmd_t    blk;
  logic        mv_valid_q;
  logic [63:0] mv_data_q;

  inter_mv_derive u_mv_derive (
    .clk          (clk),
    .rst          (rst),
    .cfg          (cfg),
    .commit_pulse (commit_pulse),
    .fresh        (fresh),
    .pu_valid     (pu_cmd_valid),
    .pu_ready     (pu_cmd_ready),
    .pu_cmd       (pu_cmd),
    .pic_started  (pic_started),
    .pic_ended    (pic_ended),
    .cur_lcu      (cur_lcu),
    .lcu_choice   (lcu_choice),
    .col_resident (col_resident),
    .col_rd_req   (col_rd_req),
    .col_rd_addr  (col_rd_addr),
    .col_rd_data  (col_rd_data),
    .col_rd_valid (col_rd_valid),
    .blk_valid    (blk_valid),
    .blk_ready    (blk_ready),
    .blk          (blk),
    .mv_valid_q   (mv_valid_q),
    .mv_ready     (mv_ready),
    .mv_data_q    (mv_data_q),
    .idle         (derive_idle)
  );

  assign mv_valid = mv_valid_q & core_rst_n;
  assign mv_data  = mv_data_q;

  logic        col_ar_valid;
  logic        col_ar_ready;
  axi_req_t    col_ar;
  logic        col_r_valid;
  logic        col_r_ready;
  logic [127:0] col_r_data;
  logic        col_r_last;

  inter_col_prefetch u_col_prefetch (
    .clk          (clk),
    .rst          (rst),
    .cfg          (cfg),
    .commit_pulse (commit_pulse),
    .cur_lcu      (cur_lcu),
    .lcu_choice   (lcu_choice),
    .resident     (col_resident),
    .rd_req       (col_rd_req),
    .rd_addr      (col_rd_addr),
    .rd_data      (col_rd_data),
    .rd_valid     (col_rd_valid),
    .col_ar_valid (col_ar_valid),
    .col_ar_ready (col_ar_ready),
    .col_ar       (col_ar),
    .col_r_valid  (col_r_valid),
    .col_r_ready  (col_r_ready),
    .col_r_data   (col_r_data),
    .col_r_last   (col_r_last),
    .idle         (prefetch_idle)
  );

  // Block scheduler
  logic        tile_valid;
  logic        tile_ready;
  logic        lookup_fire;
  tile_desc_t  tile_desc;
  logic [1:0]  tile_refbuf;
  logic [15:0] tile_luma_x;
  logic [11:0] tile_luma_x_first;
  logic [3:0]  tile_luma_x_last;
  logic [15:0] tile_luma_y;
  logic [9:0]  tile_luma_row_first;
  logic [2:0]  tile_luma_row_last;
  logic [15:0] tile_chroma_x;
  logic [10:0] tile_chroma_x_first;
  logic [2:0]  tile_chroma_x_last;
  logic [15:0] tile_chroma_y;
  logic [8:0]  tile_chroma_row_first;
  logic [1:0]  tile_chroma_row_last;
  logic        scheduler_idle;
  logic        cache_idle;
  logic        axi_idle;

  inter_scheduler u_scheduler (
    .clk                   (clk),
    .rst                   (rst),
    .cfg_width             (cfg.width),
    .cfg_height            (cfg.height),
    .blk_valid             (blk_valid),
    .blk_ready             (blk_ready),
    .blk                   (blk),
    .tile_valid            (tile_valid),
    .tile_ready            (tile_ready),
    .lookup_fire           (lookup_fire),
    .tile_desc             (tile_desc),
    .tile_refbuf           (tile_refbuf),
    .tile_luma_x           (tile_luma_x),
    .tile_luma_x_first     (tile_luma_x_first),
    .tile_luma_x_last      (tile_luma_x_last),
    .tile_luma_y           (tile_luma_y),
    .tile_luma_row_first   (tile_luma_row_first),
    .tile_luma_row_last    (tile_luma_row_last),
    .tile_chroma_x         (tile_chroma_x),
    .tile_chroma_x_first   (tile_chroma_x_first),
    .tile_chroma_x_last    (tile_chroma_x_last),
    .tile_chroma_y         (tile_chroma_y),
    .tile_chroma_row_first (tile_chroma_row_first),
    .tile_chroma_row_last  (tile_chroma_row_last),
    .idle                  (scheduler_idle)
  );

  // Reference cache
  logic         luma_ar_valid;
  logic         luma_ar_ready;
  logic [39:0]  luma_ar_addr;
  logic         chroma_ar_valid;
  logic         chroma_ar_ready;
  logic [39:0]  chroma_ar_addr;
  logic         luma_beat_valid;
  logic         luma_beat_ready;
  logic         chroma_beat_valid;
  logic         chroma_beat_ready;
  logic [127:0] beat_data;
  logic         lrow_valid;
  logic         lrow_ready;
  luma_row_t    lrow;
  tile_desc_t   ltile;
  logic         lrow_last;
  logic         crow_valid;
  logic         crow_ready;
  chroma_row_t  crow;
  tile_desc_t   ctile;
  logic         crow_last;

  inter_ref_cache u_ref_cache (
    .clk                   (clk),
    .rst                   (rst),
    .cfg_height            (cfg.height),
    .cfg_luma_stride       (cfg.luma_stride),
    .cfg_chroma_stride     (cfg.chroma_stride),
    .cfg_luma_base         (cfg.luma_base),
    .cfg_chroma_base       (cfg.chroma_base),
    .commit_pulse          (commit_pulse),
    .tile_valid            (tile_valid),
    .tile_ready            (tile_ready),
    .tile_lookup           (lookup_fire),
    .tile_desc             (tile_desc),
    .tile_refbuf           (tile_refbuf),
    .tile_luma_x           (tile_luma_x),
    .tile_luma_x_first     (tile_luma_x_first),
    .tile_luma_x_last      (tile_luma_x_last),
    .tile_luma_y           (tile_luma_y),
    .tile_luma_row_first   (tile_luma_row_first),
    .tile_luma_row_last    (tile_luma_row_last),
    .tile_chroma_x         (tile_chroma_x),
    .tile_chroma_x_first   (tile_chroma_x_first),
    .tile_chroma_x_last    (tile_chroma_x_last),
    .tile_chroma_y         (tile_chroma_y),
    .tile_chroma_row_first (tile_chroma_row_first),
    .tile_chroma_row_last  (tile_chroma_row_last),
    .luma_ar_valid         (luma_ar_valid),
    .luma_ar_ready         (luma_ar_ready),
    .luma_ar_addr          (luma_ar_addr),
    .chroma_ar_valid       (chroma_ar_valid),
    .chroma_ar_ready       (chroma_ar_ready),
    .chroma_ar_addr        (chroma_ar_addr),
    .luma_beat_valid       (luma_beat_valid),
    .luma_beat_ready       (luma_beat_ready),
    .chroma_beat_valid     (chroma_beat_valid),
    .chroma_beat_ready     (chroma_beat_ready),
    .beat_data             (beat_data),
    .lrow_valid            (lrow_valid),
    .lrow_ready            (lrow_ready),
    .lrow                  (lrow),
    .ltile                 (ltile),
    .lrow_last             (lrow_last),
    .crow_valid            (crow_valid),
    .crow_ready            (crow_ready),
    .crow                  (crow),
    .ctile                 (ctile),
    .crow_last             (crow_last),
    .idle                  (cache_idle)
  );

  // AXI read master
  logic axi_arvalid_q;
  logic axi_rready_q;

  inter_axi_master u_axi_master (
    .clk               (clk),
    .rst               (rst),
    .luma_ar_valid     (luma_ar_valid),
    .luma_ar_ready     (luma_ar_ready),
    .luma_ar_addr      (luma_ar_addr),
    .chroma_ar_valid   (chroma_ar_valid),
    .chroma_ar_ready   (chroma_ar_ready),
    .chroma_ar_addr    (chroma_ar_addr),
    .luma_beat_valid   (luma_beat_valid),
    .luma_beat_ready   (luma_beat_ready),
    .chroma_beat_valid (chroma_beat_valid),
    .chroma_beat_ready (chroma_beat_ready),
    .beat_data         (beat_data),
    .col_ar_valid      (col_ar_valid),
    .col_ar_ready      (col_ar_ready),
    .col_ar            (col_ar),
    .col_r_valid       (col_r_valid),
    .col_r_ready       (col_r_ready),
    .col_r_data        (col_r_data),
    .col_r_last        (col_r_last),
    .axi_araddr        (axi_araddr),
    .axi_arid          (axi_arid),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arlock        (axi_arlock),
    .axi_arcache       (axi_arcache),
    .axi_arprot        (axi_arprot),
    .axi_arqos         (axi_arqos),
    .axi_arvalid       (axi_arvalid_q),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rid           (axi_rid),
    .axi_rlast         (axi_rlast),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready_q),
    .idle              (axi_idle)
  );

  assign axi_arvalid = axi_arvalid_q & axi_rst_n;
  assign axi_rready  = axi_rready_q & axi_rst_n;
  assign fetch_idle  = scheduler_idle & cache_idle & axi_idle;

  // Luma and chroma filters
  logic        luma_valid;
  logic        luma_ready;
  logic        luma_head;
  logic        luma_last;
  logic [63:0] luma_data;
  logic        chroma_valid;
  logic        chroma_ready;
  logic        chroma_head;
  logic        chroma_last;
  logic [63:0] chroma_data;
  logic        luma_filter_idle;
  logic        chroma_filter_idle;

  inter_luma_filter #(
    .LANES (LANES)
  ) u_luma_filter (
    .clk        (clk),
    .rst        (rst),
    .lrow_valid (lrow_valid),
    .lrow_ready (lrow_ready),
    .lrow       (lrow),
    .ltile      (ltile),
    .lrow_last  (lrow_last),
    .out_valid  (luma_valid),
    .out_ready  (luma_ready),
    .out_head   (luma_head),
    .out_last   (luma_last),
    .out_data   (luma_data),
    .idle       (luma_filter_idle)
  );

  inter_chroma_filter #(
    .LANES (LANES)
  ) u_chroma_filter (
    .clk        (clk),
    .rst        (rst),
    .crow_valid (crow_valid),
    .crow_ready (crow_ready),
    .crow       (crow),
    .ctile      (ctile),
    .crow_last  (crow_last),
    .out_valid  (chroma_valid),
    .out_ready  (chroma_ready),
    .out_head   (chroma_head),
    .out_last   (chroma_last),
    .out_data   (chroma_data),
    .idle       (chroma_filter_idle)
  );

  // Bi-prediction
  logic        luma_final_valid;
  logic        luma_final_ready;
  logic [39:0] luma_final_data;
  logic        luma_final_last;
  logic        luma_final_full_width;
  logic        luma_final_full_height;
  logic        chroma_final_valid;
  logic        chroma_final_ready;
  logic [39:0] chroma_final_data;
  logic        chroma_final_last;
  logic        chroma_final_full_width;
  logic        chroma_final_full_height;
  logic        bipred_idle;
  logic        packer_idle;

  inter_bipred u_bipred (
    .clk              (clk),
    .rst              (rst),
    .lin_valid        (luma_valid),
    .lin_ready        (luma_ready),
    .lin_head         (luma_head),
    .lin_last         (luma_last),
    .lin_data         (luma_data),
    .cin_valid        (chroma_valid),
    .cin_ready        (chroma_ready),
    .cin_head         (chroma_head),
    .cin_last         (chroma_last),
    .cin_data         (chroma_data),
    .lout_valid       (luma_final_valid),
    .lout_ready       (luma_final_ready),
    .lout_data        (luma_final_data),
    .lout_last        (luma_final_last),
    .lout_full_width  (luma_final_full_width),
    .lout_full_height (luma_final_full_height),
    .cout_valid       (chroma_final_valid),
    .cout_ready       (chroma_final_ready),
    .cout_data        (chroma_final_data),
    .cout_last        (chroma_final_last),
    .cout_full_width  (chroma_final_full_width),
    .cout_full_height (chroma_final_full_height),
    .idle             (bipred_idle)
  );

  // Output packer
  logic         pred_valid_q;
  logic [127:0] pred_data_q;

  inter_out_packer u_out_packer (
    .clk             (clk),
    .rst             (rst),
    .lin_valid       (luma_final_valid),
    .lin_ready       (luma_final_ready),
    .lin_data        (luma_final_data),
    .lin_last        (luma_final_last),
    .lin_full_width  (luma_final_full_width),
    .lin_full_height (luma_final_full_height),
    .cin_valid       (chroma_final_valid),
    .cin_ready       (chroma_final_ready),
    .cin_data        (chroma_final_data),
    .cin_last        (chroma_final_last),
    .cin_full_width  (chroma_final_full_width),
    .cin_full_height (chroma_final_full_height),
    .pred_valid_q    (pred_valid_q),
    .pred_ready      (pred_ready),
    .pred_data_q     (pred_data_q),
    .idle            (packer_idle)
  );

  assign pred_valid  = pred_valid_q & core_rst_n;
  assign pred_data   = pred_data_q;
  assign filter_idle = luma_filter_idle & chroma_filter_idle & bipred_idle & packer_idle;

  // Scan chain ends, connected when the chains are stitched
  assign scan_out = '0;

endmodule
