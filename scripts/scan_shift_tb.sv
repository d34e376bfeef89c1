// Scan shift through every chain of a placed netlist, built with DUT, CHAINS and TOP_LEVEL defines.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam real PERIOD_NS = 10.0;
  localparam int TAIL = 64;

  int limit;
  int flops;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  `DUT dut (
    .clk_core  (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  `DUT dut (
    .clk_core (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // PATTERN
  // The chains are first flushed with zeros for limit edges and then fed a 31-bit LFSR stream
  // per chain for limit more. A chain of length d returns each input d edges later, true or
  // complemented, so d is the delay at which the output matches the input over the whole
  // second half. Unknown or floating links match no delay.
  logic [30:0]       lfsr [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];

  function automatic bit aligned(int chain, int delay, bit polarity);
    logic [CHAINS-1:0] input_word;
    logic [CHAINS-1:0] output_word;
    for (int edge_index = limit; edge_index < seen.size(); edge_index++) begin
      input_word = sent[edge_index - delay];
      output_word = seen[edge_index];
      if (output_word[chain] !== (input_word[chain] ^ polarity)) return 0;
    end
    return 1;
  endfunction

  function automatic string sense(int polarity);
    if (polarity != 0) return "inverted";
    return "true";
  endfunction

  initial begin
    int total;
    int failures;
    int length;
    int polarity;

    if (!$value$plusargs("limit=%d", limit)) limit = 0;
    if (!$value$plusargs("flops=%d", flops)) flops = 0;
    if (limit <= TAIL || flops <= 0) begin
      $display("SCAN SHIFT FAIL +limit above %0d and +flops are required", TAIL);
      $finish;
    end
    rst_n = 1'b1;
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 31'h2545_f491 ^ (31'(chain + 1) * 31'h0133_7a5b);

    // SHIFT
    for (int edges = 0; edges < 2 * limit; edges++) begin
      scan_in = '0;
      if (edges >= limit) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = lfsr[chain][0];
          lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][3], lfsr[chain][30:1]};
        end
      end
      sent.push_back(scan_in);
      @(posedge clk);
      #(PERIOD_NS / 2.0);
      seen.push_back(scan_out);
    end

    // VERDICT
    // Every stage inverts (the scan flops have QN only), so the polarity follows the length.
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      polarity = 0;
      for (int delay = 1; delay <= limit - TAIL && length == 0; delay++) begin
        for (int invert = 0; invert < 2 && length == 0; invert++) begin
          if (aligned(chain, delay - 1, invert[0])) begin
            length = delay;
            polarity = invert;
          end
        end
      end
      if (length == 0) begin
        $display("FAIL chain %0d: the pattern does not arrive within %0d edges", chain, limit - TAIL);
        failures++;
      end else if (polarity != length % 2) begin
        $display("FAIL chain %0d: length %0d, but the output is %s", chain, length, sense(polarity));
        failures++;
      end else begin
        $display("chain %0d: length %0d, output %s", chain, length, sense(polarity));
        total += length;
      end
    end
    if (failures == 0 && total != flops) begin
      $display("FAIL chains hold %0d flops of the netlist's %0d scan flops", total, flops);
      failures++;
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS %0d chains, %0d flops", CHAINS, total);
    else
      $display("SCAN SHIFT FAIL %0d", failures);
    $finish;
  end

endmodule
