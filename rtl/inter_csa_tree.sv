// Carry-save adder tree
module inter_csa_tree #(
  parameter int N = 16,
  parameter int W = 18
) (
  input  logic [N-1:0][W-1:0] operands,
  output logic [W-1:0]        sum,
  output logic [W-1:0]        carry
);

  // Words left after a number of levels of three-to-two reduction
  function automatic int words_after(input int levels);
    int count;
    count = N;
    for (int l = 0; l < levels; l++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int depth();
    int levels;
    levels = 0;
    while (words_after(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = depth();

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = words_after(l);

    logic [COUNT-1:0][W-1:0] words;

    if (l == 0) begin : g_input
      assign words = operands;
    end else begin : g_reduce
      localparam int GROUPS = words_after(l - 1) / 3;
      localparam int REST   = words_after(l - 1) % 3;

      // Reduce each group of three words to a sum and a carry word. The
      // carry out of the top bit is dropped, as sums are modulo 2**W.
      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [W-1:0] a;
        logic [W-1:0] b;
        logic [W-1:0] c;
        logic [W-2:0] majority;

        assign a              = g_level[l-1].words[3*g];
        assign b              = g_level[l-1].words[3*g+1];
        assign c              = g_level[l-1].words[3*g+2];
        assign majority       = (a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0]) | (b[W-2:0] & c[W-2:0]);
        assign words[2*g]     = a ^ b ^ c;
        assign words[2*g+1]   = {majority, 1'b0};
      end

      for (genvar r = 0; r < REST; r++) begin : g_pass
        assign words[2*GROUPS+r] = g_level[l-1].words[3*GROUPS+r];
      end
    end
  end

  assign sum = g_level[LEVELS].words[0];

  if (words_after(LEVELS) == 2) begin : g_carry
    assign carry = g_level[LEVELS].words[1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
