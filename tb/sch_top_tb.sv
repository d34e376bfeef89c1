module sch_top_tb;
  import sch_ref_pkg::*;

  localparam int MAX_ERRORS = 10;
  localparam int STALL_LIMIT = 20000;
  localparam int READY_RISE_LIMIT = 12;

  // CLOCK
  real  period_ns;
  real  high_ns;
  logic clk;
  int   cycle;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    cycle = 0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic        rst_n;
  logic [63:0] rec_data;
  logic        rec_valid;
  logic        rec_ready;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_ready;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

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

  // STIMULUS
  typedef enum int {
    ITEM_PACKET,     // offer until accepted
    ITEM_IDLE,       // no packet for value cycles
    ITEM_AT,         // no packet until value cycles after the first reset
    ITEM_DRAIN,      // no packet until every expected word has left
    ITEM_READY,      // res_ready high in value percent of cycles, in runs of about length cycles, for span cycles
    ITEM_RESET_IN,   // reset after value cycles, or at the next word when value is -1
    ITEM_RESUME,     // items after a reset start here
    ITEM_MODE        // test_mode at value and scan_en at length
  } item_kind_t;

  typedef struct {
    item_kind_t  kind;
    logic [63:0] data;
    int          value;
    int          length;
    int          span;
  } item_t;

  typedef users_t subband_users_t [NUM_SUBBANDS];

  // Builds the record stream of a test. Class methods are compiled once, where Verilator would inline a module
  // task at every call.
  class top_stimulus;
    item_t items [$];
    bit    reserved_junk;
    int    junk_percent;
    bit    shuffle;
    int    repeat_percent;

    function int chance(int percent);
      return ($urandom_range(99) < percent) ? 1 : 0;
    endfunction

    function void control(item_kind_t kind, int value, int length = 0, int span = 0);
      item_t item;
      item.kind = kind;
      item.data = '0;
      item.value = value;
      item.length = length;
      item.span = span;
      items.push_back(item);
    endfunction

    function void packet(logic [63:0] data);
      item_t item;
      item.kind = ITEM_PACKET;
      item.data = data;
      item.value = 0;
      item.length = 0;
      item.span = 0;
      items.push_back(item);
    endfunction

    function logic [63:0] junk();
      logic [63:0] data;
      data = {$urandom, $urandom};
      data[63:61] = 3'(chance(25) != 0 ? 0 : 5 + $urandom_range(2));
      return data;
    endfunction

    function void maybe_junk();
      if (junk_percent > 0 && chance(junk_percent) != 0) packet(junk());
    endfunction

    function void table_packets(leak_table_t entries);
      for (int segment = 0; segment < 16; segment++) begin
        packet(segment_packet(entries, segment, reserved_junk ? 25'($urandom) : 25'd0));
        maybe_junk();
      end
    endfunction

    function void threshold_packet(logic [7:0] threshold, logic [7:0] mask);
      packet(config_packet(threshold, mask, reserved_junk ? {13'($urandom), $urandom} : 45'd0));
    endfunction

    function void marker();
      packet(marker_packet(reserved_junk ? {29'($urandom), $urandom} : 61'd0));
    endfunction

    function user_t random_user(int present_percent, int weight_spread);
      user_t user;
      user.present = chance(present_percent) != 0;
      user.weight = (weight_spread > 0) ? 16'($urandom_range(weight_spread - 1)) : 16'($urandom);
      user.beam1 = 6'($urandom);
      user.power1 = 10'($urandom);
      user.beam2 = chance(50) != 0 ? 6'($urandom) : user.beam1 ^ 6'($urandom_range(3));
      user.power2 = 10'($urandom);
      if (!user.present) user = '0;
      return user;
    endfunction

    function subband_users_t random_users(int present_percent, int weight_spread);
      subband_users_t users;
      for (int subband = 0; subband < NUM_SUBBANDS; subband++) begin
        for (int user = 0; user < NUM_USERS; user++) users[subband][user] = random_user(present_percent, weight_spread);
      end
      return users;
    endfunction

    // Leakage falls with the beam offset, so near beams conflict and far ones seldom do.
    function leak_table_t random_table();
      leak_table_t entries;
      int style;
      style = $urandom_range(3);
      for (int index = 0; index < 64; index++) begin
        case (style)
          0: entries[index] = 8'(255 >> (index / 4 + index % 4));
          1: entries[index] = 8'((255 >> (index / 4 + index % 4)) ^ $urandom_range(15));
          2: entries[index] = 8'($urandom);
          default: entries[index] = (index / 4 + index % 4 < 3) ? 8'($urandom) : 8'd0;
        endcase
      end
      return entries;
    endfunction

    function leak_table_t flat_table(logic [7:0] entry);
      leak_table_t entries;
      for (int index = 0; index < 64; index++) entries[index] = entry;
      return entries;
    endfunction

    // Records of the subbands in senders, present users only. Shuffled sets mix subbands and users, and a
    // repeated record is sent first with other contents, so only the later one may count.
    function void records(subband_users_t users, logic [7:0] senders);
      logic [7:0] order [$];
      int         place;
      user_t      decoy;
      for (int subband = 0; subband < NUM_SUBBANDS; subband++) begin
        for (int user = 0; user < NUM_USERS; user++) begin
          if (senders[subband] && users[subband][user].present) order.push_back({3'(subband), 5'(user)});
        end
      end
      if (shuffle) order.shuffle();
      foreach (order[index]) begin
        place = int'(order[index]);
        if (repeat_percent > 0 && chance(repeat_percent) != 0) begin
          decoy = random_user(100, 0);
          packet(record_packet(place / NUM_USERS, place % NUM_USERS, decoy, reserved_junk ? 5'($urandom) : 5'd0));
        end
        packet(record_packet(place / NUM_USERS, place % NUM_USERS, users[place / NUM_USERS][place % NUM_USERS],
                             reserved_junk ? 5'($urandom) : 5'd0));
        maybe_junk();
      end
    endfunction

    // One set. position places the configuration: 0 before the records, 1 after them, 2 between two halves.
    function void set(subband_users_t users, logic [7:0] senders, bit send_table, leak_table_t entries,
                      bit send_threshold, logic [7:0] threshold, logic [7:0] mask, int position);
      subband_users_t first_half;
      subband_users_t second_half;
      if (position == 2) begin
        first_half = users;
        second_half = users;
        for (int subband = 0; subband < NUM_SUBBANDS; subband++) begin
          for (int user = 0; user < NUM_USERS; user++) begin
            if (user < NUM_USERS / 2) second_half[subband][user].present = 1'b0;
            else first_half[subband][user].present = 1'b0;
          end
        end
        records(first_half, senders);
      end else if (position == 1) records(users, senders);
      if (send_table) table_packets(entries);
      if (send_threshold) threshold_packet(threshold, mask);
      if (position == 2) records(second_half, senders);
      else if (position == 0) records(users, senders);
      maybe_junk();
      marker();
    endfunction

    function void random_set(int present_percent, logic [7:0] mask, bit send_config);
      set(random_users(present_percent, 0), 8'hFF, send_config, random_table(), send_config, 8'($urandom), mask,
          $urandom_range(2));
    endfunction

    // Path through the grid with conflicts only between neighbours on it: row 0 left to right, a step down at
    // column 15, then row 2 right to left. With weights rising along the path every round removes two users.
    function users_t chain_users(int order);
      users_t users;
      int v;
      int h;
      for (int user = 0; user < NUM_USERS; user++) begin
        v = (user < 16) ? 0 : (user == 16) ? 1 : 2;
        h = (user < 16) ? user : (user == 16) ? 15 : 32 - user;
        users[user].present = 1'b1;
        users[user].weight = (order == 0) ? 16'(user + 1) : (order == 1) ? 16'(NUM_USERS - user) : 16'd500;
        users[user].beam1 = {2'(v), 4'(h)};
        users[user].power1 = 10'd100;
        users[user].beam2 = {2'(v), 4'(h)};
        users[user].power2 = 10'd0;
      end
      return users;
    endfunction

    function leak_table_t chain_table();
      leak_table_t entries;
      entries = '0;
      entries[1] = 8'd255;
      entries[4] = 8'd255;
      return entries;
    endfunction

    // TESTS
    // One set every 900 cycles with every subband active. Among the random sets are one in which nobody
    // conflicts (256 words to drain) and one of longest chains (16 rounds in every tile).
    function void sustained();
      subband_users_t users;
      for (int set_number = 0; set_number < 7; set_number++) begin
        control(ITEM_AT, 900 * set_number);
        if (set_number == 3) begin
          set(random_users(100, 0), 8'hFF, 1, flat_table(8'd0), 1, 8'd40, 8'hFF, 0);
        end else if (set_number == 5) begin
          for (int subband = 0; subband < NUM_SUBBANDS; subband++) users[subband] = chain_users(subband % 3);
          set(users, 8'hFF, 1, chain_table(), 1, 8'd10, 8'hFF, 0);
        end else begin
          set(random_users(100, 0), 8'hFF, set_number != 2, random_table(), 1, 8'd30 + 8'($urandom_range(150)),
              8'hFF, 0);
        end
      end
    endfunction

    function void burst();
      reserved_junk = 1;
      junk_percent = 1;
      for (int set_number = 0; set_number < 11; set_number++) random_set(95, 8'hFF, set_number % 3 == 0);
    endfunction

    function void idle();
      control(ITEM_IDLE, 2500);
      threshold_packet(8'd0, 8'h00);
      marker();
      for (int set_number = 1; set_number < 4; set_number++) begin
        control(ITEM_AT, 2500 + 900 * set_number);
        marker();
      end
      control(ITEM_DRAIN, 0);
      control(ITEM_IDLE, 1500);
    endfunction

    function void partial();
      subband_users_t users;
      for (int set_number = 0; set_number < 6; set_number++) begin
        control(ITEM_AT, 900 * set_number);
        users = random_users(100, 0);
        set(users, 8'h24, set_number == 0, random_table(), set_number % 2 == 0, 8'd30 + 8'($urandom_range(150)),
            8'h24, 0);
      end
    endfunction

    function void backpressure();
      reserved_junk = 1;
      shuffle = 1;
      control(ITEM_READY, 30, 20);
      for (int set_number = 0; set_number < 4; set_number++) random_set(90, 8'hFF, 1);
      // Result stream stopped until every bank is full and rec_ready falls
      control(ITEM_READY, 0, 0, 4000);
      for (int set_number = 0; set_number < 4; set_number++) random_set(90, 8'($urandom) | 8'h01, set_number == 0);
      control(ITEM_READY, 70, 5);
      for (int set_number = 0; set_number < 3; set_number++) random_set(90, 8'hFF, 1);
      control(ITEM_READY, 10, 200);
      random_set(100, 8'hFF, 0);
      random_set(0, 8'hFF, 0);
      control(ITEM_READY, 100);
    endfunction

    // Table and threshold change in most sets. Subbands 0 and 7 are switched off after a set with results and
    // switched on again in a set that keeps the table they received while off. From set 6 on the result stream is
    // held back at random.
    function void config_changes();
      logic [7:0] masks [12];
      bit         new_table [12];
      bit         new_threshold [12];
      logic [7:0] threshold;
      masks = '{8'hFF, 8'h7E, 8'hFF, 8'h81, 8'h18, 8'hE7, 8'hFF, 8'h00, 8'h3C, 8'hFF, 8'h42, 8'hFF};
      new_table = '{1, 1, 0, 1, 1, 0, 1, 0, 1, 0, 1, 1};
      new_threshold = '{1, 1, 0, 1, 1, 1, 1, 1, 1, 0, 1, 1};
      reserved_junk = 1;
      junk_percent = 2;
      repeat_percent = 10;
      threshold = 8'd0;
      for (int set_number = 0; set_number < 12; set_number++) begin
        if (set_number == 6) control(ITEM_READY, 35, 40);
        shuffle = set_number % 2 == 1;
        if (set_number == 3) begin
          // Repeated segments and threshold packets, the later ones count
          table_packets(flat_table(8'd255));
          threshold_packet(8'd0, 8'h00);
        end
        if (new_threshold[set_number]) threshold = 8'($urandom);
        set(random_users(85, 0), 8'hFF, new_table[set_number], random_table(), 1, threshold, masks[set_number],
            set_number % 3);
      end
      control(ITEM_READY, 100);
    endfunction

    // Sets of every kind at random, with pauses and changes of the result-side pace in between
    function void random_mix();
      logic [7:0] mask;
      reserved_junk = 1;
      junk_percent = 3;
      repeat_percent = 5;
      for (int set_number = 0; set_number < 10; set_number++) begin
        if (chance(30) != 0) control(ITEM_READY, 20 + $urandom_range(80), 1 + $urandom_range(50));
        if (chance(20) != 0) control(ITEM_IDLE, 1 + $urandom_range(600));
        shuffle = chance(50) != 0;
        mask = chance(60) != 0 ? 8'hFF : 8'($urandom);
        set(random_users($urandom_range(100), chance(30) != 0 ? 3 : 0), chance(80) != 0 ? 8'hFF : 8'($urandom),
            chance(60) != 0, random_table(), chance(70) != 0, 8'($urandom), mask, $urandom_range(2));
      end
      control(ITEM_READY, 100);
    endfunction

    // Every user of every tile once leaves in round 16 on a path and once is the centre of a star, which every
    // other user of its subband conflicts with.
    function void structures();
      subband_users_t users;
      for (int shift = 0; shift < NUM_USERS; shift++) begin
        for (int subband = 0; subband < NUM_SUBBANDS; subband++) begin
          users[subband] = path_users(shift + 5 * subband, $urandom_range(1), $urandom_range(1));
        end
        set(users, 8'hFF, 1, path_table(), 1, 8'($urandom_range(12)), 8'hFF, 0);
        for (int subband = 0; subband < NUM_SUBBANDS; subband++) begin
          users[subband] = star_users((shift + 3 * subband) % NUM_USERS);
        end
        set(users, 8'hFF, 1, star_table(), 1, 8'($urandom_range(63)), 8'hFF, 0);
      end
    endfunction

    // Groups of users on the compare boundary, over full-range tables and powers in all subbands
    function void boundaries();
      subband_users_t users;
      leak_table_t    entries;
      logic [7:0]     threshold;
      for (int set_number = 0; set_number < 40; set_number++) begin
        entries = boundary_table(10 + $urandom_range(20));
        threshold = 8'(1 + $urandom_range(254));
        for (int subband = 0; subband < NUM_SUBBANDS; subband++) users[subband] = boundary_users(entries, threshold);
        set(users, 8'hFF, 1, entries, 1, threshold, 8'hFF, 0);
      end
    endfunction

    function void resets();
      subband_users_t users;
      // Three sets held back until the tiles hold results, then a minimum-length reset
      control(ITEM_READY, 0);
      for (int set_number = 0; set_number < 3; set_number++) random_set(100, 8'hFF, 1);
      control(ITEM_IDLE, 2500);
      control(ITEM_RESET_IN, 0, 8);
      control(ITEM_RESUME, 0);
      control(ITEM_READY, 100);
      // Sparse set after the reset: stale bank words of absent users must not count
      users = random_users(15, 0);
      set(users, 8'hFF, 1, random_table(), 1, 8'($urandom), 8'hFF, 0);
      control(ITEM_DRAIN, 0);
      // Resets while every tile is idle with its clock gated off, after a drained set and right after a marker
      control(ITEM_IDLE, 30);
      control(ITEM_RESET_IN, 0, 8);
      control(ITEM_RESUME, 0);
      random_set(100, 8'hFF, 1);
      control(ITEM_RESET_IN, 1, 8);
      control(ITEM_RESUME, 0);
      random_set(100, 8'hFF, 1);
      control(ITEM_DRAIN, 0);
      // Resets at random points of the record stream, the evaluation and the drain
      for (int round = 0; round < 5; round++) begin
        control(ITEM_READY, 60, 10);
        control(ITEM_RESET_IN, 1 + $urandom_range(round < 2 ? 300 : 1500), 8 + (round == 4 ? 5 : 0));
        random_set(90, 8'hFF, 1);
        random_set(90, 8'($urandom), round % 2 == 0);
        control(ITEM_RESUME, 0);
        random_set(40, 8'hFF, 0);
        control(ITEM_READY, 100);
        control(ITEM_DRAIN, 0);
      end
      // Reset in test mode, a scan shift, then a functional reset and one set
      control(ITEM_DRAIN, 0);
      control(ITEM_MODE, 1, 0);
      control(ITEM_RESET_IN, 0, 8);
      control(ITEM_RESUME, 0);
      control(ITEM_IDLE, 10);
      control(ITEM_MODE, 1, 1);
      control(ITEM_IDLE, 64);
      control(ITEM_MODE, 0, 0);
      control(ITEM_RESET_IN, 0, 8);
      control(ITEM_RESUME, 0);
      random_set(80, 8'hFF, 1);
      control(ITEM_DRAIN, 0);
      // A reset while a word is offered on the result port
      control(ITEM_READY, 20, 3);
      random_set(90, 8'hFF, 1);
      control(ITEM_RESET_IN, -1, 8);
      control(ITEM_RESUME, 0);
      control(ITEM_READY, 100);
      random_set(60, 8'hFF, 1);
    endfunction
  endclass

  top_stimulus stimulus;

  // KNOBS
  string test;
  int    seed;
  int    cycle_limit;
  bit    measure_latency;
  bit    measure_interval;
  bit    junk_while_idle;
  bit    trace;

  // ERRORS
  int errors;
  int printed;
  int repeats [string];

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    printed++;
    if (printed >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  // A fault that shows in every cycle of a long stretch is printed the first few times and counted after that.
  task automatic fail_repeated(string kind, string message);
    if (!repeats.exists(kind)) repeats[kind] = 0;
    repeats[kind]++;
    if (repeats[kind] <= 3) fail(message);
    else errors++;
  endtask

  task automatic report_repeats();
    foreach (repeats[kind]) begin
      if (repeats[kind] > 3) $display("ERROR: %s in %0d cycles in all", kind, repeats[kind]);
    end
  endtask

  // CASES FROM THE PYTHON MODEL
  logic [63:0] case_packets [0:16383];
  logic [31:0] case_results [0:16383];
  int          case_result_next;
  int          case_result_end;
  bit          case_check;

  task automatic load_cases();
    int count;
    $readmemh("tests/cases/top_packets.hex", case_packets);
    $readmemh("tests/cases/top_results.hex", case_results);
    count = int'(case_packets[0]);
    for (int index = 0; index < count; index++) stimulus.packet(case_packets[index + 1]);
    case_result_next = 1;
    case_result_end = 1 + int'(case_results[0]);
    case_check = 1;
  endtask

  // Words of a set from the Python model, against the set just closed in the bench's model
  task automatic compare_case_set(logic [31:0] words [$]);
    int index;
    index = 0;
    while (1) begin
      if (case_result_next >= case_result_end) begin
        fail("the Python model has fewer sets than the bench's");
        return;
      end
      if (index >= words.size()) begin
        fail($sformatf("the Python model has more words in set %0d", sets_closed));
        return;
      end
      if (case_results[case_result_next] != words[index]) begin
        fail($sformatf("models disagree in set %0d word %0d: SV %h, Python %h", sets_closed, index, words[index],
                       case_results[case_result_next]));
      end
      case_result_next++;
      if (words[index][31]) break;
      index++;
    end
    if (index != words.size() - 1) fail($sformatf("the Python model has fewer words in set %0d", sets_closed));
  endtask

  task automatic build_test();
    measure_latency = 0;
    measure_interval = 0;
    junk_while_idle = 0;
    case_check = 0;
    stimulus.reserved_junk = 0;
    stimulus.junk_percent = 0;
    stimulus.shuffle = 0;
    stimulus.repeat_percent = 0;
    case (test)
      "sustained": begin
        measure_latency = 1;
        stimulus.sustained();
      end
      "burst": begin
        measure_interval = 1;
        junk_while_idle = 1;
        stimulus.burst();
      end
      "idle": stimulus.idle();
      "partial": begin
        measure_latency = 1;
        stimulus.partial();
      end
      "backpressure": begin
        junk_while_idle = 1;
        stimulus.backpressure();
      end
      "config": stimulus.config_changes();
      "reset": stimulus.resets();
      "directed": load_cases();
      "random": begin
        junk_while_idle = 1;
        stimulus.random_mix();
      end
      "structures": stimulus.structures();
      "boundary": stimulus.boundaries();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
  endtask

  // SCOREBOARD
  set_model model;

  typedef struct {
    int marker_cycle;
    int total;
    int words;
    bit timed;
  } set_info_t;

  logic [31:0] expect_words [$];
  set_info_t   open_sets [$];
  int          sets_closed;
  int          sets_started;
  int          sets_finished;
  int          words_checked;
  int          max_latency;
  int          marker_cycles [$];
  int          last_progress;
  int          stall_cycles;
  int          resets_with_word;
  int          resets_with_ready;

  task automatic packet_accepted(logic [63:0] data);
    set_info_t info;
    if (model.packet(data)) begin
      if (case_check) compare_case_set(model.words);
      if (!pending()) last_progress = cycle;
      foreach (model.words[index]) expect_words.push_back(model.words[index]);
      info.marker_cycle = cycle;
      info.total = model.words.size();
      info.words = info.total;
      info.timed = measure_latency;
      open_sets.push_back(info);
      marker_cycles.push_back(cycle);
      sets_closed++;
    end
  endtask

  task automatic word_accepted(logic [31:0] data);
    logic [31:0] expected;
    last_progress = cycle;
    if (expect_words.size() == 0) begin
      fail($sformatf("result word %h with no set pending", data));
      return;
    end
    expected = expect_words.pop_front();
    words_checked++;
    if (data !== expected) fail($sformatf("result word %h, expected %h (set %0d)", data, expected, sets_finished));
    if (open_sets[0].words == open_sets[0].total) sets_started++;
    open_sets[0].words--;
    if (open_sets[0].words == 0) begin
      if (open_sets[0].timed && cycle - open_sets[0].marker_cycle > max_latency) begin
        max_latency = cycle - open_sets[0].marker_cycle;
      end
      void'(open_sets.pop_front());
      sets_finished++;
    end
  endtask

  // RESET AND PORT STATE
  int reset_countdown;
  bit reset_on_word;
  int reset_length;
  int reset_left;
  int fall_cycle;
  int rise_cycle;
  bit ready_seen;
  int origin;
  int gap_left;
  int ready_percent;
  int ready_run;
  int ready_left;
  int ready_until;
  bit ready_level;
  logic        last_res_valid;
  logic        last_rec_ready;
  logic        last_res_ready;
  logic [31:0] last_res_data;
  bit          last_in_reset;

  function automatic bit pending();
    return expect_words.size() > 0;
  endfunction

  task automatic start_reset(int length);
    rst_n = 1'b0;
    reset_left = length;
    reset_countdown = 0;
    reset_on_word = 0;
    fall_cycle = cycle;
    if (last_res_valid) resets_with_word++;
    if (last_rec_ready) resets_with_ready++;
    while (stimulus.items.size() > 0 && stimulus.items[0].kind != ITEM_RESUME) void'(stimulus.items.pop_front());
    if (stimulus.items.size() > 0) void'(stimulus.items.pop_front());
    model.reset();
    expect_words.delete();
    open_sets.delete();
    sets_started = 0;
    sets_finished = 0;
    sets_closed = 0;
    gap_left = 0;
    $display("reset at cycle %0d for %0d cycles", cycle, length);
  endtask

  // INPUT DRIVE, ONCE A CYCLE
  task automatic drive_inputs();
    item_t item;
    bit    offered;

    // Reset
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        rise_cycle = cycle;
        ready_seen = 0;
      end
    end else if (reset_countdown > 1) reset_countdown--;
    else if (reset_countdown == 1) start_reset(reset_length);
    else if (reset_on_word && last_res_valid && rst_n) start_reset(reset_length);

    // Record stream
    offered = 0;
    rec_valid = 1'b0;
    rec_data = junk_while_idle ? {$urandom, $urandom} : 64'd0;
    while (rst_n && !offered && stimulus.items.size() > 0) begin
      item = stimulus.items[0];
      case (item.kind)
        ITEM_PACKET: begin
          rec_valid = 1'b1;
          rec_data = item.data;
          offered = 1;
        end
        ITEM_IDLE: begin
          if (gap_left == 0) gap_left = item.value;
          gap_left--;
          if (gap_left == 0) void'(stimulus.items.pop_front());
          offered = 1;
        end
        ITEM_AT: begin
          if (cycle >= origin + item.value) void'(stimulus.items.pop_front());
          else offered = 1;
        end
        ITEM_DRAIN: begin
          if (!pending()) void'(stimulus.items.pop_front());
          else offered = 1;
        end
        ITEM_READY: begin
          ready_percent = item.value;
          ready_run = item.length;
          ready_left = 0;
          ready_until = item.span > 0 ? cycle + item.span : 0;
          void'(stimulus.items.pop_front());
        end
        ITEM_RESET_IN: begin
          reset_countdown = item.value > 0 ? item.value : 0;
          reset_on_word = item.value < 0;
          reset_length = item.length;
          if (item.value == 0) begin
            void'(stimulus.items.pop_front());
            start_reset(item.length);
            offered = 1;
          end else void'(stimulus.items.pop_front());
        end
        ITEM_RESUME: begin
          if (reset_countdown > 0 || reset_on_word) offered = 1;
          else void'(stimulus.items.pop_front());
        end
        ITEM_MODE: begin
          test_mode = item.value != 0;
          scan_en = item.length != 0;
          void'(stimulus.items.pop_front());
        end
        default: void'(stimulus.items.pop_front());
      endcase
    end
    if (!rst_n) rec_valid = 1'b0;

    scan_in = scan_en ? 8'($urandom) : 8'd0;

    // Result stream
    if (ready_until > 0 && cycle >= ready_until) begin
      ready_percent = 100;
      ready_until = 0;
    end
    if (ready_percent >= 100) ready_level = 1;
    else if (ready_percent <= 0) ready_level = 0;
    else if (ready_left <= 0) begin
      ready_level = stimulus.chance(ready_percent) != 0;
      ready_left = 1 + $urandom_range(2 * ready_run);
    end
    ready_left--;
    res_ready = ready_level && !test_mode;
  endtask

  // OUTPUT CHECKS, ONCE A CYCLE
  task automatic check_outputs();
    bit in_reset;
    in_reset = !rst_n || (cycle - rise_cycle < 3);

    if (trace) begin
      $display("cycle %0d rst_n %b rec %b/%b %h res %b/%b %h", cycle, rst_n, rec_valid, rec_ready, rec_data, res_valid,
               res_ready, res_data);
    end
    if (!initialised) begin
      last_in_reset = 1;
      return;
    end

    // In test mode only the reset is judged. With scan chains in a netlist, shifting leaves any state.
    if (test_mode) begin
      if (!rst_n && (rec_ready || res_valid)) fail("rec_ready or res_valid high during reset in test mode");
      last_in_reset = 1;
      return;
    end

    if (in_reset) begin
      if (rec_ready) fail_repeated("rec_ready high in reset", "rec_ready high during reset");
      if (res_valid) fail_repeated("res_valid high in reset", "res_valid high during reset");
    end else if (!ready_seen) begin
      if (rec_ready) begin
        ready_seen = 1;
        if (cycle - rise_cycle != 3) $display("rec_ready rose %0d cycles after rst_n", cycle - rise_cycle);
      end else if (cycle - rise_cycle > READY_RISE_LIMIT) begin
        fail($sformatf("rec_ready still low %0d cycles after reset", READY_RISE_LIMIT));
        ready_seen = 1;
      end
    end else if (!rec_ready && sets_closed - sets_started <= 1 && cycle - rise_cycle > READY_RISE_LIMIT) begin
      fail($sformatf("rec_ready low with a record bank free (%0d sets closed, %0d started)", sets_closed,
                     sets_started));
    end

    if (!res_valid && res_data != 0) begin
      if (!rst_n && cycle == fall_cycle) begin
        fail_repeated("res_data not 0 as rst_n falls",
                      $sformatf("res_data %h in the cycle in which rst_n falls", res_data));
      end else begin
        fail_repeated("res_data not 0 while res_valid is low",
                      $sformatf("res_data %h while res_valid is low", res_data));
      end
    end
    if (!in_reset && !last_in_reset && last_res_valid && !last_res_ready) begin
      if (!res_valid) fail("res_valid fell before its word was taken");
      else if (res_data !== last_res_data) begin
        fail($sformatf("res_data changed from %h to %h before it was taken", last_res_data, res_data));
      end
    end

    // With res_ready high, the words of one set leave one per cycle
    if (!in_reset && !last_in_reset && last_res_valid && last_res_ready && !last_res_data[31] && res_ready
        && !res_valid) begin
      fail_repeated("bubble inside a set", "res_valid low between two words of a set with res_ready high");
    end

    if (!in_reset && rec_valid && !rec_ready) stall_cycles++;
    if (!in_reset && rec_valid && rec_ready) begin
      void'(stimulus.items.pop_front());
      packet_accepted(rec_data);
    end
    if (!in_reset && res_valid && res_ready) word_accepted(res_data);

    last_res_valid = res_valid;
    last_rec_ready = rec_ready;
    last_res_ready = res_ready;
    last_res_data = res_data;
    last_in_reset = in_reset;
  endtask

  function automatic bit finished();
    return stimulus.items.size() == 0 && !pending() && reset_left == 0 && reset_countdown == 0 && !reset_on_word;
  endfunction

  // MAIN
  bit  initialised;
  real interval;

  initial begin
    errors = 0;
    printed = 0;
    initialised = 0;
    sets_closed = 0;
    sets_started = 0;
    sets_finished = 0;
    words_checked = 0;
    max_latency = 0;
    reset_countdown = 0;
    reset_on_word = 0;
    gap_left = 0;
    ready_percent = 100;
    ready_run = 1;
    ready_left = 0;
    ready_until = 0;
    ready_level = 1;
    last_res_valid = 0;
    last_rec_ready = 0;
    last_res_ready = 0;
    stall_cycles = 0;
    resets_with_word = 0;
    resets_with_ready = 0;
    last_res_data = '0;
    last_in_reset = 1;
    if (!$value$plusargs("test=%s", test)) test = "directed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 0;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    model = new();
    stimulus = new();

    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    rec_valid = 1'b0;
    rec_data = '0;
    res_ready = 1'b1;
    reset_left = 10;
    fall_cycle = 0;
    rise_cycle = 1 << 30;
    ready_seen = 0;
    build_test();
    // Watchdog at 40,000 cycles and 1,000 more for every set
    if (cycle_limit == 0) begin
      cycle_limit = 40000;
      foreach (stimulus.items[index]) begin
        if (stimulus.items[index].kind == ITEM_PACKET && stimulus.items[index].data[63:61] == PACKET_MARKER) begin
          cycle_limit += 1000;
        end
      end
    end
    origin = 13;
    last_progress = 0;
    $display("test %s, %0d items", test, stimulus.items.size());

    while (!finished() || cycle < origin) begin
      @(negedge clk);
      drive_inputs();
      #0.001;
      if (cycle >= 2) initialised = 1;
      check_outputs();
      if (pending() && cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no result word for %0d cycles with %0d words pending", STALL_LIMIT, expect_words.size()));
        last_progress = cycle;
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: still running after %0d cycles, %0d items left", cycle_limit, stimulus.items.size()));
        break;
      end
    end
    repeat (40) begin
      @(negedge clk);
      drive_inputs();
      #0.001;
      check_outputs();
    end

    $display("%0d words checked in %0d cycles, %0d cycles with a packet waiting at the port", words_checked, cycle,
             stall_cycles);
    if (test == "reset") begin
      $display("%0d resets with a result word offered, %0d with rec_ready high", resets_with_word, resets_with_ready);
    end
    if (case_check && case_result_next != case_result_end) fail("sets of the Python model were left unchecked");
    if (measure_latency) $display("FIGURE slot_latency %0d", max_latency);
    if (measure_interval) begin
      if (marker_cycles.size() < 5) fail("too few sets for the interval");
      else begin
        interval = real'(marker_cycles[marker_cycles.size() - 1] - marker_cycles[2]) / real'(marker_cycles.size() - 3);
        $display("FIGURE set_interval %.1f", interval);
      end
    end
    report_repeats();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
