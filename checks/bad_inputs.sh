#!/usr/bin/env bash
# Runs each own check on a bad input derived from the final database, netlist or views, and
# fails unless every check fails there with the miss that the input was made to show.
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/fecamp_hle/base
odb=${ODB:-${results%/base}/eco/6_final.odb}
netlist=${NETLIST:-${results%/base}/eco/6_final.v}
bad=build/checks/bad
python=${PYTHON:-python3}
mkdir -p $bad
missed=0

# ONLY="views ir_maps" runs those groups alone
want() {
  [ -z "${ONLY:-}" ] || [[ " $ONLY " == *" $1 "* ]]
}

# expect NAME PATTERN COMMAND...: the command must exit non-zero and print PATTERN
expect() {
  local name=$1 pattern=$2
  shift 2
  local log=$bad/$name.log
  if "$@" >$log 2>&1; then
    echo "MISSED $name: the check passed on the bad input ($log)"
    missed=1
  elif ! grep -q -- "$pattern" $log; then
    echo "MISSED $name: the check failed without '$pattern' ($log)"
    missed=1
  else
    echo "caught $name: $(grep -m1 -- "$pattern" $log)"
  fi
}

# Scan flush: two chains swapped at their inputs
if want scan_flush; then
  $python checks/scan_flush_break.py $netlist $bad/scan_swap.v swap >$bad/scan_swap_make.log 2>&1
  expect scan_flush FAIL env NETLIST=$bad/scan_swap.v $python checks/scan_flush.py
fi

# Scan flush: the first chain's output gate enabled by scan_en in place of test_mode
if want scan_flush; then
  $python checks/scan_flush_break.py $netlist $bad/scan_ungate.v ungate >$bad/scan_ungate_make.log 2>&1
  expect scan_flush_gate "chain_0_passes_through" env NETLIST=$bad/scan_ungate.v $python checks/scan_flush.py
fi

# Reset: bist_done's reset removed
if want reset_x; then
  $python checks/reset_x_break.py $netlist $bad/reset_bist_done.v bist_done >$bad/reset_make.log 2>&1
  expect reset_x "bist_done" env NETLIST=$bad/reset_bist_done.v $python checks/reset_x.py
fi

# Clock tree: one SRAM clock pin behind two delay cells
if want clock_tree; then
  ODB=$odb BAD_ODB=$bad/late_sram.odb openroad -no_init -exit tests/cases/clock_tree_late_sram.tcl >$bad/late_sram_make.log 2>&1
  expect clock_tree "sram_offset u_hist2.u_macro/wclk" \
    env ODB=$bad/late_sram.odb ESTIMATE_PARASITICS=1 MODES=func CORNERS=slow OUT=$bad/clock_tree \
    openroad -no_init -exit checks/clock_tree.tcl
fi

# Clock tree: a register behind a second clock gate
if want clock_tree; then
  ODB=$odb BAD_ODB=$bad/stacked_gate.odb openroad -no_init -exit tests/cases/clock_tree_stacked_gate.tcl >$bad/stacked_gate_make.log 2>&1
  expect clock_tree_gates "icg_levels_over_one" \
    env ODB=$bad/stacked_gate.odb ESTIMATE_PARASITICS=1 MODES=func CORNERS=slow OUT=$bad/clock_tree_gates \
    openroad -no_init -exit checks/clock_tree.tcl
fi

# Floorplan: a clock gate's SE tied low, a gate behind another, an SRAM clock pin off its gate
if want floorplan; then
  expect floorplan_clock_gates "SRAM clock pins not behind an ICG" \
    env CHECK_ODB=$results/3_3_place_gp.odb openroad -no_init -exit tests/cases/floorplan_bad_clock_gates.tcl
fi

# BIST paths: the select's paths made false in bist
if want bist_paths; then
  expect bist_paths "FAIL" env ODB=$odb ESTIMATE_PARASITICS=1 BIST_SDC=tests/cases/bist_select_false_path.sdc \
    OUT=$bad/bist_paths openroad -no_init -exit checks/bist_paths.tcl
fi

