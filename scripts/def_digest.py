#!/usr/bin/env python3
# ============================================================================
# def_digest.py: DEF section checksums, written or checked
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
import textwrap

SECTION_START = re.compile(r"^([A-Z]+) \d+ ;$")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sections of a DEF
# ----------------------------------------------------------------------------
# Lines outside the counted sections (header, rows, tracks, END DESIGN) go
# to the DESIGN entry. No line is left out: two builds of the same commit
# write the DEF byte for byte alike, with no date or tool version in it.
def digest(path):
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    sums = {}
    counts = {}
    order = []
    section = None
    with open(path, "rb") as stream:
        for raw in stream:
            line = raw.decode("ascii", errors="strict").rstrip("\n")
            if section is None:
                match = SECTION_START.match(line)
                name = match.group(1) if match else "DESIGN"
            else:
                name = section
            if name not in sums:
                if name != "DESIGN" and name in order:
                    raise InputError(f"section {name} appears twice")
                sums[name] = hashlib.md5()
                counts[name] = 0
                order.append(name)
            sums[name].update(raw)
            counts[name] += 1
            if section is None and name != "DESIGN":
                section = name
            elif section is not None and line == f"END {section}":
                section = None
    if section is not None:
        raise InputError(f"section {section} has no END line")
    if "DESIGN" not in sums or "COMPONENTS" not in sums or "NETS" not in sums:
        raise InputError(f"{path} is not a full DEF (DESIGN, COMPONENTS or NETS missing)")
    return [(name, counts[name], sums[name].hexdigest()) for name in order]


def read_reference(path):
    if not os.path.isfile(path):
        raise InputError(f"missing reference {path}")
    entries = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields == ["section", "lines", "md5"]:
                continue
            if len(fields) != 3 or not fields[1].isdigit() or not re.fullmatch(r"[0-9a-f]{32}", fields[2]):
                raise InputError(f"{path} line {number} unreadable: {line.rstrip()}")
            entries.append((fields[0], int(fields[1]), fields[2]))
    if not entries:
        raise InputError(f"{path} holds no checksum")
    return entries


# ----------------------------------------------------------------------------
# Reference file
# ----------------------------------------------------------------------------
def write(output, title, source, sections):
    rule = "# " + "=" * 76
    note = (f"Written by scripts/def_digest.py from {source}. Every line of the DEF "
            "is counted, because it holds no date or tool version. Checked by make base-check.")
    lines = [rule, f"# {os.path.basename(output)}: {title}", rule]
    lines += ["# " + text for text in textwrap.wrap(note, 76)]
    lines.append(f"{'section':<14}{'lines':>9}  md5")
    lines += [f"{name:<14}{count:>9}  {value}" for name, count, value in sections]
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(reference, sections, label):
    expected = {name: (count, value) for name, count, value in reference}
    found = {name: (count, value) for name, count, value in sections}
    failures = 0
    for name in [entry[0] for entry in reference] + [name for name in found if name not in expected]:
        if name not in found:
            print(f"FAIL  def {name}: section missing ({expected[name][0]} lines in {label})")
            failures += 1
        elif name not in expected:
            print(f"FAIL  def {name}: section not in {label} ({found[name][0]} lines)")
            failures += 1
        elif found[name] != expected[name]:
            print(f"FAIL  def {name}: {found[name][0]} lines, md5 {found[name][1]} "
                  f"({label}: {expected[name][0]} lines, md5 {expected[name][1]})")
            failures += 1
        else:
            print(f"PASS  def {name}: {found[name][0]} lines, md5 {found[name][1]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="DEF section checksums")
    parser.add_argument("def_file", metavar="DEF")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", metavar="REFERENCE")
    mode.add_argument("--check", metavar="REFERENCE")
    parser.add_argument("--title", default="DEF section checksums")
    parser.add_argument("--source", help="where the DEF comes from, for the reference header")
    parser.add_argument("--label", default="the reference", help="name of the reference in messages")
    args = parser.parse_args()

    try:
        sections = digest(args.def_file)
        if args.write:
            if not args.source:
                raise InputError("--write needs --source")
            write(args.write, args.title, args.source, sections)
            print(f"wrote {args.write}: {len(sections)} sections")
            return 0
        reference = read_reference(args.check)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL  def: {error}")
        return 1

    failures = check(reference, sections, args.label)
    if failures:
        print(f"FAIL  {args.def_file}: {failures} of {len(reference)} sections differ from {args.label}")
        return 1
    print(f"PASS  {args.def_file}: equal to {args.label}, {len(reference)} sections")
    return 0


if __name__ == "__main__":
    sys.exit(main())
