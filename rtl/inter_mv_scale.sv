// Two-stage vector scaling lane
module inter_mv_scale (
  input  logic        clk,
  input  logic [15:0] operand,
  input  logic [23:0] factor,
  input  logic [25:0] correction,
  output logic [15:0] scaled
);

  logic signed [15:0] operand_signed;
  logic signed [8:0]  factor_byte [3];
  logic signed [24:0] partial_q   [3];
  logic signed [25:0] correction_q;
  // The 14 fraction bits of the sum are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [40:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [26:0] shifted;
  logic               over;
  logic               under;

  // Form three 16x8 partial products of the signed operand
  assign operand_signed = operand;

  for (genvar k = 0; k < 3; k++) begin : g_partial
    assign factor_byte[k] = {1'b0, factor[8 * k +: 8]};

    always_ff @(posedge clk) begin
      partial_q[k] <= operand_signed * factor_byte[k];
    end
  end

  always_ff @(posedge clk) begin
    correction_q <= correction;
  end

  // Add the partials and the correction, drop 14 fraction bits and clip
  assign sum = (41'(partial_q[2]) <<< 16) + (41'(partial_q[1]) <<< 8) + 41'(partial_q[0]) + 41'(correction_q);
  assign shifted = sum[40:14];
  assign over    = shifted > 27'sd32767;
  assign under   = shifted < -27'sd32768;

  assign scaled = over ? 16'h7FFF : (under ? 16'h8000 : shifted[15:0]);

endmodule
