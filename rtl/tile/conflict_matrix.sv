// Conflict matrix C and precedence matrix M of one set, kept as the lower triangle.
module conflict_matrix #(
  parameter int NUM_USERS = 32
) (
  input  logic                                clk_core,

  input  logic                                write,
  input  logic [4:0]                          write_j,
  input  logic                                row_end,
  input  logic                                lower_wins,
  input  logic                                upper_wins,

  output logic [NUM_USERS-1:0][NUM_USERS-1:0] beaten,    // M[i][k]: conflict and k beats i
  output logic [NUM_USERS-1:0][NUM_USERS-1:0] conflict   // C[i][k], symmetric
);

  // Pair (i, j), i < j, is held in row j at column i as two bits: M[j][i] (lower) and M[i][j]
  // (upper). Both together give C, because one user of a conflicting pair always beats the other.
  // Results of column j arrive in i order, so they are shifted into a buffer and row j is written
  // in one go with its last pair. Each row then loads once per set under a single enable.
  localparam int DEPTH = NUM_USERS - 2;

  logic [DEPTH-1:0] lower_shift;
  logic [DEPTH-1:0] upper_shift;

  // COLUMN BUFFER, NEWEST AT THE TOP
  always_ff @(posedge clk_core) begin
    if (write) begin
      lower_shift <= {lower_wins, lower_shift[DEPTH-1:1]};
      upper_shift <= {upper_wins, upper_shift[DEPTH-1:1]};
    end
  end

  // ROW STORAGE
  for (genvar r = 1; r < NUM_USERS; r++) begin : g_row
    logic [r-1:0] lower_q;
    logic [r-1:0] upper_q;
    logic         row_write;

    assign row_write = write && row_end && (write_j == 5'(r));

    if (r == 1) begin : g_first
      always_ff @(posedge clk_core) begin
        if (row_write) begin
          lower_q <= lower_wins;
          upper_q <= upper_wins;
        end
      end
    end else begin : g_rest
      always_ff @(posedge clk_core) begin
        if (row_write) begin
          lower_q <= {lower_wins, lower_shift[DEPTH-1 -: r-1]};
          upper_q <= {upper_wins, upper_shift[DEPTH-1 -: r-1]};
        end
      end
    end
  end

  // FULL MATRICES
  for (genvar r = 0; r < NUM_USERS; r++) begin : g_matrix_row
    for (genvar c = 0; c < NUM_USERS; c++) begin : g_matrix_col
      if (c < r) begin : g_below
        assign beaten[r][c] = g_row[r].lower_q[c];
        assign conflict[r][c] = g_row[r].lower_q[c] | g_row[r].upper_q[c];
      end else if (c > r) begin : g_above
        assign beaten[r][c] = g_row[c].upper_q[r];
        assign conflict[r][c] = g_row[c].lower_q[r] | g_row[c].upper_q[r];
      end else begin : g_diagonal
        assign beaten[r][c] = 1'b0;
        assign conflict[r][c] = 1'b0;
      end
    end
  end

endmodule
