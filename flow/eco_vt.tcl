# Threshold swap on the routed engineering change

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
step_done load

# Figures on the extracted wires
read_extracted $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_figures "after the change, extracted"
step_done final_timing

# Setup on extracted wires, by threshold voltage alone
# Nets rerouted by the change can come out slower than their estimate (run 13:
# +5.1 ps estimated, -10.3 ps at sign-off). A cell swapped for a twin with the
# same outline and the same pin shapes keeps every wire as routed, so the
# extracted parasitics stay valid. The repair's swap can also pick another
# drive strength: a swap whose pins differ is taken back. The wires are
# detached around the repair, since a cell swap on a net with wires stops
# the session in the global router (as in eco.tcl).
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
set wires {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    dict set wires [$net getName] $wire
  }
}
repair_timing -setup -sequence vt_swap -setup_margin 3 -verbose
set swapped 0
set undone 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 66 "threshold swap added cell $name"
  }
  set before [dict get $masters $name]
  set after [$inst getMaster]
  if {$before eq $after} continue
  if {[same_footprint $before $after]} {
    incr swapped
  } else {
    utl::report "ECO: swap of $name ([$before getName] -> [$after getName]) taken back, pins differ"
    $inst swapMaster $before
    incr undone
  }
}
if {[dict size $masters] != [llength [$block getInsts]]} {
  utl::error FLW 68 "threshold swap removed cells"
}
dict for {name wire} $wires {
  $wire attach [$block findNet $name]
}
utl::report "ECO: $swapped cells swapped with wires unchanged, $undone swaps taken back"
if {$swapped || $undone} {
  report_figures "after the threshold swap, extracted"
}
step_done vt_swap

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
