// Subtraction modulo 2^31 - 1 of canonical residues
module sct_mod_sub (
  input  logic [30:0] a,
  input  logic [30:0] b,
  output logic [30:0] difference
);

  logic [31:0] plain;
  logic [30:0] wrapped;

  // On a borrow the result is a - b + p, which is a - b - 1 in 31 bits
  assign plain = {1'b0, a} - {1'b0, b};
  assign wrapped = a + ~b;
  assign difference = plain[31] ? wrapped : plain[30:0];

endmodule
