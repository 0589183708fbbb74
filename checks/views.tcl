# Hand-off views: each present and whole, made from the signed-off database, and listed in the manifest

set root [file dirname [file dirname [file normalize [info script]]]]
set odb $::env(ODB)
set views $::env(VIEWS)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "$root/signoff/fecamp_hle.toml"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$root/build/signoff/fecamp_hle/report.json"}]
set sources [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : "$root/signoff/power_sources.toml"}]
set modes {func shift bist}
set misses 0

proc miss {what figure limit} {
  puts "FAIL $what $figure $limit"
  incr ::misses
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc head_bytes {path count} {
  set channel [open $path rb]
  set data [read $channel $count]
  close $channel
  return $data
}

proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

if {[catch {read_db $odb} message]} {
  puts "FAIL database $odb unreadable: $message"
  puts "FAIL views"
  exit 1
}
set block [ord::get_db_block]
set design [$block getName]
set ports [$block getBTerms]
if {[llength $ports] == 0} {
  miss "ports of $design" 0 ">0"
}
set die [$block getDieArea]
set die_box [list 0.0 0.0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Files
set files [list $design.gds $design.lef $design.pins.csv $design.v $design.spef \
  ir/VDD_drop.png ir/VSS_drop.png ir/drop.txt manifest.txt]
# bist runs on clk with func's port budgets, so func's models serve it.
set model_clocks {func clk shift scan_clk}
foreach corner $corners {
  foreach mode [dict keys $model_clocks] {
    lappend files ${design}_${mode}_$corner.lib
  }
  foreach mode $modes {
    lappend files sdc/${mode}_$corner.sdc
  }
}
set present {}
foreach name $files {
  set path [file join $views $name]
  if {![file isfile $path]} {
    miss "view $name" missing present
  } elseif {[file size $path] == 0} {
    miss "view $name" empty non-empty
  } else {
    lappend present $name
  }
}

# Signed-off sources
# The database must be the one that the sign-off configuration names, and
# the database and the GDS must be byte for byte what sign-off read.
if {[catch {
  set toml [read_text $config]
  if {![regexp {\[files\][^\[]*?\nodb\s*=\s*"([^"]+)"} $toml -> signed_odb] ||
      ![regexp {\[files\][^\[]*?\ngds\s*=\s*"([^"]+)"} $toml -> signed_gds]} {
    error "no odb and gds under \[files\] in $config"
  }
  set record [read_text $report]
  set read_by_signoff {}
  foreach {-> path digest} [regexp -all -inline {"([^"]+)":\s*"([0-9a-f]{64})"} $record] {
    dict set read_by_signoff $path $digest
  }
} message]} {
  miss "signed-off sources" unreadable "$message"
} else {
  if {[file normalize $odb] ne [file normalize [file join $root $signed_odb]]} {
    miss "database $odb" "not $signed_odb" "the database of $config"
  }
  foreach {kind path view} [list database $signed_odb $odb gds $signed_gds [file join $views $design.gds]] {
    if {![dict exists $read_by_signoff $path]} {
      miss "signed_off_$kind $path" "not in $report" "read by sign-off"
    } elseif {$kind eq "gds" && "$design.gds" ni $present} {
      continue
    } elseif {[set digest [sha256 $view]] ne [dict get $read_by_signoff $path]} {
      miss "signed_off_$kind $view" "sha256 [string range $digest 0 11]" \
        "[string range [dict get $read_by_signoff $path] 0 11], as sign-off read $path"
    } else {
      puts "$kind $view: as sign-off read it"
    }
  }
  # Each delivered SDC names the checksum of the mode's constraints that it
  # was written from, which must be the file that sign-off read.
  foreach mode $modes {
    set path constraints/$mode.sdc
    foreach corner $corners {
      set name sdc/${mode}_$corner.sdc
      if {$name ni $present} continue
      if {![regexp {\(sha256 ([0-9a-f]{64})\)} [head_bytes [file join $views $name] 1000] -> digest]} {
        miss "view $name source" missing "the sha256 of $path"
      } elseif {![dict exists $read_by_signoff $path]} {
        miss "signed_off_sdc $path" "not in $report" "read by sign-off"
      } elseif {$digest ne [dict get $read_by_signoff $path]} {
        miss "view $name source" "sha256 [string range $digest 0 11]" \
          "[string range [dict get $read_by_signoff $path] 0 11], as sign-off read $path"
      }
    }
  }
}

# Opening and closing records
# A GDS starts with a HEADER record, a SPEF ends with the *END of its last
# net and a netlist with endmodule, so a cut file shows at either end.
proc tail_text {path count} {
  set channel [open $path r]
  seek $channel [expr {max(0, [file size $path] - $count)}]
  set data [read $channel]
  close $channel
  return [string trim $data]
}
if {"$design.gds" in $present} {
  binary scan [head_bytes [file join $views $design.gds] 4] H8 header
  if {$header ne "00060002"} {
    miss "view $design.gds header" $header 00060002
  }
}
if {"$design.spef" in $present} {
  set path [file join $views $design.spef]
  if {![string match "*SPEF*" [head_bytes $path 32]]} {
    miss "view $design.spef header" missing *SPEF
  }
  if {![string match "*\n\*END" "\n[tail_text $path 64]"]} {
    miss "view $design.spef end" missing *END
  }
}
foreach rail {VDD VSS} {
  if {"ir/${rail}_drop.png" ni $present} continue
  binary scan [head_bytes [file join $views ir/${rail}_drop.png] 8] H16 signature
  if {$signature ne "89504e470d0a1a0a"} {
    miss "view ir/${rail}_drop.png signature" $signature PNG
  }
}

# Netlist
# The netlist carries the scan chains: every scan flop of the database and
# all 16 scan ports.
if {"$design.v" in $present} {
  set path [file join $views $design.v]
  if {![string match "*endmodule" [tail_text $path 64]]} {
    miss "view $design.v end" missing endmodule
  }
  set netlist [read_text $path]
  if {![regexp "module $design\\s*\\(" $netlist]} {
    miss "view $design.v module" missing $design
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0 && [regexp -line "^\\s*[$master getName]\\s" $netlist]} {
        miss "view $design.v physical-only cell" [$master getName] none
      }
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set netlist_scan_flops [regexp -all -line {^\s*SDF\S+\s} $netlist]
  if {$scan_flops == 0 || $netlist_scan_flops != $scan_flops} {
    miss "view $design.v scan flops" $netlist_scan_flops "$scan_flops, as in the database"
  }
  foreach {port direction} {scan_in input scan_out output} {
    if {![regexp "$direction \\\[15:0\\\] $port;" $netlist]} {
      miss "view $design.v port $port" missing "$direction \[15:0\]"
    }
  }
  puts "$design.v: $netlist_scan_flops scan flops"
  unset netlist
}

# Abstract
# Every signal port must be a pin with the database's direction, use, layer
# and shape, so on the database's side. Every routing layer is obstructed
# over the whole outline. Each supply pin is a piece of M9 under a bump pad:
# it holds sign-off's feed points of its bump, and none is larger than a pad.
proc box_of {shape} {
  return [list [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]] \
    [ord::dbu_to_microns [$shape xMax]] [ord::dbu_to_microns [$shape yMax]]]
}
proc same_box {a b} {
  foreach p $a q $b {
    if {abs($p - $q) > 0.0005} { return 0 }
  }
  return 1
}
set pad_size 16.0
if {"$design.lef" in $present} {
  if {[catch {read_lef -library [file join $views $design.lef]} message]} {
    miss "view $design.lef" unreadable "LEF"
  } elseif {[set master [[ord::get_db] findMaster $design]] eq "NULL"} {
    miss "view $design.lef macro" missing $design
  } else {
    set pins 0
    foreach port $ports {
      if {[$port getSigType] in {POWER GROUND}} continue
      set name [$port getName]
      set pin [$master findMTerm $name]
      if {$pin eq "NULL"} {
        miss "LEF pin $name" missing present
        continue
      }
      if {[$pin getIoType] ne [$port getIoType]} {
        miss "LEF pin $name direction" [$pin getIoType] [$port getIoType]
      }
      if {[$pin getSigType] ne [$port getSigType]} {
        miss "LEF pin $name use" [$pin getSigType] [$port getSigType]
      }
      set wanted {}
      foreach bpin [$port getBPins] {
        foreach box [$bpin getBoxes] {
          lappend wanted [list [[$box getTechLayer] getName] [box_of $box]]
        }
      }
      set found {}
      foreach shape [$pin getMPins] {
        foreach box [$shape getGeometry] {
          lappend found [list [[$box getTechLayer] getName] [box_of $box]]
        }
      }
      if {[llength $found] != [llength $wanted] || [lindex $found 0 0] ne [lindex $wanted 0 0] ||
          ![same_box [lindex $found 0 1] [lindex $wanted 0 1]]} {
        miss "LEF pin $name shape" "[lindex $found 0]" "[lindex $wanted 0], as in the database"
      }
      incr pins
    }
    puts "$design.lef: $pins signal pins as in the database"

    set feed_points [dict create VDD {} VSS {}]
    if {[catch {
      set text [read_text $sources]
      foreach rail {VDD VSS} {
        set start [string first "sources.$rail =" $text]
        set end [string first "\n\]" $text $start]
        if {$start < 0 || $end < 0} {
          error "no sources.$rail in $sources"
        }
        set body [string range $text $start $end]
        foreach {-> layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $body] {
          dict lappend feed_points $rail [list $layer $x $y]
        }
      }
    } message]} {
      miss "feed points" unreadable $message
    }
    foreach {rail use} {VDD POWER VSS GROUND} {
      set pin [$master findMTerm $rail]
      if {$pin eq "NULL" || [$pin getSigType] ne $use} {
        miss "LEF supply pin $rail" missing $use
        continue
      }
      set rects {}
      foreach shape [$pin getMPins] {
        foreach box [$shape getGeometry] {
          set layer [[$box getTechLayer] getName]
          set rect [box_of $box]
          lassign $rect x0 y0 x1 y1
          if {$layer ne "M9"} {
            miss "LEF supply pin $rail layer" $layer M9
          } elseif {$x1 - $x0 > $pad_size + 0.001 || $y1 - $y0 > $pad_size + 0.001} {
            miss "LEF supply pin $rail rect" [format "%.3f x %.3f um at (%.3f, %.3f)" \
              [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0] "within a $pad_size um bump pad"
          }
          lappend rects [list $rect 0]
        }
      }
      set outside 0
      foreach point [dict get $feed_points $rail] {
        lassign $point layer x y
        set inside 0
        for {set i 0} {$i < [llength $rects]} {incr i} {
          lassign [lindex $rects $i 0] x0 y0 x1 y1
          if {$layer eq "M9" && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lset rects $i 1 [expr {[lindex $rects $i 1] + 1}]
            set inside 1
            break
          }
        }
        if {!$inside} {
          incr outside
        }
      }
      if {[llength [dict get $feed_points $rail]] == 0} {
        miss "LEF supply pin $rail feed points" 0 ">0 in $sources"
      } elseif {$outside > 0} {
        miss "LEF supply pin $rail" "$outside feed points outside" "every feed point of $sources inside"
      }
      set empty 0
      foreach rect $rects {
        if {[lindex $rect 1] == 0} {
          incr empty
        }
      }
      if {$empty > 0} {
        miss "LEF supply pin $rail" "$empty rects without a feed point" "a bump's feed points in each"
      }
      puts "LEF supply pin $rail: [llength $rects] rects on M9, [llength [dict get $feed_points $rail]] feed points"
    }

    set obstructed {}
    foreach obstruction [$master getObstructions] {
      set layer [[$obstruction getTechLayer] getName]
      if {[same_box [box_of $obstruction] $die_box]} {
        lappend obstructed $layer
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      if {$layer ni $obstructed} {
        miss "LEF obstruction $layer" missing "the outline [join $die_box { }]"
      }
    }
  }
}

# Pin list
if {"$design.pins.csv" in $present} {
  set listed {}
  foreach line [lrange [split [string trim [read_text [file join $views $design.pins.csv]]] "\n"] 1 end] {
    lassign [split $line ,] name direction side layer
    dict set listed $name [list $direction $side $layer]
  }
  foreach port $ports {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$port getName]]} {
      miss "$design.pins.csv pin [$port getName]" missing listed
    } elseif {[lindex [dict get $listed [$port getName]] 1] ni {west east south north}} {
      miss "$design.pins.csv pin [$port getName] side" [lindex [dict get $listed [$port getName]] 1] "an edge"
    }
  }
}

# Timing models
# read_liberty stops at a cut file. Every signal port, bus bits included, must
# be a pin of each model with the database's direction. The mode's clock
# carries the insertion delay, and every port with a budget in the mode has an
# arc to that clock. In func, test_mode and scan_en are held and test_mode
# holds the scan outputs. In shift, test_mode is held and clk is blocked at
# the clock multiplexer.
set unconstrained {func {clk scan_clk test_mode scan_en scan_out*} shift {clk scan_clk test_mode}}
# The models share one cell name, and read_liberty compares each with the first.
suppress_message STA 1111
foreach corner $corners {
  dict for {mode clock} $model_clocks {
    set name ${design}_${mode}_$corner.lib
    if {$name ni $present} continue
    if {[catch {read_liberty [file join $views $name]} message]} {
      miss "view $name" unreadable Liberty
      continue
    }
    set cell [get_lib_cells -quiet ${design}_${mode}_$corner/$design]
    if {$cell eq ""} {
      miss "view $name cell" missing ${design}_${mode}_$corner/$design
      continue
    }
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
      set from [$arc_set from]
      set to [$arc_set to]
      set role [$arc_set role]
      if {$from ne "NULL" && [$from bus_name] eq $clock} {
        dict lappend arcs [$to bus_name] $role
      } elseif {$to ne "NULL"} {
        dict lappend arcs [$to bus_name] $role
      }
    }
    set found 0
    set timed 0
    foreach port $ports {
      if {[$port getSigType] in {POWER GROUND}} continue
      set pin_name [$port getName]
      set pin [$cell find_liberty_port $pin_name]
      if {$pin eq "NULL"} {
        miss "$name pin $pin_name" missing present
        continue
      }
      set direction [dict get {INPUT input OUTPUT output INOUT bidirect} [$port getIoType]]
      if {[sta::liberty_port_direction $pin] ne $direction} {
        miss "$name pin $pin_name direction" [sta::liberty_port_direction $pin] $direction
      }
      incr found
      set held 0
      foreach pattern [dict get $unconstrained $mode] {
        if {[string match $pattern $pin_name]} {
          set held 1
        }
      }
      if {$held} continue
      if {![dict exists $arcs $pin_name]} {
        miss "$name pin $pin_name" "no timing arc" "an arc to $clock"
      } else {
        incr timed
      }
    }
    set clock_roles [expr {[dict exists $arcs $clock] ? [dict get $arcs $clock] : {}}]
    if {![string match "*clock tree path*" [string tolower $clock_roles]]} {
      miss "$name pin $clock" "no clock tree path" "insertion delay arcs"
    }
    puts "$name: $found signal ports found as pins, $timed with arcs to $clock"
  }
}

