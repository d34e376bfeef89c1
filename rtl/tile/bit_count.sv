// Population count of up to 32 bits in a balanced adder tree.
module bit_count #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] bits,
  output logic [5:0]       count
);

  logic [31:0]      padded;
  logic [31:0][5:0] partial;

  always_comb begin
    padded = '0;
    padded[WIDTH-1:0] = bits;
    for (int k = 0; k < 32; k++) begin
      partial[k] = {5'd0, padded[k]};
    end
    for (int span = 1; span < 32; span = span * 2) begin
      for (int k = 0; k < 32; k = k + 2 * span) begin
        partial[k] = partial[k] + partial[k + span];
      end
    end
  end

  assign count = partial[0];

endmodule
