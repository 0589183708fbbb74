# After the clock tree

set block [ord::get_db_block]

# Root buffers
# The builder starts each of its trees with a root buffer at the tap, right
# beside the last trunk buffer. That stage is taken out, so that the trunk
# buffer drives the first branching level itself.
set tap [$block findNet $::clock_tap]
set spliced 0
foreach iterm [$tap getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_trunk_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $tap
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr spliced
}
utl::report "Clock: $spliced root buffers taken out, [expr {[llength [$tap getITerms]] - 1}] loads on $::clock_tap"

# Leaf nets of the ungated tree
# A leaf net drives register clock pins. Only nets reached from the tap
# through buffers qualify, since a macro must never sit behind a register-bank
# gate. The net above each leaf is kept for the macro gates.
set leaves {}
set strays {}
set ::leaf_parent [dict create]
set pending [list [$block findNet $::clock_tap]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers {}
  set branch 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
      # The tree builder's dummy loads are buffers with no output net.
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
        dict set ::leaf_parent [$output getName] $net
        set branch 1
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {$branch} {
    lappend strays {*}$registers
  } elseif {[llength $registers]} {
    lappend leaves $net
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 33 "no leaf net found below $::clock_tap"
}

proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 0
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Registers on branch nets
# With leaf clusters of 30 within 30 um the builder left single registers on
# a branch net, whose long wire and nine leaf buffers gave 70.6 ps of clock
# slew at TT on placement parasitics. Each moves to its nearest leaf.
foreach iterm $strays {
  lassign [center [$iterm getInst]] x y
  set leaf [lindex [nearest_leaf $leaves $x $y] 0]
  $iterm disconnect
  $iterm connect $leaf
}
utl::report "Clock: [llength $strays] registers moved from branch nets to their nearest leaf"

# Gates on branch nets
# The builder can leave a clock gate on a branch net of the gates' tree,
# beside its leaf buffers: in a trial with clusters of 10 gates within 30 um,
# one such gate read 88 ps of clock slew at TT on placement parasitics. Each
# moves to the nearest net whose tree buffer drives gates and no tree buffer.
# Macro gates are hung on the register tree below, and are left out here.
set gate_leaves {}
set stray_gates {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set gates {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"
        && [lsearch -exact $::macro_gates [$inst getName]] < 0} {
      lappend gates $iterm
    } elseif {[string match clkbuf_* [$inst getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      incr buffers
    }
  }
  if {[llength $gates] == 0} continue
  if {$buffers} {
    lappend stray_gates {*}$gates
  } else {
    lappend gate_leaves $net
  }
}
if {[llength $stray_gates] && [llength $gate_leaves] == 0} {
  utl::error FLW 39 "[llength $stray_gates] gates on branch nets and no gate leaf to move them to"
}
foreach iterm $stray_gates {
  lassign [center [$iterm getInst]] x y
  set leaf [lindex [nearest_leaf $gate_leaves $x $y] 0]
  $iterm disconnect
  $iterm connect $leaf
}
utl::report "Clock: [llength $stray_gates] gates moved from branch nets to their nearest gate leaf"

# Macro clock pins
# A macro clock pin loads its net as much as 50 registers. Each macro gets a
# BUFx24 at its clock pin, on the net that drives its nearest leaf buffer,
# which drives the macro's clock pins and the leaf's registers nearest them,
# so that the macro is clocked at the same level as the registers around it. A macro gate takes
# the place of a leaf buffer in the same way.
set macro_registers 4
set macro_pins [dict create]
foreach item $::sram_clock_pins {
  dict lappend macro_pins [lindex $item 0] [lindex $item 1]
}
dict for {name pin_names} $macro_pins {
  set macro [$block findInst $name]
  set box [[$macro findITerm [lindex $pin_names 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [nearest_leaf $leaves $x $y] leaf distance
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  if {![dict exists $::leaf_parent [$leaf getName]]} {
    utl::error FLW 35 "leaf net [$leaf getName] has no driving net for macro $name"
  }
  set suffix [string map {. _ \\ {} \[ _ \] _} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clock_macro_buffer_$suffix]
  set net [odb::dbNet_create $block clock_macro_$suffix]
  [$buffer findITerm A] connect [dict get $::leaf_parent [$leaf getName]]
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $net
  }

  set nearest {}
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] rx ry
    lappend nearest [list $iterm [expr {abs($rx - $x) + abs($ry - $y)}] $rx $ry]
  }
  set moved [lrange [lsort -integer -index 1 $nearest] 0 [expr {$macro_registers - 1}]]
  foreach item $moved {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::report [format "Clock: %s (%s) on %s beside %s, with %d of its registers" $name [join $pin_names ","] \
    [$net getName] [$leaf_buffer getName] [llength $moved]]
}
# Timing with the built tree
# The port budgets count from the mean register arrival, so the SDC is read
# again now that the tree exists. The HB delay cells serve hold repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Tree buffer size
# The builder characterizes one buffer, BUFx16f, and the tree is then sized by
# its loads. A buffer that drives registers, or only two buffers, becomes a
# BUFx12f, which cut the clock cells' power at SS by 4.6% for 1.5 ps of
# insertion delay (placement parasitics, every gate open). A buffer that
# drives clock gates keeps BUFx16f: a gate's clock pin loads it like four
# registers, and in run 21 the BUFx12f leaves of 14 gates read 40 to 81 ps
# of slew at TT, extracted. A buffer that drives more than four buffers
# becomes a BUFx24: the gates' tree fans out from four such buffers to 11 to
# 17 leaf buffers each, whose inputs read 88 to 102 ps at TT on BUFx12f.
set resized 0
set kept 0
set raised 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_* [$inst getName]] || ![string match BUFx16f_* $master]} continue
  set gates 0
  set buffers 0
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [[[$iterm getInst] getMaster] getName]
      if {[string match ICG* $load]} {
        incr gates
      } elseif {[string match BUF* $load] && [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
        incr buffers
      }
    }
  }
  if {$buffers > 4} {
    $inst swapMaster [[ord::get_db] findMaster [string map {BUFx16f BUFx24} $master]]
    incr raised
  } elseif {$gates > 0} {
    incr kept
  } else {
    $inst swapMaster [[ord::get_db] findMaster [string map {BUFx16f BUFx12f} $master]]
    incr resized
  }
}
estimate_parasitics -placement
utl::report "Clock: $resized tree buffers from BUFx16f to BUFx12f, $kept kept at BUFx16f for their gates, $raised to BUFx24"