# Constraints
# Each delivered SDC must stand alone: it names no reference pin, whose
# arrival would depend on the layout, and it is read in a bare sta session
# with the kit's Liberty of its corner and the views' netlist only. There no
# command may fail, no file may be sourced and no port may be unconstrained.
# The sessions run SDC_JOBS at a time.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sdc_logs [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$root/build/checks/views"}]
set sdc_jobs [expr {[info exists ::env(SDC_JOBS)] ? $::env(SDC_JOBS) : 3}]
file mkdir $sdc_logs
set sessions {}
foreach mode $modes {
  foreach corner $corners {
    set name sdc/${mode}_$corner.sdc
    if {$name ni $present || "$design.v" ni $present} continue
    set path [file join $views $name]
    set text [read_text $path]
    if {[regexp -line {^\s*(source|read_sdc|include)\s} $text]} {
      miss "view $name" "sources a file" "self-contained"
    }
    if {[string match "*-reference_pin*" $text]} {
      miss "view $name" "a -reference_pin" "budgets as numbers"
    }
    if {![regexp -line {^# Written by views/constraints.tcl for run (.+) from } $text -> sdc_run($name)]} {
      miss "view $name run" missing "the run that wrote it"
    }
    set process [dict get {slow SS fast FF} $corner]
    set libraries {}
    foreach vt {LVT SLVT RVT} {
      foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}.lib*]
        if {[llength $found] != 1} {
          miss "view $name libraries" "[llength $found] $family $vt $process files" "one"
        }
        lappend libraries {*}$found
      }
    }
    foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64} {
      lappend libraries $lib_dir/$macro.lib
    }
    lappend sessions [list $name $path $libraries $sdc_logs/${mode}_$corner.log]
  }
}
while {[llength $sessions]} {
  set batch [lrange $sessions 0 [expr {$sdc_jobs - 1}]]
  set sessions [lrange $sessions $sdc_jobs end]
  set running {}
  foreach session $batch {
    lassign $session name path libraries log
    set channel [open [list | env LIBERTY=$libraries NETLIST=[file join $views $design.v] DESIGN=$design SDC=$path \
      sta -no_init -no_splash -exit $root/checks/views_sdc.tcl >$log 2>@1] w]
    lappend running $channel $session
  }
  foreach {channel session} $running {
    lassign $session name path libraries log
    catch {close $channel}
    if {[catch {read_text $log} output]} {
      miss "view $name" "no log of its sta session" $log
      continue
    }
    set start [string first "SDC START" $output]
    foreach line [split [string range $output [expr {max($start, 0)}] end] "\n"] {
      if {[string match "FAIL *" $line]} {
        miss "view $name: [string range $line 5 end]" "in a bare sta session" none
      } elseif {[regexp {^(Warning|Error)} $line]} {
        miss "view $name" "'$line'" "no warning in a bare sta session"
      }
    }
    if {$start < 0 || ![regexp -line {^PASS sdc } $output]} {
      miss "view $name" "no pass in its bare sta session" "PASS ($log)"
    } else {
      puts "$name: [lindex [regexp -inline -line {^ports: .*$} $output] 0]"
    }
  }
}

