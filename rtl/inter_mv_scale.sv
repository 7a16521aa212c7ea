// Two-stage vector scaling lane
module inter_mv_scale (
  input  logic        clk,
  input  logic [15:0] operand,
  input  logic [15:0] factor,
  input  logic        negate,
  output logic [15:0] scaled
);

  logic signed [15:0] operand_signed;
  logic signed [8:0]  factor_low;
  logic signed [8:0]  factor_high;
  logic signed [24:0] partial_low_q;
  logic signed [24:0] partial_high_q;
  logic [16:0]        correction_q;
  logic               negate_q;
  // The 12 fraction bits of the sum are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0]        sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [21:0] shifted;
  logic               over;
  logic               under;

  // Form the two 16x8 partial products; the operand is the vector, or its
  // one's complement when negate is set
  assign operand_signed = operand;
  assign factor_low     = {1'b0, factor[7:0]};
  assign factor_high    = {1'b0, factor[15:8]};

  always_ff @(posedge clk) begin
    partial_low_q  <= operand_signed * factor_low;
    partial_high_q <= operand_signed * factor_high;
    negate_q       <= negate;
  end

  // Round by 2048; a complemented operand takes the factor once more and
  // one less, which gives exactly neg16 of the plain scaling before the clip
  always_ff @(posedge clk) begin
    correction_q <= negate ? {1'b0, factor} + 17'd2047 : 17'd2048;
  end

  // Add the halves, drop 12 fraction bits and clip
  assign sum     = {partial_high_q[24], partial_high_q, 8'd0}
                   + {{9{partial_low_q[24]}}, partial_low_q}
                   + {17'd0, correction_q};
  assign shifted = sum[33:12];
  assign over    = shifted > 22'sd32767;
  assign under   = negate_q ? (shifted < -22'sd32767) : (shifted < -22'sd32768);

  assign scaled = over ? 16'h7FFF : (under ? {1'b1, 14'd0, negate_q} : shifted[15:0]);

endmodule
