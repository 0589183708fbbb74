# Fecamp-HLE functional mode (ps, fF)

source [file join [file dirname [file normalize [info script]]] core_clock.sdc]

# BIST select
# The functional mode times the SRAMs through the functional side of every
# collar; the select's switch and the BIST side are timed in bist. The BIST
# controller's select register and each collar's copy of it, next to its
# macro, are held off. ASAP7's flops have only QN, which carries the inverted
# select, so a QN pin is held at 1.
set select_pins {}
foreach pin [all_registers -output_pins] {
  set name [get_full_name $pin]
  if {[string match *u_bist.bist_select* $name] || [string match *.test_select* $name]} {
    lappend select_pins $pin
  }
}
if {[llength $select_pins] == 0} {
  error "func.sdc: no BIST select register found"
}
foreach pin $select_pins {
  set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 1 : 0}] $pin
}
