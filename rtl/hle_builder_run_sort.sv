// Sorting network for the builder's initial runs. Every histogram word is sorted as it arrives;
// for eight-key runs two sorted words are then merged. A four-key run is padded with all-ones
// keys to fill a workspace word, which no count reaches.
module hle_builder_run_sort #(
  parameter int RUN_LENGTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       in_valid,
  input  logic [3:0][21:0]           word_keys,
  output logic                       out_valid,
  output logic [7:0][21:0]           out_keys
);

  function automatic logic [3:0][21:0] exchange_word(input logic [3:0][21:0] keys,
                                                     input int low, input int high);
    logic [3:0][21:0] result;
    result = keys;
    if (keys[low] > keys[high]) begin
      result[low] = keys[high];
      result[high] = keys[low];
    end
    return result;
  endfunction

  function automatic logic [7:0][21:0] exchange_run(input logic [7:0][21:0] keys,
                                                    input int low, input int high);
    logic [7:0][21:0] result;
    result = keys;
    if (keys[low] > keys[high]) begin
      result[low] = keys[high];
      result[high] = keys[low];
    end
    return result;
  endfunction

  logic [3:0][21:0] layer1;
  logic [3:0][21:0] layer2;
  logic [3:0][21:0] layer3;
  logic [3:0][21:0] stage_keys;
  logic             stage_valid;

  // four-key sort, two layers before the register and one after
  always_comb begin
    layer1 = exchange_word(word_keys, 0, 1);
    layer1 = exchange_word(layer1, 2, 3);
    layer2 = exchange_word(layer1, 0, 2);
    layer2 = exchange_word(layer2, 1, 3);
    layer3 = exchange_word(stage_keys, 1, 2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_keys <= layer2;
    end
  end

  if (RUN_LENGTH == 8) begin : g_pairs

    logic [3:0][21:0] first_keys;
    logic             second_word;
    logic [7:0][21:0] split_keys;
    logic [7:0][21:0] merge_keys;
    logic [7:0][21:0] middle_keys;
    logic             merge_valid;

    // Odd-even merge of the held word and the next one: the first layer goes before the
    // register, the other two after it.
    always_comb begin
      split_keys = {layer3, first_keys};
      for (int i = 0; i < 4; i++) begin
        split_keys = exchange_run(split_keys, i, i + 4);
      end
      middle_keys = exchange_run(merge_keys, 2, 4);
      middle_keys = exchange_run(middle_keys, 3, 5);
      out_keys = exchange_run(middle_keys, 1, 2);
      out_keys = exchange_run(out_keys, 3, 4);
      out_keys = exchange_run(out_keys, 5, 6);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_word <= 1'b0;
        merge_valid <= 1'b0;
      end else begin
        if (stage_valid) begin
          second_word <= ~second_word;
        end
        merge_valid <= stage_valid && second_word;
      end
    end

    always_ff @(posedge clk) begin
      if (stage_valid && !second_word) begin
        first_keys <= layer3;
      end
      merge_keys <= split_keys;
    end

    assign out_valid = merge_valid;

  end else begin : g_words

    assign out_valid = stage_valid;
    assign out_keys = {{4{22'h3FFFFF}}, layer3};

  end

endmodule
