// Output formatter. A packet is sent as a walk over segments (header, tree description, jump
// table, four streams, or raw literals), each cut into aligned chunks of up to eight bytes.
// A fetcher reads the description and the 256-bit stream and literal words ahead into a
// two-word buffer, and a packer shifts every chunk behind the bytes already waiting, so a 64-bit
// beat leaves each cycle. Beats go through a two-entry queue, so m_axis_tready only steers the
// queue pointers.

module hle_formatter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               fmt_valid,
  output logic               fmt_ready,
  input  logic [2:0]         fmt_kind,
  input  logic [13:0]        fmt_length,
  input  logic [7:0]         fmt_symbol,
  input  logic               fmt_lit_half,
  input  logic               fmt_str_half,
  input  logic [3:0][11:0]   fmt_stream_bytes,
  input  logic [7:0]         fmt_desc_length,
  input  logic [12:0]        fmt_bist_status,
  output logic               fmt_done,
  output logic               idle,

  output logic               desc_read_valid,
  output logic [3:0]         desc_read_address,
  input  logic [63:0]        desc_read_data,

  output logic [1:0]         str_read_valid,
  output logic [1:0][7:0]    str_read_address,
  input  logic [1:0]         str_read_ready,
  input  logic [1:0]         str_data_valid,
  input  logic [1:0][255:0]  str_data,

  output logic               raw_read_valid,
  output logic               raw_read_buffer,
  output logic [7:0]         raw_read_address,
  input  logic               raw_read_ready,
  input  logic               raw_data_valid,
  input  logic [255:0]       raw_data,
  output logic [8:0]         raw_words_read,

  output logic [63:0]        m_axis_tdata,
  output logic [7:0]         m_axis_tkeep,
  output logic               m_axis_tuser,
  output logic               m_axis_tlast,
  output logic               m_axis_tvalid,
  input  logic               m_axis_tready
);

  localparam logic [2:0] KindCompressed = 3'd0;
  localparam logic [2:0] KindRaw = 3'd1;
  localparam logic [2:0] KindRle = 3'd2;
  localparam logic [2:0] KindBist = 3'd3;

  typedef enum logic [2:0] {
    SegmentHeader,
    SegmentDesc,
    SegmentJump,
    SegmentStream,
    SegmentRaw,
    SegmentEnd
  } segment_t;

  typedef enum logic [1:0] {
    PhaseIdle,
    PhaseSum,
    PhaseHeader,
    PhaseRun
  } phase_t;

  // Entry
  phase_t      phase;
  logic        busy;
  logic [2:0]  kind;
  logic [13:0] length;
  logic [7:0]  symbol;
  logic        lit_half;
  logic        str_half;
  logic [11:0] stream_bytes [4];
  logic [7:0]  tree_bytes;
  logic [13:0] stream_sum;
  logic [63:0] header_chunk;
  logic [3:0]  header_count;
  logic        fmt_take;
  logic        bist_take;

  assign fmt_ready = ~busy;
  assign idle = ~busy;
  assign fmt_take = fmt_valid & ~busy;
  assign bist_take = fmt_take & (fmt_kind == KindBist);

  // Packet fields, loaded once per packet
  logic fields_clk;

  hle_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (fmt_take),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    kind <= fmt_kind;
    length <= fmt_length;
    symbol <= fmt_symbol;
    lit_half <= fmt_lit_half;
    str_half <= fmt_str_half;
    tree_bytes <= fmt_desc_length;
    for (int k = 0; k < 4; k++) begin
      stream_bytes[k] <= fmt_stream_bytes[k];
    end
  end

  // Header
  logic [13:0] compressed_size;
  logic        header_large;
  logic [1:0]  block_type;

  assign compressed_size = stream_sum + {6'd0, tree_bytes} + 14'd6;
  assign block_type = (kind == KindRle) ? 2'd1 : 2'd0;
  assign header_large = (compressed_size > 14'd1023) | (length > 14'd1023);

  always_ff @(posedge clk) begin
    if (phase == PhaseSum) begin
      stream_sum <= {2'b00, stream_bytes[0]} + {2'b00, stream_bytes[1]} + {2'b00, stream_bytes[2]} + {2'b00, stream_bytes[3]};
    end
    if (phase == PhaseHeader) begin
      header_chunk <= 64'd0;
      if (kind == KindCompressed) begin
        if (header_large) begin
          header_chunk[31:0] <= {compressed_size, length, 4'b1010};
          header_count <= 4'd4;
        end else begin
          header_chunk[23:0] <= {compressed_size[9:0], length[9:0], 4'b0110};
          header_count <= 4'd3;
        end
      end else if (length <= 14'd31) begin
        header_chunk[15:0] <= {symbol, length[4:0], 1'b0, block_type};
        header_count <= (kind == KindRle) ? 4'd2 : 4'd1;
      end else if (length <= 14'd4095) begin
        header_chunk[23:0] <= {symbol, length[11:0], 2'b01, block_type};
        header_count <= (kind == KindRle) ? 4'd3 : 4'd2;
      end else begin
        header_chunk[31:0] <= {symbol, 6'd0, length, 2'b11, block_type};
        header_count <= (kind == KindRle) ? 4'd4 : 4'd3;
      end
    end
  end

  // Word buffer
  logic [1:0]   buffer_count;
  logic         buffer_write_slot;
  logic         buffer_read_slot;
  logic         buffer_arrive;
  logic         buffer_pop;
  logic [255:0] buffer_word [2];
  logic [255:0] arrive_word;
  logic [255:0] head_word;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_buffer
    logic slot_clk;

    hle_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_arrive & (buffer_write_slot == slot[0])),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [255:0] slot_word;

    always_ff @(posedge slot_clk) begin
      slot_word <= arrive_word;
    end

    assign buffer_word[slot] = slot_word;
  end

  assign head_word = buffer_word[buffer_read_slot];

  always_ff @(posedge clk) begin
    if (!rst_n || phase == PhaseIdle) begin
      buffer_count <= 2'd0;
      buffer_write_slot <= 1'b0;
      buffer_read_slot <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {1'b0, buffer_arrive} - {1'b0, buffer_pop};
      if (buffer_arrive) begin
        buffer_write_slot <= ~buffer_write_slot;
      end
      if (buffer_pop) begin
        buffer_read_slot <= ~buffer_read_slot;
      end
    end
  end

  // Fetcher
  typedef enum logic [1:0] {
    TargetDesc,
    TargetStream0,
    TargetStream1,
    TargetRaw
  } target_t;

  segment_t    fetch_segment;
  logic [1:0]  fetch_stream;
  logic [8:0]  fetch_left;
  logic [7:0]  fetch_word;
  logic        request_valid;
  target_t     request_target;
  logic [7:0]  request_address;
  logic        request_buffer;
  logic        request_grant;
  logic        waiting;
  target_t     waiting_target;
  logic        desc_arrive;
  logic        fetch_issue;
  logic [1:0]  buffer_after;

  always_comb begin
    case (request_target)
      TargetDesc: request_grant = request_valid;
      TargetStream0: request_grant = request_valid & str_read_ready[0];
      TargetStream1: request_grant = request_valid & str_read_ready[1];
      default: request_grant = request_valid & raw_read_ready;
    endcase
  end

  always_comb begin
    case (waiting_target)
      TargetDesc: buffer_arrive = desc_arrive;
      TargetStream0: buffer_arrive = waiting & str_data_valid[0];
      TargetStream1: buffer_arrive = waiting & str_data_valid[1];
      default: buffer_arrive = waiting & raw_data_valid;
    endcase
    case (waiting_target)
      TargetDesc: arrive_word = {192'd0, desc_read_data};
      TargetStream0: arrive_word = str_data[0];
      TargetStream1: arrive_word = str_data[1];
      default: arrive_word = raw_data;
    endcase
  end

  assign buffer_after = buffer_count + {1'b0, buffer_arrive} - {1'b0, buffer_pop};
  assign fetch_issue = (phase == PhaseRun) & (fetch_segment != SegmentEnd) & ~request_valid & (~waiting | buffer_arrive) & (buffer_after != 2'd2);

  assign desc_read_valid = request_valid & (request_target == TargetDesc);
  assign desc_read_address = request_address[3:0];
  assign str_read_valid[0] = request_valid & (request_target == TargetStream0);
  assign str_read_valid[1] = request_valid & (request_target == TargetStream1);
  assign str_read_address[0] = request_address;
  assign str_read_address[1] = request_address;
  assign raw_read_valid = request_valid & (request_target == TargetRaw);
  assign raw_read_buffer = request_buffer;
  assign raw_read_address = request_address;

  // Word counts of the fetch segments
  logic [8:0] desc_words;
  logic [8:0] raw_words;
  logic [8:0] stream_words [4];

  assign desc_words = {4'd0, 5'(({1'b0, tree_bytes} + 9'd7) >> 3)};
  assign raw_words = 9'(({1'b0, length} + 15'd31) >> 5);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stream_words[k] = {2'b00, 7'(({1'b0, stream_bytes[k]} + 13'd31) >> 5)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      waiting <= 1'b0;
      desc_arrive <= 1'b0;
    end else begin
      if (fetch_issue) begin
        request_valid <= 1'b1;
      end else if (request_grant) begin
        request_valid <= 1'b0;
      end
      if (request_grant) begin
        waiting <= 1'b1;
      end else if (buffer_arrive) begin
        waiting <= 1'b0;
      end
      desc_arrive <= request_grant & (request_target == TargetDesc);
    end
  end

  always_ff @(posedge clk) begin
    if (request_grant) begin
      waiting_target <= request_target;
    end
  end

  // Raw words already read; the input may land the next section over them
  always_ff @(posedge clk) begin
    if (fmt_take) begin
      raw_words_read <= 9'd0;
    end else if (request_grant && request_target == TargetRaw) begin
      raw_words_read <= raw_words_read + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PhaseHeader) begin
      fetch_word <= 8'd0;
      fetch_stream <= 2'd0;
      if (kind == KindCompressed) begin
        fetch_segment <= SegmentDesc;
        fetch_left <= desc_words;
      end else if (kind == KindRaw && length != 14'd0) begin
        fetch_segment <= SegmentRaw;
        fetch_left <= raw_words;
      end else begin
        fetch_segment <= SegmentEnd;
        fetch_left <= 9'd0;
      end
    end else if (fetch_issue) begin
      case (fetch_segment)
        SegmentDesc: begin
          request_target <= TargetDesc;
          request_address <= {4'd0, fetch_word[3:0]};
        end
        SegmentStream: begin
          if (fetch_stream[1]) begin
            request_target <= TargetStream1;
          end else begin
            request_target <= TargetStream0;
          end
          request_address <= {str_half, fetch_stream[0], fetch_word[5:0]};
        end
        default: begin
          request_target <= TargetRaw;
          request_address <= {lit_half, fetch_word[6:0]};
          request_buffer <= fetch_word[7];
        end
      endcase

      if (fetch_left == 9'd1) begin
        fetch_word <= 8'd0;
        if (fetch_segment == SegmentDesc) begin
          fetch_segment <= SegmentStream;
          fetch_left <= stream_words[0];
        end else if (fetch_segment == SegmentStream && fetch_stream != 2'd3) begin
          fetch_stream <= fetch_stream + 2'd1;
          fetch_left <= stream_words[fetch_stream + 2'd1];
        end else begin
          fetch_segment <= SegmentEnd;
        end
      end else begin
        fetch_word <= fetch_word + 8'd1;
        fetch_left <= fetch_left - 9'd1;
      end
    end
  end

  // Chunk source
  segment_t    segment;
  logic [1:0]  segment_stream;
  logic [13:0] segment_left;
  logic [1:0]  chunk_position;
  logic        chunk_valid;
  logic [63:0] chunk_data;
  logic [3:0]  chunk_count;
  logic        chunk_last;
  logic        chunk_take;
  logic        segment_final;

  assign segment_final = segment_left <= 14'd8;

  always_comb begin
    chunk_valid = 1'b0;
    chunk_data = head_word[64*chunk_position +: 64];
    chunk_count = segment_final ? segment_left[3:0] : 4'd8;
    chunk_last = 1'b0;
    case (segment)
      SegmentHeader: begin
        chunk_valid = phase == PhaseRun;
        chunk_data = header_chunk;
        chunk_count = header_count;
        chunk_last = (kind == KindRle) | ((kind == KindRaw) & (length == 14'd0));
      end
      SegmentDesc: begin
        chunk_valid = buffer_count != 2'd0;
        chunk_data = head_word[63:0];
      end
      SegmentJump: begin
        chunk_valid = 1'b1;
        chunk_data = {16'd0, 4'd0, stream_bytes[2], 4'd0, stream_bytes[1], 4'd0, stream_bytes[0]};
        chunk_count = 4'd6;
      end
      SegmentStream: begin
        chunk_valid = buffer_count != 2'd0;
        chunk_last = segment_final & (segment_stream == 2'd3);
      end
      SegmentRaw: begin
        chunk_valid = buffer_count != 2'd0;
        chunk_last = segment_final;
      end
      default: begin
        chunk_valid = 1'b0;
      end
    endcase
  end

  assign buffer_pop = chunk_take & (((segment == SegmentDesc)) | (((segment == SegmentStream) | (segment == SegmentRaw)) & ((chunk_position == 2'd3) | segment_final)));

  always_ff @(posedge clk) begin
    if (phase == PhaseHeader) begin
      segment <= SegmentHeader;
      segment_stream <= 2'd0;
      chunk_position <= 2'd0;
    end else if (chunk_take) begin
      chunk_position <= chunk_position + 2'd1;
      segment_left <= segment_left - 14'd8;
      if (segment == SegmentHeader || segment == SegmentJump || segment_final) begin
        chunk_position <= 2'd0;
        case (segment)
          SegmentHeader: begin
            if (kind == KindCompressed) begin
              segment <= SegmentDesc;
              segment_left <= {6'd0, tree_bytes};
            end else if (kind == KindRaw && length != 14'd0) begin
              segment <= SegmentRaw;
              segment_left <= length;
            end else begin
              segment <= SegmentEnd;
            end
          end
          SegmentDesc: begin
            segment <= SegmentJump;
          end
          SegmentJump: begin
            segment <= SegmentStream;
            segment_left <= {2'b00, stream_bytes[0]};
          end
          SegmentStream: begin
            if (segment_stream == 2'd3) begin
              segment <= SegmentEnd;
            end else begin
              segment_stream <= segment_stream + 2'd1;
              segment_left <= {2'b00, stream_bytes[segment_stream + 2'd1]};
            end
          end
          default: begin
            segment <= SegmentEnd;
          end
        endcase
      end
    end
  end

  // Packer
  logic [55:0]  residue;
  logic [2:0]   fill;
  logic         flush_pending;
  logic         out_ready;
  logic [63:0]  chunk_mask;
  logic [119:0] combined;
  logic [3:0]   total;
  logic         emit;
  logic         push;
  logic [63:0]  push_data;
  logic [7:0]   push_keep;
  logic         push_last;
  logic         push_user;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      chunk_mask[8*b +: 8] = (b < chunk_count) ? 8'hFF : 8'h00;
    end
  end

  assign combined = {64'd0, residue} | ({56'd0, chunk_data & chunk_mask} << (8 * fill));
  assign total = {1'b0, fill} + chunk_count;
  assign emit = (total[3] | chunk_last) & ~flush_pending;
  assign chunk_take = chunk_valid & (phase == PhaseRun) & ~flush_pending & (~emit | out_ready);

  always_comb begin
    push = 1'b0;
    push_data = combined[63:0];
    push_keep = 8'hFF;
    push_last = 1'b0;
    push_user = 1'b0;
    if (bist_take) begin
      push = 1'b1;
      push_data = {50'd0, |fmt_bist_status, fmt_bist_status};
      push_last = 1'b1;
      push_user = 1'b1;
    end else if (flush_pending) begin
      push = out_ready;
      push_data = {8'd0, residue};
      push_keep = 8'hFF >> (4'd8 - {1'b0, fill});
      push_last = 1'b1;
    end else if (chunk_take && emit) begin
      push = 1'b1;
      if (total[3]) begin
        push_last = chunk_last & (total == 4'd8);
      end else begin
        push_keep = 8'hFF >> (4'd8 - total);
        push_last = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || phase == PhaseIdle) begin
      residue <= 56'd0;
      fill <= 3'd0;
      flush_pending <= 1'b0;
    end else if (flush_pending) begin
      if (out_ready) begin
        residue <= 56'd0;
        fill <= 3'd0;
        flush_pending <= 1'b0;
      end
    end else if (chunk_take) begin
      if (total[3]) begin
        residue <= combined[119:64];
        fill <= total[2:0];
        flush_pending <= chunk_last & (total != 4'd8);
      end else if (chunk_last) begin
        residue <= 56'd0;
        fill <= 3'd0;
      end else begin
        residue <= combined[55:0];
        fill <= total[2:0];
      end
    end
  end

  // Packet phase
  logic last_taken;

  assign last_taken = m_axis_tvalid & m_axis_tready & m_axis_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PhaseIdle;
      busy <= 1'b0;
      fmt_done <= 1'b0;
    end else begin
      fmt_done <= last_taken;
      if (fmt_take) begin
        busy <= 1'b1;
        if (!bist_take) begin
          phase <= PhaseSum;
        end
      end else if (last_taken) begin
        busy <= 1'b0;
      end
      case (phase)
        PhaseSum: phase <= PhaseHeader;
        PhaseHeader: phase <= PhaseRun;
        PhaseRun: begin
          if (push && push_last) begin
            phase <= PhaseIdle;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Output queue
  logic [63:0] out_data [2];
  logic [7:0]  out_keep [2];
  logic        out_last [2];
  logic        out_user [2];
  logic [1:0]  out_count;
  logic        out_write_slot;
  logic        out_read_slot;
  logic        out_pop;
  logic [1:0]  out_count_next;
  logic        out_valid_next;
  logic        out_full_next;

  assign out_pop = m_axis_tvalid & m_axis_tready;

  // Written out so that m_axis_tready passes one or two gates on its way to the queue state. A
  // push never meets a full queue, and the valid flop is high exactly when the queue holds a beat.
  assign out_valid_next = push | out_count[1] | (out_count[0] & ~m_axis_tready);
  assign out_full_next = ~m_axis_tready & (out_count[1] | (out_count[0] & push));
  assign out_count_next[1] = out_full_next;
  assign out_count_next[0] = ((out_count == 2'd0) & push) | (out_count[0] & (push ~^ m_axis_tready)) | (out_count[1] & m_axis_tready);

  for (genvar slot = 0; slot < 2; slot++) begin : gen_out
    logic        slot_clk;
    logic [63:0] slot_data;
    logic [7:0]  slot_keep;
    logic        slot_last;
    logic        slot_user;

    hle_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (out_write_slot == slot[0])),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= push_data;
      slot_keep <= push_keep;
      slot_last <= push_last;
      slot_user <= push_user;
    end

    assign out_data[slot] = slot_data;
    assign out_keep[slot] = slot_keep;
    assign out_last[slot] = slot_last;
    assign out_user[slot] = slot_user;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= 2'd0;
      out_write_slot <= 1'b0;
      out_read_slot <= 1'b0;
      out_ready <= 1'b0;
    end else begin
      out_count <= out_count_next;
      out_ready <= ~out_full_next;
      if (push) begin
        out_write_slot <= ~out_write_slot;
      end
      if (out_pop) begin
        out_read_slot <= ~out_read_slot;
      end
    end
  end

  // The valid flop alone is cleared at once by reset, so no transfer happens while rst_n is low.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= out_valid_next;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  assign m_axis_tdata = out_data[out_read_slot];
  assign m_axis_tkeep = out_keep[out_read_slot];
  assign m_axis_tlast = out_last[out_read_slot];
  assign m_axis_tuser = out_user[out_read_slot];

endmodule
