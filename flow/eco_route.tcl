# Routing of the engineering change

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_common.tcl]
step_done load

# Detailed routing
# The flow's detailed routing settings, with this stage's reports
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Retry after DRT-1231
# On a routed block the router can stop with DRT-1231 (a pin without access
# point) on a net that was not touched. Those nets lose their wires too, the
# database is written back, and the session ends with a retry marker, so that
# the Makefile routes again in a new session. Called again in the same
# session, the router kept the violations of its stopped pass to the end
# (run 13: 116 left after 20 passes).
proc route_or_retry {route_args} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {[string first DRT-1231 $log] < 0} {
    error $message
  }
  set nets {}
  foreach line [split $log "\n"] {
    if {[string first DRT-1231 $line] < 0} continue
    foreach word [regexp -all -inline {[^\s(),:]+} $line] {
      set net [$block findNet $word]
      set slash [string last / $word]
      if {$net eq "NULL" && $slash > 0} {
        set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {[dict size $nets] == 0} {
    error "DRT-1231 names no net of the design: $message"
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
  set marker [open $::env(RESULTS_DIR)/5_4_eco_retry w]
  puts $marker [dict keys $nets]
  close $marker
  error "detailed routing stopped with DRT-1231: wires of [dict size $nets] nets removed ([lrange [dict keys $nets] 0 4]), to be routed again in a new session"
}

# Nets without wires are the touched ones, and those of a stopped round.
set routed_here 0
if {![design_is_routed]} {
  file delete -force $drc_report
  route_or_retry $route_args
  set routed_here 1
  step_done detailed_route
} else {
  utl::report "ECO: every net has its wires, routing skipped"
}

# Antennas, as in the flow's detailed routing stage
if {![env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set rounds 0
  while {$rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] && [repair_antennas]} {
    route_or_retry $route_args
    set routed_here 1
    incr rounds
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "ECO: design has unrouted nets"
}
if {$routed_here} {
  set drc_file [open $drc_report]
  utl::report "ECO: [regexp -all {violation type} [read $drc_file]] routing violations left"
  close $drc_file
}
step_done antennas

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
step_done fill

# Figures on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $eco_spef
read_extracted $eco_spef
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
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
proc same_footprint {a b} {
  return [expr {[$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight]
    && [pin_shapes $a] eq [pin_shapes $b]}]
}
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
file copy -force $::env(RESULTS_DIR)/5_4_eco_grt.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
