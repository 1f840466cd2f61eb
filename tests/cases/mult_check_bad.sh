#!/usr/bin/env bash
# ============================================================================
# mult_check_bad.sh: multiplier check on a faulty gate and a lost register
# ============================================================================
# Usage: mult_check_bad.sh NETLIST POINTS WORK_DIR
set -u
netlist=$1
points=$2
work=$3
python=${PYTHON:-python3}
register='gen_lane[0].u_lane.partial_ii'
mkdir -p "$work"

# Points of one lane multiplier
grep -F "undecided registers $register[" "$points" > "$work/points.txt"
if [ ! -s "$work/points.txt" ]; then
  echo "FAIL  $points lists no bit of $register"
  exit 1
fi

check() {
  $python scripts/mult_check.py --netlist "$1" --points "$work/points.txt" --rtl rtl/*.sv \
    --work "$work" > "$2" 2>&1
}

# Good netlist
check "$netlist" "$work/good.log"
status=$?
if [ $status -ne 0 ] || ! grep -q '^PASS  multiplier check' "$work/good.log"; then
  echo "FAIL  mult_check.py rejected the good netlist (exit $status), see $work/good.log"
  exit 1
fi
grep '^PASS' "$work/good.log"

# One NAND2 of the multiplier turned into a NOR2
$python scripts/mult_check_mutate.py --netlist "$netlist" --out "$work/6_final_swapped.v" \
  --swap "$register[12]" sg13g2_nand2_1 sg13g2_nor2_1 || exit 1
check "$work/6_final_swapped.v" "$work/swapped.log"
status=$?
if [ $status -ne 1 ] || ! grep -q '^FAIL  gen_lane\[0\]\.u_lane\.partial_ii\[12\]: netlist differs from RTL, a = ' \
     "$work/swapped.log"; then
  echo "FAIL  mult_check.py accepted a NOR2 in place of a NAND2 (exit $status), see $work/swapped.log"
  exit 1
fi
grep -E '^FAIL  (gen_lane\[0\]\.u_lane\.partial_ii\[12\]|multiplier check)' "$work/swapped.log"

# Operand flip-flop removed
$python scripts/mult_check_mutate.py --netlist "$netlist" --out "$work/6_final_dropped.v" \
  --drop 'gen_lane[0].u_lane.weight_i[3]' || exit 1
check "$work/6_final_dropped.v" "$work/dropped.log"
status=$?
if [ $status -ne 1 ] || ! grep -q '^FAIL  leaf register gen_lane\[0\]\.u_lane\.weight_i\[3\] has no flip-flop' \
     "$work/dropped.log"; then
  echo "FAIL  mult_check.py accepted a netlist without weight_i[3] (exit $status), see $work/dropped.log"
  exit 1
fi
grep '^FAIL' "$work/dropped.log"

rm -f "$work/6_final_swapped.v" "$work/6_final_dropped.v"
echo "mult_check.py rejects a NOR2 in place of a NAND2 and a missing operand flip-flop"
