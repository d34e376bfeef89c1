// Sends each closed record bank to the tiles as configuration words and records.
module broadcaster #(
  parameter int NUM_USERS = 32
) (
  input  logic            clk_core,
  input  logic            rst_n,
  input  logic [1:0]      bank_closed,
  output logic [1:0]      bank_release,
  input  logic [1:0][7:0] bank_mask,
  input  logic [1:0][7:0] bank_threshold,
  output logic            table_bank,
  output logic [3:0]      table_segment,
  input  logic [31:0]     table_entries,
  output logic            present_bank,
  output logic [7:0]      present_addr,
  input  logic            present,
  output logic [1:0]      bank_read,
  output logic [7:0]      read_addr,
  input  logic [63:0]     read_data0,
  input  logic [63:0]     read_data1,
  input  logic [7:0]      tile_busy,
  input  logic [7:0]      tile_pending,
  input  logic            mask_full,
  output logic            mask_push,
  output logic [7:0]      push_mask,
  output logic [7:0]      record_start,
  output logic            gate_config,
  output logic            hub_valid,
  output logic [1:0]      hub_kind,
  output logic [63:0]     hub_data,
  output logic [7:0]      hub_tiles
);

  localparam logic [1:0] KIND_TABLE = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_RECORD = 2'd2;
  localparam logic [4:0] LAST_USER = 5'(NUM_USERS - 1);
  localparam logic [2:0] CONFIG_FLUSH = 3'd5;
  localparam logic [63:0] PAYLOAD_BITS = 64'h001F_FFFF_FFFF_FFE0;

  typedef enum logic [1:0] {
    IDLE,
    CONFIG,
    RECORDS
  } phase_t;

  function automatic logic [2:0] lowest_set(input logic [7:0] bits);
    lowest_set = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i])
        lowest_set = 3'(i);
    end
  endfunction

  phase_t      phase;
  logic        bank;
  logic [4:0]  segment;
  logic [2:0]  subband;
  logic [4:0]  user;
  logic [7:0]  todo;
  logic [2:0]  flush;

  logic [7:0]  set_mask;
  logic        start;
  logic        config_last;
  logic        record_go;
  logic        subband_end;
  logic        set_step;
  logic [7:0]  todo_after;
  logic        issue;
  logic [1:0]  issue_kind;
  logic [7:0]  issue_addr;
  logic        issue_last;

  logic        stage1_valid;
  logic [1:0]  stage1_kind;
  logic [7:0]  stage1_addr;
  logic        stage1_bank;
  logic        stage1_last;
  logic        stage1_read;
  logic        stage2_valid;
  logic [1:0]  stage2_kind;
  logic [7:0]  stage2_addr;
  logic        stage2_bank;
  logic        stage2_last;
  logic        stage2_present;
  logic [63:0] read_data;
  logic [63:0] record_word;
  logic [63:0] table_word;
  logic [63:0] config_word;

  // SEQUENCE
  assign set_mask = bank_mask[bank];
  assign start = (phase == IDLE) & bank_closed[bank] & ~|tile_busy & ~mask_full;
  assign config_last = (phase == CONFIG) & (segment == 5'd16);
  assign record_go = (phase == RECORDS) & ((user != 5'd0) | ~tile_pending[subband]);
  assign subband_end = record_go & (user == LAST_USER);
  assign todo_after = todo & ~(8'd1 << subband);

  assign issue = start | (phase == CONFIG) | record_go;
  assign issue_kind = (phase == RECORDS) ? KIND_RECORD : ((segment == 5'd16) ? KIND_CONFIG : KIND_TABLE);
  assign issue_addr = (phase == RECORDS) ? {subband, user} : {4'd0, segment[3:0]};
  assign issue_last = (config_last & (todo == 8'd0)) | (subband_end & (todo_after == 8'd0));

  // The set registers change only when a set starts, when its configuration ends and when
  // a subband ends, so they share one enable.
  assign set_step = start | config_last | subband_end;

  always_ff @(posedge clk_core) begin
    if (!rst_n || set_step) begin
      if (!rst_n) begin
        phase <= IDLE;
        bank <= 1'b0;
        subband <= 3'd0;
        todo <= 8'd0;
      end else if (start) begin
        phase <= CONFIG;
        todo <= set_mask;
      end else if (config_last) begin
        subband <= lowest_set(todo);
        if (todo == 8'd0) begin
          phase <= IDLE;
          bank <= ~bank;
        end else begin
          phase <= RECORDS;
        end
      end else begin
        todo <= todo_after;
        subband <= lowest_set(todo_after);
        if (todo_after == 8'd0) begin
          phase <= IDLE;
          bank <= ~bank;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || start || phase == CONFIG) begin
      if (!rst_n || config_last)
        segment <= 5'd0;
      else if (start)
        segment <= 5'd1;
      else
        segment <= segment + 5'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || config_last || record_go) begin
      if (!rst_n || config_last || subband_end)
        user <= 5'd0;
      else
        user <= user + 5'd1;
    end
  end

  // COLLECTOR HANDSHAKE
  assign mask_push = start;
  assign push_mask = set_mask;

  for (genvar k = 0; k < 8; k++) begin : gen_start
    assign record_start[k] = record_go & (user == 5'd0) & (subband == k);
  end

  // TILE CLOCK REQUEST
  // Configuration keeps every tile clock on until the last table word has reached the tiles.
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      flush <= 3'd0;
    else if (config_last)
      flush <= CONFIG_FLUSH;
    else if (flush != 3'd0)
      flush <= flush - 3'd1;
  end

  assign gate_config = start | (phase == CONFIG) | (flush != 3'd0);

  // REQUEST STAGE
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= issue;
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      stage1_kind <= issue_kind;
      stage1_addr <= issue_addr;
      stage1_bank <= bank;
      stage1_last <= issue_last;
    end
  end

  // BANK READ
  // An absent user is not read, since its bank word may hold an older set's record.
  assign present_bank = stage1_bank;
  assign present_addr = stage1_addr;
  assign stage1_read = stage1_valid & (stage1_kind == KIND_RECORD) & present;
  assign bank_read[0] = stage1_read & ~stage1_bank;
  assign bank_read[1] = stage1_read & stage1_bank;
  assign read_addr = stage1_addr;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk_core) begin
    if (stage1_valid) begin
      stage2_kind <= stage1_kind;
      stage2_addr <= stage1_addr;
      stage2_bank <= stage1_bank;
      stage2_last <= stage1_last;
      stage2_present <= stage1_read;
    end
  end

  // HUB REGISTER
  assign table_bank = stage2_bank;
  assign table_segment = stage2_addr[3:0];
  assign read_data = stage2_bank ? read_data1 : read_data0;
  assign record_word = {3'd0, stage2_addr, 52'd0, stage2_present} | (read_data & PAYLOAD_BITS & {64{stage2_present}});
  assign table_word = {28'd0, stage2_addr[3:0], table_entries};
  assign config_word = {48'd0, bank_mask[stage2_bank], bank_threshold[stage2_bank]};

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      hub_valid <= 1'b0;
    else
      hub_valid <= stage2_valid;
  end

  always_ff @(posedge clk_core) begin
    if (stage2_valid) begin
      hub_kind <= stage2_kind;
      case (stage2_kind)
        KIND_TABLE: hub_data <= table_word;
        KIND_CONFIG: hub_data <= config_word;
        default: hub_data <= record_word;
      endcase
      if (stage2_kind == KIND_RECORD)
        hub_tiles <= 8'd1 << stage2_addr[7:5];
      else
        hub_tiles <= 8'hFF;
    end
  end

  // BANK RELEASE
  // Released once the set's last word has left the bank and its configuration copy.
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      bank_release <= 2'b00;
    else
      bank_release <= {2{stage2_valid & stage2_last}} & {stage2_bank, ~stage2_bank};
  end

endmodule
