// Drains completed result banks to the result stream.
module res_drain (
  input  logic            clk_core,
  input  logic            rst_n,
  input  logic            rst_sync_n,
  input  logic [1:0]      bank_complete,
  input  logic [1:0][8:0] bank_count,
  output logic [1:0]      bank_drained,
  output logic [1:0]      bank_read,
  output logic [7:0]      read_addr,
  input  logic [31:0]     read_data0,
  input  logic [31:0]     read_data1,
  output logic [31:0]     res_data,
  output logic            res_valid,
  input  logic            res_ready
);

  localparam logic [2:0] BUFFER_DEPTH = 3'd4;

  logic            drain_bank;
  logic            active;
  logic            drain_start;
  logic [8:0]      words_left;
  logic [7:0]      next_addr;
  logic            issue;
  logic            issue_last;

  logic            stage1_valid;
  logic            stage1_last;
  logic            stage1_bank;
  logic            stage2_valid;
  logic            stage2_last;
  logic            stage2_bank;
  logic [31:0]     incoming;

  logic [3:0][31:0] buffer;
  logic [1:0]      buffer_head;
  logic [1:0]      buffer_tail;
  logic [2:0]      buffer_used;
  logic [2:0]      in_flight;
  logic            buffer_push;
  logic            buffer_pop;
  logic            out_valid;
  logic [31:0]     out_word;
  logic            out_take;

  // READ ISSUE
  // Reads are issued only while the buffer can hold every word in flight, so res_ready
  // reaches no bank pin.
  assign in_flight = {2'd0, stage1_valid} + {2'd0, stage2_valid};
  assign issue = active & ((buffer_used + in_flight) < BUFFER_DEPTH);
  assign issue_last = words_left == 9'd1;

  assign drain_start = ~active & bank_complete[drain_bank];

  always_ff @(posedge clk_core) begin
    if (!rst_n || drain_start || issue) begin
      if (!rst_n) begin
        drain_bank <= 1'b0;
        active <= 1'b0;
        words_left <= 9'd0;
        next_addr <= 8'd0;
      end else if (drain_start) begin
        active <= 1'b1;
        words_left <= bank_count[drain_bank];
        next_addr <= 8'd0;
      end else begin
        words_left <= words_left - 9'd1;
        next_addr <= next_addr + 8'd1;
        if (issue_last) begin
          active <= 1'b0;
          drain_bank <= ~drain_bank;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= issue;
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      stage1_last <= issue_last;
      stage1_bank <= drain_bank;
      read_addr <= next_addr;
    end
  end

  assign bank_read[0] = stage1_valid & ~stage1_bank;
  assign bank_read[1] = stage1_valid & stage1_bank;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk_core) begin
    if (stage1_valid) begin
      stage2_last <= stage1_last;
      stage2_bank <= stage1_bank;
    end
  end

  // The bank is free again once its last word has been read out.
  assign bank_drained[0] = stage2_valid & stage2_last & ~stage2_bank;
  assign bank_drained[1] = stage2_valid & stage2_last & stage2_bank;

  // LAST FLAG
  // Bit 31 of a stored word is always 0.
  assign incoming = (stage2_bank ? read_data1 : read_data0) | {stage2_last, 31'd0};

  // PREFETCH BUFFER
  assign res_valid = out_valid & rst_sync_n;
  assign res_data = out_word & {32{res_valid}};
  assign out_take = ~out_valid | res_ready;
  assign buffer_pop = out_take & (buffer_used != 3'd0);
  assign buffer_push = stage2_valid & ~(out_take & (buffer_used == 3'd0));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      buffer_head <= 2'd0;
      buffer_tail <= 2'd0;
      buffer_used <= 3'd0;
    end else begin
      if (buffer_push)
        buffer_tail <= buffer_tail + 2'd1;
      if (buffer_pop)
        buffer_head <= buffer_head + 2'd1;
      if (buffer_push && !buffer_pop)
        buffer_used <= buffer_used + 3'd1;
      else if (buffer_pop && !buffer_push)
        buffer_used <= buffer_used - 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (buffer_push)
      buffer[buffer_tail] <= incoming;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (out_take)
      out_valid <= (buffer_used != 3'd0) | stage2_valid;
  end

  always_ff @(posedge clk_core) begin
    if (buffer_pop)
      out_word <= buffer[buffer_head];
    else if (out_take && stage2_valid)
      out_word <= incoming;
  end

endmodule
