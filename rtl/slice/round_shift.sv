module round_shift #(
  parameter int InWidth = 32,
  parameter int OutWidth = 32
) (
  input  logic signed [InWidth-1:0] value,
  input  logic [6:0]                amount,
  output logic [OutWidth-1:0]       shifted,
  output logic                      round
);

  logic signed [InWidth+32:0] extended;
  logic signed [InWidth+32:0] moved;

  // the value is placed at 2^32 above one guard bit and shifted right by 32 + s, so the guard
  // bit ends up holding bit s - 1, the round-half-up increment
  assign extended = {value, 33'd0};
  assign moved = extended >>> amount;
  assign shifted = moved[OutWidth:1];
  assign round = moved[0];

endmodule
