# Core outline from the synthesized netlist

# The two literal buffers and the 16 um gap between them set the least core
# height. The area gives 53% utilization of the synthesized cells plus macros,
# with every flop counted at the size of its scan twin, since scan_replace.tcl
# swaps them right after this step. When that area would make the core wider
# than 1.3 times its height, the height grows instead. The buffers stay flush
# with the south and north edges, so the gap between them widens.
set utilization 0.53
set max_aspect 1.3
set core_margin 2.16
set gap 16.0

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

# Areas
set cell_area 0.0
set macro_area 0.0
set buffer_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[string match fakeram7_256x256 [$master getName]]} {
      set buffer_height [ord::dbu_to_microns [$master getHeight]]
    }
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[ord::dbu_to_microns [$scan_master getWidth]] * [ord::dbu_to_microns [$scan_master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {$buffer_height == 0.0} {
  utl::error FLW 1 "no fakeram7_256x256 literal buffer in the netlist"
}

# Outline
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set least_height [expr {max(2 * $buffer_height + $gap, sqrt($core_area / $max_aspect))}]
set rows [expr {int(ceil($least_height / $row_height))}]
while 1 {
  set core_height [expr {$rows * $row_height}]
  set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
  set core_width [expr {$sites * $site_width}]
  if {$core_width <= $max_aspect * $core_height} break
  incr rows
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
if {$aspect > $max_aspect} {
  utl::error FLW 3 [format "core aspect %.3f exceeds the specification's %.1f" $aspect $max_aspect]
}
utl::report [format "Floorplan: cells %.1f um2 (scan flops), macros %.1f um2, core %.3f x %.3f um, aspect %.2f" \
  $cell_area $macro_area $core_width $core_height $aspect]
