// Bitonic merge of two sorted eight-key blocks in two cycles.
// Blocks come at most every other cycle, so the merge is folded onto two layers of eight
// compare-exchange units: in the first cycle they split the blocks and clean at distance four,
// in the second (the cycle after finish_next) they clean the registered halves at distance two
// and one. Every key compare starts at a register, so only one compare is on any path.
module hle_builder_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             finish_next,
  input  logic [7:0][21:0] resident_keys,
  input  logic [7:0][21:0] block_keys,
  output logic [7:0][21:0] low_keys,
  output logic [7:0][21:0] high_keys
);

  logic [15:0][21:0] stage_keys;
  logic [15:0][21:0] split_keys;
  logic [15:0][21:0] third_keys;
  logic [15:0][21:0] stage_next;
  logic [15:0][21:0] sorted_keys;
  logic [1:0][7:0]   split_finish;
  logic [1:0][7:0]   clean_finish;
  logic [7:0][21:0]  stage_first;
  logic [7:0][21:0]  stage_second;
  logic [7:0][21:0]  block_first;
  logic [7:0][21:0]  block_second;
  logic [7:0]        stage_swap;
  logic [7:0]        block_swap;
  logic [3:0][3:0]   stage_cross;
  logic [3:0][3:0]   block_cross;

  // Every operand select of every compare-exchange unit has its own copy of the finish flag. A
  // single register drove about 700 select inputs through five buffers, the worst setup path of
  // the block at SS. The keep attribute stops synthesis from merging the copies again.
  for (genvar operand = 0; operand < 2; operand++) begin : gen_operand
    for (genvar unit = 0; unit < 8; unit++) begin : gen_unit
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          split_finish[operand][unit] <= 1'b0;
        end else begin
          split_finish[operand][unit] <= finish_next;
        end
      end

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          clean_finish[operand][unit] <= 1'b0;
        end else begin
          clean_finish[operand][unit] <= finish_next;
        end
      end
    end
  end

  // Key compare
  // Written as a tree of greater and equal terms over bit pairs. From a plain a > b synthesis
  // builds a carry chain of about 15 cells with majority gates, which meets the period before
  // placement, so the mapper keeps it.
  function automatic logic greater(logic [21:0] a, logic [21:0] b);
    logic [31:0] above;
    logic [31:0] same;
    above = {10'b0, a & ~b};
    same = {10'h3ff, ~(a ^ b)};
    for (int width = 16; width >= 1; width /= 2) begin
      for (int j = 0; j < width; j++) begin
        above[j] = above[2 * j + 1] | (same[2 * j + 1] & above[2 * j]);
        same[j] = same[2 * j + 1] & same[2 * j];
      end
    end
    return above[0];
  endfunction

  // Layer operands
  // The block is taken in reverse order, so both halves of the split are bitonic.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      int upper;
      upper = (i / 4) * 8 + ((i % 4) / 2) * 4 + (i % 2);
      stage_first[i] = stage_keys[upper];
      stage_second[i] = stage_keys[upper + 2];
      block_first[i] = resident_keys[i];
      block_second[i] = block_keys[7 - i];
      stage_swap[i] = greater(stage_first[i], stage_second[i]);
      block_swap[i] = greater(block_first[i], block_second[i]);
    end
  end

  // Second-layer compares
  // Each second-layer compare is made ahead, between every operand its two inputs can carry,
  // and the first layer's swaps pick the result. This takes one key compare off the path from
  // the registers to the outputs. In the second cycle units 2p and 2p + 1 meet, in the first
  // units p and p + 4, and the low and high outputs of one pair use the same compares.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      stage_cross[p][0] = greater(stage_first[2 * p], stage_first[2 * p + 1]);
      stage_cross[p][1] = greater(stage_first[2 * p], stage_second[2 * p + 1]);
      stage_cross[p][2] = greater(stage_second[2 * p], stage_first[2 * p + 1]);
      stage_cross[p][3] = greater(stage_second[2 * p], stage_second[2 * p + 1]);
      block_cross[p][0] = greater(block_first[p], block_first[p + 4]);
      block_cross[p][1] = greater(block_first[p], block_second[p + 4]);
      block_cross[p][2] = greater(block_second[p], block_first[p + 4]);
      block_cross[p][3] = greater(block_second[p], block_second[p + 4]);
    end
  end

  // First layer
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      int upper;
      logic [21:0] a;
      logic [21:0] b;
      upper = (i / 4) * 8 + ((i % 4) / 2) * 4 + (i % 2);
      a = split_finish[0][i] ? stage_first[i] : block_first[i];
      b = split_finish[1][i] ? stage_second[i] : block_second[i];
      if (split_finish[0][i] ? stage_swap[i] : block_swap[i]) begin
        split_keys[i] = b;
        split_keys[i + 8] = a;
        third_keys[upper] = b;
        third_keys[upper + 2] = a;
      end else begin
        split_keys[i] = a;
        split_keys[i + 8] = b;
        third_keys[upper] = a;
        third_keys[upper + 2] = b;
      end
    end
  end

  // Second layer
  // A low output carries the second operand of its unit when that unit swapped, a high output
  // when it did not.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      int lower;
      int pair;
      logic high;
      logic [21:0] a;
      logic [21:0] b;
      logic [1:0] stage_pick;
      logic [1:0] block_pick;
      logic clean_swap;
      lower = (k / 4) * 8 + (k % 4);
      a = clean_finish[0][k] ? third_keys[2 * k] : split_keys[lower];
      b = clean_finish[1][k] ? third_keys[2 * k + 1] : split_keys[lower + 4];

      pair = k / 2;
      high = (k % 2) == 1;
      stage_pick = {stage_swap[2 * pair], stage_swap[2 * pair + 1]} ^ {2{high}};
      pair = k % 4;
      high = k >= 4;
      block_pick = {block_swap[pair], block_swap[pair + 4]} ^ {2{high}};
      clean_swap = clean_finish[0][k] ? stage_cross[k / 2][stage_pick]
                                      : block_cross[k % 4][block_pick];

      if (clean_swap) begin
        stage_next[lower] = b;
        stage_next[lower + 4] = a;
        sorted_keys[2 * k] = b;
        sorted_keys[2 * k + 1] = a;
      end else begin
        stage_next[lower] = a;
        stage_next[lower + 4] = b;
        sorted_keys[2 * k] = a;
        sorted_keys[2 * k + 1] = b;
      end
    end
  end

  // The halves are read only in the cycle after finish_next, so they load only then.
  always_ff @(posedge clk) begin
    if (finish_next) begin
      stage_keys <= stage_next;
    end
  end

  assign low_keys = sorted_keys[7:0];
  assign high_keys = sorted_keys[15:8];

endmodule
