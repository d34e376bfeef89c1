// Exact test of first + second > limit on 18-bit products.
module sum_compare (
  input  logic [17:0] first,
  input  logic [17:0] second,
  input  logic [17:0] limit,
  output logic        greater
);

  logic [19:0] sum_bits;
  logic [19:0] carry_bits;

  // first + second + (2**20 - 1 - limit) reaches 2**20 exactly when the sum exceeds limit.
  // The row's dropped top carry is always 0 here, because bit 19 of both products is 0.
  csa_row #(.WIDTH(20)) u_csa (
    .a     ({2'b00, first}),
    .b     ({2'b00, second}),
    .c     (~{2'b00, limit}),
    .sum   (sum_bits),
    .carry (carry_bits)
  );

  carry_tree #(.WIDTH(20)) u_carry (
    .a         (sum_bits),
    .b         (carry_bits),
    .carry_out (greater)
  );

endmodule
