// Elimination rounds over the conflict matrices, one round per cycle.
module elim_loop #(
  parameter int NUM_USERS = 32
) (
  input  logic                                clk_core,

  input  logic                                start,
  input  logic                                run,
  input  logic [NUM_USERS-1:0]                present,
  input  logic [NUM_USERS-1:0][NUM_USERS-1:0] beaten,
  input  logic [NUM_USERS-1:0][NUM_USERS-1:0] conflict,

  output logic                                empty,
  output logic [NUM_USERS-1:0]                selected,
  output logic [NUM_USERS-1:0][4:0]           rounds
);

  logic [NUM_USERS-1:0] remaining;
  logic [NUM_USERS-1:0] win;
  logic [NUM_USERS-1:0] drop;
  logic [4:0]           round;

  // ROUND
  for (genvar u = 0; u < NUM_USERS; u++) begin : g_user
    assign win[u] = remaining[u] && !(|(beaten[u] & remaining));
    assign drop[u] = |(conflict[u] & win);
  end

  assign empty = !(|remaining);

  always_ff @(posedge clk_core) begin
    if (start) begin
      remaining <= present;
      selected <= '0;
      round <= 5'd1;
    end else if (run) begin
      remaining <= remaining & ~win & ~drop;
      selected <= selected | win;
      round <= round + 5'd1;
    end
  end

  // ROUND OF EACH USER
  // Loaded while the user remains, so a winner keeps the round it left in. The enable comes
  // straight from a flop, off the round's critical path.
  for (genvar u = 0; u < NUM_USERS; u++) begin : g_round
    always_ff @(posedge clk_core) begin
      if (run && remaining[u]) begin
        rounds[u] <= round;
      end
    end
  end

endmodule
