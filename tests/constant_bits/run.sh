#!/bin/bash
# Proves on the RTL that the registers listed under [[retimed]] in signoff/neuquen_tdp.toml have the next state that
# synthesis assumes when it removes them: the motion estimator's seed[9] is 1 for every mantissa, and bits 19 to 17
# of the gradient unit's A12 field in the record, sums[2], load the same value as its bit 16. Each proof is
# combinational: every other register and every input of the unit is left free, and Yosys's SAT solver must prove
# the property of the register's next state. With --self-test it must also fail to prove seed[8] constant and
# sums[2][16] equal to sums[2][15].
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
read_unit() {
  local top=$1 register=$2
  echo "read_liberty -lib $liberty; read_slang rtl/tdp_pkg.sv rtl/tdp_add.sv rtl/tdp_clock_gate.sv rtl/tdp_motion.sv \
    rtl/tdp_gradient.sv --top $top; hierarchy -top $top; proc; flatten; opt_clean; \
    chformal -remove; expose -evert-dff w:$register %ci1:+\$dff[Q]; delete t:\$*dff* t:sg13g2_*; \
    setundef -undriven -anyseq; \
    select -assert-count 1 w:$register.d"
}

# prove NAME TOP REGISTER LEFT RIGHT: exit 0 when LEFT = RIGHT is proved, 1 when a counterexample is found, 2 when
# the run itself fails
prove() {
  local name=$1 top=$2 register=$3 left=$4 right=$5 log=$work/$1.log
  yosys -l "$log" -p "$(read_unit $top $register); sat -verify -prove $left $right" > /dev/null 2>&1
  if ! grep -qF "Final proof equation:" "$log"; then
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
check() {
  local name=$1 claim=$2
  shift 2
  prove $name "$@"
  case $? in
    0) echo "$claim: proved" ;;
    1) echo "$claim: not so, see $work/$name.log"; failed=1 ;;
    *) echo "$claim: proof did not run, see $work/$name.log"; failed=1 ;;
  esac
}

# seed[9] is the motion estimator's seed table output, whose entries all lie in 513 to 1020
check seed_9 "seed[9]: next state 1" tdp_motion seed '\seed.d[9]' "1'b1"

# sums[2] is bit 40 upwards of the record's sums; A12 << 8 has bits 16 and above equal to its sign
for bit in 57 58 59; do
  check sums_$bit "sums[2][$((bit - 40))]: next state equal to sums[2][16]" tdp_gradient sums "\\sums.d[$bit]" \
    '\sums.d[56]'
done

if [ $failed -ne 0 ]; then
  echo "CONSTANT BITS FAIL"
  exit 1
fi
echo "CONSTANT BITS PASS: seed[9] has the next state 1 and sums[2][19:17] that of sums[2][16], $((SECONDS - start)) s"
[ $self_test -eq 1 ] || exit 0

# self-test: seed[8] and sums[2][15] carry data, so both proofs must end in a counterexample
prove self_seed_8 tdp_motion seed '\seed.d[8]' "1'b1"
seed_status=$?
prove self_sums_55 tdp_gradient sums '\sums.d[56]' '\sums.d[55]'
sums_status=$?
if [ $seed_status -eq 1 ] && [ $sums_status -eq 1 ]; then
  echo "CONSTANT BITS SELF-TEST PASS: seed[8] is not proved constant and sums[2][16] not proved equal to sums[2][15]"
  exit 0
fi
echo "CONSTANT BITS SELF-TEST FAIL: the proofs for seed[8] and sums[2][16] ended with status $seed_status and" \
  "$sums_status, see $work"
exit 1
