# Engineering change on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_common.tcl]
step_done load

# Extracted parasitics
# They are extracted in a session of their own (eco_extract.tcl), since the
# extraction changes the wires of the database.
set routed_spef $::env(ECO_SPEF)
read_extracted $routed_spef
step_done parasitics

# Constraints of every mode
# They are read after the parasitics, so that the port budgets count from the
# mean register arrival on extracted wires, as at sign-off.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_figures "as routed"
step_done constraints

# The design as routed
set cells [llength [$block getInsts]]
remove_fillers
utl::report "ECO: [expr {$cells - [llength [$block getInsts]]}] fill and decap cells removed"
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connections [$net getName] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
}

# Wires set aside
# A pin change on a net with wires stops the session in the global router
# (a crash in its dirty-net tracking), so every signal net's wire is detached
# for the repair and put back afterwards on the nets left as they are.
set wires {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    dict set wires [$net getName] $wire
  }
}

# Clock nets over the typical slew budget
# Each net that eco_clock_slew.tcl listed is split in two by a copy of its
# driver (a leaf buffer or a register-bank gate, with the same inputs): the
# sinks are halved across the longer side of their bounding box, and each
# driver is placed at the centre of its half. Run 13's worst leaf, 60
# registers over 20 x 28 um, had 112 ps at TT against the specification's
# 60 ps.
set split_file $::env(RESULTS_DIR)/5_4_eco_clock_slew.txt
if {$::eco_round == 1 && ![file readable $split_file]} {
  utl::error FLW 62 "clock slew list $split_file not found (eco_clock_slew.tcl)"
}
proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
proc place_at {inst centre} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] \
    [expr {[lindex $centre 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
proc split_clock_net {block net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [$box xCenter] [$box yCenter]]
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    utl::error FLW 63 "clock net [$net getName] has no driver or fewer than two sinks"
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap sink [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks] {lindex $sink 0}]
  set half [expr {[llength $sorted] / 2}]
  set kept [lrange $sorted 0 [expr {$half - 1}]]
  set moved [lrange $sorted $half end]

  set inst [$driver getInst]
  set name [$inst getName]_slew
  set net_name [$net getName]_slew
  if {[$block findInst $name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
    utl::error FLW 64 "clock net [$net getName] was split before"
  }
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set new_net [odb::dbNet_create $block $net_name]
  $new_net setSigType CLOCK
  [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new_net
  }
  place_at $inst [centre_of $kept]
  place_at $copy [centre_of $moved]
  foreach cell [list $inst $copy] {
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set ::eco_estimated [[$iterm getNet] getName] 1
      }
    }
  }
  return [list [llength $kept] [llength $moved]]
}
set ::eco_estimated {}
set split_nets {}
set lines {}
if {$::eco_round == 1} {
  set file [open $split_file]
  set lines [split [read $file] "\n"]
  close $file
}
foreach line $lines {
  if {[string trim $line] eq ""} continue
  # Names keep their backslashes, so the line is not read as a Tcl list.
  if {![regexp {^(\S+)\s+(\S+)$} [string trim $line] -> name slew]} {
    utl::error FLW 69 "unparsed line in $split_file: $line"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 65 "listed clock net $name not found"
  }
  lassign [split_clock_net $block $net] kept moved
  utl::report "ECO: clock net $name ($slew ps at TT) split into $kept and $moved sinks"
  lappend split_nets $name
}
global_connect
step_done clock_slew

