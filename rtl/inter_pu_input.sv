// PU input register and FIFO
module inter_pu_input
  import inter_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst,

  // Pins
  input  logic         pu_valid,
  // Bits 127:96 and 31 are zero in the format
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] pu_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         pu_ready_q,

  // Configuration state
  input  logic         configured,

  // Decoded PUs toward vector derivation
  output logic         out_valid,
  input  logic         out_ready,
  output pu_cmd_t      out_cmd,

  // Status for the commit
  output logic         empty,
  output logic         head_pic_start
);

  localparam int CAPACITY = DEPTH + 1;
  localparam int CW       = $clog2(CAPACITY + 1);

  logic         valid_q;
  logic [94:0]  data_q;
  logic         ready_seen_q;
  logic         in_valid;
  pu_cmd_t      in_cmd;
  logic         fifo_in_ready;
  logic         fifo_empty;
  logic [CW-1:0] occupancy_q;
  logic [CW+1:0] committed;

  // Register the pins before any logic
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q      <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      valid_q      <= pu_valid;
      ready_seen_q <= pu_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= {pu_data[95:32], pu_data[30:0]};
  end

  // A PU was taken when valid met the ready that was driven
  assign in_valid = valid_q & ready_seen_q;

  // Decode the fields
  assign in_cmd.x8        = data_q[8:0];
  assign in_cmd.y8        = data_q[17:9];
  assign in_cmd.wlog      = data_q[19:18];
  assign in_cmd.hlog      = data_q[21:20];
  assign in_cmd.mode      = data_q[24:22];
  assign in_cmd.ref0      = data_q[26:25];
  assign in_cmd.ref1      = data_q[28:27];
  assign in_cmd.pic_start = data_q[29];
  assign in_cmd.pic_end   = data_q[30];
  assign in_cmd.mvd0x     = data_q[46:31];
  assign in_cmd.mvd0y     = data_q[62:47];
  assign in_cmd.mvd1x     = data_q[78:63];
  assign in_cmd.mvd1y     = data_q[94:79];

  // FIFO, bypassed into its head register when empty
  inter_fifo #(
    .WIDTH ($bits(pu_cmd_t)),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_ready  (fifo_in_ready),
    .in_data   (in_cmd),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_cmd),
    .empty     (fifo_empty)
  );

  // Count the PUs held, head included
  always_ff @(posedge clk) begin
    if (rst)
      occupancy_q <= '0;
    else
      occupancy_q <= occupancy_q + CW'(in_valid) - CW'(out_valid & out_ready);
  end

  // Keep room for the PU in the input register and one more taken on the
  // next edge; pops of this cycle are left out to keep out_ready off the path
  assign committed = (CW+2)'(occupancy_q) + (CW+2)'(in_valid) + (CW+2)'(pu_ready_q);

  always_ff @(posedge clk) begin
    if (rst)
      pu_ready_q <= 1'b0;
    else
      pu_ready_q <= configured & (committed <= (CW+2)'(CAPACITY - 1));
  end

  // Report the queue state
  assign empty          = fifo_empty & ~in_valid;
  assign head_pic_start = out_valid & out_cmd.pic_start;

  // The input register is never left without a place in the FIFO
  assert property (@(posedge clk) disable iff (rst) !in_valid || fifo_in_ready);

endmodule
