// APB4 register file
module inter_apb
  import inter_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst,

  // APB4 slave
  input  logic [11:2] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata_q,
  output logic        pready_q,
  output logic        pslverr_q,

  // Configuration and commit handshake
  output cfg_t        cfg_raw,
  output logic        commit_req,
  input  logic        commit_ack,

  // Core status, asynchronous
  input  logic        core_busy,
  input  logic [7:0]  pic_count_gray
);

  // Word addresses
  localparam logic [9:0] ADDR_CTRL       = 10'd0;
  localparam logic [9:0] ADDR_STATUS     = 10'd1;
  localparam logic [9:0] ADDR_PIC_SIZE   = 10'd2;
  localparam logic [9:0] ADDR_PIC_TYPE   = 10'd3;
  localparam logic [9:0] ADDR_STRIDE     = 10'd4;
  localparam logic [9:0] ADDR_LCU_STRIDE = 10'd5;
  localparam logic [9:0] ADDR_REFMAP     = 10'd7;
  localparam logic [9:0] ADDR_COL_LOW    = 10'd8;
  localparam logic [9:0] ADDR_COL_HIGH   = 10'd9;

  logic        psel_q;
  logic        penable_q;
  logic [9:0]  paddr_q;
  logic        pwrite_q;
  logic [31:0] pwdata_q;
  logic [3:0]  pstrb_q;

  logic        access;
  logic        answered_q;
  logic        write;
  logic [31:0] byte_mask;
  logic        config_hit;
  logic        pending;
  logic        ack_sync;
  logic        busy_sync;
  logic [7:0]  count_gray_sync;
  logic [7:0]  count_binary;
  logic [31:0] read_data;

  logic [12:0]           width_q;
  logic [12:0]           height_q;
  logic                  b_picture_q;
  logic [8:0]            luma_stride_q;
  logic [8:0]            chroma_stride_q;
  logic [5:0]            lcu_stride_q;
  logic [7:0][8:0]       dist_q;
  logic [15:0]           refmap_q;
  logic [39:0]           col_base_q;
  logic [3:0][39:0]      luma_base_q;
  logic [3:0][39:0]      chroma_base_q;
  logic [7:0][14:0]      recip_q;
  logic                  request_q;
  logic [159:0]          luma_flat;
  logic [159:0]          chroma_flat;

  // Register the bus inputs before any logic; they have no reset, so that a
  // setup phase in the last cycle of the reset is not lost
  always_ff @(posedge apb_clk) begin
    psel_q    <= psel;
    penable_q <= penable;
    paddr_q   <= paddr;
    pwrite_q  <= pwrite;
    pwdata_q  <= pwdata;
    pstrb_q   <= pstrb;
  end

  // Act once per transfer, on its registered setup phase, so that pready
  // is high in the second access cycle. The top masks pready during the
  // reset, so a setup phase sampled in the last reset cycle is still
  // answered on time; a transfer held across a longer reset is answered
  // again once the reset ends, so that the bus never hangs.
  assign access = psel_q & (~penable_q | ~answered_q);

  always_ff @(posedge apb_clk) begin
    if (apb_rst)
      answered_q <= 1'b0;
    else
      answered_q <= access | (answered_q & psel_q & penable_q);
  end

  assign write = access & pwrite_q;

  assign byte_mask = {{8{pstrb_q[3]}}, {8{pstrb_q[2]}}, {8{pstrb_q[1]}}, {8{pstrb_q[0]}}};

  // Flag config addresses
  always_comb begin
    config_hit = 1'b0;
    if (paddr_q >= ADDR_PIC_SIZE && paddr_q <= ADDR_LCU_STRIDE)
      config_hit = 1'b1;
    if (paddr_q >= ADDR_REFMAP && paddr_q <= ADDR_COL_HIGH)
      config_hit = 1'b1;
    if (paddr_q >= 10'd16 && paddr_q <= 10'd47)
      config_hit = 1'b1;
  end

  // Synchronize the core's acknowledge, busy flag and picture count
  inter_sync u_ack_sync (
    .clk      (apb_clk),
    .rst      (apb_rst),
    .async_in (commit_ack),
    .sync_out (ack_sync)
  );

  inter_sync u_busy_sync (
    .clk      (apb_clk),
    .rst      (apb_rst),
    .async_in (core_busy),
    .sync_out (busy_sync)
  );

  for (genvar i = 0; i < 8; i++) begin : g_count_sync
    inter_sync u_count_sync (
      .clk      (apb_clk),
      .rst      (apb_rst),
      .async_in (pic_count_gray[i]),
      .sync_out (count_gray_sync[i])
    );
  end

  // Convert the picture count back to binary
  for (genvar i = 0; i < 8; i++) begin : g_count_binary
    assign count_binary[i] = ^count_gray_sync[7:i];
  end

  // Hold the commit request until the acknowledge returns; the handshake
  // stays pending until the acknowledge has fallen again
  assign pending = request_q | ack_sync;

  always_ff @(posedge apb_clk) begin
    if (apb_rst)
      request_q <= 1'b0;
    else if (write && paddr_q == ADDR_CTRL && pstrb_q[0] && pwdata_q[0] && !pending)
      request_q <= 1'b1;
    else if (ack_sync)
      request_q <= 1'b0;
  end

  assign commit_req = request_q;

  // Write config registers while no commit is pending
  always_ff @(posedge apb_clk) begin
    if (write && !pending) begin
      case (paddr_q)
        ADDR_PIC_SIZE: begin
          width_q  <= (width_q & ~byte_mask[12:0]) | (pwdata_q[12:0] & byte_mask[12:0]);
          height_q <= (height_q & ~byte_mask[28:16]) | (pwdata_q[28:16] & byte_mask[28:16]);
        end
        ADDR_PIC_TYPE: begin
          if (pstrb_q[0])
            b_picture_q <= pwdata_q[0];
        end
        ADDR_STRIDE: begin
          luma_stride_q   <= (luma_stride_q & ~byte_mask[8:0]) | (pwdata_q[8:0] & byte_mask[8:0]);
          chroma_stride_q <= (chroma_stride_q & ~byte_mask[24:16]) | (pwdata_q[24:16] & byte_mask[24:16]);
        end
        ADDR_LCU_STRIDE: begin
          if (pstrb_q[0])
            lcu_stride_q <= pwdata_q[5:0];
        end
        ADDR_REFMAP: begin
          refmap_q <= (refmap_q & ~byte_mask[15:0]) | (pwdata_q[15:0] & byte_mask[15:0]);
        end
        ADDR_COL_LOW: begin
          col_base_q[31:0] <= (col_base_q[31:0] & ~byte_mask) | (pwdata_q & byte_mask);
        end
        ADDR_COL_HIGH: begin
          if (pstrb_q[0])
            col_base_q[39:32] <= pwdata_q[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Write the base address tables
  for (genvar b = 0; b < 4; b++) begin : g_base
    always_ff @(posedge apb_clk) begin
      if (write && !pending) begin
        if (paddr_q == 10'(16 + 2 * b))
          luma_base_q[b][31:0] <= (luma_base_q[b][31:0] & ~byte_mask) | (pwdata_q & byte_mask);
        if (paddr_q == 10'(17 + 2 * b) && pstrb_q[0])
          luma_base_q[b][39:32] <= pwdata_q[7:0];
        if (paddr_q == 10'(24 + 2 * b))
          chroma_base_q[b][31:0] <= (chroma_base_q[b][31:0] & ~byte_mask) | (pwdata_q & byte_mask);
        if (paddr_q == 10'(25 + 2 * b) && pstrb_q[0])
          chroma_base_q[b][39:32] <= pwdata_q[7:0];
      end
    end
  end

  // Write the reciprocal and distance of each reference, n = 4X + i
  for (genvar n = 0; n < 8; n++) begin : g_reference
    always_ff @(posedge apb_clk) begin
      if (write && !pending && paddr_q == 10'(32 + n))
        recip_q[n] <= (recip_q[n] & ~byte_mask[14:0]) | (pwdata_q[14:0] & byte_mask[14:0]);
      if (write && !pending && paddr_q == 10'(40 + n))
        dist_q[n] <= (dist_q[n] & ~byte_mask[8:0]) | (pwdata_q[8:0] & byte_mask[8:0]);
    end
  end

  // Select the read data from flattened tables, which every simulator can
  // index by a variable
  assign luma_flat   = luma_base_q;
  assign chroma_flat = chroma_base_q;

  always_comb begin
    read_data = 32'd0;
    case (paddr_q)
      ADDR_STATUS:     read_data = {16'd0, count_binary, 6'd0, busy_sync, pending};
      ADDR_PIC_SIZE:   read_data = {3'd0, height_q, 3'd0, width_q};
      ADDR_PIC_TYPE:   read_data = {31'd0, b_picture_q};
      ADDR_STRIDE:     read_data = {7'd0, chroma_stride_q, 7'd0, luma_stride_q};
      ADDR_LCU_STRIDE: read_data = {26'd0, lcu_stride_q};
      ADDR_REFMAP:     read_data = {16'd0, refmap_q};
      ADDR_COL_LOW:    read_data = col_base_q[31:0];
      ADDR_COL_HIGH:   read_data = {24'd0, col_base_q[39:32]};
      default: begin
        if (paddr_q >= 10'd16 && paddr_q <= 10'd23)
          read_data = paddr_q[0] ? {24'd0, luma_flat[40 * paddr_q[2:1] + 32 +: 8]} : luma_flat[40 * paddr_q[2:1] +: 32];
        if (paddr_q >= 10'd24 && paddr_q <= 10'd31)
          read_data = paddr_q[0] ? {24'd0, chroma_flat[40 * paddr_q[2:1] + 32 +: 8]} : chroma_flat[40 * paddr_q[2:1] +: 32];
        if (paddr_q >= 10'd32 && paddr_q <= 10'd39)
          read_data = {17'd0, recip_q[paddr_q[2:0]]};
        if (paddr_q >= 10'd40 && paddr_q <= 10'd47)
          read_data = {23'd0, dist_q[paddr_q[2:0]]};
      end
    endcase
  end

  // Register the response
  always_ff @(posedge apb_clk) begin
    pready_q  <= access;
    pslverr_q <= write & config_hit & pending;
  end

  always_ff @(posedge apb_clk) begin
    if (access)
      prdata_q <= pwrite_q ? 32'd0 : read_data;
  end

  // Present the stored registers
  assign cfg_raw.width         = width_q;
  assign cfg_raw.height        = height_q;
  assign cfg_raw.b_picture     = b_picture_q;
  assign cfg_raw.luma_stride   = luma_stride_q;
  assign cfg_raw.chroma_stride = chroma_stride_q;
  assign cfg_raw.lcu_stride    = lcu_stride_q;
  assign cfg_raw.col_base      = col_base_q;
  assign cfg_raw.luma_base     = luma_base_q;
  assign cfg_raw.chroma_base   = chroma_base_q;
  assign cfg_raw.recip         = recip_q;
  assign cfg_raw.ref_dist      = dist_q;
  assign cfg_raw.refmap        = refmap_q;

endmodule
