module sch_tile_tb;
  import sch_ref_pkg::*;

  localparam int DONE_LIMIT = 700;
  localparam int MAX_ERRORS = 10;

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
  logic [2:0]  tile_id;
  logic        bc_valid;
  logic [1:0]  bc_kind;
  logic [63:0] bc_data;
  logic        sel_pull;
  logic        sel_done;
  logic [5:0]  sel_count;
  logic        sel_valid;
  logic        sel_last;
  logic [31:0] sel_data;
  logic [3:0]  scan_out;

  sch_tile dut (
    .clk_core  (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out),
    .tile_id   (tile_id),
    .bc_valid  (bc_valid),
    .bc_kind   (bc_kind),
    .bc_data   (bc_data),
    .sel_done  (sel_done),
    .sel_count (sel_count),
    .sel_pull  (sel_pull),
    .sel_valid (sel_valid),
    .sel_last  (sel_last),
    .sel_data  (sel_data)
  );

  // STIMULUS
  typedef enum int {ITEM_WORD, ITEM_GAP, ITEM_RESET, ITEM_WAIT_IDLE} item_kind_t;

  typedef struct {
    item_kind_t  kind;
    logic [1:0]  bc_kind;
    logic [63:0] data;
    int          length;
  } item_t;

  // Builds the broadcast stream of a test. Class methods are compiled once, where Verilator would inline a
  // module task at every call.
  class tile_stimulus;
    item_t      items [$];
    logic [2:0] tile;
    int         record_gap;

    function int chance(int percent);
      return ($urandom_range(99) < percent) ? 1 : 0;
    endfunction

    function void push_word(logic [1:0] kind, logic [63:0] data);
      item_t item;
      item.kind = ITEM_WORD;
      item.bc_kind = kind;
      item.data = data;
      item.length = 0;
      items.push_back(item);
    endfunction

    function void push_control(item_kind_t kind, int length);
      item_t item;
      item.kind = kind;
      item.bc_kind = KIND_NONE;
      item.data = '0;
      item.length = length;
      items.push_back(item);
    endfunction

    function void push_config(config_t cfg);
      for (int segment = 0; segment < 16; segment++) begin
        push_word(KIND_SEGMENT, {28'd0, 4'(segment), segment_entries(cfg.entries, segment)});
      end
      push_word(KIND_CONFIG, {48'd0, cfg.mask, cfg.threshold});
    endfunction

    function user_t random_user(int present_percent, int weight_spread);
      user_t user;
      user.present = chance(present_percent) != 0;
      user.weight = (weight_spread > 0) ? 16'($urandom_range(weight_spread - 1)) : 16'($urandom);
      user.beam1 = 6'($urandom);
      user.power1 = 10'($urandom);
      user.beam2 = chance(50) ? 6'($urandom) : user.beam1 ^ 6'($urandom_range(3));
      user.power2 = 10'($urandom);
      if (!user.present) user = '0;
      return user;
    endfunction

    function users_t random_users(int present_percent, int weight_spread);
      users_t users;
      for (int user = 0; user < NUM_USERS; user++) users[user] = random_user(present_percent, weight_spread);
      return users;
    endfunction

    // Leakage falls with the beam offset, so near beams conflict and far ones seldom do.
    function config_t random_config();
      config_t cfg;
      int style;
      style = $urandom_range(3);
      for (int index = 0; index < 64; index++) begin
        case (style)
          0: cfg.entries[index] = 8'(255 >> (index / 4 + index % 4));
          1: cfg.entries[index] = 8'((255 >> (index / 4 + index % 4)) ^ $urandom_range(15));
          2: cfg.entries[index] = 8'($urandom);
          default: cfg.entries[index] = (index / 4 + index % 4 < 3) ? 8'($urandom) : 8'd0;
        endcase
      end
      cfg.threshold = 8'($urandom);
      cfg.mask = 8'($urandom);
      return cfg;
    endfunction

    function config_t fixed_config(logic [7:0] entry, logic [7:0] threshold);
      config_t cfg;
      for (int index = 0; index < 64; index++) cfg.entries[index] = entry;
      cfg.threshold = threshold;
      cfg.mask = 8'hFF;
      return cfg;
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

    function config_t chain_config();
      config_t cfg;
      cfg.entries = '0;
      cfg.entries[1] = 8'd255;
      cfg.entries[4] = 8'd255;
      cfg.threshold = 8'd10;
      cfg.mask = 8'hFF;
      return cfg;
    endfunction

    function void push_foreign(int subband);
      users_t users;
      users = random_users(70, 0);
      for (int user = 0; user < NUM_USERS; user++) push_word(KIND_RECORD, broadcast_record(subband, user, users[user]));
    endfunction

    // One set as the top sends it: configuration, records of lower subbands, own records, higher subbands.
    function void push_set(config_t cfg, users_t users, bit foreign);
      push_config(cfg);
      if (foreign) begin
        for (int subband = 0; subband < int'(tile); subband++) push_foreign(subband);
      end
      for (int user = 0; user < NUM_USERS; user++) begin
        if (record_gap > 0 && chance(30) != 0) push_control(ITEM_GAP, 1 + $urandom_range(record_gap - 1));
        push_word(KIND_RECORD, broadcast_record(int'(tile), user, users[user]));
      end
      if (foreign) begin
        for (int subband = int'(tile) + 1; subband < NUM_SUBBANDS; subband++) push_foreign(subband);
      end
    endfunction

    function void push_random_set(int present_percent, bit foreign);
      push_set(random_config(), random_users(present_percent, 0), foreign);
    endfunction

    // A set cut at a random word, in its configuration or its records, then a reset.
    function void push_cut_set(bit foreign, int reset_length);
      int start;
      int cut;
      start = items.size();
      push_random_set(90, foreign);
      cut = start + $urandom_range(items.size() - start - 1);
      while (items.size() > cut) void'(items.pop_back());
      push_control(ITEM_RESET, reset_length);
    endfunction

    function void workload();
      for (int set = 0; set < 10; set++) push_random_set(100, 1);
    endfunction

    function void absent();
      users_t users;
      push_random_set(0, 0);
      push_random_set(10, 0);
      users = '0;
      users[0] = random_user(100, 0);
      push_set(random_config(), users, 0);
      users = '0;
      users[NUM_USERS - 1] = random_user(100, 0);
      push_set(fixed_config(8'd255, 8'd0), users, 1);
      users = random_users(100, 0);
      users[0] = '0;
      push_set(fixed_config(8'd255, 8'd0), users, 0);
      push_random_set(50, 0);
      push_random_set(90, 1);
      push_random_set(0, 1);
    endfunction

    function void ties();
      users_t users;
      push_set(random_config(), random_users(100, 1), 1);
      push_set(random_config(), random_users(100, 3), 0);
      users = random_users(100, 1);
      for (int user = 1; user < NUM_USERS; user++) users[user] = users[0];
      push_set(random_config(), users, 0);
      push_set(fixed_config(8'd255, 8'd0), users, 0);
      push_set(chain_config(), chain_users(2), 0);
      push_set(random_config(), random_users(80, 2), 0);
    endfunction

    function void extremes();
      users_t users;
      users = random_users(100, 0);
      push_set(fixed_config(8'd255, 8'd0), users, 1);
      push_set(fixed_config(8'd0, 8'd255), users, 0);
      push_set(fixed_config(8'd0, 8'd0), users, 0);
      push_set(chain_config(), chain_users(0), 0);
      push_set(chain_config(), chain_users(1), 0);
      // Full-scale operands: 1023 x 255 on each beam against 1023 x T
      for (int user = 0; user < NUM_USERS; user++) begin
        users[user].present = 1'b1;
        users[user].beam1 = 6'($urandom);
        users[user].power1 = (user % 3 == 0) ? 10'd1023 : 10'($urandom);
        users[user].beam2 = users[user].beam1;
        users[user].power2 = (user % 4 == 0) ? 10'd0 : (user % 4 == 1) ? 10'd1 : 10'd1023;
        users[user].weight = (user % 5 == 0) ? 16'hFFFF : 16'($urandom);
      end
      push_set(fixed_config(8'd255, 8'd255), users, 0);
      push_set(fixed_config(8'd255, 8'd254), users, 0);
      for (int user = 0; user < NUM_USERS; user++) begin
        users[user].power1 = (user % 2 == 0) ? 10'd0 : 10'd1023;
        users[user].power2 = 10'd0;
      end
      push_set(fixed_config(8'd1, 8'd255), users, 0);
      push_set(fixed_config(8'd1, 8'd0), users, 0);
    endfunction

    function void held();
      for (int set = 0; set < 8; set++) push_random_set(85, 1);
    endfunction

    function void resets();
      for (int set = 0; set < 4; set++) push_cut_set(set % 2 == 1, 8 + $urandom_range(4));
      // While evaluating, while holding a selection and while its words are pulled
      push_random_set(90, 0);
      push_control(ITEM_GAP, 100);
      push_control(ITEM_RESET, 8);
      push_random_set(90, 0);
      push_control(ITEM_WAIT_IDLE, 0);
      push_control(ITEM_RESET, 9);
      push_random_set(100, 0);
      push_control(ITEM_WAIT_IDLE, 0);
      push_control(ITEM_GAP, 8);
      push_control(ITEM_RESET, 8);
      push_random_set(100, 1);
    endfunction

    function void random_mix();
      for (int set = 0; set < 8; set++) begin
        record_gap = chance(30) != 0 ? 1 + $urandom_range(8) : 0;
        push_set(random_config(), random_users($urandom_range(100), chance(30) != 0 ? 1 + $urandom_range(4) : 0),
                 chance(50) != 0);
      end
    endfunction

    function void gaps();
      record_gap = 6;
      for (int set = 0; set < 4; set++) begin
        push_random_set(90, 1);
        for (int word = 0; word < 4; word++) push_word(KIND_NONE, {$urandom, $urandom});
      end
      record_gap = 60;
      push_random_set(90, 0);
    endfunction
  endclass

  tile_stimulus stimulus;

  // KNOBS
  string test;
  int    seed;
  int    pull_percent;
  int    pull_delay;
  int    record_after_pull;
  bit    junk_while_idle;
  bit    extra_pull;
  int    cycle_limit;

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

  // TESTS
  logic [67:0] case_words [0:16383];
  logic [31:0] case_results [0:16383];
  int          case_result_next;
  bit          case_check;

  task automatic load_cases();
    int count;
    $readmemh("tests/cases/tile_words.hex", case_words);
    $readmemh("tests/cases/tile_results.hex", case_results);
    tile_id = 3'(case_words[0]);
    count = int'(case_words[1]);
    for (int index = 2; index < count + 2; index++) begin
      stimulus.push_word(case_words[index][65:64], case_words[index][63:0]);
    end
    case_result_next = 1;
    case_check = 1;
  endtask

  task automatic build_test();
    pull_percent = 100;
    pull_delay = 1;
    record_after_pull = 3;
    junk_while_idle = 0;
    extra_pull = 0;
    case_check = 0;

    case (test)
      "workload": tile_id = 3'd3;
      "absent": tile_id = 3'd4;
      "ties": tile_id = 3'd0;
      "extremes": tile_id = 3'd7;
      "held": begin
        tile_id = 3'd2;
        pull_percent = 30;
        pull_delay = 40;
        record_after_pull = 1;
        extra_pull = 1;
      end
      "reset": begin
        tile_id = 3'd6;
        pull_percent = 60;
        pull_delay = 5;
      end
      "gaps": begin
        tile_id = 3'd1;
        junk_while_idle = 1;
        pull_percent = 50;
      end
      "random": begin
        tile_id = 3'($urandom);
        junk_while_idle = $urandom_range(1);
        pull_percent = 20 + $urandom_range(80);
        pull_delay = 1 + $urandom_range(30);
        record_after_pull = 1 + $urandom_range(3);
        extra_pull = $urandom_range(1);
      end
      default: tile_id = 3'd0;
    endcase
    stimulus.tile = tile_id;

    case (test)
      "workload": stimulus.workload();
      "absent": stimulus.absent();
      "ties": stimulus.ties();
      "extremes": stimulus.extremes();
      "held": stimulus.held();
      "reset": stimulus.resets();
      "gaps": stimulus.gaps();
      "random": stimulus.random_mix();
      "cases": load_cases();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
  endtask

  // TILE STATE KEPT BY THE BENCH
  config_t     tile_cfg;
  users_t      set_users;
  int          own_index;
  bit          await_done;
  int          last_record_cycle;
  bit          holding;
  int          done_cycle;
  logic [5:0]  held_count;
  logic [31:0] held_words [$];
  int          pulls_left;
  int          next_word;
  int          last_pull_cycle;
  bit          extra_done;
  int          max_latency;
  int          sets_done;

  typedef struct {
    int          due;
    bit          word;
    logic [31:0] data;
    bit          last;
  } arrival_t;

  arrival_t arrivals [$];

  int reset_left;
  bit release_next;
  int reset_age;
  int gap_left;

  function automatic bit busy();
    return own_index > 0 || await_done;
  endfunction

  task automatic clear_state();
    own_index = 0;
    set_users = '0;
    await_done = 0;
    holding = 0;
    held_words.delete();
    pulls_left = 0;
    next_word = 0;
    extra_done = 0;
    arrivals.delete();
  endtask

  task automatic expect_selection();
    rounds_t rounds;
    int      count;
    rounds = schedule(tile_cfg, set_users, NUM_USERS);
    held_words.delete();
    for (int user = 0; user < NUM_USERS; user++) begin
      if (rounds[user] != 0) held_words.push_back(result_word(int'(tile_id), user, set_users[user], rounds[user]));
    end
    held_count = 6'(held_words.size());
    if (case_check) begin
      count = int'(case_results[case_result_next]);
      if (count != held_words.size()) begin
        fail($sformatf("models disagree on the count: SV %0d, Python %0d", held_words.size(), count));
      end
      for (int index = 0; index < count && index < held_words.size(); index++) begin
        if (case_results[case_result_next + 1 + index] != held_words[index]) begin
          fail($sformatf("models disagree on word %0d: SV %h, Python %h", index, held_words[index],
                         case_results[case_result_next + 1 + index]));
        end
      end
      case_result_next += 1 + count;
    end
    await_done = 1;
    last_record_cycle = cycle;
  endtask

  // The tile's view of one presented word
  task automatic take_word(logic [1:0] kind, logic [63:0] data);
    case (kind)
      KIND_SEGMENT: begin
        for (int k = 0; k < 4; k++) tile_cfg.entries[4 * int'(data[35:32]) + k] = data[8 * k +: 8];
      end
      KIND_CONFIG: begin
        tile_cfg.threshold = data[7:0];
        tile_cfg.mask = data[15:8];
      end
      KIND_RECORD: begin
        if (data[60:58] == tile_id) begin
          if (own_index == 0) begin
            holding = 0;
            held_words.delete();
            pulls_left = 0;
          end
          set_users[own_index] = data[0] ? record_of(data[52:5]) : '0;
          own_index++;
          if (own_index == NUM_USERS) begin
            own_index = 0;
            expect_selection();
          end
        end
      end
      default: ;
    endcase
  endtask

  // OUTPUT CHECKS, ONCE A CYCLE
  task automatic check_outputs();
    arrival_t arrival;

    if (!rst_n || release_next) begin
      if (reset_age >= 5 && (sel_done || sel_valid || sel_last || sel_data != 0)) begin
        fail_repeated("outputs not idle in reset",
                      $sformatf("outputs not idle in reset: done %b valid %b last %b data %h", sel_done, sel_valid,
                                sel_last, sel_data));
      end
      return;
    end

    if (sel_done) begin
      if (!await_done) fail("sel_done with no set pending");
      else begin
        if (sel_count != held_count) fail($sformatf("sel_count %0d, expected %0d", sel_count, held_count));
        if (cycle - last_record_cycle > max_latency) max_latency = cycle - last_record_cycle;
        await_done = 0;
        holding = 1;
        done_cycle = cycle;
        pulls_left = int'(held_count);
        next_word = 0;
        extra_done = 0;
        sets_done++;
      end
    end else if (await_done && cycle - last_record_cycle > DONE_LIMIT) begin
      fail($sformatf("no sel_done %0d cycles after the last record", DONE_LIMIT));
      await_done = 0;
    end

    if (holding && !sel_done && sel_count != held_count) begin
      fail_repeated("sel_count not held", $sformatf("sel_count %0d not held at %0d", sel_count, held_count));
    end

    if (arrivals.size() > 0 && arrivals[0].due == cycle) begin
      arrival = arrivals.pop_front();
      if (arrival.word) begin
        if (!sel_valid) fail($sformatf("no sel_valid two cycles after a pull, expected %h", arrival.data));
        else if (sel_data !== arrival.data || sel_last !== arrival.last) begin
          fail($sformatf("sel_data %h last %b, expected %h last %b", sel_data, sel_last, arrival.data, arrival.last));
        end
      end else if (sel_valid || sel_last || sel_data != 0) begin
        fail($sformatf("pull with no word left gave valid %b last %b data %h", sel_valid, sel_last, sel_data));
      end
    end else if (sel_valid || sel_last || sel_data != 0) begin
      fail_repeated("result outputs active with no pull",
                    $sformatf("result outputs active with no pull: valid %b last %b data %h", sel_valid, sel_last,
                              sel_data));
    end
  endtask

  // INPUT DRIVE, ONCE A CYCLE
  task automatic drive_idle_bus();
    bc_valid = 1'b0;
    bc_kind = junk_while_idle ? 2'($urandom) : 2'd0;
    bc_data = junk_while_idle ? {$urandom, $urandom} : 64'd0;
  endtask

  task automatic drive_inputs();
    item_t item;
    bit    allowed;
    bit    pull;

    sel_pull = 1'b0;
    drive_idle_bus();
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
      reset_age++;
      if (reset_left == 0) release_next = 1;
      return;
    end
    if (release_next) begin
      rst_n = 1'b1;
      release_next = 0;
      return;
    end
    rst_n = 1'b1;
    reset_age = 0;

    // Broadcast word
    if (gap_left > 0) gap_left--;
    else if (stimulus.items.size() > 0) begin
      item = stimulus.items[0];
      case (item.kind)
        ITEM_GAP: begin
          void'(stimulus.items.pop_front());
          gap_left = item.length - 1;
        end
        ITEM_RESET: begin
          void'(stimulus.items.pop_front());
          clear_state();
          rst_n = 1'b0;
          reset_left = item.length - 1;
          if (reset_left == 0) release_next = 1;
          return;
        end
        ITEM_WAIT_IDLE: begin
          if (!busy()) void'(stimulus.items.pop_front());
        end
        default: begin
          // Configuration waits for a finished selection, a new set also for its last pull.
          allowed = 1;
          if (item.bc_kind inside {KIND_SEGMENT, KIND_CONFIG} && (busy() || cycle <= done_cycle)) allowed = 0;
          if (item.bc_kind == KIND_RECORD && item.data[60:58] == tile_id && own_index == 0
              && (busy() || cycle <= done_cycle || pulls_left > 0 || cycle < last_pull_cycle + record_after_pull)) begin
            allowed = 0;
          end
          if (allowed) begin
            void'(stimulus.items.pop_front());
            bc_valid = 1'b1;
            bc_kind = item.bc_kind;
            bc_data = item.data;
            take_word(item.bc_kind, item.data);
          end
        end
      endcase
    end

    // Pull
    pull = 0;
    if (holding && cycle >= done_cycle + pull_delay && stimulus.chance(pull_percent) != 0) begin
      if (pulls_left > 0) begin
        arrivals.push_back('{due: cycle + 2, word: 1, data: held_words[next_word],
                             last: next_word == int'(held_count) - 1});
        next_word++;
        pulls_left--;
        pull = 1;
      end else if (extra_pull && !extra_done) begin
        arrivals.push_back('{due: cycle + 2, word: 0, data: '0, last: 0});
        extra_done = 1;
        pull = 1;
      end
    end
    if (pull) last_pull_cycle = cycle;
    sel_pull = pull;
  endtask

  function automatic bit finished();
    return stimulus.items.size() == 0 && reset_left == 0 && !release_next && !busy() && pulls_left == 0
           && arrivals.size() == 0 && gap_left == 0;
  endfunction

  // MAIN
  initial begin
    errors = 0;
    printed = 0;
    max_latency = 0;
    sets_done = 0;
    gap_left = 0;
    last_pull_cycle = 0;
    done_cycle = 0;
    held_count = '0;
    tile_cfg = '0;
    clear_state();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 60000;
    void'($urandom(seed));
    stimulus = new();
    stimulus.record_gap = 0;

    rst_n = 1'b0;
    sel_pull = 1'b0;
    tile_id = 3'd0;
    reset_left = 10;
    release_next = 0;
    reset_age = 0;
    drive_idle_bus();
    build_test();
    $display("test %s, tile %0d, %0d items", test, tile_id, stimulus.items.size());

    while (!finished()) begin
      @(negedge clk);
      check_outputs();
      drive_inputs();
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: still running after %0d cycles, %0d items left", cycle_limit, stimulus.items.size()));
        break;
      end
    end
    repeat (20) begin
      @(negedge clk);
      check_outputs();
      drive_inputs();
    end

    if (case_check && case_result_next != 1 + int'(case_results[0])) begin
      fail("sets of the Python model were left unchecked");
    end
    $display("%0d sets checked in %0d cycles", sets_done, cycle);
    $display("FIGURE tile_latency %0d", max_latency);
    report_repeats();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
