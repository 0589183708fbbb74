// Simulation model of the fakeregfile_64x64 macro, with the pins of its LEF
`timescale 1ns/1ps

module fakeregfile_64x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input             rclk;
  input             ren_in;
  input      [5:0]  raddr_in;
  output reg [63:0] rdata_out;
  input             wclk;
  input             wen_in;
  input      [5:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;

  reg [63:0] mem [0:63];

  // Fault injection for the testbench: with +histogram_stuck_ns=T, bit 0 of word 0 reads as 1
  // from time T (ns) on, in every instance of this macro.
  time    stuck_ns;
  reg     stuck_armed;

  initial begin
    stuck_armed = 1'b0;
    if ($value$plusargs("histogram_stuck_ns=%d", stuck_ns)) begin
      stuck_armed = 1'b1;
    end
  end

  wire stuck_now = stuck_armed && ($time >= stuck_ns) && (raddr_in == 6'd0);

  // A read in the same cycle as a write to its address returns the old word. The output holds
  // while ren_in is low.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | {63'd0, stuck_now};
    end
  end

  // Bit mask, 1 = write
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
