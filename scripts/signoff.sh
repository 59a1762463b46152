#!/bin/bash
# Runs the sign-off command on the final database, then the project's own checks. Every check runs, and the
# exit status is non-zero when a check fails that signoff/pending does not list.
set -u
cd "$(dirname "$0")/.."
jobs=${NUM_CORES:-8}
out=build/signoff/neuquen_tdp
# the final database is the ECO stage's (VARIANT=eco) unless VARIANT=base is given
variant=${VARIANT:-eco}
base=build/flow/results/ihp-sg13g2/neuquen_tdp/base
results=build/flow/results/ihp-sg13g2/neuquen_tdp/$variant
mkdir -p build/signoff

pending=""
if [ -f signoff/pending ]; then
  pending=$(grep -v '^#' signoff/pending | awk '{print $1}')
fi

failed=0
summary=""
check() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    summary+="$name pass"$'\n'
    return 0
  fi
  if echo "$pending" | grep -qx "$name"; then
    summary+="$name fail, listed in signoff/pending"$'\n'
    return 0
  fi
  summary+="$name fail"$'\n'
  failed=1
}

# sign-off command
check signoff signoff run signoff/neuquen_tdp.toml -D variant="$variant" -j "$jobs" --out "$out" --record

# own checks
# the clock tree is measured on the sign-off command's layout copy and per-corner parasitics
check scan_shift bash tests/scan/run.sh "$results/6_final.v"
check reset_x bash tests/reset_x/run.sh "$results/6_final.v"
check rtl_registers bash tests/rtl_registers/run.sh "$results/6_final.v"
check constant_bits bash tests/constant_bits/run.sh
check clock_tree bash scripts/clock_tree.sh --signoff "$out"
check utilisation env PLACED_ODB="$base/3_place.odb" FINAL_ODB="$results/6_final.odb" \
  openroad -exit -no_init -threads 1 scripts/utilisation.tcl

# hand-off views, which reuse the sign-off command's fresh parasitics, then two abutted instances timed with the
# models against flat timing, and the models' insertion delay against the routed figure
check views scripts/views/views.sh --database "$results" --views build/views --work build/views_work --signoff "$out"
check two_instance_timing bash scripts/views/two_instance.sh --design "$results/6_final.odb" \
  --parasitics "$out/parasitics" --models build/views --work build/views_work/two_instance
check insertion bash scripts/views/insertion.sh --design "$results/6_final.odb" --parasitics "$out/parasitics" \
  --models build/views --work build/views_work/insertion

echo "== summary"
printf "%s" "$summary"
exit $failed
