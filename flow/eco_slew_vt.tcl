# Last slew violations by threshold voltage, on round 3's routed database
#
# Round 3 repairs on estimated wires for the nets it changes, and a new cell
# can come out over the slew limit once routed: in run 28 the hold cell
# hold14921 (HB1xp67, RVT) drove two loads 58 um apart and read 327 ps at SS
# against 320. Here the driver of each net with a pin over the limit at any
# corner, on round 3's extracted wires, takes its twin of the next lower
# threshold (RVT to LVT, LVT to SLVT) with the same outline and pins, so every
# wire stays as routed; in run 28's case LVT read 265 ps at SS, with hold
# through the cell still +44.0 ps at FF. Up to two steps are taken. The
# session stops if a violation is left, or if a swap leaves hold or setup
# below zero where it was met.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
step_done load

read_extracted $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_figures "after round 3, extracted"
step_done final_timing

# Drivers of nets with a pin over the slew limit at any corner
proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin] != 1} {
      utl::error FLW 78 "slew violation on a pin not found: $line"
    }
    set net [$pin net]
    if {$net eq "NULL"} continue
    foreach driver [get_pins -quiet -of_objects [get_nets [get_full_name $net]] -filter "direction == output"] {
      dict set drivers [get_full_name [$driver instance]] 1
    }
  }
  return [dict keys $drivers]
}

set hold_before [sta::worst_slack_cmd min]
set setup_before [sta::worst_slack_cmd max]
set swaps 0
for {set step 0} {$step < 2} {incr step} {
  set drivers [slew_drivers]
  if {[llength $drivers] == 0} break
  foreach name $drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      foreach candidate [$block getInsts] {
        if {[string map {\\ {}} [$candidate getName]] eq $name} {
          set inst $candidate
          break
        }
      }
    }
    if {$inst eq "NULL"} {
      utl::error FLW 79 "driver $name not found in the database"
    }
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^(.*)_(R|L|SL)$} $master_name -> stem vt]} {
      utl::error FLW 80 "driver $name ($master_name) has no threshold suffix"
    }
    if {$vt eq "SL"} {
      utl::error FLW 81 "driver $name is SLVT already and still over the slew limit"
    }
    set lower [[ord::get_db] findMaster ${stem}_[dict get {R L L SL} $vt]]
    if {$lower eq "NULL" || ![same_footprint $master $lower]} {
      utl::error FLW 82 "driver $name ($master_name) has no lower-threshold twin of the same outline"
    }
    $inst swapMaster $lower
    utl::report "ECO: $name from $master_name to [$lower getName] for slew"
    incr swaps
  }
}
set left [llength [slew_drivers]]
set hold_after [sta::worst_slack_cmd min]
set setup_after [sta::worst_slack_cmd max]
utl::report [format "ECO: %d threshold swaps for slew; %d drivers left over the limit; hold %.1f -> %.1f ps, setup %.1f -> %.1f ps" \
  $swaps $left [sta::time_sta_ui $hold_before] [sta::time_sta_ui $hold_after] [sta::time_sta_ui $setup_before] [sta::time_sta_ui $setup_after]]
if {$left > 0} {
  utl::error FLW 83 "$left drivers still over the slew limit after the threshold swaps"
}
if {($hold_after < 0 && $hold_after < $hold_before) || ($setup_after < 0 && $setup_after < $setup_before)} {
  utl::error FLW 84 "the threshold swaps for slew left hold or setup below zero"
}
if {$swaps} {
  report_figures "after the threshold swaps for slew, extracted"
}
step_done slew_vt

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
