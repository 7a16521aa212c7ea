// Four-state reset testbench
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_HALF = 0.588;
  localparam real APB_HALF = 5.0;
  localparam int  RESET_APB_CYCLES = 5;
  localparam int  RUN_CYCLES = 2000;
  localparam int  SETTLE_EDGES = 3;

  // Ports of inter, every input at a known value
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pu_valid = 1'b0;
  logic         pu_ready;
  logic [127:0] pu_data = '0;
  logic [39:0]  axi_araddr;
  logic [1:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rid = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic         pred_valid;
  logic         pred_ready = 1'b1;
  logic [127:0] pred_data;
  logic         mv_valid;
  logic         mv_ready = 1'b1;
  logic [63:0]  mv_data;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  inter dut (.*);

  // Clocks, apb_clk first rising at 3.217 ns so that its edges move against clk
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #3.217;
    forever begin
      apb_clk = 1'b1;
      #(APB_HALF) apb_clk = 1'b0;
      #(APB_HALF);
    end
  end

  // Control outputs and their checks
  int core_edges = 0;
  int apb_edges = 0;
  int core_checks = 0;
  int apb_checks = 0;
  int failures = 0;

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  task automatic report(string name, logic value);
    failures++;
    if (failures <= 10)
      $display("four_state_tb: %s is %b at %0.3f ns", name, value, $realtime);
  endtask

  always @(posedge clk)
    core_edges++;

  always @(posedge apb_clk)
    apb_edges++;

  // Sample between edges, once the reset synchronizers have filled
  always @(negedge clk) begin
    if (core_edges >= SETTLE_EDGES) begin
      core_checks++;
      if (!known(pu_ready))    report("pu_ready", pu_ready);
      if (!known(axi_arvalid)) report("axi_arvalid", axi_arvalid);
      if (!known(axi_rready))  report("axi_rready", axi_rready);
      if (!known(pred_valid))  report("pred_valid", pred_valid);
      if (!known(mv_valid))    report("mv_valid", mv_valid);
    end
  end

  always @(negedge apb_clk) begin
    if (apb_edges >= SETTLE_EDGES) begin
      apb_checks++;
      if (!known(apb_pready))  report("apb_pready", apb_pready);
      if (!known(apb_pslverr)) report("apb_pslverr", apb_pslverr);
    end
  end

  // One APB access, waiting for pready
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hf : 4'h0;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 16; wait_cycles++) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1)
        break;
    end
    if (apb_pready !== 1'b1) begin
      failures++;
      $display("four_state_tb: no apb_pready for the access to 0x%03h", address);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  initial begin
    $display("four_state_tb: checking pu_ready, axi_arvalid, axi_rready, pred_valid, mv_valid on clk");
    $display("four_state_tb: checking apb_pready, apb_pslverr on apb_clk");

    // Hold both resets with both clocks running
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    #0.7 rst_n = 1'b1;
    $display("four_state_tb: rst_n released at %0.3f ns", $realtime);
    @(posedge apb_clk);
    #6.0 apb_rst_n = 1'b1;
    $display("four_state_tb: apb_rst_n released at %0.3f ns", $realtime);

    // Read STATUS, write and read back PIC_SIZE
    fork
      begin
        repeat (3) @(posedge apb_clk);
        apb_access(1'b0, 12'h004, 32'h0);
        apb_access(1'b1, 12'h008, 32'h0080_0080);
        apb_access(1'b0, 12'h008, 32'h0);
      end
      begin
        for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
          @(posedge clk);
          if (cycle % 500 == 0)
            $display("four_state_tb: %0d of %0d clk cycles after the release", cycle, RUN_CYCLES);
        end
      end
    join

    $display("four_state_tb: %0d clk samples and %0d apb_clk samples checked", core_checks, apb_checks);
    if (failures == 0)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL: %0d unknown samples of control outputs", failures);
    $finish;
  end

endmodule
