#!/usr/bin/env python3
# ============================================================================
# spare_report.py: spare cell coverage, connections and lookup
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Dump of scripts/spare_report.tcl
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name, master, role, placed, x, y, dont_touch):
        self.name = name
        self.master = master
        self.role = role
        self.placed = placed
        self.x = x
        self.y = y
        self.dont_touch = dont_touch


class Dump:
    fields = {
        "spare_dump": 2, "database": 2, "die": 3, "cell": 8, "flop": 3,
        "master": 5, "pin": 6, "supply": 6, "driver": 6, "net": 4, "end": 2,
    }

    def __init__(self, path):
        self.path = path
        self.settings = {}
        self.cells = {}
        self.flop_clock = {}
        self.masters = []
        self.pins = defaultdict(list)
        self.supplies = defaultdict(list)
        self.drivers = defaultdict(list)
        self.nets = {}
        self.database = None
        ended = False
        try:
            file = open(path)
        except OSError as error:
            raise InputError(f"cannot read the dump {path}: {error.strerror}")
        with file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words:
                    continue
                if ended:
                    raise InputError(f"{path}:{number}: text after the end record")
                record = words[0]
                if number == 1 and words != ["spare_dump", "2"]:
                    raise InputError(f"{path}: not a spare dump of format 2")
                if record == "setting":
                    if len(words) < 2:
                        raise InputError(f"{path}:{number}: unparsed line '{line.strip()}'")
                    self.settings[words[1]] = words[2:]
                    continue
                if record not in self.fields or len(words) != self.fields[record]:
                    raise InputError(f"{path}:{number}: unparsed line '{line.strip()}'")
                try:
                    self.read_record(words)
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed line '{line.strip()}'")
                ended = record == "end"
        if not ended:
            raise InputError(f"{path}: no end record, so the dump is incomplete")

    def read_record(self, words):
        record = words[0]
        if record == "database":
            self.database = words[1]
        elif record == "die":
            self.die = (float(words[1]), float(words[2]))
        elif record == "cell":
            name, master, role, status, x, y, dont_touch = words[1:]
            if role not in ("spare", "logic", "clock_tree", "ignored", "macro") or status not in ("placed", "unplaced"):
                raise ValueError
            self.cells[name] = Cell(name, master, role, status == "placed", float(x), float(y), dont_touch == "1")
        elif record == "flop":
            self.flop_clock[words[1]] = words[2]
        elif record == "master":
            self.masters.append((words[1], int(words[2]), float(words[3]), words[4] == "1"))
        elif record == "pin":
            instance, pin, direction, net, clock = words[1:]
            if direction not in ("in", "out", "inout"):
                raise ValueError
            self.pins[instance].append((pin, direction, net, clock))
        elif record == "supply":
            instance, pin, pin_type, net, net_type = words[1:]
            if pin_type not in ("POWER", "GROUND"):
                raise ValueError
            self.supplies[instance].append((pin, pin_type, net, net_type))
        elif record == "driver":
            net, kind, name, pin, master = words[1:]
            if kind not in ("instance", "port"):
                raise ValueError
            self.drivers[net].append((kind, name, pin, master))
        elif record == "net":
            self.nets[words[1]] = (words[2] == "1", int(words[3]))
        elif record == "end":
            if int(words[1]) != len(self.cells):
                raise InputError(f"{self.path}: {len(self.cells)} cells read, the end record counts {words[1]}")

    def setting(self, name, count=None):
        if name not in self.settings:
            raise InputError(f"{self.path}: setting {name} missing, is the Spare cells section in flow/settings.tcl?")
        value = self.settings[name]
        if count is not None and len(value) != count:
            raise InputError(f"{self.path}: setting {name} is '{' '.join(value)}'")
        return value


# ----------------------------------------------------------------------------
# Spare names
# ----------------------------------------------------------------------------
class Spare:
    def __init__(self, cell, cluster, kind, clock=None):
        self.cell = cell
        self.name = cell.name
        self.cluster = cluster
        self.kind = kind
        self.clock = clock
        self.wired_clock = None
        self.used = False


