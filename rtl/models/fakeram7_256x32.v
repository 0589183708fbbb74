// Simulation model of the fakeram7_256x32 macro, with the pins of its LEF
`timescale 1ns/1ps

module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0]    rd_out;
  input      [7:0]     addr_in;
  input                we_in;
  input      [31:0]    wd_in;
  input                clk;
  input                ce_in;

  reg [31:0] mem [0:255];

  // Fault injection for the testbench: with +code_table_stuck_ns=T, bit 0 of word 0 reads as 1
  // from time T (ns) on, in every instance of this macro (code tables).
  time    stuck_ns;
  reg     stuck_armed;

  initial begin
    stuck_armed = 1'b0;
    if ($value$plusargs("code_table_stuck_ns=%d", stuck_ns)) begin
      stuck_armed = 1'b1;
    end
  end

  wire stuck_now = stuck_armed && ($time >= stuck_ns) && (addr_in == 8'd0);

  // A write replaces the whole word and a read returns the old word. The output holds while
  // ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] | {31'd0, stuck_now};
    end
  end

endmodule
