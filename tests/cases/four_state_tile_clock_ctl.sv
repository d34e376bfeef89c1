// Clock gates of the eight tiles.
module tile_clock_ctl (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       rst_sync_n,
  input  logic       scan_en,
  input  logic       gate_config,
  input  logic [7:0] record_start,
  input  logic [7:0] tile_busy,
  input  logic [7:0] tile_select,
  output logic [7:0] gate_steady,
  output logic [7:0] tile_clk
);

  localparam logic [1:0] HOLD_CYCLES = 2'd3;

  logic [7:0]      want;
  logic [7:0][1:0] hold;
  logic [7:0]      enable_next;
  logic [7:0]      enable;
  logic [7:0]      enable_last;

  // ENABLES
  // Every request is stretched by a few cycles and then registered next to its gate, which
  // sees an early clock. Requests start in the cycle a tile's first word is issued, three
  // edges before the tile takes it. Reset opens all gates so that the tiles' synchronous
  // reset acts.
  for (genvar k = 0; k < 8; k++) begin : gen_enable
    assign want[k] = gate_config | record_start[k] | tile_busy[k] | tile_select[k];

    always_ff @(posedge clk_core) begin
      if (want[k])
        hold[k] <= HOLD_CYCLES;
      else if (hold[k] != 2'd0)
        hold[k] <= hold[k] - 2'd1;
    end

    assign enable_next[k] = want[k] | (hold[k] != 2'd0);

    always_ff @(posedge clk_core) begin
      enable[k] <= enable_next[k];
      enable_last[k] <= enable[k];
    end
  end

  // STEADY CLOCK
  // The gate passed the last two edges and will pass the next one, so a request made now
  // reaches a tile whose clock has run for at least two cycles.
  assign gate_steady = enable & enable_last & enable_next;

  // GATES
  clock_gate u_gate0 (.clk(clk_core), .enable(enable[0]), .test_enable(scan_en), .gated_clk(tile_clk[0]));
  clock_gate u_gate1 (.clk(clk_core), .enable(enable[1]), .test_enable(scan_en), .gated_clk(tile_clk[1]));
  clock_gate u_gate2 (.clk(clk_core), .enable(enable[2]), .test_enable(scan_en), .gated_clk(tile_clk[2]));
  clock_gate u_gate3 (.clk(clk_core), .enable(enable[3]), .test_enable(scan_en), .gated_clk(tile_clk[3]));
  clock_gate u_gate4 (.clk(clk_core), .enable(enable[4]), .test_enable(scan_en), .gated_clk(tile_clk[4]));
  clock_gate u_gate5 (.clk(clk_core), .enable(enable[5]), .test_enable(scan_en), .gated_clk(tile_clk[5]));
  clock_gate u_gate6 (.clk(clk_core), .enable(enable[6]), .test_enable(scan_en), .gated_clk(tile_clk[6]));
  clock_gate u_gate7 (.clk(clk_core), .enable(enable[7]), .test_enable(scan_en), .gated_clk(tile_clk[7]));

endmodule
