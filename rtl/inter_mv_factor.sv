// Vector scale factor
module inter_mv_factor (
  input  logic [8:0]  distance,
  input  logic [14:0] recip,
  output logic [23:0] factor
);

  // Multiply the target distance by the source reciprocal
  assign factor = distance * recip;

endmodule
