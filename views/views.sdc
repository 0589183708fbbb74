# One mode's constraints for the block's timing views (ps, fF)

set ::clock_tree_built 1
set constraints_dir [file join [file dirname [file dirname [file normalize [info script]]]] constraints]

# write_timing_model adds an input's driving cell to every arc, the clock
# input's too, and OpenSTA cannot take a driving cell back once set. The
# mode's constraints are therefore read with set_driving_cell disabled.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join $constraints_dir $::env(MODE).sdc]
} finally {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}

set_propagated_clock [all_clocks]
