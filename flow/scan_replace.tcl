# Scan flop swap

# Every DFFHQN becomes the SDFH of the same drive and Vt, with SE on scan_en.
# SI stays open until the chains are stitched after global placement. The
# flow's scan_replace crashes on this kit, and odb can't swap masters whose pin
# lists differ, so each flop is recreated under its own name.
# The reset synchronizer and the asynchronously cleared port flops map to
# DFFASRHQN, which has no scan twin, so they stay off the chains; the
# synchronizer is also skipped by name in case a stage maps to DFFHQN.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[string match *u_reset_sync* $name]} {
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::report "Scan replace: $swapped flops swapped for SDFH"
