#!/usr/bin/env bash
# ============================================================================
# area_report_bad.sh: the area report must stop on input that it cannot read
# ============================================================================
# Usage: area_report_bad.sh AREA_DIR FLOW_STAT LIBERTY
# Runs scripts/area_report.py on (1) a register list with an unreadable line
# and (2) statistics that instantiate a module missing from them; each must
# exit 1 with its message.
set -u
area_dir=$1
flow_stat=$2
liberty=$3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

run() {
  python3 scripts/area_report.py --stat "$1" --probes "$area_dir/results/area_probe_{kind}.json" \
    --registers "$2" --flow-stat "$flow_stat" --liberty "$liberty" > "$work/out" 2> "$work/err"
}

cp "$area_dir/results/area_registers.txt" "$work/registers.txt"
echo "a line that is not a register" >> "$work/registers.txt"
run "$area_dir/results/area_stat.json" "$work/registers.txt"
status=$?
if [ $status -ne 1 ] || ! grep -q "unreadable line 'a line that is not a register'" "$work/err"; then
  echo "FAIL  area_report.py accepted an unreadable register line (exit $status)"
  exit 1
fi

python3 - "$area_dir/results/area_stat.json" "$work/stat.json" <<'PY'
import json, sys
stat = json.load(open(sys.argv[1]))
del stat['modules']['\\acc_read_mux']
json.dump(stat, open(sys.argv[2], 'w'))
PY
run "$work/stat.json" "$area_dir/results/area_registers.txt"
status=$?
if [ $status -ne 1 ] || ! grep -q "instantiates unknown acc_read_mux" "$work/err"; then
  echo "FAIL  area_report.py accepted statistics without the read multiplexer module (exit $status)"
  exit 1
fi
echo "area_report.py rejects an unreadable register line and a missing module"
