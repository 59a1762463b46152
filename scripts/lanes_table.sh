#!/bin/bash
# Synthesises the block for LANES 3, 4 and 5 with the flow's own synthesis and prints the logic cell count of each
# (buffers, tie cells and the memories aside), so that LANES can be set to the count nearest the planned size.
set -eu
cd "$(dirname "$0")/.."
out=$(realpath -m ${LANES_OUT:-build/lanes})
mkdir -p $out

for lanes in 3 4 5; do
  work=$out/$lanes
  rm -rf $work
  mkdir -p $work/rtl
  cp rtl/*.sv $work/rtl/
  sed -i "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" $work/rtl/tdp_pkg.sv
  grep -q "localparam int LANES = $lanes;" $work/rtl/tdp_pkg.sv
  files="$work/rtl/tdp_pkg.sv $(ls $work/rtl/*.sv | grep -v '/tdp_pkg.sv$' | tr '\n' ' ')"
  TMPDIR=/tmp make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$work/flow \
    VERILOG_FILES="$files" NUM_CORES=2 synth > $work/synth.log 2>&1 &
done
wait

# the front-end interval of each lane count, as the package computes it
for lanes in 3 4 5; do
  work=$out/$lanes
  printf 'module interval_print;\n  initial $display("%%0d", tdp_pkg::INTERVAL);\nendmodule\n' > $work/interval_print.sv
  verilator --binary -Wno-fatal --top-module interval_print -Mdir $work/interval $work/rtl/tdp_pkg.sv \
    $work/interval_print.sv > $work/interval.log 2>&1
  $work/interval/Vinterval_print | grep -x '[0-9][0-9]*' > $work/interval.txt
done

printf "%-6s %9s %12s %12s %10s\n" LANES INTERVAL logic_cells all_cells flops
for lanes in 3 4 5; do
  stat=$out/$lanes/flow/reports/ihp-sg13g2/neuquen_tdp/base/synth_stat.txt
  # with a kept hierarchy the last section of the statistics holds the totals
  awk -v lanes=$lanes -v interval=$(cat $out/$lanes/interval.txt) '
    /^=== / { all = 0; logic = 0; flops = 0 }
    $2 ~ /^sg13g2_/ || $3 ~ /^sg13g2_/ {
      name = ($3 ~ /^sg13g2_/) ? $3 : $2
      all += $1
      if (name !~ /^sg13g2_(buf|tie)/) logic += $1
      if (name ~ /^sg13g2_(dfrbp|sdfrbp|dfrbpq|sdfrbpq)/) flops += $1
    }
    END {
      if (all == 0) { print "no cells read from the statistics"; exit 1 }
      printf "%-6d %9d %12d %12d %10d\n", lanes, interval, logic, all, flops
    }' $stat
done
