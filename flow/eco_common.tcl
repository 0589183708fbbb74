# Engineering change: steps shared by its sessions

# Files of each round
# Round 1 splits clock nets and repairs on estimates; round 2 repairs what the
# extracted wires of round 1 show. Round 3 runs after the leakage recovery and
# splits the data nets that still break the slew limit at any corner.
set ::eco_round [expr {[env_var_exists_and_non_empty ECO_ROUND] ? $::env(ECO_ROUND) : 1}]
if {$::eco_round ni {1 2 3}} {
  utl::error FLW 70 "ECO_ROUND must be 1, 2 or 3, not $::eco_round"
}
proc eco_file {name} {
  return $::env(RESULTS_DIR)/5_4_eco$::eco_round$name
}

# Wall time and peak memory of each step
set ::step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  regexp {VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> peak
  utl::report [format "ECO step %-18s %5d s, peak %.2f GB" $name [expr {$now - $::step_start}] [expr {$peak / 1048576.0}]]
  set ::step_start $now
}

proc report_figures {label} {
  utl::report "ECO figures $label"
  foreach corner [sta::scenes] {
    foreach check {max min} {
      report_checks -path_delay $check -scenes $corner -group_path_count 1 -format end -digits 1
    }
  }
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
}
proc read_extracted {spef} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

# Outline and pin shapes of a master, which a swap must keep so that the
# routed wires stay valid
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
proc same_footprint {a b} {
  return [expr {[$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight]
    && [pin_shapes $a] eq [pin_shapes $b]}]
}
