# Instance power of a database at SS from a workload activity file
#
# Parasitics come from SPEF when it is set, or are estimated from placement
# as the flow does. Writes OUT/instances.tsv in the layout of sign-off's
# power/instances.tsv.

source [file join [file dirname [file dirname [file normalize [info script]]]] checks timing_session.tcl]

foreach name {ODB SDC ACTIVITY SCOPE OUT} {
  if {[check_env $name] eq ""} {
    puts "FAIL power_estimate: $name is not set"
    exit 1
  }
}
foreach name {ODB SDC ACTIVITY} {
  if {![file readable $::env($name)]} {
    puts "FAIL power_estimate: $::env($name) not found ($name)"
    exit 1
  }
}
set out_dir $::env(OUT)
file mkdir $out_dir
set_thread_count [check_env THREADS 2]
suppress_message STA 1212

# Liberty, slow corner
foreach lib [corner_libs slow] {
  if {![file readable $lib]} {
    puts "FAIL power_estimate: Liberty $lib not found"
    exit 1
  }
  read_liberty [timer_view $lib $out_dir]
}
read_db $::env(ODB)

# Clocks and mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Parasitics
set spef [check_env SPEF]
if {$spef ne ""} {
  if {![file readable $spef]} {
    puts "FAIL power_estimate: parasitics $spef not found"
    exit 1
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  puts "parasitics: $spef"
} else {
  source [check_env FLOW_HOME /opt/orfs/flow]/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# Activity
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
report_activity_annotation

# Instance table
# The timer leaves the pins fed by the SRAMs' read data without activity,
# although the file holds their nets (2.7% of the pins in run 17), and
# set_power_activity on them changed nothing. Those pins are listed, and the
# run fails when more than 5% are left out, as a file of another scope or
# netlist leaves nearly all.
set scene [sta::cmd_scene]
set file [open $out_dir/instances.tsv w]
puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set missing 0
set listing [open $out_dir/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $file [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst $scene]] "\t"]
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin ni {user saif constant}} {
      incr missing
      puts $listing "[get_full_name $pin] $origin"
    }
  }
}
close $file
close $listing
report_power -digits 6

puts [format "annotated: %d of %d pins, %d left without activity (unannotated.txt)" [expr {$pins - $missing}] $pins $missing]
if {$pins == 0 || $missing > 0.05 * $pins} {
  puts "FAIL power_estimate: $missing of $pins pins have no activity from $::env(ACTIVITY)"
  exit 1
}
puts "PASS power_estimate"
