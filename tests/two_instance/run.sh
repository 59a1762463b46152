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

# three seeds give three patterns of stalls and back-pressure, and the fourth run resumes the east instance's
# pixels after its reset 25,000 cycles after the west's next frame start, about two of the west's frames
failed=0
for run in "+seed=1" "+seed=2" "+seed=3" "+seed=4 +resume_wait=25000"; do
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
