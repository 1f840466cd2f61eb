#!/usr/bin/env bash
# ============================================================================
# loop_bad_spef.sh: routed loop check on parasitics five times too large
# ============================================================================
set -eu

odb=$1
spef=$2
dir=build/flow/tests
mkdir -p $dir

# Every capacitance of the extraction read five times too large
sed 's/^\*C_UNIT 1 PF$/*C_UNIT 5 PF/' $spef > $dir/loop_bad.spef
grep -q '^\*C_UNIT 5 PF$' $dir/loop_bad.spef

if STAGE_INPUT=$odb STAGE_OUTPUT=$dir/loop_bad.rpt TIMING_SPEF=$dir/loop_bad.spef \
   openroad -no_init -no_splash -threads 8 -exit flow/timing.tcl > $dir/loop_bad.log 2>&1; then
  echo "routed loop check passed on the bad parasitics"
  exit 1
fi
grep "^FAIL  lane" $dir/loop_bad.log
echo "routed loop check rejects parasitics five times too large"
