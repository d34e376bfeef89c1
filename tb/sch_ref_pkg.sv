package sch_ref_pkg;

  localparam int NUM_USERS = 32;
  localparam int NUM_SUBBANDS = 8;
  localparam logic [31:0] EMPTY_WORD = 32'hC000_0000;


  // PACKET TYPES AND BROADCAST KINDS
  localparam logic [2:0] PACKET_RECORD = 3'd1;
  localparam logic [2:0] PACKET_SEGMENT = 3'd2;
  localparam logic [2:0] PACKET_CONFIG = 3'd3;
  localparam logic [2:0] PACKET_MARKER = 3'd4;
  localparam logic [1:0] KIND_SEGMENT = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_RECORD = 2'd2;
  localparam logic [1:0] KIND_NONE = 2'd3;

  typedef logic [63:0][7:0] leak_table_t;

  typedef struct packed {
    logic        present;
    logic [15:0] weight;
    logic [5:0]  beam1;
    logic [9:0]  power1;
    logic [5:0]  beam2;
    logic [9:0]  power2;
  } user_t;

  typedef user_t [NUM_USERS-1:0] users_t;
  typedef logic [NUM_USERS-1:0][4:0] rounds_t;

  typedef struct packed {
    leak_table_t entries;
    logic [7:0]  threshold;
    logic [7:0]  mask;
  } config_t;

  // ALGORITHM
  function automatic int unsigned leakage(leak_table_t entries, logic [5:0] beam_a, logic [5:0] beam_b);
    int dh;
    int dv;
    dh = int'(beam_a[3:0]) - int'(beam_b[3:0]);
    dv = int'(beam_a[5:4]) - int'(beam_b[5:4]);
    if (dh < 0) dh = -dh;
    if (dv < 0) dv = -dv;
    return int'(entries[4 * dh + dv]);
  endfunction

  function automatic bit disturbs(leak_table_t entries, logic [7:0] threshold, user_t aggressor, user_t victim);

    int unsigned first;
    int unsigned second;
    int unsigned limit;
    first = int'(aggressor.power1) * leakage(entries, aggressor.beam1, victim.beam1);
    second = int'(aggressor.power2) * leakage(entries, aggressor.beam2, victim.beam1);
    limit = int'(victim.power1) * int'(threshold);
    return first + second > limit;
  endfunction

  function automatic bit beats(users_t users, int i, int j);
    return users[i].weight > users[j].weight || (users[i].weight == users[j].weight && i < j);
  endfunction

  // Round (from 1) of every scheduled user, 0 for the others. The function is kept apart and its loop bound is an
  // argument, because Verilator would otherwise unroll the loops at every call.
  function automatic rounds_t schedule(config_t cfg, users_t users, int count);
    /* verilator no_inline_task */
    logic [NUM_USERS-1:0] neighbours [NUM_USERS];
    logic [NUM_USERS-1:0] remaining;
    logic [NUM_USERS-1:0] winners;
    logic [NUM_USERS-1:0] dropped;
    rounds_t rounds;
    int number;
    bit wins;

    remaining = '0;
    for (int i = 0; i < count; i++) begin
      neighbours[i] = '0;
      remaining[i] = users[i].present;
    end
    for (int j = 1; j < count; j++) begin
      for (int i = 0; i < j; i++) begin
        if (users[i].present && users[j].present
            && (disturbs(cfg.entries, cfg.threshold, users[j], users[i])
                || disturbs(cfg.entries, cfg.threshold, users[i], users[j]))) begin
          neighbours[i][j] = 1'b1;
          neighbours[j][i] = 1'b1;
        end
      end
    end

    rounds = '0;
    number = 0;
    while (remaining != '0) begin
      number++;
      winners = '0;
      for (int i = 0; i < count; i++) begin
        wins = remaining[i];
        for (int j = 0; j < count; j++) begin
          if (neighbours[i][j] && remaining[j] && !beats(users, i, j)) wins = 0;
        end
        winners[i] = wins;
      end
      dropped = '0;
      for (int i = 0; i < count; i++) begin
        if (winners[i]) begin
          rounds[i] = 5'(number);
          dropped |= neighbours[i];
        end
      end
      remaining &= ~(winners | dropped);
    end
    return rounds;
  endfunction

  function automatic logic [31:0] result_word(int subband, int user, user_t record, logic [4:0] round_number);
    return {2'b00, 3'(subband), 5'(user), record.beam1, record.beam2, round_number, 5'd0};
  endfunction

  // ENCODING
  function automatic user_t record_of(logic [47:0] payload);
    return {1'b1, payload};
  endfunction

  function automatic logic [63:0] record_packet(int subband, int user, user_t record, logic [4:0] reserved);

    return {PACKET_RECORD, 3'(subband), 5'(user), record[47:0], reserved};
  endfunction

  function automatic logic [31:0] segment_entries(leak_table_t entries, int segment);

    return {entries[4 * segment + 3], entries[4 * segment + 2], entries[4 * segment + 1], entries[4 * segment]};
  endfunction

  function automatic logic [63:0] segment_packet(leak_table_t entries, int segment, logic [24:0] reserved);

    return {PACKET_SEGMENT, 4'(segment), reserved, segment_entries(entries, segment)};
  endfunction

  function automatic logic [63:0] config_packet(logic [7:0] threshold, logic [7:0] mask, logic [44:0] reserved);
    return {PACKET_CONFIG, reserved, mask, threshold};
  endfunction

  function automatic logic [63:0] marker_packet(logic [60:0] reserved);
    return {PACKET_MARKER, reserved};
  endfunction

  function automatic logic [63:0] broadcast_record(int subband, int user, user_t record);

    if (!record.present) return {3'd0, 3'(subband), 5'(user), 53'd0};
    return {3'd0, 3'(subband), 5'(user), record[47:0], 5'd1};
  endfunction

  // SET-LEVEL BEHAVIOUR AT THE RECORD AND RESULT PORTS
  class set_model;
    config_t     cfg;
    users_t      records [NUM_SUBBANDS];
    logic [31:0] words [$];

    function new();
      reset();
    endfunction

    function void reset();
      cfg.entries = '0;
      cfg.threshold = 8'd0;
      cfg.mask = 8'hFF;
      foreach (records[s]) records[s] = '0;
    endfunction

    // Takes one accepted packet and returns 1 when it closed a set, whose words are then in words.
    function bit packet(logic [63:0] data);
      int user;
      int subband;
      case (data[63:61])
        PACKET_RECORD: begin
          subband = int'(data[60:58]);
          user = int'(data[57:53]);
          if (user < NUM_USERS) records[subband][user] = record_of(data[52:5]);
        end
        PACKET_SEGMENT: begin
          for (int k = 0; k < 4; k++) cfg.entries[4 * int'(data[60:57]) + k] = data[8 * k +: 8];
        end
        PACKET_CONFIG: begin
          cfg.mask = data[15:8];
          cfg.threshold = data[7:0];
        end
        PACKET_MARKER: begin
          close_set();
          foreach (records[s]) records[s] = '0;
          return 1;
        end
        default: ;
      endcase
      return 0;
    endfunction

    function void close_set();
      rounds_t rounds;
      words.delete();
      for (int subband = 0; subband < NUM_SUBBANDS; subband++) begin
        if (cfg.mask[subband]) begin
          rounds = schedule(cfg, records[subband], NUM_USERS);
          for (int user = 0; user < NUM_USERS; user++) begin
            if (rounds[user] != 0) words.push_back(result_word(subband, user, records[subband][user], rounds[user]));
          end
        end
      end
      if (words.size() == 0) words.push_back(EMPTY_WORD);
      else words[words.size() - 1][31] = 1'b1;
    endfunction
  endclass

endpackage
