// Collocated motion prefetch
module inter_col_prefetch
  import inter_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t         cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         commit_pulse,

  // LCU of the PU entering decode, and residency of its three choices
  input  logic [11:0]       cur_lcu,
  input  logic [2:0][11:0]  lcu_choice,
  output logic [2:0]        resident,

  // Read port for vector derivation
  input  logic         rd_req,
  input  logic [6:0]   rd_addr,
  output logic [63:0]  rd_data,
  output logic         rd_valid,

  // AXI client, ID 2
  output logic         col_ar_valid,
  input  logic         col_ar_ready,
  output axi_req_t     col_ar,
  input  logic         col_r_valid,
  output logic         col_r_ready,
  // Bits 63:48 of each entry are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] col_r_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         col_r_last,

  output logic         idle
);

  logic              active_q;
  logic [6:0]        lcu_rows;
  logic [12:0]       lcu_count_q;
  logic [11:0]       base_q;
  logic [11:0]       fetch_lcu_q;
  logic [32:0]       next_line_q;
  logic [32:0]       ar_line_q;
  logic              want;
  logic              launch;

  logic              beat_valid_q;
  logic [95:0]       beat_data_q;
  logic              beat_last_q;
  logic              beat_half_q;
  logic [2:0]        beat_num_q;
  logic              convert;
  logic [47:0]       entry;

  logic              wr_valid_q;
  logic              wr_last_q;
  logic [6:0]        wr_addr_q;
  logic [63:0]       wr_data_q;
  logic              wr_fire;
  logic [11:0]       wr_lcu_q;

  logic [7:0]        slot_full_q;
  logic [7:0][8:0]   slot_tag_q;

  logic              ram_req;
  logic              ram_we;
  logic [6:0]        ram_addr;

  // Count the LCUs of the picture
  assign lcu_rows = cfg.height[12:6] + 7'(cfg.height[5:0] != 6'd0);

  always_ff @(posedge clk) begin
    lcu_count_q <= cfg.lcu_stride * lcu_rows;
    base_q      <= cur_lcu;
  end

  // Fetch for P and B pictures alike, since a P-picture skip PU is temporal
  always_ff @(posedge clk) begin
    if (rst)
      active_q <= 1'b0;
    else if (commit_pulse)
      active_q <= 1'b1;
  end

  // Request the LCUs from the current one to seven ahead
  assign want   = active_q & ({1'b0, fetch_lcu_q} < lcu_count_q) & ({1'b0, fetch_lcu_q} < {1'b0, base_q} + 13'd8);
  assign launch = want & (~col_ar_valid | col_ar_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      col_ar_valid <= 1'b0;
      fetch_lcu_q  <= 12'd0;
    end else if (commit_pulse) begin
      col_ar_valid <= 1'b0;
      fetch_lcu_q  <= 12'd0;
    end else begin
      if (launch)
        col_ar_valid <= 1'b1;
      else if (col_ar_ready)
        col_ar_valid <= 1'b0;
      if (launch)
        fetch_lcu_q <= fetch_lcu_q + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_pulse)
      next_line_q <= cfg.col_base[39:7];
    else if (launch)
      next_line_q <= next_line_q + 33'd1;
  end

  always_ff @(posedge clk) begin
    if (launch)
      ar_line_q <= next_line_q;
  end

  assign col_ar.addr = {ar_line_q, 7'd0};
  assign col_ar.len  = 8'd7;

  // Take one beat of two entries at a time
  assign col_r_ready = ~beat_valid_q;
  assign convert     = beat_valid_q & ~wr_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
      beat_half_q  <= 1'b0;
      beat_num_q   <= 3'd0;
    end else if (commit_pulse) begin
      beat_valid_q <= 1'b0;
      beat_half_q  <= 1'b0;
      beat_num_q   <= 3'd0;
    end else begin
      if (col_r_valid && col_r_ready)
        beat_valid_q <= 1'b1;
      else if (convert && beat_half_q)
        beat_valid_q <= 1'b0;
      if (convert)
        beat_half_q <= ~beat_half_q;
      if (convert && beat_half_q)
        beat_num_q <= beat_last_q ? 3'd0 : beat_num_q + 3'd1;
    end
  end

  // Keep each entry's valid bit, reciprocal and vector
  always_ff @(posedge clk) begin
    if (col_r_valid && col_r_ready) begin
      beat_data_q <= {col_r_data[111:64], col_r_data[47:0]};
      beat_last_q <= col_r_last;
    end
  end

  assign entry = beat_half_q ? beat_data_q[95:48] : beat_data_q[47:0];

  // Stage the SRAM write. An invalid entry is stored as zero, which gives a
  // P-picture skip PU the zero vector through the scaling.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid_q <= 1'b0;
    end else if (commit_pulse) begin
      wr_valid_q <= 1'b0;
    end else begin
      if (convert)
        wr_valid_q <= 1'b1;
      else if (wr_fire)
        wr_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (convert) begin
      wr_last_q <= beat_last_q & beat_half_q;
      wr_addr_q <= {wr_lcu_q[2:0], beat_num_q, beat_half_q};
      wr_data_q <= entry[47] ? {16'd0, entry} : 64'd0;
    end
  end

  // Give the read port priority over the write
  assign wr_fire = wr_valid_q & ~rd_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_lcu_q    <= 12'd0;
      slot_full_q <= 8'd0;
    end else if (commit_pulse) begin
      wr_lcu_q    <= 12'd0;
      slot_full_q <= 8'd0;
    end else if (wr_fire && wr_last_q) begin
      wr_lcu_q                     <= wr_lcu_q + 12'd1;
      slot_full_q[wr_lcu_q[2:0]]   <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_fire && wr_last_q)
      slot_tag_q[wr_lcu_q[2:0]] <= wr_lcu_q[11:3];
  end

  // Report an LCU as resident once all its entries are written; an LCU
  // past the end of the picture never arrives, so it does not hold the PU
  for (genvar c = 0; c < 3; c++) begin : g_resident
    assign resident[c] = (slot_full_q[lcu_choice[c][2:0]] & (slot_tag_q[lcu_choice[c][2:0]] == lcu_choice[c][11:3]))
                         | ({1'b0, lcu_choice[c]} >= lcu_count_q);
  end

  // Collocated SRAM, request straight into the macro
  assign ram_req  = rd_req | wr_valid_q;
  assign ram_we   = ~rd_req;
  assign ram_addr = rd_req ? rd_addr : wr_addr_q;

  inter_sram #(
    .DEPTH  (128),
    .WIDTH  (64),
    .IN_REG (1'b0),
    .HOLD   (1'b0)
  ) u_col_ram (
    .clk    (clk),
    .rst    (rst),
    .req    (ram_req),
    .we     (ram_we),
    .addr   (ram_addr),
    .wdata  (wr_data_q),
    .rdata  (rd_data),
    .rvalid (rd_valid)
  );

  assign idle = (fetch_lcu_q == wr_lcu_q) & ~beat_valid_q & ~wr_valid_q;

endmodule