# Branch nets above the leaves
# The builder's second level drives 6 to 17 leaf buffers or gates spread over
# 60 to 120 um. In run 27 the gates' leaf buffer clkbuf_leaf_49_core_clk lay
# 47 um from its driver clkbuf_2_0_0_core_clk, about 2 kOhm down a net routed
# on M5 and M6 with 93 vias. Extracted, it read 139 ps of slew at SS and 44.7 ps
# of wire delay, against 101 ps and 31.0 ps on placement parasitics, and the
# gates behind that net came last (the latest register 347.5 ps, skew 85.9 ps).
# The other second-level subtrees came 26 to 33 ps earlier than estimated,
# that one 8 ps. So a net above the leaves whose worst load reads more than
# split_slew at SS here is cut in two along the longer side of its loads' box,
# and each half gets its own copy of the driver at its centre, fed from the
# same net: the far loads come nearer their driver with no added level. This
# is repeated up to split_rounds times. The tree builder's dummy loads stay
# with the first half.
set split_slew 80.0
set split_rounds 2
proc tree_loads {net} {
  # Loads of a net above the leaves, or "" for a net that drives sinks.
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      return ""
    }
    lappend loads $iterm
  }
  return $loads
}
proc worst_load_slew {loads} {
  set worst 0.0
  foreach iterm $loads {
    set pin [get_pins -quiet [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
set split_count 0
for {set round 0} {$round < $split_rounds} {incr round} {
  sta::worst_slack_cmd max
  set over {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set loads [tree_loads $output]
    set real {}
    foreach iterm $loads {
      set load [$iterm getInst]
      if {[string match ICG* [[$load getMaster] getName]]} {
        lappend real $iterm
      } elseif {[$load findITerm Y] ne "NULL" && [[$load findITerm Y] getNet] ne "NULL"} {
        lappend real $iterm
      }
    }
    if {[llength $real] < 2} continue
    # Only nets whose loads are tree buffers: gate leaves are left to the
    # clock slew repair.
    if {[llength [lsearch -all -glob [lmap iterm $real {[[$iterm getInst] getMaster] getName}] ICG*]]} continue
    set slew [worst_load_slew $real]
    if {$slew > $split_slew} {
      lappend over [list $inst $real $slew]
    }
  }
  if {[llength $over] == 0} break
  foreach item $over {
    lassign $item inst real slew
    set output [[$inst findITerm Y] getNet]
    set members [lmap iterm $real {list $iterm {*}[center [$iterm getInst]]}]
    set xs [lmap item $members {lindex $item 1}]
    set ys [lmap item $members {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $members]
    set half [expr {[llength $sorted] / 2}]
    set first [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]
    set name [$inst getName]
    set copy [odb::dbInst_create $block [$inst getMaster] ${name}_split_$split_count]
    set net [odb::dbNet_create $block [$output getName]_split_$split_count]
    $net setSigType [$output getSigType]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $net
    foreach {group driver} [list $first $inst $second $copy] {
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item iterm x y
        if {$driver eq $copy} {
          $iterm disconnect
          $iterm connect $net
          set below [[[$iterm getInst] findITerm Y] getNet]
          if {[dict exists $::leaf_parent [$below getName]]} {
            dict set ::leaf_parent [$below getName] $net
          }
        }
        incr sum_x $x
        incr sum_y $y
      }
      $driver setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $driver setPlacementStatus PLACED
    }
    utl::report [format "Clock: %s split, %.1f ps of slew at SS on %d loads, %d moved to %s" \
      $name $slew [llength $real] [llength $second] [$copy getName]]
    incr split_count
  }
  # The driver of a split net now feeds more tree buffers: from three it is
  # a BUFx16f at least, and from five a BUFx24.
  foreach item $over {
    set input [[[lindex $item 0] findITerm A] getNet]
    set parent [$input getFirstOutput]
    if {$parent eq "NULL"} continue
    set parent [$parent getInst]
    lassign [split [[$parent getMaster] getName] _] size - - vt
    if {![string match BUF* $size]} continue
    set buffers 0
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
        incr buffers
      }
    }
    set want [expr {$buffers > 4 ? "BUFx24" : $buffers > 2 ? "BUFx16f" : $size}]
    if {[lsearch {BUFx12f BUFx16f BUFx24} $want] > [lsearch {BUFx12f BUFx16f BUFx24} $size]} {
      $parent swapMaster [[ord::get_db] findMaster ${want}_ASAP7_75t_$vt]
    }
  }
  estimate_parasitics -placement
}
utl::report "Clock: $split_count nets above the leaves split"

# Branch balance
# The builder balances the gates' tree against the registers' tree only
# coarsely. A branch is a leaf buffer or a gate with the sinks it drives, at
# its latest sink arrival. A branch later than the median sink by more than
# balance_window gets the next size up in its own threshold voltage, and an
# earlier one gets a buffer in front.
set balance_window 25.0
proc branch_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}
# The arrival of clk's own rising edge at a pin. get_property's
# arrival_max_rise takes the latest of every arrival there, and test_mode,
# which the flow constraints leave free and without a delay, reaches every
# clock pin through the clock multiplexer's select as an unclocked arrival
# about 200 ps after the clock.
proc rising_clock_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} continue
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

