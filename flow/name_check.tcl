# No net may share its name with an instance
# A written netlist cannot hold a cell and a wire of one name: sign-off's
# netlist reader stopped on run 20's clock_port_delay_0, a delay buffer that
# the tree stage had named like its net. Sourced at the end of the tree
# stage, with the database loaded.
set clashes {}
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  utl::error FLW 38 "[llength $clashes] nets share their names with instances (first [lindex $clashes 0])"
}
utl::report "Names: no net shares its name with an instance"
