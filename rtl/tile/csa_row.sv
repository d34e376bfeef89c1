// Row of full adders that compresses three operands into a sum and a carry word.
module csa_row #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry   // already shifted to its own weight
);

  // Results are taken modulo 2**WIDTH, so the top position keeps no carry.
  for (genvar k = 0; k < WIDTH - 1; k++) begin : g_bit
    full_adder u_fa (
      .a     (a[k]),
      .b     (b[k]),
      .c     (c[k]),
      .sum   (sum[k]),
      .carry (carry[k + 1])
    );
  end

  assign sum[WIDTH-1] = a[WIDTH-1] ^ b[WIDTH-1] ^ c[WIDTH-1];
  assign carry[0] = 1'b0;

endmodule
