#!/usr/bin/env bash
# ============================================================================
# spare_bad.sh: spare report on databases with faulty spares
# ============================================================================
# Usage: spare_bad.sh PLACED_ODB
set -u
source_odb=$1
work=build/flow/tests/spare_bad
openroad_command=(${OPENROAD:-openroad} -no_init -no_splash -threads 4 -exit)
rm -rf "$work"
mkdir -p "$work"

report() {
  local odb=$1 name=$2
  if ! SPARE_ODB=$odb SPARE_DUMP=$work/$name.dump "${openroad_command[@]}" scripts/spare_report.tcl \
       > "$work/$name.dump.log" 2>&1; then
    tail -n 20 "$work/$name.dump.log"
    return 2
  fi
  python3 scripts/spare_report.py "$work/$name.dump" > "$work/$name.rpt"
}

# Lines of a file that begin with the text
starts() {
  awk -v text="$1" 'index($0, text) == 1 { print; found = 1 } END { exit !found }' "$2"
}

# Bad databases and their expected lines
if ! CHECK_ODB=$source_odb BAD_DIR=$work "${openroad_command[@]}" tests/cases/spare_bad.tcl \
     > "$work/spare_bad.log" 2>&1; then
  tail -n 20 "$work/spare_bad.log"
  echo "FAIL  spare_bad.tcl did not write the bad databases"
  exit 1
fi
grep "^hole cluster:" "$work/spare_bad.log"

# The source database must not show any expected line, or a bad case
# proves nothing
report "$source_odb" source
status=$?
if [ $status -eq 2 ]; then
  echo "FAIL  the source database could not be read"
  exit 1
fi

failed=0
for case in floating functional_input functional_output hole; do
  if ! grep -q "^$case	" "$work/expected.txt"; then
    echo "FAIL  $case: no expected line from spare_bad.tcl"
    failed=1
    continue
  fi
  report "$work/$case.odb" "$case"
  status=$?
  if [ $status -eq 0 ]; then
    echo "FAIL  $case: the report passes the bad database"
    failed=1
    continue
  elif [ $status -eq 2 ]; then
    echo "FAIL  $case: the bad database could not be read"
    failed=1
    continue
  fi
  if ! tail -n 1 "$work/$case.rpt" | grep -q "^FAIL  spare report: "; then
    echo "FAIL  $case: the report does not end in a FAIL line"
    failed=1
  fi
  while IFS=$'\t' read -r name line; do
    [ "$name" = "$case" ] || continue
    if starts "$line" "$work/source.rpt" > /dev/null; then
      echo "FAIL  $case: the source database already reports '$line'"
      failed=1
    elif found=$(starts "$line" "$work/$case.rpt"); then
      echo "$case: $found"
    else
      echo "FAIL  $case: the report lacks '$line'"
      failed=1
    fi
  done < "$work/expected.txt"
done

if [ $failed -ne 0 ]; then
  echo "FAIL  spare report: a bad database was not rejected as expected"
  exit 1
fi
echo "PASS  spare report rejects a floating input, an input and an output on a functional net, and a missing cluster"
