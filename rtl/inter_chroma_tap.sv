// Chroma 4-tap filter lane
module inter_chroma_tap #(
  parameter int IW        = 10,
  parameter bit SIGNED_IN = 1'b0,
  parameter int SW        = 18
) (
  input  logic                 clk,
  input  logic [3:0][IW-1:0]   taps,
  input  logic                 mirror,
  input  logic [3:0]           position,
  input  logic                 rounding,
  output logic signed [SW-1:0] sum
);

  logic [SW-1:0]         x [4];
  logic [10:0][SW-1:0]   operands;
  logic [SW-1:0]         partial_sum;
  logic [SW-1:0]         partial_carry;
  logic [SW-1:0]         partial_sum_q;
  logic [SW-1:0]         partial_carry_q;

  // Extend and mirror the taps (positions 5/8 to 7/8 are 3/8 to 1/8 reversed)
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (SIGNED_IN)
        x[k] = SW'($signed(mirror ? taps[3-k] : taps[k]));
      else
        x[k] = SW'({1'b0, mirror ? taps[3-k] : taps[k]});
    end
  end

  // Select the shifted operands of the position in use (one-hot).
  // 1/8: -4 62 6 0, 2/8: -6 56 15 -1, 3/8: -5 47 25 -3, 4/8: -4 36 36 -4.
  // Negated operands are one's complements, and the last operand adds one
  // for each of them. The rounding offset of 2 is added to that constant,
  // so the tree keeps its 11 operands and its depth.
  function automatic logic [SW-1:0] pick(input logic [3:0] select, input logic [SW-1:0] eighth,
                                         input logic [SW-1:0] quarter, input logic [SW-1:0] three_eighths,
                                         input logic [SW-1:0] half);
    return ({SW{select[0]}} & eighth) | ({SW{select[1]}} & quarter)
         | ({SW{select[2]}} & three_eighths) | ({SW{select[3]}} & half);
  endfunction

  always_comb begin
    operands[0]  = ~(x[0] << 2);
    operands[1]  = pick(position, '0, ~(x[0] << 1), ~x[0], '0);
    operands[2]  = pick(position, x[1] << 6, x[1] << 6, x[1] << 6, x[1] << 5);
    operands[3]  = pick(position, ~(x[1] << 1), ~(x[1] << 3), ~(x[1] << 4), x[1] << 2);
    operands[4]  = pick(position, '0, '0, ~x[1], '0);
    operands[5]  = pick(position, x[2] << 2, x[2] << 4, x[2] << 4, x[2] << 5);
    operands[6]  = pick(position, x[2] << 1, ~x[2], x[2] << 3, x[2] << 2);
    operands[7]  = pick(position, '0, '0, x[2], '0);
    operands[8]  = pick(position, '0, ~x[3], ~(x[3] << 2), ~(x[3] << 2));
    operands[9]  = pick(position, '0, '0, x[3], '0);
    operands[10] = rounding ? pick(position, SW'(4), SW'(7), SW'(7), SW'(4))
                            : pick(position, SW'(2), SW'(5), SW'(5), SW'(2));
  end

  // Reduce to two words and leave the carries to the next stage
  inter_csa_tree #(
    .N (11),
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
