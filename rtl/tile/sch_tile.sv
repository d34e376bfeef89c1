// Subband tile: pairwise conflict evaluation and elimination for the users of one subband.
module sch_tile #(
  parameter int NUM_USERS = 32
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [2:0]  tile_id,
  input  logic        bc_valid,
  input  logic [1:0]  bc_kind,
  input  logic [63:0] bc_data,
  output logic        sel_done,
  output logic [5:0]  sel_count,
  input  logic        sel_pull,
  output logic        sel_valid,
  output logic        sel_last,
  output logic [31:0] sel_data
);

  // Chains are stitched in the flow.
  assign scan_out = '0;

  // INPUT REGISTERS
  // Only words for this tile are taken, so records of other subbands on the branch cause no
  // activity past the input register.
  logic        reset;
  logic        bc_take;
  logic        bc_valid_q;
  logic [1:0]  bc_kind_q;
  logic [52:0] bc_data_q;
  logic        pull_q;

  assign bc_take = bc_valid && ((bc_kind == 2'd0) || (bc_kind == 2'd1) || ((bc_kind == 2'd2) && (bc_data[60:58] == tile_id)));

  always_ff @(posedge clk_core) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      bc_valid_q <= 1'b0;
      pull_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_take;
      pull_q <= sel_pull;
    end
  end

  always_ff @(posedge clk_core) begin
    if (bc_take) begin
      bc_kind_q <= bc_kind;
      bc_data_q <= bc_data[52:0];
    end
  end

  // INGRESS
  logic [511:0] leak_table;
  logic [7:0]   threshold;
  logic         record;
  logic [4:0]   record_user;
  logic [47:0]  record_data;
  logic         record_present;
  logic         set_start;
  logic [5:0]   fill;

  tile_ingress #(.NUM_USERS(NUM_USERS)) u_ingress (
    .clk_core       (clk_core),
    .reset          (reset),
    .bc_valid       (bc_valid_q),
    .bc_kind        (bc_kind_q),
    .bc_data        (bc_data_q),
    .leak_table     (leak_table),
    .threshold      (threshold),
    .record         (record),
    .record_user    (record_user),
    .record_data    (record_data),
    .record_present (record_present),
    .set_start      (set_start),
    .fill           (fill)
  );

  // CANDIDATES
  logic [4:0]                 pair_i;
  logic [4:0]                 pair_j;
  logic [47:0]                user_i;
  logic                       present_i;
  logic [47:0]                user_j;
  logic                       present_j;
  logic [NUM_USERS-1:0]       present;
  logic [NUM_USERS-1:0][11:0] beams;

  cand_regfile #(.NUM_USERS(NUM_USERS)) u_regfile (
    .clk_core      (clk_core),
    .write         (record),
    .write_user    (record_user),
    .write_data    (record_data),
    .write_present (record_present),
    .read_a        (pair_i),
    .data_a        (user_i),
    .present_a     (present_i),
    .read_b        (pair_j),
    .data_b        (user_j),
    .present_b     (present_j),
    .present       (present),
    .beams         (beams)
  );

  // PAIRS
  logic pairing;
  logic issue;
  logic row_end;
  logic pair_last;

  pair_seq #(.NUM_USERS(NUM_USERS)) u_pair_seq (
    .clk_core  (clk_core),
    .reset     (reset),
    .set_start (set_start),
    .pairing   (pairing),
    .fill      (fill),
    .issue     (issue),
    .pair_i    (pair_i),
    .pair_j    (pair_j),
    .row_end   (row_end),
    .last      (pair_last)
  );

  logic       result_valid;
  logic [4:0] result_j;
  logic       result_row_end;
  logic       lower_wins;
  logic       upper_wins;

  pair_eval u_pair_eval (
    .clk_core       (clk_core),
    .reset          (reset),
    .issue          (issue),
    .pair_j         (pair_j),
    .row_end        (row_end),
    .user_i         (user_i),
    .present_i      (present_i),
    .user_j         (user_j),
    .present_j      (present_j),
    .leak_table     (leak_table),
    .threshold      (threshold),
    .result_valid   (result_valid),
    .result_j       (result_j),
    .result_row_end (result_row_end),
    .lower_wins     (lower_wins),
    .upper_wins     (upper_wins)
  );

  // MATRICES
  logic [NUM_USERS-1:0][NUM_USERS-1:0] beaten;
  logic [NUM_USERS-1:0][NUM_USERS-1:0] conflict;

  conflict_matrix #(.NUM_USERS(NUM_USERS)) u_matrix (
    .clk_core   (clk_core),
    .write      (result_valid),
    .write_j    (result_j),
    .row_end    (result_row_end),
    .lower_wins (lower_wins),
    .upper_wins (upper_wins),
    .beaten     (beaten),
    .conflict   (conflict)
  );

  // ELIMINATION
  logic                       elim_start;
  logic                       elim_run;
  logic                       empty;
  logic [NUM_USERS-1:0]       selected;
  logic [NUM_USERS-1:0][4:0]  rounds;

  elim_loop #(.NUM_USERS(NUM_USERS)) u_elim (
    .clk_core (clk_core),
    .start    (elim_start),
    .run      (elim_run),
    .present  (present),
    .beaten   (beaten),
    .conflict (conflict),
    .empty    (empty),
    .selected (selected),
    .rounds   (rounds)
  );

  // CONTROL
  logic finish;

  tile_ctrl #(.NUM_USERS(NUM_USERS)) u_ctrl (
    .clk_core   (clk_core),
    .reset      (reset),
    .set_start  (set_start),
    .pair_last  (pair_last),
    .empty      (empty),
    .selected   (selected),
    .pairing    (pairing),
    .elim_start (elim_start),
    .elim_run   (elim_run),
    .finish     (finish),
    .sel_done   (sel_done),
    .sel_count  (sel_count)
  );

  // RESULT WORDS
  sel_out #(.NUM_USERS(NUM_USERS)) u_sel_out (
    .clk_core  (clk_core),
    .reset     (reset),
    .tile_id   (tile_id),
    .clear     (set_start),
    .load      (finish),
    .selected  (selected),
    .beams     (beams),
    .rounds    (rounds),
    .pull      (pull_q),
    .sel_valid (sel_valid),
    .sel_last  (sel_last),
    .sel_data  (sel_data)
  );

endmodule