proc clock_sink_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  set ::sink_arrivals [dict create]
  unset -nocomplain ::sink_latest
  set branches [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    set arrival [rising_clock_arrival $pin]
    if {$arrival eq ""} continue
    lappend arrivals $arrival
    dict set ::sink_arrivals [[$iterm getInst] getName] $arrival
    if {![info exists ::sink_latest] || $arrival > [lindex $::sink_latest 1]} {
      set ::sink_latest [list [get_full_name $pin] $arrival]
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set name [[$driver getInst] getName]
    if {![dict exists $branches $name] || [dict get $branches $name] < $arrival} {
      dict set branches $name $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals [expr {[llength $arrivals] / 2}]] [lindex $arrivals 0] [lindex $arrivals end] $branches]
}
lassign [clock_sink_arrivals] median earliest latest branches
utl::report [format "Clock: sinks from %.1f to %.1f ps before balance, median %.1f" $earliest $latest $median]

# The balance is repeated up to balance_passes times on the new arrivals. In
# run 27 one pass put delay buffers in front of 8 of the 9 leaves on
# clknet_2_1_0_core_clk_regs; their small inputs lightened that net, and the
# ninth leaf, clkbuf_leaf_3_core_clk_regs, left alone inside the window, then
# held the earliest sinks (288.0 ps on placement parasitics, 261.7 ps
# extracted). A branch that stays early gets another buffer in front.
set balance_passes 3
set raised 0
set index 0
for {set pass 0} {$pass < $balance_passes} {incr pass} {
  set late {}
  set early {}
  dict for {name arrival} $branches {
    set inst [$block findInst $name]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} continue
    if {$arrival > $median + $balance_window} {
      lappend late $inst
    } elseif {$arrival < $median - $balance_window} {
      lappend early $inst
    }
  }
  if {[llength $late] == 0 && [llength $early] == 0} break
  set gate_sizes {ICGx2 ICGx3 ICGx4 ICGx5}
  set buffer_sizes {BUFx12f BUFx16f BUFx24}
  foreach inst $late {
    lassign [split [[$inst getMaster] getName] _] size - - vt
    set sizes [expr {[string match ICG* $size] ? $gate_sizes : $buffer_sizes}]
    set position [lsearch $sizes $size]
    if {$position >= 0 && $position < [llength $sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$position + 1}]]_ASAP7_75t_$vt]
      incr raised
    }
  }
  foreach inst $early {
    set input [branch_input $inst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] clock_delay_buffer_$index]
    set net [odb::dbNet_create $block clock_delay_$index]
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr index
  }
  estimate_parasitics -placement
  lassign [clock_sink_arrivals] median earliest latest branches
  utl::report [format "Clock: balance pass %d, %d late, %d early; sinks from %.1f to %.1f ps, median %.1f" \
    [expr {$pass + 1}] [llength $late] [llength $early] $earliest $latest $median]
}
utl::report [format "Clock: %d branches sized up, %d delayed; sinks from %.1f to %.1f ps, median %.1f, latest %s" $raised $index $earliest $latest $median [lindex $::sink_latest 0]]

