// Han-Carlson parallel-prefix adder, result modulo 2**WIDTH.
module prefix_adder #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] group_gen;
  logic [WIDTH-1:0] group_prop;

  always_comb begin
    half_sum = a ^ b;
    group_gen = a & b;
    group_prop = half_sum;

    // ODD POSITIONS TAKE THEIR EVEN NEIGHBOUR
    for (int k = 1; k < WIDTH; k = k + 2) begin
      group_gen[k] = group_gen[k] | (group_prop[k] & group_gen[k - 1]);
      group_prop[k] = group_prop[k] & group_prop[k - 1];
    end

    // KOGGE-STONE OVER ODD POSITIONS
    // Descending order so that every position reads its partner from the previous level.
    for (int span = 2; span < WIDTH; span = span * 2) begin
      for (int k = WIDTH - 1; k > span; k = k - 1) begin
        if (k % 2 == 1) begin
          group_gen[k] = group_gen[k] | (group_prop[k] & group_gen[k - span]);
          group_prop[k] = group_prop[k] & group_prop[k - span];
        end
      end
    end

    // EVEN POSITIONS
    for (int k = 2; k < WIDTH; k = k + 2) begin
      group_gen[k] = group_gen[k] | (group_prop[k] & group_gen[k - 1]);
    end

    sum = half_sum ^ {group_gen[WIDTH-2:0], 1'b0};
  end

endmodule
