#!/bin/bash
# Keeps each flow stage's results only while the content of its inputs is unchanged. A fresh checkout gives every
# file a new date, so the flow's own date rules alone would redo every stage: results whose inputs hash as before
# are touched in stage order instead, and a stage whose inputs changed is removed with every stage after it.
set -eu
cd "$(dirname "$0")/.."
results=$1
mkdir -p "$results"

stage_inputs() {
  case $1 in
    1) echo rtl/*.sv flow/config.mk flow/synth.mk flow/synth_registers.tcl flow/constraints/func.sdc ;;
    2) echo flow/floorplan.mk flow/tracks.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_replace.tcl \
         flow/check_grid.tcl ;;
    3) echo flow/place.mk flow/scan_stitch.tcl \
         flow/check_constraints.tcl flow/check_mode.tcl flow/place_repair.tcl flow/constraints/shift.sdc ;;
    4) echo flow/cts.mk flow/cts_prepare.tcl flow/cts_repair.tcl flow/cts_shift_hold.tcl \
         flow/constraints/implementation.sdc ;;
    5_1) echo flow/route.mk flow/global_route_prepare.tcl flow/global_route_antennas.tcl ;;
    5_2) echo flow/detail_route_decap.tcl ;;
    5_3) echo /dev/null ;;
    6) echo /dev/null ;;
    eco) echo flow/eco_config.mk flow/eco.mk flow/eco.tcl ;;
  esac
}

stage_results() {
  if [ "$1" = eco ]; then
    # the ECO stage writes the flow variant eco beside the base results
    echo "$(dirname "$results")"/eco/*
    return
  fi
  echo "$results"/${1}_*
  case $1 in
    1) echo "$results"/clock_period.txt "$results"/mem.json ;;
    5_1) echo "$results"/route.guide ;;
    5_3) echo "$results"/5_route.* ;;
  esac
}

hash=""
stale=0
now=$(date +%s)
for stage in 1 2 3 4 5_1 5_2 5_3 6 eco; do
  hash=$( (echo "$hash"; cat $(stage_inputs $stage)) | sha256sum | cut -c1-64)
  stamp=$results/stage_$stage.sha256
  if [ $stale -eq 0 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    now=$((now + 1))
    for file in $(stage_results $stage); do
      if [ -e "$file" ]; then
        touch -d "@$now" "$file"
      fi
    done
  else
    if [ $stale -eq 0 ] && [ -f "$stamp" ]; then
      echo "stage $stage inputs changed, its results and later ones are removed"
    fi
    stale=1
    rm -f $(stage_results $stage)
    echo "$hash" > "$stamp"
  fi
done