class Plan:
    def __init__(self, dump):
        self.prefix = dump.setting("spare_prefix", 1)[0]
        group = dump.setting("spare_logic_group")
        if not group or len(group) % 3:
            raise InputError(f"setting spare_logic_group is '{' '.join(group)}'")
        self.kinds = []
        self.kind_master = {}
        self.kind_count = {}
        for index in range(0, len(group), 3):
            kind, master, count = group[index:index + 3]
            self.kinds.append(kind)
            self.kind_master[kind] = master
            self.kind_count[kind] = int(count)
        self.flop_master = dump.setting("spare_flop_master", 1)[0]
        self.clocks = dump.setting("spare_clocks")
        self.tie_master = dump.setting("spare_tie_master", 1)[0]
        self.tie_pin = dump.setting("spare_tie_pin", 1)[0]
        self.tie_fanout = int(dump.setting("spare_tie_fanout", 1)[0])
        self.logic_radius = float(dump.setting("spare_logic_radius", 1)[0])
        self.flop_radius = float(dump.setting("spare_flop_radius", 1)[0])
        clocks = "|".join(re.escape(clock) for clock in self.clocks)
        kinds = "|".join(re.escape(kind) for kind in self.kinds)
        self.name_pattern = re.compile(
            rf"({re.escape(self.prefix)}_x\d{{4}}_y\d{{4}})_"
            rf"(?:(?P<tie_logic>tie_logic_\d+)|tie_(?P<tie_clock>{clocks})|"
            rf"flop_(?P<flop_clock>{clocks})_\d+|(?P<kind>{kinds})_\d+)$")

    def classify(self, cell):
        match = self.name_pattern.match(cell.name)
        if not match:
            return None
        cluster = match.group(1)
        if match.group("tie_logic"):
            return Spare(cell, cluster, "tie")
        if match.group("tie_clock"):
            return Spare(cell, cluster, "tie", match.group("tie_clock"))
        if match.group("flop_clock"):
            return Spare(cell, cluster, "flop", match.group("flop_clock"))
        return Spare(cell, cluster, match.group("kind"))

    def master_of(self, spare):
        if spare.kind == "tie":
            return self.tie_master
        if spare.kind == "flop":
            return self.flop_master
        return self.kind_master[spare.kind]


# ----------------------------------------------------------------------------
# Nearest point search
# ----------------------------------------------------------------------------
class Nearest:
    """Manhattan nearest neighbour over square buckets."""

    def __init__(self, items, size=60.0):
        self.size = size
        self.buckets = defaultdict(list)
        for item in items:
            self.buckets[self.bucket(item.cell.x, item.cell.y)].append(item)
        if self.buckets:
            keys = list(self.buckets)
            self.low = (min(i for i, j in keys), min(j for i, j in keys))
            self.high = (max(i for i, j in keys), max(j for i, j in keys))

    def bucket(self, x, y):
        return (math.floor(x / self.size), math.floor(y / self.size))

    def ring(self, i0, j0, r):
        if r == 0:
            yield (i0, j0)
            return
        for i in range(i0 - r, i0 + r + 1):
            yield (i, j0 - r)
            yield (i, j0 + r)
        for j in range(j0 - r + 1, j0 + r):
            yield (i0 - r, j)
            yield (i0 + r, j)

    def query(self, x, y):
        if not self.buckets:
            return None, math.inf
        i0, j0 = self.bucket(x, y)
        reach = max(abs(i0 - self.low[0]), abs(i0 - self.high[0]), abs(j0 - self.low[1]), abs(j0 - self.high[1]))
        best = None
        best_key = (math.inf, "")
        for r in range(reach + 1):
            for key in self.ring(i0, j0, r):
                for item in self.buckets.get(key, ()):
                    distance = abs(item.cell.x - x) + abs(item.cell.y - y)
                    if (distance, item.name) < best_key:
                        best_key = (distance, item.name)
                        best = item
            # every bucket beyond ring r lies more than r buckets away
            if best is not None and best_key[0] <= r * self.size:
                break
        return best, best_key[0]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, item, text):
        print(f"{'pass' if ok else 'FAIL'}  {item}: {text}")
        if not ok:
            self.failures += 1

    def fail(self, item, text):
        self.check(False, item, text)


def place(cell):
    return f"({cell.x:.1f}, {cell.y:.1f})"


