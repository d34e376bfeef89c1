// Decodes the tile's broadcast words into its table, threshold and candidate writes.
module tile_ingress #(
  parameter int NUM_USERS = 32
) (
  input  logic          clk_core,
  input  logic          reset,

  input  logic          bc_valid,
  input  logic [1:0]    bc_kind,
  input  logic [52:0]   bc_data,

  output logic [511:0]  leak_table,
  output logic [7:0]    threshold,

  output logic          record,
  output logic [4:0]    record_user,
  output logic [47:0]   record_data,
  output logic          record_present,
  output logic          set_start,
  output logic [5:0]    fill         // records of the current set written so far
);

  logic [15:0][31:0] segment;
  logic              segment_write;
  logic              threshold_write;

  // CONFIGURATION
  assign segment_write = bc_valid && (bc_kind == 2'd0);
  assign threshold_write = bc_valid && (bc_kind == 2'd1);

  for (genvar s = 0; s < 16; s++) begin : g_segment
    always_ff @(posedge clk_core) begin
      if (segment_write && (bc_data[35:32] == 4'(s))) begin
        segment[s] <= bc_data[31:0];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (threshold_write) begin
      threshold <= bc_data[7:0];
    end
  end

  assign leak_table = segment;

  // RECORDS IN ARRIVAL ORDER
  // A record that finds the previous set complete (or none since reset) opens a new set.
  assign record = bc_valid && (bc_kind == 2'd2);
  assign set_start = record && ((fill == 6'd0) || (fill == 6'(NUM_USERS)));
  assign record_user = set_start ? 5'd0 : fill[4:0];
  assign record_data = bc_data[52:5];
  assign record_present = bc_data[0];

  always_ff @(posedge clk_core) begin
    if (reset) begin
      fill <= 6'd0;
    end else if (set_start) begin
      fill <= 6'd1;
    end else if (record) begin
      fill <= fill + 6'd1;
    end
  end

endmodule
