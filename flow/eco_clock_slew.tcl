# Clock nets over the slew budget at the typical corner
#
# The specification limits the slew at every clock pin at the typical corner,
# which the flow's sessions (slow and fast) do not load. This session reads
# the routed database with its extracted parasitics at the typical corner and
# lists each clock net whose worst sink slew exceeds ECO_CLOCK_SLEW (ps), with
# that slew. The engineering change (eco.tcl) splits each listed net.
# Run 13 had 113 clock pins over 60 ps at the typical corner, on seven nets:
# leaf nets of 60 registers over up to 39 x 28 um, and gates of about 30.

source $::env(SCRIPTS_DIR)/util.tcl
set check_root [file dirname [file dirname [file normalize [info script]]]]
source $check_root/checks/timing_session.tcl

set limit [expr {[env_var_exists_and_non_empty ECO_CLOCK_SLEW] ? $::env(ECO_CLOCK_SLEW) : 52}]
set out_file $::env(RESULTS_DIR)/5_4_eco_clock_slew.txt

# Typical Liberty: LVT and SLVT cells and the macros' only (typical) view
set dir $::env(PLATFORM_DIR)/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
  lappend libs \
    $dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib \
    $dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64} {
  lappend libs $dir/$macro.lib
}
foreach lib $libs {
  if {![file readable $lib]} {
    utl::error FLW 60 "typical Liberty $lib not found"
  }
  read_liberty [timer_view $lib $::env(RESULTS_DIR)/tt_liberty]
}
read_db $::env(ECO_SOURCE)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef

# Worst sink slew of each clock net
set block [ord::get_db_block]
set worst {}
set pins 0
# Register and gate clock pins are CLK, the macros' clk; the SDC's units are ps.
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  incr pins
  # The database's name, which keeps the escapes of bus-like names
  set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
  if {![dict exists $worst $net] || [dict get $worst $net] < $slew} {
    dict set worst $net $slew
  }
}
if {$pins == 0} {
  utl::error FLW 61 "no clock pin has a slew at the typical corner"
}
set listed 0
set out [open $out_file w]
foreach {net slew} [lsort -stride 2 -index 1 -real -decreasing $worst] {
  if {$slew > $limit} {
    puts $out [format "%s %.1f" $net $slew]
    incr listed
  }
}
close $out
set top [lrange [lsort -stride 2 -index 1 -real -decreasing $worst] 0 1]
utl::report [format "ECO: %d clock pins on %d nets at TT, worst %.1f ps on %s; %d nets over %s ps listed" \
  $pins [dict size $worst] [lindex $top 1] [lindex $top 0] $listed $limit]
