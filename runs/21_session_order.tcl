# Trial, not run by the flow or the checks: worst hold and setup of one mode
# at one corner in the own checks' timing session (checks/timing_session.tcl),
# to compare with sign-off's figures of the same database and parasitics.
#
#   ODB=<final.odb> SPEF_FAST=<FF.spef> CORNER=fast MODE=func [SESSION=<file>] \
#     openroad -no_init -exit runs/21_session_order.tcl
#
# SESSION names another copy of the session script (an older commit's) for a
# before-and-after comparison; by default the checkout's own is read.
set root [file dirname [file dirname [file normalize [info script]]]]
set session [expr {[info exists ::env(SESSION)] ? $::env(SESSION) : "$root/checks/timing_session.tcl"}]
source $session
set ::check_root $root
set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir [file join [expr {[info exists ::env(OUT)] ? $::env(OUT) : "/tmp"}] session_order_${mode}_$corner]
file mkdir $out_dir
puts "parasitics: [load_session $corner [list constraints/$mode.sdc] $out_dir]"
puts [format "session %s: %s %s worst hold %.2f ps, worst setup %.2f ps" [file tail $session] $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 2
