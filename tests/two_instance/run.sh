#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
out=build/two_instance
rm -rf $out
mkdir -p $out

rtl="rtl/tdp_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/tdp_pkg.sv$')"
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
    -DFUNCTIONAL -DUNIT_DELAY= -j 2 --Mdir $out --top-module two_instance_tb -o bench \
    $rtl $models tests/two_instance/two_instance_tb.sv > $out/build.log 2>&1; then
  grep -m 5 '%Error' $out/build.log
  echo "FAIL (build, see $out/build.log)"
  exit 1
fi

# three seeds give three patterns of stalls and back-pressure, with the east instance's pixels resumed after its
# reset once the west has taken pixel (5, 109) of frame 2, 29 pixels after the earliest resume that the interface
# specification allows (section Restart of a neighbour). The fourth run resumes them 550 cycles after the west's last
# pixel of frame 2. The west takes at most one pixel every 11 cycles, so it has taken at most 50 pixels of frame 3 by
# then, about 30 fewer than the latest resume allowed.
failed=0
for run in "+seed=1" "+seed=2" "+seed=3" "+seed=4 +resume_wait=550"; do
  log=$out/$(echo "$run" | tr -d '+' | tr ' =' '__').log
  $out/bench $run +period_ns=7.27 > $log 2>&1
  if [ "$(grep -v '^- ' $log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $log; then
    echo "$run: $(grep '^two instances' $log)"
  else
    echo "$run failed:"
    grep -m 5 "BENCH FAIL" $log
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo PASS
else
  echo FAIL
  exit 1
fi
