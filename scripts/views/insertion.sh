#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

design=build/flow/results/ihp-sg13g2/neuquen_tdp/base/6_final.odb
parasitics=build/signoff/neuquen_tdp/parasitics
models=build/views
sdc=flow/constraints/func.sdc
corners="slow typical fast"
work=build/views_work/insertion
limit=0.050
self_test=0
declare -A pvt=([slow]=slow_1p08V_125C [typical]=typ_1p20V_25C [fast]=fast_1p32V_m40C)

while [ $# -gt 0 ]; do
  case $1 in
    --design) design=$2; shift ;;
    --parasitics) parasitics=$2; shift ;;
    --models) models=$2; shift ;;
    --sdc) sdc=$2; shift ;;
    --corners) corners=$2; shift ;;
    --work) work=$2; shift ;;
    --limit) limit=$2; shift ;;
    --self-test) self_test=1 ;;
    *)
      echo "usage: scripts/views/insertion.sh [--design ODB] [--parasitics FOLDER] [--models FOLDER] [--sdc FILE]" >&2
      echo "         [--corners LIST] [--work FOLDER] [--limit NS] [--self-test]" >&2
      exit 2 ;;
  esac
  shift
done
mkdir -p "$work" || exit 1

# the functional SDC without its driving cell, as the models are written, so that the routed figures start
# at the clock pin
views_sdc=$work/views_func.sdc
if [ "$(grep -c '^set_driving_cell' "$sdc")" != 1 ]; then
  echo "FAIL $sdc has no single set_driving_cell line to take out"
  echo "insertion check: FAIL"
  exit 1
fi
grep -v '^set_driving_cell' "$sdc" >"$views_sdc"
driving_cell=$(sed -n 's/^set_driving_cell -lib_cell \([^ ]*\) .*$/\1/p' "$sdc")

run_corner() {
  local corner=$1 model=$2 measure=$3 log=$4 figures=$5
  INSERTION_CORNER=$corner INSERTION_DESIGN=$design INSERTION_SDC=$views_sdc INSERTION_MODEL=$model \
    INSERTION_SPEF=$parasitics/${pvt[$corner]}.spef INSERTION_FIGURES=$figures \
    INSERTION_MEASURE=$measure INSERTION_LIMIT=$limit INSERTION_DRIVING_CELL=$driving_cell \
    openroad -no_init -exit -threads 2 scripts/views/insertion.tcl >"$log" 2>&1
}

