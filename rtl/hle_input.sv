// Input stream slave. Beats are taken into a two-entry queue straight from the pins, and the
// head of the queue is decoded one beat per cycle: configuration packets load the limit and the
// threshold, data beats feed the histogram lanes and are packed 32 literals to a literal-buffer
// word. A section ends at tlast or when it reaches its limit, and a new section only starts
// when the control allows it, so the queue absorbs the beat that arrives while we stall.

module hle_input (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [31:0]        s_axis_tdata,
  input  logic [3:0]         s_axis_tkeep,
  input  logic               s_axis_tuser,
  input  logic               s_axis_tlast,
  input  logic               s_axis_tvalid,
  output logic               s_axis_tready,

  input  logic               land_allow,
  input  logic               raw_hold,
  input  logic               raw_hold_half,
  input  logic [8:0]         raw_words_read,
  output logic               land_start,
  output logic               land_half,
  output logic               land_done,
  output logic [13:0]        land_length,
  output logic [13:0]        land_threshold,

  output logic [3:0]         hist_valid,
  output logic [3:0][7:0]    hist_symbol,

  output logic               lit_wr_valid,
  output logic               lit_wr_buffer,
  output logic [7:0]         lit_wr_address,
  output logic [255:0]       lit_wr_data,

  output logic               bist_accept,
  output logic               bist_request,
  input  logic               bist_release
);

  localparam logic [13:0] LimitMin = 14'd64;
  localparam logic [13:0] LimitMax = 14'd8192;

  // Port packet tracking
  logic port_handshake;
  logic port_first;
  logic port_bist;

  assign port_handshake = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_first <= 1'b1;
      port_bist <= 1'b0;
    end else if (port_handshake) begin
      port_first <= s_axis_tlast;
      if (port_first) begin
        port_bist <= s_axis_tuser & s_axis_tdata[31];
      end
    end
  end

  // The last beat of a BIST configuration packet closes the port in the next cycle, so it is
  // recognised at the pins rather than at the head of the queue.
  assign bist_accept = port_handshake & s_axis_tlast & (port_first ? (s_axis_tuser & s_axis_tdata[31]) : port_bist);

  logic bist_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_hold <= 1'b0;
    end else if (bist_accept) begin
      bist_hold <= 1'b1;
    end else if (bist_release) begin
      bist_hold <= 1'b0;
    end
  end

  // Beat queue
  logic [1:0]  queue_count;
  logic        queue_write_slot;
  logic        queue_read_slot;
  logic [31:0] queue_data [2];
  logic [3:0]  queue_keep [2];
  logic        queue_user [2];
  logic        queue_last [2];
  logic        queue_pop;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (queue_count != 2'd2 && queue_write_slot == i[0]) begin
        queue_data[i] <= s_axis_tdata;
        queue_keep[i] <= s_axis_tkeep;
        queue_user[i] <= s_axis_tuser;
        queue_last[i] <= s_axis_tlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_write_slot <= 1'b0;
      queue_read_slot <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, port_handshake} - {1'b0, queue_pop};
      if (port_handshake) begin
        queue_write_slot <= ~queue_write_slot;
      end
      if (queue_pop) begin
        queue_read_slot <= ~queue_read_slot;
      end
    end
  end

  // Ready
  logic opened;
  logic ready_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opened <= 1'b0;
    end else if (land_allow) begin
      opened <= 1'b1;
    end
  end

  // The queue must be empty after this cycle's pop, because a beat may still arrive now.
  assign ready_next = opened & ~bist_hold & ~bist_accept & ((queue_count == 2'd0) | (queue_count == 2'd1 & queue_pop));

  // The ready flop alone is cleared at once by reset, so no transfer happens while rst_n is low.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // Head decode
  logic        head_valid;
  logic [31:0] head_data;
  logic [3:0]  head_keep;
  logic        head_user;
  logic        head_last;

  assign head_valid = queue_count != 2'd0;
  assign head_data = queue_data[queue_read_slot];
  assign head_keep = queue_keep[queue_read_slot];
  assign head_user = queue_user[queue_read_slot];
  assign head_last = queue_last[queue_read_slot];

  logic        packet_open;
  logic        packet_config;
  logic        packet_bist;
  logic        section_open;
  logic [13:0] section_count;
  logic [13:0] section_limit;
  logic [13:0] section_threshold;
  logic [13:0] config_limit;
  logic [13:0] config_threshold;
  logic        start_guard;

  logic        head_config;
  logic [2:0]  head_literals;
  logic        can_start;
  logic        data_pop;
  logic        config_pop;
  logic [13:0] count_base;
  logic [13:0] count_new;
  logic [13:0] limit_used;
  logic        section_end;
  logic        word_write;
  logic        target_half;
  logic        word_held;

  assign head_config = packet_open ? packet_config : head_user;

  always_comb begin
    head_literals = 3'd4;
    if (head_last) begin
      head_literals = {2'b00, head_keep[0]} + {2'b00, head_keep[1]} + {2'b00, head_keep[2]} + {2'b00, head_keep[3]};
    end
  end

  // While the formatter still sends a raw section from the half we land in, a beat only goes
  // into a word that the formatter has already read, so its bytes are never overwritten.
  assign count_base = section_open ? section_count : 14'd0;
  assign target_half = section_open ? land_half : ~land_half;
  assign word_held = raw_hold & (target_half == raw_hold_half) & ({1'b0, count_base[12:5]} >= raw_words_read);

  // A control update takes a cycle or two, so one start per lowering of land_allow.
  assign can_start = land_allow & ~start_guard;
  assign config_pop = head_valid & head_config;
  assign data_pop = head_valid & ~head_config & (section_open | can_start) & ~word_held;
  assign queue_pop = config_pop | data_pop;

  assign count_new = count_base + {11'd0, head_literals};
  assign limit_used = section_open ? section_limit : config_limit;
  assign section_end = head_last | (count_new == limit_used);
  assign word_write = ((head_literals != 3'd0) & (count_new[4:0] == 5'd0)) | (section_end & (count_new[4:0] != 5'd0));

  // Configuration
  logic [13:0] limit_field;
  logic [13:0] limit_effective;

  assign limit_field = head_data[13:0];

  always_comb begin
    if (limit_field < LimitMin) begin
      limit_effective = LimitMin;
    end else if (limit_field > LimitMax) begin
      limit_effective = LimitMax;
    end else begin
      limit_effective = {limit_field[13:2], 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_limit <= LimitMax;
      config_threshold <= 14'd0;
    end else if (config_pop && !packet_open) begin
      config_limit <= limit_effective;
      config_threshold <= head_data[29:16];
    end
  end

  // Packet and section state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_config <= 1'b0;
      packet_bist <= 1'b0;
      section_open <= 1'b0;
      section_count <= 14'd0;
      land_half <= 1'b1;
      start_guard <= 1'b0;
    end else begin
      if (queue_pop) begin
        packet_open <= ~head_last;
        if (!packet_open) begin
          packet_config <= head_user;
          packet_bist <= head_user & head_data[31];
        end
      end

      if (data_pop) begin
        section_open <= ~section_end;
        section_count <= count_new;
      end

      if (data_pop && !section_open) begin
        land_half <= ~land_half;
        start_guard <= 1'b1;
      end else if (!land_allow) begin
        start_guard <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_pop && !section_open) begin
      section_limit <= config_limit;
      section_threshold <= config_threshold;
    end
  end

  // Hand-off pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_start <= 1'b0;
      land_done <= 1'b0;
      bist_request <= 1'b0;
      hist_valid <= 4'd0;
      lit_wr_valid <= 1'b0;
    end else begin
      land_start <= data_pop & ~section_open;
      land_done <= data_pop & section_end;
      bist_request <= config_pop & head_last & (packet_open ? packet_bist : head_data[31]);
      for (int k = 0; k < 4; k++) begin
        hist_valid[k] <= data_pop & (head_literals > k[2:0]);
      end
      lit_wr_valid <= data_pop & word_write;
    end
  end

  always_ff @(posedge clk) begin
    if (data_pop) begin
      land_length <= count_new;
      land_threshold <= section_open ? section_threshold : config_threshold;
      lit_wr_buffer <= count_base[12];
      lit_wr_address <= {~land_half ^ section_open, count_base[11:5]};
      for (int k = 0; k < 4; k++) begin
        hist_symbol[k] <= head_data[8*k +: 8];
      end
    end
  end

  // Literal word, one gated bank per 32-bit slot
  for (genvar slot = 0; slot < 8; slot++) begin : gen_slot
    logic slot_enable;
    logic slot_clk;

    assign slot_enable = data_pop & (count_base[4:2] == slot[2:0]);

    hle_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [31:0] slot_word;

    always_ff @(posedge slot_clk) begin
      slot_word <= head_data;
    end

    assign lit_wr_data[32*slot +: 32] = slot_word;
  end

endmodule
