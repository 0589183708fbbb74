# One delivered SDC in a bare sta session: the kit's Liberty, the views' netlist and the SDC alone

set misses 0
proc miss {what} {
  puts "FAIL $what"
  incr ::misses
}

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# A sourced file is a miss, since the top level has only this file.
rename source views_source
proc source {args} {
  miss "sdc sources [lindex $args end]"
  error "the SDC sources [lindex $args end]"
}

puts "SDC START $::env(SDC)"
if {[catch {read_sdc $::env(SDC)} message]} {
  miss "sdc error: [lindex [split $message \n] 0]"
}
puts "SDC END"

# Ports
# A port is unconstrained when a path through it ends unconstrained. A port
# that only defines a clock has no such path. A path that ends where case
# analysis disables the next arc (scan_clk at the clock multiplexer in func)
# goes nowhere and is no miss.
set held_pins {}
proc held {pin} {
  if {![dict size $::held_pins]} {
    dict set ::held_pins {} 1
    foreach edge [sta::disabled_edges_sorted] {
      if {[sta::edge_disable_reason $edge] eq "constant"} {
        dict set ::held_pins [get_full_name [[$edge from] pin]] 1
      }
    }
  }
  return [dict exists $::held_pins [get_full_name $pin]]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set checked 0
set blocked {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set unconstrained 0
  set paths 0
  foreach delay {max min} {
    foreach end [find_timing_paths $side $port -unconstrained -path_delay $delay \
                   -group_path_count 1 -endpoint_path_count 1] {
      incr paths
      if {[$end is_unconstrained] && ![held [$end pin]]} {
        incr unconstrained
      }
    }
  }
  if {$unconstrained > 0} {
    miss "sdc port $name unconstrained ($unconstrained path ends)"
  } elseif {$paths == 0} {
    lappend blocked $name
  }
  incr checked
}
puts "ports: $checked checked beside the clocks ([join $clock_ports { }]), [llength $blocked] without a path in this mode ([join $blocked { }])"

if {$misses > 0} {
  exit 1
}
puts "PASS sdc $::env(SDC)"
