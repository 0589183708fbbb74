// Huffman weight description of one coded section.
// We count the weights, normalize them to a 64-entry FSE table, write the NCount header and the
// two-state FSE bitstream into the description register, then keep that form or overwrite it with
// the direct 4-bit form, whichever is shorter. Weights are read two at a time from the builder.
module hle_builder_describe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [7:0]  weight_count,
  input  logic [3:0]  max_length,
  output logic [6:0]  pair_index,
  input  logic [3:0]  pair_length0,
  input  logic [3:0]  pair_length1,
  output logic        done,
  output logic        description_ok,
  output logic [7:0]  description_length,
  input  logic        read_valid,
  input  logic [3:0]  read_address,
  output logic [63:0] read_data,
  output logic        fse_read,
  output logic        fse_write,
  output logic [5:0]  fse_address,
  output logic [5:0]  fse_entry,
  input  logic [5:0]  fse_data
);

  typedef enum logic [3:0] {
    D_IDLE,
    D_COUNT,
    D_NORMALIZE,
    D_ADJUST,
    D_HEADER,
    D_NCOUNT,
    D_NCOUNT_PAD,
    D_SPREAD,
    D_STATES,
    D_ENCODE,
    D_FLUSH,
    D_DECIDE,
    D_DIRECT,
    D_FINISH
  } phase_t;

  phase_t phase;

  logic [7:0] count_n;
  logic [3:0] length_max;
  logic [6:0] last_pair;

  assign last_pair = 7'((count_n - 8'd1) >> 1);

  // pair fetch, registered
  logic       pair_request;
  logic [7:0] pair_counter;
  logic       pair_valid;
  logic [6:0] pair_at;
  logic [3:0] pair_weight0;
  logic [3:0] pair_weight1;
  logic       pair_second;

  assign pair_second = {pair_at, 1'b1} < count_n;

  function automatic logic [3:0] to_weight(input logic [3:0] length, input logic [3:0] longest);
    return (length == 4'd0) ? 4'd0 : 4'(longest + 4'd1 - length);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pair_request;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_request) begin
      pair_at <= pair_counter[6:0];
      pair_weight0 <= to_weight(pair_length0, length_max);
      pair_weight1 <= to_weight(pair_length1, length_max);
    end
  end

  // weight statistics and normalized counts
  logic [11:0][7:0] weight_total;
  logic [11:0][6:0] norm;
  logic [3:0] norm_index;
  logic [6:0] norm_read;
  logic [3:0] value;
  logic [2:0] divide_step;
  logic [7:0] remainder;
  logic [4:0] quotient;
  logic [7:0] norm_sum;
  logic [7:0] best_total;
  logic [3:0] best_value;
  logic [3:0] last_value;
  logic [3:0] used_values;
  logic       fse_possible;

  logic [8:0] doubled;
  logic       quotient_bit;
  assign doubled = {remainder, 1'b0};
  assign quotient_bit = doubled >= {1'b0, count_n};

  // bit writer
  logic [23:0] bit_buffer;
  logic [4:0]  bit_count;
  logic [7:0]  byte_pointer;
  logic        overflow;
  logic        append_valid;
  logic [15:0] append_value;
  logic [4:0]  append_bits;
  logic        pad_request;
  logic        writer_ready;
  logic        drain;
  logic        byte_write;
  logic [6:0]  byte_address;
  logic [7:0]  byte_data;
  logic        header_write;
  logic [7:0]  header_byte;
  logic        direct_write;

  logic        append_pending;
  logic [15:0] pending_value;
  logic [4:0]  pending_bits;
  logic        pad_fire;

  // Appends are registered once before they enter the buffer, to keep the field arithmetic
  // and the buffer shift in separate cycles.
  assign drain = bit_count >= 5'd8;
  assign writer_ready = !drain && !append_pending;
  assign pad_fire = pad_request && writer_ready && bit_count != 5'd0;

  // NCount state
  logic [3:0] symbol;
  logic       previous_zero;
  logic [1:0] zero_run;
  logic [7:0] remaining;
  logic [7:0] threshold;
  logic [3:0] table_bits;
  logic [7:0] count_code;
  logic [7:0] count_limit;
  logic [7:0] remaining_after;
  logic [7:0] threshold_after;
  logic [3:0] table_bits_after;
  logic [4:0] count_bits;

  // The shifted and unshifted codes are formed side by side. The threshold drops to the
  // highest power of two not above the new remaining count.
  always_comb begin
    logic [7:0] plain_code;
    count_limit = 8'(({threshold, 1'b0}) - 9'd1 - {1'b0, remaining});
    remaining_after = remaining - {1'b0, norm_read};
    plain_code = {1'b0, norm_read} + 8'd1;
    if (plain_code >= threshold) begin
      count_code = plain_code + count_limit;
      count_bits = {1'b0, table_bits};
    end else begin
      count_code = plain_code;
      count_bits = {1'b0, table_bits} - ((plain_code < count_limit) ? 5'd1 : 5'd0);
    end
    threshold_after = threshold;
    table_bits_after = table_bits;
    if (remaining_after < threshold) begin
      for (int b = 0; b < 7; b++) begin
        if (remaining_after[b]) begin
          threshold_after = 8'd1 << b;
          table_bits_after = 4'(b + 1);
        end
      end
    end
  end

  // FSE table
  logic [11:0][6:0] symbol_start;
  logic [11:0][6:0] cumulative;
  logic [6:0] spread_index;
  logic [6:0] fill_index;
  logic [5:0] fill_position;
  logic [5:0] fill_occurrence;
  logic [3:0] fill_symbol;

  // Table position u holds occurrence 3u mod 64 of the spread (43 * 3 = 1 mod 64), which
  // belongs to the last symbol whose first occurrence is not beyond it.
  assign fill_position = 6'(fill_index - 7'd1);
  assign fill_occurrence = 6'(fill_position * 6'd3);

  always_comb begin
    fill_symbol = '0;
    for (int v = 0; v < 12; v++) begin
      if (norm[v] != 7'd0 && symbol_start[v] <= {1'b0, fill_occurrence}) begin
        fill_symbol = 4'(v);
      end
    end
  end

  // encoder
  logic [7:0] encode_step;
  logic [7:0] weight_position;
  logic [1:0] encode_stage;
  logic [6:0] prepared_norm;
  logic [6:0] prepared_start;
  logic [2:0] prepared_bits;
  logic [7:0] prepared_min_state;
  logic [6:0] state1;
  logic [6:0] state2;
  logic [3:0] encode_weight;
  logic [6:0] encode_norm;
  logic [6:0] encode_start;
  logic [2:0] max_bits_out;
  logic [7:0] min_state_plus;
  logic [6:0] current_state;
  logic [2:0] bits_out;
  logic [5:0] next_lookup;
  logic       use_state2;
  logic [1:0] flush_step;
  logic       state_pending;
  logic       state_target;

  assign weight_position = 8'(count_n - 8'd1 - encode_step);
  assign pair_index = (phase == D_ENCODE) ? weight_position[7:1] : pair_counter[6:0];
  assign encode_weight = weight_position[0] ? pair_weight1 : pair_weight0;
  assign use_state2 = encode_step[0] == count_n[0];
  assign current_state = use_state2 ? state2 : state1;

  // one read port into the normalized counts
  always_comb begin
    case (phase)
      D_ADJUST: norm_index = best_value;
      D_SPREAD: norm_index = value;
      D_ENCODE: norm_index = encode_weight;
      default: norm_index = symbol;
    endcase
  end

  assign norm_read = norm[norm_index];

  always_comb begin
    encode_norm = norm_read;
    encode_start = symbol_start[encode_weight];
    max_bits_out = 3'd6;
    for (int b = 0; b < 6; b++) begin
      if (((encode_norm - 7'd1) >> b) != 7'd0) begin
        max_bits_out = 3'(6 - b);
      end
    end
    min_state_plus = 8'({1'b0, encode_norm} << max_bits_out);
    bits_out = prepared_bits - (({1'b0, current_state} < prepared_min_state) ? 3'd1 : 3'd0);
    if (encode_step < 8'd2) begin
      next_lookup = prepared_start[5:0];
    end else begin
      next_lookup = 6'((current_state >> bits_out) + prepared_start - prepared_norm);
    end
  end

  // The FSE state table lives in the workspace, one entry a word, since the builder leaves it
  // idle while we run. A looked-up state arrives a cycle after the step, which is early enough
  // because the two states alternate.
  assign fse_write = (phase == D_STATES) && fill_index != 7'd0;
  assign fse_read = (phase == D_ENCODE) && encode_stage == 2'd2 && writer_ready;
  assign fse_address = fse_write ? cumulative[fill_symbol][5:0] : next_lookup;
  assign fse_entry = fill_position;

  // bit writer inputs
  always_comb begin
    append_valid = 1'b0;
    append_value = '0;
    append_bits = '0;
    pad_request = 1'b0;
    case (phase)
      D_HEADER: begin
        append_valid = 1'b1;
        append_value = 16'd1;
        append_bits = 5'd4;
      end
      D_NCOUNT: begin
        if (symbol <= last_value && remaining > 8'd1) begin
          if (previous_zero && norm_read == 7'd0) begin
            append_valid = zero_run == 2'd2;
            append_value = 16'd3;
            append_bits = 5'd2;
          end else if (previous_zero) begin
            append_valid = 1'b1;
            append_value = {14'd0, zero_run};
            append_bits = 5'd2;
          end else begin
            append_valid = 1'b1;
            append_value = {8'd0, count_code};
            append_bits = count_bits;
          end
        end
      end
      D_NCOUNT_PAD: begin
        pad_request = 1'b1;
      end
      D_ENCODE: begin
        if (encode_stage == 2'd2 && encode_step >= 8'd2) begin
          append_valid = 1'b1;
          append_value = {9'd0, current_state & 7'((8'd1 << bits_out) - 8'd1)};
          append_bits = {2'b0, bits_out};
        end
      end
      D_FLUSH: begin
        append_valid = flush_step != 2'd3 && !state_pending;
        append_value = (flush_step == 2'd0) ? {10'd0, state2[5:0]}
                     : (flush_step == 2'd1) ? {10'd0, state1[5:0]} : 16'd1;
        append_bits = (flush_step == 2'd2) ? 5'd1 : 5'd6;
        pad_request = flush_step == 2'd3;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (phase == D_IDLE) begin
      append_pending <= 1'b0;
    end else if (append_valid && writer_ready) begin
      append_pending <= 1'b1;
      pending_value <= append_value;
      pending_bits <= append_bits;
    end else if (!drain) begin
      append_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == D_IDLE) begin
      bit_buffer <= '0;
      bit_count <= '0;
      byte_pointer <= 8'd1;
      overflow <= 1'b0;
    end else if (drain) begin
      bit_buffer <= bit_buffer >> 8;
      bit_count <= bit_count - 5'd8;
      byte_pointer <= byte_pointer + 8'd1;
      if (byte_pointer[7]) begin
        overflow <= 1'b1;
      end
    end else if (append_pending) begin
      bit_buffer <= bit_buffer | (24'(pending_value) << bit_count);
      bit_count <= bit_count + pending_bits;
    end else if (pad_fire) begin
      bit_buffer <= '0;
      bit_count <= '0;
      byte_pointer <= byte_pointer + 8'd1;
      if (byte_pointer[7]) begin
        overflow <= 1'b1;
      end
    end
  end

  // description register, clock-gated
  logic [127:0][7:0] description;
  logic        description_clock;

  always_comb begin
    byte_write = 1'b0;
    byte_address = byte_pointer[6:0];
    byte_data = bit_buffer[7:0];
    if (header_write) begin
      byte_write = 1'b1;
      byte_address = '0;
      byte_data = header_byte;
    end else if (direct_write) begin
      byte_write = 1'b1;
      byte_address = pair_at + 7'd1;
      byte_data = {pair_weight0, pair_second ? pair_weight1 : 4'd0};
    end else if ((drain || pad_fire) && !byte_pointer[7]) begin
      byte_write = 1'b1;
    end
  end

  hle_clock_gate u_description_gate (
    .clk         (clk),
    .enable      (byte_write),
    .test_enable (scan_en),
    .gated_clk   (description_clock)
  );

  always_ff @(posedge description_clock) begin
    if (byte_write) begin
      description[byte_address] <= byte_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int b = 0; b < 8; b++) begin
        read_data[8 * b +: 8] <= description[{read_address, 3'(b)}];
      end
    end
  end

  // sequence
  logic [7:0] direct_size;
  logic [7:0] fse_size;
  assign direct_size = 8'd1 + 8'((9'(count_n) + 9'd1) >> 1);
  assign fse_size = byte_pointer;

  always_comb begin
    pair_request = 1'b0;
    if (phase == D_COUNT || phase == D_DIRECT) begin
      pair_request = pair_counter <= {1'b0, last_pair};
    end else if (phase == D_ENCODE) begin
      pair_request = encode_stage == 2'd0;
    end
    header_write = 1'b0;
    header_byte = byte_pointer - 8'd1;
    if (phase == D_DECIDE) begin
      if (fse_possible && !overflow && (count_n > 8'd128 || fse_size < direct_size)) begin
        header_write = 1'b1;
      end else if (count_n <= 8'd128) begin
        header_write = 1'b1;
        header_byte = count_n + 8'd127;
      end
    end
    direct_write = (phase == D_DIRECT) && pair_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_pending <= 1'b0;
    end else begin
      state_pending <= fse_read;
    end
  end

  always_ff @(posedge clk) begin
    if (fse_read) begin
      state_target <= use_state2;
    end
    if (state_pending && state_target) begin
      state2 <= {1'b1, fse_data};
    end
    if (state_pending && !state_target) begin
      state1 <= {1'b1, fse_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= D_IDLE;
      done <= 1'b0;
      description_ok <= 1'b0;
      description_length <= '0;
    end else begin
      done <= 1'b0;
      case (phase)
        D_IDLE: begin
          if (start) begin
            phase <= D_COUNT;
            count_n <= weight_count;
            length_max <= max_length;
            pair_counter <= '0;
            weight_total <= '0;
          end
        end
        D_COUNT: begin
          if (pair_request) begin
            pair_counter <= pair_counter + 8'd1;
          end
          if (pair_valid) begin
            if (pair_second && pair_weight0 == pair_weight1) begin
              weight_total[pair_weight0] <= weight_total[pair_weight0] + 8'd2;
            end else begin
              weight_total[pair_weight0] <= weight_total[pair_weight0] + 8'd1;
              if (pair_second) begin
                weight_total[pair_weight1] <= weight_total[pair_weight1] + 8'd1;
              end
            end
          end
          if (!pair_request && !pair_valid) begin
            phase <= D_NORMALIZE;
            value <= '0;
            divide_step <= '0;
            norm_sum <= '0;
            best_total <= '0;
            best_value <= '0;
            last_value <= '0;
            used_values <= '0;
          end
        end
        D_NORMALIZE: begin
          if (divide_step == 3'd0) begin
            remainder <= weight_total[value];
            quotient <= '0;
            if (weight_total[value] != 8'd0) begin
              last_value <= value;
              used_values <= used_values + 4'd1;
            end
            if (weight_total[value] > best_total) begin
              best_total <= weight_total[value];
              best_value <= value;
            end
            if (weight_total[value] == 8'd0 || weight_total[value] == count_n) begin
              norm[value] <= (weight_total[value] == 8'd0) ? 7'd0 : 7'd64;
              norm_sum <= norm_sum + ((weight_total[value] == 8'd0) ? 8'd0 : 8'd64);
              value <= value + 4'd1;
              if (value == 4'd11) begin
                phase <= D_ADJUST;
              end
            end else begin
              divide_step <= 3'd1;
            end
          end else begin
            remainder <= 8'(quotient_bit ? doubled - {1'b0, count_n} : doubled);
            quotient <= {quotient[3:0], quotient_bit};
            if (divide_step == 3'd6) begin
              divide_step <= 3'd0;
              norm[value] <= ({quotient, quotient_bit} == 6'd0) ? 7'd1 : {1'b0, quotient, quotient_bit};
              norm_sum <= norm_sum + (({quotient, quotient_bit} == 6'd0) ? 8'd1 : {2'b0, quotient, quotient_bit});
              value <= value + 4'd1;
              if (value == 4'd11) begin
                phase <= D_ADJUST;
              end
            end else begin
              divide_step <= divide_step + 3'd1;
            end
          end
        end
        D_ADJUST: begin
          norm[best_value] <= 7'(8'(norm_read) + 8'd64 - norm_sum);
          fse_possible <= count_n >= 8'd2 && used_values >= 4'd2;
          if (count_n >= 8'd2 && used_values >= 4'd2) begin
            phase <= D_HEADER;
          end else begin
            phase <= D_DECIDE;
          end
          symbol <= '0;
          previous_zero <= 1'b0;
          zero_run <= '0;
          remaining <= 8'd65;
          threshold <= 8'd64;
          table_bits <= 4'd7;
        end
        D_HEADER: begin
          if (writer_ready) begin
            phase <= D_NCOUNT;
          end
        end
        D_NCOUNT: begin
          if (writer_ready) begin
            if (symbol > last_value || remaining <= 8'd1) begin
              phase <= D_NCOUNT_PAD;
            end else if (previous_zero && norm_read == 7'd0) begin
              zero_run <= (zero_run == 2'd2) ? 2'd0 : zero_run + 2'd1;
              symbol <= symbol + 4'd1;
            end else if (previous_zero) begin
              previous_zero <= 1'b0;
              zero_run <= '0;
            end else begin
              remaining <= remaining_after;
              threshold <= threshold_after;
              table_bits <= table_bits_after;
              previous_zero <= count_code == 8'd1;
              symbol <= symbol + 4'd1;
            end
          end
        end
        D_NCOUNT_PAD: begin
          if (writer_ready) begin
            phase <= D_SPREAD;
            value <= '0;
            spread_index <= '0;
          end
        end
        D_SPREAD: begin
          symbol_start[value] <= spread_index;
          spread_index <= spread_index + norm_read;
          value <= value + 4'd1;
          if (value == 4'd11) begin
            phase <= D_STATES;
            fill_index <= '0;
          end
        end
        D_STATES: begin
          if (fill_index == 7'd0) begin
            cumulative <= symbol_start;
          end else begin
            cumulative[fill_symbol] <= cumulative[fill_symbol] + 7'd1;
          end
          fill_index <= fill_index + 7'd1;
          if (fill_index == 7'd64) begin
            phase <= D_ENCODE;
            encode_step <= '0;
            encode_stage <= '0;
          end
        end
        D_ENCODE: begin
          if (encode_stage == 2'd0) begin
            encode_stage <= 2'd1;
          end else if (encode_stage == 2'd1) begin
            encode_stage <= 2'd2;
            prepared_norm <= encode_norm;
            prepared_start <= encode_start;
            prepared_bits <= max_bits_out;
            prepared_min_state <= min_state_plus;
          end else begin
            if (writer_ready) begin
              encode_stage <= 2'd0;
              encode_step <= encode_step + 8'd1;
              if (encode_step == count_n - 8'd1) begin
                phase <= D_FLUSH;
                flush_step <= '0;
              end
            end
          end
        end
        D_FLUSH: begin
          if (writer_ready && !state_pending) begin
            flush_step <= flush_step + 2'd1;
            if (flush_step == 2'd3) begin
              phase <= D_DECIDE;
            end
          end
        end
        D_DECIDE: begin
          if (fse_possible && !overflow && (count_n > 8'd128 || fse_size < direct_size)) begin
            description_ok <= 1'b1;
            description_length <= fse_size;
            phase <= D_FINISH;
          end else if (count_n <= 8'd128) begin
            description_ok <= 1'b1;
            description_length <= direct_size;
            pair_counter <= '0;
            phase <= D_DIRECT;
          end else begin
            description_ok <= 1'b0;
            description_length <= '0;
            phase <= D_FINISH;
          end
        end
        D_DIRECT: begin
          if (pair_request) begin
            pair_counter <= pair_counter + 8'd1;
          end
          if (!pair_request && !pair_valid) begin
            phase <= D_FINISH;
          end
        end
        D_FINISH: begin
          done <= 1'b1;
          phase <= D_IDLE;
        end
        default: begin
          phase <= D_IDLE;
        end
      endcase
    end
  end

endmodule
