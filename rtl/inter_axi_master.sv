// AXI4 read master
module inter_axi_master
  import inter_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Line reads of the reference cache
  input  logic         luma_ar_valid,
  output logic         luma_ar_ready,
  input  logic [39:0]  luma_ar_addr,
  input  logic         chroma_ar_valid,
  output logic         chroma_ar_ready,
  input  logic [39:0]  chroma_ar_addr,

  // Fill beats
  output logic         luma_beat_valid,
  input  logic         luma_beat_ready,
  output logic         chroma_beat_valid,
  input  logic         chroma_beat_ready,
  output logic [127:0] beat_data,

  // Collocated client
  input  logic         col_ar_valid,
  output logic         col_ar_ready,
  input  axi_req_t     col_ar,
  output logic         col_r_valid,
  input  logic         col_r_ready,
  output logic [127:0] col_r_data,
  output logic         col_r_last,

  // AXI4 read address channel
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

  // AXI4 read data channel
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rid,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  output logic         idle
);

  localparam int READS = 8;

  logic              arvalid_q;
  logic [39:0]       araddr_q;
  logic [1:0]        arid_q;
  logic [7:0]        arlen_q;
  logic [3:0]        col_reads_q;
  logic              chroma_last_q;

  logic              luma_ok;
  logic              chroma_ok;
  logic              col_ok;
  logic              pick_luma;
  logic              pick_chroma;
  logic              pick_col;
  logic              grant;
  logic              col_issued;
  logic              col_retired;

  logic              r_valid_q;
  logic [127:0]      r_data_q;
  logic [1:0]        r_id_q;
  logic              r_last_q;
  logic              rready_q;
  logic              rready_prev_q;
  logic              beat;
  logic [1:0]        count_q;
  logic [2:0]        count_next;

  logic              head_valid;
  logic [130:0]      head;
  logic [1:0]        head_id;
  logic              head_pop;
  logic              buffer_ready;
  logic              buffer_empty;

  // Arbitration: luma and chroma alternate, collocated reads come last. The
  // cache holds its own line reads to eight per ID.
  assign luma_ok     = luma_ar_valid;
  assign chroma_ok   = chroma_ar_valid;
  assign col_ok      = col_ar_valid & (col_reads_q != 4'(READS));
  assign pick_chroma = chroma_ok & (~luma_ok | ~chroma_last_q);
  assign pick_luma   = luma_ok & ~pick_chroma;
  assign pick_col    = col_ok & ~luma_ok & ~chroma_ok;

  // A request is granted only into an empty address register, so arready
  // reaches no flop but the register's own load enable
  assign grant           = ~arvalid_q & (luma_ok | chroma_ok | col_ok);
  assign luma_ar_ready   = ~arvalid_q & pick_luma;
  assign chroma_ar_ready = ~arvalid_q & pick_chroma;
  assign col_ar_ready    = ~arvalid_q & pick_col;

  always_ff @(posedge clk) begin
    if (rst)
      arvalid_q <= 1'b0;
    else if (~arvalid_q | axi_arready)
      arvalid_q <= grant;
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      if (pick_luma) begin
        araddr_q <= luma_ar_addr;
        arid_q   <= 2'd0;
      end else if (pick_chroma) begin
        araddr_q <= chroma_ar_addr;
        arid_q   <= 2'd1;
      end else begin
        araddr_q <= col_ar.addr;
        arid_q   <= 2'd2;
      end
    end
  end

  // Every load sets the two low bits of the length. The reset keeps them
  // flip-flops: with no reset and no initial value, synthesis would tie
  // them to 1, and the netlist could not be proved against this RTL.
  always_ff @(posedge clk) begin
    if (rst)
      arlen_q <= 8'd0;
    else if (grant)
      arlen_q <= pick_luma ? 8'd7 : (pick_chroma ? 8'd3 : col_ar.len);
  end

  always_ff @(posedge clk) begin
    if (rst)
      chroma_last_q <= 1'b0;
    else if (grant && !pick_col)
      chroma_last_q <= pick_chroma;
  end

  assign axi_araddr  = araddr_q;
  assign axi_arid    = arid_q;
  assign axi_arlen   = arlen_q;
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'd1;
  assign axi_arlock  = 1'b0;
  assign axi_arcache = 4'b0011;
  assign axi_arprot  = 3'd0;
  assign axi_arqos   = 4'd0;
  assign axi_arvalid = arvalid_q;

  // Collocated reads outstanding, from grant to last beat
  assign col_issued  = grant & pick_col;
  assign col_retired = beat & r_last_q & r_id_q[1];

  always_ff @(posedge clk) begin
    if (rst)
      col_reads_q <= '0;
    else
      col_reads_q <= col_reads_q + 4'(col_issued) - 4'(col_retired);
  end

  // Read data pins straight into registers
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid_q     <= 1'b0;
      rready_prev_q <= 1'b0;
    end else begin
      r_valid_q     <= axi_rvalid;
      rready_prev_q <= rready_q;
    end
  end

  always_ff @(posedge clk) begin
    r_data_q <= axi_rdata;
    r_id_q   <= axi_rid;
    r_last_q <= axi_rlast;
  end

  assign beat = r_valid_q & rready_prev_q;

  // Beat buffer shared by the three IDs
  inter_fifo #(
    .WIDTH (131),
    .DEPTH (2)
  ) u_beats (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (beat),
    .in_ready  (buffer_ready),
    .in_data   ({r_id_q, r_last_q, r_data_q}),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  (head),
    .empty     (buffer_empty)
  );

  // Route the head beat by ID
  assign head_id           = head[130:129];
  assign luma_beat_valid   = head_valid & (head_id == 2'd0);
  assign chroma_beat_valid = head_valid & (head_id == 2'd1);
  assign col_r_valid       = head_valid & head_id[1];
  assign beat_data         = head[127:0];
  assign col_r_data        = head[127:0];
  assign col_r_last        = head[128];
  assign head_pop          = (luma_beat_valid & luma_beat_ready)
                           | (chroma_beat_valid & chroma_beat_ready)
                           | (col_r_valid & col_r_ready);

  // Ready only when the buffer can take a beat two edges on, counting the
  // beat in the capture register and the one that may arrive now
  assign count_next = 3'(count_q) + 3'(beat) - 3'(head_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q  <= '0;
      rready_q <= 1'b0;
    end else begin
      count_q  <= count_next[1:0];
      rready_q <= (count_next + 3'(rready_q)) <= 3'd2;
    end
  end

  assign axi_rready = rready_q;
  assign idle       = ~arvalid_q & buffer_empty & (col_reads_q == '0);

  assert property (@(posedge clk) disable iff (rst) ~beat | buffer_ready);

endmodule
