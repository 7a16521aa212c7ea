// Vector scale factor
module inter_mv_factor (
  input  logic [8:0]  distance,
  input  logic [14:0] recip,
  output logic [23:0] factor
);

  logic [8:0][23:0] rows;
  logic [23:0]      tree_sum;
  logic [23:0]      tree_carry;

  // Multiply the target distance by the source reciprocal
  for (genvar j = 0; j < 9; j++) begin : g_row
    assign rows[j] = {9'd0, recip & {15{distance[j]}}} << j;
  end

  inter_csa_tree #(
    .N (9),
    .W (24)
  ) u_tree (
    .operands (rows),
    .sum      (tree_sum),
    .carry    (tree_carry)
  );

  assign factor = tree_sum + tree_carry;

endmodule
