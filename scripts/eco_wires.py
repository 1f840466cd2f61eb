#!/usr/bin/env python3
# ============================================================================
# eco_wires.py: routed nets of a DEF as wire encoder steps
# ============================================================================

import argparse
import re
import sys


class WireError(Exception):
    pass


def net_entries(text, path):
    start = re.search(r"^NETS \d+ ;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        raise WireError(f"{path}: no NETS section")
    body = text[start.end():end.start()]
    return {match.group(1): match.group(2) for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S)}


def steps(name, entry):
    """Encoder steps of one net's regular wiring, as odb's DEF reader takes them."""
    tokens = re.findall(r"\(|\)|[^\s()]+", entry)
    result = []
    index = 0
    in_route = False
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            in_route = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if in_route:
                if keyword != "ROUTED":
                    raise WireError(f"net {name}: {keyword} wiring is not expected from the router")
                result.append(f"path {tokens[index + 2]} ROUTED")
                point = None
                index += 3
            else:
                index += 2
            continue
        if not in_route:
            index += 1
            continue
        if token == "NEW":
            result.append(f"path {tokens[index + 1]} ROUTED")
            point = None
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise WireError(f"net {name}: unparsed point ( {' '.join(values)} )")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            result.append(f"point {x} {y}" + (f" {int(values[2])}" if len(values) == 3 else ""))
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            if len(values) != 4:
                raise WireError(f"net {name}: unparsed RECT")
            result.append("rect " + " ".join(values))
            index = close + 1
        elif token in ("VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE"):
            raise WireError(f"net {name}: {token} in its wiring is not expected from the router")
        else:
            result.append(f"via {token}")
            index += 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("changed", help="changed net names, one a line")
    parser.add_argument("output")
    args = parser.parse_args()

    entries = net_entries(open(args.routed).read(), args.routed)
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    lines = []
    routed = 0
    for name in changed:
        key = name.replace("[", "\\[").replace("]", "\\]")
        if key not in entries:
            raise WireError(f"changed net {name} is not in {args.routed}")
        entry = entries[key]
        pins = len(re.findall(r"\(\s*[^\s()*]+\s+[^\s()]+\s*\)", entry.split("+")[0]))
        net_steps = steps(name, entry)
        if not net_steps:
            if pins > 1:
                raise WireError(f"changed net {name} has {pins} pins and no wiring")
            continue
        lines.append(f"net {key}")
        lines += net_steps
        lines.append("end")
        routed += 1
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"eco_wires: {routed} routed nets of {len(changed)} changed nets written to {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except WireError as error:
        print(f"FAIL  eco_wires: {error}")
        sys.exit(1)
