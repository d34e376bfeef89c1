// Carry out of a two-operand sum, reduced in a balanced generate-propagate tree.
module carry_tree #(
  parameter int WIDTH = 20   // 32 at most
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             carry_out
);

  logic [31:0] group_gen;
  logic [31:0] group_prop;

  // Positions above WIDTH pass the carry through unchanged.
  always_comb begin
    group_gen = '0;
    group_prop = '1;
    group_gen[WIDTH-1:0] = a & b;
    group_prop[WIDTH-1:0] = a | b;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int k = 2 * span - 1; k < 32; k = k + 2 * span) begin
        group_gen[k] = group_gen[k] | (group_prop[k] & group_gen[k - span]);
        group_prop[k] = group_prop[k] & group_prop[k - span];
      end
    end
  end

  assign carry_out = group_gen[31];

endmodule