# Data nets of more than 100 loads
# Each such net is cut into groups of at most 50 loads along the longer side
# of their bounding box, and each group gets a BUFx16f of its own, placed at
# its centre and fed from the net. The slew on such a net comes from its wire,
# which repair_design does not mend: it can only size the driver, and it
# judges the net's new branches on estimates. Run 25's net12127 (the BUFx24
# place12128 with 149 AO21x2 loads in the table builder) read 365 ps after
# round 2's repair_design, against 320, with the driver's own slew at 19 ps;
# no other net of that database had more than 99 loads.
set ::fanout_limit 100
set ::fanout_group 50
set ::fanout_cell BUFx16f_ASAP7_75t_L
set ::fanout_buffers 0
# Round 3's buffers take names of their own, apart from round 1's.
set ::fanout_prefix [expr {$::eco_round == 3 ? "eco3_fanout" : "eco_fanout"}]
proc split_fanout_net {block net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list $iterm [$box xCenter] [$box yCenter]]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap load [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads] {lindex $load 0}]
  set groups [expr {([llength $sorted] + $::fanout_group - 1) / $::fanout_group}]
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  set master [[ord::get_db] findMaster $::fanout_cell]
  if {$master eq "NULL"} {
    utl::error FLW 75 "fanout buffer cell $::fanout_cell not found"
  }
  set counts {}
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set group [lrange $sorted $first [expr {$first + $size - 1}]]
    set name ${::fanout_prefix}_buffer_$::fanout_buffers
    set net_name ${::fanout_prefix}_$::fanout_buffers
    if {[$block findInst $name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
      utl::error FLW 76 "fanout buffer $name or its net is in the database already"
    }
    set buffer [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block $net_name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $new_net
    }
    place_at $buffer [centre_of $group]
    dict set ::eco_estimated $net_name 1
    lappend counts [llength $group]
    incr ::fanout_buffers
  }
  dict set ::eco_estimated [$net getName] 1
  return $counts
}
# Round 3 follows the leakage recovery and takes the data nets of more than
# fanout_group loads that still break the slew limit at any corner on the
# extracted wires. In run 28 the BUFx24 place9136 drove 85 loads over 37 x 29
# um (net9135), which read up to 332 ps at FF at sign-off against 320 and
# passed at SS and TT; the sessions before it repair slew on the same wires
# but cannot mend a wire.
set slew_nets [dict create]
if {$::eco_round == 3} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000
  set text [sta::redirect_string_end]
  set over 0
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin] != 1} {
      utl::error FLW 77 "slew violation on a pin not found: $line"
    }
    incr over
    set net [$pin net]
    if {$net ne "NULL"} {
      dict set slew_nets [string map {\\ {}} [get_full_name $net]] 1
    }
  }
  utl::report "ECO: $over pins over the slew limit, on [dict size $slew_nets] nets"
}
set fanout_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$::eco_round == 3 ? ($loads > $::fanout_group && [dict exists $slew_nets [string map {\\ {}} [$net getName]]]) : $loads > $::fanout_limit} {
    lappend fanout_nets $net
  }
}
foreach net $fanout_nets {
  set counts [split_fanout_net $block $net]
  utl::report "ECO: data net [$net getName] with [tcl::mathop::+ {*}$counts] loads split by [llength $counts] buffers into groups of [join $counts {, }]"
}
global_connect
source [file join [file dirname [info script]] name_check.tcl]
step_done fanout

# Clock trunk rule
# The tree stage gives the trunk double width on M6 and M7 (64 nm), which the
# kit's width table (32, 160, 288, ... nm) leaves out and the design rules
# reject as an even multiple of the minimum width (M6.W.3, run 13). The rule
# keeps its double spacing at the minimum width, and its nets are routed
# again.
set forced {}
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule ne "NULL"} {
  set tech [[ord::get_db] getTech]
  set narrowed 0
  foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set rule [$trunk_rule getLayerRule $layer]
    if {$rule ne "NULL" && [$rule getWidth] != [$layer getWidth]} {
      utl::report "ECO: clock trunk width on $layer_name [ord::dbu_to_microns [$rule getWidth]] -> [ord::dbu_to_microns [$layer getWidth]] um"
      $rule setWidth [$layer getWidth]
      incr narrowed
    }
  }
  if {$narrowed} {
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] eq $trunk_rule} {
        lappend forced [$net getName]
        dict set ::eco_estimated [$net getName] 1
      }
    }
  }
}
utl::report "ECO: [llength $forced] trunk nets to route again ([join $forced {, }])"

