// Issues the user pairs of a set, j outer and i inner, as soon as record j is stored.
module pair_seq #(
  parameter int NUM_USERS = 32
) (
  input  logic        clk_core,
  input  logic        reset,

  input  logic        set_start,
  input  logic        pairing,
  input  logic [5:0]  fill,

  output logic        issue,
  output logic [4:0]  pair_i,
  output logic [4:0]  pair_j,
  output logic        row_end,     // pair (j - 1, j), the last one of column j
  output logic        last
);

  logic [4:0] next_i;
  logic [4:0] next_j;

  assign issue = pairing && ({1'b0, next_j} < fill);
  assign row_end = ((next_i + 5'd1) == next_j);
  assign last = issue && row_end && (next_j == 5'(NUM_USERS - 1));
  assign pair_i = next_i;
  assign pair_j = next_j;

  // PAIR COUNTERS
  always_ff @(posedge clk_core) begin
    if (reset || set_start) begin
      next_i <= 5'd0;
      next_j <= 5'd1;
    end else if (issue && row_end) begin
      next_i <= 5'd0;
      next_j <= next_j + 5'd1;
    end else if (issue) begin
      next_i <= next_i + 5'd1;
    end
  end

endmodule
