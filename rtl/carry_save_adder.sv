// -----------------------------------------------------------------------------
// carry_save_adder.sv     Row of full adders, three words to two
// -----------------------------------------------------------------------------

module carry_save_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] majority;

  assign sum      = a ^ b ^ c;
  assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

  // The carry word moves up one place, which frees its lowest bit for one
  // more unit of weight 1. The top carry falls out, as every sum is modulo 2^WIDTH.
  assign carry = {majority, carry_in};

endmodule
