module tm_busy_leaf
  import tm_pkg::*;
(
  input  logic                                 clock,
  input  logic                                 reset_n,

  input  logic [CONTEXTS-1:0]                  busy,
  input  logic [CONTEXTS-1:0]                  header_load,
  input  logic [67:0]                          header_key,
  input  logic [23:0]                          view_sequence,
  input  logic [CONTEXTS-1:0][67:0]            context_key,
  input  logic [CONTEXTS-1:0][23:0]            context_view,
  input  logic [CONTEXTS-1:0][15:0]            context_hash,
  input  logic [CONTEXTS-1:0]                  oldest,
  input  logic [CONTEXTS-1:0]                  second,
  input  logic                                 take_leaf,

  output logic [CONTEXTS-1:0]                  leaf_hit,
  output logic [CONTEXTS-1:0]                  leaf_moved,
  output logic [CONTEXTS-1:0]                  leaf_miss,
  output logic [CONTEXTS-1:0]                  leaf_key,
  output logic [CONTEXTS-1:0][23:0]            leaf_sequence,
  output logic                                 leaf_block,
  output logic [23:0]                          leaf_handle,
  output logic [LEAF_ROWS-1:0]                 head_valid,
  output logic [LEAF_ROWS-1:0][8:0]            head_row,
  output logic                                 head_return,
  output logic [8:0]                           head_return_row,

  output logic                                 pop_valid,
  output logic                                 pop_tail,
  output logic                                 pop_defer,
  output logic [8:0]                           pop_row,
  output logic [8:0]                           pop_next,
  output logic [8:0]                           pop_previous_row,
  output logic [125:0]                         pop_previous_data,

  input  logic                                 leaf_load,
  input  logic [8:0]                           leaf_load_tail,
  input  logic                                 leaf_load_first,
  input  logic                                 leaf_append,
  input  logic                                 leaf_append_first,
  input  logic                                 leaf_split,
  input  logic                                 leaf_refill,
  input  logic                                 post_group,
  input  logic [8:0]                           leaf_append_tail,
  input  logic [8:0]                           leaf_append_row,
  input  logic [125:0]                         leaf_append_data,
  output logic                                 leaf_ready,
  output logic                                 leaf_first_level,
  output logic                                 leaf_fetching,
  output logic [8:0]                           leaf_tail_row,
  output logic [125:0]                         leaf_tail_data,
  output logic                                 leaf_dirty,
  input  logic                                 defer_enable,
  input  logic                                 leaf_tail_held,
  output logic                                 clean_request,
  input  logic                                 leaf_clean,

  input  logic [MEMORIES-1:0]                  write_enable,
  input  logic [MEMORIES-1:0][7:0]             write_address,
  input  logic [1:0][127:0]                    receive_write_data,
  input  logic                                 free_valid,
  input  logic [8:0]                           free_row,

  output logic                                 leaf_request,
  output logic [1:0]                           leaf_memory,
  output logic [7:0]                           leaf_address,
  input  logic [1:0]                           leaf_grant,
  input  logic [1:0][127:0]                    receive_read_data
);

  localparam int R = LEAF_ROWS;
  localparam int P = $clog2(R);

  typedef enum logic [1:0] {
    LEAF_IDLE,
    LEAF_LOAD,
    LEAF_READY
  } leaf_state_t;

  leaf_state_t                 state;
  logic [8:0]                  tail_row;
  logic [125:0]                tail_data;
  logic [R-1:0][125:0]         head_data;
  logic [R-1:0]                head_fresh;
  logic [CONTEXTS-1:0][R-1:0]  match;
  logic [23:0]                 accept_view;
  logic                        read_active;
  logic                        read_tail;
  logic [1:0]                  read_granted;
  logic [8:0]                  read_row;
  logic                        pop_last;
  logic                        pop_wrote_last;
  logic                        clean_last;
  logic                        wanted;
  logic                        dirty;
  logic                        first_level;
  logic                        empty;
  logic [CONTEXTS-1:0]         key_match;
  logic                        tail_alone;
  logic [CONTEXTS-1:0]         tail_match;
  logic [CONTEXTS-1:0]         tail_hit;

  assign leaf_ready = state == LEAF_READY && !empty;
  assign leaf_dirty = dirty;
  assign leaf_first_level = first_level;
  assign leaf_tail_row = tail_row;
  assign leaf_tail_data = tail_data;

  function automatic logic [R-1:0] first_of(input logic [R-1:0] bits);
    logic [R-1:0] result;
    result = '0;
    for (int i = R - 1; i >= 0; i--)
      if (bits[i])
        result = R'(1) << i;
    return result;
  endfunction

  // writes and frees by anything but the unit's own removal or write-back, which are written
  // in the cycle after their issue and already applied to the copies
  logic [1:0]       foreign_write;
  logic [1:0][8:0]  written_row;
  logic             foreign_free;
  logic             tail_written;
  logic [125:0]     tail_written_data;
  logic [R-1:0]     head_written;
  logic [R-1:0][125:0] head_written_data;
  logic             held_freed;
  logic             held_cleared;
  logic             flush;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      foreign_write[b] = write_enable[MEMORY_RECEIVE + b] && !pop_wrote_last && !clean_last;
      written_row[b] = {1'(b), write_address[MEMORY_RECEIVE + b]};
    end
    foreign_free = free_valid && !pop_last;

    tail_written = 1'b0;
    tail_written_data = tail_data;
    head_written = '0;
    head_written_data = head_data;
    held_freed = 1'b0;
    held_cleared = 1'b0;
    if (state != LEAF_IDLE) begin
      for (int b = 0; b < 2; b++)
        if (foreign_write[b] && written_row[b] == tail_row) begin
          tail_written = 1'b1;
          tail_written_data = receive_write_data[b][125:0];
          held_cleared = held_cleared | !receive_write_data[b][ROW_VALID];
        end
      if (foreign_free && free_row == tail_row)
        held_freed = 1'b1;
    end
    for (int i = 0; i < R; i++) begin
      for (int b = 0; b < 2; b++)
        if (head_valid[i] && foreign_write[b] && written_row[b] == head_row[i]) begin
          head_written[i] = 1'b1;
          head_written_data[i] = receive_write_data[b][125:0];
          held_cleared = held_cleared | !receive_write_data[b][ROW_VALID];
        end
      if (head_valid[i] && foreign_free && free_row == head_row[i])
        held_freed = 1'b1;
    end
    // A walk that takes the tail or a held row is not seen at its decision, which comes too
    // late for these flops. Its removal frees that row or clears it in the next cycle, and
    // that empties the unit with no decision from it in between.
    flush = held_freed || held_cleared;
  end

  // The write-back lands in the cycle after its issue and dirty clears at that edge, so no
  // decision is made in that cycle and the row written equals tail_data.
  assign leaf_block = tail_written || (head_written != '0) || flush || clean_last;

  // While the tail is dirty its row in the bank still names an old head. A lookup that holds
  // it, a pass or an idle unit has it written back, from the copy as it stands, so not in a
  // cycle in which another write changes the tail.
  assign clean_request = dirty && !clean_last && (leaf_tail_held || !defer_enable || match == '0 && tail_hit == '0) && !tail_written
                      && !leaf_append;

  // A list is worth holding when a younger header in flight has the hash of the oldest,
  // whose decision may load it.
  always_ff @(posedge clock) begin
    logic [15:0] hash;
    hash = '0;
    for (int c = 0; c < CONTEXTS; c++)
      if (oldest[c])
        hash = context_hash[c];
    wanted <= 1'b0;
    for (int c = 0; c < CONTEXTS; c++)
      if (busy[c] && !oldest[c] && context_hash[c] == hash)
        wanted <= 1'b1;
  end

  // The head rows sit in slots used in turn from head_pointer, so a decision only clears
  // the taken slot, its match bits and one next link, because it comes too late to move
  // every row. A slot freed at the head is passed over in the next cycle.
  logic [P-1:0]                head_pointer;
  logic [P:0]                  head_fill;
  logic [R-1:0]                rank_valid;
  logic [R-1:0]                last_slot;
  logic                        advance;

  assign advance = head_fill != '0 && !head_valid[head_pointer];

  function automatic logic [R-1:0] to_rank(input logic [R-1:0] bits, input logic [P-1:0] pointer);
    logic [R-1:0] result;
    for (int i = 0; i < R; i++)
      result[i] = bits[(i + int'(pointer)) % R];
    return result;
  endfunction

  function automatic logic [R-1:0] to_slot(input logic [R-1:0] bits, input logic [P-1:0] pointer);
    logic [R-1:0] result;
    for (int i = 0; i < R; i++)
      result[(i + int'(pointer)) % R] = bits[i];
    return result;
  endfunction

  // first set bit in list order
  function automatic logic [R-1:0] first_slot(input logic [R-1:0] bits, input logic [P-1:0] pointer);
    return to_slot(first_of(to_rank(bits, pointer)), pointer);
  endfunction

  // the oldest context's first head row, taken by its decision
  logic [R-1:0]  oldest_match;
  logic [R-1:0]  oldest_first;
  logic [R-1:0]  second_match;
  logic [R-1:0]  second_first;
  logic [R-1:0]  previous_slot;
  logic          previous_tail;
  logic [23:0]   oldest_sequence;
  logic [23:0]   second_sequence;
  logic          pop;

  always_comb begin
    logic [R-1:0] taken_rank;
    oldest_match = '0;
    second_match = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (oldest[c])
        oldest_match = oldest_match | match[c];
      if (second[c])
        second_match = second_match | match[c];
    end
    oldest_first = first_slot(oldest_match, head_pointer);
    second_first = first_slot(second_match, head_pointer);

    // the held row before the taken one, or the tail
    taken_rank = to_rank(oldest_first, head_pointer);
    previous_slot = '0;
    for (int i = 0; i < R; i++)
      for (int k = 0; k < i; k++)
        if (taken_rank[i] && rank_valid[k])
          previous_slot = to_slot(R'(1) << k, head_pointer);
    previous_tail = previous_slot == '0;

    // with no head row held the candidate is the tail
    pop_row = tail_row;
    pop_next = tail_data[ROW_NEXT +: 9];
    pop_previous_row = tail_row;
    pop_previous_data = tail_data;
    leaf_handle = tail_data[ROW_HANDLE +: 24];
    oldest_sequence = tail_data[ROW_SEQUENCE +: 24];
    second_sequence = tail_data[ROW_SEQUENCE +: 24];
    for (int i = 0; i < R; i++) begin
      if (oldest_first[i]) begin
        pop_row = head_row[i];
        pop_next = head_data[i][ROW_NEXT +: 9];
        leaf_handle = head_data[i][ROW_HANDLE +: 24];
        oldest_sequence = head_data[i][ROW_SEQUENCE +: 24];
      end
      if (previous_slot[i]) begin
        pop_previous_row = head_row[i];
        pop_previous_data = head_data[i];
      end
      if (second_first[i])
        second_sequence = head_data[i][ROW_SEQUENCE +: 24];
    end
  end

  assign pop_valid = oldest_match != '0 || (oldest & tail_hit) != '0;
  assign pop_tail = oldest_match == '0;
  assign pop_defer = previous_tail && defer_enable && !pop_tail;
  assign pop = take_leaf;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    assign tail_hit[c] = tail_alone && tail_match[c];
    assign leaf_hit[c] = match[c] != '0 || tail_hit[c];
    assign leaf_sequence[c] = oldest[c] ? oldest_sequence : second_sequence;
  end

  // held rows in list order, and the last of them
  always_comb begin
    logic [R-1:0] ranks;
    ranks = to_rank(head_valid, head_pointer);
    for (int i = 0; i < R; i++)
      rank_valid[i] = ranks[i] && (P+1)'(i) < head_fill;
    last_slot = '0;
    for (int i = 0; i < R; i++)
      if (rank_valid[i])
        last_slot = to_slot(R'(1) << i, head_pointer);
  end

  // returned row and the read that follows it
  logic [125:0]  read_data;
  logic [8:0]    link;
  logic [8:0]    last_row;
  logic          read_clean;
  logic          tail_accept;
  logic          tail_retry;
  logic          head_accept;
  logic          refill;
  logic          chain;
  logic [8:0]    target;
  logic          full;
  logic          nearly_full;

  // a freed slot at the head is passed over in this cycle, so it counts as room
  logic [P:0]    head_room;

  assign read_data = receive_read_data[read_row[8]][125:0];
  // a row captured in the last cycle gets its bits at the next edge, so it counts as fetching
  assign leaf_fetching = state == LEAF_READY && (!full && link != tail_row || head_fresh != '0);
  assign head_room = head_fill - (P+1)'(advance);
  assign full = head_room == (P+1)'(R);
  assign nearly_full = head_room >= (P+1)'(R - 1);

  always_comb begin
    link = tail_data[ROW_NEXT +: 9];
    last_row = tail_row;
    for (int i = 0; i < R; i++)
      if (last_slot[i]) begin
        link = head_data[i][ROW_NEXT +: 9];
        last_row = head_row[i];
      end
  end

  // A row is kept only while the row before it still names it and nothing else writes or
  // frees either of them in the cycle in which it returns.
  always_comb begin
    read_clean = read_active && read_granted[read_row[8]];
    for (int b = 0; b < 2; b++)
      if (foreign_write[b] && (written_row[b] == read_row || written_row[b] == last_row))
        read_clean = 1'b0;
    if (foreign_free && (free_row == read_row || free_row == last_row))
      read_clean = 1'b0;
    tail_accept = read_clean && read_tail && state == LEAF_LOAD && read_row == tail_row && read_data[ROW_VALID];
    tail_retry = read_active && read_tail && !tail_accept;
    head_accept = read_clean && !read_tail && state == LEAF_READY && read_row == link && read_row != tail_row
               && read_data[ROW_VALID] && !full;
  end

  // A read from registers asks for the bank of its row. A read issued while a row returns
  // follows that row's link before its bank is known, so it holds both receive banks, and
  // the row is kept only if its own bank was granted.
  always_comb begin
    target = (state == LEAF_LOAD) ? tail_row : link;
    refill = !read_active && (state == LEAF_LOAD || (state == LEAF_READY && !full && link != tail_row));
    chain = read_active && read_row != tail_row && !nearly_full
         && (read_tail ? state == LEAF_LOAD : state == LEAF_READY && read_row == link);
    leaf_request = refill || chain;
    leaf_memory = '0;
    if (chain)
      leaf_memory = 2'b11;
    else if (refill)
      leaf_memory[target[8]] = 1'b1;
    leaf_address = chain ? read_data[ROW_NEXT +: 8] : target[7:0];
  end

  // tail match bits
  // The tail is compared with every context at each edge, so a bit is current only while
  // the tail has not changed at the edge before. The tail is a candidate of its own only when
  // it is the last row of a level-1 list and no post is writing its group. Taking it then
  // leaves an empty marker, a receive row write only, and no tree row is needed.
  logic          load_start;
  logic          tail_change;
  logic          tail_single;
  logic          tail_steady;

  assign load_start = leaf_load && wanted && !dirty && match == '0 && tail_hit == '0
                   && (state == LEAF_IDLE || tail_row != leaf_load_tail);
  assign tail_change = load_start || flush || tail_accept || tail_written || pop && pop_tail
                    || tail_retry && read_clean && !read_data[ROW_VALID] || empty && busy == '0
                    || (leaf_append || leaf_split || leaf_refill) && leaf_append_tail == tail_row;
  assign tail_single = pop ? (head_valid & ~oldest_first) == '0 && pop_next == tail_row
                           : head_valid == '0 && tail_data[ROW_NEXT +: 9] == tail_row;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tail_steady <= 1'b0;
      tail_alone <= 1'b0;
      tail_match <= '0;
    end
    else begin
      tail_steady <= state == LEAF_READY && (!tail_change || pop && pop_tail);
      tail_alone <= state == LEAF_READY && !empty && !tail_change && !head_accept && tail_single && first_level
                 && !post_group;
      for (int c = 0; c < CONTEXTS; c++) begin
        key_match[c] <= busy[c] && tail_data[ROW_KEY +: 68] == context_key[c];
        tail_match[c] <= busy[c] && !empty && !(pop && (oldest[c] || pop_tail)) && tail_data[ROW_KEY +: 68] == context_key[c]
                      && sequence_older(tail_data[ROW_SEQUENCE +: 24], context_view[c]);
      end
    end
  end

  // Once every row of the list is held and has its bits, a context of the list with no bit
  // whose key or view rules out the tail has no exact match, since posts are younger than
  // every view. It is decided as a miss without reading the tables again. A context is of
  // the list when it is parked or has the tail's key, and an emptied list matches none.
  always_comb
    for (int c = 0; c < CONTEXTS; c++) begin
      leaf_miss[c] = state == LEAF_READY && tail_steady && match[c] == '0
                  && (empty || link == tail_row && head_fresh == '0 && !tail_match[c]);
      leaf_key[c] = key_match[c] && tail_steady;
    end

  // match bits of a new context against the head rows, and of a new head row against the
  // contexts, each a cycle after it is registered
  logic [R-1:0]          accept_match;
  logic [125:0]          fresh_data;
  logic [CONTEXTS-1:0]   fresh_match;

  always_ff @(posedge clock)
    accept_view <= view_sequence;

  always_comb begin
    for (int i = 0; i < R; i++)
      accept_match[i] = head_valid[i]
                     && head_data[i][ROW_KEY +: 68] == header_key
                     && sequence_older(head_data[i][ROW_SEQUENCE +: 24], accept_view);
    fresh_data = '0;
    for (int i = 0; i < R; i++)
      if (head_fresh[i])
        fresh_data = fresh_data | head_data[i];
    for (int c = 0; c < CONTEXTS; c++)
      fresh_match[c] = busy[c]
                    && fresh_data[ROW_KEY +: 68] == context_key[c]
                    && sequence_older(fresh_data[ROW_SEQUENCE +: 24], context_view[c]);
  end

  // A walk must not decide on a row that can become a head row at this edge. The flag
  // covers every head_accept and is formed from registers only, to keep the read data out
  // of the decision.
  assign head_return = read_active && !read_tail && read_granted[read_row[8]] && state == LEAF_READY;
  assign head_return_row = read_row;

  // the returned row goes into the slot after the last one in use
  logic [R-1:0] append_slot;
  assign append_slot = head_accept ? to_slot(R'(1) << head_fill[P-1:0], head_pointer) : '0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= LEAF_IDLE;
      empty <= 1'b0;
      head_valid <= '0;
      head_fresh <= '0;
      head_pointer <= '0;
      head_fill <= '0;
      match <= '0;
      read_active <= 1'b0;
      pop_last <= 1'b0;
      pop_wrote_last <= 1'b0;
      clean_last <= 1'b0;
      dirty <= 1'b0;
      first_level <= 1'b0;
      leaf_moved <= '0;
    end
    else begin
      pop_last <= pop;
      pop_wrote_last <= pop && !pop_defer;
      clean_last <= leaf_clean;
      if (clean_last || tail_written)
        dirty <= 1'b0;
      else if (pop && pop_defer)
        dirty <= 1'b1;
      for (int c = 0; c < CONTEXTS; c++)
        leaf_moved[c] <= pop && !oldest[c] && (first_slot(match[c], head_pointer) & oldest_first) != '0;

      read_active <= leaf_request && (leaf_grant & leaf_memory) != '0;
      read_granted <= leaf_grant & leaf_memory;
      read_tail <= !chain && state == LEAF_LOAD;
      read_row <= chain ? read_data[ROW_NEXT +: 9] : target;

      if (load_start) begin
        state <= LEAF_LOAD;
        empty <= 1'b0;
        tail_row <= leaf_load_tail;
        first_level <= leaf_load_first;
        head_valid <= '0;
        head_fresh <= '0;
        head_pointer <= '0;
        head_fill <= '0;
        match <= '0;
        read_active <= 1'b0;
      end
      else if (flush) begin
        state <= LEAF_IDLE;
        empty <= 1'b0;
        dirty <= 1'b0;
        head_valid <= '0;
        head_fresh <= '0;
        head_pointer <= '0;
        head_fill <= '0;
        match <= '0;
        read_active <= 1'b0;
      end
      else begin
        // bits of a context that a walk has decided clear with its busy flag
        for (int c = 0; c < CONTEXTS; c++) begin
          match[c] <= (pop && oldest[c]) ? '0 : (head_fresh & {R{fresh_match[c]}})
                    | (header_load[c] ? accept_match : busy[c] ? match[c] : '0);
          if (pop)
            for (int i = 0; i < R; i++)
              if (oldest_first[i])
                match[c][i] <= 1'b0;
        end

        head_data <= head_written_data;
        tail_data <= tail_written_data;
        head_fresh <= append_slot;
        if (advance)
          head_pointer <= (head_pointer == P'(R - 1)) ? '0 : head_pointer + P'(1);
        head_fill <= head_fill + (P+1)'(head_accept) - (P+1)'(advance);

        // the taken row leaves its slot, and the row before it takes its link
        if (pop) begin
          head_valid <= head_valid & ~oldest_first;
          if (previous_tail)
            tail_data[ROW_NEXT +: 9] <= pop_next;
          for (int i = 0; i < R; i++)
            if (previous_slot[i])
              head_data[i][ROW_NEXT +: 9] <= pop_next;
        end
        for (int i = 0; i < R; i++)
          if (append_slot[i]) begin
            head_row[i] <= read_row;
            head_data[i] <= read_data;
            head_valid[i] <= 1'b1;
          end

        if (tail_accept) begin
          state <= LEAF_READY;
          tail_data <= read_data;
        end
        else if (tail_retry && read_clean && !read_data[ROW_VALID])
          state <= LEAF_IDLE;

        // A post that reuses the marker of the emptied list gives the unit its new tail. Any
        // other write to the marker row, or a time with no lookup in flight, ends the list.
        if (empty) begin
          if (leaf_refill && leaf_append_tail == tail_row) begin
            empty <= 1'b0;
            tail_data <= leaf_append_data;
          end
          else if (tail_written || busy == '0) begin
            state <= LEAF_IDLE;
            empty <= 1'b0;
          end
        end

        // The appended row becomes the tail, and the old tail an ordinary row. An old tail that
        // was the whole list is kept as the first head row, with the link that the post wrote,
        // so that headers waiting for it need no read.
        if (leaf_append && state != LEAF_IDLE && leaf_append_tail == tail_row) begin
          state <= LEAF_READY;
          tail_row <= leaf_append_row;
          tail_data <= leaf_append_data;
          first_level <= leaf_append_first;
          read_active <= 1'b0;
          dirty <= 1'b0;
          if (state == LEAF_READY && !empty && head_fill == '0 && tail_data[ROW_NEXT +: 9] == tail_row) begin
            head_row[head_pointer] <= tail_row;
            head_data[head_pointer] <= tail_data;
            head_data[head_pointer][ROW_NEXT +: 9] <= leaf_append_row;
            head_valid[head_pointer] <= 1'b1;
            head_fresh <= R'(1) << head_pointer;
            head_fill <= (P+1)'(1);
          end
        end
        if (leaf_split && leaf_append_tail == tail_row)
          first_level <= 1'b0;

        // The last row taken leaves an empty marker whose write replaces the whole row, so
        // a dirty tail needs no write-back. The unit keeps the emptied list with the key of its
        // last row, and the marker row as its tail.
        if (pop && pop_tail) begin
          empty <= 1'b1;
          dirty <= 1'b0;
          head_valid <= '0;
          head_fresh <= '0;
          head_pointer <= '0;
          head_fill <= '0;
          match <= '0;
          read_active <= 1'b0;
        end
      end
    end
  end

  // checks
  for (genvar i = 0; i < R; i++) begin : g_check
    assert property (@(posedge clock) disable iff (!reset_n) !(state != LEAF_IDLE && head_valid[i] && head_row[i] == tail_row))
      else $error("busy leaf holds its tail row %0d as head row %0d", tail_row, i);
  end

  assert property (@(posedge clock) disable iff (!reset_n) !(dirty && flush))
    else $error("busy leaf is emptied while its tail row %0d is dirty", tail_row);

  assert property (@(posedge clock) disable iff (!reset_n) !(clean_last && pop))
    else $error("busy leaf decides in the cycle of its write-back");

  assert property (@(posedge clock) disable iff (!reset_n) !(pop && !pop_valid))
    else $error("busy leaf decides with no match bit in the oldest context");

  assert property (@(posedge clock) disable iff (!reset_n) !(tail_alone && (match != '0 || head_valid != '0)))
    else $error("busy leaf offers its tail while it holds head rows or their bits");

  assert property (@(posedge clock) disable iff (!reset_n) !(pop && pop_tail && !first_level))
    else $error("busy leaf takes its tail off the first level");

endmodule