# Port registers, one branch for each interface
# The registers within two cell levels of the s_axis_* and of the m_axis_*
# ports are the two interfaces' port registers. The ungated ones of an
# interface move onto one BUFx24 beside the leaf that held most of them, and
# its gates onto the net that fed most of them, so that each interface sits
# on one branch. A register behind a gate through buffers stays where it is:
# moving it would drop its enable.
proc port_registers {prefix} {
  set found [dict create]
  set block [ord::get_db_block]
  foreach term [$block getBTerms] {
    if {![string match $prefix [$term getName]] || [$term getNet] eq "NULL"} continue
    set forward [expr {[$term getIoType] eq "INPUT"}]
    set front [list [list [$term getNet] 0]]
    set seen [dict create]
    while {[llength $front]} {
      lassign [lindex $front 0] net depth
      set front [lrange $front 1 end]
      foreach iterm [$net getITerms] {
        if {$forward != [$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[$master isSequential]} {
          dict set found [$inst getName] $inst
          continue
        }
        # Buffers count as no level.
        set next [expr {[string match BUF* [$master getName]] ? $depth : $depth + 1}]
        if {$next > 2} continue
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend front [list [$other getNet] $next]
          }
        }
      }
    }
  }
  return [dict values $found]
}

proc most_common {names} {
  set counts [dict create]
  foreach name $names {
    dict incr counts $name
  }
  set best ""
  dict for {name count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $name
    }
  }
  return $best
}

