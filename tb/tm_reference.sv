package tm_reference;

  localparam int EXACT_ROWS = 512;

  // commit window in core cycles
  localparam int COMMIT_EARLIEST = 4;
  // a command is taken from the FIFO no earlier than this core edge after its write
  localparam int TAKE_EARLIEST = 3;
  // two spare cycles absorb the sampling of a host-clock event on the core clock
  localparam int COMMIT_LATEST = 50;

  // a post commits at most this many cycles after the later of its FIFO write and the
  // end of the command before it
  localparam int COMMIT_BOUND = 48;
  // A FIFO write on a host edge lies after core edge W and no later than W + 1, so the
  // first core edge after it is W + 2 at the latest.
  localparam int WRITE_SAMPLING = 2;

  localparam int QUARTER = 1 << 22;
  localparam int RESERVED = 128;
  localparam int NEVER = 32'h7fff_ffff;

  // update engine, driven only where tests/commit_window binds its probe into tm_update
  bit engine_probed = 0;
  bit engine_take;
  logic [127:0] engine_data;
  bit engine_commit;

  // leaf levels of two hashes in the tables, driven only where tests/two_lists binds its probe into tm_node_store
  bit levels_probed = 0;
  logic [15:0] level_hash[2];
  int level_seen[2];

  localparam logic [3:0] KIND_POST_EXACT = 4'h1;
  localparam logic [3:0] KIND_POST_WILD = 4'h2;
  localparam logic [3:0] KIND_CONFIGURE = 4'h3;
  localparam logic [3:0] KIND_RESUME = 4'h4;
  localparam logic [3:0] KIND_ADVANCE = 4'h5;

  localparam logic [1:0] RESULT_MATCH = 2'd0;
  localparam logic [1:0] RESULT_MISS = 2'd1;
  localparam logic [1:0] RESULT_REJECTED = 2'd2;
  localparam logic [1:0] RESULT_STATUS = 2'd3;

  localparam logic [3:0] STATUS_APPLIED = 4'd0;
  localparam logic [3:0] STATUS_POSTED = 4'd1;
  localparam logic [3:0] STATUS_BAD_VALUE = 4'd2;
  localparam logic [3:0] STATUS_UNKNOWN = 4'd3;

  localparam logic [3:0] REASON_NO_ROW = 4'd1;
  localparam logic [3:0] REASON_NO_ENTRY = 4'd2;
  localparam logic [3:0] REASON_HELD = 4'd3;

  // hash

  function automatic logic [15:0] rotl16(logic [15:0] value, int unsigned amount);
    logic [31:0] doubled;
    doubled = {value, value} << (amount % 16);
    return doubled[31:16];
  endfunction

  function automatic logic [15:0] key_hash(logic [67:0] key, logic [15:0] seed);
    logic [15:0] word [5];
    logic [15:0] mixed;
    logic [15:0] hash;
    word[0] = key[15:0];
    word[1] = key[31:16];
    word[2] = key[47:32];
    word[3] = key[63:48];
    word[4] = {12'b0, key[67:64]};
    hash = '0;
    for (int i = 0; i < 5; i++) begin
      mixed = (word[i] ^ seed) + rotl16(seed, i);
      hash ^= rotl16(mixed, i);
    end
    return hash;
  endfunction

  // communicator for a wanted hash
  function automatic logic [15:0] communicator_for(logic [19:0] source, logic [31:0] tag,
                                                   logic [15:0] hash, logic [15:0] seed);
    logic [15:0] others;
    logic [15:0] first;
    others = key_hash({tag, source, 16'h0}, seed) ^ 16'(seed + seed);
    first = hash ^ others;
    return (first - seed) ^ seed;
  endfunction

  function automatic logic [67:0] key_with_hash(logic [19:0] source, logic [31:0] tag,
                                                logic [15:0] hash, logic [15:0] seed);
    return {tag, source, communicator_for(source, tag, hash, seed)};
  endfunction

  // result words

  function automatic logic [63:0] match_word(bit is_wildcard, logic [23:0] handle, logic [31:0] message);
    logic [63:0] word;
    word = '0;
    word[1:0] = RESULT_MATCH;
    word[2] = is_wildcard;
    word[26:3] = handle;
    word[58:27] = message;
    return word;
  endfunction

  function automatic logic [63:0] miss_word(logic [31:0] message);
    logic [63:0] word;
    word = '0;
    word[1:0] = RESULT_MISS;
    word[58:27] = message;
    return word;
  endfunction

  function automatic logic [63:0] rejected_word(bit is_wildcard, logic [23:0] handle, logic [3:0] reason);
    logic [63:0] word;
    word = '0;
    word[1:0] = RESULT_REJECTED;
    word[2] = is_wildcard;
    word[26:3] = handle;
    word[30:27] = reason;
    return word;
  endfunction

  function automatic logic [63:0] status_word(logic [3:0] kind, logic [3:0] status);
    logic [63:0] word;
    word = '0;
    word[1:0] = RESULT_STATUS;
    word[6:3] = kind;
    word[10:7] = status;
    return word;
  endfunction

  function automatic string wildcard_note(bit is_wildcard);
    if (is_wildcard)
      return " (wildcard)";
    return "";
  endfunction

  function automatic string describe_result(logic [63:0] word);
    string text;
    case (word[1:0])
      RESULT_MATCH: text = $sformatf("match handle %h%s message %h", word[26:3], wildcard_note(word[2]),
                                     word[58:27]);
      RESULT_MISS: text = $sformatf("miss message %h", word[58:27]);
      RESULT_REJECTED: text = $sformatf("rejected post handle %h%s reason %0d", word[26:3],
                                        wildcard_note(word[2]), word[30:27]);
      default: text = $sformatf("status %0d for kind %0d", word[10:7], word[6:3]);
    endcase
    return $sformatf("%s [%h]", text, word);
  endfunction

  // sequence planning

  function automatic int unsigned advance_sequence(int unsigned value, int unsigned count);
    int unsigned quarter;
    int unsigned position;
    quarter = (value >> 22) & 3;
    position = (value % QUARTER) - RESERVED + count;
    while (position >= QUARTER - RESERVED) begin
      position -= QUARTER - RESERVED;
      quarter = (quarter + 1) % 4;
    end
    return (quarter << 22) | (position + RESERVED);
  endfunction

  // edges between which lookups are not counted as uncontended
  class tm_window;
    int from;
    int to = NEVER;
    function new(int from);
      this.from = from;
    endfunction
  endclass

  class tm_command;
    int index;
    logic [127:0] data;
    logic [3:0] kind;
    int entry_cycle;
    tm_command previous;
    int end_cycle = NEVER;
    int result_cycle = -1;
    bit expects_result;
    logic [63:0] result;
    bit accepted;
    bit dropped;
    int uncertain;
    bit fragile;
    bit open_fate;
    bit disables_lookups;
    bit is_wildcard;
    bit any_source;
    bit any_tag;
    logic [67:0] key;
    logic [23:0] handle;
    logic [7:0] bin;
    int wanted_by;
    bit must_accept;
    int freed_edge;
    tm_window closes[$];
    tm_command engine_before;
    int commit_cycle = NEVER;
    bit overdue;
  endclass

  class tm_header;
    int index;
    logic [67:0] key;
    logic [31:0] message;
    int accept_cycle;
    int result_edge = NEVER;
    logic [7:0] bin;
    tm_command wanted;
    tm_command wildcard_candidates[$];
    tm_header older[$];
    bit contended;
    string contention = "";
    string contention_kind = "";
  endclass

  class tm_model;
    tm_command receives[$];
    tm_command awaiting[$];
    tm_command unsure[$];
    tm_header in_flight[$];
    tm_command last_command;
    int command_count;
    int header_count;
    int commit_floor;
    int host_resets;
    int host_reset_cycle[int];
    int fragile_open;

    bit rejecting;
    bit full_races_allowed;
    bit lookup_enable;
    bit lookups_confirmed_off;
    logic [15:0] seed;
    int depth;
    int unsigned sequence_next;
    int wild_entries;

    tm_command recent_posts[$];
    tm_window windows[$];
    tm_window pass_window;
    int stall_edges[$];
    int command_result_edges[$];

    tm_command choice[$];
    bit miss_allowed;
    tm_header last_header;

    // header that took each handle, kept across resets
    int taken_by[logic [23:0]];

    // commits seen by the probe
    bit commits_observed;
    tm_command written[$];
    tm_command running;
    int commits;
    int commit_slack_least;
    int commit_delay_least;
    int commit_delay_most;

    int matched;
    int missed;
    int raced_taken;
    int raced_missed;
    int rejections;
    int statuses;
    int exact_posts;
    int wild_posts;

    function new();
      wild_entries = 0;
      command_count = 0;
      header_count = 0;
      host_resets = 0;
      matched = 0;
      missed = 0;
      raced_taken = 0;
      raced_missed = 0;
      rejections = 0;
      statuses = 0;
      exact_posts = 0;
      wild_posts = 0;
      commits = 0;
      commit_slack_least = NEVER;
      commit_delay_least = NEVER;
      commit_delay_most = 0;
      clear();
    endfunction

    function void clear();
      receives.delete();
      awaiting.delete();
      unsure.delete();
      in_flight.delete();
      last_command = null;
      commit_floor = command_count;
      fragile_open = 0;
      rejecting = 0;
      full_races_allowed = 0;
      lookup_enable = 1;
      lookups_confirmed_off = 0;
      seed = '0;
      depth = 4;
      sequence_next = RESERVED;
      recent_posts.delete();
      windows.delete();
      pass_window = null;
      stall_edges.delete();
      command_result_edges.delete();
      written.delete();
      running = null;
    endfunction

    function void core_reset();
      clear();
    endfunction

    // matching

    function bit matches_key(tm_command receive, logic [67:0] key);
      if (!receive.is_wildcard)
        return receive.key == key;
      if (receive.key[15:0] != key[15:0])
        return 0;
      if (!receive.any_source && receive.key[35:16] != key[35:16])
        return 0;
      if (!receive.any_tag && receive.key[67:36] != key[67:36])
        return 0;
      return 1;
    endfunction

    // latest commit of a post
    function int visible_cycle(tm_command post);
      tm_command pending[$];
      tm_command walk;
      int bound;
      walk = post;
      while (walk != null && walk.accepted && walk.end_cycle == NEVER) begin
        pending.push_back(walk);
        walk = walk.previous;
      end
      if (walk == null)
        bound = -1;
      else if (walk.accepted)
        bound = walk.end_cycle;
      else if (walk.result_cycle >= 0)
        bound = walk.result_cycle;
      else
        bound = NEVER;
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (bound == NEVER)
          return NEVER;
        if (pending[i].entry_cycle > bound)
          bound = pending[i].entry_cycle;
        bound += COMMIT_LATEST;
        pending[i].end_cycle = bound;
      end
      return bound;
    endfunction

    // commands run in order, so a result shows that every post ahead of its command has committed
    function void settle_earlier(tm_command command, int cycle);
      for (tm_command walk = command.previous; walk != null; walk = walk.previous) begin
        if (walk.accepted) begin
          if (walk.end_cycle <= cycle)
            break;
          walk.end_cycle = cycle;
        end else if (walk.result_cycle >= 0 && !walk.dropped) begin
          break;
        end
      end
    endfunction

    function int all_visible_cycle();
      int latest;
      latest = 0;
      foreach (receives[i])
        if (receives[i].uncertain == 0 && receives[i].index > commit_floor && visible_cycle(receives[i]) > latest)
          latest = visible_cycle(receives[i]);
      return latest;
    endfunction

    function bit surely_visible(tm_command post, int cycle);
      if (post.uncertain != 0)
        return 0;
      return post.index <= commit_floor || cycle >= visible_cycle(post);
    endfunction

    // acceptable outcomes
    function void candidates(logic [67:0] key, int cycle);
      choice.delete();
      miss_allowed = 1;
      foreach (receives[i]) begin
        tm_command receive;
        receive = receives[i];
        if (!matches_key(receive, key))
          continue;
        if (cycle - receive.entry_cycle <= COMMIT_EARLIEST)
          break;
        choice.push_back(receive);
        if (receive.uncertain != 0)
          continue;
        miss_allowed = !surely_visible(receive, cycle);
        return;
      end
    endfunction

    // live counts
    function int live_count(bit is_wildcard, bit sure_only);
      int count;
      count = 0;
      foreach (receives[i])
        if (receives[i].is_wildcard == is_wildcard && !(sure_only && receives[i].uncertain != 0))
          count++;
      return count;
    endfunction

    function void remove_receive(tm_command receive);
      foreach (receives[i])
        if (receives[i] == receive) begin
          receives.delete(i);
          return;
        end
    endfunction

    function void remove_awaiting(tm_command command);
      foreach (awaiting[i])
        if (awaiting[i] == command) begin
          awaiting.delete(i);
          return;
        end
    endfunction

    // commands

    function void expect_result(tm_command command, logic [63:0] word);
      command.expects_result = 1;
      command.result = word;
      awaiting.push_back(command);
    endfunction

    function string command_entered(logic [127:0] data, int cycle);
      tm_command command;
      string problem;
      command = new();
      command.index = ++command_count;
      command.data = data;
      command.kind = data[127:124];
      command.entry_cycle = cycle;
      command.previous = last_command;
      last_command = command;
      if (commits_observed)
        written.push_back(command);
      problem = "";
      case (command.kind)
        KIND_POST_EXACT, KIND_POST_WILD: problem = enter_post(command);
        KIND_CONFIGURE: begin
          problem = enter_configure(command);
          open_window(command, cycle);
        end
        KIND_RESUME: begin
          rejecting = 0;
          expect_result(command, status_word(command.kind, STATUS_APPLIED));
        end
        KIND_ADVANCE: begin
          int unsigned counter_was;
          open_window(command, cycle);
          if (pass_window != null) begin
            command.closes.push_back(pass_window);
            pass_window = null;
          end
          counter_was = sequence_next;
          sequence_next = advance_sequence(sequence_next, data[19:0]);
          note_pass(counter_was, cycle);
          expect_result(command, status_word(command.kind, STATUS_APPLIED));
        end
        default: expect_result(command, status_word(command.kind, STATUS_UNKNOWN));
      endcase
      return problem;
    endfunction

    function string enter_post(tm_command post);
      int limit;
      int most;
      int least;
      int unsigned counter_was;
      post.is_wildcard = post.kind == KIND_POST_WILD;
      post.key = post.data[67:0];
      post.handle = post.data[91:68];
      post.any_source = post.is_wildcard && post.data[92];
      post.any_tag = post.is_wildcard && post.data[93];
      post.bin = key_hash(post.key, seed) >> 8;
      if (rejecting) begin
        expect_result(post, rejected_word(post.is_wildcard, post.handle, REASON_HELD));
        rejections++;
        return "";
      end
      limit = post.is_wildcard ? wild_entries : EXACT_ROWS;
      most = live_count(post.is_wildcard, 0);
      least = live_count(post.is_wildcard, 1) - in_flight.size();
      if (most < limit) begin
        post.accepted = 1;
        counter_was = sequence_next;
        sequence_next = advance_sequence(sequence_next, 1);
        note_pass(counter_was, post.entry_cycle);
        receives.push_back(post);
        recent_posts.push_back(post);
        if (post.is_wildcard)
          wild_posts++;
        else
          exact_posts++;
        return "";
      end
      // A header in flight or just behind may free an entry before the post is decoded, so
      // either outcome is right. The rejection result or the next command result settles it.
      if (full_races_allowed) begin
        expect_result(post, rejected_word(post.is_wildcard, post.handle,
                                          post.is_wildcard ? REASON_NO_ENTRY : REASON_NO_ROW));
        post.open_fate = 1;
        recent_posts.push_back(post);
        return "";
      end
      if (least >= limit) begin
        expect_result(post, rejected_word(post.is_wildcard, post.handle,
                                          post.is_wildcard ? REASON_NO_ENTRY : REASON_NO_ROW));
        post.fragile = 1;
        fragile_open++;
        rejecting = 1;
        rejections++;
        return "";
      end
      return $sformatf("bench: post %0d meets a full table while %0d headers are in flight",
                       post.index, in_flight.size());
    endfunction

    function string enter_configure(tm_command command);
      bit tree_update;
      int new_depth;
      int most;
      int least;
      tree_update = command.data[19];
      new_depth = command.data[18:16];
      most = live_count(0, 0) + live_count(1, 0);
      least = live_count(0, 1) + live_count(1, 1) - in_flight.size();
      if (!tree_update) begin
        lookup_enable = command.data[20];
        command.disables_lookups = !lookup_enable;
        if (lookup_enable)
          lookups_confirmed_off = 0;
        expect_result(command, status_word(command.kind, STATUS_APPLIED));
      end else if (most == 0 && (new_depth < 1 || new_depth > 4)) begin
        expect_result(command, status_word(command.kind, STATUS_BAD_VALUE));
      end else if (most == 0) begin
        seed = command.data[15:0];
        depth = new_depth;
        lookup_enable = command.data[20];
        command.disables_lookups = !lookup_enable;
        if (lookup_enable)
          lookups_confirmed_off = 0;
        expect_result(command, status_word(command.kind, STATUS_APPLIED));
      end else if (least > 0) begin
        expect_result(command, status_word(command.kind, STATUS_POSTED));
        command.fragile = 1;
        fragile_open++;
      end else begin
        return $sformatf("bench: configure %0d races the last receive with %0d headers in flight",
                         command.index, in_flight.size());
      end
      return "";
    endfunction

    // headers

    function string header_accepted(logic [127:0] data, int cycle);
      tm_header header;
      header = new();
      header.index = ++header_count;
      header.key = data[67:0];
      header.message = data[99:68];
      header.accept_cycle = cycle;
      header.bin = key_hash(header.key, seed) >> 8;
      foreach (receives[i])
        if (receives[i].is_wildcard && matches_key(receives[i], header.key))
          header.wildcard_candidates.push_back(receives[i]);
      candidates(header.key, cycle);
      if (choice.size() > 0) begin
        header.wanted = choice[0];
        choice[0].wanted_by++;
      end
      header.older = in_flight;
      in_flight.push_back(header);
      if (fragile_open > 0)
        return "bench: header accepted while a table-state outcome is open";
      return "";
    endfunction

    // contention
    function bit share_wildcard(tm_header first, tm_header second);
      foreach (first.wildcard_candidates[i])
        foreach (second.wildcard_candidates[j])
          if (first.wildcard_candidates[i] == second.wildcard_candidates[j])
            return 1;
      return 0;
    endfunction

    function void note_contention(tm_header header, string kind, int index = 0);
      if (!header.contended) begin
        header.contention_kind = kind;
        header.contention = index > 0 ? $sformatf("%s (%0d)", kind, index) : kind;
      end
      header.contended = 1;
    endfunction

    function bit any_edge_within(int edges[$], int from, int to);
      foreach (edges[i])
        if (edges[i] >= from && edges[i] <= to)
          return 1;
      return 0;
    endfunction

    // the rules of the interface description, section Latency
    function void classify(tm_header header, int last_edge);
      int from;
      from = header.accept_cycle;
      header.result_edge = last_edge;
      foreach (header.older[i]) begin
        tm_header older;
        older = header.older[i];
        if (older.result_edge <= from)
          continue;
        if (older.bin == header.bin)
          note_contention(header, "older header on the same bin", older.index);
        if (share_wildcard(older, header))
          note_contention(header, "older header on the same wildcard entry", older.index);
      end
      if (header.older.size() > 0) begin
        tm_header previous;
        previous = header.older[header.older.size() - 1];
        if (previous.contended && previous.result_edge + 2 >= last_edge)
          note_contention(header, "result right behind a contended header", previous.index);
      end
      foreach (recent_posts[i]) begin
        tm_command post;
        post = recent_posts[i];
        if (!post.accepted && !post.open_fate)
          continue;
        if (post.entry_cycle + COMMIT_EARLIEST > last_edge || post.entry_cycle + COMMIT_LATEST < from)
          continue;
        if (!post.is_wildcard && post.bin == header.bin)
          note_contention(header, "post exact on the same bin in flight", post.index);
      end
      if (any_edge_within(stall_edges, from, last_edge))
        note_contention(header, "match_ready low");
      if (any_edge_within(command_result_edges, from, last_edge))
        note_contention(header, "command result on match-out");
      foreach (windows[i])
        if (windows[i].from <= last_edge && windows[i].to >= from)
          note_contention(header, "configure, advance or renumbering pass in flight");
    endfunction

    // drop what no header in flight or to come can overlap
    function void prune(int cycle);
      int oldest;
      oldest = in_flight.size() > 0 ? in_flight[0].accept_cycle : cycle;
      while (recent_posts.size() > 0 && recent_posts[0].entry_cycle + COMMIT_LATEST < oldest)
        void'(recent_posts.pop_front());
      while (stall_edges.size() > 0 && stall_edges[0] < oldest)
        void'(stall_edges.pop_front());
      while (command_result_edges.size() > 0 && command_result_edges[0] < oldest)
        void'(command_result_edges.pop_front());
      for (int i = windows.size() - 1; i >= 0; i--)
        if (windows[i].to < oldest)
          windows.delete(i);
    endfunction

    function void open_window(tm_command command, int cycle);
      tm_window window;
      window = new(cycle);
      windows.push_back(window);
      command.closes.push_back(window);
    endfunction

    // a renumbering pass is due once the counter passes the middle of a quarter
    function void note_pass(int unsigned counter_was, int cycle);
      int unsigned distance;
      bit passed;
      distance = (sequence_next - counter_was) % (1 << 24);
      passed = 0;
      for (int quarter = 0; quarter < 4; quarter++)
        if ((quarter * QUARTER + QUARTER / 2 - counter_was) % (1 << 24) inside {[1 : distance]})
          passed = 1;
      if (!passed || pass_window != null)
        return;
      pass_window = new(cycle);
      windows.push_back(pass_window);
    endfunction

    function string describe_choice(tm_header header);
      string text;
      text = "";
      foreach (choice[i])
        text = {text, $sformatf("handle %h%s (command %0d entered at cycle %0d, surely visible from %0d) or ",
                                choice[i].handle, wildcard_note(choice[i].is_wildcard), choice[i].index,
                                choice[i].entry_cycle, visible_cycle(choice[i]))};
      if (miss_allowed)
        text = {text, "miss"};
      else
        text = text.substr(0, text.len() - 5);
      return text;
    endfunction

    function string header_result(logic [63:0] word, int cycle, int result_edge);
      tm_header header;
      tm_command taken;
      string problem;
      if (in_flight.size() == 0)
        return $sformatf("header result (%s) with no header in flight", describe_result(word));
      header = in_flight.pop_front();
      if (header.wanted != null)
        header.wanted.wanted_by--;
      last_header = header;
      classify(header, result_edge);
      candidates(header.key, header.accept_cycle);
      taken = null;
      foreach (choice[i])
        if (word === match_word(choice[i].is_wildcard, choice[i].handle, header.message)) begin
          taken = choice[i];
          break;
        end
      if (taken == null && !(miss_allowed && word === miss_word(header.message)))
        return $sformatf("header %0d (message %h, key %h, accepted at cycle %0d): expected %s, seen %s%s",
                         header.index, header.message, header.key, header.accept_cycle,
                         describe_choice(header), describe_result(word), misplaced(word, header.key));
      problem = observed_result(header, taken, word);
      if (problem != "")
        return problem;
      problem = settle_header(header, taken);
      if (taken != null)
        note_freed(taken.is_wildcard, result_edge - (taken.is_wildcard ? 2 : 1));
      prune(cycle);
      return problem;
    endfunction

    // Where the probe shows the commits, a header sees exactly the posts committed at or
    // before its acceptance edge. A post that a host reset left open and that has not
    // committed may have been flushed, so it is passed over.
    function tm_command observed_take(logic [67:0] key, int cycle);
      foreach (receives[i]) begin
        if (!matches_key(receives[i], key))
          continue;
        if (receives[i].commit_cycle <= cycle)
          return receives[i];
        if (receives[i].uncertain == 0)
          return null;
      end
      return null;
    endfunction

    function string observed_result(tm_header header, tm_command taken, logic [63:0] word);
      tm_command expected;
      string text;
      if (!commits_observed)
        return "";
      expected = observed_take(header.key, header.accept_cycle);
      if (taken == expected)
        return "";
      text = "a miss";
      if (expected != null)
        text = $sformatf("handle %h%s (command %0d committed at edge %0d)", expected.handle,
                         wildcard_note(expected.is_wildcard), expected.index, expected.commit_cycle);
      return $sformatf("header %0d (message %h, key %h, accepted at cycle %0d): the posts committed by then give %s, seen %s",
                       header.index, header.message, header.key, header.accept_cycle, text, describe_result(word));
    endfunction

    // A wildcard match is decided two edges before its result is in match-out, an exact one
    // edge before, or earlier when match-out is occupied. A post that met a full table is
    // taken from the FIFO no earlier than TAKE_EARLIEST edges after its write, so a receive
    // or entry taken by a decision up to that edge is free for it.
    function void note_freed(bit is_wildcard, int decision_edge);
      foreach (awaiting[i])
        if (awaiting[i].open_fate && awaiting[i].is_wildcard == is_wildcard) begin
          if (decision_edge <= awaiting[i].entry_cycle + TAKE_EARLIEST && !awaiting[i].must_accept) begin
            awaiting[i].must_accept = 1;
            awaiting[i].freed_edge = decision_edge;
          end
          return;
        end
    endfunction

    // a wrong match named as a second take or as a take out of posting order
    function string misplaced(logic [63:0] word, logic [67:0] key);
      if (word[1:0] != RESULT_MATCH)
        return "";
      if (taken_by.exists(word[26:3]))
        return $sformatf(", a second take of handle %h (first taken by header %0d)", word[26:3],
                         taken_by[word[26:3]]);
      foreach (receives[i])
        if (receives[i].handle == word[26:3] && receives[i].is_wildcard == word[2])
          return matches_key(receives[i], key) ? $sformatf(", a take of command %0d out of posting order", receives[i].index)
                                               : $sformatf(", a take of command %0d of another key", receives[i].index);
      return ", a handle that is not posted";
    endfunction

    function string settle_header(tm_header header, tm_command taken);
      if (miss_allowed && choice.size() > 0) begin
        if (taken != null)
          raced_taken++;
        else
          raced_missed++;
      end
      foreach (choice[i]) begin
        if (choice[i] == taken)
          break;
        if (choice[i].uncertain == 0)
          continue;
        if (taken != null && taken.uncertain == choice[i].uncertain)
          return $sformatf("header %0d took command %0d after host reset but skipped the older command %0d",
                           header.index, taken.index, choice[i].index);
        if (taken != null || header.accept_cycle >= visible_cycle(choice[i]))
          drop_from(choice[i]);
      end
      if (taken == null) begin
        missed++;
        return "";
      end
      if (taken.uncertain != 0)
        confirm_upto(taken);
      taken_by[taken.handle] = header.index;
      if (taken.index > commit_floor)
        commit_floor = taken.index;
      // the receive, and every post ahead of it, was committed before this acceptance edge
      if (taken.end_cycle > header.accept_cycle)
        taken.end_cycle = header.accept_cycle;
      settle_earlier(taken, header.accept_cycle);
      remove_receive(taken);
      matched++;
      return "";
    endfunction

    function void accept_open_post(tm_command post);
      int unsigned counter_was;
      post.open_fate = 0;
      post.accepted = 1;
      post.expects_result = 0;
      counter_was = sequence_next;
      sequence_next = advance_sequence(sequence_next, 1);
      note_pass(counter_was, post.entry_cycle);
      receives.push_back(post);
      if (post.is_wildcard)
        wild_posts++;
      else
        exact_posts++;
    endfunction

    function string command_result(logic [63:0] word, int cycle, int result_edge);
      tm_command command;
      command_result_edges.push_back(result_edge);
      while (awaiting.size() > 0) begin
        command = awaiting[0];
        if (command.open_fate && word !== command.result) begin
          void'(awaiting.pop_front());
          accept_open_post(command);
          continue;
        end
        if (command.open_fate) begin
          if (command.must_accept)
            return $sformatf("post %0d (handle %h) entered at cycle %0d rejected, although a decision at edge %0d, before it could be taken, freed a %s",
                             command.index, command.handle, command.entry_cycle, command.freed_edge,
                             command.is_wildcard ? "wildcard entry" : "receive");
          command.open_fate = 0;
          rejecting = 1;
          rejections++;
        end
        if (word === command.result) begin
          void'(awaiting.pop_front());
          foreach (command.closes[i])
            command.closes[i].to = result_edge;
          command.result_cycle = cycle;
          if (command.uncertain != 0)
            confirm_upto(command);
          settle_earlier(command, cycle);
          if (command.fragile)
            fragile_open--;
          if (command.disables_lookups && !lookup_enable)
            lookups_confirmed_off = 1;
          statuses++;
          return "";
        end
        if (command.uncertain == 0)
          return $sformatf("command result %s, expected %s for command %0d (kind %0d, entered at cycle %0d)",
                           describe_result(word), describe_result(command.result), command.index,
                           command.kind, command.entry_cycle);
        drop_from(command);
      end
      return $sformatf("command result %s with no command awaiting a result", describe_result(word));
    endfunction

    function string result_seen(logic [63:0] word, int cycle, int result_edge);
      if (word[1:0] == RESULT_MATCH || word[1:0] == RESULT_MISS)
        return header_result(word, cycle, result_edge);
      return command_result(word, cycle, result_edge);
    endfunction

    // host reset: the commands whose fate is open form a list, of which the core completes a prefix

    function void host_reset(int cycle);
      tm_command open[$];
      host_resets++;
      host_reset_cycle[host_resets] = cycle;
      foreach (receives[i])
        if (receives[i].uncertain == 0 && !surely_visible(receives[i], cycle))
          open.push_back(receives[i]);
      foreach (awaiting[i])
        if (awaiting[i].uncertain == 0)
          open.push_back(awaiting[i]);
      open.sort() with (item.index);
      foreach (open[i]) begin
        open[i].uncertain = host_resets;
        unsure.push_back(open[i]);
      end
    endfunction

    // a command taken at an edge after the assertion, ahead of the host side's reset, joins the open list
    function void host_reset_late(tm_command command);
      command.uncertain = host_resets;
      unsure.push_back(command);
    endfunction

    function void confirm_upto(tm_command command);
      foreach (unsure[i])
        if (unsure[i].uncertain == command.uncertain && unsure[i].index <= command.index)
          unsure[i].uncertain = 0;
      for (int i = unsure.size() - 1; i >= 0; i--)
        if (unsure[i].uncertain == 0)
          unsure.delete(i);
    endfunction

    function void drop_from(tm_command command);
      int reset_number;
      reset_number = command.uncertain;
      foreach (unsure[i])
        if (unsure[i].uncertain == reset_number && unsure[i].index >= command.index) begin
          unsure[i].uncertain = 0;
          unsure[i].dropped = 1;
          if (unsure[i].result_cycle < 0)
            unsure[i].result_cycle = host_reset_cycle[reset_number];
          if (unsure[i].accepted && unsure[i].end_cycle == NEVER)
            unsure[i].end_cycle = host_reset_cycle[reset_number];
          if (unsure[i].accepted)
            remove_receive(unsure[i]);
          if (unsure[i].expects_result)
            remove_awaiting(unsure[i]);
          if (unsure[i].fragile)
            fragile_open--;
        end
      for (int i = unsure.size() - 1; i >= 0; i--)
        if (unsure[i].uncertain == 0)
          unsure.delete(i);
    endfunction

    // update engine

    function bit is_post(tm_command command);
      return command.kind == KIND_POST_EXACT || command.kind == KIND_POST_WILD;
    endfunction

    // first edge after a command's end, NEVER while it runs
    function int end_edge(tm_command command);
      if (command.commit_cycle != NEVER)
        return command.commit_cycle;
      if (command.result_cycle >= 0)
        return command.result_cycle + 1;
      return NEVER;
    endfunction

    // latest commit edge of a post behind the command that the engine ran before it
    function int latest_commit(tm_command post, tm_command earlier);
      int from;
      from = post.entry_cycle + WRITE_SAMPLING;
      if (earlier != null) begin
        if (end_edge(earlier) == NEVER)
          return NEVER;
        if (end_edge(earlier) > from)
          from = end_edge(earlier);
      end
      return from + COMMIT_BOUND;
    endfunction

    function string describe_bound(tm_command post, tm_command earlier);
      string text;
      text = $sformatf("post %0d (handle %h%s) written into the FIFO at cycle %0d", post.index, post.handle,
                       wildcard_note(post.is_wildcard), post.entry_cycle);
      if (earlier != null)
        text = {text, $sformatf(" behind command %0d (kind %0d) that ended at edge %0d", earlier.index, earlier.kind,
                                end_edge(earlier))};
      return text;
    endfunction

    // A host reset flushes the commands that the engine has not taken, so a command
    // passed over must be one whose fate the reset left open.
    function string engine_took(logic [127:0] data, int cycle);
      tm_command command;
      while (written.size() > 0 && written[0].data !== data) begin
        command = written.pop_front();
        if (command.uncertain == 0 && !command.dropped)
          return $sformatf("the update engine took a command at cycle %0d, but the older command %0d (kind %0d, written at cycle %0d) was not flushed by a host reset",
                           cycle, command.index, command.kind, command.entry_cycle);
      end
      if (written.size() == 0)
        return $sformatf("the update engine took a command at cycle %0d that is not in the FIFO: %h", cycle, data);
      command = written.pop_front();
      command.engine_before = running;
      running = command;
      return "";
    endfunction

    function string engine_committed(int cycle);
      tm_command post;
      int latest;
      post = running;
      if (post == null)
        return $sformatf("the update engine committed a post at edge %0d without a command", cycle);
      if (!is_post(post) || post.commit_cycle != NEVER)
        return $sformatf("the update engine committed a post at edge %0d, but its command %0d (kind %0d) is not a post waiting to commit",
                         cycle, post.index, post.kind);
      post.commit_cycle = cycle;
      commits++;
      if (cycle - post.entry_cycle < commit_delay_least)
        commit_delay_least = cycle - post.entry_cycle;
      if (cycle - post.entry_cycle > commit_delay_most)
        commit_delay_most = cycle - post.entry_cycle;
      if (cycle - post.entry_cycle <= COMMIT_EARLIEST)
        return $sformatf("%s committed at edge %0d, no more than %0d cycles after the write",
                         describe_bound(post, post.engine_before), cycle, COMMIT_EARLIEST);
      latest = latest_commit(post, post.engine_before);
      if (latest != NEVER && latest - cycle < commit_slack_least)
        commit_slack_least = latest - cycle;
      if (cycle > latest)
        return $sformatf("%s committed at edge %0d, after the latest edge %0d", describe_bound(post, post.engine_before),
                         cycle, latest);
      return "";
    endfunction

    // the post that is next to commit, if the model expects it accepted, past its latest edge
    function string engine_overdue(int cycle);
      tm_command post;
      tm_command earlier;
      if (running != null && end_edge(running) == NEVER && is_post(running)) begin
        post = running;
        earlier = running.engine_before;
      end else if (written.size() > 0 && is_post(written[0])) begin
        post = written[0];
        earlier = running;
      end else begin
        return "";
      end
      if (!post.accepted || post.uncertain != 0 || post.dropped || post.overdue || cycle <= latest_commit(post, earlier))
        return "";
      post.overdue = 1;
      return $sformatf("%s not committed by edge %0d, the latest is %0d", describe_bound(post, earlier), cycle,
                       latest_commit(post, earlier));
    endfunction

    // results still owed
    function int results_owed();
      int count;
      count = in_flight.size();
      foreach (awaiting[i])
        if (awaiting[i].uncertain == 0)
          count++;
      return count;
    endfunction

  endclass

endpackage
