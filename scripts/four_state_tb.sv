// Four-state run of sch_top from unknown flops: reset, idle cycles and one small set.
`timescale 1ns / 1ps

module four_state_tb;

  localparam real PERIOD_NS = 1.111;
  localparam int PRE_RESET_CYCLES = 3;
  localparam int TILE_RELEASE_EDGES = 4;
  localparam int SET_WORDS = 3;
  localparam int SET_LIMIT = 3000;
  localparam int MAX_REPORTS = 10;

  int reset_cycles;
  int idle_cycles;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [63:0] rec_data;
  logic        rec_valid;
  logic        rec_ready;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_ready;

  sch_top dut (
    .clk_core  (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .rec_data  (rec_data),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_ready (res_ready)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // CHECKS
  // Port outputs are checked from the moment reset is applied, the tiles' clocks and outputs
  // (read on the top's nets) from the fourth edge after the release, when the tiles leave reset.
  bit port_check;
  bit tile_check;
  int cycle;
  int errors;
  int samples;

  task automatic report(string name, string value);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("FAIL %s is %s in cycle %0d", name, value, cycle);
  endtask

  always @(negedge clk) begin
    cycle++;
    if (port_check) begin
      samples++;
      if ($isunknown(rec_ready)) report("rec_ready", $sformatf("%b", rec_ready));
      if ($isunknown(res_valid)) report("res_valid", $sformatf("%b", res_valid));
    end
    if (tile_check) begin
      if ($isunknown(dut.sel_done)) report("sel_done[7:0]", $sformatf("%b", dut.sel_done));
      if ($isunknown(dut.sel_valid)) report("sel_valid[7:0]", $sformatf("%b", dut.sel_valid));
      if ($isunknown(dut.sel_last)) report("sel_last[7:0]", $sformatf("%b", dut.sel_last));
    end
  end

  // An unknown gate enable still clocks the tile in simulation, since 0 to x counts as a
  // rising edge, so the gated clocks are checked while the clock is high.
  always @(posedge clk) begin
    #(PERIOD_NS / 4.0);
    if (tile_check && $isunknown(dut.tile_clk)) report("tile_clk[7:0]", $sformatf("%b", dut.tile_clk));
  end

  // Records of subband 0 (users 0 and 1) and subband 3 (user 5) with the reset configuration,
  // whose zero table lets every present user win in round 1.
  function automatic logic [63:0] record(int subband, int user, int weight);
    return {3'd1, 3'(subband), 5'(user), 16'(weight), 6'd9, 10'd500, 6'd40, 10'd300, 5'd0};
  endfunction

  task automatic send(logic [63:0] packet);
    rec_data <= packet;
    rec_valid <= 1'b1;
    do @(posedge clk); while (rec_ready !== 1'b1);
    rec_valid <= 1'b0;
    rec_data <= '0;
  endtask

  // WATCHDOG
  initial begin
    #1;
    #(PERIOD_NS * (PRE_RESET_CYCLES + reset_cycles + TILE_RELEASE_EDGES + idle_cycles + SET_LIMIT + 200));
    $display("FOUR-STATE FAIL time-out in cycle %0d after %0d unknown or wrong samples", cycle, errors);
    $finish;
  end

  // STIMULUS
  int words;
  int waited;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 400;
    rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rec_data = '0;
    rec_valid = 1'b0;
    res_ready = 1'b1;
    port_check = 1'b0;
    tile_check = 1'b0;
    cycle = 0;
    errors = 0;
    samples = 0;
    repeat (PRE_RESET_CYCLES) @(posedge clk);

    // Reset falls between edges and rises just after one. With no reset cycles the pin
    // stays high and the checks start all the same.
    #(PERIOD_NS / 4.0);
    if (reset_cycles > 0) rst_n = 1'b0;
    port_check = 1'b1;
    repeat (reset_cycles) @(posedge clk);
    #(PERIOD_NS / 8.0);
    rst_n = 1'b1;
    repeat (TILE_RELEASE_EDGES) @(posedge clk);
    tile_check = 1'b1;
    repeat (idle_cycles) @(posedge clk);

    send(record(0, 0, 700));
    send(record(0, 1, 650));
    send(record(3, 5, 100));
    send({3'd4, 61'd0});
    words = 0;
    waited = 0;
    while (words < SET_WORDS && waited < SET_LIMIT) begin
      @(posedge clk);
      waited++;
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        words++;
        if ((words == SET_WORDS) != res_data[31]) begin
          errors++;
          $display("FAIL word %0d of the set is %h, last flag wrong", words, res_data);
        end
      end
    end
    if (words < SET_WORDS) begin
      errors++;
      $display("FAIL %0d of %0d result words in %0d cycles", words, SET_WORDS, SET_LIMIT);
    end
    repeat (50) @(posedge clk);

    $display("four_state: reset %0d cycles, %0d cycles checked, %0d result words", reset_cycles, samples, words);
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL %0d unknown or wrong samples", errors);
    $finish;
  end

endmodule
