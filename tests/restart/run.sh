#!/bin/sh
cd "$(dirname "$0")/../.." || exit 1
root=${RESTART_BUILD:-build/restart}
source_rtl=${RESTART_RTL:-rtl}
limit=${RESTART_TIMEOUT:-600}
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
for set in pair trio switch join_pair join_trio; do
  for part in pixels results alternate info; do
    [ -r "tests/cases/restart_${set}_$part.hex" ] || stop "no tests/cases/restart_${set}_$part.hex"
  done
done

rm -rf "$root"
mkdir -p "$root" || stop "cannot create $root"
if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --top-module restart_tb -Mdir "$root/obj" -o bench \
    $models $rtl tests/restart/restart_tb.sv > "$root/build.log" 2>&1; then
  stop "build: $(grep -m 1 "%Error" "$root/build.log")"
fi

runs="held_pixel row_zero_cut row_zero_lag early_release resume_phase edge_join
      edge_reset_pair edge_reset_trio stray_unknown stray_index held_record_west held_record_east
      held_record_slack held_record_trio"
echo $runs | tr ' ' '\n' | xargs -P 2 -I NAME sh -c '
  timeout "$1" "$0/obj/bench" +case=NAME > "$0/NAME.log" 2>&1
  echo $? > "$0/NAME.status"
' "$root" "$limit"

# a run passes when it exits cleanly, prints its pass line and no failure line
failed=0
for name in $runs; do
  log=$root/$name.log
  status=$(cat "$root/$name.status" 2> /dev/null)
  first=$(grep -m 1 -E "^(BENCH FAIL|%Error)" "$log" 2> /dev/null)
  if [ "$status" = 0 ] && [ -z "$first" ] && grep -q "^BENCH PASS" "$log"; then
    echo "pass  $name: $(grep -m 1 "^restart $name" "$log" | sed 's/^restart [a-z_]*: //')"
  else
    [ "$status" = 124 ] && first="timed out after $limit s"
    echo "FAIL  $name: ${first:-exit status ${status:-none}, no pass line}"
    failed=1
  fi
done

echo "$(echo $runs | wc -w) runs, time $(( $(date +%s) - start )) s"
if [ "$failed" -eq 0 ]; then
  echo PASS
else
  echo FAIL
  exit 1
fi
