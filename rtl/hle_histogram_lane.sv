// One histogram lane: counts one byte lane of the input in its regfile with a read-modify-write
// per cycle. A symbol is read in stage 0, its word registered in stage 2, incremented there and
// written in stage 3. The three words written after the read are forwarded, so repeated
// symbols count exactly. Collect reads the 64 words in order and writes zeros behind them.

module hle_histogram_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        count_valid,
  input  logic [7:0]  count_symbol,

  input  logic        collect_start,
  output logic        collect_valid,
  output logic [63:0] collect_data,
  output logic [5:0]  collect_index,

  input  logic        clear_start,
  output logic        busy,

  output logic        rf_ren,
  output logic [5:0]  rf_raddr,
  input  logic [63:0] rf_rdata,
  output logic        rf_wen,
  output logic [5:0]  rf_waddr,
  output logic [63:0] rf_wdata
);

  // Control state
  logic       count_valid_1;
  logic       count_valid_2;
  logic       write_valid;
  logic       history_valid_1;
  logic       history_valid_2;
  logic       collecting;
  logic [5:0] collect_address;
  logic       collect_read_1;
  logic       collect_read_2;
  logic       clearing;
  logic [5:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid_1 <= 1'b0;
      count_valid_2 <= 1'b0;
      write_valid <= 1'b0;
      history_valid_1 <= 1'b0;
      history_valid_2 <= 1'b0;
      collecting <= 1'b0;
      collect_address <= 6'd0;
      collect_read_1 <= 1'b0;
      collect_read_2 <= 1'b0;
      clearing <= 1'b0;
      clear_address <= 6'd0;
    end else begin
      count_valid_1 <= count_valid;
      count_valid_2 <= count_valid_1;
      write_valid <= count_valid_2;
      history_valid_1 <= write_valid;
      history_valid_2 <= history_valid_1;

      if (collect_start) begin
        collecting <= 1'b1;
        collect_address <= 6'd0;
      end else if (collecting) begin
        collect_address <= collect_address + 6'd1;
        if (collect_address == 6'd63) begin
          collecting <= 1'b0;
        end
      end
      collect_read_1 <= collecting;
      collect_read_2 <= collect_read_1;

      if (clear_start) begin
        clearing <= 1'b1;
        clear_address <= 6'd0;
      end else if (clearing) begin
        clear_address <= clear_address + 6'd1;
        if (clear_address == 6'd63) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  logic active;

  assign active = count_valid | count_valid_1 | count_valid_2 | write_valid | history_valid_1 | history_valid_2 | collecting | collect_read_1 | collect_read_2;
  assign busy = active | clearing | clear_start | collect_start;

  // Pipeline registers
  // Each stage loads only in the cycle that its valid bit moves in, and yosys gives each enable
  // its own clock gate. The history words load only when a later symbol will forward from them:
  // the first when the word just written matches one of the next two symbols, the second when it
  // matches the next one. A word that no symbol reads is never clocked.
  logic [7:0]  symbol_1;
  logic [7:0]  symbol_2;
  logic [63:0] read_word;
  logic [5:0]  write_address;
  logic [63:0] write_word;
  logic [5:0]  history_address_1;
  logic [63:0] history_word_1;
  logic [63:0] history_word_2;
  logic        forward_write;
  logic        forward_history_1;
  logic        forward_history_2;
  logic [5:0]  collect_address_1;
  logic        keep_history_1;
  logic        keep_history_2;

  assign keep_history_1 = write_valid & ((write_address == symbol_1[7:2]) | (write_address == count_symbol[7:2]));
  assign keep_history_2 = history_valid_1 & (history_address_1 == symbol_1[7:2]);

  // Forwarding matches are taken one stage early, against the words that will be in the write
  // and history registers when the symbol reaches stage 2.
  always_ff @(posedge clk) begin
    if (count_valid) begin
      symbol_1 <= count_symbol;
    end
    if (count_valid_1) begin
      symbol_2 <= symbol_1;
      forward_write <= count_valid_2 & (symbol_2[7:2] == symbol_1[7:2]);
      forward_history_1 <= write_valid & (write_address == symbol_1[7:2]);
      forward_history_2 <= keep_history_2;
    end
    if (count_valid_1 | collect_read_1) begin
      read_word <= rf_rdata;
    end
    if (write_valid) begin
      history_address_1 <= write_address;
    end
    if (keep_history_1) begin
      history_word_1 <= write_word;
    end
    if (keep_history_2) begin
      history_word_2 <= history_word_1;
    end
    if (collecting) begin
      collect_address_1 <= collect_address;
    end
  end

  // Increment
  logic [63:0] current_word;
  logic [15:0] current_count;
  logic [63:0] updated_word;

  always_comb begin
    if (forward_write) begin
      current_word = write_word;
    end else if (forward_history_1) begin
      current_word = history_word_1;
    end else if (forward_history_2) begin
      current_word = history_word_2;
    end else begin
      current_word = read_word;
    end
    current_count = current_word[16*symbol_2[1:0] +: 16];
    updated_word = current_word;
    // Each slot is written with a constant select. A variable-select store becomes a negative
    // shift in the Yosys netlist, and Verilator simulates that shift wrongly.
    for (int k = 0; k < 4; k++) begin
      if (symbol_2[1:0] == 2'(k)) begin
        updated_word[16*k +: 16] = current_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid_2) begin
      write_address <= symbol_2[7:2];
      write_word <= updated_word;
    end
  end

  // Collect output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_valid <= 1'b0;
    end else begin
      collect_valid <= collect_read_1;
    end
  end

  always_ff @(posedge clk) begin
    if (collect_read_1) begin
      collect_index <= collect_address_1;
    end
  end

  assign collect_data = read_word;

  // Regfile ports
  assign rf_ren = count_valid | collecting;
  assign rf_raddr = collecting ? collect_address : count_symbol[7:2];

  // The zero follows its read by a cycle, so the read never depends on same-cycle ordering.
  always_comb begin
    rf_wen = 1'b0;
    rf_waddr = write_address;
    rf_wdata = write_word;
    if (write_valid) begin
      rf_wen = 1'b1;
    end else if (collect_read_1) begin
      rf_wen = 1'b1;
      rf_waddr = collect_address_1;
      rf_wdata = 64'd0;
    end else if (clearing) begin
      rf_wen = 1'b1;
      rf_waddr = clear_address;
      rf_wdata = 64'd0;
    end
  end

endmodule