# Hold cells: the macros' inputs disconnected
if want hold_cells; then
  ODB=$odb BAD_ODB=$bad/no_macros.odb openroad -no_init -exit tests/cases/hold_cells_no_macros.tcl >$bad/no_macros_make.log 2>&1
  expect hold_cells "no connected SRAM input pin" env ODB=$bad/no_macros.odb OUT=$bad/hold_cells \
    openroad -no_init -exit checks/hold_cells.tcl
fi

# Layout: a macro turned, a pin moved, SLVT over 35%, the aspect at 1.4
if want layout; then
  ODB=$odb openroad -no_init -exit checks/layout_break.tcl >$bad/layout_make.log 2>&1
  expect layout "FAIL slvt_share" env ODB=build/checks/layout/bad.odb openroad -no_init -exit checks/layout.tcl
fi

# Feed points: the VDD straps moved away from the pads
if want power_sources; then
  ODB=$results/2_floorplan.odb openroad -no_init -exit checks/power_sources_break.tcl >$bad/sources_make.log 2>&1
  expect power_sources "strap_under_bump_VDD" env ODB=build/checks/power_sources/bad_strap.odb \
    OUT=$bad/bad_strap.toml openroad -no_init -exit checks/power_sources.tcl
fi

# Drop estimate: the VDD feed points left out
if want ir_estimate; then
  sed '/^sources.VDD/,/^\]/d' signoff/power_sources.toml >$bad/no_vdd_sources.toml
  expect ir_estimate "no M9 feed points for VDD" env ODB=$odb NET=VDD \
    POWERS=build/signoff/fecamp_hle/power/instances.tsv SOURCES=$bad/no_vdd_sources.toml OUT=$bad/ir_estimate \
    openroad -no_init -threads 1 -exit checks/ir_estimate.tcl
fi

# Placed power: no database
if want placed_power; then
  expect placed_power "FAIL placed_power" env ODB=$bad/missing.odb OUT=$bad/placed_power \
    openroad -no_init -exit checks/placed_power.tcl
fi

