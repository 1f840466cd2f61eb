#!/usr/bin/env python3
# ============================================================================
# eco_avoid.py: remedies for the routing violations of a patch round
# ============================================================================
# A violation between a changed net and a held one releases the held net,
# so that the next round may move it. Clock wiring is never released: a
# violation against it at a used spare leaves that spare out instead.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drc", help="violation report of the routing session")
    parser.add_argument("plan", help="patch plan of the round")
    parser.add_argument("dump", help="scripts/spare_report.tcl dump of the base")
    parser.add_argument("changed", help="changed nets of the round, one a line")
    parser.add_argument("--reach", type=float, default=6.0, help="um from a violation to a used spare")
    args = parser.parse_args()

    used = [line.split()[1] for line in open(args.plan) if line.startswith("gate ")]
    places = {}
    for line in open(args.dump):
        words = line.split()
        if words and words[0] == "cell" and words[1] in used:
            places[words[1]] = (float(words[5]), float(words[6]))
    if len(places) != len(used):
        print(f"FAIL  eco_avoid: spares of the plan are missing from {args.dump}", file=sys.stderr)
        return 1
    changed = {line.strip() for line in open(args.changed) if line.strip()}

    text = open(args.drc).read()
    violations = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(\s*([\d.]+),\s*([\d.]+)\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\)", text)
    if text.count("violation type") != len(violations):
        print(f"FAIL  eco_avoid: {text.count('violation type') - len(violations)} violations of {args.drc} unparsed",
              file=sys.stderr)
        return 1
    remedies = {}
    unresolved = 0
    for kind, sources, x1, y1, x2, y2 in violations:
        x = (float(x1) + float(x2)) / 2
        y = (float(y1) + float(y2)) / 2
        nets = [name.replace("\\", "") for name in re.findall(r"net:(\S+)", sources)]
        held = [name for name in nets if name not in changed]
        where = f"{kind} at ({x:.2f}, {y:.2f}), {sources.strip()}"
        clocks = [name for name in held if name.startswith("clknet")]
        if held and not clocks:
            for name in held:
                remedies.setdefault(f"release {name}", where)
            continue
        nearest = min(used, key=lambda name: abs(places[name][0] - x) + abs(places[name][1] - y))
        if abs(places[nearest][0] - x) + abs(places[nearest][1] - y) <= args.reach:
            remedies.setdefault(f"avoid {nearest}", where)
        else:
            unresolved += 1
            print(f"# no remedy for {where}", file=sys.stderr)
    for remedy, where in remedies.items():
        print(f"{remedy}  # {where}")
    return 2 if unresolved and not remedies else 0


if __name__ == "__main__":
    sys.exit(main())
