// Cache fill sequencing
module inter_cache_fill #(
  parameter int ENTRY_W   = 6,
  parameter int BEAT_BITS = 3,
  parameter int LINES     = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  // Lines requested on AXI, in order
  input  logic                 issue,
  input  logic [ENTRY_W-1:0]   issue_entry,
  output logic                 line_room,

  // Beats from the read master
  input  logic                 beat_valid,
  output logic                 beat_ready,

  // Bank write when the row reader leaves the beat's banks free
  input  logic                 slot_free,
  output logic                 write,
  output logic [BEAT_BITS-1:0] write_beat,
  output logic [ENTRY_W-1:0]   write_entry,

  output logic                 empty
);

  logic                 line_valid;
  logic                 line_done;
  logic [BEAT_BITS-1:0] beat_q;

  // Entries of the lines in flight
  inter_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (LINES - 1)
  ) u_lines (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (issue),
    .in_ready  (line_room),
    .in_data   (issue_entry),
    .out_valid (line_valid),
    .out_ready (line_done),
    .out_data  (write_entry),
    .empty     (empty)
  );

  assign write      = beat_valid & line_valid & slot_free;
  assign beat_ready = write;
  assign line_done  = write & (&beat_q);
  assign write_beat = beat_q;

  always_ff @(posedge clk) begin
    if (rst)
      beat_q <= '0;
    else if (write)
      beat_q <= beat_q + 1'b1;
  end

endmodule
