// Carry-save adder for one's complement words, with the carry out of bit 15 wrapped round to bit 0.
module slice_carry_save (
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [15:0] c,
  output logic [15:0] sum,
  output logic [15:0] carry
);

  logic [15:0] majority;

  assign majority = (a & b) | (a & c) | (b & c);
  assign sum = a ^ b ^ c;
  assign carry = {majority[14:0], majority[15]};

endmodule
