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
for case in floating functional_input functional_output supply hole; do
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

# Lookup of an unknown instance, and a used list that names a logic cell
python3 scripts/spare_report.py "$work/source.dump" --at no_such_instance > "$work/lookup_unknown.rpt"
status=$?
if [ $status -ne 1 ] || ! starts "FAIL  spare lookup: no instance no_such_instance in " "$work/lookup_unknown.rpt" > /dev/null; then
  echo "FAIL  lookup_unknown: the lookup does not reject an unknown instance"
  failed=1
else
  echo "lookup_unknown: $(cat "$work/lookup_unknown.rpt")"
fi

logic_cell=$(awk '$1 == "cell" && $4 == "logic" { print $2; exit }' "$work/source.dump")
spare_cell=$(awk '$1 == "cell" && $4 == "spare" && $2 !~ /_tie_/ { print $2; exit }' "$work/source.dump")
printf '%s\n%s\n' "$spare_cell" "$logic_cell" > "$work/used_not_spare.txt"
python3 scripts/spare_report.py "$work/source.dump" --used "$work/used_not_spare.txt" > "$work/used_not_spare.rpt"
status=$?
if [ $status -ne 1 ] || ! starts "FAIL  used: $logic_cell is no spare gate or flip-flop of the database" "$work/used_not_spare.rpt" > /dev/null; then
  echo "FAIL  used_not_spare: the report accepts a used list that names $logic_cell"
  failed=1
else
  echo "used_not_spare: $(starts "FAIL  used: " "$work/used_not_spare.rpt")"
fi
python3 scripts/spare_report.py "$work/source.dump" --used "$work/used_not_spare.txt" --at "$spare_cell" > "$work/lookup_not_spare.rpt"
status=$?
if [ $status -ne 1 ] || ! starts "FAIL  spare lookup: used spare $logic_cell is no spare gate or flip-flop of the database" "$work/lookup_not_spare.rpt" > /dev/null; then
  echo "FAIL  lookup_not_spare: the lookup accepts a used list that names $logic_cell"
  failed=1
else
  echo "lookup_not_spare: $(cat "$work/lookup_not_spare.rpt")"
fi

if [ $failed -ne 0 ]; then
  echo "FAIL  spare report: a bad database or list was not rejected as expected"
  exit 1
fi
echo "PASS  spare report rejects a floating input, an input and an output on a functional net, a supply pin off the grid or on the wrong supply, a missing cluster, a used list with a logic cell and a lookup of an unknown instance"
