#!/bin/bash
# usage: flow/stale_stages.sh ORFS_MAKE_COMMAND...
# The flow decides by file dates, so a stage whose inputs changed in content but not in date would be
# kept, and a checkout that only touches dates would redo everything. Each stage's inputs are hashed
# here, and the first stage whose hash differs from the one it was built with is cleaned, with
# every stage after it. The inputs of each stage that keeps its results are then dated back to a
# fixed day before any build, so that the flow's date rules agree with the hashes: a new checkout
# dates every file at the time of the checkout, which made the flow synthesize and place again over
# a routed build folder whose hashes all held.
set -euo pipefail
cd "$(dirname "$0")/.."

stamps=build/flow/stamps
mkdir -p "$stamps"
block=flow/skua_apm

declare -A inputs=(
  [synth]="rtl/*.sv $block/synth.tcl constraints/skua_apm_func.sdc"
  [floorplan]="$block/setup.tcl $block/floorplan.tcl $block/pins.tcl $block/macros.tcl $block/scan.tcl $block/pdn.tcl $block/pdn_check.tcl"
  [place]="$block/stitch.tcl $block/place.tcl $block/place_report.tcl"
  [cts]="$block/rc.tcl $block/pre_clock.tcl $block/clock.tcl $block/clock_gates.tcl $block/scan_reorder.tcl"
  [route]="$block/rc.tcl $block/global_route.tcl $block/global_route_repair.tcl"
  [droute]="$block/route.mk"
  [finish]="$block/final.tcl"
  [repair]="$block/repair.mk $block/repair_extract.tcl $block/repair_route.tcl $block/post_route.tcl $block/footprint.tcl flow/clock_slew.tcl flow/clock_early.tcl"
  [repair_vt]="$block/repair_vt.tcl $block/repair_vt_apply.tcl flow/write_constraints.tcl"
  [repair_last]="$block/repair_last.tcl"
)
stages="synth floorplan place cts route droute finish repair repair_vt repair_last"

# the configuration feeds every stage; the detailed route's own settings (route.mk) feed it alone
common=$(sha1sum $block/config.mk | cut -d' ' -f1)
results=build/flow/results/asap7/skua_apm/base

stale=""
kept=""
for stage in $stages; do
  hash=$( (echo "$common"; cat ${inputs[$stage]}) | sha1sum | cut -d' ' -f1)
  if [ -z "$stale" ] && [ -f "$stamps/$stage" ] && [ "$(cat "$stamps/$stage")" != "$hash" ]; then
    stale=$stage
  fi
  if [ -z "$stale" ] && [ -f "$stamps/$stage" ]; then
    kept="$kept $stage"
  fi
  if [ -n "$stale" ]; then
    echo "flow: $stage inputs changed, its results are cleaned"
    if [ "$stage" = droute ]; then
      # the flow has no clean target for the detailed route alone
      rm -f $results/5_2_route.odb $results/5_3_fillcell.odb $results/5_route.odb $results/5_route.sdc
    elif [ "$stage" = repair ]; then
      # the post-route repair is a flow variant of its own
      rm -rf build/flow/results/asap7/skua_apm/repair
    elif [ "$stage" = repair_vt ]; then
      # the threshold voltage rounds (the fifth and the seventh), the round between them, and the
      # final steps after them
      rm -f build/flow/results/asap7/skua_apm/repair/5_2_route_round5.odb build/flow/results/asap7/skua_apm/repair/5_2_route_round6.odb \
        build/flow/results/asap7/skua_apm/repair/5_2_route.odb build/flow/results/asap7/skua_apm/repair/5_3_fillcell.odb \
        build/flow/results/asap7/skua_apm/repair/5_route.* build/flow/results/asap7/skua_apm/repair/6_*
    elif [ "$stage" = repair_last ]; then
      # the sixth round, the seventh on it, and the final steps
      rm -f build/flow/results/asap7/skua_apm/repair/5_2_route_round6.odb \
        build/flow/results/asap7/skua_apm/repair/5_2_route.odb build/flow/results/asap7/skua_apm/repair/5_3_fillcell.odb \
        build/flow/results/asap7/skua_apm/repair/5_route.* build/flow/results/asap7/skua_apm/repair/6_*
    else
      "$@" "clean_$stage" > /dev/null
    fi
  fi
  echo "$hash" > "$stamps/$stage.next"
done

# the new hashes stand once the stages are rebuilt; a stage that was never built records them now
for stage in $stages; do
  mv "$stamps/$stage.next" "$stamps/$stage"
done

# a kept stage's inputs, and the configuration while synthesis is kept, date from before any build
old_day="2000-01-01 00:00:00 UTC"
for stage in $kept; do
  touch -d "$old_day" ${inputs[$stage]}
  if [ "$stage" = synth ]; then
    touch -d "$old_day" $block/config.mk
  fi
done
