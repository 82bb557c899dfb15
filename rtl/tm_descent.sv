module tm_descent
  import tm_pkg::*;
(
  input  logic                                    clock,
  input  logic                                    reset_n,
  input  logic                                    scan_en,

  input  logic                                    hdr_valid,
  input  logic [127:0]                            hdr_data,
  output logic                                    hdr_ready_register,
  input  logic                                    accept_enable,

  input  logic [15:0]                             hash_seed,
  input  logic [23:0]                             view_sequence,
  input  logic                                    renumber_active,
  input  logic [1:0]                              renumber_quarter,

  output logic [67:0]                             header_key,
  output logic [CONTEXTS-1:0]                     header_load,
  input  logic [CONTEXTS-1:0]                     wild_ok,
  input  logic [CONTEXTS-1:0]                     wild_ok_next,
  input  logic [CONTEXTS-1:0][23:0]               wild_sequence_new,
  input  logic [CONTEXTS-1:0][23:0]               wild_sequence_old,

  output logic [CONTEXTS-1:0]                     context_request,
  output logic [CONTEXTS-1:0][MEMORIES-1:0]       context_memory,
  output logic [CONTEXTS-1:0][7:0]                context_address,
  output logic [CONTEXTS-1:0][CONTEXTS-1:0]       context_older,
  input  logic [CONTEXTS-1:0]                     context_grant,
  input  logic                                    bin_refused,
  input  logic                                    update_bin_claim,
  input  logic [4:0][63:0]                        tree_read_data,
  input  logic [1:0][127:0]                       receive_read_data,

  input  logic                                    group_tree_valid,
  input  logic                                    group_tree_bin,
  input  logic [9:0]                              group_tree_index,
  input  logic [2:0]                              group_receive_valid,
  input  logic [2:0][8:0]                         group_receive_row,

  input  logic [CONTEXTS-1:0]                     decide,

  output logic [CONTEXTS-1:0]                     busy,
  output logic [CONTEXTS-1:0]                     oldest,
  output logic [CONTEXTS-1:0]                     second,
  output logic [CONTEXTS-1:0]                     done,
  output logic [CONTEXTS-1:0]                     restart,
  output logic [CONTEXTS-1:0]                     candidate,
  output logic [CONTEXTS-1:0]                     compare_ok,
  output logic [CONTEXTS-1:0]                     exact_older,
  output logic [CONTEXTS-1:0][31:0]               message,
  output logic [CONTEXTS-1:0][23:0]               candidate_handle,
  output logic [CONTEXTS-1:0][8:0]                candidate_row,
  output logic [CONTEXTS-1:0][8:0]                candidate_next,
  output logic [CONTEXTS-1:0][8:0]                previous_row,
  output logic [CONTEXTS-1:0][125:0]              previous_data,
  output logic [CONTEXTS-1:0][8:0]                tail_row,
  output logic [CONTEXTS-1:0]                     tail_single,
  output logic [CONTEXTS-1:0][2:0]                leaf_level,
  output logic [CONTEXTS-1:0][15:0]               context_hash,
  output logic [CONTEXTS-1:0][1:0]                view_quarter,
  output logic [CONTEXTS-1:0][3:0][43:0]          path_data,
  output logic [CONTEXTS-1:0][3:1][9:0]           path_node
);

  logic                              accept;
  logic [CONTEXTS-1:0]               allocate;
  logic [15:0]                       header_hash;

  logic [CONTEXTS-1:0]               starting;
  logic [CONTEXTS-1:0]               bin_restart;

  // header register and allocation
  assign accept = hdr_valid & hdr_ready_register;

  always_comb begin
    allocate = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--)
      if (!busy[c])
        allocate = CONTEXTS'(1) << c;
  end

  // A header is taken only when a context is already free and nothing will still be waiting
  // for the bin table, so that its own bin read two cycles later is served at once unless a
  // write takes the port.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      hdr_ready_register <= 1'b0;
      header_load <= '0;
    end
    else begin
      hdr_ready_register <= accept_enable & !(&(busy | (accept ? allocate : '0))) & !bin_refused & !(|bin_restart) & !update_bin_claim;
      header_load <= accept ? allocate : '0;
    end
  end

  always_ff @(posedge clock) begin
    if (accept)
      header_key <= hdr_data[67:0];
  end

  assign starting = header_load;

  tm_hash u_hash (
    .key  (header_key),
    .seed (hash_seed),
    .hash (header_hash)
  );

  // age order
  always_ff @(posedge clock) begin
    if (!reset_n)
      context_older <= '0;
    else if (accept)
      for (int d = 0; d < CONTEXTS; d++)
        context_older[d] <= allocate[d] ? '0 : (context_older[d] | allocate);
  end

  always_comb begin
    logic [CONTEXTS-1:0] younger;
    oldest = busy;
    for (int d = 0; d < CONTEXTS; d++) begin
      younger = context_older[d];
      if (busy[d])
        oldest = oldest & ~younger;
    end
    second = busy & ~oldest;
    for (int d = 0; d < CONTEXTS; d++) begin
      younger = context_older[d];
      if (busy[d] && !oldest[d])
        second = second & ~younger;
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context

    logic                    busy_q;
    logic                    done_q;
    logic                    candidate_q;
    logic                    compare_ok_q;
    logic                    pending_q;
    logic                    inflight_q;
    logic [3:1]              node_valid_q;
    logic                    leaf_found_q;
    logic                    walk_valid_q;
    logic                    previous_valid_q;
    logic [MEMORIES-1:0]     pending_memory_q;
    logic [7:0]              pending_address_q;
    logic [1:0]              pending_kind_q;
    logic [2:0]              pending_level_q;
    logic [MEMORIES-1:0]     inflight_memory_q;
    logic [1:0]              inflight_kind_q;
    logic [2:0]              inflight_level_q;
    logic [3:0][43:0]        path_data_q;
    logic [2:0]              leaf_level_q;
    logic [8:0]              tail_row_q;
    logic [3:1][9:0]         path_node_q;
    logic [8:0]              previous_row_q;
    logic [125:0]            previous_data_q;
    logic                    tail_single_q;
    logic [8:0]              candidate_row_q;
    logic [23:0]             candidate_sequence_q;
    logic [23:0]             candidate_handle_q;
    logic [8:0]              candidate_next_q;
    logic                    exact_older_q;
    logic [67:0]             key_q;
    logic [31:0]             message_q;
    logic [23:0]             view_q;
    logic [15:0]             context_hash_q;

    logic [43:0]             tree_row;
    logic [10:0]             slot;
    logic                    slot_node;
    logic                    slot_leaf;
    logic [125:0]            row;
    logic                    row_valid;
    logic [23:0]             row_sequence;
    logic [8:0]              row_next;
    logic                    row_match;
    logic                    row_younger;

    logic                    live_request;
    logic [MEMORIES-1:0]     live_memory;
    logic [7:0]              live_address;
    logic [1:0]              live_kind;
    logic [2:0]              live_level;

    logic                    finish;
    logic                    found;

    logic                    hit_tree;
    logic                    hit_receive;
    logic                    restart_from_bin;

    logic                    compare_in_block;
    logic [23:0]             compare_wild;
    logic                    context_clock;

    // an idle context holds its registers
    tm_clock_gate u_context_gate (
      .clock       (clock),
      .enable      (busy_q | (accept & allocate[c]) | !reset_n),
      .test_enable (scan_en),
      .gated_clock (context_clock)
    );

    // returned rows
    always_comb begin
      logic [43:0]  tree_word;
      logic [125:0] receive_word;
      tree_row = '0;
      for (int m = 0; m < 5; m++) begin
        tree_word = 44'(tree_read_data[m]);
        if (inflight_memory_q[m])
          tree_row = tree_row | tree_word;
      end
      row = '0;
      for (int b = 0; b < 2; b++) begin
        receive_word = 126'(receive_read_data[b]);
        if (inflight_memory_q[MEMORY_RECEIVE + b])
          row = row | receive_word;
      end
    end

    assign slot = tree_slot(tree_row, hash_select(context_hash_q[7:0], inflight_level_q));
    assign slot_leaf = slot[10];
    assign slot_node = !slot[10] && slot[9:0] != 10'd0;

    assign row_valid = row[ROW_VALID];
    assign row_sequence = row[ROW_SEQUENCE +: 24];
    assign row_next = row[ROW_NEXT +: 9];
    assign row_younger = !sequence_older(row_sequence, view_q);
    assign row_match = row_valid && row[ROW_KEY +: 68] == key_q && !row_younger;

    // next read from the returned row
    always_comb begin
      live_request = 1'b0;
      live_memory = '0;
      live_address = '0;
      live_kind = READ_TREE;
      live_level = inflight_level_q + 3'd1;
      finish = 1'b0;
      found = 1'b0;
      if (inflight_q) begin
        case (inflight_kind_q)
          READ_TREE: begin
            // The next read is asked for from the slot's bank bits alone, before the slot is
            // known to be empty, to keep the 10-bit zero test out of the descent loop. An
            // empty slot above level 4 then reads node row 0, which is never allocated.
            live_request = slot_leaf || inflight_level_q != 3'd4;
            live_address = slot[7:0];
            if (slot_leaf) begin
              live_memory[MEMORY_RECEIVE + int'(slot[8])] = 1'b1;
              live_kind = READ_TAIL;
            end
            else
              live_memory[MEMORY_NODE + int'(slot[9:8])] = 1'b1;
            finish = !slot_leaf && !(slot_node && inflight_level_q != 3'd4);
          end
          READ_TAIL: begin
            if (row_valid && row_next != tail_row_q) begin
              live_request = 1'b1;
              live_memory[MEMORY_RECEIVE + int'(row_next[8])] = 1'b1;
              live_address = row_next[7:0];
              live_kind = READ_WALK;
            end
            else begin
              finish = 1'b1;
              found = row_match;
            end
          end
          default: begin
            // the next row is asked for before the compare is known
            if (candidate_row_q != tail_row_q) begin
              live_request = 1'b1;
              live_memory[MEMORY_RECEIVE + int'(row_next[8])] = 1'b1;
              live_address = row_next[7:0];
              live_kind = READ_WALK;
            end
            found = row_match;
            finish = row_match || !row_valid || row_younger || candidate_row_q == tail_row_q;
          end
        endcase
      end
    end

    always_comb begin
      context_request[c] = 1'b0;
      context_memory[c] = '0;
      context_address[c] = '0;
      if (starting[c]) begin
        context_request[c] = 1'b1;
        context_memory[c][MEMORY_BIN] = 1'b1;
        context_address[c] = header_hash[15:8];
      end
      else if (!restart[c] && inflight_q) begin
        context_request[c] = live_request;
        context_memory[c] = live_memory;
        context_address[c] = live_address;
      end
      else if (!restart[c] && pending_q) begin
        context_request[c] = 1'b1;
        context_memory[c] = pending_memory_q;
        context_address[c] = pending_address_q;
      end
    end

    // rows that the context rests on
    always_comb begin
      hit_tree = 1'b0;
      if (group_tree_valid) begin
        if (group_tree_bin)
          hit_tree = group_tree_index[7:0] == context_hash_q[15:8];
        else
          for (int l = 1; l <= 3; l++)
            if (node_valid_q[l] && path_node_q[l] == group_tree_index)
              hit_tree = 1'b1;
      end
      hit_receive = 1'b0;
      for (int r = 0; r < 3; r++)
        if (group_receive_valid[r]) begin
          if (leaf_found_q && tail_row_q == group_receive_row[r])
            hit_receive = 1'b1;
          if (walk_valid_q && candidate_row_q == group_receive_row[r])
            hit_receive = 1'b1;
          if (previous_valid_q && previous_row_q == group_receive_row[r])
            hit_receive = 1'b1;
        end
    end

    assign restart[c] = busy_q && !starting[c] && (hit_tree || hit_receive);
    assign restart_from_bin = hit_tree || !leaf_found_q;

    assign bin_restart[c] = restart[c] && restart_from_bin;

    // The exact candidate is ordered against the first wildcard match from its registered
    // sequence, a cycle after the compare, to keep the order off the receive read path.
    assign compare_in_block = renumber_active && candidate_sequence_q[23:22] == renumber_quarter && candidate_sequence_q[21:7] == 15'd0;
    assign compare_wild = compare_in_block ? wild_sequence_new[c] : wild_sequence_old[c];

    always_ff @(posedge context_clock) begin
      if (!reset_n) begin
        busy_q <= 1'b0;
        done_q <= 1'b0;
        candidate_q <= 1'b0;
        compare_ok_q <= 1'b0;
        pending_q <= 1'b0;
        inflight_q <= 1'b0;
        node_valid_q <= '0;
        leaf_found_q <= 1'b0;
        walk_valid_q <= 1'b0;
        previous_valid_q <= 1'b0;
      end
      else if (decide[c]) begin
        busy_q <= 1'b0;
        done_q <= 1'b0;
        candidate_q <= 1'b0;
        compare_ok_q <= 1'b0;
        pending_q <= 1'b0;
        inflight_q <= 1'b0;
        node_valid_q <= '0;
        leaf_found_q <= 1'b0;
        walk_valid_q <= 1'b0;
        previous_valid_q <= 1'b0;
      end
      else if (accept && allocate[c]) begin
        busy_q <= 1'b1;
        done_q <= 1'b0;
        candidate_q <= 1'b0;
        compare_ok_q <= 1'b0;
        pending_q <= 1'b0;
        inflight_q <= 1'b0;
        node_valid_q <= '0;
        leaf_found_q <= 1'b0;
        walk_valid_q <= 1'b0;
        previous_valid_q <= 1'b0;
      end
      else if (starting[c]) begin
        inflight_q <= context_grant[c];
        pending_q <= !context_grant[c];
        inflight_memory_q <= context_memory[c];
        inflight_kind_q <= READ_TREE;
        inflight_level_q <= 3'd1;
        pending_memory_q <= context_memory[c];
        pending_address_q <= context_address[c];
        pending_kind_q <= READ_TREE;
        pending_level_q <= 3'd1;
      end
      else if (restart[c]) begin
        done_q <= 1'b0;
        candidate_q <= 1'b0;
        compare_ok_q <= 1'b0;
        inflight_q <= 1'b0;
        pending_q <= 1'b1;
        walk_valid_q <= 1'b0;
        previous_valid_q <= 1'b0;
        pending_memory_q <= '0;
        if (restart_from_bin) begin
          node_valid_q <= '0;
          leaf_found_q <= 1'b0;
          pending_memory_q[MEMORY_BIN] <= 1'b1;
          pending_address_q <= context_hash_q[15:8];
          pending_kind_q <= READ_TREE;
          pending_level_q <= 3'd1;
        end
        else begin
          pending_memory_q[MEMORY_RECEIVE + int'(tail_row_q[8])] <= 1'b1;
          pending_address_q <= tail_row_q[7:0];
          pending_kind_q <= READ_TAIL;
        end
      end
      else if (busy_q) begin
        // request outcome
        if (inflight_q) begin
          inflight_q <= live_request && context_grant[c] && !finish;
          pending_q <= live_request && !context_grant[c] && !finish;
          inflight_memory_q <= live_memory;
          inflight_kind_q <= live_kind;
          inflight_level_q <= live_level;
          pending_memory_q <= live_memory;
          pending_address_q <= live_address;
          pending_kind_q <= live_kind;
          pending_level_q <= live_level;
        end
        else if (pending_q && context_grant[c]) begin
          inflight_q <= 1'b1;
          pending_q <= 1'b0;
          inflight_memory_q <= pending_memory_q;
          inflight_kind_q <= pending_kind_q;
          inflight_level_q <= pending_level_q;
        end

        // returned row
        if (inflight_q) begin
          case (inflight_kind_q)
            READ_TREE: begin
              path_data_q[inflight_level_q - 3'd1] <= tree_row;
              if (slot_leaf) begin
                leaf_found_q <= 1'b1;
                leaf_level_q <= inflight_level_q;
                tail_row_q <= slot[8:0];
              end
              else if (slot_node && inflight_level_q != 3'd4) begin
                node_valid_q[inflight_level_q] <= 1'b1;
                path_node_q[inflight_level_q] <= slot[9:0];
              end
            end
            READ_TAIL: begin
              previous_row_q <= tail_row_q;
              previous_data_q <= row;
              previous_valid_q <= 1'b1;
              tail_single_q <= row_next == tail_row_q;
              walk_valid_q <= row_valid;
              candidate_row_q <= (row_next == tail_row_q) ? tail_row_q : row_next;
            end
            default: begin
              if (!finish) begin
                previous_row_q <= candidate_row_q;
                previous_data_q <= row;
                candidate_row_q <= row_next;
              end
            end
          endcase
        end

        if (finish)
          done_q <= 1'b1;
        if (found) begin
          candidate_q <= 1'b1;
          candidate_sequence_q <= row_sequence;
          candidate_handle_q <= row[ROW_HANDLE +: 24];
          candidate_next_q <= row_next;
        end

        exact_older_q <= sequence_older(candidate_sequence_q, compare_wild);
        compare_ok_q <= candidate_q && wild_ok[c] && wild_ok_next[c];
      end
    end

    always_ff @(posedge context_clock) begin
      if (accept && allocate[c]) begin
        key_q <= hdr_data[67:0];
        message_q <= hdr_data[99:68];
        view_q <= view_sequence;
      end
      if (starting[c])
        context_hash_q <= header_hash;
    end

    assign busy[c] = busy_q;
    assign done[c] = done_q;
    assign candidate[c] = candidate_q;
    assign compare_ok[c] = compare_ok_q;
    assign path_data[c] = path_data_q;
    assign leaf_level[c] = leaf_level_q;
    assign tail_row[c] = tail_row_q;
    assign path_node[c] = path_node_q;
    assign previous_row[c] = previous_row_q;
    assign previous_data[c] = previous_data_q;
    assign tail_single[c] = tail_single_q;
    assign candidate_row[c] = candidate_row_q;
    assign candidate_handle[c] = candidate_handle_q;
    assign candidate_next[c] = candidate_next_q;
    assign exact_older[c] = exact_older_q;
    assign message[c] = message_q;
    assign context_hash[c] = context_hash_q;
    assign view_quarter[c] = view_q[23:22];

  end

endmodule
