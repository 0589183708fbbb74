# Trial script of run 24, not run by the flow: lists the clock tree nets near a
# macro gate with the arrival at their driver's output, for the gates named in
# GATES (default the u_lit_buf0 and u_code_table3 gates).
#   ODB=.../4_cts.odb ESTIMATE_PARASITICS=1 openroad -no_init -exit runs/24_clock_nets_near.tcl
source [file join [file dirname [file normalize [info script]]] .. checks timing_session.tcl]
set out_dir [file normalize [check_env OUT build/checks/clock_nets_near]]
file mkdir $out_dir
load_session slow [list constraints/func.sdc] $out_dir
set block [ord::get_db_block]
sta::worst_slack_cmd max
set reach [ord::microns_to_dbu [check_env REACH 120]]
foreach name [check_env GATES {u_lit_buf0.u_macro_gate.u_icg u_code_table3.u_macro_gate.u_icg}] {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "no gate $name"
  }
  lassign [$gate getLocation] gx gy
  puts [format "gate %s at %.1f %.1f um on %s, CLK %.1f ps, GCLK %.1f ps" $name \
    [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy] [[[$gate findITerm CLK] getNet] getName] \
    [get_property [get_pins $name/CLK] arrival_max_rise] [get_property [get_pins $name/GCLK] arrival_max_rise]]
  set rows {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_name [[$driver getInst] getName]
    if {![string match clkbuf_* $driver_name] && $driver_name ne "clock_trunk_2"} continue
    set best ""
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    if {$best > $reach} continue
    lappend rows [list [$net getName] [ord::dbu_to_microns $best] \
      [get_property [get_pins $driver_name/Y] arrival_max_rise] [expr {[llength [$net getITerms]] - 1}]]
  }
  foreach row [lsort -real -index 2 $rows] {
    puts [format "  %-32s %6.1f um %7.1f ps %3d loads" {*}$row]
  }
}
