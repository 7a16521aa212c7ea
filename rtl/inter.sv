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

endmodule
