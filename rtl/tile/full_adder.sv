// One-bit full adder, the cell of the carry-save rows.
module full_adder (
  input  logic a,
  input  logic b,
  input  logic c,
  output logic sum,
  output logic carry
);

  assign sum = a ^ b ^ c;
  assign carry = (a & b) | (a & c) | (b & c);

endmodule
