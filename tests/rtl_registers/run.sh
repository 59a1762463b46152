#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
start=$SECONDS

usage() {
  echo "usage: $0 [--self-test] [--trials N] [NETLIST]" >&2
  exit 2
}

self_test=0
trials=2000
while [ $# -gt 0 ]; do
  case $1 in
    --self-test) self_test=1; shift ;;
    --trials) [ $# -ge 2 ] || usage; trials=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -le 1 ] || usage
[[ $trials =~ ^[1-9][0-9]*$ ]] || usage
netlist=${1:-build/flow/results/ihp-sg13g2/neuquen_tdp/base/1_2_yosys.v}
work=${RTL_REGISTERS_WORK:-build/rtl_registers}
limit=${RTL_REGISTERS_TIMEOUT:-300}
seed=1
kit=${PDK_ROOT:-/missing}/ihp-sg13g2/libs.ref/sg13g2_stdcell
models="$kit/verilog/sg13g2_udp.v $kit/verilog/sg13g2_stdcell.v"
liberty=$kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
here=tests/rtl_registers

# tools and files
for tool in yosys python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "RTL REGISTERS FAIL: $tool not found"; exit 1; }
done
for file in $models $liberty $netlist; do
  [ -f $file ] || { echo "RTL REGISTERS FAIL: $file not found"; exit 1; }
done
mkdir -p $work || { echo "RTL REGISTERS FAIL: cannot create $work"; exit 1; }
echo "netlist: $netlist"

# RTL registers without a flop of their own, each with the constant in its place and the reason. Synthesis keeps a
# flop for every other register (flow/synth_registers.tcl) and removes those whose next state is constant. The
# testbench ties each entry before the edge and counts the trials in which it disagrees after it.
cat > $work/unmatched.txt <<'EOF'
seed[9]               1'b1             every seed table entry lies between 513 and 1020
mac.stage_sum[40]     1'b1             the carry-save tree gives 1 in its top sum bit for every operand
mac.stage_carry[0]    1'b0             a carry word has no bit 0
mac.stage_carry[1]    1'b0             the majority of bit 0 of one sum word and of two carry words
EOF

# RTL lane, without its assertions, which random start states break
# splitnets keeps Icarus from re-evaluating every reader of a wide intermediate vector on each bit that changes
rm -f $work/lane_rtl.v $work/lane_cut.v $work/lane_state.svh $work/bench.vvp $work/sim.log $work/sim_free.log
if ! yosys -q -l $work/yosys.log -p "read_liberty -lib $liberty; read_slang rtl/tdp_pkg.sv rtl/tdp_clock_gate.sv \
    rtl/tdp_mac.sv rtl/tdp_lane.sv --top tdp_lane; hierarchy -top tdp_lane; proc; chformal -remove; \
    splitnets -driver; write_verilog -noattr $work/lane_rtl.v" > /dev/null 2>&1; then
  grep -m 5 -i error $work/yosys.log
  echo "RTL REGISTERS FAIL: RTL elaboration, see $work/yosys.log"
  exit 1
fi

# netlist lane and the flop-to-register map
if ! python3 $here/lane_cut.py $netlist $work/lane_rtl.v $work/unmatched.txt $work --models $models \
    > $work/cut.log 2>&1; then
  tail -n 3 $work/cut.log
  echo "RTL REGISTERS FAIL: lane cut, see $work/cut.log"
  exit 1
fi
cat $work/cut.log

# testbench
if ! iverilog -g2012 -DFUNCTIONAL -I $work -s rtl_registers_tb -o $work/bench.vvp $here/rtl_registers_tb.sv \
    $work/lane_rtl.v $work/lane_cut.v $here/state_flops.v $models > $work/build.log 2>&1; then
  grep -v 'sorry: ifnone' $work/build.log | head -n 5
  echo "RTL REGISTERS FAIL: build, see $work/build.log"
  exit 1
fi

# simulate SUFFIX PLUSARGS: all trials, with the verdict PASS or FAIL at the end of sim$SUFFIX.log
simulate() {
  local log=$work/sim$1.log
  timeout $limit vvp -n $work/bench.vvp +trials=$trials +seed=$seed $2 > $log 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    echo "no verdict within $limit s" >> $log
  elif [ $status -ne 0 ]; then
    echo "vvp exit status $status" >> $log
  fi
  grep -v '^  \|\$finish' $log
  return $status
}

if [ $self_test -eq 0 ]; then
  if simulate "" "" && grep -qx PASS $work/sim.log; then
    echo "RTL REGISTERS PASS: $(grep '^flops differing' $work/sim.log), $((SECONDS - start)) s"
    exit 0
  fi
  grep -m 10 '^  ' $work/sim.log
  echo "RTL REGISTERS FAIL: see $work/sim.log"
  exit 1
fi

# self-test: with one removed constant register left free, the trials must end in a verdict and find flops that differ
free="mac.stage_sum[40]"
simulate _free "+free=$free"
status=$?
differing=$(sed -n 's/^flops differing \([0-9]*\) of .*/\1/p' $work/sim_free.log)
if [ $status -eq 0 ] && grep -qx FAIL $work/sim_free.log && [ "${differing:-0}" -gt 0 ]; then
  grep -m 5 '^  ' $work/sim_free.log
  echo "RTL REGISTERS SELF-TEST PASS: with $free free $differing flops differ, $((SECONDS - start)) s"
  exit 0
fi
echo "RTL REGISTERS SELF-TEST FAIL: with $free free the check did not fail on differing flops, see $work/sim_free.log"
exit 1
