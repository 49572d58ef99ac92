// Addition modulo 2^31 - 1 of canonical residues
module sct_mod_add (
  input  logic [30:0] a,
  input  logic [30:0] b,
  output logic [30:0] sum
);

  logic [30:0] plain;
  logic [31:0] plus_one;

  // a + b + 1 carries into bit 31 exactly when a + b >= p, and its low bits are then a + b - p
  assign plain = a + b;
  assign plus_one = {1'b0, a} + {1'b0, b} + 32'd1;
  assign sum = plus_one[31] ? plus_one[30:0] : plain[30:0];

endmodule
