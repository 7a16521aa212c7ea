// Bi-prediction of one component
module inter_bipred_path
  import inter_pkg::*;
#(
  parameter int CW = 6
) (
  input  logic            clk,
  input  logic            rst,

  // Tile stream from a filter
  input  logic            in_valid,
  output logic            in_ready,
  input  logic            in_head,
  input  logic            in_last,
  input  logic [63:0]     in_data,

  // First-hypothesis SRAM (word slot * 2**CW + transfer)
  output logic            ram_req,
  output logic            ram_we,
  output logic [CW+1:0]   ram_addr,
  output logic [63:0]     ram_wdata,
  input  logic [63:0]     ram_rdata,
  input  logic            ram_rvalid,

  // Final samples, 10 bits each
  output logic            out_valid,
  input  logic            out_ready,
  output logic [39:0]     out_data,
  output logic            out_last,
  output logic            out_full_width,
  output logic            out_full_height,

  output logic            idle
);

  localparam int PREFETCH = 4;

  /* verilator lint_off UNUSEDSIGNAL */
  tile_desc_t     head_tile;
  /* verilator lint_on UNUSEDSIGNAL */
  logic           store;
  logic           average;
  logic [1:0]     slot;
  logic           full_width;
  logic           full_height;
  logic [CW-1:0]  count;
  logic [CW-1:0]  fetch_count;
  logic           fetching;
  logic [2:0]     fetched;
  logic           fetch_issue;

  logic           advance;
  logic           take;
  logic           take_data;
  logic           pop;

  logic           first_valid;
  logic           first_ready;
  logic [63:0]    first_data;
  logic           first_empty;

  logic [3:0][9:0] result;

  assign advance   = ~out_valid | out_ready;
  assign in_ready  = in_head | store | (advance & (~average | first_valid));
  assign take      = in_valid & in_ready;
  assign take_data = take & ~in_head;
  assign pop       = take_data & average;

  // Tile state, set by the header
  assign head_tile = tile_desc_t'(in_data[$bits(tile_desc_t)-1:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      store   <= 1'b0;
      average <= 1'b0;
    end else if (take & in_head) begin
      store   <= head_tile.bi & ~head_tile.hyp;
      average <= head_tile.bi & head_tile.hyp;
    end
  end

  always_ff @(posedge clk) begin
    if (take & in_head) begin
      slot        <= head_tile.slot;
      full_width  <= head_tile.full_width;
      full_height <= head_tile.full_height;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (take) begin
      if (in_head)
        count <= '0;
      else
        count <= count + CW'(1);
    end
  end

  // Fetch the first hypothesis ahead of the second, at most PREFETCH words
  // between request and use. The header arrives several cycles before the
  // first transfer, so the stream keeps its rate.
  assign fetch_issue = fetching & ((fetched != 3'(PREFETCH)) | pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetching    <= 1'b0;
      fetch_count <= '0;
      fetched     <= '0;
    end else begin
      if (take & in_head) begin
        fetching    <= head_tile.bi & head_tile.hyp;
        fetch_count <= '0;
      end else if (fetch_issue) begin
        fetch_count <= fetch_count + CW'(1);
        if (fetch_count == '1)
          fetching <= 1'b0;
      end
      fetched <= fetched + 3'(fetch_issue) - 3'(pop);
    end
  end

  assign ram_req   = (take_data & store) | fetch_issue;
  assign ram_we    = store;
  assign ram_addr  = {slot, store ? count : fetch_count};

  inter_fifo #(
    .WIDTH (64),
    .DEPTH (PREFETCH - 1)
  ) u_first_fifo (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (ram_rvalid),
    .in_ready  (first_ready),
    .in_data   (ram_rdata),
    .out_valid (first_valid),
    .out_ready (pop),
    .out_data  (first_data),
    .empty     (first_empty)
  );

  // Round each sample to 10 bits, clip10((p + 8) >> 4). The first
  // hypothesis is stored already rounded, so two hypotheses need only the
  // average (s0 + s1 + 1) >> 1.
  for (genvar k = 0; k < 4; k++) begin : g_sample
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [15:0] intermediate;
    logic [15:0]        first;
    logic [10:0]        total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [12:0] rounded;
    logic [9:0]         sample;

    assign intermediate = in_data[16*k +: 16];
    assign rounded      = 13'($signed(intermediate[15:4])) + 13'(intermediate[3]);

    always_comb begin
      if (rounded < 0)
        sample = 10'd0;
      else if (rounded > 13'sd1023)
        sample = 10'd1023;
      else
        sample = rounded[9:0];
    end

    assign ram_wdata[16*k +: 16] = {6'd0, sample};

    // Average with the stored sample
    assign first     = first_data[16*k +: 16];
    assign total     = 11'(first[9:0]) + 11'(sample) + 11'd1;
    assign result[k] = average ? total[10:1] : sample;
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= take_data & ~store;
  end

  always_ff @(posedge clk) begin
    if (advance & take_data) begin
      out_data        <= result;
      out_last        <= in_last;
      out_full_width  <= full_width;
      out_full_height <= full_height;
    end
  end

  assign idle = ~out_valid & ~fetching & (fetched == '0) & first_empty;

  // Checks
  a_first_room : assert property (@(posedge clk) disable iff (rst)
    !ram_rvalid || first_ready);
  a_port : assert property (@(posedge clk) disable iff (rst)
    !(take_data && store && fetch_issue));

endmodule