# Views: the functional model at SS cut short
if want views; then
  rm -rf $bad/views
  mkdir -p $bad/views
  ln -s "$(realpath build/views)"/* $bad/views/
  rm $bad/views/fecamp_hle_func_slow.lib
  head -c 60000 build/views/fecamp_hle_func_slow.lib >$bad/views/fecamp_hle_func_slow.lib
  expect views "fecamp_hle_func_slow.lib" env ODB=$odb VIEWS=$bad/views OUT=$bad/views_check \
    openroad -no_init -threads 2 -exit checks/views.tcl
fi

# Views: the first VDD pin of the abstract stretched over its whole M9 strap
if want views; then
  rm -rf $bad/views_supply
  mkdir -p $bad/views_supply
  ln -s "$(realpath build/views)"/* $bad/views_supply/
  rm $bad/views_supply/fecamp_hle.lef
  awk '/^  PIN VDD$/ { pin = 1 } pin && $1 == "RECT" && !done { $3 = "2.151"; $5 = "197.109"; done = 1 } { print }' \
    build/views/fecamp_hle.lef >$bad/views_supply/fecamp_hle.lef
  expect views_supply "FAIL LEF supply pin VDD rect" \
    env ODB=$odb VIEWS=$bad/views_supply OUT=$bad/views_supply_check openroad -no_init -threads 2 -exit checks/views.tcl
fi

# Views: the functional SDC at SS edited after the manifest was written
if want views; then
  rm -rf $bad/views_manifest
  mkdir -p $bad/views_manifest/sdc
  for file in build/views/*; do
    [ "$file" = build/views/sdc ] || ln -s "$(realpath $file)" $bad/views_manifest/
  done
  ln -s "$(realpath build/views/sdc)"/* $bad/views_manifest/sdc/
  rm $bad/views_manifest/sdc/func_slow.sdc
  { cat build/views/sdc/func_slow.sdc; echo "set_load 20 [all_outputs]"; } >$bad/views_manifest/sdc/func_slow.sdc
  expect views_manifest "FAIL manifest sdc/func_slow.sdc sha256 differs" \
    env ODB=$odb VIEWS=$bad/views_manifest OUT=$bad/views_manifest_check CORNERS=slow \
    openroad -no_init -threads 2 -exit checks/views.tcl
fi

# Views: the functional SDC at SS sourcing the shared settings, as constraints/ does,
# which the top level does not have
if want views; then
  rm -rf $bad/views_source
  mkdir -p $bad/views_source/sdc
  for file in build/views/*; do
    [ "$file" = build/views/sdc ] || ln -s "$(realpath $file)" $bad/views_source/
  done
  ln -s "$(realpath build/views/sdc)"/* $bad/views_source/sdc/
  rm $bad/views_source/sdc/func_slow.sdc
  sed '/^current_design/a source [file join [file dirname [info script]] common.sdc]' \
    build/views/sdc/func_slow.sdc >$bad/views_source/sdc/func_slow.sdc
  expect views_source "FAIL view sdc/func_slow.sdc: sdc sources" \
    env ODB=$odb VIEWS=$bad/views_source OUT=$bad/views_source_check CORNERS=slow \
    openroad -no_init -threads 2 -exit checks/views.tcl
fi

# Views: the shift SDC at FF without an input delay on s_axis_tvalid
if want views; then
  rm -rf $bad/views_port
  mkdir -p $bad/views_port/sdc
  for file in build/views/*; do
    [ "$file" = build/views/sdc ] || ln -s "$(realpath $file)" $bad/views_port/
  done
  ln -s "$(realpath build/views/sdc)"/* $bad/views_port/sdc/
  rm $bad/views_port/sdc/shift_fast.sdc
  grep -v '^set_input_delay .*{s_axis_tvalid}' build/views/sdc/shift_fast.sdc >$bad/views_port/sdc/shift_fast.sdc
  expect views_port "FAIL view sdc/shift_fast.sdc: sdc port s_axis_tvalid unconstrained" \
    env ODB=$odb VIEWS=$bad/views_port OUT=$bad/views_port_check CORNERS=fast \
    openroad -no_init -threads 2 -exit checks/views.tcl
fi

# Views: the GDS merged again, which changes only the dates in its library and cell records
if want views; then
  rm -rf $bad/views_gds
  mkdir -p $bad/views_gds
  ln -s "$(realpath build/views)"/* $bad/views_gds/
  rm $bad/views_gds/fecamp_hle.gds
  $python -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[10:12] = (int.from_bytes(data[10:12], "big") ^ 1).to_bytes(2, "big"); open(sys.argv[2], "wb").write(data)' \
    build/views/fecamp_hle.gds $bad/views_gds/fecamp_hle.gds
  expect views_gds "FAIL signed_off_gds" \
    env ODB=$odb VIEWS=$bad/views_gds OUT=$bad/views_gds_check CORNERS=slow openroad -no_init -threads 2 -exit checks/views.tcl
fi

# Drop maps: a voltage file with an unparsable line and an empty one
if want ir_maps; then
  mkdir -p $bad/ir
  sed '100s/,[^,]*$/,0.62x/' build/signoff/fecamp_hle/ir/VDD.voltage.csv >$bad/ir/VDD.voltage.csv
  : >$bad/ir/VSS.voltage.csv
  expect ir_maps "unparsable_line_100" $python checks/ir_maps.py --ir $bad/ir --out $bad/ir_maps
fi

# Power virus: a quieter run named as the virus, on the good run's activity
if want power_runs; then
  rm -rf $bad/power_runs
  mkdir -p $bad/power_runs
  for file in build/checks/power_runs/final/{netlist_logical.v,windows.json,run*.window.saif}; do
    ln -s "$(realpath $file)" $bad/power_runs/
  done
  expect power_runs "FAIL power_virus" $python checks/power_runs.py --netlist $netlist \
    --spef build/views/fecamp_hle.spef --out $bad/power_runs --reuse --workload "+test=sizes"
fi

if [ $missed -ne 0 ]; then
  echo "FAIL bad_inputs"
  exit 1
fi
echo "PASS bad_inputs"
