// Five-stage evaluator: conflict and precedence of one user pair per cycle.
module pair_eval (
  input  logic          clk_core,
  input  logic          reset,

  input  logic          issue,
  input  logic [4:0]    pair_j,
  input  logic          row_end,
  input  logic [47:0]   user_i,
  input  logic          present_i,
  input  logic [47:0]   user_j,
  input  logic          present_j,

  input  logic [511:0]  leak_table,
  input  logic [7:0]    threshold,

  output logic          result_valid,
  output logic [4:0]    result_j,
  output logic          result_row_end,
  output logic          lower_wins,    // conflict and user i beats user j
  output logic          upper_wins     // conflict and user j beats user i
);

  // STAGE 1: OPERAND READ
  logic        evaluate;
  logic        slot_1;
  logic        eval_1;
  logic [4:0]  j_1;
  logic        row_end_1;
  logic [47:0] user_i_1;
  logic [47:0] user_j_1;

  assign evaluate = issue && present_i && present_j;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      slot_1 <= 1'b0;
      eval_1 <= 1'b0;
    end else begin
      slot_1 <= issue;
      eval_1 <= evaluate;
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      j_1 <= pair_j;
      row_end_1 <= row_end;
    end
  end

  // Operands load only for a pair that is evaluated, so the multipliers stay still otherwise.
  always_ff @(posedge clk_core) begin
    if (evaluate) begin
      user_i_1 <= user_i;
      user_j_1 <= user_j;
    end
  end

  // STAGE 2: OFFSETS, TABLE LOOKUPS AND WEIGHT ORDER
  logic       slot_2;
  logic       eval_2;
  logic [4:0] j_2;
  logic       row_end_2;
  logic [7:0] leak_i1_j1;
  logic [7:0] leak_j2_i1;
  logic [7:0] leak_i2_j1;
  logic [7:0] leak_i1_j1_2;
  logic [7:0] leak_j2_i1_2;
  logic [7:0] leak_i2_j1_2;
  logic [9:0] power_i1_2;
  logic [9:0] power_i2_2;
  logic [9:0] power_j1_2;
  logic [9:0] power_j2_2;
  logic       i_beats_2;

  // The table is symmetric in its two beams, so three lookups serve the six products.
  leak_lookup u_leak_i1_j1 (
    .beam_a     (user_i_1[31:26]),
    .beam_b     (user_j_1[31:26]),
    .leak_table (leak_table),
    .leak       (leak_i1_j1)
  );

  leak_lookup u_leak_j2_i1 (
    .beam_a     (user_j_1[15:10]),
    .beam_b     (user_i_1[31:26]),
    .leak_table (leak_table),
    .leak       (leak_j2_i1)
  );

  leak_lookup u_leak_i2_j1 (
    .beam_a     (user_i_1[15:10]),
    .beam_b     (user_j_1[31:26]),
    .leak_table (leak_table),
    .leak       (leak_i2_j1)
  );

  always_ff @(posedge clk_core) begin
    if (reset) begin
      slot_2 <= 1'b0;
      eval_2 <= 1'b0;
    end else begin
      slot_2 <= slot_1;
      eval_2 <= eval_1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (slot_1) begin
      j_2 <= j_1;
      row_end_2 <= row_end_1;
    end
  end

  // User i precedes user j, so it wins a weight tie.
  always_ff @(posedge clk_core) begin
    if (eval_1) begin
      leak_i1_j1_2 <= leak_i1_j1;
      leak_j2_i1_2 <= leak_j2_i1;
      leak_i2_j1_2 <= leak_i2_j1;
      power_i1_2 <= user_i_1[25:16];
      power_i2_2 <= user_i_1[9:0];
      power_j1_2 <= user_j_1[25:16];
      power_j2_2 <= user_j_1[9:0];
      i_beats_2 <= (user_i_1[47:32] >= user_j_1[47:32]);
    end
  end

  // STAGE 3: PRODUCTS
  logic        slot_3;
  logic        eval_3;
  logic [4:0]  j_3;
  logic        row_end_3;
  logic        i_beats_3;
  logic [17:0] product_j1;
  logic [17:0] product_j2;
  logic [17:0] product_i1;
  logic [17:0] product_i2;
  logic [17:0] limit_i;
  logic [17:0] limit_j;
  logic [17:0] product_j1_3;
  logic [17:0] product_j2_3;
  logic [17:0] product_i1_3;
  logic [17:0] product_i2_3;
  logic [17:0] limit_i_3;
  logic [17:0] limit_j_3;

  mult_10x8 u_mult_j1 (
    .multiplicand (power_j1_2),
    .multiplier   (leak_i1_j1_2),
    .product      (product_j1)
  );

  mult_10x8 u_mult_j2 (
    .multiplicand (power_j2_2),
    .multiplier   (leak_j2_i1_2),
    .product      (product_j2)
  );

  mult_10x8 u_mult_limit_i (
    .multiplicand (power_i1_2),
    .multiplier   (threshold),
    .product      (limit_i)
  );

  mult_10x8 u_mult_i1 (
    .multiplicand (power_i1_2),
    .multiplier   (leak_i1_j1_2),
    .product      (product_i1)
  );

  mult_10x8 u_mult_i2 (
    .multiplicand (power_i2_2),
    .multiplier   (leak_i2_j1_2),
    .product      (product_i2)
  );

  mult_10x8 u_mult_limit_j (
    .multiplicand (power_j1_2),
    .multiplier   (threshold),
    .product      (limit_j)
  );

  always_ff @(posedge clk_core) begin
    if (reset) begin
      slot_3 <= 1'b0;
      eval_3 <= 1'b0;
    end else begin
      slot_3 <= slot_2;
      eval_3 <= eval_2;
    end
  end

  always_ff @(posedge clk_core) begin
    if (slot_2) begin
      j_3 <= j_2;
      row_end_3 <= row_end_2;
    end
  end

  always_ff @(posedge clk_core) begin
    if (eval_2) begin
      product_j1_3 <= product_j1;
      product_j2_3 <= product_j2;
      product_i1_3 <= product_i1;
      product_i2_3 <= product_i2;
      limit_i_3 <= limit_i;
      limit_j_3 <= limit_j;
      i_beats_3 <= i_beats_2;
    end
  end

  // STAGE 4: SUMS AND COMPARES
  logic j_disturbs_i;
  logic i_disturbs_j;
  logic conflict;

  sum_compare u_compare_i (
    .first   (product_j1_3),
    .second  (product_j2_3),
    .limit   (limit_i_3),
    .greater (j_disturbs_i)
  );

  sum_compare u_compare_j (
    .first   (product_i1_3),
    .second  (product_i2_3),
    .limit   (limit_j_3),
    .greater (i_disturbs_j)
  );

  assign conflict = eval_3 && (j_disturbs_i || i_disturbs_j);

  always_ff @(posedge clk_core) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= slot_3;
    end
  end

  // A pair with an absent user writes 0 into both matrices.
  always_ff @(posedge clk_core) begin
    if (slot_3) begin
      result_j <= j_3;
      result_row_end <= row_end_3;
      lower_wins <= conflict && i_beats_3;
      upper_wins <= conflict && !i_beats_3;
    end
  end

endmodule
