#!/bin/sh
cd "$(dirname "$0")/../.." || exit 1
root=build/unit
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
failed=0
start=$(date +%s)

build() {
  name=$1
  shift
  mkdir -p "$root/$name"
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
      --top-module "tdp_${name}_tb" -Mdir "$root/$name/obj" -o "$name" "$@" "tests/unit/tdp_${name}_tb.sv" \
      > "$root/$name/build.log" 2>&1; then
    echo "FAIL  $name build: $(grep -m 1 "%Error" "$root/$name/build.log")"
    failed=1
    return 1
  fi
}

# a run passes when it exits cleanly, prints its pass line and no failure line
run() {
  name=$1
  log=$2
  shift 2
  "$root/$name/obj/$name" "$@" > "$root/$name/$log" 2>&1
  status=$?
  first=$(grep -m 1 -E "^(BENCH FAIL|FAIL|ERROR|error|mismatch|%Error|%Warning)" "$root/$name/$log")
  if [ "$status" -eq 0 ] && [ -z "$first" ] && grep -q -E "^(BENCH )?PASS$" "$root/$name/$log"; then
    echo "pass  $name${*:+ $*}"
  else
    echo "FAIL  $name${*:+ $*}: ${first:-exit status $status, no pass line}"
    failed=1
  fi
}

# kit cells and memories
gates="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v rtl/tdp_pkg.sv rtl/tdp_clock_gate.sv"

build mac rtl/tdp_mac.sv &&
  run mac run.log

build lane $gates rtl/tdp_mac.sv rtl/tdp_lane.sv &&
  run lane run.log

build gradient $gates rtl/tdp_add.sv rtl/tdp_motion.sv rtl/tdp_gradient.sv &&
  run gradient run.log &&
  run gradient steady.log +steady

# the front end's schedule again at the shortest interval, with the package set to four lanes
mkdir -p "$root/gradient_short"
sed 's/localparam int LANES = [0-9]*;/localparam int LANES = 4;/' rtl/tdp_pkg.sv > "$root/gradient_short/tdp_pkg.sv"
if grep -q "localparam int LANES = 4;" "$root/gradient_short/tdp_pkg.sv" &&
    verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
      --top-module tdp_gradient_tb -Mdir "$root/gradient_short/obj" -o gradient_short \
      "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$root/gradient_short/tdp_pkg.sv" rtl/tdp_clock_gate.sv \
      rtl/tdp_add.sv rtl/tdp_motion.sv rtl/tdp_gradient.sv tests/unit/tdp_gradient_tb.sv \
      > "$root/gradient_short/build.log" 2>&1; then
  run gradient_short run.log +interval_expected=8
else
  echo "FAIL  gradient_short build: $(grep -m 1 "%Error" "$root/gradient_short/build.log")"
  failed=1
fi

build output $gates rtl/tdp_output.sv &&
  run output run.log

build config $gates rtl/tdp_reset_sync.sv rtl/tdp_sync.sv rtl/tdp_ring.sv rtl/tdp_config.sv &&
  run config run.log

# a proof that the lane's normalisation registers need no load between pivot steps
mkdir -p "$root/lane_formal"
if sby -f -d "$root/lane_formal/proof" tests/unit/tdp_lane_formal.sby > "$root/lane_formal/run.log" 2>&1; then
  echo "pass  lane_formal"
else
  echo "FAIL  lane_formal: $(grep -m 1 -E "failed assertion|ERROR|not found" "$root/lane_formal/run.log")"
  failed=1
fi

# the lane with its normalise enable high in every busy step matches the lane register for register
mkdir -p "$root/lane_equivalence"
copy=$root/lane_equivalence/tdp_lane_always_normalise.sv
sed -e 's/^module tdp_lane$/module tdp_lane_always_normalise/' -e 's/assign normalise = busy && (.*);$/assign normalise = busy;/' \
  rtl/tdp_lane.sv > "$copy"
if ! grep -q "^module tdp_lane_always_normalise$" "$copy" || ! grep -q "assign normalise = busy;$" "$copy"; then
  echo "FAIL  lane_equivalence: no normalise enable of the pivot steps in rtl/tdp_lane.sv"
  failed=1
elif sby -f -d "$root/lane_equivalence/proof" tests/unit/tdp_lane_equivalence.sby > "$root/lane_equivalence/run.log" 2>&1; then
  echo "pass  lane_equivalence"
else
  echo "FAIL  lane_equivalence: $(grep -m 1 -E "failed assertion|ERROR|not found|DONE" "$root/lane_equivalence/run.log")"
  failed=1
fi

