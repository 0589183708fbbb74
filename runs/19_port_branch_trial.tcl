# Trial that the flow does not run: clock buffer threshold swaps on run 19's final database, timed with its sign-off SPEF (CORNER, ODB, SPEF, ROOT, SWAPS, OUT set; openroad -threads 1 -exit runs/19_port_branch_trial.tcl)

set corner $::env(CORNER)
set root $::env(ROOT)
set swaps [expr {[info exists ::env(SWAPS)] ? $::env(SWAPS) : ""}]
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set out_dir [file normalize [expr {[info exists ::env(OUT)] ? $::env(OUT) : "."}]]
source [file dirname [file dirname [file normalize [info script]]]]/checks/timing_session.tcl
suppress_message STA 1212
set_thread_count 1

# Libraries of the corner
foreach vt {RVT LVT SLVT} {
  foreach lib [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty [timer_view $lib_dir/asap7sc7p5t_$lib $out_dir]
  }
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Design, functional constraints and extracted parasitics
read_db $::env(ODB)
set ::clock_tree_built 1
cd $root
read_sdc constraints/func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set spef $::env(SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set missing [unannotated_nets]
if {[llength $missing]} {
  error "[llength $missing] nets without parasitics in $spef (first [lindex $missing 0])"
}

# Threshold swaps
# Each swap must keep the outline and pin shapes, so that the routed wires
# and the extracted parasitics stay valid.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set block [ord::get_db_block]
foreach {name master_name} $swaps {
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "no instance $name or master $master_name"
  }
  if {[footprint [$inst getMaster]] ne [footprint $master]} {
    error "$master_name does not fit the footprint of [[$inst getMaster] getName] at $name"
  }
  puts "swap $name [[$inst getMaster] getName] -> $master_name"
  replace_cell [get_cells $name] [get_lib_cells */$master_name]
}

# Clock arrival of clk's rising edge at a register clock pin
# The midpoint of the early and the late arrival, both derated, which is
# how the constraints place the port budgets.
proc clock_arrival {pin} {
  set found {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
        lappend found [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {[llength $found] == 0} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$found] + [tcl::mathfunc::max {*}$found]) / 2}]
}

# Port registers
# The registers met from a data input port or reaching a data output port
# through logic only. Clock, reset and test ports are left out.
set data_inputs {}
set data_outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(clk|scan_clk|rst_n|test_mode|scan_en|scan_in.*|scan_out.*|VDD|VSS)$} $name]} continue
  if {[get_property $port direction] eq "input"} {
    lappend data_inputs $port
  } elseif {[get_property $port direction] eq "output"} {
    lappend data_outputs $port
  }
}
set port_registers [dict create]
foreach end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [$end pin]
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach end [find_timing_paths -to $data_outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 2000 -unique_paths_to_endpoint] {
  set pin [get_property $end startpoint]
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

# Setup and hold at and from the port registers
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return "none"
  }
  set best [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$best slack]} {
      set best $end
    }
  }
  return [format "%.1f ps at %s" [sta::time_sta_ui [$best slack]] [get_full_name [$best pin]]]
}
set port_cells [get_cells [dict keys $port_registers]]
puts "timing $corner setup into port registers: [worst max -from $data_inputs -to $port_cells]"
puts "timing $corner hold into port registers: [worst min -from $data_inputs -to $port_cells]"
puts "timing $corner setup from port registers: [worst max -from $port_cells]"
puts "timing $corner hold from port registers: [worst min -from $port_cells]"
puts "timing $corner setup to port registers: [worst max -to $port_cells]"
puts "timing $corner hold to port registers: [worst min -to $port_cells]"
foreach {name master_name} $swaps {
  set sinks [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"]]
  puts "timing $corner setup from $name sinks: [worst max -from $sinks]"
  puts "timing $corner hold from $name sinks: [worst min -from $sinks]"
  puts "timing $corner setup to $name sinks: [worst max -to $sinks]"
  puts "timing $corner hold to $name sinks: [worst min -to $sinks]"
}
puts "timing $corner setup worst: [worst max]"
puts "timing $corner hold worst: [worst min]"

# Spread against the mean
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set arrival [clock_arrival $pin]
  if {$arrival eq "" || [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  dict set arrivals [get_full_name [get_cells -of_objects $pin]] $arrival
  dict set masters [get_full_name [get_cells -of_objects $pin]] [get_property [get_cells -of_objects $pin] ref_name]
}
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set worst ""
set count 0
set over 0
set port_values {}
dict for {name arrival} $arrivals {
  if {![dict exists $port_registers $name]} continue
  incr count
  lappend port_values $arrival
  set offset [expr {abs($arrival - $mean)}]
  if {$offset > 30.0} {
    incr over
  }
  if {$worst eq "" || $offset > [lindex $worst 1]} {
    set worst [list $name $offset $arrival]
  }
}
puts [format "spread %s %.1f ps at %s (%.1f), mean %.1f over %d registers, port registers %d (%.1f to %.1f), %d over 30 ps" \
  $corner [lindex $worst 1] [lindex $worst 0] [lindex $worst 2] $mean [llength $values] $count \
  [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values] $over]

foreach name [dict keys $port_registers] {
  if {[dict exists $arrivals $name] && abs([dict get $arrivals $name] - $mean) > 20.0} {
    set clock_net [get_nets -of_objects [get_pins $name/CLK]]
    set driver [lindex [get_pins -of_objects $clock_net -filter "direction==output"] 0]
    puts [format "far %s %s %.1f on %s from %s (%s)" $corner $name [expr {[dict get $arrivals $name] - $mean}] \
      [get_full_name $clock_net] [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name]]
  }
}
set port_mean [expr {[tcl::mathop::+ {*}$port_values] / [llength $port_values]}]
set kinds [dict create]
dict for {name arrival} $arrivals {
  dict lappend kinds [dict get $masters $name] $arrival
}
foreach {master values} $kinds {
  if {![string match DFF* $master] && ![string match SDF* $master]} {
    puts [format "other sink %s: %d, mean %.1f" $master [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}
puts [format "port register mean %s %.1f" $corner $port_mean]

# Branch arrivals
foreach buffer [get_cells clock_port_buffer_*] {
  set branch {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]] -filter "direction==input"] {
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $arrivals $register]} {
      lappend branch [dict get $arrivals $register]
    }
  }
  puts [format "branch %s %s %s: %d registers %.1f to %.1f ps" $corner [get_full_name $buffer] [get_property $buffer ref_name] \
    [llength $branch] [tcl::mathfunc::min {*}$branch] [tcl::mathfunc::max {*}$branch]]
}
