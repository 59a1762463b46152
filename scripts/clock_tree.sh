#!/bin/bash
set -u
cd "$(dirname "$0")/.."

results=build/flow/results/ihp-sg13g2/neuquen_tdp/base
design=$results/6_final.odb
sdc=flow/constraints/func.sdc
corners="slow fast typical"
insertion_limit=2.7
skew_limit=0.6
out=build/clock_tree
self_test=0
declare -A spef=([slow]=$results/6_final.spef [fast]=$results/6_final.spef [typical]=$results/6_final.spef)
declare -A signoff_corner=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C [typical]=typ_1p20V_25C)

while [ $# -gt 0 ]; do
  case $1 in
    --design) design=$2; shift ;;
    --sdc) sdc=$2; shift ;;
    --spef)
      case ${2%%=*} in
        slow | fast | typical) spef[${2%%=*}]=${2#*=} ;;
        *) echo "clock_tree.sh: --spef takes slow=FILE, fast=FILE or typical=FILE" >&2; exit 2 ;;
      esac
      shift ;;
    --signoff)
      folder=build/signoff/neuquen_tdp
      if [ $# -gt 1 ] && [ "${2#--}" = "$2" ]; then
        folder=$2
        shift
      fi
      for corner in slow fast typical; do
        spef[$corner]=$folder/parasitics/${signoff_corner[$corner]}.spef
      done ;;
    --placement)
      for corner in slow fast typical; do
        spef[$corner]=placement
      done ;;
    --corners) corners=$2; shift ;;
    --insertion-limit) insertion_limit=$2; shift ;;
    --skew-limit) skew_limit=$2; shift ;;
    --out) out=$2; shift ;;
    --self-test) self_test=1 ;;
    *)
      echo "usage: scripts/clock_tree.sh [--design ODB_OR_NETLIST] [--sdc FILE] [--spef CORNER=FILE]... [--signoff [FOLDER]]" >&2
      echo "         [--placement] [--corners LIST] [--insertion-limit NS] [--skew-limit NS] [--out FOLDER] [--self-test]" >&2
      exit 2 ;;
  esac
  shift
done
mkdir -p "$out" || exit 1

# one session for each corner, because with several corners loaded the clock latencies mix
run_corner() {
  local corner=$1 parasitics=$2 log=$3
  CLOCK_CORNER=$corner CLOCK_DESIGN=$design CLOCK_SDC=$sdc CLOCK_SPEF=$parasitics CLOCK_WORK=$out \
    CLOCK_INSERTION_LIMIT=$insertion_limit CLOCK_SKEW_LIMIT=$skew_limit \
    openroad -no_init -exit -threads 2 scripts/clock_tree.tcl >"$log" 2>&1
}

# self-test
# a copy of the slow corner's parasitics with one clk leaf net's resistance raised a thousandfold must fail
if [ $self_test = 1 ]; then
  source_spef=${spef[slow]}
  if [ ! -r "$source_spef" ]; then
    echo "FAIL no parasitics $source_spef to derive the self-test from"
    echo "clock tree self-test: FAIL"
    exit 1
  fi
  damaged=$out/self_test.spef
  awk -v factor=1000 '
    /^\*NAME_MAP/ { in_map = 1 }
    in_map && leaf == "" && $2 ~ /^clknet_.*leaf_[0-9_]*clk$/ { leaf = $1; name = $2 }
    /^\*D_NET/ {
      in_map = 0
      if (leaf == "" && $2 ~ /^clknet_.*leaf_[0-9_]*clk$/) { leaf = $2; name = $2 }
      scaled = ($2 == leaf)
    }
    /^\*(D_NET|CONN|CAP|END)/ { in_res = 0 }
    /^\*RES/ { in_res = scaled }
    in_res && NF == 4 && $1 ~ /^[0-9]+$/ { $4 = $4 * factor; changed++ }
    { print }
    END {
      if (changed == 0) { exit 1 }
      print "scaled " changed " resistors of " name > "/dev/stderr"
    }' "$source_spef" >"$damaged" 2>"$out/self_test.net" || {
    echo "FAIL no clk leaf net found in $source_spef"
    echo "clock tree self-test: FAIL"
    exit 1
  }
  cat "$out/self_test.net"
  run_corner slow "$damaged" "$out/self_test.log"
  status=$?
  grep -E "^clock clk |^FAIL" "$out/self_test.log"
  if [ $status -ne 0 ] && grep -q "^FAIL clk skew" "$out/self_test.log"; then
    echo "clock tree self-test: PASS (the damaged leaf fails the skew limit)"
    exit 0
  fi
  echo "clock tree self-test: FAIL (the damaged leaf passed, exit $status)"
  exit 1
fi

# corners
failures=0
figures=$out/figures.txt
{
  echo "design $design, written $(date -u -r "$design" '+%Y-%m-%d %H:%M UTC' 2>/dev/null || echo never)"
  echo "limits for clk at the slow and fast corners: insertion ${insertion_limit} ns, skew ${skew_limit} ns"
  printf "%-8s %-9s %6s %9s %9s %9s %9s  %s\n" corner clock sinks min_ns mean_ns max_ns skew_ns parasitics
} >"$figures"
for corner in $corners; do
  log=$out/$corner.log
  run_corner "$corner" "${spef[$corner]}" "$log"
  status=$?
  grep -E "^FAIL|^active edges" "$log"
  for clock in clk ring_clk; do
    line=$(grep -E "^clock $clock corner $corner sinks [0-9]+ memories [0-9]+ insertion_ns( [0-9.-]+){3} skew_ns [0-9.-]+" "$log")
    if [ -z "$line" ]; then
      echo "FAIL no figures for $clock at $corner, see $log"
      failures=$((failures + 1))
      continue
    fi
    set -- $line
    printf "%-8s %-9s %6s %9s %9s %9s %9s  %s\n" "$corner" "$clock" "$6" "${10}" "${11}" "${12}" "${14}" "${spef[$corner]/#placement/estimated from placement, not routed}" |
      tee -a "$figures"
  done
  if [ $status -ne 0 ]; then
    failures=$((failures + 1))
  fi
done

if [ $failures -gt 0 ]; then
  echo "clock tree check: FAIL"
  exit 1
fi
echo "clock tree check: PASS"
