// Vector scale factor
module inter_mv_factor (
  input  logic [3:0]  distance,
  input  logic [12:0] recip,
  output logic [15:0] factor
);

  logic [16:0] product;

  // Multiply the target distance by the source reciprocal
  assign product = distance * recip;

  // Saturate at 65535
  assign factor = product[16] ? 16'hFFFF : product[15:0];

endmodule
