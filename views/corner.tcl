# Kit and macro libraries of one corner, the final database and its parasitics

set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
# The engineering change raises cells off the critical paths to RVT, so every
# threshold is read. The dates are the platform's: the kit holds two RVT
# SIMPLE libraries at FF.
foreach vt {LVT SLVT RVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}.lib*]
    if {[llength $files] != 1} {
      error "expected one $family $vt $process library, found: $files"
    }
    read_liberty [lindex $files 0]
  }
}

# The macros have a typical view only, which serves both corners.
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(ODB)
set design [[ord::get_db_block] getName]

# Parasitics
# The routed block is read from its extraction. An unrouted one is estimated
# from placement, with clock wires on M5 as in the flow.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
