// 64x256 single-port SRAM with its BIST collar. The collar registers the BIST request next to
// the macro and muxes it onto the macro pins while selected, skipping addresses 64 and up. Read
// data is checked against the background in two steps (per 16-bit group, then the OR of the
// groups) into a sticky fail flag.

module hle_sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   address,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         bist_select,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_address,
  input  logic         bist_data_one,
  input  logic         bist_compare,
  input  logic         bist_clear_fail,
  output logic         fail
);

  localparam int Width = 256;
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
  logic             macro_ce;
  logic             macro_we;
  logic [5:0]       macro_address;
  logic [Width-1:0] macro_wdata;

  assign macro_ce = test_select ? (test_read | test_write) : ce;
  assign macro_we = test_select ? test_write : we;
  assign macro_address = test_select ? test_address : address;
  assign macro_wdata = test_select ? {Width{test_data_one}} : wdata;

  fakeram7_64x256 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_address),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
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
      group_mismatch[g] <= |(rdata[g*GroupWidth +: GroupWidth] ^ {GroupWidth{expected_one}});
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
