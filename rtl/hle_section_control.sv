// Section control. Every section gets an entry in a four-deep in-order queue at its first beat,
// moves through build, encode and the final size check, and leaves the queue when the formatter
// takes it. The control owns the literal halves, the stream halves and the description register,
// and runs the BIST sequence once every earlier section has been sent.

module hle_section_control (
  input  logic              clk,
  input  logic              rst_n,

  output logic              land_allow,
  output logic              raw_hold,
  output logic              raw_hold_half,
  input  logic              land_start,
  input  logic              land_half,
  input  logic              land_done,
  input  logic [13:0]       land_length,
  input  logic [13:0]       land_threshold,
  input  logic              bist_accept,
  input  logic              bist_request,
  output logic              bist_release,

  output logic              hist_clear,
  input  logic              hist_busy,

  output logic              build_start,
  output logic [13:0]       build_length,
  output logic [13:0]       build_threshold,
  input  logic              collect_done,
  output logic              tables_free,
  input  logic              build_done,
  input  logic [1:0]        build_kind,
  input  logic [7:0]        build_symbol,
  output logic              desc_free,
  input  logic              desc_done,
  input  logic              desc_ok,
  input  logic [7:0]        desc_length,
  input  logic              builder_idle,

  output logic              encode_start,
  output logic [13:0]       encode_length,
  output logic              encode_lit_half,
  output logic              encode_str_half,
  input  logic              fetch_idle,
  input  logic [3:0]        lane_done,
  input  logic [3:0][11:0]  lane_stream_bytes,
  input  logic [3:0]        lane_overflow,

  output logic              fmt_valid,
  input  logic              fmt_ready,
  output logic [2:0]        fmt_kind,
  output logic [13:0]       fmt_length,
  output logic [7:0]        fmt_symbol,
  output logic              fmt_lit_half,
  output logic              fmt_str_half,
  output logic [3:0][11:0]  fmt_stream_bytes,
  output logic [7:0]        fmt_desc_length,
  output logic [12:0]       fmt_bist_status,
  input  logic              fmt_done,
  input  logic              fmt_idle,

  output logic              bist_start,
  input  logic              bist_finished,
  input  logic [12:0]       bist_status,
  output logic              bist_done,
  output logic              bist_fail
);

  localparam logic [1:0] KindCoded = 2'd0;
  localparam logic [1:0] KindRaw = 2'd1;
  localparam logic [1:0] KindRle = 2'd2;

  // Section queue
  logic [13:0] entry_length [4];
  logic [13:0] entry_threshold [4];
  logic [7:0]  entry_symbol [4];
  logic [1:0]  entry_kind [4];
  logic [3:0]  entry_lit_half;
  logic [3:0]  entry_str_half;
  logic [3:0]  entry_landed;
  logic [3:0]  entry_final;
  logic [3:0]  entry_encoded;
  logic [3:0]  entry_holds_lit;

  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [1:0]  land_index;
  logic [1:0]  build_index;
  logic [1:0]  done_index;

  // Coded sections waiting for their final choice, oldest first
  logic [1:0]  coded_entry [4];
  logic [1:0]  coded_head;
  logic [1:0]  coded_tail;
  logic [2:0]  coded_count;
  logic [1:0]  coded_front;

  assign coded_front = coded_entry[coded_head];

  // Resources
  logic [1:0]  lit_busy;
  logic [1:0]  str_busy;
  logic        str_next;
  logic        desc_busy;
  logic        desc_valid;
  logic        desc_ok_held;
  logic [7:0]  desc_length_held;
  logic        hist_dirty;
  logic        build_busy;
  logic        encode_pending;
  logic        encode_running;
  logic [1:0]  encode_entry;
  logic        encode_half;
  logic [3:0]  lanes_seen;
  logic [11:0] stream_bytes_held [2][4];
  logic [1:0]  overflow_held;

  // Formatter occupancy
  logic        fmt_active;
  logic        fmt_current_compressed;
  logic        fmt_current_str_half;

  // Start-up and BIST sequence
  typedef enum logic [2:0] {
    StateClear,
    StateClearWait,
    StateRun,
    StateBistWait,
    StateBistRun,
    StateBistSend,
    StateBistOut
  } state_t;

  state_t      state;
  logic        bist_pending;
  logic [12:0] bist_status_held;

  // Events of this cycle
  logic        build_go;
  logic        encode_go;
  logic        encode_finish;
  logic        choice_go;
  logic        choice_apply;
  logic        choice_raw;
  logic [1:0]  choice_entry;
  logic        fmt_take;
  logic        fmt_take_section;
  logic        bist_go;

  assign done_index = land_start ? queue_tail : land_index;

  // Build
  assign build_go = ((state == StateRun) | (state == StateBistWait)) & entry_landed[build_index] & ~build_busy & ~build_start & builder_idle & ~hist_busy;

  always_ff @(posedge clk) begin
    if (build_go) begin
      build_length <= entry_length[build_index];
      build_threshold <= entry_threshold[build_index];
    end
  end

  // Encode
  assign encode_go = encode_pending & ~encode_running & ~str_busy[str_next] & fetch_idle;
  assign encode_finish = encode_running & ((lanes_seen | lane_done) == 4'hF);

  always_ff @(posedge clk) begin
    if (encode_go) begin
      encode_length <= entry_length[encode_entry];
      encode_lit_half <= entry_lit_half[encode_entry];
      encode_str_half <= str_next;
    end
  end

  always_ff @(posedge clk) begin
    if (encode_finish) begin
      for (int k = 0; k < 4; k++) begin
        stream_bytes_held[encode_half][k] <= lane_stream_bytes[k];
      end
      overflow_held[encode_half] <= |lane_overflow;
    end
  end

  // Final choice in four steps: stream sums, sizes, coded total, compare
  logic        choice_busy;
  logic        choice_step_1;
  logic        choice_step_2;
  logic        choice_step_3;
  logic        choice_step_4;
  logic [1:0]  choice_index;
  logic        choice_half;
  logic [12:0] sum_low;
  logic [12:0] sum_high;
  logic        choice_fail;
  logic [7:0]  choice_tree;
  logic [13:0] choice_length;
  logic [13:0] choice_threshold;
  logic [15:0] compressed_size;
  logic [15:0] raw_size;
  logic [15:0] compare_size;
  logic        large_header;
  logic        choice_raw_result;

  assign choice_go = (coded_count != 3'd0) & entry_encoded[coded_front] & desc_valid & ~choice_busy;
  assign large_header = (compressed_size > 16'd1023) | (choice_length > 14'd1023);
  assign choice_apply = choice_step_4;
  assign choice_raw = choice_raw_result;
  assign choice_entry = choice_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_busy <= 1'b0;
      choice_step_1 <= 1'b0;
      choice_step_2 <= 1'b0;
      choice_step_3 <= 1'b0;
      choice_step_4 <= 1'b0;
    end else begin
      choice_step_1 <= choice_go;
      choice_step_2 <= choice_step_1;
      choice_step_3 <= choice_step_2;
      choice_step_4 <= choice_step_3;
      if (choice_go) begin
        choice_busy <= 1'b1;
      end else if (choice_step_4) begin
        choice_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (choice_go) begin
      choice_index <= coded_front;
      choice_half <= entry_str_half[coded_front];
      choice_length <= entry_length[coded_front];
      choice_threshold <= entry_threshold[coded_front];
      choice_tree <= desc_length_held;
      choice_fail <= overflow_held[entry_str_half[coded_front]] | ~desc_ok_held;
      sum_low <= {1'b0, stream_bytes_held[entry_str_half[coded_front]][0]} + {1'b0, stream_bytes_held[entry_str_half[coded_front]][1]};
      sum_high <= {1'b0, stream_bytes_held[entry_str_half[coded_front]][2]} + {1'b0, stream_bytes_held[entry_str_half[coded_front]][3]};
    end
    if (choice_step_1) begin
      compressed_size <= {3'd0, sum_low} + {3'd0, sum_high} + {8'd0, choice_tree} + 16'd6;
      if (choice_length <= 14'd31) begin
        raw_size <= {2'b00, choice_length} + 16'd1;
      end else if (choice_length <= 14'd4095) begin
        raw_size <= {2'b00, choice_length} + 16'd2;
      end else begin
        raw_size <= {2'b00, choice_length} + 16'd3;
      end
    end
    if (choice_step_2) begin
      compare_size <= compressed_size + {2'b00, choice_threshold} + (large_header ? 16'd4 : 16'd3);
    end
    if (choice_step_3) begin
      choice_raw_result <= choice_fail | (compare_size >= raw_size);
    end
  end

  // Formatter entry
  logic [1:0] head_kind;

  assign head_kind = entry_kind[queue_head];
  assign fmt_take_section = (state != StateBistSend) & (queue_count != 3'd0) & entry_final[queue_head] & ~fmt_active;
  assign fmt_valid = fmt_take_section | ((state == StateBistSend) & ~fmt_active);
  assign fmt_take = fmt_valid & fmt_ready;
  assign fmt_kind = (state == StateBistSend) ? 3'd3 : {1'b0, head_kind};
  assign fmt_length = entry_length[queue_head];
  assign fmt_symbol = entry_symbol[queue_head];
  assign fmt_lit_half = entry_lit_half[queue_head];
  assign fmt_str_half = entry_str_half[queue_head];
  assign fmt_desc_length = desc_length_held;
  assign fmt_bist_status = bist_status_held;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fmt_stream_bytes[k] = stream_bytes_held[entry_str_half[queue_head]][k];
    end
  end

  // BIST start condition: every earlier section sent and every unit quiet
  assign bist_go = (state == StateBistWait) & (queue_count == 3'd0) & ~fmt_active & fmt_idle & ~build_busy & builder_idle & ~encode_pending & ~encode_running & fetch_idle & ~hist_busy & ~choice_busy;

  // Queue and resource bookkeeping
  logic [1:0] lit_release;
  logic [1:0] str_release;

  always_comb begin
    lit_release = 2'b00;
    str_release = 2'b00;
    if (build_done && (build_kind == KindRle || (build_kind == KindRaw && entry_length[build_index] == 14'd0))) begin
      lit_release[entry_lit_half[build_index]] = 1'b1;
    end
    if (choice_apply) begin
      if (choice_raw) begin
        str_release[choice_half] = 1'b1;
      end else begin
        lit_release[entry_lit_half[choice_entry]] = 1'b1;
      end
    end
    // A raw section gives its literal half back when the formatter takes it, and the input
    // then lands the next section behind the formatter's raw reads (raw_hold).
    if (fmt_take && fmt_take_section && entry_holds_lit[queue_head]) begin
      lit_release[entry_lit_half[queue_head]] = 1'b1;
    end
    if (fmt_done && fmt_active && fmt_current_compressed) begin
      str_release[fmt_current_str_half] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      land_index <= 2'd0;
      build_index <= 2'd0;
      entry_landed <= 4'd0;
      entry_final <= 4'd0;
      entry_encoded <= 4'd0;
      entry_holds_lit <= 4'd0;
      coded_head <= 2'd0;
      coded_tail <= 2'd0;
      coded_count <= 3'd0;
      lit_busy <= 2'b00;
      str_busy <= 2'b00;
      str_next <= 1'b0;
      desc_busy <= 1'b0;
      desc_valid <= 1'b0;
      hist_dirty <= 1'b0;
      build_busy <= 1'b0;
      encode_pending <= 1'b0;
      encode_running <= 1'b0;
      lanes_seen <= 4'd0;
      fmt_active <= 1'b0;
      raw_hold <= 1'b0;
    end else begin
      // landing
      if (land_start) begin
        queue_tail <= queue_tail + 2'd1;
        land_index <= queue_tail;
        entry_landed[queue_tail] <= 1'b0;
        entry_final[queue_tail] <= 1'b0;
        entry_encoded[queue_tail] <= 1'b0;
        entry_holds_lit[queue_tail] <= 1'b0;
        hist_dirty <= 1'b1;
      end
      if (land_done) begin
        entry_landed[done_index] <= 1'b1;
      end
      if (collect_done) begin
        hist_dirty <= 1'b0;
      end

      // build
      if (build_go) begin
        build_busy <= 1'b1;
        entry_landed[build_index] <= 1'b0;
      end
      if (build_done) begin
        build_busy <= 1'b0;
        build_index <= build_index + 2'd1;
        if (build_kind == KindCoded) begin
          coded_tail <= coded_tail + 2'd1;
          encode_pending <= 1'b1;
          encode_entry <= build_index;
        end else begin
          entry_final[build_index] <= 1'b1;
          entry_holds_lit[build_index] <= (build_kind == KindRaw) & (entry_length[build_index] != 14'd0);
        end
      end

      // encode
      if (encode_go) begin
        encode_pending <= 1'b0;
        encode_running <= 1'b1;
        encode_half <= str_next;
        str_next <= ~str_next;
        lanes_seen <= 4'd0;
      end else if (encode_running) begin
        lanes_seen <= lanes_seen | lane_done;
      end
      if (encode_finish) begin
        encode_running <= 1'b0;
        entry_encoded[encode_entry] <= 1'b1;
      end

      // final choice
      if (choice_apply) begin
        coded_head <= coded_head + 2'd1;
        desc_valid <= 1'b0;
        entry_final[choice_entry] <= 1'b1;
        entry_holds_lit[choice_entry] <= choice_raw;
        if (choice_raw) begin
          desc_busy <= 1'b0;
        end
      end
      coded_count <= coded_count + {2'd0, build_done & (build_kind == KindCoded)} - {2'd0, choice_apply};

      // description register
      if (desc_done) begin
        desc_busy <= 1'b1;
        desc_valid <= 1'b1;
      end

      // output
      if (fmt_take && fmt_take_section) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, land_start} - {2'd0, fmt_take & fmt_take_section};
      if (fmt_take) begin
        fmt_active <= 1'b1;
      end else if (fmt_done) begin
        fmt_active <= 1'b0;
      end
      if (fmt_done && fmt_active && fmt_current_compressed) begin
        desc_busy <= 1'b0;
      end
      if (fmt_take && fmt_take_section && entry_holds_lit[queue_head]) begin
        raw_hold <= 1'b1;
      end else if (fmt_done) begin
        raw_hold <= 1'b0;
      end

      // halves
      lit_busy <= (lit_busy & ~lit_release) | ({1'b0, land_start & land_half} << 1) | {1'b0, land_start & ~land_half};
      str_busy <= (str_busy & ~str_release) | ({1'b0, encode_go & str_next} << 1) | {1'b0, encode_go & ~str_next};
    end
  end

  always_ff @(posedge clk) begin
    if (land_start) begin
      entry_lit_half[queue_tail] <= land_half;
    end
    if (land_done) begin
      entry_length[done_index] <= land_length;
      entry_threshold[done_index] <= land_threshold;
    end
    if (build_done) begin
      entry_kind[build_index] <= build_kind;
      entry_symbol[build_index] <= build_symbol;
      if (build_kind == KindCoded) begin
        coded_entry[coded_tail] <= build_index;
      end
    end
    if (encode_go) begin
      entry_str_half[encode_entry] <= str_next;
    end
    if (choice_apply) begin
      entry_kind[choice_entry] <= choice_raw ? KindRaw : KindCoded;
    end
    if (desc_done) begin
      desc_ok_held <= desc_ok;
      desc_length_held <= desc_length;
    end
    if (fmt_take) begin
      fmt_current_compressed <= fmt_take_section & (head_kind == KindCoded);
      fmt_current_str_half <= entry_str_half[queue_head];
      raw_hold_half <= entry_lit_half[queue_head];
    end
  end

  // Start-up clear and BIST sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= StateClear;
      bist_pending <= 1'b0;
      hist_clear <= 1'b0;
      bist_start <= 1'b0;
      bist_release <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      hist_clear <= 1'b0;
      bist_start <= 1'b0;
      bist_release <= 1'b0;
      if (bist_request) begin
        bist_pending <= 1'b1;
      end

      case (state)
        StateClear: begin
          hist_clear <= 1'b1;
          state <= StateClearWait;
        end
        StateClearWait: begin
          if (!hist_busy && !hist_clear) begin
            state <= StateRun;
            if (bist_pending) begin
              bist_release <= 1'b1;
              bist_pending <= 1'b0;
            end
          end
        end
        StateRun: begin
          if (bist_pending || bist_request) begin
            state <= StateBistWait;
          end
        end
        StateBistWait: begin
          if (bist_go) begin
            bist_start <= 1'b1;
            state <= StateBistRun;
          end
        end
        StateBistRun: begin
          if (bist_finished) begin
            state <= StateBistSend;
          end
        end
        StateBistSend: begin
          if (fmt_take) begin
            bist_done <= 1'b1;
            bist_fail <= |bist_status_held;
            state <= StateBistOut;
          end
        end
        StateBistOut: begin
          if (fmt_done) begin
            state <= StateClear;
          end
        end
        default: begin
          state <= StateClear;
        end
      endcase

      // The pins fall in the cycle after the BIST packet's last beat is accepted.
      if (bist_accept) begin
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bist_finished) begin
      bist_status_held <= bist_status;
    end
  end

  // Registered grants
  logic land_allow_next;

  assign land_allow_next = (state == StateRun) & ~bist_pending & ~bist_request & ~hist_dirty & ~land_start & ~hist_busy & ~lit_busy[~land_half] & (queue_count != 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_allow <= 1'b0;
      build_start <= 1'b0;
      encode_start <= 1'b0;
      tables_free <= 1'b0;
      desc_free <= 1'b0;
    end else begin
      land_allow <= land_allow_next;
      build_start <= build_go;
      encode_start <= encode_go;
      tables_free <= ~encode_pending & ~encode_running & ~(build_done & (build_kind == KindCoded)) & ~encode_go;
      desc_free <= ~desc_busy & ~desc_done;
    end
  end

endmodule
