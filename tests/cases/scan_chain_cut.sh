#!/bin/sh
# ============================================================================
# scan_chain_cut.sh: scan shift simulation must reject a cut chain
# ============================================================================
# The scan input of chain 3's first flip-flop is tied low in a copy of the
# netlist. The simulation must then fail on chain 3 and pass the others.

set -e
netlist=${1:-build/flow/6_final.v}
chains=${2:-build/flow/reports/scan_chains.txt}
work=build/scan_sim/cut
mkdir -p $work

first=$(awk '$1 == "3" { print $4 }' $chains)
python3 - "$netlist" "$work/cut.v" "$first" <<'PYTHON'
import re, sys
source, target, first = sys.argv[1:]
text = open(source).read()
escaped = "\\" + first.replace("\\", "") if not first.startswith("\\") else first
pattern = re.compile(r"(\s" + re.escape(escaped) + r"\s*\(.*?\.SCD\()([^)]*)(\))", re.S)
text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
if count != 1:
    sys.exit(f"flip-flop {first} not found in {source}")
open(target, "w").write(text)
PYTHON

if scripts/scan_shift_sim --netlist $work/cut.v --chains $chains --work $work/sim > $work/result.log 2>&1; then
  cat $work/result.log
  echo "FAIL  the cut chain passed"
  exit 1
fi
cat $work/result.log
grep -q "^3 .*FAIL" $work/result.log
test $(grep -c "^[0-7] .*pass$" $work/result.log) -eq 7
echo "PASS  scan shift simulation rejects the cut chain 3"
