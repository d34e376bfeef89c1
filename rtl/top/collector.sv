// Pulls each set's result words from the tiles into the result banks.
module collector (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic [7:0]       sel_done,
  input  logic [7:0][5:0]  sel_count,
  output logic [7:0]       sel_pull,
  input  logic [7:0]       sel_valid,
  input  logic [7:0]       sel_last,
  input  logic [7:0][31:0] sel_data,
  input  logic [7:0]       record_start,
  output logic [7:0]       tile_busy,
  output logic [7:0]       tile_pending,
  output logic [7:0]       tile_select,
  input  logic             mask_push,
  input  logic [7:0]       push_mask,
  output logic             mask_full,
  output logic [1:0]       bank_write,
  output logic [7:0]       write_addr,
  output logic [31:0]      write_data,
  output logic [1:0]       bank_complete,
  output logic [1:0][8:0]  bank_count,
  input  logic [1:0]       bank_drained,
  input  logic [7:0]       gate_steady
);

  localparam logic [31:0] EMPTY_WORD = 32'h4000_0000;
  localparam logic [1:0] PREP_COUNT = 2'd2;           // three cycles of tile clock before the first pull

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    PREP,
    PULL,
    FINISH
  } state_t;

  state_t           state;
  logic [2:0]       tile;
  logic [1:0]       prep_count;
  logic [5:0]       pulls_left;
  logic             write_bank;
  logic [8:0]       write_count;
  logic [8:0]       pull_count;
  logic [7:0]       set_mask;

  logic [2:0]       candidate;
  logic             candidate_active;
  logic             candidate_held;
  logic             candidate_empty;
  logic             candidate_ready;
  logic             scan_skip;
  logic             pull_end;
  logic             finish_ready;
  logic             empty_write;
  logic             set_open;

  logic [7:0]       busy;
  logic [7:0]       held;
  logic [7:0]       finished;
  logic             status_step;
  logic [7:0][5:0]  count;
  logic [7:0]       clear_held;
  logic [3:0]       end_valid;
  logic [2:0][2:0]  end_tile;
  logic [7:0]       tile_done;
  logic             end_shift;
  logic             select_start;
  logic             select_step;
  logic [7:0]       start_here;

  logic [1:0][7:0]  queue;
  logic             queue_head;
  logic             queue_tail;
  logic [1:0]       queue_used;
  logic             queue_pop;

  logic [2:0]       group_valid;
  logic [2:0][31:0] group_data;
  logic [2:0]       group_last;
  logic [7:0]       masked_valid;
  logic [7:0]       masked_last;
  logic [7:0][31:0] masked_data;
  logic             return_valid;
  logic             return_last;
  logic [31:0]      return_data;

  // TILE STATUS
  // A done pulse counts only while the tile is known to evaluate, because a stopped tile
  // clock can leave the pulse register high. The status bits of all tiles share one enable.
  assign finished = busy & sel_done;
  assign status_step = |record_start | |finished | |clear_held;

  always_ff @(posedge clk_core) begin
    if (!rst_n || status_step) begin
      if (!rst_n) begin
        busy <= 8'd0;
        held <= 8'd0;
      end else begin
        busy <= record_start | (busy & ~finished);
        held <= finished | (held & ~clear_held);
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : gen_count
    always_ff @(posedge clk_core) begin
      if (finished[k])
        count[k] <= sel_count[k];
    end
  end

  assign tile_busy = busy;
  assign tile_pending = busy | held;

  // MASK QUEUE
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_used <= 2'd0;
    end else begin
      if (mask_push)
        queue_tail <= ~queue_tail;
      if (queue_pop)
        queue_head <= ~queue_head;
      if (mask_push && !queue_pop)
        queue_used <= queue_used + 2'd1;
      else if (queue_pop && !mask_push)
        queue_used <= queue_used - 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (mask_push)
      queue[queue_tail] <= push_mask;
  end

  assign mask_full = queue_used[1];

  // PULL SEQUENCE
  // The candidate is the tile under scan, or during the last pull of a tile the next one,
  // so that tiles whose clock already runs are pulled back to back.
  assign candidate = (state == PULL) ? tile + 3'd1 : tile;
  assign candidate_active = set_mask[candidate];
  assign candidate_held = held[candidate];
  assign candidate_empty = count[candidate] == 6'd0;
  assign candidate_ready = candidate_active & candidate_held & ~candidate_empty;
  assign scan_skip = (state == SCAN) & (~candidate_active | (candidate_held & candidate_empty));
  assign pull_end = (state == PULL) & (pulls_left == 6'd0);
  assign set_open = (state == IDLE) & (queue_used != 2'd0) & ~bank_complete[write_bank];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= IDLE;
      tile <= 3'd0;
      prep_count <= 2'd0;
      pulls_left <= 6'd0;
      write_bank <= 1'b0;
      sel_pull <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (set_open) begin
            state <= SCAN;
            tile <= 3'd0;
          end
        end
        SCAN: begin
          if (scan_skip) begin
            tile <= tile + 3'd1;
            if (tile == 3'd7)
              state <= FINISH;
          end else if (candidate_ready && gate_steady[candidate]) begin
            state <= PULL;
            sel_pull[candidate] <= 1'b1;
            pulls_left <= count[candidate] - 6'd1;
          end else if (candidate_ready) begin
            state <= PREP;
            prep_count <= PREP_COUNT;
          end
        end
        PREP: begin
          prep_count <= prep_count - 2'd1;
          if (prep_count == 2'd0) begin
            state <= PULL;
            sel_pull[tile] <= 1'b1;
            pulls_left <= count[tile] - 6'd1;
          end
        end
        PULL: begin
          pulls_left <= pulls_left - 6'd1;
          if (pull_end) begin
            sel_pull <= 8'd0;
            tile <= candidate;
            if (tile == 3'd7) begin
              state <= FINISH;
            end else if (candidate_ready && gate_steady[candidate]) begin
              sel_pull[candidate] <= 1'b1;
              pulls_left <= count[candidate] - 6'd1;
            end else begin
              state <= SCAN;
            end
          end
        end
        default: begin
          if (finish_ready) begin
            state <= IDLE;
            write_bank <= ~write_bank;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || set_open) begin
      if (!rst_n)
        set_mask <= 8'd0;
      else
        set_mask <= queue[queue_head];
    end
  end

  // Both counts are cleared as a set opens, not throughout idle, so that their gate stays off
  // between sets.
  always_ff @(posedge clk_core) begin
    if (set_open || |sel_pull) begin
      if (set_open)
        pull_count <= 9'd0;
      else
        pull_count <= pull_count + 9'd1;
    end
  end

  // SELECT WINDOWS
  // A tile is selected from its first pull until a few cycles after its last one, which
  // covers the two-cycle word latency and the return of the last word. Its held state
  // clears at the same time, and only then may its next set's records start.

  // The pull end pipeline moves only while it holds one.
  assign end_shift = ~rst_n | pull_end | (end_valid != 4'd0);

  always_ff @(posedge clk_core) begin
    if (end_shift) begin
      if (!rst_n)
        end_valid <= 4'd0;
      else
        end_valid <= {end_valid[2:0], pull_end};
      end_tile <= {end_tile[1:0], tile};
    end
  end

  assign select_start = ((state == SCAN) | (pull_end & (tile != 3'd7) & gate_steady[candidate]))
                      & candidate_ready;

  for (genvar k = 0; k < 8; k++) begin : gen_select
    assign start_here[k] = select_start & (candidate == k);
    assign tile_done[k] = end_valid[2] & (end_tile[2] == k);
    assign clear_held[k] = tile_done[k] | (scan_skip & candidate_active & (candidate == k));
  end

  // The enable leaves out the late gate_steady term of select_start. When it is low the
  // data input keeps every bit anyway.
  assign select_step = ((state == SCAN) | pull_end) & candidate_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n || select_step || end_valid[2]) begin
      if (!rst_n)
        tile_select <= 8'd0;
      else
        tile_select <= start_here | (tile_select & ~tile_done);
    end
  end

  // SET END
  assign finish_ready = (state == FINISH) & (write_count == pull_count) & (end_valid == 4'd0);
  assign queue_pop = finish_ready;
  assign empty_write = finish_ready & (write_count == 9'd0);

  // RETURN TREE
  // The first stage masks every tile with its select, so a stopped tile that still shows
  // an old word never reaches the bank. Data is also masked with its valid, because two
  // selects overlap when tiles are pulled back to back and a tile's data is free between
  // words. Bit 31 is cleared here for the drain's last flag. Groups follow the broadcast
  // branches.
  for (genvar k = 0; k < 8; k++) begin : gen_mask
    assign masked_valid[k] = sel_valid[k] & tile_select[k];
    assign masked_last[k] = sel_last[k] & tile_select[k];
    assign masked_data[k] = sel_data[k] & {1'b0, {31{masked_valid[k]}}};
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      group_valid <= 3'd0;
      return_valid <= 1'b0;
    end else begin
      group_valid[0] <= |masked_valid[3:0];
      group_valid[1] <= |masked_valid[5:4];
      group_valid[2] <= |masked_valid[7:6];
      return_valid <= |group_valid;
    end
  end

  // The data registers load only with a word and hold it between words, so each group is
  // masked with its valid on the way to return_data.
  always_ff @(posedge clk_core) begin
    if (|masked_valid[3:0]) begin
      group_last[0] <= |masked_last[3:0];
      group_data[0] <= masked_data[0] | masked_data[1] | masked_data[2] | masked_data[3];
    end
  end

  always_ff @(posedge clk_core) begin
    if (|masked_valid[5:4]) begin
      group_last[1] <= |masked_last[5:4];
      group_data[1] <= masked_data[4] | masked_data[5];
    end
  end

  always_ff @(posedge clk_core) begin
    if (|masked_valid[7:6]) begin
      group_last[2] <= |masked_last[7:6];
      group_data[2] <= masked_data[6] | masked_data[7];
    end
  end

  always_ff @(posedge clk_core) begin
    if (|group_valid) begin
      return_last <= |(group_last & group_valid);
      return_data <= (group_data[0] & {32{group_valid[0]}})
                   | (group_data[1] & {32{group_valid[1]}})
                   | (group_data[2] & {32{group_valid[2]}});
    end
  end

  // The last flag must come with the word of a tile's last pull.
  always_ff @(posedge clk_core) begin
    if (rst_n && return_valid)
      assert (return_last == end_valid[3]);
  end

  // BANK WRITE
  always_ff @(posedge clk_core) begin
    if (set_open || return_valid || empty_write) begin
      if (set_open)
        write_count <= 9'd0;
      else
        write_count <= write_count + 9'd1;
    end
  end

  assign bank_write[0] = (return_valid | empty_write) & ~write_bank;
  assign bank_write[1] = (return_valid | empty_write) & write_bank;
  assign write_addr = write_count[7:0];
  assign write_data = empty_write ? EMPTY_WORD : return_data;

  // COMPLETE BANKS
  for (genvar b = 0; b < 2; b++) begin : gen_complete
    always_ff @(posedge clk_core) begin
      if (!rst_n)
        bank_complete[b] <= 1'b0;
      else if (queue_pop && write_bank == b)
        bank_complete[b] <= 1'b1;
      else if (bank_drained[b])
        bank_complete[b] <= 1'b0;
    end

    always_ff @(posedge clk_core) begin
      if (queue_pop && write_bank == b)
        bank_count[b] <= empty_write ? 9'd1 : write_count;
    end
  end

endmodule
