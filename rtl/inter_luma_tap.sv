// Luma 8-tap filter lane
module inter_luma_tap #(
  parameter int IW        = 10,
  parameter bit SIGNED_IN = 1'b0,
  parameter int SW        = 18
) (
  input  logic                 clk,
  input  logic [7:0][IW-1:0]   taps,
  input  logic                 mirror,
  input  logic                 half,
  input  logic                 rounding,
  output logic signed [SW-1:0] sum
);

  logic [SW-1:0]         x [8];
  logic [15:0][SW-1:0]   operands;
  logic [SW-1:0]         partial_sum;
  logic [SW-1:0]         partial_carry;
  logic [SW-1:0]         partial_sum_q;
  logic [SW-1:0]         partial_carry_q;

  // Extend and mirror the taps (the 3/4 set is the 1/4 set reversed)
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (SIGNED_IN)
        x[k] = SW'($signed(mirror ? taps[7-k] : taps[k]));
      else
        x[k] = SW'({1'b0, mirror ? taps[7-k] : taps[k]});
    end
  end

  // Select the shifted operands of the position in use.
  // 1/4: -1 4 -10 57 19 -7 3 -1, 1/2: -1 4 -11 40 40 -11 4 -1.
  // Negated operands are one's complements, and the last operand adds one
  // for each of them. The rounding offset of 2 is added to that constant,
  // so the tree keeps its 16 operands and its depth.
  always_comb begin
    operands[0]  = x[1] << 2;
    operands[1]  = half ? (x[6] << 2) : (x[6] << 1);
    operands[2]  = half ? ~x[2] : x[6];
    operands[3]  = ~x[0];
    operands[4]  = ~x[7];
    operands[5]  = half ? (x[3] << 5) : (x[3] << 6);
    operands[6]  = half ? (x[3] << 3) : ~(x[3] << 3);
    operands[7]  = half ? ~x[5] : x[3];
    operands[8]  = ~(x[2] << 3);
    operands[9]  = ~(x[2] << 1);
    operands[10] = half ? (x[4] << 5) : (x[4] << 4);
    operands[11] = half ? (x[4] << 3) : (x[4] << 1);
    operands[12] = half ? ~(x[5] << 1) : x[5];
    operands[13] = half ? '0 : x[4];
    operands[14] = ~(x[5] << 3);
    operands[15] = rounding ? (half ? SW'(10) : SW'(8)) : (half ? SW'(8) : SW'(6));
  end

  // Reduce to two words and leave the carries to the next stage
  inter_csa_tree #(
    .N (16),
    .W (SW)
  ) u_tree (
    .operands (operands),
    .sum      (partial_sum),
    .carry    (partial_carry)
  );

  always_ff @(posedge clk) begin
    partial_sum_q   <= partial_sum;
    partial_carry_q <= partial_carry;
  end

  assign sum = partial_sum_q + partial_carry_q;

endmodule
