# Self-contained constraints of one mode at one corner, with the port budgets
# resolved to numbers on the final database

source [file join [file dirname [info script]] corner.tcl]
set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(MODE)
set out $::env(OUT)
file mkdir [file dirname $out]

# Constraints as sign-off reads them
set ::clock_tree_built 1
source $root/constraints/$mode.sdc
if {[info commands ::clock_arrival::edges] eq ""} {
  error "constraints/$mode.sdc did not load the sign-off helper's clock arrival procedures"
}
write_sdc -digits 4 $out.raw
set channel [open $out.raw r]
set lines [split [read $channel] "\n"]
close $channel
file delete $out.raw

# Clock arrival at each reference pin
# OpenSTA counts a -reference_pin delay from the pin's late clock arrival for
# -max and its early arrival for -min, derates included. An input delay adds
# that arrival and an output delay subtracts it, so the numbers below time
# every port exactly as sign-off does.
proc arrivals {pin_name} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set times [dict values [::clock_arrival::edges $vertex rise $side]]
    if {[llength $times] == 0} {
      error "no clock arrival at the reference pin $pin_name"
    }
    dict set found $side [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
  }
  return $found
}

# The delays above left the arrivals stale, so timing is updated first.
worst_slack -max
set references {}
set resolved {}
foreach line $lines {
  if {![regexp {^set_(input|output)_delay ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
        $line -> direction value before pin after]} {
    if {[string match *-reference_pin* $line]} {
      error "unparsed reference pin in: $line"
    }
    lappend resolved $line
    continue
  }
  if {[regexp {\-clock_fall|\-rise|\-fall} $line]} {
    error "edge-specific delay with a reference pin: $line"
  }
  if {![dict exists $references $pin]} {
    dict set references $pin [arrivals $pin]
  }
  set sides [regexp -all -inline -- {-min|-max} $before]
  if {[llength $sides] == 0} {
    set sides {-min -max}
    set before "$before -@"
  }
  foreach side $sides {
    set arrival [dict get $references $pin [string range $side 1 end]]
    set number [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    lappend resolved [format "set_%s_delay %.4f %s %s" $direction $number \
      [string map [list -@ $side] $before] $after]
  }
}
if {[dict size $references] == 0} {
  error "constraints/$mode.sdc has no delay with a reference pin: the clock tree was not seen"
}

# Reasons of the exceptions
# write_sdc drops the comments, so the reasons of constraints/ are given again
# above the first line of each kind.
set reasons [dict create \
  "set_max_delay -ignore_clock_latency" \
    "# rst_n only clears the reset synchronizer: bound to one period, no hold check" \
  "set_case_analysis 0 \[get_ports {scan_en}\]" \
    "# Mode pins held as the mode sets them" \
  "set_case_analysis 1 \[get_ports {test_mode}\]" \
    "# test_mode selects scan_clk; scan_en stays free, so shift and capture are both timed" \
  "set_case_analysis 1 \[get_pins" \
    "# BIST select registers held off: func times the functional side of every SRAM collar,\n# bist the select's switch and the BIST side. Each QN pin carries the inverted select." \
  "set_timing_derate -early" \
    "# On-chip variation" \
  "set_timing_derate -cell_delay -early 0.9000" \
    "# The SRAM views are typical-only, so their arcs carry a wider derate"]
set body {}
foreach line $resolved {
  if {[string match "#*" $line] || [string match "current_design*" $line]} continue
  dict for {prefix reason} $reasons {
    if {[string first $prefix $line] == 0} {
      lappend body $reason
      dict unset reasons $prefix
    }
  }
  lappend body $line
}
while {[llength $body] && [lindex $body end] eq ""} {
  set body [lrange $body 0 end-1]
}

# Header
set run [expr {[info exists ::env(RUN)] ? $::env(RUN) : "unnamed"}]
set header [list \
  "# Fecamp-HLE $mode mode at the $corner corner ($process), in ps and fF" \
  "# Written by views/constraints.tcl for run $run from constraints/$mode.sdc" \
  "# (sha256 [lindex [exec sha256sum $root/constraints/$mode.sdc] 0])," \
  "# on [file tail $::env(ODB)] with [file tail $::env(SPEF)], $process libraries only." \
  "#"]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  lappend header [format "# Budgets on %s count from its mean arrival at the registers, %.1f ps." \
    $name [mean_clock_arrival $name]]
}
dict for {pin times} $references {
  lappend header [format "# Reference register %s: %.1f ps early, %.1f ps late." \
    $pin [dict get $times min] [dict get $times max]]
}
lappend header \
  "# Each budget is resolved as OpenSTA times a reference pin: input delays add and" \
  "# output delays subtract the late arrival for -max and the early one for -min." \
  "" \
  "set_units -time ps -capacitance fF" \
  "current_design $design"

set channel [open $out w]
puts $channel [join [concat $header $body] "\n"]
close $channel
puts "[file tail $out]: [dict size $references] reference pin(s) resolved, [llength $body] lines"