set port_clocks {}
foreach {interface prefix} {input s_axis_* output m_axis_*} {
  set ungated {}
  set gates [dict create]
  foreach inst [port_registers $prefix] {
    set clock [$inst findITerm CLK]
    set driver [[[$clock getNet] getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      dict set gates [$driver getName] $driver
    } elseif {![behind_gate [$clock getNet]]} {
      lappend ungated $clock
    }
  }

  # The interface's ungated registers are split by place into groups of at
  # most port_cluster, each on a BUFx24 of its own fed from one net. One
  # BUFx24 for all 78 input registers gave 69.5 ps of clock slew at TT.
  set port_cluster 26
  if {[llength $ungated] > 1} {
    # The buffers hang on the net above the leaf nearest the registers'
    # centre, as it was before any delay buffer went in. The leaf that held
    # most of them was 100 um away on this netlist, behind a BUFx2 delay.
    set members [lmap iterm $ungated {list $iterm {*}[center [$iterm getInst]]}]
    set middle_x [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 1}]] / [llength $members]}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 2}]] / [llength $members]}]
    set leaf [lindex [nearest_leaf $leaves $middle_x $middle_y] 0]
    set parent [dict get $::leaf_parent [$leaf getName]]
    set index 0
    foreach group [split_cluster $members $port_cluster [ord::microns_to_dbu 30]] {
      set suffix [expr {$index == 0 ? "" : "_$index"}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clock_port_buffer_$interface$suffix]
      set net [odb::dbNet_create $block clock_port_$interface$suffix]
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
  }
  if {[dict size $gates] > 1} {
    set feed [$block findNet [most_common [lmap gate [dict values $gates] {[[$gate findITerm CLK] getNet] getName}]]]
    foreach gate [dict values $gates] {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $feed
    }
  }
  lappend port_clocks {*}[lmap inst [port_registers $prefix] {$inst getName}]
  utl::report "Clock: $interface port registers, [llength $ungated] ungated on clock_port_$interface*, [dict size $gates] gates on one net"
}
estimate_parasitics -placement

# Port register drivers
# The port budgets count from the mean register arrival, and the plan holds
# every port register within 30 ps of it. The port branch buffers are built
# at BUFx24 SLVT, which in run 19 put the output interface's registers 41.8 ps
# before the mean at SS, and an ordinary leaf holding port registers was 31 ps
# early. Each clock driver of a port register (a port branch buffer, a leaf
# buffer or a gate) more than port_window from the mean here takes the
# candidate that brings its port registers closest to the mean: its own cell
# in SLVT or LVT (same size), each with no delay in front or a BUFx2 in SLVT
# or LVT. A candidate must leave every sink of the driver no later than the
# latest sink, and its worst sink slew no higher than nine in ten of the
# register clock pins' or a fifth over its own. A delay buffer and its net
# take different names, since a netlist cannot hold a cell and a wire of one
# name (run 20). A swap leaves the parasitics
# of the cell's nets out of date, so each changed candidate is estimated
# again. The window is 10 ps: in run 21 the interface port registers lay
# from 10.7 ps before to 6.5 ps after the register mean on placement
# parasitics, inside a window of 15 ps, and u_formatter.busy 28.7 ps early at
# SS once extracted.
set port_window 10.0
lassign [clock_sink_arrivals] - - ::port_vt_latest
set ::sink_pins [dict create]
set sum 0.0
set count 0
set slews {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} continue
  dict set ::sink_pins [$inst getName] $pin
  if {[dict exists $::sink_arrivals [$inst getName]]} {
    set sum [expr {$sum + [dict get $::sink_arrivals [$inst getName]]}]
    incr count
  }
  set pin_slew [get_property $pin slew_max]
  if {$pin_slew ne ""} {
    lappend slews $pin_slew
  }
}
if {$count == 0 || [llength $slews] == 0} {
  utl::error FLW 37 "no register clock arrival or slew for the port register drivers"
}
set ::register_mean [expr {$sum / $count}]
set slews [lsort -real $slews]
set slew_cap [lindex $slews [expr {int(0.9 * [llength $slews])}]]
set port_drivers [dict create]
foreach name $port_clocks {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL"} {
    dict lappend port_drivers [[$driver getInst] getName] $name
  }
}

