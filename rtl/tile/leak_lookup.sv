// Leakage table entry for the row and column offsets between two beams.
module leak_lookup (
  input  logic [5:0]   beam_a,
  input  logic [5:0]   beam_b,
  input  logic [511:0] leak_table,
  output logic [7:0]   leak
);

  logic [3:0] column_a;
  logic [3:0] column_b;
  logic [1:0] row_a;
  logic [1:0] row_b;
  logic [3:0] column_offset;
  logic [1:0] row_offset;
  logic [5:0] index;

  assign column_a = beam_a[3:0];
  assign column_b = beam_b[3:0];
  assign row_a = beam_a[5:4];
  assign row_b = beam_b[5:4];

  // ABSOLUTE OFFSETS
  assign column_offset = (column_a >= column_b) ? (column_a - column_b) : (column_b - column_a);
  assign row_offset = (row_a >= row_b) ? (row_a - row_b) : (row_b - row_a);

  // TABLE READ
  assign index = {column_offset, row_offset};

  always_comb begin
    leak = 8'd0;
    for (int e = 0; e < 64; e++) begin
      leak = leak | ({8{index == 6'(e)}} & leak_table[8 * e +: 8]);
    end
  end

endmodule
