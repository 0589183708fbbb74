// Encode lane: packs the codes of one quarter into one of the four Huffman streams.
// Literals arrive last first, one per cycle, and each is looked up in the lane's own code table.
// Codes enter a 32-bit accumulator LSB first, which hands whole 32-bit pieces to the word register,
// and a full word goes to the lane's region of the stream buffer. After the last code we add the
// end marker, pad the word with zeros, write it and report the stream size.

module hle_encode_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         encode_start,
  input  logic         encode_str_half,
  input  logic [13:0]  encode_length,

  input  logic         lane_valid,
  input  logic [7:0]   lane_byte,
  input  logic         lane_last,
  output logic         lane_ready,

  input  logic         table_we,
  input  logic [6:0]   table_address,
  input  logic [31:0]  table_data,

  output logic         ct_ce,
  output logic         ct_we,
  output logic [7:0]   ct_address,
  output logic [31:0]  ct_wdata,
  // Bit 15 of a table entry is always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  ct_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         str_wr_valid,
  output logic [7:0]   str_wr_address,
  output logic [255:0] str_wr_data,
  input  logic         str_wr_ready,

  output logic         lane_done,
  output logic [11:0]  stream_bytes,
  output logic         overflow
);

  typedef enum logic [3:0] {
    IDLE,
    QUARTER,
    CHECK,
    CODE,
    DRAIN,
    MARK,
    TOTAL,
    PAD,
    FINISH
  } state_t;

  state_t state;

  logic [13:0] length_q;
  logic [11:0] quarter_q;
  logic        half_q;

  // Lookup pipeline
  logic        accept;
  logic        lookup_valid;
  logic        lookup_high;
  logic        lookup_last;
  logic        entry_valid;
  logic        entry_high;
  logic        entry_last;
  logic [29:0] entry_pair;
  logic [14:0] entry;

  // Accumulator
  logic [31:0] acc;
  logic [4:0]  acc_bits;
  logic [10:0] insert_code;
  logic [3:0]  insert_length;
  logic [42:0] merged;
  logic [5:0]  reach;
  logic        piece_full;
  logic        pad_write;
  logic        piece_load;
  logic        word_full;

  // Word register and counters
  logic [2:0]  piece_index;
  logic [6:0]  word_index;
  logic [5:0]  word_address;
  logic [14:0] total_bits;
  logic [11:0] total_bytes;

  assign lane_ready = state == CODE;
  assign accept = lane_valid && lane_ready;

  // Code table port, table writes only while idle
  always_comb begin
    ct_ce = accept || (table_we && state == IDLE);
    ct_we = table_we && state == IDLE;
    ct_wdata = table_data;
    if (accept) begin
      ct_address = {1'b0, lane_byte[7:1]};
    end else begin
      ct_address = {1'b0, table_address};
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      lane_done <= 1'b0;
    end else begin
      lane_done <= 1'b0;
      case (state)
        IDLE: begin
          if (encode_start) begin
            state <= QUARTER;
          end
        end
        QUARTER: begin
          state <= CHECK;
        end
        CHECK: begin
          if (length_q > 14'(quarter_q * LANE)) begin
            state <= CODE;
          end else begin
            state <= MARK;
          end
        end
        CODE: begin
          if (accept && lane_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (entry_valid && entry_last) begin
            state <= MARK;
          end
        end
        MARK: begin
          state <= TOTAL;
        end
        TOTAL: begin
          state <= PAD;
        end
        PAD: begin
          if (piece_index == 3'd0 && acc_bits == 5'd0) begin
            state <= FINISH;
          end else if (pad_write && piece_index == 3'd7) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (!str_wr_valid) begin
            state <= IDLE;
            lane_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (encode_start && state == IDLE) begin
      length_q <= encode_length;
      half_q <= encode_str_half;
    end
    if (state == QUARTER) begin
      quarter_q <= 12'((length_q + 14'd3) >> 2);
    end
  end

  // Table lookup, read data registered before use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      lookup_valid <= accept;
      entry_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_high <= lane_byte[0];
    lookup_last <= lane_last;
    if (lookup_valid) begin
      entry_high <= lookup_high;
      entry_last <= lookup_last;
      entry_pair <= {ct_rdata[30:16], ct_rdata[14:0]};
    end
  end

  assign entry = entry_high ? entry_pair[29:15] : entry_pair[14:0];

  // Code insert; an empty slot inserts nothing, the MARK step inserts the end marker
  always_comb begin
    if (entry_valid) begin
      insert_code = entry[10:0];
      insert_length = entry[14:11];
    end else begin
      insert_code = {10'd0, state == MARK};
      insert_length = {3'd0, state == MARK};
    end
  end

  assign merged = {11'd0, acc} | ({32'd0, insert_code} << acc_bits);
  assign reach = {1'b0, acc_bits} + {2'd0, insert_length};
  assign piece_full = reach[5];
  assign pad_write = state == PAD && (piece_index != 3'd0 || acc_bits != 5'd0) && (!str_wr_valid || str_wr_ready);
  assign piece_load = piece_full || pad_write;
  assign word_full = piece_load && piece_index == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n || (encode_start && state == IDLE)) begin
      acc <= 32'd0;
      acc_bits <= 5'd0;
      piece_index <= 3'd0;
      word_index <= 7'd0;
    end else begin
      if (pad_write) begin
        acc <= 32'd0;
        acc_bits <= 5'd0;
      end else if (piece_full) begin
        acc <= {21'd0, merged[42:32]};
        acc_bits <= reach[4:0];
      end else begin
        acc <= merged[31:0];
        acc_bits <= reach[4:0];
      end
      if (piece_load) begin
        piece_index <= piece_index + 3'd1;
      end
      if (word_full) begin
        word_index <= word_index + 7'd1;
      end
    end
  end

  // Stream word pieces, each behind its own clock gate
  for (genvar s = 0; s < 8; s++) begin : g_piece
    logic        piece_clk;
    logic [31:0] piece;

    hle_clock_gate u_gate (
      .clk         (clk),
      .enable      (piece_load && piece_index == 3'(s)),
      .test_enable (scan_en),
      .gated_clk   (piece_clk)
    );

    always_ff @(posedge piece_clk) begin
      piece <= merged[31:0];
    end

    assign str_wr_data[32*s +: 32] = piece;
  end

  // Stream write; words past 63 belong to the other half, so an overflowing lane drops them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      str_wr_valid <= 1'b0;
    end else if (word_full && !word_index[6]) begin
      str_wr_valid <= 1'b1;
    end else if (str_wr_ready) begin
      str_wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_full) begin
      word_address <= word_index[5:0];
    end
  end

  assign str_wr_address = {half_q, 1'(LANE), word_address};

  // Stream size after the end marker
  assign total_bits = {word_index, piece_index, acc_bits};
  assign total_bytes = 12'((total_bits + 15'd7) >> 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_bytes <= 12'd0;
      overflow <= 1'b0;
    end else if (state == TOTAL) begin
      if (total_bits > 15'd16384) begin
        stream_bytes <= 12'd2049;
        overflow <= 1'b1;
      end else begin
        stream_bytes <= total_bytes;
        overflow <= 1'b0;
      end
    end
  end

  // The word register is refilled in place, so the stream port must take a full word before
  // piece 0 of the next word lands, at least two cycles later.
  always @(posedge clk) begin
    if (rst_n) begin
      a_word_taken: assert (!(piece_load && piece_index == 3'd0 && str_wr_valid && !str_wr_ready));
    end
  end

endmodule
