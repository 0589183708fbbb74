// Build step counter for runs/25_build_steps.sh: cycles per builder state and build
module build_steps;
  int cycles [16];
  int last_state = -1;

  always @(posedge tb_fecamp_hle.dut.u_builder.clk) begin
    automatic int state = int'(tb_fecamp_hle.dut.u_builder.state);
    if (state != last_state) begin
      if (state == 1) begin
        for (int i = 0; i < 16; i++) cycles[i] = 0;
      end

      // S_FINISH: the code tables are written, the build is done
      if (state == 12) begin
        $display("BUILD collect %0d merge %0d tree %0d flush %0d depth %0d limit %0d assign %0d canon %0d choice %0d table %0d",
                 cycles[1] + cycles[2], cycles[3], cycles[4], cycles[5], cycles[6], cycles[7],
                 cycles[8], cycles[9], cycles[10], cycles[11]);
      end
      last_state = state;
    end
    cycles[state]++;
  end

  // first output beat of each packet, and the mean period from the third section on
  longint cycle;
  longint starts[$];
  bit packet_first = 1'b1;

  always @(posedge tb_fecamp_hle.clk) begin
    cycle++;
    if (tb_fecamp_hle.m_axis_tvalid && tb_fecamp_hle.m_axis_tready) begin
      if (packet_first) starts.push_back(cycle);
      packet_first = tb_fecamp_hle.m_axis_tlast;
    end
  end

  final begin
    automatic int intervals = (starts.size() - 3) / 2 * 2;
    if (intervals >= 2)
      $display("PERIOD %0.1f over %0d intervals from the third section",
               real'(starts[2 + intervals] - starts[2]) / real'(intervals), intervals);
  end
endmodule

// Behavioural stand-ins for the two kit cells that the RTL instantiates
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module AO22x2_ASAP7_75t_L (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
