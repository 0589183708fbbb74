// Bitonic merge of two sorted eight-key blocks in two cycles
module hle_builder_merge (
  input  logic             clk,
  input  logic [7:0][21:0] resident_keys,
  input  logic [7:0][21:0] block_keys,
  output logic [7:0][21:0] low_keys,
  output logic [7:0][21:0] high_keys
);

  logic [7:0][21:0] low_split;
  logic [7:0][21:0] high_split;
  logic [7:0][21:0] low_stage;
  logic [7:0][21:0] high_stage;
  logic [7:0][21:0] low_half;
  logic [7:0][21:0] high_half;

  // The block is taken in reverse order, so both halves come out bitonic.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (resident_keys[i] < block_keys[7 - i]) begin
        low_split[i] = resident_keys[i];
        high_split[i] = block_keys[7 - i];
      end else begin
        low_split[i] = block_keys[7 - i];
        high_split[i] = resident_keys[i];
      end
    end
    low_half = low_split;
    high_half = high_split;
    for (int i = 0; i < 4; i++) begin
      if (low_split[i] > low_split[i + 4]) begin
        low_half[i] = low_split[i + 4];
        low_half[i + 4] = low_split[i];
      end
      if (high_split[i] > high_split[i + 4]) begin
        high_half[i] = high_split[i + 4];
        high_half[i + 4] = high_split[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    low_stage <= low_half;
    high_stage <= high_half;
  end

  // Half cleaners at distance two and one
  function automatic logic [7:0][21:0] finish_bitonic(input logic [7:0][21:0] keys);
    logic [7:0][21:0] quarter;
    logic [7:0][21:0] sorted;
    quarter = keys;
    for (int i = 0; i < 8; i++) begin
      if ((i % 4) < 2 && keys[i] > keys[i + 2]) begin
        quarter[i] = keys[i + 2];
        quarter[i + 2] = keys[i];
      end
    end
    sorted = quarter;
    for (int i = 0; i < 8; i += 2) begin
      if (quarter[i] > quarter[i + 1]) begin
        sorted[i] = quarter[i + 1];
        sorted[i + 1] = quarter[i];
      end
    end
    return sorted;
  endfunction

  assign low_keys = finish_bitonic(low_stage);
  assign high_keys = finish_bitonic(high_stage);

endmodule
