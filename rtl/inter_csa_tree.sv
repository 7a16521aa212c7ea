// Carry-save adder tree
module inter_csa_tree #(
  parameter int N = 16,
  parameter int W = 18
) (
  input  logic [N-1:0][W-1:0] operands,
  output logic [W-1:0]        sum,
  output logic [W-1:0]        carry
);

  localparam int GROUPS = N / 3;
  localparam int NEXT   = 2 * GROUPS + N % 3;

  if (N == 1) begin : g_one
    assign sum   = operands[0];
    assign carry = '0;
  end else if (N == 2) begin : g_two
    assign sum   = operands[0];
    assign carry = operands[1];
  end else begin : g_level
    logic [NEXT-1:0][W-1:0] reduced;

    // Reduce each group of three operands to a sum and a carry word
    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [W-1:0] a;
      logic [W-1:0] b;
      logic [W-1:0] c;
      logic [W-2:0] majority;

      // The carry out of the top bit is dropped (sums are modulo 2**W)
      assign a              = operands[3*g];
      assign b              = operands[3*g+1];
      assign c              = operands[3*g+2];
      assign majority       = (a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0]) | (b[W-2:0] & c[W-2:0]);
      assign reduced[2*g]   = a ^ b ^ c;
      assign reduced[2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 0; r < N % 3; r++) begin : g_pass
      assign reduced[2*GROUPS+r] = operands[3*GROUPS+r];
    end

    inter_csa_tree #(
      .N (NEXT),
      .W (W)
    ) u_next (
      .operands (reduced),
      .sum      (sum),
      .carry    (carry)
    );
  end

endmodule
