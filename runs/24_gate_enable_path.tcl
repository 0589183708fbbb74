# Trial script of run 24, not run by the flow: the worst setup paths at SS in
# func, and the path through one pin (THROUGH, for example _130804_/ENA), on a
# database with placement parasitics or extracted ones.
#   ODB=.../4_cts.odb ESTIMATE_PARASITICS=1 [THROUGH=pin] openroad -no_init -exit runs/24_gate_enable_path.tcl
source [file join [file dirname [file normalize [info script]]] .. checks timing_session.tcl]
set out_dir [file normalize [check_env OUT build/checks/gate_enable_path]]
file mkdir $out_dir
load_session slow [list constraints/func.sdc] $out_dir
set through [check_env THROUGH ""]
if {$through eq ""} {
  report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    -group_path_count 3 -endpoint_path_count 1
} else {
  report_checks -path_delay max -through [get_pins $through] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
}