# Parasitics of changed nets
# Changed nets are estimated from their placement. The extracted parasitics
# are read again, so that the nets left as they are keep them; the nets that
# the clock split and the trunk rule rewired are left out of that copy
# (eco_spef_filter.py), since the extracted parasitics of their old pins would
# stand for them otherwise. In run 14's first attempt, read with the rest, they hid hold at
# -9.2 ps at FF behind a split leaf and 343 ps of slew on scan-enable pins of
# copied gates, both shown as met before routing.
set names_file [eco_file _estimated.txt]
set names [open $names_file w]
puts $names [join [dict keys $::eco_estimated] "\n"]
close $names
set kept_spef [eco_file _kept.spef]
utl::report [exec python3 [file join [file dirname [info script]] eco_spef_filter.py] $routed_spef $kept_spef $names_file]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -placement
read_extracted $kept_spef
step_done estimates

# Repair
# The HB delay cells serve hold repair, as at the clock tree.
# ECO_REPAIR=0 (make eco ECO_REPAIR=0) takes the routed database through this
# stage unchanged, with no routing, for figures before any change.
if {[env_var_equals ECO_REPAIR 0]} {
  utl::report "ECO: repair turned off (ECO_REPAIR=0)"
} else {
  unset_dont_use [get_lib_cells {HB*xp*_ASAP7_75t_*}]
  # Slew is repaired to 10% inside its limit, since the new nets are
  # estimated: in run 14 scan-enable nets estimated under 320 ps gave up to
  # 343 ps once routed.
  if {![env_var_exists_and_non_empty SLEW_MARGIN]} {
    set ::env(SLEW_MARGIN) 10
  }
  repair_design_helper
  step_done repair_design

  # Setup repair is bounded by its iteration count, because on the whole block
  # a repair over every failing endpoint can run for hours. Hold gets a margin
  # of 10 ps for the estimated wires of the new cells, and at most 2% of the
  # cells as new buffers.
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 150 -skip_last_gasp -verbose
  step_done repair_setup
  repair_timing -hold -hold_margin 10 -max_buffer_percent 2 -verbose
  step_done repair_hold
  report_figures "after repair, estimated wires on changed nets"
}

# Placement of new and resized cells
# Every unchanged cell is held while the new, resized and moved ones are
# legalised.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} continue
  if {[dict get $routed $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done detailed_placement

# Wires of touched nets
# A net is rerouted when its pins changed or a cell on it is new, resized or
# moved.
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]} {
    dict set touched $name $net
  }
}
foreach name $forced {
  dict set touched $name [$block findNet $name]
}
set destroyed 0
dict for {name wire} $wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $touched $name]} {
    odb::dbWire_destroy $wire
    incr destroyed
    if {$net ne "NULL"} {
      $net clearGuides
    }
  } else {
    $wire attach $net
  }
}
utl::report "ECO: [expr {[llength [$block getInsts]] - [dict size $routed]}] cells added, $changed new, resized or moved, [dict size $touched] nets touched, wires of $destroyed nets removed"

# With nothing touched, every wire is back in place and routing is skipped
# here and in eco_route.tcl: the detailed router would otherwise sweep the
# whole die for nothing.
set ::eco_touched [expr {[dict size $touched] + $destroyed}]

# The global router skips nets that have wires, so it routes the touched nets
# alone, on the layers kept from the floorplan and with the flow's capacities.
# The nets left as they are keep their wires and the flow's guides.
if {$::eco_touched > 0} {
  # The flow's pin_access step is left out: it analyses every pin of the
  # block (20 minutes at 4 threads on run 12's database), and the detailed
  # router analyses them all again in any case.
  source_step_tcl PRE GLOBAL_ROUTE
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  step_done global_route
}

# Routing goes on in sessions of their own (eco_route.tcl), so that a
# router stopped by an error is never called again in the same session.
write_db [eco_file _grt.odb]
write_sdc -no_timestamp [eco_file _grt.sdc]
