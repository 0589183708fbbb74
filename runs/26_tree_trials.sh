#!/bin/bash
# Tree stage trials on run 25's placement (runs/26_tree_trials.rst)
#
# Each trial is a clone of c892f72 with one change to the tree stage, whose
# build folder holds run 25's results, logs, reports and objects up to the
# placed database (3_place.odb, with their dates). The flow-inputs stamp is
# written for the trial's own inputs, so that the flow starts at the tree
# stage, and the trial runs the tree stage and global routing at 4 threads,
# then the workload power estimate of its 4_cts.odb (placement parasitics) and
# the own clock check on the same database with placement parasitics.
#   direct: 0a2b96d reverted, macro gates moved directly only (run 24's step)
#   nomove: macro_reach 0, no macro gate moved
# Run 25's own 4_cts.odb (feed buffers) is measured the same way from its
# checkout. Usage: runs/26_tree_trials.sh RUN25_BUILD WORK CACHE
# (RUN25_BUILD: run 25's build folder; WORK: where the clones go; CACHE: where
# their build folders go). Not part of the build or of CI.
set -euo pipefail
run25=$(realpath "$1")
work=$2
cache=$3
repo=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
base=flow/results/asap7/fecamp_hle/base

for trial in direct nomove; do
  clone=$work/trial_$trial
  build=$cache/trial_$trial
  rm -rf "$clone" "$build"
  git clone -q "$repo" "$clone"
  git -C "$clone" checkout -q c892f72
  case $trial in
    direct) git -C "$clone" -c user.name=trial -c user.email=trial@localhost revert --no-edit 0a2b96d > /dev/null ;;
    nomove) sed -i 's/^set macro_reach \[ord::microns_to_dbu 80\]/set macro_reach 0/' "$clone/flow/cts_post.tcl" ;;
  esac
  for dir in results logs reports objects; do
    mkdir -p "$build/flow/$dir/asap7/fecamp_hle/base"
  done
  cp -a "$run25"/$base/{1_*,2_*,3_*,clock_period.txt} "$build/$base/"
  cp -a "$run25"/flow/logs/asap7/fecamp_hle/base/{1_*,2_*,3_*} "$build/flow/logs/asap7/fecamp_hle/base/"
  cp -a "$run25"/flow/reports/asap7/fecamp_hle/base/. "$build/flow/reports/asap7/fecamp_hle/base/"
  cp -a "$run25"/flow/objects/asap7/fecamp_hle/base/. "$build/flow/objects/asap7/fecamp_hle/base/"
  ln -s "$build" "$clone/build"
  (
    cd "$clone"
    stamp=$(make -n flow-inputs | grep '^sha256sum' | sed 's|build/flow/inputs.sha.new|build/flow/inputs.sha|')
    eval "$stamp"
    make global-route JOBS=4 > build/trial.log 2>&1
    make power-estimate STAGE=4_cts JOBS=4 > build/power_4cts.log 2>&1
    ODB=$build/$base/4_cts.odb ESTIMATE_PARASITICS=1 OUT=$build/clock_tree_4cts MODES=func \
      openroad -no_init -exit checks/clock_tree.tcl > build/clock_tree_4cts.log 2>&1 ||
      echo "clock check exit status $? (a missed limit also gives 1: read the summary)" >> build/clock_tree_4cts.log
  ) &
done
wait
