# Fecamp-HLE scan shift mode (ps, fF)

source [file join [file dirname [file normalize [info script]]] common.sdc]

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode pins
# test_mode selects scan_clk in the clock multiplexer. scan_en stays free, so
# shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# Every port counts from scan_clk. The tester drives and samples the test
# pins at 40% of the period, and the stream ports are held at the same budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {scan_en scan_in* s_axis_tdata* s_axis_tkeep* s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready}]
set outputs [get_ports {scan_out* bist_done bist_fail s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Reset
# rst_n is asserted asynchronously and only clears the two-stage synchronizer.
# The path from the pin is bound to one period, with no hold relation.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
