# Bad floorplan for flow/check_floorplan.tcl, which must fail on it
#
#   CHECK_ODB=build/flow/results/asap7/fecamp_hle/base/3_3_place_gp.odb \
#     openroad -no_init -exit tests/cases/floorplan_bad_macros.tcl
#
# lit_buf0 is turned back to R0, so its pins face the west edge, and hist1 is
# moved 4 um toward the workspace, into the workspace's pin channel.

read_db $::env(CHECK_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_lit_buf0.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
  if {[string match *u_hist1.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [ord::microns_to_dbu 4.0]}] $y
    $inst setPlacementStatus FIRM
  }
}
source [file join [file dirname [file normalize [info script]]] .. .. flow check_floorplan.tcl]
