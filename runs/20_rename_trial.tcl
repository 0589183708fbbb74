# Trial that the flow does not run: run 20's final database with the three
# port delay buffers renamed apart from their nets (ODB in, OUT written, and
# the same renaming from NETLIST to NETLIST_OUT if both are set;
# openroad -no_init -threads 1 -exit runs/20_rename_trial.tcl)
#
# Run 20's tree stage named each delay buffer in front of a port register
# driver like its net (clock_port_delay_N), and sign-off's netlist reader
# stops on a cell and a wire of one name. The tree stage now names the
# buffers clock_port_delay_buffer_N. This renames them so on run 20's final
# database, with no other change to cells, wires or placement, so that
# sign-off can measure run 20's layout.
read_db $::env(ODB)
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {![regexp {^clock_port_delay_([0-9]+)$} [$inst getName] - index]} continue
  if {[$block findNet [$inst getName]] eq "NULL"} continue
  $inst rename clock_port_delay_buffer_$index
  incr renamed
}
if {$renamed == 0} {
  error "no delay buffer shares its name with a net in $::env(ODB)"
}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "net [$net getName] still shares its name with an instance"
  }
}
puts "renamed $renamed delay buffers"
write_db $::env(OUT)

# The flow's netlist of the same database, with the same instances renamed
if {[info exists ::env(NETLIST)] && [info exists ::env(NETLIST_OUT)]} {
  set in [open $::env(NETLIST)]
  set text [read $in]
  close $in
  set count [regsub -all -line {^(\s*BUFx2_ASAP7_75t_S?L\s+)clock_port_delay_([0-9]+)(\s*\()} $text {\1clock_port_delay_buffer_\2\3} text]
  if {$count != $renamed} {
    error "$count instances renamed in $::env(NETLIST), against $renamed in the database"
  }
  set out [open $::env(NETLIST_OUT) w]
  puts -nonewline $out $text
  close $out
  puts "renamed $count instances in the netlist"
}
