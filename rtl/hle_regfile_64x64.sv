// 64x64 two-port register file with its BIST collar. The collar registers the BIST request next
// to the macro and muxes it onto both ports while selected, skipping addresses 64 and up. Read
// data is checked against the background in two steps (per 16-bit group, then the OR of the
// groups) into a sticky fail flag.

module hle_regfile_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_data_one,
  input  logic        bist_compare,
  input  logic        bist_clear_fail,
  output logic        fail
);

  localparam int Width = 64;
  localparam int GroupWidth = 16;
  localparam int Groups = Width / GroupWidth;

  // BIST request
  logic             in_range;
  logic             test_select;
  logic             test_read;
  logic             test_write;
  logic [5:0]       test_address;
  logic             test_data_one;
  logic             test_compare;
  logic             test_clear;

  assign in_range = bist_address[7:6] == 2'b00;

  always_ff @(posedge clk) begin
    test_select <= bist_select;
    test_read <= bist_read & in_range;
    test_write <= bist_write & in_range;
    test_address <= bist_address[5:0];
    test_data_one <= bist_data_one;
    test_compare <= bist_compare;
    test_clear <= bist_clear_fail;
  end

  // Macro
  logic             macro_read_enable;
  logic [5:0]       macro_read_address;
  logic             macro_write_enable;
  logic [5:0]       macro_write_address;
  logic [Width-1:0] macro_write_data;

  assign macro_read_enable = test_select ? test_read : read_enable;
  assign macro_read_address = test_select ? test_address : read_address;
  assign macro_write_enable = test_select ? test_write : write_enable;
  assign macro_write_address = test_select ? test_address : write_address;
  assign macro_write_data = test_select ? {Width{test_data_one}} : write_data;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({Width{1'b1}})
  );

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
    for (int g = 0; g < Groups; g++) begin
      group_mismatch[g] <= |(read_data[g*GroupWidth +: GroupWidth] ^ {GroupWidth{expected_one}});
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
