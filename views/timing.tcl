# Timing model of the block in one mode at one corner

# A session holds a single corner, since with two loaded the fast view gets
# the slow corner's clock-to-output.
source [file join [file dirname [info script]] corner.tcl]
set mode $::env(MODE)
set out $::env(OUT)
file mkdir $out

source $::env(SDC)

# Model
# write_timing_model sets the SDC's port delays, loads and derates aside, the
# SRAMs' wider derate included, so the top derates the block as one cell.
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $out/${design}_${mode}_$corner.lib
report_clock_latency -include_internal_latency
