#!/usr/bin/env bash
# ============================================================================
# ci.sh: continuous integration steps of tbf
# ============================================================================
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

# Tools from the machine image
missing=0
for tool in signoff yosys openroad verilator make python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "ci: required tool $tool is missing"
    missing=1
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$FLOW_HOME/Makefile" ]; then
  echo "ci: FLOW_HOME does not point at OpenROAD-flow-scripts"
  missing=1
fi
echo "$missing" > build/ci/tools.status

step() {
  local name=$1
  shift
  echo "ci: $name started at $(date -u +%H:%M:%S)"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo 0 > "build/ci/$name.status"
    echo "ci: $name passed at $(date -u +%H:%M:%S)"
  else
    echo 1 > "build/ci/$name.status"
    echo "ci: $name FAILED at $(date -u +%H:%M:%S), last lines of build/ci/$name.log:"
    tail -n 40 "build/ci/$name.log"
  fi
}

# Function checks beside the flow, since neither reads the other's output
step function make function JOBS=4 &
function_job=$!

step place make place
step check-floorplan make check-floorplan
step spare-report make spare-report test-spare-report
step xcheck make xcheck
step area-report make area-report test-area-report
step test-check-floorplan make test-check-floorplan
step early make early JOBS=4
step test-antenna-strict make test-antenna-strict
wait "$function_job"

# Summary
passed=0
failed=0
for status in build/ci/*.status; do
  if [ "$(cat "$status")" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "ci: failed: $(basename "$status" .status)"
  fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
