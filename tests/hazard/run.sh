#!/bin/sh
cd "$(dirname "$0")/../.." || exit 1
root=${HAZARD_BUILD:-build/hazard}
source_rtl=${HAZARD_RTL:-rtl}
jobs=${HAZARD_JOBS:-2}
limit=${HAZARD_TIMEOUT:-300}
start=$(date +%s)

stop() {
  echo "FAIL  $1"
  echo FAIL
  exit 1
}

# tools, kit models, sources and cases
for tool in verilator python3 timeout xargs; do
  command -v $tool > /dev/null || stop "no $tool"
done
[ -n "$PDK_ROOT" ] || stop "PDK_ROOT not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for model in $models; do
  [ -r "$model" ] || stop "no $model"
done
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || stop "no file list in design.json"
rtl=""
for file in $files; do
  [ -r "$source_rtl/${file#rtl/}" ] || stop "no $source_rtl/${file#rtl/}"
  rtl="$rtl $source_rtl/${file#rtl/}"
done
hazards="bank_switch core_reset halo_restart pixel_stall queue_full"
for name in $hazards workload row_wait; do
  [ -r "tests/cases/hazard_${name}_info.hex" ] || stop "no tests/cases/hazard_${name}_info.hex"
done

# one build for every run; unreset state starts random, which a two-state simulator offers in place of unknowns
rm -rf "$root"
mkdir -p "$root" || stop "cannot create $root"
if ! timeout 900 verilator --binary --timing --assert --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module tdp_hazard_tb -Mdir "$root/obj" -o bench $models $rtl tests/hazard/tdp_hazard_tb.sv \
    > "$root/build.log" 2>&1; then
  stop "build: $(grep -m 1 "%Error" "$root/build.log")"
fi

interval=$("$root/obj/bench" +interval 2> /dev/null | sed -n 's/^INTERVAL //p')
case "$interval" in
  "" | *[!0-9]*) stop "interval not read from the bench" ;;
esac

# every hazard at every phase, then the throughput and row start runs
list=$root/runs.txt
: > "$list"
for name in $hazards; do
  phase=0
  while [ "$phase" -lt "$interval" ]; do
    echo "$name $phase" >> "$list"
    phase=$((phase + 1))
  done
done
echo "workload 0" >> "$list"
echo "row_wait 0" >> "$list"

xargs -P "$jobs" -L 1 sh -c '
  timeout "$1" "$0/obj/bench" +hazard=$2 +phase=$3 +seed=1 +verilator+rand+reset+2 +verilator+seed+$((7 + $3)) \
    > "$0/$2_$3.log" 2>&1
  echo $? > "$0/$2_$3.status"
' "$root" "$limit" < "$list"

# a run passes when it exits cleanly, prints its pass line and no failure line
failed=0
while read -r name phase; do
  log=$root/${name}_$phase.log
  status=$(cat "$root/${name}_$phase.status" 2> /dev/null)
  first=$(grep -m 1 -E "^(BENCH FAIL|%Error|%Warning)" "$log" 2> /dev/null)
  if [ "$status" = 0 ] && [ -z "$first" ] && grep -q "^BENCH PASS" "$log"; then
    echo "pass  $name phase=$phase"
  else
    [ "$status" = 124 ] && first="timed out after $limit s"
    echo "FAIL  $name phase=$phase: ${first:-exit status ${status:-none}, no pass line}"
    failed=1
  fi
done < "$list"

grep -h "^FIGURE" "$root/workload_0.log" "$root/row_wait_0.log" 2> /dev/null | sed 's/^FIGURE/figure/'
echo "interval $interval, $(wc -l < "$list") runs, time $(( $(date +%s) - start )) s"
if [ "$failed" -eq 0 ]; then
  echo PASS
else
  echo FAIL
  exit 1
fi
