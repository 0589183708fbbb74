# Pin placement by edge

# The buffers on the west and east edges block M1 to M4 along most of both
# edges, so the stream pins use the gap between each pair. Both clocks enter at
# the southwest corner, just east of lit_buf0, with rst_n beside them and the
# test pins along the rest of the south edge.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

set buffer [[ord::get_db] findMaster fakeram7_256x256]
set buffer_width [ord::dbu_to_microns [$buffer getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer getHeight]]
set halo 2.0

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
      }
    }
  }
  return $names
}

# Stream ports in the gaps
set gap_low [expr {$core_y + $buffer_height + $halo}]
set gap_high [expr {$core_y + $core_height - $buffer_height - $halo}]
set_io_pin_constraint -region left:$gap_low-$gap_high -pin_names [ports s_axis_*]
set_io_pin_constraint -region right:$gap_low-$gap_high -pin_names [ports m_axis_*]

# Clocks, reset and test pins on the south edge
set south_x [expr {$core_x + $buffer_width + $halo}]
set_io_pin_constraint -region bottom:$south_x-[expr {$south_x + 4}] -pin_names [ports clk scan_clk]
set_io_pin_constraint -region bottom:[expr {$south_x + 4}]-[expr {$south_x + 8}] -pin_names [ports rst_n]
set_io_pin_constraint -region bottom:[expr {$south_x + 8}]-[expr {$core_x + $core_width - $buffer_width - $halo}] \
  -pin_names [ports test_mode scan_en scan_in* scan_out* bist_done bist_fail]