# the motion estimator with every register turned into a free input and, but for the selects with their
# asynchronous load, a next-state output, so that a proof on it holds in every state
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_motion() {
  echo "read_liberty -lib $liberty; read_slang -j 1 rtl/tdp_pkg.sv $1 rtl/tdp_clock_gate.sv rtl/tdp_motion.sv \
    --top tdp_motion; hierarchy -top tdp_motion; proc; flatten; chformal -remove; opt_clean -purge; \
    expose -evert-dff t:\$dff %x1:+[Q]; expose -input t:\$aldff %x1:+[Q] t:\$aldff %d; \
    delete t:\$dff t:\$aldff t:sg13g2_*; delete -port w:*.c; opt_clean; select -assert-none t:\$*ff* t:sg13g2_*; \
    check -assert; rename tdp_motion $2"
}

# limit_proof BIT: 0 when the copy of the RTL with the limit adder's prefix node (distance 4, bit BIT) cut is proved
# equal to the RTL, 1 when a counterexample is found, 2 when the run itself fails
limit_proof() {
  copy=$root/limit_equivalence/tdp_add_cut_$1.sv
  log=$root/limit_equivalence/node_$1.log
  cut="!(WIDTH == 36 \&\& distance == 4 \&\& i == $1)"
  sed "s/group_generate\[i - distance\]);/group_generate[i - distance] \& $cut);/" rtl/tdp_add.sv > "$copy"
  [ "$(grep -c "i == $1));" "$copy")" -eq 1 ] || return 2
  yosys -l "$log" -p "$(read_motion rtl/tdp_add.sv gold); design -stash gold; $(read_motion "$copy" gate); \
    design -copy-from gold -as gold gold; miter -equiv -flatten gold gate miter; hierarchy -top miter; opt_merge; \
    opt_clean; sat -verify -prove trigger 0 -show-ports miter" > /dev/null 2>&1
  if grep -q "SAT proof finished - no model found: SUCCESS!" "$log"; then
    return 0
  fi
  if grep -q "SAT proof finished - model found: FAIL!" "$log"; then
    return 1
  fi
  return 2
}

# the limit's carry-save pair never has a carry in bits 14 to 17, so node 21 never adds one. The copy with node 23
# cut must fail, because a prior weight of 32 needs that node.
mkdir -p "$root/limit_equivalence"
limit_proof 21
node_21=$?
limit_proof 23
node_23=$?
if [ "$node_21" -eq 0 ] && [ "$node_23" -eq 1 ]; then
  echo "pass  limit_equivalence"
else
  echo "FAIL  limit_equivalence: status $node_21 with node 21 cut (0 expected) and $node_23 with node 23 cut" \
    "(1 expected), see $root/limit_equivalence"
  failed=1
fi

# the front end keeps its own run list
mkdir -p "$root/front"
BUILD=$root/front sh tests/unit/front_run.sh > "$root/front/runs.log" 2>&1
status=$?
awk '
  /^(pass|FAIL)  / { if (pending) print line; line = "front " $0; pending = /^FAIL/; if (!pending) print line; next }
  pending { print line ": " $0; pending = 0 }
  END { if (pending) print line }
' "$root/front/runs.log"
if [ "$status" -ne 0 ]; then
  if ! grep -q -E "^(pass|FAIL)  " "$root/front/runs.log"; then
    echo "FAIL  front build: $(grep -m 1 "%Error" "$root/front/build.log")"
  fi
  failed=1
fi

# top-level bench runs beyond the sign-off command's twelve
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl="rtl/tdp_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/tdp_pkg.sv$')"
mkdir -p "$root/top"
if verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --top-module tdp_tb -Mdir "$root/top/obj" -o top $rtl \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" tb/tdp_tb.sv \
    > "$root/top/build.log" 2>&1; then
  for test in edge_switch edge_record edge_restart; do
    "$root/top/obj/top" +test=$test > "$root/top/$test.log" 2>&1
    status=$?
    first=$(grep -m 1 -E "^(BENCH FAIL|%Error)" "$root/top/$test.log")
    if [ "$status" -eq 0 ] && [ -z "$first" ] && grep -q "^BENCH PASS" "$root/top/$test.log"; then
      echo "pass  top +test=$test"
    else
      echo "FAIL  top +test=$test: ${first:-exit status $status, no pass line}"
      failed=1
    fi
  done
else
  echo "FAIL  top build: $(grep -m 1 "%Error" "$root/top/build.log")"
  failed=1
fi

echo "time $(( $(date +%s) - start )) s"
if [ "$failed" -eq 0 ]; then
  echo PASS
else
  echo FAIL
  exit 1
fi