def read_used(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the used spare list {path}: {error.strerror}")
    names = []
    for line in lines:
        name = line.strip().replace("\\", "")
        if not name:
            continue
        if len(name.split()) != 1:
            raise InputError(f"{path}: unparsed line '{line.strip()}'")
        names.append(name)
    return names


def load(dump_path, used_path):
    dump = Dump(dump_path)
    plan = Plan(dump)
    spares = {}
    unnamed = []
    for cell in dump.cells.values():
        if cell.role != "spare":
            continue
        spare = plan.classify(cell)
        if spare is None:
            unnamed.append(cell)
        else:
            spares[cell.name] = spare
    # clock that the CLK pin is on, which may differ from the name's
    for spare in spares.values():
        if spare.kind == "flop":
            clocks = {clock for pin, direction, net, clock in dump.pins.get(spare.name, []) if pin == "CLK"}
            spare.wired_clock = clocks.pop() if len(clocks) == 1 else "-"
    if not spares and not unnamed:
        raise InputError(f"the database holds no cell named {plan.prefix}_x<XXXX>_y<YYYY>_*, so it has no spares")
    used = read_used(used_path) if used_path else []
    return dump, plan, spares, unnamed, used


def report(dump, plan, spares, unnamed, used, used_path):
    result = Report()
    print(f"Spare cells of {dump.database}")
    print(f"Spares in use from {used_path}" if used_path else "No list of spares in use")
    print()

    # Names, masters and places
    print("1. Names, masters and places")
    for cell in sorted(unnamed, key=lambda cell: cell.name):
        result.fail("name", f"{cell.name} ({cell.master}) does not follow the spare names")
    bad_master = 0
    unplaced = 0
    for spare in sorted(spares.values(), key=lambda spare: spare.name):
        if spare.cell.master != plan.master_of(spare):
            result.fail("master", f"{spare.name} is {spare.cell.master}, plan {plan.master_of(spare)}")
            bad_master += 1
        if not spare.cell.placed:
            result.fail("place", f"{spare.name} is not placed")
            unplaced += 1
    if not unnamed and not bad_master and not unplaced:
        result.check(True, "names", f"{len(spares)} cells named {plan.prefix}_*, each with the plan's master, all placed")

    for name in used:
        if name not in spares or spares[name].kind == "tie":
            result.fail("used", f"{name} is no spare gate or flip-flop of the database")
        else:
            spares[name].used = True

    # Cluster contents: whole logic groups
    clusters = defaultdict(lambda: defaultdict(int))
    for spare in spares.values():
        key = spare.kind if spare.kind != "flop" else f"flop {spare.clock}"
        clusters[spare.cluster][key] += 1
    group_counts = defaultdict(int)
    flop_counts = defaultdict(int)
    for cluster, counts in sorted(clusters.items()):
        groups = {counts[kind] / plan.kind_count[kind] for kind in plan.kinds}
        if len(groups) != 1 or not next(iter(groups)).is_integer():
            result.fail("cluster", f"{cluster} holds " + ", ".join(f"{counts[kind]} {kind}" for kind in plan.kinds)
                        + ", which is no whole number of logic groups")
            continue
        group_counts[int(next(iter(groups)))] += 1
        flops = tuple(clock for clock in plan.clocks if counts[f"flop {clock}"])
        flop_counts[flops] += 1
        for clock in plan.clocks:
            if counts[f"flop {clock}"] > 1:
                result.fail("cluster", f"{cluster} holds {counts[f'flop {clock}']} flip-flops on {clock}")
    text = ", ".join(f"{count} with {groups} logic group{'s' if groups != 1 else ''}"
                     for groups, count in sorted(group_counts.items()))
    print(f"      clusters: {len(clusters)} ({text})")
    text = ", ".join(f"{count} with {' and '.join(flops) if flops else 'none'}"
                     for flops, count in sorted(flop_counts.items(), key=lambda item: (len(item[0]), item[0])))
    print(f"      spare flip-flops by cluster: {text}")
    print()

    # Count and area
    print("2. Count and area")
    master_area = {name: area for name, count, area, fill in dump.masters}
    cell_area = sum(count * area for name, count, area, fill in dump.masters if not fill)
    cell_count = sum(count for name, count, area, fill in dump.masters if not fill)
    rows = [(kind, plan.kind_master[kind]) for kind in plan.kinds] + [("flop", plan.flop_master), ("tie", plan.tie_master)]
    print(f"      {'kind':<8} {'master':<18} {'cells':>6} {'free':>6} {'used':>6} {'area (um2)':>11}")
    total_count = 0
    total_area = 0.0
    for kind, master in rows:
        members = [spare for spare in spares.values() if spare.kind == kind]
        area = sum(master_area.get(spare.cell.master, 0.0) for spare in members)
        free = sum(1 for spare in members if not spare.used)
        used_count = len(members) - free
        free_text = "-" if kind == "tie" else str(free)
        used_text = "-" if kind == "tie" else str(used_count)
        print(f"      {kind:<8} {master:<18} {len(members):>6} {free_text:>6} {used_text:>6} {area:>11.1f}")
        total_count += len(members)
        total_area += area
    print(f"      {'all':<8} {'':<18} {total_count:>6} {'':>6} {'':>6} {total_area:>11.1f}")
    if cell_area <= 0:
        result.fail("area", "the database holds no standard-cell area")
    else:
        print(f"      share: {total_area:.1f} of {cell_area:.1f} um2, {100 * total_area / cell_area:.2f}%, divided by the area"
              f" of every standard cell but fill ({cell_count} cells, spares, tie and decap cells included)")
    print()

    # Tie and output connections
    print("3. Connections")
    free = [spare for spare in spares.values() if spare.kind != "tie" and not spare.used]
    inputs = 0
    outputs = 0
    tie_failures = 0
    output_failures = 0
    for spare in sorted(free, key=lambda spare: spare.name):
        if not spare.cell.placed:
            continue
        if spare.kind == "flop":
            expected = re.compile(re.escape(f"{spare.cluster}_tie_{spare.clock}_lo") + "$")
        else:
            expected = re.compile(re.escape(f"{spare.cluster}_tie_logic_") + r"\d+_lo$")
        pins = dump.pins.get(spare.name, [])
        if not pins:
            result.fail("pins", f"{spare.name}: the dump lists no pins")
        for pin, direction, net, clock in pins:
            where = f"{spare.name}/{pin}"
            if direction == "out":
                outputs += 1
                if net != "-":
                    result.fail("output", f"{where} drives net {net}")
                    output_failures += 1
                continue
            if spare.kind == "flop" and pin == "CLK":
                continue
            inputs += 1
            if net == "-":
                result.fail("tie", f"{where} is floating")
                tie_failures += 1
                continue
            if not expected.match(net):
                result.fail("tie name", f"{where} is on net {net}, no tie net of {spare.cluster}")
                tie_failures += 1
            drivers = dump.drivers.get(net, [])
            driver_ok = (len(drivers) == 1 and drivers[0][0] == "instance"
                         and drivers[0][1] + "_lo" == net
                         and drivers[0][1].startswith(f"{spare.cluster}_tie_")
                         and drivers[0][1] in spares and spares[drivers[0][1]].kind == "tie"
                         and drivers[0][2:] == (plan.tie_pin, plan.tie_master))
            if not driver_ok:
                text = ", ".join(f"{kind} {name}" + (f"/{pin_name} ({master})" if kind == "instance" else "")
                                 for kind, name, pin_name, master in drivers) or "nothing"
                result.fail("tie driver", f"{where} on net {net} is driven by {text}, not by a tie cell of {spare.cluster} alone")
                tie_failures += 1
    if not tie_failures:
        result.check(True, "tie", f"{inputs} inputs of {len(free)} free spares, each on a tie net of its own cluster"
                     f" that its tie cell alone drives")
    if not output_failures:
        result.check(True, "output", f"{outputs} outputs of free spares, all unconnected")

    for net, (dont_touch, loads) in sorted(dump.nets.items()):
        drivers = dump.drivers.get(net, [])
        if len(drivers) == 1 and drivers[0][1] in spares and spares[drivers[0][1]].kind == "tie":
            if loads > plan.tie_fanout:
                result.fail("tie fanout", f"{drivers[0][1]} drives {loads} inputs (at most {plan.tie_fanout})")
            if not dont_touch:
                result.fail("dont_touch", f"tie net {net} lacks dont_touch")

    touch_failures = result.failures
    for spare in sorted(spares.values(), key=lambda spare: spare.name):
        if spare.used:
            continue
        if spare.kind == "flop":
            if spare.cell.dont_touch:
                result.fail("dont_touch", f"spare flip-flop {spare.name} carries dont_touch")
        elif not spare.cell.dont_touch:
            result.fail("dont_touch", f"{spare.name} lacks dont_touch")
    if result.failures == touch_failures:
        result.check(True, "dont_touch", "free spare gates and every tie cell carry it, spare flip-flops do not")

    # Supply pins of every spare, used or free, tie cells included: each on
    # a net of its own type, and at least one power and one ground pin
    supply_failures = result.failures
    supply_pins = 0
    for spare in sorted(spares.values(), key=lambda spare: spare.name):
        pins = dump.supplies.get(spare.name, [])
        for pin_type in ("POWER", "GROUND"):
            if not any(kind == pin_type for pin, kind, net, net_type in pins):
                result.fail("supply", f"{spare.name}: the dump lists no {pin_type.lower()} pin")
        for pin, pin_type, net, net_type in pins:
            supply_pins += 1
            where = f"{spare.name}/{pin}"
            if net == "-":
                result.fail("supply", f"{where} ({pin_type.lower()}) is on no net")
            elif net_type != pin_type:
                result.fail("supply", f"{where} ({pin_type.lower()}) is on net {net} of type {net_type.lower()}")
    if result.failures == supply_failures:
        result.check(True, "supply", f"{supply_pins} supply pins of {len(spares)} spares and tie cells,"
                     f" each on a supply net of its own type")
    print()

    # Coverage radii are the base's plan. Once a patch has taken spares, the
    # remaining distances are reported as figures, without the bar.
    def coverage(ok, item, text):
        if used:
            print(f"info  {item}: {text}{'' if ok else ', beyond the base radius'}")
        else:
            result.check(ok, item, text)

    bar = ", reported without the bar, since spares are in use" if used else ""

    # Logic coverage
    print(f"4. Logic coverage (Manhattan, cell centre to cell centre, radius {plan.logic_radius:.1f} um{bar})")
    logic = [cell for cell in dump.cells.values() if cell.role == "logic" and cell.placed]
    print(f"      logic cells: {len(logic)}")
    if not logic:
        result.fail("logic", "the database holds no placed logic cell")
    for kind in plan.kinds:
        candidates = [spare for spare in free if spare.kind == kind and spare.cell.placed]
        if not candidates:
            result.fail(f"logic {kind}", "no free spare")
            continue
        index = Nearest(candidates)
        worst = (-1.0, None, None)
        for cell in logic:
            spare, distance = index.query(cell.x, cell.y)
            if distance > worst[0]:
                worst = (distance, cell, spare)
        distance, cell, spare = worst
        if cell is None:
            continue
        coverage(distance <= plan.logic_radius, f"logic {kind}",
                     f"worst {distance:.1f} um from {cell.name} {place(cell)} to {spare.name} {place(spare.cell)},"
                     f" {len(candidates)} free")
    print()

    # Flip-flop coverage
    print(f"5. Flip-flop coverage (Manhattan, cell centre to cell centre, radius {plan.flop_radius:.1f} um{bar})")
    for spare in sorted(free, key=lambda spare: spare.name):
        if spare.kind == "flop" and spare.wired_clock != spare.clock:
            nets = {net for pin, direction, net, clock in dump.pins.get(spare.name, []) if pin == "CLK"}
            result.fail("flop clock", f"{spare.name} has CLK on net {', '.join(sorted(nets)) or '(no pin)'},"
                        f" which is not on {spare.clock}")
    for clock in plan.clocks:
        flops = [dump.cells[name] for name, flop_clock in dump.flop_clock.items()
                 if flop_clock == clock and name in dump.cells and dump.cells[name].placed]
        candidates = [spare for spare in free if spare.kind == "flop" and spare.wired_clock == clock and spare.cell.placed]
        if not flops:
            result.fail(f"flop {clock}", "no functional flip-flop found on the clock")
            continue
        if not candidates:
            result.fail(f"flop {clock}", f"no free spare flip-flop on the clock, {len(flops)} flip-flops")
            continue
        index = Nearest(candidates, size=120.0)
        worst = (-1.0, None, None)
        for cell in flops:
            spare, distance = index.query(cell.x, cell.y)
            if distance > worst[0]:
                worst = (distance, cell, spare)
        distance, cell, spare = worst
        coverage(distance <= plan.flop_radius, f"flop {clock}",
                     f"worst {distance:.1f} um from {cell.name} {place(cell)} to {spare.name} {place(spare.cell)},"
                     f" {len(flops)} flip-flops, {len(candidates)} free")
    print()

    # Used spares
    marked = sorted(spare.name for spare in spares.values() if spare.used)
    print(f"6. Spares in use: {len(marked) if marked else 'none'}")
    for name in marked:
        spare = spares[name]
        print(f"      {name:<44} {spare.cell.master:<18} {place(spare.cell)}")
    print()

    if result.failures:
        print(f"FAIL  spare report: {result.failures} failure{'s' if result.failures != 1 else ''}")
    else:
        print("PASS  spare report")
    return 1 if result.failures else 0


def lookup(dump, plan, spares, used, at):
    for name in used:
        if name not in spares or spares[name].kind == "tie":
            raise InputError(f"used spare {name} is no spare gate or flip-flop of the database")
        spares[name].used = True

    match = re.match(r"\s*(-?\d+(?:\.\d*)?)\s*,\s*(-?\d+(?:\.\d*)?)\s*$", at)
    clock = None
    if match:
        x, y = float(match.group(1)), float(match.group(2))
        if not (0 <= x <= dump.die[0] and 0 <= y <= dump.die[1]):
            raise InputError(f"({x}, {y}) lies outside the die of {dump.die[0]} x {dump.die[1]} um")
        print(f"Nearest free spares to ({x:.1f}, {y:.1f}) um")
    else:
        name = at.strip().replace("\\", "")
        if name not in dump.cells:
            raise InputError(f"no instance {name} in {dump.database}")
        cell = dump.cells[name]
        if not cell.placed:
            raise InputError(f"{name} is not placed")
        x, y = cell.x, cell.y
        if name in dump.flop_clock:
            clock = dump.flop_clock[name]
        elif name in spares and spares[name].kind == "flop":
            clock = spares[name].wired_clock
        text = f", flip-flop on {clock}" if clock else ""
        print(f"Nearest free spares to {name} ({cell.master}) at {place(cell)} um{text}")

    print(f"{'kind':<16} {'spare':<44} {'master':<18} {'x (um)':>8} {'y (um)':>8} {'distance (um)':>13}")
    missing = 0
    free = [spare for spare in spares.values() if spare.kind != "tie" and not spare.used and spare.cell.placed]
    rows = [(kind, kind, None) for kind in plan.kinds] + [(f"flop {name}", "flop", name) for name in plan.clocks]
    for label, kind, flop_clock in rows:
        candidates = [spare for spare in free if spare.kind == kind and (flop_clock is None or spare.wired_clock == flop_clock)]
        spare, distance = Nearest(candidates).query(x, y)
        if spare is None:
            print(f"{label:<16} none free")
            missing += 1
            continue
        mark = "  (clock of the flip-flop)" if flop_clock is not None and flop_clock == clock else ""
        print(f"{label:<16} {spare.name:<44} {spare.cell.master:<18} {spare.cell.x:>8.1f} {spare.cell.y:>8.1f}"
              f" {distance:>13.1f}{mark}")
    if missing:
        print(f"FAIL  spare lookup: {missing} kinds without a free spare")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="output of scripts/spare_report.tcl")
    parser.add_argument("--used", help="spares in use, one instance name a line")
    parser.add_argument("--at", help="instance name or x,y in um: nearest free spares instead of the report")
    args = parser.parse_args()
    command = "spare lookup" if args.at is not None else "spare report"
    try:
        dump, plan, spares, unnamed, used = load(args.dump, args.used)
        if args.at is not None:
            return lookup(dump, plan, spares, used, args.at)
        return report(dump, plan, spares, unnamed, used, args.used)
    except InputError as error:
        print(f"FAIL  {command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
