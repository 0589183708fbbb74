// Top-level testbench of fecamp_hle, checked beat by beat against the model's case files
module tb_fecamp_hle;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_IN = 1 << 17;
  localparam int MAX_OUT = 1 << 17;
  localparam int MAX_PACKETS = 4096;
  localparam longint WATCHDOG_IDLE = 40000;
  localparam longint WATCHDOG_TOTAL = 400000;

  // Earliest rising edge that may see s_axis_tready high: the release at the second edge after
  // rst_n rises, then the 64-cycle histogram clear. After a BIST the clear follows the status
  // beat's transfer.
  localparam int READY_AFTER_RESET = 66;
  localparam int READY_AFTER_BIST = 64;

  // the specification's sustained rate of full sections
  localparam real SECTION_CYCLES_MAX = 2600.0;

  // ports
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic [3:0] s_axis_tkeep = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0] m_axis_tkeep;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic bist_done;
  logic bist_fail;

  fecamp_hle dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // clocks
  real period_ns = 1.0;
  real scan_period_ns = 10.0;
  real step_ns = 1.0;
  bit core_clock_on = 1'b1;
  bit scan_clock_on = 1'b0;
  logic bench_clk;

  // The bench follows whichever clock the design runs on.
  assign bench_clk = test_mode ? scan_clk : clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    step_ns = period_ns;
    forever begin
      #(period_ns / 2.0);
      if (core_clock_on || clk) clk = ~clk;
    end
  end

  initial begin
    if (!$value$plusargs("scan_period_ns=%f", scan_period_ns)) scan_period_ns = 10.0;
    forever begin
      #(scan_period_ns / 2.0);
      if (scan_clock_on || scan_clk) scan_clk = ~scan_clk;
    end
  end

  // case data: entry 0 holds the beat count
  logic [37:0] in_mem [MAX_IN];
  logic [73:0] out_mem [MAX_OUT];
  int in_count = 0;
  int out_count = 0;
  string case_name = "";

  // run settings
  string test_name = "workload";
  int in_gap_pct = 0;
  int out_gap_pct = 0;
  int hold_every = 0;
  int hold_cycles = 0;
  int hold_first = 0;
  int hold_at_beat = -1;
  int packet_limit = 0;
  longint stuck_ns = 0;
  logic [12:0] stuck_flags = '0;
  bit stuck_expected = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;

  // bench state, owned by the posedge monitor unless noted
  longint cycle = 0;
  longint last_progress = 0;
  int in_index = 0;
  int out_index = 0;
  bit in_enable = 1'b0;
  bit out_enable = 1'b0;
  bit offer_in = 1'b0;
  bit ready_out = 1'b0;
  int hold_left = 0;
  bit hold_first_done = 1'b0;
  int beats_since_hold = 0;
  longint in_stall_cycles = 0;
  longint out_stall_cycles = 0;
  bit checks_on = 1'b0;
  int reset_low_edges = 0;

  // input packet tracking
  bit in_first = 1'b1;
  bit in_packet_bist = 1'b0;

  // output packet tracking
  bit out_first = 1'b1;
  int packet_count = 0;
  int packet_beat = 0;
  longint packet_start [MAX_PACKETS];
  bit packet_full_coded [MAX_PACKETS];
  bit packet_full_raw [MAX_PACKETS];

  // worst mean section period over the rate cases of a run
  real worst_section_cycles = 0.0;
  string worst_section_kind = "";
  string worst_section_case = "";

  // handshake stability
  bit previous_stalled = 1'b0;
  logic [63:0] previous_tdata = '0;
  logic [7:0] previous_tkeep = '0;
  logic previous_tuser = 1'b0;
  logic previous_tlast = 1'b0;

  // BIST pins: 0 unknown, 1 cleared by reset, 2 running, 3 finished
  int bist_state = 0;
  longint bist_start_cycle = 0;
  bit bist_expected_fail = 1'b0;
  bit bist_input_closed = 1'b0;
  int bist_status_count = 0;

  // s_axis_tready release after reset or after a BIST status beat
  bit ready_watch = 1'b0;
  int ready_wait = 0;
  int ready_minimum = 0;
  string ready_event = "";

  function automatic int next_random(int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(range));
  endfunction

  bit failed = 1'b0;

  task automatic fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL %s: %s (cycle %0d, time %0t)", case_name, message, cycle, $time);
    $finish;
  endtask

  // literal count from a compressed literals section header
  function automatic int header_length(logic [63:0] data);
    case (data[3:2])
      2'd1: return int'(data[13:4]);
      2'd2: return int'(data[17:4]);
      default: return int'(data[21:4]);
    endcase
  endfunction

  function automatic bit full_coded(logic [63:0] data);
    return data[1:0] == 2'd2 && header_length(data) == 8192;
  endfunction

  // a raw section of 8,192 literals has the three-byte header
  function automatic bit full_raw(logic [63:0] data);
    return data[1:0] == 2'd0 && data[3:2] == 2'd3 && int'(data[23:4]) == 8192;
  endfunction

  // monitor: handshakes, checks and the next offers
  always @(posedge bench_clk) begin
    logic [37:0] in_beat;
    logic [73:0] expected;
    logic [63:0] byte_mask;
    bit in_handshake;
    bit out_handshake;

    cycle = cycle + 1;
    in_handshake = 1'b0;
    out_handshake = 1'b0;

    if (!rst_n) begin
      reset_low_edges = reset_low_edges + 1;
      if (checks_on && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
        fail($sformatf("handshake possible while rst_n is low (s_axis_tready %b, m_axis_tvalid %b)",
                       s_axis_tready, m_axis_tvalid));
      if (reset_low_edges >= 2) begin
        if (checks_on && (bist_done !== 1'b0 || bist_fail !== 1'b0) && reset_low_edges >= 3)
          fail($sformatf("bist_done %b bist_fail %b not cleared by reset", bist_done, bist_fail));
        bist_state = 1;
        bist_input_closed = 1'b0;
      end
      previous_stalled = 1'b0;
      last_progress = cycle;
      ready_watch = 1'b1;
      ready_wait = 0;
      ready_minimum = READY_AFTER_RESET;
      ready_event = "reset";
    end else begin
      reset_low_edges = 0;

      // input held closed for the histogram clear
      ready_wait = ready_wait + 1;
      if (ready_watch && s_axis_tready === 1'b1) begin
        ready_watch = 1'b0;
        $display("s_axis_tready high %0d cycles after the %s", ready_wait, ready_event);
        if (checks_on && ready_wait < ready_minimum)
          fail($sformatf("s_axis_tready high %0d cycles after the %s, before the histogram clear could end (%0d)",
                         ready_wait, ready_event, ready_minimum));
      end

      // input side
      if (s_axis_tvalid && s_axis_tready) begin
        in_handshake = 1'b1;
        in_beat = in_mem[in_index + 1];
        if (in_first) in_packet_bist = in_beat[37] && in_beat[31];
        in_first = in_beat[36];
        if (in_beat[36] && in_packet_bist) begin
          bist_state = 2;
          bist_start_cycle = cycle;
          bist_input_closed = 1'b1;
        end
        in_index = in_index + 1;
        last_progress = cycle;
      end else if (s_axis_tvalid) begin
        in_stall_cycles = in_stall_cycles + 1;
      end

      if (checks_on && bist_input_closed && !in_handshake && s_axis_tready !== 1'b0)
        fail("s_axis_tready high before the BIST status packet was accepted");

      // BIST pins
      if (checks_on) begin
        if (bist_state == 2 && cycle > bist_start_cycle) begin
          if (m_axis_tvalid && m_axis_tuser) begin
            if (bist_done !== 1'b1 || bist_fail !== m_axis_tdata[13])
              fail($sformatf("status beat presented with bist_done %b bist_fail %b, tdata %h",
                             bist_done, bist_fail, m_axis_tdata));
            bist_state = 3;
            bist_expected_fail = m_axis_tdata[13];
          end else if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
            fail($sformatf("bist_done %b bist_fail %b during BIST", bist_done, bist_fail));
          end
        end else if (bist_state == 3) begin
          if (bist_done !== 1'b1 || bist_fail !== bist_expected_fail)
            fail($sformatf("bist_done %b bist_fail %b after status (expected 1 %b)",
                           bist_done, bist_fail, bist_expected_fail));
        end else if (bist_state == 1) begin
          if (bist_done !== 1'b0 || bist_fail !== 1'b0)
            fail($sformatf("bist_done %b bist_fail %b without a BIST run", bist_done, bist_fail));
        end
      end

      // output stability while stalled
      if (checks_on && previous_stalled) begin
        if (m_axis_tvalid !== 1'b1)
          fail($sformatf("m_axis_tvalid withdrawn before its transfer (output beat %0d)", out_index));
        if (m_axis_tdata !== previous_tdata || m_axis_tkeep !== previous_tkeep ||
            m_axis_tuser !== previous_tuser || m_axis_tlast !== previous_tlast)
          fail($sformatf("m_axis payload changed while stalled (output beat %0d)", out_index));
      end
      previous_stalled = m_axis_tvalid && !m_axis_tready;
      previous_tdata = m_axis_tdata;
      previous_tkeep = m_axis_tkeep;
      previous_tuser = m_axis_tuser;
      previous_tlast = m_axis_tlast;
      if (m_axis_tvalid && !m_axis_tready) out_stall_cycles = out_stall_cycles + 1;

      // output side
      if (m_axis_tvalid && m_axis_tready) begin
        out_handshake = 1'b1;
        if (out_index >= out_count)
          fail($sformatf("unexpected output beat %0d: tdata %h tkeep %h tlast %b tuser %b",
                         out_index, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser));
        expected = out_mem[out_index + 1];
        if (stuck_expected && expected[73]) expected[63:0] = {50'd0, 1'b1, stuck_flags};
        for (int i = 0; i < 8; i++) byte_mask[8 * i +: 8] = {8{expected[64 + i]}};
        if (m_axis_tkeep !== expected[71:64] || m_axis_tlast !== expected[72] ||
            m_axis_tuser !== expected[73] || (m_axis_tdata & byte_mask) !== (expected[63:0] & byte_mask))
          fail($sformatf("output beat %0d (packet %0d, byte %0d): got tdata %h tkeep %h tlast %b tuser %b, expected tdata %h tkeep %h tlast %b tuser %b",
                         out_index, packet_count, 8 * packet_beat, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser,
                         expected[63:0], expected[71:64], expected[72], expected[73]));
        if (out_first && packet_count < MAX_PACKETS) begin
          packet_start[packet_count] = cycle;
          packet_full_coded[packet_count] = !expected[73] && full_coded(expected[63:0]);
          packet_full_raw[packet_count] = !expected[73] && full_raw(expected[63:0]);
        end
        if (expected[72]) packet_count = packet_count + 1;
        if (expected[73]) bist_status_count = bist_status_count + 1;
        out_first = expected[72];
        packet_beat = expected[72] ? 0 : packet_beat + 1;
        if (expected[73]) begin
          bist_input_closed = 1'b0;
          ready_watch = 1'b1;
          ready_wait = 0;
          ready_minimum = READY_AFTER_BIST;
          ready_event = "BIST status beat";
        end
        out_index = out_index + 1;
        beats_since_hold = beats_since_hold + 1;
        last_progress = cycle;
      end
    end

    if (cycle - last_progress > WATCHDOG_IDLE)
      fail($sformatf("no transfer for %0d cycles (input beat %0d of %0d, output beat %0d of %0d)",
                     WATCHDOG_IDLE, in_index, in_count, out_index, out_count));
    if (cycle > WATCHDOG_TOTAL)
      fail("watchdog: run too long");

    // next input offer; a presented beat stays until it is taken
    if (!s_axis_tvalid || in_handshake)
      offer_in = in_enable && in_index < in_count && (in_gap_pct == 0 || next_random(100) >= in_gap_pct);

    // next output readiness
    if (!rst_n || !out_enable) begin
      ready_out = 1'b1;
    end else if (hold_left > 0) begin
      hold_left = hold_left - 1;
      ready_out = hold_left == 0;
    end else if (hold_first > 0 && !hold_first_done) begin
      if (m_axis_tvalid) begin
        hold_first_done = 1'b1;
        hold_left = hold_first - 1;
      end
      ready_out = 1'b0;
    end else if (hold_at_beat >= 0 && out_handshake && !out_first && packet_beat == hold_at_beat) begin
      hold_left = hold_cycles - 1;
      ready_out = 1'b0;
    end else if (hold_every > 0 && out_handshake && !out_first && beats_since_hold >= hold_every) begin
      beats_since_hold = 0;
      hold_left = hold_cycles - 1;
      ready_out = 1'b0;
    end else begin
      ready_out = out_gap_pct == 0 || next_random(100) >= out_gap_pct;
    end
  end

  // drive on the falling edge, clear of the sampling edge
  always @(negedge bench_clk) begin
    logic [37:0] beat;
    beat = in_mem[in_index + 1];
    s_axis_tvalid <= offer_in;
    s_axis_tdata <= beat[31:0];
    s_axis_tkeep <= beat[35:32];
    s_axis_tlast <= beat[36];
    s_axis_tuser <= beat[37];
    m_axis_tready <= ready_out;
  end

  // case loading and sequencing, run at a quarter period past the rising edge
  task automatic quarter_after_edge();
    @(posedge bench_clk);
    #(step_ns / 4.0);
  endtask

  task automatic load_case(string name);
    case_name = name;
    in_mem[0] = '1;
    out_mem[0] = '1;
    $readmemh({"tests/cases/", name, ".in"}, in_mem);
    $readmemh({"tests/cases/", name, ".out"}, out_mem);
    if (&in_mem[0] || &out_mem[0]) fail("case files missing or empty");
    in_count = int'(in_mem[0]);
    out_count = int'(out_mem[0]);
    if (in_count >= MAX_IN || out_count >= MAX_OUT) fail("case too large for the bench");
    if (packet_limit > 0) trim_case(packet_limit);
    restart_counters();
    $display("case %s: %0d input beats, %0d output beats", name, in_count, out_count);
  endtask

  task automatic restart_counters();
    in_index = 0;
    out_index = 0;
    in_first = 1'b1;
    out_first = 1'b1;
    packet_count = 0;
    packet_beat = 0;
    beats_since_hold = 0;
    hold_first_done = 1'b0;
    hold_left = 0;
    in_stall_cycles = 0;
    out_stall_cycles = 0;
    last_progress = cycle;
  endtask

  // keep the first packets only, for cases where each input packet gives one section
  task automatic trim_case(int packets);
    int seen;
    seen = 0;
    for (int i = 1; i <= in_count; i++) begin
      if (in_mem[i][36]) seen = seen + 1;
      if (seen == packets) begin
        in_count = i;
        break;
      end
    end
    seen = 0;
    for (int i = 1; i <= out_count; i++) begin
      if (out_mem[i][72]) seen = seen + 1;
      if (seen == packets) begin
        out_count = i;
        break;
      end
    end
  endtask

  task automatic apply_reset(int low_cycles);
    quarter_after_edge();
    rst_n = 1'b0;
    #(step_ns / 8.0);
    if (checks_on && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail($sformatf("s_axis_tready %b m_axis_tvalid %b in the cycle rst_n fell", s_axis_tready, m_axis_tvalid));
    checks_on = 1'b1;
    repeat (low_cycles) quarter_after_edge();
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
  endtask

  task automatic wait_case_done();
    while (in_index < in_count || out_index < out_count) quarter_after_edge();
    in_enable = 1'b0;

    // nothing more may come out
    repeat (300) quarter_after_edge();
    $display("case %s done at cycle %0d: %0d output packets, input stalled %0d cycles, output stalled %0d cycles",
             case_name, cycle, packet_count, in_stall_cycles, out_stall_cycles);
  endtask

  // play a case from reset to its last expected beat
  task automatic play_case(string name);
    apply_reset(4);
    load_case(name);
    in_enable = 1'b1;
    out_enable = 1'b1;
    release_reset();
    wait_case_done();
  endtask

  // Mean period of a case of full sections back to back. The two literal halves make the
  // intervals between first output beats alternate short and long, so we take whole periods
  // (an even number of intervals) from the third section on, once the pipeline has filled.
  task automatic measure_section_cycles(string kind, bit raw_sections);
    int first;
    int intervals;
    real mean;
    string line;
    first = 2;
    for (int i = 0; i < packet_count && i < MAX_PACKETS; i++) begin
      if (raw_sections ? !packet_full_raw[i] : !packet_full_coded[i]) begin
        fail($sformatf("output packet %0d is not a full section of kind %s", i, kind));
        return;
      end
    end
    intervals = (packet_count - 1 - first) / 2 * 2;
    if (intervals < 2 || packet_count > MAX_PACKETS) begin
      fail($sformatf("%0d full sections give no whole period after the second", packet_count));
      return;
    end
    line = "";
    for (int i = first; i < first + intervals; i++)
      line = {line, $sformatf(" %0d", packet_start[i + 1] - packet_start[i])};
    mean = real'(packet_start[first + intervals] - packet_start[first]) / real'(intervals);
    $display("section intervals of %s, sections %0d to %0d:%s", case_name, first + 1, first + intervals + 1, line);
    $display("FIGURE section_cycles_%s %0.1f", kind, mean);
    if (mean > worst_section_cycles) begin
      worst_section_cycles = mean;
      worst_section_kind = kind;
      worst_section_case = case_name;
    end
  endtask

  // full sections of one kind back to back; the overflowing kind goes out raw
  localparam string RATE_CASES[4] = '{"rate_deep_tree", "rate_near_raw", "rate_overflow", "rate_slow_limit"};

  task automatic play_rate_case(string name);
    play_case(name);
    measure_section_cycles(name.substr(5, name.len() - 1), name == "rate_overflow");
  endtask

  // the slowest kind is the run's figure, held to the specification's rate
  task automatic report_section_cycles();
    if (failed) return;
    $display("FIGURE section_cycles %0.1f", worst_section_cycles);
    if (worst_section_cycles > SECTION_CYCLES_MAX) begin
      case_name = worst_section_case;
      fail($sformatf("full sections of kind %s come every %0.1f cycles, more than %0.0f",
                     worst_section_kind, worst_section_cycles, SECTION_CYCLES_MAX));
    end
  endtask

  // reset in the middle of an input packet, then a second case
  task automatic reset_mid_input(string first, string second, int at_beat);
    apply_reset(4);
    load_case(first);
    in_enable = 1'b1;
    out_enable = 1'b1;
    release_reset();
    while (in_index < at_beat || in_first || s_axis_tready !== 1'b1 || s_axis_tvalid !== 1'b1) begin
      quarter_after_edge();
      if (in_index >= in_count) fail("input ended before the reset point");
    end
    $display("reset at input beat %0d, output beat %0d", in_index, out_index);
    rst_n = 1'b0;
    #(step_ns / 8.0);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
      fail($sformatf("s_axis_tready %b m_axis_tvalid %b in the cycle rst_n fell", s_axis_tready, m_axis_tvalid));
    switch_after_reset(second);
  endtask

  // reset in the middle of an output packet, then a second case
  task automatic reset_mid_output(string first, string second, int at_beat);
    apply_reset(4);
    load_case(first);
    in_enable = 1'b1;
    out_enable = 1'b1;
    release_reset();
    while (out_index < at_beat || out_first || m_axis_tvalid !== 1'b1) begin
      quarter_after_edge();
      if (out_index >= out_count) fail("output ended before the reset point");
    end
    $display("reset at output beat %0d, input beat %0d", out_index, in_index);
    rst_n = 1'b0;
    #(step_ns / 8.0);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
      fail($sformatf("s_axis_tready %b m_axis_tvalid %b in the cycle rst_n fell", s_axis_tready, m_axis_tvalid));
    switch_after_reset(second);
  endtask

  // Both streams keep offering through the reset, and the second case's first beat is
  // presented from the first cycle after release.
  task automatic switch_after_reset(string second);
    repeat (5) quarter_after_edge();
    load_case(second);
    in_enable = 1'b1;
    offer_in = 1'b1;
    @(negedge bench_clk);
    #(step_ns / 4.0);
    if (s_axis_tvalid !== 1'b1) fail("first beat after reset not offered");
    release_reset();
    wait_case_done();
  endtask

  // A lone BIST start that also restores the reset limit and threshold, so that a
  // case can follow it without a reset.
  task automatic load_bist_start();
    case_name = "bist_start";
    in_mem[0] = 38'd1;
    in_mem[1] = {1'b1, 1'b1, 4'hf, 32'h8000_2000};
    out_mem[0] = 74'd1;
    out_mem[1] = {1'b1, 1'b1, 8'hff, 64'h0};
    in_count = 1;
    out_count = 1;
    restart_counters();
    in_enable = 1'b1;
  endtask

  // BIST twice without reset; the second may meet a stuck workspace bit
  task automatic bist_twice(string after);
    if (stuck_ns > 0) begin
      apply_reset(4);
      load_bist_start();
      out_enable = 1'b1;
      release_reset();
      wait_case_done();
    end else begin
      play_case("bist");
    end
    if (bist_status_count == 0) fail("no BIST status packet");
    if (bist_state != 3 || bist_expected_fail) fail("first BIST did not pass");
    if (stuck_ns > 0) begin
      if ($time >= stuck_ns * 1ns) fail("first BIST ended after the stuck-at time; raise the *_stuck_ns plusargs");
      while ($time < stuck_ns * 1ns + 10ns) begin
        quarter_after_edge();
        last_progress = cycle;
      end
      stuck_expected = 1'b1;
    end
    bist_status_count = 0;
    load_bist_start();
    wait_case_done();
    if (bist_status_count != 1) fail("no second BIST status packet");
    if (bist_state != 3 || bist_expected_fail != stuck_expected)
      fail($sformatf("second BIST: bist_fail %b, expected %b", bist_expected_fail, stuck_expected));

    // traffic after a passing BIST without reset
    if (!stuck_expected) begin
      load_case(after);
      in_enable = 1'b1;
      wait_case_done();
    end
  endtask

  // A fault plusarg names the memories that the second BIST must flag and the time that
  // their models start to fail.
  task automatic add_fault(logic [12:0] flags, longint at_ns);
    stuck_flags = stuck_flags | flags;
    if (at_ns > stuck_ns) stuck_ns = at_ns;
  endtask

  // Stop clk while it is low, then run the design and the bench on scan_clk
  task automatic use_scan_clock();
    @(negedge clk);
    core_clock_on = 1'b0;
    test_mode = 1'b1;
    step_ns = scan_period_ns;
    scan_clock_on = 1'b1;
    $display("design clocked by scan_clk, period %0.3f ns", scan_period_ns);
  endtask

  task automatic set_stalls(int in_pct, int out_pct, int every, int cycles);
    in_gap_pct = in_pct;
    out_gap_pct = out_pct;
    hold_every = every;
    hold_cycles = cycles;
  endtask

  // main sequence
  initial begin
    string only_case;
    int seed;
    longint fault_ns;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9e37_79b9 ^ 32'(seed * 7919 + 1);
    if ($value$plusargs("workspace_stuck_ns=%d", fault_ns)) add_fault(13'h1000, fault_ns);
    if ($value$plusargs("buffer_stuck_ns=%d", fault_ns)) add_fault(13'h000f, fault_ns);
    if ($value$plusargs("histogram_stuck_ns=%d", fault_ns)) add_fault(13'h00f0, fault_ns);
    if ($value$plusargs("code_table_stuck_ns=%d", fault_ns)) add_fault(13'h0f00, fault_ns);
    $display("test %s, clock period %0.3f ns", test_name, period_ns);

    rst_n = 1'b0;
    if ($value$plusargs("case=%s", only_case)) begin
      void'($value$plusargs("in_gap_pct=%d", in_gap_pct));
      void'($value$plusargs("out_gap_pct=%d", out_gap_pct));
      void'($value$plusargs("hold_every=%d", hold_every));
      void'($value$plusargs("hold_cycles=%d", hold_cycles));
      void'($value$plusargs("hold_first=%d", hold_first));
      void'($value$plusargs("hold_at_beat=%d", hold_at_beat));
      void'($value$plusargs("packets=%d", packet_limit));
      play_case(only_case);
    end else begin
      case (test_name)
        // The workload case comes first and alone sets the power window (workload_end_ns);
        // the slow kinds of full section follow it.
        "workload": begin
          play_case("workload");
          measure_section_cycles("workload", 1'b0);
          $display("FIGURE workload_end_ns %0d", longint'($time));

          // The own power checks take the workload case alone as the power virus.
          if (!$test$plusargs("workload_only")) begin
            foreach (RATE_CASES[i]) play_rate_case(RATE_CASES[i]);
          end
          report_section_cycles();
        end
        "rate_deep_tree", "rate_near_raw", "rate_overflow", "rate_slow_limit": begin
          play_rate_case(test_name);
          report_section_cycles();
        end
        "hold_description": begin
          packet_limit = 3;
          hold_first = 6000;
          play_case("workload");
        end
        "bist": begin
          bist_twice("empty");
        end
        "bist_stalls": begin
          set_stalls(25, 50, 0, 0);
          bist_twice("empty");
        end
        "reset_input": begin
          reset_mid_input("workload", "dr5_full_then_short", 3000);
        end
        "reset_output": begin
          reset_mid_output("workload", "dr4_lengths", 60);
        end
        "overflow": begin
          set_stalls(10, 20, 1500, 3000);
          play_case("dr1_overflow");
        end
        "overflow_header": begin
          hold_at_beat = 1;
          hold_cycles = 2500;
          play_case("dr1_overflow");
        end
        "stalls": begin
          set_stalls(30, 30, 700, 1500);
          play_case("dr2_sizes");
          play_case("dr4_lengths");
          play_case("dr5_full_then_short");
        end
        "limits": begin
          set_stalls(20, 40, 0, 0);
          play_case("config");
          play_case("empty");
          play_case("dr3_no_description");
          play_case("rle");
          play_case("fse_above_128");
          use_scan_clock();
          play_case("dr4_lengths");
        end
        "sizes": begin
          play_case("dr2_sizes");
          play_case("dr3_no_description");
          play_case("dr5_full_then_short");
          play_case("fse_above_128");
          play_case("fse_weight_gaps");
          play_case("config");
          play_case("rle");
        end
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end

    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
