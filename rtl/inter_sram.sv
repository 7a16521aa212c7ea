// SRAM wrapper
module inter_sram #(
  parameter int DEPTH  = 256,
  parameter int WIDTH  = 64,
  parameter bit IN_REG = 1'b1,
  parameter bit HOLD   = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     req,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  output logic [WIDTH-1:0]         rdata,
  output logic                     rvalid
);

  localparam int AW = $clog2(DEPTH);

  logic          mem_ce;
  logic          mem_we;
  logic [AW-1:0] mem_addr;
  logic [WIDTH-1:0] mem_wd;
  logic [WIDTH-1:0] mem_rd;
  logic          read_issued;

  // Register the request beside the macro
  if (IN_REG) begin : g_in_reg
    always_ff @(posedge clk) begin
      if (rst) begin
        mem_ce <= 1'b0;
        mem_we <= 1'b0;
      end else begin
        mem_ce <= req;
        mem_we <= req & we;
      end
    end

    always_ff @(posedge clk) begin
      if (req) begin
        mem_addr <= addr;
        mem_wd   <= wdata;
      end
    end
  end else begin : g_in_direct
    assign mem_ce   = req;
    assign mem_we   = req & we;
    assign mem_addr = addr;
    assign mem_wd   = wdata;
  end

  // Macro
  if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .rd_out  (mem_rd),
      .addr_in (mem_addr),
      .we_in   (mem_we),
      .wd_in   (mem_wd),
      .clk     (clk),
      .ce_in   (mem_ce)
    );
  end else if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
    fakeram7_128x64 u_macro (
      .rd_out  (mem_rd),
      .addr_in (mem_addr),
      .we_in   (mem_we),
      .wd_in   (mem_wd),
      .clk     (clk),
      .ce_in   (mem_ce)
    );
  end else begin : g_256x128
    fakeram_256x128 u_macro (
      .rd_out  (mem_rd),
      .addr_in (mem_addr),
      .we_in   (mem_we),
      .wd_in   (mem_wd),
      .clk     (clk),
      .ce_in   (mem_ce)
    );
  end

  // Capture read data only in the cycle after a read, so the macro output
  // is never used while it is undefined
  always_ff @(posedge clk) begin
    if (rst)
      read_issued <= 1'b0;
    else
      read_issued <= mem_ce & ~mem_we;
  end

  always_ff @(posedge clk) begin
    if (rst)
      rvalid <= 1'b0;
    else
      rvalid <= read_issued;
  end

  // Hold the read data, or clear it outside the cycle that rvalid marks,
  // so that the consumer can OR it with other sources
  if (HOLD) begin : g_hold
    always_ff @(posedge clk) begin
      if (read_issued)
        rdata <= mem_rd;
    end
  end else begin : g_clear
    always_ff @(posedge clk) begin
      rdata <= read_issued ? mem_rd : '0;
    end
  end

endmodule
