# Routing of the engineering change

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
read_db [eco_file _grt.odb]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
step_done load

# Detailed routing
# The flow's detailed routing settings, with this stage's reports
set drc_report $::env(REPORTS_DIR)/5_4_eco${::eco_round}_drc.rpt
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
# point) on a net that was not touched. It does so where such a net's wire ends
# on a boundary of its first-pass workers, over a pin whose access points all
# lie in the next worker (run 17: net11642). Those nets lose their wires too, the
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
  write_db [eco_file _grt.odb]
  set marker [open [eco_file _retry] w]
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
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco${::eco_round}_antennas.log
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

# The routed database, written before any extraction (eco_extract.tcl)
write_db [eco_file _route.odb]
file copy -force [eco_file _grt.sdc] [eco_file _route.sdc]
