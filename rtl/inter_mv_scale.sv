// Two-stage vector scaling lane
module inter_mv_scale (
  input  logic             clk,
  input  logic [15:0]      operand,
  input  logic [23:0]      factor,
  input  logic [2:0][40:0] addend,
  output logic [15:0]      scaled
);

  localparam int ROWS = 28;

  // Row j carries the operand's sign bit inverted, which adds 2**(15 + j);
  // this constant takes the sum of those off again, modulo 2**41
  localparam logic [40:0] SIGN_OFFSET = 41'h180_0000_8000;

  logic [ROWS-1:0][40:0] rows;
  logic [40:0]           tree_sum;
  logic [40:0]           tree_carry;
  logic [40:0]           sum_q;
  logic [40:0]           carry_q;
  // The 14 fraction bits of the total are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [40:0]           total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [26:0]    shifted;
  logic                  over;
  logic                  under;

  // Form the partial products of the signed operand
  for (genvar j = 0; j < 24; j++) begin : g_row
    assign rows[j] = {25'd0, ~(operand[15] & factor[j]), operand[14:0] & {15{factor[j]}}} << j;
  end

  assign rows[24] = SIGN_OFFSET;

  for (genvar k = 0; k < 3; k++) begin : g_addend
    assign rows[25 + k] = addend[k];
  end

  // Reduce the rows to a sum and a carry word
  inter_csa_tree #(
    .N (ROWS),
    .W (41)
  ) u_tree (
    .operands (rows),
    .sum      (tree_sum),
    .carry    (tree_carry)
  );

  always_ff @(posedge clk) begin
    sum_q   <= tree_sum;
    carry_q <= tree_carry;
  end

  // Add the two words, drop 14 fraction bits and clip
  assign total   = sum_q + carry_q;
  assign shifted = total[40:14];
  assign over    = shifted > 27'sd32767;
  assign under   = shifted < -27'sd32768;

  assign scaled = over ? 16'h7FFF : (under ? 16'h8000 : shifted[15:0]);

endmodule
