#!/bin/bash
# Proves on the RTL that the registers listed under [[retimed]] in signoff/neuquen_tdp.toml have a constant next
# state: the top five bits of the motion estimator's carry-save sum, scaled_sum[44:40], are 1 for every operand. The
# proof is combinational: every other register and every input of the motion estimator is left free, and Yosys's SAT
# solver must prove each bit's next state equal to 1. With --self-test it must also fail to prove bit 39 constant.
set -u
cd "$(dirname "$0")/../.."
start=$SECONDS

self_test=0
case ${1:-} in
  --self-test) self_test=1 ;;
  "") ;;
  *) echo "usage: $0 [--self-test]" >&2; exit 2 ;;
esac

work=${CONSTANT_BITS_WORK:-build/constant_bits}
liberty=${PDK_ROOT:-/missing}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
command -v yosys > /dev/null || { echo "CONSTANT BITS FAIL: yosys not found"; exit 1; }
[ -f "$liberty" ] || { echo "CONSTANT BITS FAIL: $liberty not found"; exit 1; }
mkdir -p "$work" || { echo "CONSTANT BITS FAIL: cannot create $work"; exit 1; }

# the register's flop turned into an output (d) and an input (q); other flops and the clock gates are cut out, so
# that their outputs are free
read="read_liberty -lib $liberty; read_slang rtl/tdp_pkg.sv rtl/tdp_add.sv rtl/tdp_clock_gate.sv rtl/tdp_motion.sv \
  --top tdp_motion; hierarchy -top tdp_motion; proc; flatten; opt_clean; \
  expose -evert-dff w:scaled_sum %ci1:+\$dff[Q]; delete t:\$dff t:\$adff t:sg13g2_*; setundef -undriven -anyseq; \
  select -assert-count 1 w:scaled_sum.d"

# prove BIT VALUE: exit 0 when proved, 1 when a counterexample is found, 2 when the run itself fails
prove() {
  local bit=$1 value=$2 log=$work/bit_$1.log
  yosys -l "$log" -p "$read; sat -verify -prove \\scaled_sum.d[$bit] 1'b$value" > /dev/null 2>&1
  if ! grep -qF "Final proof equation: \\scaled_sum.d [$bit] = 1'$value" "$log"; then
    return 2
  fi
  if grep -q "SAT proof finished - no model found: SUCCESS!" "$log"; then
    return 0
  fi
  if grep -q "SAT proof finished - model found: FAIL!" "$log"; then
    return 1
  fi
  return 2
}

failed=0
for bit in 40 41 42 43 44; do
  prove $bit 1
  case $? in
    0) echo "scaled_sum[$bit]: next state 1 proved" ;;
    1) echo "scaled_sum[$bit]: next state not constant 1, see $work/bit_$bit.log"; failed=1 ;;
    *) echo "scaled_sum[$bit]: proof did not run, see $work/bit_$bit.log"; failed=1 ;;
  esac
done
if [ $failed -ne 0 ]; then
  echo "CONSTANT BITS FAIL"
  exit 1
fi
echo "CONSTANT BITS PASS: scaled_sum[44:40] have the next state 1, $((SECONDS - start)) s"
[ $self_test -eq 1 ] || exit 0

# self-test: bit 39 of the sum carries data, so its proof must end in a counterexample
prove 39 1
status=$?
if [ $status -eq 1 ]; then
  echo "CONSTANT BITS SELF-TEST PASS: scaled_sum[39] is not proved constant"
  exit 0
fi
echo "CONSTANT BITS SELF-TEST FAIL: the proof for scaled_sum[39] ended with status $status, see $work/bit_39.log"
exit 1
