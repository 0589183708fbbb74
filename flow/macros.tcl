# Macro placement

# Data flows west to east. The literal buffers stand on the west edge with
# their pins facing east, the stream buffers on the east edge with their pins
# facing west, and both pairs are turned so that their control pins face the
# central gap. The histograms sit west of centre, the workspace in the centre,
# and each lane's code table near mid-width with its pins toward the lane.
# Every macro is flush with the core edge it touches and keeps 8 um clear of
# other macros along its pin edge.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set channel 8.0
set halo 2.0

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 2 "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Place by the lower-left corner of the turned macro, in core coordinates.
# place_macro snaps the macro to its pin grid, which can push a macro flush
# with the north or east edge a few nanometres out of the core. It is then
# placed again, moved back by the overhang and half a 48 nm pin pitch.
proc place_in_core {pattern x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set inst [find_macro $pattern]
  set x [expr {[ord::dbu_to_microns [$core xMin]] + $x}]
  set y [expr {[ord::dbu_to_microns [$core yMin]] + $y}]
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
    set box [$inst getBBox]
    set east [ord::dbu_to_microns [expr {[$box xMax] - [$core xMax]}]]
    set north [ord::dbu_to_microns [expr {[$box yMax] - [$core yMax]}]]
    if {$east <= 0 && $north <= 0} return
    set x [expr {$east > 0 ? $x - $east - 0.024 : $x}]
    set y [expr {$north > 0 ? $y - $north - 0.024 : $y}]
    $inst setPlacementStatus UNPLACED
  }
  utl::error FLW 4 "[$inst getName] stays outside the core"
}

# Literal buffers, west edge
lassign [macro_size [find_macro *u_lit_buf0*]] buffer_width buffer_height
place_in_core *u_lit_buf0* 0 0 MY
place_in_core *u_lit_buf1* 0 [expr {$core_height - $buffer_height}] R180

# Stream buffers, east edge
place_in_core *u_str_buf0* [expr {$core_width - $buffer_width}] 0 R0
place_in_core *u_str_buf1* [expr {$core_width - $buffer_width}] [expr {$core_height - $buffer_height}] MX

# Workspace, centre, pins west toward the histograms
lassign [macro_size [find_macro *u_workspace*]] workspace_width workspace_height
set workspace_x [expr {($core_width - $workspace_width) / 2}]
set workspace_y [expr {($core_height - $workspace_height) / 2}]
place_in_core *u_workspace* $workspace_x $workspace_y R0

# Histograms, west of centre, pins west toward the input
# Lanes 0 and 1 below the midline, lanes 2 and 3 above it.
lassign [macro_size [find_macro *u_hist0*]] hist_width hist_height
set hist1_x [expr {$workspace_x - $channel - $hist_width}]
set hist0_x [expr {$hist1_x - $channel - $hist_width}]
set hist_low_y [expr {$core_height / 2 - $halo / 2 - $hist_height}]
set hist_high_y [expr {$core_height / 2 + $halo / 2}]
place_in_core *u_hist0* $hist0_x $hist_low_y R0
place_in_core *u_hist1* $hist1_x $hist_low_y R0
place_in_core *u_hist2* $hist0_x $hist_high_y R0
place_in_core *u_hist3* $hist1_x $hist_high_y R0

# Code tables, near mid-width, pins east toward their lanes
# Each pair is centred in the band between the workspace and the core edge.
lassign [macro_size [find_macro *u_code_table0*]] table_width table_height
set table0_x [expr {$core_width / 2 - $channel / 2 - $table_width}]
set table1_x [expr {$core_width / 2 + $channel / 2}]
set table_low_y [expr {($workspace_y - $table_height) / 2}]
set table_high_y [expr {$core_height - $table_low_y - $table_height}]
place_in_core *u_code_table0* $table0_x $table_low_y MY
place_in_core *u_code_table1* $table1_x $table_low_y MY
place_in_core *u_code_table2* $table0_x $table_high_y R180
place_in_core *u_code_table3* $table1_x $table_high_y R180

# Hold every macro for the rest of the flow
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
