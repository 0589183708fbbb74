# Bad databases for checks/power_sources.tcl, derived from a good one
#
#   ODB=build/flow/results/asap7/fecamp_hle/base/2_floorplan.odb \
#     openroad -no_init -exit checks/power_sources_break.tcl
#
# Writes build/checks/power_sources/bad_strap.odb, with the VDD M9 straps
# removed so that no VDD strap lies under a VDD pad, and
# bad_die.odb, with the die cut to 12 x 12 um, too small for one pad.

set root [file dirname [file dirname [file normalize [info script]]]]
set out_dir $root/build/checks/power_sources
file mkdir $out_dir

read_db $::env(ODB)
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]

# VDD straps removed
# Moving them no longer serves: on the dense mesh every shift by whole pitches
# leaves other VDD straps under each pad.
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m9} continue
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "removed $removed VDD M9 straps"
write_db $out_dir/bad_strap.odb
puts "wrote $out_dir/bad_strap.odb"

# Die too small for one pad
$block setDieArea [odb::new_Rect 0 0 12000 12000]
write_db $out_dir/bad_die.odb
puts "wrote $out_dir/bad_die.odb"
