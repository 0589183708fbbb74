// Eight-key sorting network for the builder's initial runs
module hle_builder_run_sort (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic [7:0][21:0] in_keys,
  output logic            out_valid,
  output logic [7:0][21:0] out_keys
);

  logic [7:0][21:0] layer1;
  logic [7:0][21:0] layer2;
  logic [7:0][21:0] layer3;
  logic [7:0][21:0] layer4;
  logic [7:0][21:0] layer5;
  logic [7:0][21:0] layer6;
  logic [7:0][21:0] stage1_keys;
  logic [7:0][21:0] stage2_keys;
  logic             stage1_valid;
  logic             stage2_valid;

  // Batcher odd-even merge sort, two layers a cycle
  always_comb begin
    layer1 = in_keys;
    for (int i = 0; i < 8; i += 2) begin
      if (in_keys[i] > in_keys[i + 1]) begin
        layer1[i] = in_keys[i + 1];
        layer1[i + 1] = in_keys[i];
      end
    end
    layer2 = layer1;
    for (int i = 0; i < 8; i++) begin
      if ((i % 4) < 2 && layer1[i] > layer1[i + 2]) begin
        layer2[i] = layer1[i + 2];
        layer2[i + 2] = layer1[i];
      end
    end
  end

  always_comb begin
    layer3 = stage1_keys;
    if (stage1_keys[1] > stage1_keys[2]) begin
      layer3[1] = stage1_keys[2];
      layer3[2] = stage1_keys[1];
    end
    if (stage1_keys[5] > stage1_keys[6]) begin
      layer3[5] = stage1_keys[6];
      layer3[6] = stage1_keys[5];
    end
    layer4 = layer3;
    for (int i = 0; i < 4; i++) begin
      if (layer3[i] > layer3[i + 4]) begin
        layer4[i] = layer3[i + 4];
        layer4[i + 4] = layer3[i];
      end
    end
  end

  always_comb begin
    layer5 = stage2_keys;
    for (int i = 2; i < 4; i++) begin
      if (stage2_keys[i] > stage2_keys[i + 2]) begin
        layer5[i] = stage2_keys[i + 2];
        layer5[i + 2] = stage2_keys[i];
      end
    end
    layer6 = layer5;
    for (int i = 1; i < 7; i += 2) begin
      if (layer5[i] > layer5[i + 1]) begin
        layer6[i] = layer5[i + 1];
        layer6[i + 1] = layer5[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      out_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_keys <= layer2;
    stage2_keys <= layer4;
    out_keys <= layer6;
  end

endmodule
