// =====================================================================
// lane_csa.sv
// Carry-save adder, three rows to two
// =====================================================================

module lane_csa #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum      = a ^ b ^ c;
  assign majority = (a & b) | (a & c) | (b & c);

  // bit 0 of carry is always zero, and callers place correction bits there
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