# Drop maps
# Each rail's row gives the drop, and the summary names the power and the
# workload that gave it.
if {"ir/drop.txt" in $present} {
  set text [read_text [file join $views ir/drop.txt]]
  if {![regexp -line {^workload\s+\S+, mode \w+, corner \w+$} $text]} {
    miss "view ir/drop.txt workload" missing "workload, mode, corner"
  }
  if {![regexp -line {^power\s+[0-9.]+ mW} $text]} {
    miss "view ir/drop.txt power" missing "power in mW"
  }
  foreach rail {VDD VSS} {
    if {![regexp -line "^$rail\\s+\[0-9.\]+\\s+\[0-9.\]+\\s+\[0-9.\]+\\s+\[0-9.\]+\\s.*${rail}_drop.png$" $text]} {
      miss "view ir/drop.txt rail $rail" missing "a row with its map"
    }
  }
}

# Manifest
# Every file of the views is listed with its checksum, under the commit and
# the run that made them.
if {"manifest.txt" in $present} {
  set listed {}
  set text [read_text [file join $views manifest.txt]]
  if {![regexp -line {^# commit: [0-9a-f]{40} } $text]} {
    miss "manifest commit" missing "a commit"
  }
  if {![regexp -line {^# run: (.+)$} $text -> run] || $run eq "unnamed"} {
    if {![info exists run]} {
      set run missing
    }
    miss "manifest run" $run "a named run (make views RUN=...)"
  }
  foreach line [split $text "\n"] {
    if {[regexp {^([0-9a-f]{64})  (.+)$} $line -> digest file]} {
      dict set listed $file $digest
    }
  }
  set on_disk {}
  set folders [list $views]
  while {[llength $folders]} {
    set folders [lassign $folders folder]
    foreach path [glob -nocomplain -directory $folder *] {
      if {[file isdirectory $path]} {
        lappend folders $path
      } else {
        lappend on_disk [string range $path [string length $views/] end]
      }
    }
  }
  foreach file $on_disk {
    if {$file eq "manifest.txt"} continue
    if {![dict exists $listed $file]} {
      miss "manifest $file" unlisted listed
    }
  }
  dict for {file digest} $listed {
    set path [file join $views $file]
    if {![file isfile $path]} {
      miss "manifest $file" missing present
    } elseif {[sha256 $path] ne $digest} {
      miss "manifest $file" "sha256 differs" "as listed"
    }
  }
  if {![info exists run]} {
    set run "?"
  }
  foreach {name written} [array get sdc_run] {
    if {$written ne $run} {
      miss "view $name run" $written "$run, as in the manifest"
    }
  }
  puts "manifest: [dict size $listed] views listed, run $run"
}

if {$misses > 0} {
  puts "FAIL views"
  exit 1
}
puts "PASS views"
