// BIST collar of one SRAM. It registers the broadcast BIST request next to the macro, drops
// addresses beyond the macro's depth, and checks read data against the background in two
// steps (per 16-bit group, then the OR of the groups) into a sticky fail flag. The wrapper
// muxes test_* onto the macro pins while test_select is high.

module hle_bist_collar #(
  parameter int WIDTH = 256,
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    bist_select,
  input  logic                    bist_write,
  input  logic                    bist_read,
  input  logic [7:0]              bist_address,
  input  logic                    bist_data_one,
  input  logic                    bist_compare,
  input  logic                    bist_clear_fail,
  input  logic [WIDTH-1:0]        read_data,
  output logic                    test_select,
  output logic                    test_read,
  output logic                    test_write,
  output logic [ADDRESS_BITS-1:0] test_address,
  output logic [WIDTH-1:0]        test_data,
  output logic                    fail
);

  localparam int GroupWidth = 16;
  localparam int Groups = WIDTH / GroupWidth;

  // BIST request
  logic in_range;
  logic test_data_one;
  logic test_compare;
  logic test_clear;

  assign in_range = (bist_address >> ADDRESS_BITS) == 8'd0;

  always_ff @(posedge clk) begin
    test_select <= bist_select;
    test_read <= bist_read & in_range;
    test_write <= bist_write & in_range;
    test_address <= bist_address[ADDRESS_BITS-1:0];
    test_data_one <= bist_data_one;
    test_compare <= bist_compare;
    test_clear <= bist_clear_fail;
  end

  assign test_data = {WIDTH{test_data_one}};

  // Read check
  logic              read_pending;
  logic              expected_one;
  logic              check;
  logic [Groups-1:0] group_mismatch;

  always_ff @(posedge clk) begin
    read_pending <= test_select & test_read;
    expected_one <= test_data_one;
  end

  always_ff @(posedge clk) begin
    check <= test_compare & read_pending;
  end

  // Group compares load only for a checked read, so they are clocked only while BIST runs.
  // Below three groups an enable would not get a clock gate, and they load every cycle.
  if (Groups >= 3) begin : gen_gated_compare
    always_ff @(posedge clk) begin
      if (test_compare & read_pending) begin
        for (int g = 0; g < Groups; g++) begin
          group_mismatch[g] <= |(read_data[g*GroupWidth +: GroupWidth] ^ {GroupWidth{expected_one}});
        end
      end
    end
  end else begin : gen_plain_compare
    always_ff @(posedge clk) begin
      for (int g = 0; g < Groups; g++) begin
        group_mismatch[g] <= |(read_data[g*GroupWidth +: GroupWidth] ^ {GroupWidth{expected_one}});
      end
    end
  end

  // Sticky fail
  always_ff @(posedge clk) begin
    if (test_clear) begin
      fail <= 1'b0;
    end else if (check && (|group_mismatch)) begin
      fail <= 1'b1;
    end
  end

endmodule
