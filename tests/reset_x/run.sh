#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
start=$(date +%s)

usage() {
  echo "usage: $0 NETLIST | --self-test NETLIST" >&2
  exit 2
}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
[ $# -eq 1 ] || usage
netlist=$(realpath -e "$1" 2>/dev/null) || { echo "FAIL (no netlist $1)"; exit 1; }

out=${RESET_X_OUT:-$here/../../build/reset_x}
limit=${RESET_X_TIMEOUT:-300}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
memory=$kit/sg13g2_sram/verilog

# tools and kit models
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "FAIL (no $tool)"; exit 1; }
done
for model in $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $memory/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $memory/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  [ -r "$model" ] || { echo "FAIL (no $model)"; exit 1; }
done
mkdir -p "$out" || { echo "FAIL (cannot create $out)"; exit 1; }

# give every flop and latch output 0.1 ns, because with zero-delay cells a flop behind a clock gate or a
# clock buffer samples its D after the flops on the root clock have already changed
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' $cells/sg13g2_stdcell.v > "$out/cells.v"
if [ "$(grep -c 'buf #(0.1) (Q' "$out/cells.v")" -lt 10 ]; then
  echo "FAIL (flop outputs not found in $cells/sg13g2_stdcell.v)"
  exit 1
fi

# check one netlist in its own folder and print the per-output table
check() {
  local name=$1 gates=$2
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  timeout "$limit" iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$dir/bench.vvp" \
      "$here/reset_x_probe.sv" "$here/reset_x_tb.sv" "$gates" \
      $cells/sg13g2_udp.v "$out/cells.v" \
      $memory/RM_IHPSG13_1P_256x48_c2_bm_bist.v $memory/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      > "$dir/build.log" 2>&1
  local status=$?
  if [ $status -ne 0 ]; then
    grep -v 'sorry: ifnone' "$dir/build.log" | head -n 5
    [ $status -eq 124 ] && echo "compile timed out after $limit s"
    echo "FAIL (build, see $dir/build.log)"
    return 1
  fi

  # Icarus before version 13 leaves the delayed clock and data of the cell timing checks undriven
  if grep -q 'will not be driven' "$dir/build.log"; then
    echo "$(command -v iverilog): $(iverilog -V 2>&1 | head -n 1)"
    echo "FAIL (flop inputs undriven, Icarus 13 or later is needed)"
    return 1
  fi

  timeout "$limit" vvp -n "$dir/bench.vvp" > "$dir/sim.log" 2>&1
  status=$?
  grep -E '^(  |output|outputs:|simulated|[a-z_]+(\[7:0\])? +[0-9])' "$dir/sim.log"
  if [ $status -ne 0 ] || [ "$(grep -E '^(PASS|FAIL)$' "$dir/sim.log" | tail -n 1)" != PASS ]; then
    [ $status -eq 124 ] && echo "simulation timed out after $limit s"
    [ $status -ne 0 ] && [ $status -ne 124 ] && echo "simulation exit status $status"
    echo "FAIL (see $dir/sim.log)"
    return 1
  fi
  echo PASS
}

if [ $self_test -eq 0 ]; then
  echo "netlist $netlist"
  check netlist "$netlist"
  status=$?
  echo "time $(( $(date +%s) - start )) s"
  exit $status
fi

# every fault must fail the check on the output named with it, two faults at a time
faults="core_sync:pixel_in_ready core_stuck:pixel_in_ready ring_sync:ring_out_valid ready_async:pixel_in_ready result_valid:result_valid result_stage:result_valid"
for entry in $faults; do
  fault=${entry%%:*}
  if ! python3 "$here/mutate.py" "$netlist" $fault "$out/$fault.v" > "$out/$fault.mutate.log" 2>&1; then
    echo "FAIL (fault $fault: $(tail -n 1 "$out/$fault.mutate.log"))"
    exit 1
  fi
done

running=0
for entry in $faults; do
  fault=${entry%%:*}
  check $fault "$out/$fault.v" > "$out/$fault.result" 2>&1 &
  running=$((running + 1))
  if [ $running -ge 2 ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

failed=0
for entry in $faults; do
  fault=${entry%%:*}
  output=${entry#*:}
  echo "fault $fault ($(cat "$out/$fault.mutate.log"))"
  sed 's/^/  /' "$out/$fault.result"
  if [ "$(tail -n 1 "$out/$fault.result")" = PASS ]; then
    echo "  not caught"
    failed=1
  elif ! grep -q -E "^$output +[0-9].*FAIL$" "$out/$fault.result"; then
    echo "  failed, but not on $output"
    failed=1
  fi
done

echo "time $(( $(date +%s) - start )) s"
if [ $failed -eq 0 ]; then
  echo "PASS (every fault caught)"
else
  echo FAIL
  exit 1
fi