# Worst port offset from the mean, latest sink and worst sink slew of a driver
set ::parasitics_stale 0
proc driver_figures {driver ports} {
  if {$::parasitics_stale} {
    estimate_parasitics -placement
    set ::parasitics_stale 0
  }
  sta::worst_slack_cmd max
  set worst 0.0
  foreach name $ports {
    set arrival [rising_clock_arrival [dict get $::sink_pins $name]]
    if {$arrival ne "" && abs($arrival - $::register_mean) > abs($worst)} {
      set worst [expr {$arrival - $::register_mean}]
    }
  }
  set latest 0.0
  set slew 0.0
  set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
  foreach iterm [[[$driver findITerm $output] getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {![$iterm isInputSignal] || ![dict exists $::sink_pins $name]} continue
    set pin [dict get $::sink_pins $name]
    set arrival [rising_clock_arrival $pin]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew ne "" && $pin_slew > $slew} {
      set slew $pin_slew
    }
  }
  return [list $worst $latest $slew]
}

set swapped 0
set delayed 0
dict for {name ports} $port_drivers {
  set driver [$block findInst $name]
  set master [[$driver getMaster] getName]
  if {![regexp {^((?:BUF|ICG)x[0-9a-zA-Z]+)_ASAP7_75t_(SL|L)$} $master - size vt]} continue
  lassign [driver_figures $driver $ports] worst latest slew
  if {abs($worst) <= $port_window} continue
  # Candidates: {driver threshold, delay threshold or none}
  set best [list $vt none $worst]
  set input [branch_input $driver]
  set feed [$input getNet]
  set delay_buffer ""
  foreach delay_vt {none SL L} {
    if {$delay_vt ne "none"} {
      if {$delay_buffer eq ""} {
        set delay_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] clock_port_delay_buffer_$delayed]
        set delay_net [odb::dbNet_create $block clock_port_delay_$delayed]
        [$delay_buffer findITerm A] connect $feed
        [$delay_buffer findITerm Y] connect $delay_net
        $input disconnect
        $input connect $delay_net
        $delay_buffer setLocation {*}[$driver getLocation]
        $delay_buffer setPlacementStatus PLACED
      }
      $delay_buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$delay_vt]
    }
    foreach driver_vt {SL L} {
      $driver swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$driver_vt]
      set ::parasitics_stale 1
      lassign [driver_figures $driver $ports] other_worst other_latest other_slew
      if {abs($other_worst) < abs([lindex $best 2]) && $other_latest <= $::port_vt_latest
          && ($other_slew <= $slew_cap || $other_slew <= 1.2 * $slew)} {
        set best [list $driver_vt $delay_vt $other_worst]
      }
    }
  }
  lassign $best best_vt best_delay best_worst
  $driver swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$best_vt]
  set ::parasitics_stale 1
  if {$best_delay eq "none"} {
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $delay_buffer
    odb::dbNet_destroy $delay_net
    set ::parasitics_stale 1
  } else {
    $delay_buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$best_delay]
    incr delayed
  }
  if {$best_vt ne $vt} {
    incr swapped
  }
  utl::report [format "Clock: %s from %s to %s_%s, delay %s, %d port registers at worst %.1f ps from the mean, then %.1f" \
    $name $master $size $best_vt $best_delay [llength $ports] $worst $best_worst]
}
estimate_parasitics -placement
utl::report [format "Clock: %d port register drivers to another threshold voltage, %d behind a delay buffer; register mean %.1f ps, slew cap %.1f ps" \
  $swapped $delayed $::register_mean $slew_cap]
lassign [clock_sink_arrivals] ::clock_median earliest latest ::clock_branches
set port_arrivals {}
foreach name $port_clocks {
  if {[dict exists $::sink_arrivals $name]} {
    lappend port_arrivals [dict get $::sink_arrivals $name]
  }
}
if {[llength $port_arrivals] == 0} {
  utl::error FLW 36 "no clock arrival at any of [llength $port_clocks] port registers"
}
set ::port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
utl::report [format "Clock: %d interface port registers from %.1f to %.1f ps, mean %.1f" [llength $port_arrivals] \
  [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] $::port_mean]

# Scan chains, stitched again along the built tree
source $::env(PROJECT_DIR)/flow/scan_restitch.tcl

# The restitch removed buffers and nets, so the parasitics are estimated again.
estimate_parasitics -placement
unset_dont_use [get_lib_cells {HB*xp*_ASAP7_75t_*}]
repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_min_period

# Names, before the database is written
source $::env(PROJECT_DIR)/flow/name_check.tcl
