// Bi-prediction
module inter_bipred
  import inter_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Luma tile stream
  input  logic        lin_valid,
  output logic        lin_ready,
  input  logic        lin_head,
  input  logic        lin_last,
  input  logic [63:0] lin_data,

  // Chroma tile stream
  input  logic        cin_valid,
  output logic        cin_ready,
  input  logic        cin_head,
  input  logic        cin_last,
  input  logic [63:0] cin_data,

  // Final luma samples
  output logic        lout_valid,
  input  logic        lout_ready,
  output logic [39:0] lout_data,
  output logic        lout_last,
  output logic        lout_full_width,
  output logic        lout_full_height,

  // Final chroma samples
  output logic        cout_valid,
  input  logic        cout_ready,
  output logic [39:0] cout_data,
  output logic        cout_last,
  output logic        cout_full_width,
  output logic        cout_full_height,

  output logic        idle
);

  logic        luma_req;
  logic        luma_we;
  logic [7:0]  luma_addr;
  logic [63:0] luma_wdata;
  logic [63:0] luma_rdata;
  logic        luma_rvalid;
  logic        luma_idle;

  logic        chroma_req;
  logic        chroma_we;
  logic [6:0]  chroma_addr;
  logic [63:0] chroma_wdata;
  logic [63:0] chroma_rdata;
  logic        chroma_rvalid;
  logic        chroma_idle;

  // Luma first hypothesis (word slot * 64 + strip * 16 + row)
  inter_sram #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_hyp_luma_ram (
    .clk    (clk),
    .rst    (rst),
    .req    (luma_req),
    .we     (luma_we),
    .addr   (luma_addr),
    .wdata  (luma_wdata),
    .rdata  (luma_rdata),
    .rvalid (luma_rvalid)
  );

  // Chroma first hypothesis (word slot * 32 + row * 4 + transfer)
  inter_sram #(
    .DEPTH (128),
    .WIDTH (64)
  ) u_hyp_chroma_ram (
    .clk    (clk),
    .rst    (rst),
    .req    (chroma_req),
    .we     (chroma_we),
    .addr   (chroma_addr),
    .wdata  (chroma_wdata),
    .rdata  (chroma_rdata),
    .rvalid (chroma_rvalid)
  );

  inter_bipred_path #(
    .CW (6)
  ) u_luma_path (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (lin_valid),
    .in_ready        (lin_ready),
    .in_head         (lin_head),
    .in_last         (lin_last),
    .in_data         (lin_data),
    .ram_req         (luma_req),
    .ram_we          (luma_we),
    .ram_addr        (luma_addr),
    .ram_wdata       (luma_wdata),
    .ram_rdata       (luma_rdata),
    .ram_rvalid      (luma_rvalid),
    .out_valid       (lout_valid),
    .out_ready       (lout_ready),
    .out_data        (lout_data),
    .out_last        (lout_last),
    .out_full_width  (lout_full_width),
    .out_full_height (lout_full_height),
    .idle            (luma_idle)
  );

  inter_bipred_path #(
    .CW (5)
  ) u_chroma_path (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (cin_valid),
    .in_ready        (cin_ready),
    .in_head         (cin_head),
    .in_last         (cin_last),
    .in_data         (cin_data),
    .ram_req         (chroma_req),
    .ram_we          (chroma_we),
    .ram_addr        (chroma_addr),
    .ram_wdata       (chroma_wdata),
    .ram_rdata       (chroma_rdata),
    .ram_rvalid      (chroma_rvalid),
    .out_valid       (cout_valid),
    .out_ready       (cout_ready),
    .out_data        (cout_data),
    .out_last        (cout_last),
    .out_full_width  (cout_full_width),
    .out_full_height (cout_full_height),
    .idle            (chroma_idle)
  );

  assign idle = luma_idle & chroma_idle;

endmodule