# self-test
# a small model written here and figures that match it must pass. a copy with the latest insertion of clk or of
# ring_clk 100 ps later must fail on that clock alone, and so must figures without ring_clk or without any clock.
if [ $self_test = 1 ]; then
  corner=${corners%% *}
  fixture=$work/self_test
  rm -rf "$fixture"
  mkdir -p "$fixture" || exit 1

  # fixture model, laid out as write_timing_model writes it
  clock_pin() {
    local name=$1 earliest=$2 latest=$3 type value
    echo "    pin(\"$name\") {"
    echo "      direction : input;"
    echo "      clock : true;"
    for type in min_clock_tree_path max_clock_tree_path; do
      value=$earliest
      [ $type = max_clock_tree_path ] && value=$latest
      echo "      timing() {"
      echo "        timing_sense : positive_unate;"
      echo "        timing_type : $type;"
      echo "        cell_rise(scalar) {"
      echo "          values(\"$value\");"
      echo "        }"
      echo "        cell_fall(scalar) {"
      echo "          values(\"$(awk -v value="$value" 'BEGIN { printf "%.5f", value - 0.04 }')\");"
      echo "        }"
      echo "      }"
    done
    echo "    }"
  }
  model=$fixture/model.lib
  {
    echo "library (neuquen_tdp_self_test) {"
    echo "  cell (neuquen_tdp) {"
    clock_pin clk 1.73200 2.26000
    clock_pin ring_clk 0.40200 0.51500
    echo "  }"
    echo "}"
  } >"$model"

  # matching figures, derated by the SDC's factors
  early=$(sed -n 's/^set_timing_derate -early \([0-9.]*\) -cell_delay *$/\1/p' "$views_sdc")
  late=$(sed -n 's/^set_timing_derate -late \([0-9.]*\) -cell_delay *$/\1/p' "$views_sdc")
  awk -v early="$early" -v late="$late" 'BEGIN {
    printf "clk derated %.5f %.5f 8 2\n", late * 2.26, early * 1.732
    printf "clk underated %.5f %.5f 8 2\n", 2.26, 1.732
    printf "ring_clk derated %.5f %.5f 4 0\n", late * 0.515, early * 0.402
    printf "ring_clk underated %.5f %.5f 4 0\n", 0.515, 0.402
  }' >"$fixture/routed.txt"
  grep -v '^ring_clk ' "$fixture/routed.txt" >"$fixture/routed_clk.txt"
  : >"$fixture/routed_none.txt"

  # damaged copies
  for clock in clk ring_clk; do
    awk -v pin="pin(\"$clock\")" '
      /^ *pin\(/ { inside = index($0, pin) > 0 }
      inside && /timing_type *: *max_clock_tree_path/ { found = 1 }
      found && /^ *cell_rise\(/ { table = 1 }
      table && /^ *values\("/ {
        match($0, /"[^"]*"/)
        sub(/"[^"]*"/, "\"" sprintf("%.5f", substr($0, RSTART + 1, RLENGTH - 2) + 0.1) "\"")
        table = 0; found = 0; moved++
      }
      { print }
      END { if (moved != 1) { exit 1 } }' "$model" >"$fixture/${clock}_later.lib" || {
      echo "FAIL no max_clock_tree_path arc on $clock in $model"
      echo "insertion self-test: FAIL"
      exit 1
    }
  done

  # cases
  # each gives its model, its figures and the pattern that every FAIL line must match (none for a pass)
  failures=0
  while read -r name model_file figures_file expected; do
    log=$fixture/$name.log
    run_corner "$corner" "$fixture/$model_file" 0 "$log" "$fixture/$figures_file"
    status=$?
    grep -E "^(FAIL|clk |ring_clk |insertion delay)" "$log" | sed "s/^/$name: /"
    fails=$(grep -c "^FAIL" "$log")
    others=$(grep "^FAIL" "$log" | grep -cvE "^FAIL ($expected)")
    if [ "$expected" = none ] && [ $status -eq 0 ] && [ "$fails" = 0 ]; then
      echo "$name: passes as it must"
    elif [ "$expected" != none ] && [ $status -ne 0 ] && [ "$fails" != 0 ] && [ "$others" = 0 ]; then
      echo "$name: fails as it must"
    else
      echo "FAIL $name: exit $status, not as expected, see $log"
      failures=$((failures + 1))
    fi
  done <<CASES
model model.lib routed.txt none
clk_later clk_later.lib routed.txt clk (derated|underated) insertion
ring_clk_later ring_clk_later.lib routed.txt ring_clk (derated|underated) insertion
no_ring_clk model.lib routed_clk.txt .* has no (derated|underated) figures for ring_clk
no_clock model.lib routed_none.txt .* has no (derated|underated) figures for (clk|ring_clk)
CASES
  if [ $failures -gt 0 ]; then
    echo "insertion self-test: FAIL"
    exit 1
  fi
  echo "insertion self-test: PASS"
  exit 0
fi

# corners
failures=0
for corner in $corners; do
  if [ -z "${pvt[$corner]:-}" ]; then
    echo "FAIL unknown corner $corner"
    failures=$((failures + 1))
    continue
  fi
  log=$work/${pvt[$corner]}.log
  started=$(date +%s)
  run_corner "$corner" "$models/neuquen_tdp_${pvt[$corner]}.lib" 1 "$log" "$work/routed_${pvt[$corner]}.txt"
  status=$?
  grep -E "^(FAIL|clock |clk |ring_clk |parasitics)" "$log"
  echo "$corner: $(($(date +%s) - started)) s, exit $status"
  if [ $status -ne 0 ]; then
    failures=$((failures + 1))
  fi
done

if [ $failures -gt 0 ]; then
  echo "insertion check: FAIL"
  exit 1
fi
echo "insertion check: PASS"
