// Hands out the scheduled users, lowest first, one word per pull.
module sel_out #(
  parameter int NUM_USERS = 32
) (
  input  logic                        clk_core,
  input  logic                        reset,
  input  logic [2:0]                  tile_id,

  input  logic                        clear,
  input  logic                        load,
  input  logic [NUM_USERS-1:0]        selected,
  input  logic [NUM_USERS-1:0][11:0]  beams,
  input  logic [NUM_USERS-1:0][4:0]   rounds,

  input  logic                        pull,
  output logic                        sel_valid,
  output logic                        sel_last,
  output logic [31:0]                 sel_data
);

  logic [NUM_USERS-1:0] left;
  logic [NUM_USERS-1:0] below;     // some lower user is still left
  logic [NUM_USERS-1:0] first;
  logic [NUM_USERS-1:0] left_next;
  logic                 take;
  logic [4:0]           user;
  logic [11:0]          user_beams;
  logic [4:0]           user_round;

  // PRIORITY ENCODER
  // Prefix OR in log depth, below[u] = |left[u-1:0].
  always_comb begin
    below = {left[NUM_USERS-2:0], 1'b0};
    for (int span = 1; span < NUM_USERS; span = span * 2) begin
      for (int u = NUM_USERS - 1; u >= span; u = u - 1) begin
        below[u] = below[u] | below[u - span];
      end
    end
  end

  assign first = left & ~below;
  assign left_next = left & ~first;
  assign take = pull && (left[NUM_USERS-1] || below[NUM_USERS-1]);

  // WORD FIELDS OF THE FIRST USER
  always_comb begin
    user = 5'd0;
    user_beams = 12'd0;
    user_round = 5'd0;
    for (int u = 0; u < NUM_USERS; u++) begin
      user = user | ({5{first[u]}} & 5'(u));
      user_beams = user_beams | ({12{first[u]}} & beams[u]);
      user_round = user_round | ({5{first[u]}} & rounds[u]);
    end
  end

  // USERS LEFT TO PULL
  always_ff @(posedge clk_core) begin
    if (reset || clear) begin
      left <= '0;
    end else if (load) begin
      left <= selected;
    end else if (take) begin
      left <= left_next;
    end
  end

  // OUTPUT REGISTERS
  // Words are 0 between valid cycles.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      sel_valid <= 1'b0;
      sel_last <= 1'b0;
      sel_data <= 32'd0;
    end else begin
      sel_valid <= take;
      sel_last <= take && !(|left_next);
      sel_data <= take ? {2'b00, tile_id, user, user_beams, user_round, 5'd0} : 32'd0;
    end
  end

endmodule
