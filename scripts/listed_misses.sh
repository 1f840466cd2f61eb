#!/usr/bin/env bash
# ============================================================================
# listed_misses.sh: own-check failures that signoff/pending lists
# ============================================================================
# Usage: listed_misses.sh PREFIX LOG
# Passes only when LOG holds at least one "FAIL  ITEM: ..." line and every
# such item stands in signoff/pending under the key PREFIX-ITEM.
set -u
prefix=$1
log=$2
pending=${PENDING:-signoff/pending}

if [ ! -f "$log" ] || [ ! -f "$pending" ]; then
  echo "listed_misses: $log or $pending is missing"
  exit 1
fi

failures=$(grep -E '^FAIL  ' "$log" || true)
if [ -z "$failures" ]; then
  echo "listed_misses: $log holds no FAIL line"
  exit 1
fi

status=0
while IFS= read -r line; do
  item=$(printf '%s\n' "$line" | sed -nE 's/^FAIL  ([A-Za-z_-]+):.*/\1/p')
  if [ -n "$item" ] && grep -qE "^$prefix-$item[[:space:]]" "$pending"; then
    echo "listed miss ($prefix-$item): ${line#FAIL  }"
  else
    echo "unlisted failure: ${line#FAIL  }"
    status=1
  fi
done <<< "$failures"
exit $status
