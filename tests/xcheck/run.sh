#!/bin/bash
# ============================================================================
# run.sh: four-state reset check of a tbf netlist
# ============================================================================
# Usage: tests/xcheck/run.sh [--selftest] [NETLIST]
# NETLIST is build/flow/1_synth.v unless given, for example
# build/flow/6_final.v. Logs go to XCHECK_DIR (build/xcheck).
set -u
cd "$(dirname "$0")/../.."

SELFTEST=0
if [ "${1:-}" = "--selftest" ]; then
  SELFTEST=1
  shift
fi
NETLIST=${1:-build/flow/1_synth.v}
[ $# -le 1 ] || { echo "XCHECK FAIL: more than one netlist given"; exit 1; }
OUT=${XCHECK_DIR:-build/xcheck}
NAME=$(basename "$NETLIST" .v)
CELLS=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH=tests/xcheck/tbf_xcheck_tb.sv

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
command -v iverilog > /dev/null || fail "iverilog not found, the check did not run"
command -v vvp > /dev/null || fail "vvp not found, the check did not run"
[ -f "$NETLIST" ] || fail "$NETLIST not found, the check did not run"
for model in "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" \
             "$SRAMS/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAMS/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
             "$SRAMS/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
             "$SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [ -f "$model" ] || fail "$model not found, the check did not run"
done
mkdir -p "$OUT"

# ----------------------------------------------------------------------------
# Simulation of one netlist; prints the bench's verdict line
# ----------------------------------------------------------------------------
simulate() {
  local netlist=$1
  local name=$2
  # FUNCTIONAL selects the SRAM models without timing checks. The cell
  # models run without specify delays, so every Q changes in zero time.
  rm -f "$OUT/$name.vvp"
  iverilog -g2012 -DFUNCTIONAL -s tbf_xcheck_tb -o "$OUT/$name.vvp" \
    "$BENCH" "$netlist" \
    "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" \
    "$SRAMS/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$SRAMS/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$SRAMS/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$OUT/$name.compile.log" 2>&1
  if [ ! -s "$OUT/$name.vvp" ] || grep -q -i "error" "$OUT/$name.compile.log"; then
    grep -i "error" "$OUT/$name.compile.log" | head -5 >&2
    echo "COMPILE FAILED"
    return
  fi
  vvp -n "$OUT/$name.vvp" > "$OUT/$name.log" 2>&1
  local status=$?
  grep "^XCHECK unknown" "$OUT/$name.log" | head -5 >&2
  grep "^xcheck:" "$OUT/$name.log" >&2
  if [ $status -ne 0 ]; then
    echo "SIMULATION FAILED"
  elif grep -q "^XCHECK FAIL" "$OUT/$name.log"; then
    echo "XCHECK FAIL"
  elif grep -q "^XCHECK PASS" "$OUT/$name.log"; then
    echo "XCHECK PASS"
  else
    echo "NO VERDICT"
  fi
}

# ----------------------------------------------------------------------------
# Self-test: the output register of m_axis_feed_tlast loses its reset
# ----------------------------------------------------------------------------
# The register is found by its instance name, which synthesis derives from
# m_axis_feed_tlast and which later stages keep, because the port itself is
# driven through an output buffer in the routed netlist.
if [ $SELFTEST = 1 ]; then
  bad="$OUT/${NAME}_tlast_unreset.v"
  awk '
    /^ *sg13g2_[a-z0-9_]+ +\\[^ ]*m_axis_feed_tlast\$/ { inside = 1 }
    inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); inside = 0 }
    inside && /\);/ { inside = 0 }
    { print }
  ' "$NETLIST" > "$bad"
  changed=$(diff "$NETLIST" "$bad" | grep -c '^>')
  [ "$changed" = "1" ] || fail "self-test netlist not made from $NETLIST ($changed lines changed, expected 1)"
  verdict=$(simulate "$bad" "selftest_$NAME")
  if [ "$verdict" = "XCHECK FAIL" ]; then
    echo "XCHECK SELFTEST PASS: m_axis_feed_tlast without reset was reported unknown in a copy of $NETLIST"
    exit 0
  fi
  echo "XCHECK SELFTEST FAIL: m_axis_feed_tlast without reset in a copy of $NETLIST gave '$verdict', expected XCHECK FAIL"
  exit 1
fi

# ----------------------------------------------------------------------------
# Check of the netlist
# ----------------------------------------------------------------------------
verdict=$(simulate "$NETLIST" "$NAME")
if [ "$verdict" = "XCHECK PASS" ]; then
  echo "XCHECK PASS: no control output unknown after reset in $NETLIST"
  exit 0
fi
echo "XCHECK FAIL: $verdict in $NETLIST (log $OUT/$NAME.log)"
exit 1
