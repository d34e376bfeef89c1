// Set sequencing of the tile: pairing, pipeline drain, elimination and the result hold.
module tile_ctrl #(
  parameter int NUM_USERS = 32
) (
  input  logic                 clk_core,
  input  logic                 reset,

  input  logic                 set_start,
  input  logic                 pair_last,
  input  logic                 empty,
  input  logic [NUM_USERS-1:0] selected,

  output logic                 pairing,
  output logic                 elim_start,
  output logic                 elim_run,
  output logic                 finish,
  output logic                 sel_done,
  output logic [5:0]           sel_count
);

  typedef enum logic [1:0] {
    HOLD  = 2'd0,
    PAIR  = 2'd1,
    DRAIN = 2'd2,
    ELIM  = 2'd3
  } state_t;

  state_t     state;
  logic [1:0] drain_left;
  logic [5:0] selected_count;

  assign pairing = (state == PAIR);
  assign elim_run = (state == ELIM);
  assign elim_start = (state == DRAIN) && (drain_left == 2'd0);
  assign finish = elim_run && empty;

  // STATE
  // The last pair leaves the evaluator four cycles after it is issued.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      state <= HOLD;
      drain_left <= 2'd0;
    end else if (set_start) begin
      state <= PAIR;
    end else if (pairing && pair_last) begin
      state <= DRAIN;
      drain_left <= 2'd3;
    end else if (elim_start) begin
      state <= ELIM;
    end else if (state == DRAIN) begin
      drain_left <= drain_left - 2'd1;
    end else if (finish) begin
      state <= HOLD;
    end
  end

  // SELECTION READY
  bit_count #(.WIDTH(NUM_USERS)) u_count (
    .bits  (selected),
    .count (selected_count)
  );

  always_ff @(posedge clk_core) begin
    if (reset) begin
      sel_done <= 1'b0;
      sel_count <= 6'd0;
    end else begin
      sel_done <= finish;
      if (finish) begin
        sel_count <= selected_count;
      end
    end
  end

endmodule
