// Unsigned 10 x 8 multiplier: AND partial products, Wallace tree, prefix adder.
module mult_10x8 (
  input  logic [9:0]  multiplicand,
  input  logic [7:0]  multiplier,
  output logic [17:0] product
);

  logic [7:0][17:0] partial;
  logic [17:0] sum_1a;
  logic [17:0] carry_1a;
  logic [17:0] sum_1b;
  logic [17:0] carry_1b;
  logic [17:0] sum_2a;
  logic [17:0] carry_2a;
  logic [17:0] sum_2b;
  logic [17:0] carry_2b;
  logic [17:0] sum_3;
  logic [17:0] carry_3;
  logic [17:0] sum_4;
  logic [17:0] carry_4;

  // PARTIAL PRODUCTS
  for (genvar k = 0; k < 8; k++) begin : g_partial
    assign partial[k] = {8'b0, multiplicand & {10{multiplier[k]}}} << k;
  end

  // WALLACE TREE, 8 ROWS TO 2
  csa_row #(.WIDTH(18)) u_csa_1a (
    .a     (partial[0]),
    .b     (partial[1]),
    .c     (partial[2]),
    .sum   (sum_1a),
    .carry (carry_1a)
  );

  csa_row #(.WIDTH(18)) u_csa_1b (
    .a     (partial[3]),
    .b     (partial[4]),
    .c     (partial[5]),
    .sum   (sum_1b),
    .carry (carry_1b)
  );

  csa_row #(.WIDTH(18)) u_csa_2a (
    .a     (sum_1a),
    .b     (carry_1a),
    .c     (sum_1b),
    .sum   (sum_2a),
    .carry (carry_2a)
  );

  csa_row #(.WIDTH(18)) u_csa_2b (
    .a     (carry_1b),
    .b     (partial[6]),
    .c     (partial[7]),
    .sum   (sum_2b),
    .carry (carry_2b)
  );

  csa_row #(.WIDTH(18)) u_csa_3 (
    .a     (sum_2a),
    .b     (carry_2a),
    .c     (sum_2b),
    .sum   (sum_3),
    .carry (carry_3)
  );

  csa_row #(.WIDTH(18)) u_csa_4 (
    .a     (sum_3),
    .b     (carry_3),
    .c     (carry_2b),
    .sum   (sum_4),
    .carry (carry_4)
  );

  // FINAL ADDER
  prefix_adder #(.WIDTH(18)) u_adder (
    .a   (sum_4),
    .b   (carry_4),
    .sum (product)
  );

endmodule
