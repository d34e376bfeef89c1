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

  // STRUCTURED SETS
  // Users along a path through the grid on which only neighbours conflict: row top_row across, one step down at
  // the far column, row top_row + 2 back. Weights fall along the path, so every round removes two users and the
  // user at place 30 leaves in round 16. Place p holds user (p + shift) mod 32.
  function automatic users_t path_users(int shift, bit mirror, int top_row);
    users_t users;
    int     user;
    int     v;
    int     h;
    for (int place = 0; place < NUM_USERS; place++) begin
      user = (place + shift) % NUM_USERS;
      v = top_row + ((place < 16) ? 0 : (place == 16) ? 1 : 2);
      h = (place < 16) ? place : (place == 16) ? 15 : 32 - place;
      if (mirror) h = 15 - h;
      users[user].present = 1'b1;
      users[user].weight = 16'(65535 - 2000 * place - $urandom_range(1999));
      users[user].beam1 = {2'(v), 4'(h)};
      users[user].power1 = 10'(64 + $urandom_range(959));
      users[user].beam2 = users[user].beam1;
      users[user].power2 = 10'($urandom);
    end
    return users;
  endfunction

  // Neighbours on the path give at least 64 x 200, above 1023 x T for T up to 12.
  function automatic leak_table_t path_table();
    leak_table_t entries;
    entries = '0;
    entries[1] = 8'(200 + $urandom_range(55));
    entries[4] = 8'(200 + $urandom_range(55));
    return entries;
  endfunction

  // The centre has the highest weight and its beams in columns 12 to 15, every other user has its beams in
  // columns 0 to 3. Offsets of three columns or less do not leak, so each user conflicts with the centre alone and
  // drops out in round 1.
  function automatic users_t star_users(int centre);
    users_t users;
    bit     middle;
    for (int user = 0; user < NUM_USERS; user++) begin
      middle = user == centre;
      users[user].present = 1'b1;
      users[user].weight = middle ? 16'(32768 + $urandom_range(32767)) : 16'($urandom_range(32767));
      users[user].beam1 = {2'($urandom), 4'((middle ? 12 : 0) + $urandom_range(3))};
      users[user].power1 = middle ? 10'(512 + $urandom_range(511)) : 10'($urandom);
      users[user].beam2 = {2'($urandom), 4'((middle ? 12 : 0) + $urandom_range(3))};
      users[user].power2 = 10'($urandom);
    end
    return users;
  endfunction

  // Centre against any other user: at least 512 x 128, above 1023 x T for T up to 63.
  function automatic leak_table_t star_table();
    leak_table_t entries;
    for (int index = 0; index < 64; index++) begin
      if (index < 16) entries[index] = 8'd0;
      else if (index < 36) entries[index] = 8'($urandom);
      else entries[index] = 8'(128 + $urandom_range(127));
    end
    return entries;
  endfunction

  // Column or row of a beam at a given offset from another, -1 when neither side fits the grid
  function automatic int offset_place(int from, int offset, int last);
    bit up;
    bit down;
    up = from + offset <= last;
    down = from - offset >= 0;
    if (up && down) return ($urandom_range(1) != 0) ? from + offset : from - offset;
    if (up) return from + offset;
    if (down) return from - offset;
    return -1;
  endfunction

  function automatic int common_divisor(int a, int b);
    int rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // x with a x = 1 mod m, for a and m coprime (extended Euclid)
  function automatic int inverse(int a, int m);
    int remainder;
    int next_remainder;
    int factor;
    int next_factor;
    int quotient;
    int swap;
    if (m == 1) return 0;
    remainder = m;
    next_remainder = a;
    factor = 0;
    next_factor = 1;
    while (next_remainder != 0) begin
      quotient = remainder / next_remainder;
      swap = remainder - quotient * next_remainder;
      remainder = next_remainder;
      next_remainder = swap;
      swap = factor - quotient * next_factor;
      factor = next_factor;
      next_factor = swap;
    end
    return (factor % m + m) % m;
  endfunction

  // An aggressor on the strict compare against a given victim: its two products add up to exactly the victim's
  // power 1 times T plus margin, so margin 1 conflicts and margin 0 does not. The victim stays clear of it.
  function automatic bit boundary_aggressor(leak_table_t entries, logic [7:0] threshold, user_t victim,
                                            output user_t aggressor);
    int leaking [$];
    int first_entry;
    int second_entry;
    int first_leak;
    int second_leak;
    int first_v;
    int first_h;
    int second_v;
    int second_h;
    int limit;
    int margin;
    int divisor;
    int modulus;
    int base;
    int low;
    int high;
    int first;
    int power2;
    bit found;

    aggressor = '0;
    for (int index = 0; index < 64; index++) begin
      if (entries[index] != 0) leaking.push_back(index);
    end
    if (leaking.size() == 0) return 0;
    first_entry = leaking[$urandom_range(leaking.size() - 1)];
    second_entry = leaking[$urandom_range(leaking.size() - 1)];
    first_leak = int'(entries[first_entry]);
    second_leak = int'(entries[second_entry]);
    first_v = offset_place(int'(victim.beam1[5:4]), first_entry % 4, 3);
    first_h = offset_place(int'(victim.beam1[3:0]), first_entry / 4, 15);
    second_v = offset_place(int'(victim.beam1[5:4]), second_entry % 4, 3);
    second_h = offset_place(int'(victim.beam1[3:0]), second_entry / 4, 15);
    if (first_v < 0 || first_h < 0 || second_v < 0 || second_h < 0) return 0;

    aggressor.present = 1'b1;
    aggressor.weight = 16'($urandom_range(32767));
    aggressor.beam1 = {2'(first_v), 4'(first_h)};
    aggressor.beam2 = {2'(second_v), 4'(second_h)};

    // Powers that land on the limit. Power 2 solves power2 x L2 = limit mod L1 with power 1 kept at 384 or more,
    // so that the aggressor is hard to disturb in turn.
    margin = ($urandom_range(3) != 0) ? 1 : 0;
    limit = int'(victim.power1) * int'(threshold) + margin;
    divisor = common_divisor(first_leak, second_leak);
    if (limit % divisor != 0) return 0;
    modulus = first_leak / divisor;
    base = ((limit / divisor) % modulus) * inverse((second_leak / divisor) % modulus, modulus) % modulus;
    low = limit - 1023 * first_leak;
    low = (low <= 0) ? 0 : (low + second_leak - 1) / second_leak;
    high = limit - 384 * first_leak;
    if (high < 0) return 0;
    high = (high / second_leak > 1023) ? 1023 : high / second_leak;
    first = low + (base - low % modulus + modulus) % modulus;
    if (first > high) return 0;
    found = 0;
    for (int attempt = 0; attempt < 8 && !found; attempt++) begin
      power2 = first + modulus * $urandom_range((high - first) / modulus);
      aggressor.power1 = 10'((limit - power2 * second_leak) / first_leak);
      aggressor.power2 = 10'(power2);
      found = !disturbs(entries, threshold, victim, aggressor);
    end
    return found && disturbs(entries, threshold, aggressor, victim) == (margin != 0);
  endfunction

  function automatic bit clashes(leak_table_t entries, logic [7:0] threshold, users_t users, user_t user, int skip);
    for (int other = 0; other < NUM_USERS; other++) begin
      if (other == skip || !users[other].present) continue;
      if (disturbs(entries, threshold, users[other], user)) return 1;
      if (disturbs(entries, threshold, user, users[other])) return 1;
    end
    return 0;
  endfunction

  // Groups of one victim and a few aggressors on the compare boundary at random user numbers. The victim has the
  // higher weight and nobody else conflicts, so an aggressor is scheduled exactly when it does not conflict with
  // its victim. The other users are absent. Half the victims sit on an edge of the grid, so that the largest
  // offsets occur as often as the others.
  function automatic users_t boundary_users(leak_table_t entries, logic [7:0] threshold);
    users_t users;
    user_t  aggressor;
    user_t  victim;
    int     victims [$];
    int     free [$];
    int     target;
    users = '0;
    for (int user = 0; user < NUM_USERS; user++) free.push_back(user);
    free.shuffle();
    for (int attempt = 0; attempt < 400 && free.size() > 0; attempt++) begin
      if (victims.size() == 0 || (free.size() >= 2 && $urandom_range(3) == 0)) begin
        victim = '0;
        victim.present = 1'b1;
        victim.weight = 16'(32768 + $urandom_range(32767));
        victim.beam1[5:4] = ($urandom_range(1) != 0) ? 2'(3 * $urandom_range(1)) : 2'($urandom);
        victim.beam1[3:0] = ($urandom_range(1) != 0) ? 4'(15 * $urandom_range(1)) : 4'($urandom);
        victim.power1 = 10'(512 + $urandom_range(511));
        victim.beam2 = 6'($urandom);
        if (clashes(entries, threshold, users, victim, -1)) continue;
        if (!boundary_aggressor(entries, threshold, victim, aggressor)) continue;
        if (clashes(entries, threshold, users, aggressor, -1)) continue;
        users[free[0]] = victim;
        users[free[1]] = aggressor;
        victims.push_back(free[0]);
        free = free[2:$];
      end else begin
        target = victims[$urandom_range(victims.size() - 1)];
        if (!boundary_aggressor(entries, threshold, users[target], aggressor)) continue;
        if (clashes(entries, threshold, users, aggressor, target)) continue;
        users[free[0]] = aggressor;
        free = free[1:$];
      end
    end
    return users;
  endfunction

  // Most entries leak nothing, so the groups stay apart.
  function automatic leak_table_t boundary_table(int leak_percent);
    leak_table_t entries;
    for (int index = 0; index < 64; index++) begin
      entries[index] = ($urandom_range(99) < leak_percent) ? 8'(1 + $urandom_range(254)) : 8'd0;
    end
    return entries;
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
