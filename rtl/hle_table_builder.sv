// Table builder: turns the four lane histograms into the section's Huffman code.
// We sort the counts into runs as they arrive, merge pairs of runs on the way into the workspace,
// and finish the sort with merge passes. At SORT_WIDTH 8 the runs hold eight counts (three passes
// are written back); below 8 they hold four and the sorter is smaller, at the cost of one more
// pass. The last pass is not written back but merged again into the tree construction and into
// the length assignment. The tree is built with two queues (internal nodes spill to the
// workspace), the depth histogram is recovered by walking the merges from the root down, limited
// to 11 bits, and lengths are handed out from the least frequent leaf. Canonical codes go to the
// code tables, and hle_builder_describe then forms the weight description while the lanes encode.
module hle_table_builder #(
  parameter int SORT_WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             build_start,
  input  logic [13:0]      build_length,
  input  logic [13:0]      build_threshold,
  output logic             hist_collect,
  input  logic [3:0]       collect_valid,
  input  logic [3:0][63:0] collect_data,
  output logic             collect_done,
  input  logic             tables_free,
  output logic             table_we,
  output logic [6:0]       table_address,
  output logic [31:0]      table_data,
  output logic             build_done,
  output logic [1:0]       build_kind,
  output logic [7:0]       build_symbol,
  input  logic             desc_free,
  output logic             desc_done,
  output logic             desc_ok,
  output logic [7:0]       desc_length,
  input  logic             desc_read_valid,
  input  logic [3:0]       desc_read_address,
  output logic [63:0]      desc_read_data,
  output logic             idle,
  output logic             ws_ce,
  output logic             ws_we,
  output logic [5:0]       ws_address,
  output logic [255:0]     ws_wdata,
  input  logic [255:0]     ws_rdata
);

  localparam int DEPTHS = 20;
  localparam int RUN_LENGTH = (SORT_WIDTH == 8) ? 8 : 4;
  localparam logic [5:0] LAST_RUN = (RUN_LENGTH == 8) ? 6'd31 : 6'd63;
  localparam logic [2:0] FIRST_PASS = (RUN_LENGTH == 8) ? 3'd2 : 3'd1;
  localparam logic [5:0] FIRST_OUT = (RUN_LENGTH == 8) ? 6'd0 : 6'd32;

  // Runs are four or eight keys long, so any other width would only repeat one of these builds.
  if (SORT_WIDTH != 4 && SORT_WIDTH != 8) begin : gen_width_check
    $fatal(1, "SORT_WIDTH = %0d is not built: use 4 or 8, since 5 to 7 give the same sorter as 4",
           SORT_WIDTH);
  end

  localparam logic [1:0] KIND_CODED = 2'd0;
  localparam logic [1:0] KIND_RAW = 2'd1;
  localparam logic [1:0] KIND_RLE = 2'd2;

  typedef enum logic [4:0] {
    S_IDLE,
    S_COLLECT,
    S_EARLY,
    S_MERGE,
    S_TREE,
    S_TREE_FLUSH,
    S_DEPTH,
    S_LIMIT,
    S_ASSIGN,
    S_CANON,
    S_CHOICE,
    S_TABLE,
    S_FINISH,
    S_DESC_WAIT,
    S_DESC_RUN
  } state_t;

  state_t state;

  // section parameters
  logic [13:0] section_length;
  logic [13:0] section_threshold;
  logic [8:0]  distinct;
  logic [7:0]  max_symbol;
  logic [8:0]  zero_entries;

  assign zero_entries = 9'd256 - distinct;

  // workspace port, driven by the active phase
  logic        read_issue;
  logic [5:0]  read_address;
  // read tags: {merge block, last, first, from run B}, or 2 node word, 3 depth word
  logic [3:0]  read_tag;
  logic        write_issue;
  logic [5:0]  write_address;
  logic [255:0] write_data;

  assign ws_ce = read_issue | write_issue;
  assign ws_we = write_issue;
  assign ws_address = write_issue ? write_address : read_address;
  assign ws_wdata = write_data;

  //--------------------------------------------------------------------------
  // Collect

  logic       collect_running;
  logic       collect_word;
  logic [5:0] collect_count;
  logic       sum_valid;
  logic [5:0] sum_index;
  logic [3:0][13:0] sum_count;
  logic [3:0][21:0] sorter_in_keys;
  logic       sorter_out_valid;
  logic [7:0][21:0] sorter_out_keys;
  logic [5:0] run_count;
  logic [2:0] present_in_word;

  assign collect_word = &collect_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_running <= 1'b0;
      collect_count <= '0;
      hist_collect <= 1'b0;
      sum_valid <= 1'b0;
      collect_done <= 1'b0;
    end else begin
      collect_done <= 1'b0;
      hist_collect <= (state == S_IDLE) && build_start;
      sum_valid <= collect_running & collect_word;
      if (state == S_IDLE && build_start) begin
        collect_running <= 1'b1;
        collect_count <= '0;
      end else if (collect_running && collect_word) begin
        collect_count <= collect_count + 6'd1;
        if (collect_count == 6'd63) begin
          collect_running <= 1'b0;
          collect_done <= 1'b1;
        end
      end
    end
  end

  // lane sum
  always_ff @(posedge clk) begin
    if (collect_running && collect_word) begin
      sum_index <= collect_count;
      for (int k = 0; k < 4; k++) begin
        sum_count[k] <= 14'(collect_data[0][16 * k +: 16] + collect_data[1][16 * k +: 16]
                            + collect_data[2][16 * k +: 16] + collect_data[3][16 * k +: 16]);
      end
    end
  end

  always_comb begin
    present_in_word = '0;
    for (int k = 0; k < 4; k++) begin
      present_in_word = present_in_word + {2'b0, sum_count[k] != 14'd0};
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sorter_in_keys[k] = {sum_count[k], sum_index, 2'(k)};
    end
  end

  hle_builder_run_sort #(
    .RUN_LENGTH (RUN_LENGTH)
  ) u_run_sort (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (sum_valid),
    .word_keys (sorter_in_keys),
    .out_valid (sorter_out_valid),
    .out_keys  (sorter_out_keys)
  );

  // distinct literals and the largest one
  always_ff @(posedge clk) begin
    if (state == S_IDLE && build_start) begin
      distinct <= '0;
      max_symbol <= '0;
      section_length <= build_length;
      section_threshold <= build_threshold;
    end else if (sum_valid) begin
      distinct <= distinct + {6'b0, present_in_word};
      for (int k = 0; k < 4; k++) begin
        if (sum_count[k] != 14'd0) begin
          max_symbol <= {sum_index, 2'(k)};
        end
      end
    end
  end

  // read return: SRAM output, then one register stage
  logic        return_valid;
  logic [3:0]  return_tag;
  logic [4:0]  return_address;
  logic        word_valid;
  logic [3:0]  word_tag;
  logic [4:0]  word_index;
  logic [7:0][21:0] word_keys;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      return_valid <= read_issue & ~write_issue;
      word_valid <= return_valid | sorter_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_tag <= read_tag;
    return_address <= read_address[4:0];
    if (sorter_out_valid) begin
      // Four-key runs are padded, so the high half of their pair merge holds no key.
      word_tag <= {1'b1, run_count[0] && RUN_LENGTH == 8, ~run_count[0], 1'b0};
      word_keys <= sorter_out_keys;
    end else if (return_valid) begin
      word_tag <= return_tag;
      word_index <= return_address;
      for (int i = 0; i < 8; i++) begin
        word_keys[i] <= ws_rdata[32 * i +: 22];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Merge passes

  logic [2:0]  pass;
  logic [4:0]  run_words;
  logic [4:0]  merge_base;
  logic [4:0]  read_a;
  logic [4:0]  read_b;
  logic        reads_finished;
  logic [21:0] last_a;
  logic [21:0] last_b;
  logic [21:0] effective_last_a;
  logic [21:0] effective_last_b;
  logic        read_phase;
  logic        pick_b;
  logic        merge_read;
  logic        merge_first;
  logic        merge_last;
  logic [4:0]  read_offset;
  logic        source_bank;
  logic [7:0][21:0] resident_keys;
  logic [7:0][21:0] merge_low;
  logic [7:0][21:0] merge_high;
  logic        stage_start;
  logic        stage_valid;
  logic        stage_last;
  logic [1:0][7:0][21:0] out_words;
  logic [1:0]  out_filled;
  logic        out_pop;
  logic [1:0]  out_after_pop;
  logic        stream_active;
  logic        stream_read;
  logic        port_taken;
  logic [1:0]  stream_cost;
  logic [1:0]  stream_pending;
  logic        merge_empty;
  logic        merge_block;
  logic        list_deliver;
  logic [5:0]  out_count;
  logic        merge_write;
  logic        merge_running;
  logic        runs_finished;
  logic        collect_drained;

  assign run_words = 5'd1 << (pass - 3'd1);
  assign source_bank = ~pass[0];

  assign merge_block = word_valid && word_tag[3];
  assign effective_last_a = (merge_block && !word_tag[0]) ? word_keys[7] : last_a;
  assign effective_last_b = (merge_block && word_tag[0]) ? word_keys[7] : last_b;

  // The next block comes from the run whose last fetched block ends lower. Merged against the
  // eight resident keys, every step then emits the eight smallest keys not yet written.
  always_comb begin
    logic a_done;
    logic b_done;
    a_done = read_a == run_words;
    b_done = read_b == run_words;
    pick_b = (read_a != 5'd0) && (a_done || (!b_done && (read_b == 5'd0 || effective_last_b < effective_last_a)));
    merge_first = (read_a == 5'd0) && (read_b == 5'd0);
    merge_last = (6'(read_a) + 6'(read_b) + 6'd1) == {run_words, 1'b0};
    read_offset = pick_b ? 5'(run_words + read_b) : read_a;
  end

  // The last pass is never written back: it is merged again for the tree and for the length
  // assignment, and its words go straight into the sorted list window. A read is only issued
  // when the output queue has room for every word it will produce. The second stream starts
  // in the length limit, so that the window is full when the assignment starts.
  assign stream_active = state == S_TREE || state == S_LIMIT || state == S_ASSIGN;
  assign stream_cost = merge_first ? 2'd0 : (merge_last ? 2'd2 : 2'd1);
  assign stream_read = stream_active && !reads_finished && !read_phase && !port_taken
                       && 3'(stream_pending) + 3'(stream_cost) <= 3'd2;
  assign merge_read = ((state == S_MERGE) && !reads_finished && !read_phase && pass != 3'd5)
                      || stream_read;
  assign merge_running = state == S_MERGE || state == S_COLLECT;
  assign merge_write = merge_running && !merge_read && out_filled != 2'd0;
  assign merge_empty = !return_valid && !word_valid && !stage_valid && out_filled == 2'd0;
  assign collect_drained = runs_finished && merge_empty;

  assign stage_start = merge_block && !word_tag[1];

  hle_builder_merge u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .finish_next   (stage_start),
    .resident_keys (resident_keys),
    .block_keys    (word_keys),
    .low_keys      (merge_low),
    .high_keys     (merge_high)
  );

  assign out_pop = merge_write || list_deliver;
  assign out_after_pop = out_filled - {1'b0, out_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      out_filled <= '0;
    end else begin
      stage_valid <= stage_start;
      out_filled <= out_after_pop + (stage_valid ? (stage_last ? 2'd2 : 2'd1) : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!stream_active) begin
      stream_pending <= '0;
    end else begin
      stream_pending <= stream_pending + (stream_read ? stream_cost : 2'd0) - {1'b0, list_deliver};
    end
  end

  always_ff @(posedge clk) begin
    stage_last <= word_tag[2];
    if (merge_block) begin
      if (word_tag[0]) begin
        last_b <= word_keys[7];
      end else begin
        last_a <= word_keys[7];
      end
    end

    // A new run pair's first block wins over the finished merge's high half.
    if (merge_block && word_tag[1]) begin
      resident_keys <= word_keys;
    end else if (stage_valid) begin
      resident_keys <= merge_high;
    end

  end

  // Output queue
  // The queue moves only while a merge runs or streams, so its words load under that state
  // decode and a copy of stage_valid. The copy keeps the clock gate's enable off stage_valid,
  // which starts the block's worst setup path into these words. The finer load conditions stay
  // in the data path as before.
  logic out_stage_valid;
  logic out_open;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_stage_valid <= 1'b0;
    end else begin
      out_stage_valid <= stage_start;
    end
  end

  assign out_open = merge_running || stream_active || out_stage_valid;

  always_ff @(posedge clk) begin
    if (out_open) begin
      if (out_pop) begin
        out_words[0] <= out_words[1];
      end
      if (stage_valid) begin
        out_words[out_after_pop[0]] <= merge_low;
        if (stage_last) begin
          out_words[1] <= merge_high;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Tree construction

  // sorted list window, shared by tree construction and length assignment
  logic [8:0]  list_position;
  logic [5:0]  list_word;
  logic [7:0][21:0] list_window0;
  logic [7:0][21:0] list_window1;
  logic        list_valid0;
  logic        list_valid1;
  logic [21:0] list_key0;
  logic [21:0] list_key1;
  logic        list_ok1;
  logic [1:0]  list_advance;
  logic        list_shift;
  logic        list_discard;
  logic        list_free0;
  logic        list_free1;
  logic [5:0]  list_emitted;
  logic        assign_step;
  logic        assign_pair;
  logic [8:0]  leaves_left;
  logic [13:0] leaf0;
  logic [13:0] leaf1;
  logic        leaf0_ok;
  logic        leaf1_ok;
  logic        leaf_ready;

  logic [7:0]  tail;
  logic [7:0]  head;
  logic [4:0]  head_word;
  logic [4:0]  tail_word;
  logic [7:0]  queued;
  logic [1:0][7:0][15:0] ring;
  logic [7:0][15:0] head_window0;
  logic [7:0][15:0] head_window1;
  logic [7:0][15:0] head_window2;
  logic [2:0]  head_asked;
  logic        head_valid0;
  logic        head_valid1;
  logic        head_valid2;
  logic [13:0] node0;
  logic [13:0] node1;
  logic        node0_ok;
  logic        node1_ok;
  logic        node_ready;
  logic        spill_pending;
  logic [4:0]  spill_word;
  logic [5:0]  spilled_words;
  logic        spill_flushed;
  logic [7:0]  merges;

  logic        tree_step;
  logic        first_leaf;
  logic        second_leaf;
  logic [13:0] merged_weight;
  logic [1:0]  node_children;
  logic [1:0]  leaf_children;
  logic [1:0]  step_leaves;
  logic [1:0]  step_nodes;
  logic        head_shift;
  logic [4:0]  head_word_next;
  logic        head_request;
  logic [4:0]  head_request_word;
  logic        tree_spill;
  logic        tree_head_read;

  assign leaves_left = 9'd256 - list_position;
  assign head_word = head[7:3];
  assign tail_word = tail[7:3];

  // The tree step works on registered fronts: the next two leaves and the next two internal
  // nodes. Four candidates of each are read from the windows by the current pointers, and the
  // step only picks among them, with a bypass for the node it creates. The candidates lie at
  // offsets 0 to 3 from the pointer in a pair of words, so each one is an eight-way choice.
  logic [15:0][21:0] list_pair;
  logic [3:0][21:0] list_candidate;
  logic [3:0]       list_candidate_ok;
  logic [3:0][13:0] leaf_candidate;
  logic [3:0]       leaf_candidate_ok;
  logic             node_low_in_ring;
  logic             node_high_in_ring;
  logic [15:0][13:0] node_pair;
  logic [3:0][13:0] node_candidate;
  logic [3:0]       node_candidate_ok;

  assign list_pair = {list_window1, list_window0};
  assign node_low_in_ring = 6'(head_word) + 6'd1 >= 6'(tail_word);
  assign node_high_in_ring = 6'(head_word) + 6'd2 >= 6'(tail_word);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      node_pair[i] = node_low_in_ring ? ring[head_word[0]][i][13:0] : head_window0[i][13:0];
      node_pair[i + 8] = node_high_in_ring ? ring[~head_word[0]][i][13:0] : head_window1[i][13:0];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic list_high;
      logic node_high;
      list_candidate[k] = '0;
      node_candidate[k] = '0;
      for (int offset = 0; offset < 8; offset++) begin
        if (list_position[2:0] == 3'(offset)) begin
          list_candidate[k] = list_pair[offset + k];
        end
        if (head[2:0] == 3'(offset)) begin
          node_candidate[k] = node_pair[offset + k];
        end
      end
      list_high = {1'b0, list_position[2:0]} + 4'(k) >= 4'd8;
      node_high = {1'b0, head[2:0]} + 4'(k) >= 4'd8;
      list_candidate_ok[k] = list_high ? list_valid1 : list_valid0;
      leaf_candidate[k] = list_candidate[k][21:8];
      leaf_candidate_ok[k] = list_candidate_ok[k];
      if (node_high ? node_high_in_ring : node_low_in_ring) begin
        node_candidate_ok[k] = 9'(head) + 9'(k) < 9'(tail);
      end else begin
        node_candidate_ok[k] = node_high ? head_valid1 : head_valid0;
      end
    end
  end

  assign list_key0 = list_candidate[0];
  assign list_key1 = list_candidate[1];
  assign list_ok1 = list_candidate_ok[1];

  always_ff @(posedge clk) begin
    if (state != S_TREE) begin
      leaf0_ok <= 1'b0;
      leaf1_ok <= 1'b0;
      node0_ok <= 1'b0;
      node1_ok <= 1'b0;
    end else begin
      leaf0 <= leaf_candidate[step_leaves];
      leaf1 <= leaf_candidate[step_leaves + 2'd1];
      leaf0_ok <= leaf_candidate_ok[step_leaves];
      leaf1_ok <= leaf_candidate_ok[step_leaves + 2'd1];
      if (tree_step && queued == 8'(node_children)) begin
        node0 <= merged_weight;
        node0_ok <= 1'b1;
      end else begin
        node0 <= node_candidate[step_nodes];
        node0_ok <= node_candidate_ok[step_nodes];
      end
      if (tree_step && queued == 8'(node_children) + 8'd1) begin
        node1 <= merged_weight;
        node1_ok <= 1'b1;
      end else begin
        node1 <= node_candidate[step_nodes + 2'd1];
        node1_ok <= node_candidate_ok[step_nodes + 2'd1];
      end
    end
  end

  assign leaf_ready = (leaves_left == 9'd0) || (leaf0_ok && (leaves_left == 9'd1 || leaf1_ok));

  always_comb begin
    node_ready = (queued == 8'd0) || (node0_ok && (queued == 8'd1 || node1_ok));
  end

  // One merge a cycle, leaf first on equal weight. Only three sums are possible, so they are
  // formed beside the comparisons rather than after them. The sum is picked by AND-OR rather
  // than a mux, so that synthesis does not share one adder behind the comparison.
  logic [13:0] sum_leaves;
  logic [13:0] sum_mixed;
  logic [13:0] sum_nodes;

  assign sum_leaves = leaf0 + leaf1;
  assign sum_mixed = leaf0 + node0;
  assign sum_nodes = node0 + node1;

  always_comb begin
    first_leaf = (leaves_left != 9'd0) && (queued == 8'd0 || leaf0 <= node0);
    if (first_leaf) begin
      second_leaf = (leaves_left > 9'd1) && (queued == 8'd0 || leaf1 <= node0);
    end else begin
      second_leaf = (leaves_left != 9'd0) && (queued < 8'd2 || leaf0 <= node1);
    end
    merged_weight = ({14{first_leaf && second_leaf}} & sum_leaves)
                    | ({14{first_leaf != second_leaf}} & sum_mixed)
                    | ({14{!first_leaf && !second_leaf}} & sum_nodes);
    node_children = 2'(!first_leaf) + 2'(!second_leaf);
    leaf_children = 2'(first_leaf) + 2'(second_leaf);
  end

  assign tree_step = (state == S_TREE) && (merges != 8'(distinct - 9'd1)) && leaf_ready && node_ready;
  assign step_leaves = tree_step ? leaf_children : 2'd0;
  assign step_nodes = tree_step ? node_children : 2'd0;
  assign list_advance = tree_step ? leaf_children
                        : assign_step ? (assign_pair ? 2'd2 : 2'd1) : 2'd0;
  assign list_shift = {1'b0, list_position[2:0]} + {2'b0, list_advance} >= 4'd8;
  assign head_shift = tree_step && ({1'b0, head[2:0]} + {2'b0, node_children} >= 4'd8);
  assign head_word_next = head_shift ? head_word + 5'd1 : head_word;

  // Two-word windows. The list window takes the last merge pass's words in order and drops
  // those below the first present literal. Complete node words are fetched while they are
  // still in the ring, so the head never waits for them.
  logic [1:0] head_request_slot;
  logic [2:0] head_present;

  // A third word is fetched ahead, because node-node merges take a word every four cycles and
  // a read returns three cycles after it is issued.
  assign head_present = {head_valid2, head_valid1, head_valid0} | head_asked;
  // The take decision uses registered state only; a shift in the same cycle just steers the
  // word into the front slot.
  assign list_free0 = !list_valid0;
  assign list_free1 = !list_valid1;
  assign list_discard = list_emitted < list_word;
  assign list_deliver = stream_active && out_filled != 2'd0
                        && (list_discard || list_free0 || list_free1);

  always_comb begin
    head_request = 1'b0;
    head_request_slot = 1'b0;
    for (int k = 2; k >= 0; k--) begin
      if (!head_present[k] && 6'(head_word) + 6'(k) + 6'd1 <= 6'(tail_word)
          && 6'(head_word) + 6'(k) < spilled_words) begin
        head_request = 1'b1;
        head_request_slot = 2'(k);
      end
    end
    head_request_word = head_word + {3'd0, head_request_slot};
  end

  assign tree_spill = (state == S_TREE || state == S_TREE_FLUSH) && spill_pending;
  assign tree_head_read = (state == S_TREE) && !spill_pending && head_request;
  assign port_taken = tree_spill || tree_head_read;

  always_ff @(posedge clk) begin
    if (state == S_MERGE || state == S_DEPTH) begin
      list_position <= (state == S_MERGE) ? zero_entries : 9'd0;
      list_word <= (state == S_MERGE) ? 6'(zero_entries[8:3]) : 6'd0;
      list_valid0 <= 1'b0;
      list_valid1 <= 1'b0;
      list_emitted <= '0;
    end else begin
      list_position <= list_position + {7'b0, list_advance};
      if (list_shift) begin
        list_valid0 <= list_valid1;
        list_valid1 <= 1'b0;
        list_word <= list_word + 6'd1;
      end
      if (list_deliver) begin
        list_emitted <= list_emitted + 6'd1;
        if (!list_discard && (list_free0 || list_shift)) begin
          list_valid0 <= 1'b1;
        end else if (!list_discard) begin
          list_valid1 <= 1'b1;
          list_window1 <= out_words[0];
        end
      end
    end
  end

  // Front window words
  // Each front word has a block of its own, so that synthesis takes its whole load condition as
  // the clock enable rather than only the state test around it.
  always_ff @(posedge clk) begin
    if (stream_active) begin
      if (list_shift) begin
        list_window0 <= list_window1;
      end
      if (list_deliver && !list_discard && (list_free0 || list_shift)) begin
        list_window0 <= out_words[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_TREE) begin
      if (head_shift) begin
        head_window0 <= head_window1;
      end
      if (word_valid && word_tag == 4'd2 && word_index == head_word_next) begin
        for (int i = 0; i < 8; i++) begin
          head_window0[i] <= word_keys[i][15:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_MERGE) begin
      tail <= '0;
      head <= '0;
      queued <= '0;
      head_valid0 <= 1'b0;
      head_valid1 <= 1'b0;
      head_valid2 <= 1'b0;
      head_asked <= '0;
      spill_pending <= 1'b0;
      spilled_words <= '0;
      spill_flushed <= 1'b0;
      merges <= '0;
    end else begin
      if (tree_step) begin
        head <= head + {6'b0, node_children};
        tail <= tail + 8'd1;
        queued <= queued + 8'd1 - {6'b0, node_children};
        merges <= merges + 8'd1;
        ring[tail[3]][tail[2:0]] <= {node_children, merged_weight};
      end
      if (tree_step && tail[2:0] == 3'd7) begin
        spill_pending <= 1'b1;
        spill_word <= tail_word;
      end else if (state == S_TREE_FLUSH && !spill_pending && !spill_flushed) begin
        spill_flushed <= 1'b1;
        if (tail[2:0] != 3'd0) begin
          spill_pending <= 1'b1;
          spill_word <= tail_word;
        end
      end else if (tree_spill) begin
        spill_pending <= 1'b0;
        spilled_words <= spilled_words + 6'd1;
      end

      // head window
      begin
        logic [2:0] asked;
        asked = head_asked;
        if (tree_head_read) begin
          asked[head_request_slot] = 1'b1;
        end
        if (head_shift) begin
          head_valid0 <= head_valid1;
          head_valid1 <= head_valid2;
          head_valid2 <= 1'b0;
          head_window1 <= head_window2;
          asked = {1'b0, asked[2:1]};
        end
        if (state == S_TREE && word_valid && word_tag == 4'd2) begin
          for (int k = 0; k < 3; k++) begin
            if (word_index == head_word_next + 5'(k)) begin
              asked[k] = 1'b0;
            end
          end
          if (word_index == head_word_next) begin
            head_valid0 <= 1'b1;
          end else if (word_index == head_word_next + 5'd1) begin
            head_valid1 <= 1'b1;
            for (int i = 0; i < 8; i++) begin
              head_window1[i] <= word_keys[i][15:0];
            end
          end else if (word_index == head_word_next + 5'd2) begin
            head_valid2 <= 1'b1;
            for (int i = 0; i < 8; i++) begin
              head_window2[i] <= word_keys[i][15:0];
            end
          end
        end
        head_asked <= asked;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Depth histogram, walking the merges from the root down

  logic [7:0]  node;
  logic [4:0]  level;
  logic [7:0]  child_next;
  logic [7:0]  level_first;
  logic        level_first_valid;
  logic        depth_finished;
  logic [7:0][15:0] depth_window0;
  logic [7:0][15:0] depth_window1;
  logic        depth_valid0;
  logic        depth_valid1;
  logic        depth_pending;
  logic        depth_step;
  logic        depth_shift;
  logic [4:0]  depth_word_next;
  logic        depth_request;
  logic [4:0]  depth_request_word;
  logic [DEPTHS-1:0][8:0] depth_count;
  logic [4:0]  max_depth;
  logic        pair_node;
  logic [7:0]  node_low;
  logic [1:0]  children_high;
  logic [1:0]  children_low;
  logic [4:0]  level_high;
  logic [4:0]  level_low;
  logic [7:0]  first_after_high;
  logic        first_valid_after_high;
  logic [7:0]  child_after_high;
  logic [7:0]  first_after_low;
  logic        first_valid_after_low;
  logic [7:0]  child_after_low;

  // Two merges a cycle: nodes come in breadth-first order, so a node starts a new level
  // exactly when it is the first child recorded for that level.
  assign pair_node = node != 8'd0;
  assign node_low = node - 8'd1;
  assign depth_step = (state == S_DEPTH) && !depth_finished && depth_valid0
                      && (!pair_node || node[2:0] != 3'd0 || depth_valid1);
  assign depth_shift = depth_step && node[2:1] == 2'd0;
  assign depth_word_next = depth_shift ? node[7:3] - 5'd1 : node[7:3];
  assign children_high = depth_window0[node[2:0]][15:14];
  assign children_low = (node[2:0] == 3'd0) ? depth_window1[7][15:14] : depth_window0[node_low[2:0]][15:14];

  always_comb begin
    logic up_high;
    logic up_low;
    up_high = level_first_valid && node == level_first;
    level_high = level + {4'b0, up_high};
    first_after_high = level_first;
    first_valid_after_high = level_first_valid && !up_high;
    if (children_high != 2'd0 && !first_valid_after_high) begin
      first_after_high = child_next;
      first_valid_after_high = 1'b1;
    end
    child_after_high = child_next - {6'b0, children_high};
    up_low = first_valid_after_high && node_low == first_after_high;
    level_low = level_high + {4'b0, up_low};
    first_after_low = first_after_high;
    first_valid_after_low = first_valid_after_high && !up_low;
    if (children_low != 2'd0 && !first_valid_after_low) begin
      first_after_low = child_after_high;
      first_valid_after_low = 1'b1;
    end
    child_after_low = child_after_high - {6'b0, children_low};
  end

  always_comb begin
    depth_request = 1'b0;
    depth_request_word = node[7:3];
    if (state == S_DEPTH && !depth_pending && !depth_finished) begin
      if (!depth_valid0) begin
        depth_request = 1'b1;
      end else if (!depth_valid1 && node[7:3] != 5'd0) begin
        depth_request = 1'b1;
        depth_request_word = node[7:3] - 5'd1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Length limit and assignment

  logic [4:0]  limit_level;
  logic [4:0]  limit_found;
  logic [3:0]  max_length;
  logic [3:0]  max_length_found;

  // Per-level change of the depth histogram in the depth walk: two leaf groups a cycle
  logic [DEPTHS-1:0][3:0] depth_delta;

  always_comb begin
    for (int d = 0; d < DEPTHS; d++) begin
      depth_delta[d] = 4'd0;
      if (5'(d) == level_high + 5'd1) begin
        depth_delta[d] = depth_delta[d] + {2'b0, 2'd2 - children_high};
      end
      if (pair_node && 5'(d) == level_low + 5'd1) begin
        depth_delta[d] = depth_delta[d] + {2'b0, 2'd2 - children_low};
      end
    end
  end

  // Length limit in batches. One step splits the deepest leaf at j <= i-2 (-2 at i, +1 at
  // i-1, +2 at j+1, -1 at j). Since j is the deepest, the following steps expand that leaf
  // completely before touching another one, so k whole expansions of 2^e - 1 steps
  // (e = i-1-j) are taken at once: -2k(2^e-1) at i, +k(2^e-1) + k*2^e at i-1, -k at j.
  // k is capped by P >> e (P = pairs left at i), which never overshoots P / (2^e - 1).
  // When no whole expansion fits (P < 2^e), the leaf is expanded in part, one level a cycle:
  // it splits in two, and the first half is expanded whole when bit e-1 of P is set (-2^e at i,
  // +2^e at i-1, +1 at j+1, -1 at j) and left alone otherwise (-2 at i, +1 at i-1, +2 at j+1,
  // -1 at j). The next level's leaf is then the deepest one, so the walk needs no new search.
  logic        limit_apply;
  logic [4:0]  limit_target;
  logic [4:0]  limit_span;
  logic [7:0]  limit_batch;
  logic [7:0]  batch_found;
  logic [7:0]  limit_pairs;
  logic        limit_half;
  logic [7:0]  walk_pairs;
  logic        walk_on;
  logic [DEPTHS-1:0][9:0] limit_delta;
  logic [DEPTHS-1:0][8:0] count_delta;
  logic [8:0]  count_read_a;
  logic [8:0]  count_read_b;
  logic [8:0]  count_read_c;

  // one adder per depth, shared by the depth walk and the limit
  always_comb begin
    for (int d = 0; d < DEPTHS; d++) begin
      count_delta[d] = (state == S_DEPTH) ? {5'b0, depth_delta[d]} : limit_delta[d][8:0];
    end
  end

  always_comb begin
    logic [7:0] pairs_left;
    logic [7:0] pairs_cap;
    logic [4:0] span;
    pairs_left = count_read_a[8:1];
    span = limit_level - limit_found - 5'd1;
    pairs_cap = (span == 5'd1) ? pairs_left : pairs_left >> span;
    batch_found = (9'(pairs_cap) < count_read_b) ? pairs_cap : count_read_b[7:0];
  end

  // next level of a part expansion
  always_comb begin
    walk_pairs = limit_half ? limit_pairs & ~(8'd1 << (limit_span - 5'd1)) : limit_pairs - 8'd1;
    walk_on = limit_batch == 8'd0 && limit_span >= 5'd3 && walk_pairs != 8'd0;
  end

  // The target is at least two levels above the limited level, so the four places never
  // overlap, except that the level below the limited one may also be the one above the target.
  always_comb begin
    logic [9:0] expanded;
    logic [9:0] steps;
    logic [9:0] level_delta;
    logic [9:0] below_delta;
    logic [9:0] target_delta;
    logic [9:0] above_target_delta;
    expanded = 10'({2'b0, limit_batch} << limit_span);
    steps = expanded - {2'b0, limit_batch};
    if (limit_batch == 8'd0 && limit_half) begin
      level_delta = 10'd0 - (10'd1 << limit_span);
      below_delta = 10'd1 << limit_span;
      target_delta = 10'h3FF;
      above_target_delta = 10'd1;
    end else if (limit_batch == 8'd0) begin
      level_delta = 10'h3FE;
      below_delta = (limit_target + 5'd2 == limit_level) ? 10'd3 : 10'd1;
      target_delta = 10'h3FF;
      above_target_delta = 10'd2;
    end else begin
      level_delta = 10'd0 - {steps[8:0], 1'b0};
      below_delta = steps + expanded;
      target_delta = 10'd0 - {2'b0, limit_batch};
      above_target_delta = 10'd0;
    end
    for (int d = 0; d < DEPTHS; d++) begin
      if (5'(d) == limit_target) begin
        limit_delta[d] = target_delta;
      end else if (5'(d) == limit_level) begin
        limit_delta[d] = level_delta;
      end else if (5'(d) + 5'd1 == limit_level) begin
        limit_delta[d] = below_delta;
      end else if (5'(d) == limit_target + 5'd1) begin
        limit_delta[d] = above_target_delta;
      end else begin
        limit_delta[d] = 10'd0;
      end
    end
  end

  always_comb begin
    limit_found = 5'd1;
    for (int j = 1; j < DEPTHS; j++) begin
      if (5'(j) + 5'd2 <= limit_level && depth_count[j] != 9'd0) begin
        limit_found = 5'(j);
      end
    end
    max_length_found = 4'd1;
    for (int j = 1; j < 12; j++) begin
      if (depth_count[j] != 9'd0) begin
        max_length_found = 4'(j);
      end
    end
  end

  logic [21:0] assign_key;
  logic [3:0]  current_length;
  logic [8:0]  length_left;
  logic [11:1][3:0] lower_length;
  logic [3:0]  assign_level;
  logic [21:0] assign_key_second;
  logic        first_absent;
  logic        second_absent;
  logic [3:0]  length_first;
  logic [3:0]  length_second;
  logic [3:0]  length_after;
  logic [8:0]  left_after;
  logic [17:0] product;
  logic        factor_valid;
  logic [13:0] factor_count0;
  logic [13:0] factor_count1;
  logic [3:0]  factor_length0;
  logic [3:0]  factor_length1;
  logic        product_valid;
  logic [17:0] coded_bits;

  // two leaves a cycle
  assign assign_pair = list_position != 9'd255;
  assign assign_step = (state == S_ASSIGN) && list_position != 9'd256 && list_valid0
                       && (!assign_pair || list_ok1);
  assign assign_key = list_key0;
  assign assign_key_second = list_key1;

  // The walk starts at the zero counts, which get length 0, so every literal is written once
  // and the bank needs no clear.
  assign first_absent = list_position < zero_entries;
  assign second_absent = list_position + 9'd1 < zero_entries;

  // level of the second leaf
  always_comb begin
    if (first_absent || length_left >= 9'd2 || !assign_pair) begin
      assign_level = current_length;
    end else begin
      assign_level = lower_length[current_length];
    end
  end

  always_comb begin
    logic [8:0] second_left;
    length_first = current_length;
    if (first_absent) begin
      length_first = 4'd0;
      length_second = second_absent ? 4'd0 : current_length;
      second_left = second_absent ? length_left : length_left - 9'd1;
    end else if (length_left >= 9'd2 || !assign_pair) begin
      length_second = current_length;
      second_left = length_left - (assign_pair ? 9'd2 : 9'd1);
    end else begin
      length_second = assign_level;
      second_left = count_read_c - 9'd1;
    end
    if (second_left == 9'd0 && !second_absent) begin
      length_after = lower_length[assign_level];
      left_after = count_read_b;
    end else begin
      length_after = assign_level;
      left_after = second_left;
    end
  end

  always_comb begin
  end

  // code lengths by literal, clock-gated bank
  logic [255:0][3:0] code_length;
  logic        length_clock;
  logic        length_write;

  assign length_write = assign_step;

  hle_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (length_write),
    .test_enable (scan_en),
    .gated_clk   (length_clock)
  );

  // predecoded literal selects for the two write ports
  logic [15:0] first_row;
  logic [15:0] first_column;
  logic [15:0] second_row;
  logic [15:0] second_column;

  assign first_row = length_write ? 16'd1 << assign_key[7:4] : 16'd0;
  assign first_column = 16'd1 << assign_key[3:0];
  assign second_row = (length_write && assign_pair) ? 16'd1 << assign_key_second[7:4] : 16'd0;
  assign second_column = 16'd1 << assign_key_second[3:0];

  always_ff @(posedge length_clock) begin
    for (int s = 0; s < 256; s++) begin
      if (first_row[s / 16] && first_column[s % 16]) begin
        code_length[s] <= length_first;
      end else if (second_row[s / 16] && second_column[s % 16]) begin
        code_length[s] <= length_second;
      end
    end
  end

  logic [6:0]  pair_index;
  logic [3:0]  pair_length0;
  logic [3:0]  pair_length1;
  logic [6:0]  describe_pair_index;
  logic [6:0]  table_pair_index;

  assign pair_index = (state == S_DESC_RUN) ? describe_pair_index : table_pair_index;
  assign pair_length0 = code_length[{pair_index, 1'b0}];
  assign pair_length1 = code_length[{pair_index, 1'b1}];

  //--------------------------------------------------------------------------
  // Canonical codes, choice and table write

  logic [11:1][10:0] next_code;
  logic [3:0]  canon_length;

  // Two read ports into the depth histogram are shared between the limit (S_LIMIT) and the
  // length assignment with the canonical start codes. An index from a priority encoder only
  // shares a port whose read goes straight into a register.
  logic [4:0]  count_index_a;
  logic [4:0]  count_index_b;
  logic [4:0]  count_index_c;

  assign count_index_a = (state == S_LIMIT) ? limit_level : 5'(canon_length);
  assign count_index_b = (state == S_LIMIT) ? limit_found : 5'(lower_length[assign_level]);
  assign count_index_c = 5'(lower_length[current_length]);
  assign count_read_a = depth_count[count_index_a];
  assign count_read_b = depth_count[count_index_b];
  assign count_read_c = depth_count[count_index_c];
  logic [2:0]  choice_step;
  logic [14:0] stream_bound;
  logic [7:0]  tree_bound;
  logic [15:0] coded_bound;
  logic [15:0] raw_size;
  logic [2:0]  header_bound;
  logic        keep_coding;

  logic [7:0]  table_next;
  logic        fetch_valid;
  logic [6:0]  fetch_index;
  logic [3:0]  fetch_length0;
  logic [3:0]  fetch_length1;
  logic        entry_valid;
  logic        entry_advance;
  logic        fetch_advance;
  logic [10:0] code0;
  logic [10:0] code1;

  assign table_pair_index = table_next[6:0];
  assign entry_advance = !entry_valid || tables_free;
  assign fetch_advance = (state == S_TABLE) && table_next != 8'd128 && (!fetch_valid || entry_advance);
  assign table_we = entry_valid && tables_free;

  always_comb begin
    code0 = next_code[fetch_length0 == 4'd0 ? 4'd1 : fetch_length0];
    code1 = next_code[fetch_length1 == 4'd0 ? 4'd1 : fetch_length1];
    if (fetch_length0 == fetch_length1) begin
      code1 = code1 + 11'd1;
    end
  end

  //--------------------------------------------------------------------------
  // Description

  logic describe_start;
  logic describe_done;
  logic fse_read;
  logic fse_write;
  logic [5:0] fse_address;
  logic [5:0] fse_entry;

  hle_builder_describe u_describe (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (describe_start),
    .weight_count      (max_symbol),
    .max_length        (max_length),
    .pair_index        (describe_pair_index),
    .pair_length0      (pair_length0),
    .pair_length1      (pair_length1),
    .done              (describe_done),
    .description_ok    (desc_ok),
    .description_length(desc_length),
    .read_valid        (desc_read_valid),
    .read_address      (desc_read_address),
    .read_data         (desc_read_data),
    .fse_read          (fse_read),
    .fse_write         (fse_write),
    .fse_address       (fse_address),
    .fse_entry         (fse_entry),
    .fse_data          (ws_rdata[5:0])
  );

  assign describe_start = (state == S_DESC_WAIT) && desc_free;
  assign desc_done = describe_done;

  //--------------------------------------------------------------------------
  // Workspace port selection

  always_comb begin
    read_issue = 1'b0;
    read_address = '0;
    read_tag = '0;
    write_issue = 1'b0;
    write_address = '0;
    write_data = '0;
    // Internal nodes go to bank 1, because the last pass rereads its runs from bank 0.
    if (merge_read) begin
      read_issue = 1'b1;
      read_address = {source_bank, 5'(merge_base + read_offset)};
      read_tag = {1'b1, merge_last, merge_first, pick_b};
    end else if (merge_write) begin
      write_issue = 1'b1;
      write_address = {~out_count[5], out_count[4:0]};
      for (int i = 0; i < 8; i++) begin
        write_data[32 * i +: 32] = {10'b0, out_words[0][i]};
      end
    end else if (tree_spill) begin
      write_issue = 1'b1;
      write_address = {1'b1, spill_word};
      for (int i = 0; i < 8; i++) begin
        write_data[32 * i +: 32] = {16'b0, ring[spill_word[0]][i]};
      end
    end else if (tree_head_read) begin
      read_issue = 1'b1;
      read_address = {1'b1, head_request_word};
      read_tag = 4'd2;
    end else if (state == S_DESC_RUN) begin
      read_issue = fse_read;
      read_address = fse_address;
      write_issue = fse_write;
      write_address = fse_address;
      write_data[5:0] = fse_entry;
    end else if (state == S_DEPTH) begin
      read_issue = depth_request;
      read_address = {1'b1, depth_request_word};
      read_tag = 4'd3;
    end
  end

  //--------------------------------------------------------------------------
  // Control

  assign idle = state == S_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      build_done <= 1'b0;
      build_kind <= KIND_RAW;
      build_symbol <= '0;
      run_count <= '0;
      runs_finished <= 1'b0;
      read_phase <= 1'b0;
    end else begin
      build_done <= 1'b0;
      if (sorter_out_valid) begin
        run_count <= run_count + 6'd1;
        if (run_count == LAST_RUN) begin
          runs_finished <= 1'b1;
        end
      end
      read_phase <= (state == S_MERGE) ? ~read_phase : stream_read;
      case (state)
        S_IDLE: begin
          if (build_start) begin
            state <= S_COLLECT;
            run_count <= '0;
            runs_finished <= 1'b0;
          end
        end
        S_COLLECT: begin
          if (collect_drained) begin
            state <= S_EARLY;
          end
        end
        S_EARLY: begin
          build_symbol <= max_symbol;
          if (section_length == 14'd0) begin
            build_kind <= KIND_RAW;
            build_done <= 1'b1;
            state <= S_IDLE;
          end else if (distinct == 9'd1) begin
            build_kind <= KIND_RLE;
            build_done <= 1'b1;
            state <= S_IDLE;
          end else if (section_length < 14'd64) begin
            build_kind <= KIND_RAW;
            build_done <= 1'b1;
            state <= S_IDLE;
          end else begin
            state <= S_MERGE;
          end
        end
        S_MERGE: begin
          if (pass == 3'd5 && merge_empty) begin
            state <= S_TREE;
          end
        end
        S_TREE: begin
          if (merges == 8'(distinct - 9'd1)) begin
            state <= S_TREE_FLUSH;
          end
        end
        S_TREE_FLUSH: begin
          if (spill_flushed && !spill_pending) begin
            state <= S_DEPTH;
          end
        end
        S_DEPTH: begin
          if (depth_finished) begin
            state <= S_LIMIT;
          end
        end
        S_LIMIT: begin
          if (limit_level <= 5'd11 && !limit_apply) begin
            state <= S_ASSIGN;
          end
        end
        S_ASSIGN: begin
          if (list_position == 9'd256 && !factor_valid && !product_valid) begin
            state <= S_CANON;
          end
        end
        S_CANON: begin
          if (canon_length <= 4'd1) begin
            state <= S_CHOICE;
          end
        end
        S_CHOICE: begin
          if (choice_step == 3'd3) begin
            if (keep_coding) begin
              state <= S_TABLE;
            end else begin
              build_kind <= KIND_RAW;
              build_done <= 1'b1;
              state <= S_IDLE;
            end
          end
        end
        S_TABLE: begin
          if (table_next == 8'd128 && !fetch_valid && !entry_valid) begin
            state <= S_FINISH;
          end
        end
        S_FINISH: begin
          build_kind <= KIND_CODED;
          build_done <= 1'b1;
          state <= S_DESC_WAIT;
        end
        S_DESC_WAIT: begin
          if (desc_free) begin
            state <= S_DESC_RUN;
          end
        end
        S_DESC_RUN: begin
          if (describe_done) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // merge pass bookkeeping
  always_ff @(posedge clk) begin
    if (state == S_IDLE) begin
      pass <= 3'd1;
      out_count <= FIRST_OUT;
    end else if (state == S_COLLECT) begin
      if (merge_write) begin
        out_count <= out_count + 6'd1;
      end
    end else if (state == S_EARLY) begin
      pass <= FIRST_PASS;
      merge_base <= '0;
      read_a <= '0;
      read_b <= '0;
      reads_finished <= 1'b0;
    end else if (state == S_DEPTH) begin
      merge_base <= '0;
      read_a <= '0;
      read_b <= '0;
      reads_finished <= 1'b0;
    end else if (state == S_MERGE || stream_active) begin
      if (merge_read) begin
        if (merge_last) begin
          read_a <= '0;
          read_b <= '0;
          merge_base <= merge_base + {run_words[3:0], 1'b0};
          if (6'(merge_base) + {run_words, 1'b0} == 6'd32) begin
            reads_finished <= 1'b1;
          end
        end else if (pick_b) begin
          read_b <= read_b + 5'd1;
        end else begin
          read_a <= read_a + 5'd1;
        end
      end
      if (merge_write) begin
        out_count <= out_count + 6'd1;
      end
      // The next pass starts reading while the last words of this one drain: its first reads
      // are low words, written long before.
      if (reads_finished && pass != 3'd5) begin
        pass <= pass + 3'd1;
        merge_base <= '0;
        reads_finished <= 1'b0;
      end
    end
  end

  // depth walk
  always_ff @(posedge clk) begin
    if (state == S_TREE_FLUSH) begin
      node <= 8'(distinct - 9'd2);
      level <= '0;
      child_next <= 8'(distinct - 9'd3);
      level_first_valid <= 1'b0;
      depth_finished <= 1'b0;
      depth_valid0 <= 1'b0;
      depth_valid1 <= 1'b0;
      depth_pending <= 1'b0;
      depth_count <= '0;
    end else if (state == S_DEPTH) begin
      if (depth_request) begin
        depth_pending <= 1'b1;
      end
      if (depth_step) begin
        for (int d = 1; d < DEPTHS; d++) begin
          depth_count[d] <= depth_count[d] + count_delta[d];
        end
        if (pair_node) begin
          level <= level_low;
          level_first <= first_after_low;
          level_first_valid <= first_valid_after_low;
          child_next <= child_after_low;
        end else begin
          level <= level_high;
        end
        node <= node - 8'd2;
        if (node <= 8'd1) begin
          depth_finished <= 1'b1;
          max_depth <= (pair_node ? level_low : level_high) + 5'd1;
        end
      end
      if (depth_shift) begin
        depth_window0 <= depth_window1;
        depth_valid0 <= depth_valid1;
        depth_valid1 <= 1'b0;
      end
      if (word_valid && word_tag == 4'd3) begin
        depth_pending <= 1'b0;
        if (word_index == depth_word_next) begin
          depth_valid0 <= 1'b1;
          for (int i = 0; i < 8; i++) begin
            depth_window0[i] <= word_keys[i][15:0];
          end
        end else if (word_index == depth_word_next - 5'd1) begin
          depth_valid1 <= 1'b1;
          for (int i = 0; i < 8; i++) begin
            depth_window1[i] <= word_keys[i][15:0];
          end
        end
      end
    end else if (state == S_LIMIT) begin
      for (int l = 1; l < 12; l++) begin
        lower_length[l] <= 4'd1;
        for (int j = 1; j < l; j++) begin
          if (depth_count[j] != 9'd0) begin
            lower_length[l] <= 4'(j);
          end
        end
      end
      if (limit_apply) begin
        limit_apply <= walk_on;
        limit_target <= limit_target + 5'd1;
        limit_span <= limit_span - 5'd1;
        limit_pairs <= walk_pairs;
        limit_half <= ((walk_pairs >> (limit_span - 5'd2)) & 8'd1) != 8'd0;
        for (int d = 1; d < DEPTHS; d++) begin
          depth_count[d] <= depth_count[d] + count_delta[d];
        end
      end else if (limit_level <= 5'd11) begin
        max_length <= max_length_found;
      end else if (count_read_a == 9'd0) begin
        limit_level <= limit_level - 5'd1;
      end else begin
        limit_apply <= 1'b1;
        limit_target <= limit_found;
        limit_span <= limit_level - limit_found - 5'd1;
        limit_batch <= batch_found;
        limit_pairs <= count_read_a[8:1];
        limit_half <= limit_level - limit_found >= 5'd3
                      && ((count_read_a >> (limit_level - limit_found - 5'd1)) & 9'd1) != 9'd0;
      end
    end
    if (state == S_DEPTH && depth_finished) begin
      limit_level <= max_depth;
      limit_apply <= 1'b0;
    end
  end

  // length assignment, least frequent leaf first
  always_ff @(posedge clk) begin
    if (state == S_LIMIT) begin
      current_length <= max_length_found;
      length_left <= depth_count[max_length_found];
      product_valid <= 1'b0;
      factor_valid <= 1'b0;
      coded_bits <= '0;
    end else if (state == S_ASSIGN) begin
      factor_valid <= assign_step;
      factor_count0 <= assign_key[21:8];
      factor_length0 <= length_first;
      factor_count1 <= assign_pair ? assign_key_second[21:8] : 14'd0;
      factor_length1 <= length_second;
      product_valid <= factor_valid;
      product <= 18'(factor_count0 * factor_length0) + 18'(factor_count1 * factor_length1);
      if (product_valid) begin
        coded_bits <= coded_bits + product;
      end
      if (assign_step) begin
        current_length <= length_after;
        length_left <= left_after;
      end
    end
  end

  // canonical start codes, then the build-time choice
  always_ff @(posedge clk) begin
    if (state == S_LIMIT) begin
      canon_length <= max_length_found;
      next_code[max_length_found] <= '0;
      choice_step <= '0;
    end else if (state == S_ASSIGN || state == S_CANON) begin
      if (canon_length > 4'd1) begin
        next_code[canon_length - 4'd1] <= 11'((12'(next_code[canon_length]) + 12'(count_read_a)) >> 1);
        canon_length <= canon_length - 4'd1;
      end
    end else if (state == S_CHOICE) begin
      choice_step <= choice_step + 3'd1;
      if (choice_step == 3'd0) begin
        stream_bound <= 15'((coded_bits + 18'd39) >> 3);
        tree_bound <= (max_symbol <= 8'd128) ? 8'd1 + 8'((9'(max_symbol) + 9'd1) >> 1) : 8'd128;
        if (section_length <= 14'd31) begin
          raw_size <= 16'(section_length) + 16'd1;
        end else if (section_length <= 14'd4095) begin
          raw_size <= 16'(section_length) + 16'd2;
        end else begin
          raw_size <= 16'(section_length) + 16'd3;
        end
      end
      if (choice_step == 3'd1) begin
        coded_bound <= 16'(stream_bound) + 16'(tree_bound) + 16'd6;
      end
      if (choice_step == 3'd2) begin
        header_bound <= (coded_bound <= 16'd1023 && section_length <= 14'd1023) ? 3'd3 : 3'd4;
      end
    end else if (state == S_TABLE && entry_advance && fetch_valid) begin
      if (fetch_length0 != 4'd0 && fetch_length0 == fetch_length1) begin
        next_code[fetch_length0] <= next_code[fetch_length0] + 11'd2;
      end else begin
        if (fetch_length0 != 4'd0) begin
          next_code[fetch_length0] <= next_code[fetch_length0] + 11'd1;
        end
        if (fetch_length1 != 4'd0) begin
          next_code[fetch_length1] <= next_code[fetch_length1] + 11'd1;
        end
      end
    end
  end

  assign keep_coding = (17'(header_bound) + 17'(coded_bound) + 17'(section_threshold)) < 17'(raw_size);

  // table write pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      entry_valid <= 1'b0;
      table_next <= '0;
    end else if (state == S_CHOICE) begin
      fetch_valid <= 1'b0;
      entry_valid <= 1'b0;
      table_next <= '0;
    end else if (state == S_TABLE) begin
      if (entry_advance) begin
        entry_valid <= fetch_valid;
      end
      if (fetch_advance) begin
        fetch_valid <= 1'b1;
        table_next <= table_next + 8'd1;
      end else if (entry_advance) begin
        fetch_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_advance) begin
      fetch_index <= table_pair_index;
      fetch_length0 <= pair_length0;
      fetch_length1 <= pair_length1;
    end
    if (state == S_TABLE && entry_advance && fetch_valid) begin
      table_address <= fetch_index;
      table_data[15:0] <= (fetch_length0 == 4'd0) ? 16'd0 : {1'b0, fetch_length0, code0};
      table_data[31:16] <= (fetch_length1 == 4'd0) ? 16'd0 : {1'b0, fetch_length1, code1};
    end
  end

endmodule
