// Literal fetch: owns both literal buffers and feeds the four encode lanes.
// Input words are written at once, and every other access waits for a buffer that is not being
// written. Each lane keeps two words of its quarter, which may lie in either buffer or span both,
// and sends one byte per cycle from the last literal down to the first. Lane reads and the
// formatter's raw reads share one read per cycle.

module hle_literal_fetch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             lit_wr_valid,
  input  logic             lit_wr_buffer,
  input  logic [7:0]       lit_wr_address,
  input  logic [255:0]     lit_wr_data,

  output logic [1:0]       lb_ce,
  output logic [1:0]       lb_we,
  output logic [1:0][7:0]  lb_address,
  output logic [1:0][255:0] lb_wdata,
  input  logic [1:0][255:0] lb_rdata,

  input  logic             encode_start,
  input  logic [13:0]      encode_length,
  input  logic             encode_lit_half,

  output logic [3:0]       lane_valid,
  output logic [3:0][7:0]  lane_byte,
  output logic [3:0]       lane_last,
  input  logic [3:0]       lane_ready,

  input  logic             raw_read_valid,
  input  logic             raw_read_buffer,
  input  logic [7:0]       raw_read_address,
  output logic             raw_read_ready,
  output logic             raw_data_valid,
  output logic [255:0]     raw_data,

  output logic             idle
);

  // Quarter setup, one step per cycle
  logic [3:0]       setup_step;
  logic [13:0]      length_q;
  logic             half_q;
  logic [11:0]      quarter_q;
  logic [3:0][12:0] first_byte;
  logic [3:0][13:0] end_byte;
  logic [3:0]       nonempty;

  // Per lane state
  logic [3:0]       request_on;
  logic [3:0][7:0]  request_word;
  logic [3:0]       output_on;
  logic [3:0][12:0] output_byte;
  logic [3:0][1:0]  slot_valid;
  logic [3:0]       write_slot;
  logic [3:0]       read_slot;

  // Read arbiter
  logic [1:0]       write_block;
  logic [3:0]       lane_request;
  logic [3:0]       lane_urgent;
  logic [3:0]       lane_room;
  logic [3:0]       lane_grant;
  logic             raw_request;
  logic             raw_grant;
  logic             raw_turn;
  logic             read_any;
  logic             read_buffer;
  logic [7:0]       read_address;
  logic [7:0]       grant_word;
  logic [3:0]       lane_return;
  logic             return_buffer;
  logic [255:0]     return_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_step <= 4'd0;
    end else begin
      setup_step <= {setup_step[2:0], encode_start};
    end
  end

  always_ff @(posedge clk) begin
    if (encode_start) begin
      length_q <= encode_length;
      half_q <= encode_lit_half;
    end
    if (setup_step[0]) begin
      quarter_q <= 12'((length_q + 14'd3) >> 2);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_setup
    logic [13:0] limit;

    assign limit = 14'(first_byte[k]) + 14'(quarter_q);

    always_ff @(posedge clk) begin
      if (setup_step[1]) begin
        first_byte[k] <= 13'(quarter_q * k);
      end
      if (setup_step[2]) begin
        nonempty[k] <= length_q > 14'(first_byte[k]);
        if (limit > length_q) begin
          end_byte[k] <= length_q;
        end else begin
          end_byte[k] <= limit;
        end
      end
    end
  end

  // Arbitration: input writes first, then one read a cycle. A lane with eight bytes or fewer
  // left goes first, otherwise lanes and raw reads take turns.
  always_comb begin
    write_block = 2'b00;
    if (lit_wr_valid) begin
      write_block[lit_wr_buffer] = 1'b1;
    end
  end

  assign raw_request = raw_read_valid && !write_block[raw_read_buffer];

  always_comb begin
    lane_grant = 4'b0000;
    if (lane_urgent != 4'b0000) begin
      lane_grant = lane_urgent & -lane_urgent;
    end else if (!(raw_request && raw_turn)) begin
      lane_grant = lane_request & -lane_request;
    end
  end

  assign raw_grant = raw_request && lane_grant == 4'b0000;
  assign read_any = raw_grant || lane_grant != 4'b0000;

  always_comb begin
    grant_word = request_word[0];
    for (int k = 1; k < 4; k++) begin
      if (lane_grant[k]) begin
        grant_word = request_word[k];
      end
    end
    if (raw_grant) begin
      read_buffer = raw_read_buffer;
      read_address = raw_read_address;
    end else begin
      read_buffer = grant_word[7];
      read_address = {half_q, grant_word[6:0]};
    end
  end

  assign raw_read_ready = raw_grant;

  // Buffer ports
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lb_ce[b] = write_block[b] || (read_any && read_buffer == 1'(b));
      lb_we[b] = write_block[b];
      lb_wdata[b] = lit_wr_data;
      if (write_block[b]) begin
        lb_address[b] = lit_wr_address;
      end else begin
        lb_address[b] = read_address;
      end
    end
  end

  // Read data comes back the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_turn <= 1'b0;
      lane_return <= 4'b0000;
      raw_data_valid <= 1'b0;
    end else begin
      lane_return <= lane_grant;
      raw_data_valid <= raw_grant;
      if (raw_grant) begin
        raw_turn <= 1'b0;
      end else if (lane_grant != 4'b0000) begin
        raw_turn <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    return_buffer <= read_buffer;
  end

  assign return_data = lb_rdata[return_buffer];
  assign raw_data = return_data;

  // Lanes
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [1:0][7:0] slot_byte;
    logic            emit;
    logic            last_byte;
    logic            pop;
    logic [7:0]      first_word;

    assign first_word = first_byte[k][12:5];

    // Room for one more word, counting the one on its way
    assign lane_room[k] = slot_valid[k] == 2'b00 || (slot_valid[k] != 2'b11 && !lane_return[k]);
    assign lane_request[k] = request_on[k] && lane_room[k] && !write_block[request_word[k][7]];
    assign lane_urgent[k] = lane_request[k] && (slot_valid[k] == 2'b00 || output_byte[k][4:3] == 2'b00);

    // Word requests, last word of the quarter first
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_on[k] <= 1'b0;
      end else if (setup_step[3]) begin
        request_on[k] <= nonempty[k];
      end else if (lane_grant[k] && request_word[k] == first_word) begin
        request_on[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (setup_step[3]) begin
        request_word[k] <= 8'((end_byte[k] - 14'd1) >> 5);
      end else if (lane_grant[k]) begin
        request_word[k] <= request_word[k] - 8'd1;
      end
    end

    // Two word slots, filled and drained in turn
    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic         slot_clk;
      logic [255:0] word;

      hle_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_return[k] && write_slot[k] == 1'(s)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        word <= return_data;
      end

      assign slot_byte[s] = word[8*output_byte[k][4:0] +: 8];
    end

    assign emit = output_on[k] && slot_valid[k][read_slot[k]] && (!lane_valid[k] || lane_ready[k]);
    assign last_byte = output_byte[k] == first_byte[k];
    assign pop = emit && (output_byte[k][4:0] == 5'd0 || last_byte);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[k] <= 2'b00;
        write_slot[k] <= 1'b0;
        read_slot[k] <= 1'b0;
        output_on[k] <= 1'b0;
        lane_valid[k] <= 1'b0;
      end else begin
        if (lane_return[k]) begin
          slot_valid[k][write_slot[k]] <= 1'b1;
          write_slot[k] <= !write_slot[k];
        end
        if (pop) begin
          slot_valid[k][read_slot[k]] <= 1'b0;
          read_slot[k] <= !read_slot[k];
        end
        if (setup_step[3]) begin
          output_on[k] <= nonempty[k];
        end else if (emit && last_byte) begin
          output_on[k] <= 1'b0;
        end
        if (emit) begin
          lane_valid[k] <= 1'b1;
        end else if (lane_ready[k]) begin
          lane_valid[k] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (setup_step[3]) begin
        output_byte[k] <= 13'(end_byte[k] - 14'd1);
      end else if (emit) begin
        output_byte[k] <= output_byte[k] - 13'd1;
      end
      if (emit) begin
        lane_byte[k] <= slot_byte[read_slot[k]];
        lane_last[k] <= last_byte;
      end
    end
  end

  assign idle = setup_step == 4'd0 && output_on == 4'b0000 && lane_valid == 4'b0000;

endmodule
