# Loads one corner and one mode of a database for the own timing checks

set check_root [file dirname [file dirname [file normalize [info script]]]]

proc check_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Liberty of a corner
# LVT, SLVT and RVT cells and the four macros. The macros have a typical view only,
# which serves both corners (the SDC derates it).
proc corner_libs {corner} {
  set flow_home [check_env FLOW_HOME /opt/orfs/flow]
  set dir [check_env LIB_DIR $flow_home/platforms/asap7/lib/NLDM]
  set stem [dict get {slow SS fast FF} $corner]
  set libs {}
  foreach vt {LVT SLVT RVT} {
    lappend libs \
      $dir/asap7sc7p5t_AO_${vt}_${stem}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${vt}_${stem}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${vt}_${stem}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${vt}_${stem}_nldm_220123.lib \
      $dir/asap7sc7p5t_SIMPLE_${vt}_${stem}_nldm_211120.lib.gz
  }
  foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64} {
    lappend libs $dir/$macro.lib
  }
  return $libs
}

# The ICG's falling arc carries a 'when' that disables its default arc, so an
# ICG with ENA or SE held at 1 would pass no rising edge. A run-time copy
# without that condition is read instead, as sign-off does.
proc timer_view {lib out_dir} {
  if {[file extension $lib] ne ".lib" || ![string match *_SEQ_* [file tail $lib]]} {
    return $lib
  }
  set in [open $lib]
  set text [read $in]
  close $in
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    return $lib
  }
  file mkdir $out_dir/liberty
  set copy $out_dir/liberty/[file tail $lib]
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  return $copy
}

# Design, parasitics and mode
# The port budgets in the SDC follow the built tree, so clock_tree_built is
# set before it is read. Parasitics come from the corner's SPEF, or are
# estimated from placement when ESTIMATE_PARASITICS is 1 (development only).
# They are read before the SDC, as sign-off reads them: the SDC's
# at_mean_arrival picks the register nearest the mean arrival as the port
# budgets' reference pin, and with the SDC read first it picked that register
# from timing without wires. On run 17 the reference then lay 11.7 ps earlier
# and hold from scan_in[15] read -7.8 ps at FF in func, where sign-off reads
# +3.9 ps (design review V-9).
proc load_session {corner sdc_files out_dir} {
  set_thread_count 2
  suppress_message STA 1212

  set odb [check_env ODB]
  if {$odb eq "" || ![file readable $odb]} {
    error "database '$odb' not found (ODB)"
  }
  foreach lib [corner_libs $corner] {
    if {![file readable $lib]} {
      error "Liberty file $lib not found"
    }
    read_liberty [timer_view $lib $out_dir]
  }
  read_db $odb

  set spef [check_env SPEF_[string toupper $corner]]
  if {$spef ne ""} {
    if {![file readable $spef]} {
      error "parasitics $spef not found (SPEF_[string toupper $corner])"
    }
    # Sign-off's SPEF may use '|' as divider, since the flat names hold slashes.
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    set source "SPEF $spef"
  } elseif {[check_env ESTIMATE_PARASITICS 0]} {
    source [check_env FLOW_HOME /opt/orfs/flow]/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "estimated from placement"
  } else {
    error "no parasitics for the $corner corner: set SPEF_[string toupper $corner] (or ESTIMATE_PARASITICS=1)"
  }

  set ::clock_tree_built 1
  set here [pwd]
  cd $::check_root
  foreach sdc $sdc_files {
    if {![file readable $sdc]} {
      error "constraints $sdc not found"
    }
    read_sdc $sdc
  }
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }

  if {$spef ne ""} {
    set missing [unannotated_nets]
    if {[llength $missing]} {
      error "[llength $missing] loaded nets have no parasitics in $spef (first [lindex $missing 0])"
    }
  }
  return $source
}

# Drivers of loaded nets that the SPEF left without parasitics, as a SPEF
# from another layout would. Unloaded drivers (clkload cells, unused ports)
# are listed by the timer too and are left out here.
proc unannotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $text]} {
    error "no parasitic annotation report"
  }
  set block [ord::get_db_block]
  set missing {}
  set listing 0
  foreach line [split $text "\n"] {
    set name [string map {\\ {}} [string trim $line]]
    if {[regexp {^Found \d+ .*unannotated drivers} $name]} {
      set listing 1
      continue
    }
    if {!$listing || $name eq ""} continue
    set net NULL
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] && [$block findInst $inst_name] ne "NULL"} {
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    } elseif {[$block findBTerm $name] ne "NULL"} {
      set net [[$block findBTerm $name] getNet]
    } else {
      lappend missing $name
      continue
    }
    if {$net eq "NULL"} continue
    set loads 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        incr loads
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      lappend missing $name
    }
  }
  return $missing
}

# Runs a script in a session of its own, with extra environment variables
# (NAME=value words), because several corners in one session mix their
# latencies and an SDC cannot be unread.
proc run_session {script variables log} {
  return [catch {exec env {*}$variables {*}[auto_execok openroad] -no_init -exit $script >& $log}]
}
