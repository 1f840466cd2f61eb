#!/usr/bin/env python3
# ============================================================================
# eco_derive.py: spare-cell patch of the symmetric output clamp
# ============================================================================

import argparse
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_report  # noqa: E402


class DeriveError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
def liberty_cells(path):
    """Output functions and input pins of every cell, as Python expressions."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            char = text[index]
            depth += (char == "{") - (char == "}")
            index += 1
        body = text[start:index]
        outputs = {}
        inputs = []
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
            pin_name, pin_body = pin.group(1), pin.group(2)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if direction and direction.group(1) == "output" and function:
                outputs[pin_name] = python_expression(function.group(1))
            elif direction and direction.group(1) == "input":
                inputs.append(pin_name)
        cells[name] = (outputs, inputs)
    return cells


def python_expression(function):
    """'!(A*B)+C' in Liberty's syntax, as a bit-parallel expression over pins."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()']|[01]", function.replace(" ", "*").replace("**", "*"))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise DeriveError(f"unbalanced Liberty function '{function}'")
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def product():
        result = primary()
        while peek() in ("*", "^"):
            operator = take()
            result = f"({result} {'&' if operator == '*' else '^'} {primary()})"
        return result

    def either():
        result = product()
        while peek() == "+":
            take()
            result = f"({result} | {product()})"
        return result

    expression = either()
    if position != len(tokens):
        raise DeriveError(f"unparsed Liberty function '{function}'")
    return expression


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_LO", "L_HI"}


def plain(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    """Gate-level module: cells with pin connections, drivers and loads."""

    def __init__(self, path, module=None):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        modules = re.split(r"\bendmodule\b", text)
        body = None
        for chunk in modules:
            header = re.search(r"\bmodule\s+(\\\S+|[\w$]+)", chunk)
            if not header:
                continue
            name = plain(header.group(1))
            if module is None or name == plain(module) or name.startswith(plain(module) + "$"):
                body = chunk[header.end():]
                self.module = name
                break
        if body is None:
            raise DeriveError(f"{path}: no module {module}")
        self.path = path
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        self.ports = set()
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split()[0]
            if word in ("input", "output", "inout"):
                self.declare_ports(statement)
                continue
            if word in ("wire", "reg") or statement.startswith("("):
                continue
            if word == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[plain(left)] = plain(right)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise DeriveError(f"{path}: unparsed statement '{statement[:80]}'")
            master, name, pins = match.group(1), plain(match.group(2)), match.group(3)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", pins):
                net = plain(net)
                if net:
                    connections[pin] = net
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def declare_ports(self, statement):
        match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        for name in match.group(4).split(","):
            name = plain(name)
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for index in range(min(high, low), max(high, low) + 1):
                    self.ports.add(f"{name}[{index}]")
            else:
                self.ports.add(name)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if is_flop(master)}


def is_flop(master):
    return bool(re.match(r"sg13g2_(s?df|dl)", master)) or master.startswith("RM_")


CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}


class Evaluator:
    """Bit-parallel values of nets in the fan-in cone of chosen nets."""

    def __init__(self, netlist, library, width):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << width) - 1
        self.values = {}
        self.sources = {}
        self.compiled = {}

    def source_name(self, net):
        """Register, macro or port that a source net comes from."""
        net = self.netlist.resolve(net)
        if net in self.netlist.driver:
            cell, pin = self.netlist.driver[net]
            return f"{cell}/{pin}"
        return net

    def value(self, net, assign):
        net = self.netlist.resolve(net)
        if net in CONSTANTS:
            return self.mask if CONSTANTS[net] else 0
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(top)
            master = self.netlist.cells[driver[0]][0] if driver else None
            if driver is None or is_flop(master):
                self.values[top] = assign(self.source_name(top))
                stack.pop()
                continue
            cell, pin = driver
            master, connections = self.netlist.cells[cell]
            outputs, inputs = self.library[master]
            missing = []
            for input_pin in inputs:
                if input_pin not in connections:
                    raise DeriveError(f"{cell} ({master}): input {input_pin} is unconnected")
                source = self.netlist.resolve(connections[input_pin])
                if source not in self.values and source not in CONSTANTS:
                    missing.append(source)
            if missing:
                stack.extend(missing)
                continue
            pins = {p: self.value(connections[p], assign) for p in inputs}
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(outputs[pin], master, "eval")
            self.values[top] = eval(self.compiled[key], {"M": self.mask, "v": pins}) & self.mask
            stack.pop()
        return self.values[net]


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
class Stimulus:
    """Random source values, with the stage-7 products steered to the clamp."""

    def __init__(self, width, seed, forced):
        self.width = width
        self.random = random.Random(seed)
        self.bits = {}
        self.forced = forced
        self.steered = {}

    def steer(self, prefix, words):
        """words: {register base name: list of integers, one a vector}."""
        for base, values in words.items():
            for bit in range(32):
                word = 0
                for lane, value in enumerate(values):
                    if value is not None and (value >> bit) & 1:
                        word |= 1 << lane
                mask = 0
                for lane, value in enumerate(values):
                    if value is not None:
                        mask |= 1 << lane
                self.steered[f"{prefix}{base}[{bit}]"] = (word, mask)

    def __call__(self, source):
        register = register_key(re.sub(r"/Q$", "", source))
        if register in self.bits:
            return self.bits[register]
        if register in self.forced:
            value = (1 << self.width) - 1 if self.forced[register] else 0
        else:
            value = self.random.getrandbits(self.width)
            if register in self.steered:
                word, mask = self.steered[register]
                value = (value & ~mask) | word
        self.bits[register] = value
        return value


def steered_products(width, seed):
    """Stage-7 product words whose rounded sums straddle the clamp limits.

    Half the sums sit on a limit, a third anywhere in [-8192, -1], where the
    patch reads the low sum bits, and the rest anywhere; every fourth vector
    keeps random products.
    """
    generator = random.Random(seed)
    limits = [-8194, -8193, -8192, -8191, -8190, 8190, 8191, 8192, 0, -1]

    def target():
        draw = generator.random()
        if draw < 0.5:
            value = generator.choice(limits)
        elif draw < 0.8:
            value = generator.randrange(-8192, 0)
        else:
            value = generator.randrange(-65536, 65536)
        return value * 65536 + generator.randrange(65536) - 32768

    ii, qq, iq, qi = [], [], [], []
    for lane in range(width):
        if lane % 4 == 3:
            ii.append(None), qq.append(None), iq.append(None), qi.append(None)
            continue
        target_i, target_q = target(), target()
        second = generator.randrange(-(1 << 28), 1 << 28)
        fourth = generator.randrange(-(1 << 28), 1 << 28)
        ii.append((target_i + second) & 0xFFFFFFFF)
        qq.append(second & 0xFFFFFFFF)
        iq.append((target_q - fourth) & 0xFFFFFFFF)
        qi.append(fourth & 0xFFFFFFFF)
    return {"partial_ii": ii, "partial_qq": qq, "partial_iq": iq, "partial_qi": qi}


def d_pin(netlist, register):
    master, connections = netlist.cells[register]
    if "D" not in connections:
        raise DeriveError(f"{register} ({master}) has no D connection")
    return connections["D"]


def register_key(name, prefix=""):
    """Register name without the unit prefix and the mapping suffix."""
    name = name[len(prefix):] if prefix and name.startswith(prefix) else name
    return re.sub(r"\$_\w+$", "", name)


# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------
def changed_registers(old, new, library, width, seed):
    old_regs = {register_key(name): name for name in old.registers()}
    new_regs = {register_key(name): name for name in new.registers()}
    if set(old_regs) != set(new_regs):
        only = sorted(set(old_regs) ^ set(new_regs))[:10]
        raise DeriveError(f"the register sets differ: {only}")
    stimulus = Stimulus(width, seed, {})
    stimulus.steer("", steered_products(width, seed))
    shared = {}

    def assign(source):
        key = register_key(re.sub(r"/Q$", "", source))
        if key not in shared:
            shared[key] = stimulus(key)
        return shared[key]

    old_eval = Evaluator(old, library, width)
    new_eval = Evaluator(new, library, width)
    changed = []
    for key in sorted(old_regs):
        if old.cells[old_regs[key]][0].startswith("RM_"):
            continue
        before = old_eval.value(d_pin(old, old_regs[key]), assign)
        after = new_eval.value(d_pin(new, new_regs[key]), assign)
        if before != after:
            changed.append((key, bin(before ^ after).count("1")))
    return changed


# ----------------------------------------------------------------------------
# Taps in the base netlist
# ----------------------------------------------------------------------------
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")


def through_buffers(netlist, net):
    """Source net of a chain of buffers."""
    net = netlist.resolve(net)
    while net in netlist.driver and BUFFERS.match(netlist.cells[netlist.driver[net][0]][0]):
        net = netlist.resolve(netlist.cells[netlist.driver[net][0]][1]["A"])
    return net


def cone_paths(netlist, net, depth):
    """Nets in the fan-in of a net, each with the pins of the gates on the way.

    Buffers are passed through and leave no pin in the path, so the same path
    reaches the same logic whatever buffers repair has put in between.
    """
    start = through_buffers(netlist, net)
    found = {start: ()}
    frontier = [(start, ())]
    for _ in range(depth):
        following = []
        for current, path in frontier:
            driver = netlist.driver.get(current)
            if driver is None:
                continue
            master, connections = netlist.cells[driver[0]]
            if is_flop(master):
                continue
            for pin, source in sorted(connections.items()):
                if pin in OUTPUT_PINS:
                    continue
                source = through_buffers(netlist, source)
                if source not in found:
                    found[source] = path + (pin,)
                    following.append((source, path + (pin,)))
        frontier = following
    return found


def field_register(netlist, prefix, slot, field, bit):
    pattern = f"{prefix}beat_data[{28 * slot + 14 * field + bit}]"
    for name in netlist.cells:
        if register_key(name) == pattern:
            return name
    raise DeriveError(f"no register {pattern} in {netlist.path}")


def product_words(stimulus, prefix, name):
    """Signed value of a 32-bit product register in each vector."""
    values = [0] * stimulus.width
    for bit in range(32):
        bits = stimulus(f"{prefix}{name}[{bit}]")
        for lane in range(stimulus.width):
            if (bits >> lane) & 1:
                values[lane] |= 1 << bit
    return [value - (1 << 32) if value >> 31 else value for value in values]


def signature(width, predicate):
    word = 0
    for lane in range(width):
        if predicate(lane):
            word |= 1 << lane
    return word


def find_sum_taps(netlist, library, prefix, width, seed):
    """Nets that give the terms of the patch, ahead of the clamp.

    Each net of the beat registers' fan-in is simulated against the 17-bit
    rounded sum v. Bit 16 and the underflow (v < -8192) must match in every
    vector, of several nets the one nearest to a register. A low bit is read
    only while v lies in [-8192, -1], where the clamp passes it, so a net
    that matches there serves. Synthesis merged most low bits into the clamp
    gates; such a bit is taken from the deepest of them, which settles ahead
    of the clamp's last gates and, unlike the sum's inputs, loads no carry.
    """
    stimulus = Stimulus(width, seed, {})
    stimulus.steer(prefix, steered_products(width, seed))

    def assign(source):
        return stimulus(re.sub(r"/Q$", "", source))

    evaluator = Evaluator(netlist, library, width)
    mask = (1 << width) - 1
    ii = product_words(stimulus, prefix, "partial_ii")
    qq = product_words(stimulus, prefix, "partial_qq")
    iq = product_words(stimulus, prefix, "partial_iq")
    qi = product_words(stimulus, prefix, "partial_qi")
    sums = [[((ii[lane] - qq[lane] + 32768) >> 16) & 0x1FFFF for lane in range(width)],
            [((iq[lane] + qi[lane] + 32768) >> 16) & 0x1FFFF for lane in range(width)]]

    def matches(value, word, care):
        if not (value ^ word) & care:
            return 1
        if not (value ^ word ^ mask) & care:
            return -1
        return 0

    def signed(lane_value):
        return lane_value - (1 << 17) if lane_value >> 16 else lane_value

    taps = {}
    for field in (0, 1):
        region = signature(width, lambda lane: sums[field][lane] >> 13 == 0xF)
        if bin(region).count("1") < width // 8:
            raise DeriveError(f"field {field}: only {bin(region).count('1')} vectors in [-8192, -1]")
        words = {f"v{bit}": signature(width, lambda lane: (sums[field][lane] >> bit) & 1) for bit in range(17)}
        words["unf"] = signature(width, lambda lane: signed(sums[field][lane]) < -8192)
        exact = {}
        deepest = {}
        for bit in range(14):
            register = field_register(netlist, prefix, 0, field, bit)
            cone = cone_paths(netlist, d_pin(netlist, register), 10)
            for net, path in cone.items():
                if net not in netlist.driver:
                    continue
                value = evaluator.value(net, assign)
                entry = {"net": net, "register": register, "path": path}
                key = (len(path), net)
                for name, word in words.items():
                    polarity = matches(value, word, mask)
                    if polarity and (name not in exact or key < exact[name][0]):
                        exact[name] = (key, dict(entry, polarity=polarity))
                    polarity = matches(value, word, region)
                    far = (-len(path), net)
                    if name[1:].isdigit() and int(name[1:]) < 13 and polarity \
                            and (name not in deepest or far < deepest[name][0]):
                        deepest[name] = (far, dict(entry, polarity=polarity))

        found = {}
        for name in ("v16", "unf"):
            if name not in exact:
                raise DeriveError(f"field {field}: no net carries {name}")
            found[name] = exact[name][1]

        # low bits: the zero term of each, z = NOT v, read in [-8192, -1];
        # where no net carries the bit in every vector, the deepest net that
        # carries it in the range, ahead of the clamp's last gates
        for bit in range(1, 13):
            name = f"z{bit}"
            source = exact.get(f"v{bit}") or deepest.get(f"v{bit}")
            if source is None:
                raise DeriveError(f"field {field}: no net carries v{bit}")
            entry = source[1]
            found[name] = dict(entry, polarity=-entry["polarity"], late=f"v{bit}" not in exact)
        taps[field] = found
    return taps


def find_bit0(netlist, prefix, field):
    """Clamped bit 0, shared by the four slots, and the slot multiplexers' pins that take it."""
    registers = [field_register(netlist, prefix, slot, field, 0) for slot in range(4)]
    cones = [cone_paths(netlist, d_pin(netlist, register), 4) for register in registers]
    shared = set(cones[0])
    for cone in cones[1:]:
        shared &= set(cone)
    shared = [net for net in shared if net in netlist.driver and not is_flop(netlist.cells[netlist.driver[net][0]][0])]
    if not shared:
        raise DeriveError(f"field {field}: no bit 0 net is shared by the four slots")
    net = min(shared, key=lambda n: (len(cones[0][n]), n))
    path = cones[0][net]
    if len(path) != 1:
        raise DeriveError(f"field {field}: bit 0 ({net}) is {len(path)} gates from the slot registers, not one")
    muxes = []
    for register, cone in zip(registers, cones):
        if cone[net] != path:
            raise DeriveError(f"field {field}: bit 0 reaches {register} through another pin")
        muxes.append(netlist.driver[through_buffers(netlist, d_pin(netlist, register))][0])
    tap = {"net": net, "polarity": 1, "register": registers[0], "path": path}
    cut = {"pin": path[0], "muxes": muxes, "net": net, "registers": registers, "path": path}
    return tap, cut


# ----------------------------------------------------------------------------
# Patch logic
# ----------------------------------------------------------------------------
# The new clamp raises exactly the sums v <= -8192 to -8191, whose old field
# is 0x2000 with bit 0 clear. With v the 17-bit sum ahead of the clamp and
# unf the old underflow (v < -8192), the new bit 0 is
#   out = bit0 | (v16 & unf) | (v16 & zero),  zero = (v12..v1 all clear)
# where zero is read only for v in [-8192, -1]. The last gate is a NAND of
# NOR(bit0, v16 & unf) and NOT (v16 & zero), and a spare strong buffer
# drives the four slot multiplexers in place of the base's bit 0 buffer.
# Each function lists the spare kinds that can stand for it, with their pins.
FUNCTIONS = {
    "nor2":  [("nor2", {"A": 0, "B": 1}), ("aoi21", {"A1": 0, "A2": 0, "B1": 1})],
    "nand2": [("nand2", {"A": 0, "B": 1}), ("oai21", {"A1": 0, "A2": 0, "B1": 1})],
    "inv":   [("inv", {"A": 0}), ("nand2", {"A": 0, "B": 0}), ("nor2", {"A": 0, "B": 0})],
    "aoi21": [("aoi21", {"A1": 0, "A2": 1, "B1": 2})],
    "buf":   [("buf", {"A": 0})],
}
OUTPUT_OF = {"nor2": "Y", "aoi21": "Y", "nand2": "Y", "oai21": "Y", "mux2": "X", "buf": "X", "inv": "Y"}


def clamp_gates(field, taps):
    """Gates of one field, output first: (name, function, input nets, output net)."""
    gates = []

    def gate(function, inputs, output=None):
        name = f"f{field}_g{len(gates)}"
        gates.append((name, function, inputs, output or name))
        return name

    # A term is a net with its sense: +1 where the net is the term, -1 where
    # it is the inverse. Two terms of one sense combine in one gate, NOR or
    # NAND, into the other sense; a term left without a partner is inverted.
    def combine(terms, operation):
        while len(terms) > 1:
            positive = [net for net, sense in terms if sense > 0]
            negative = [net for net, sense in terms if sense < 0]
            following = []
            for group, sense in ((positive, 1), (negative, -1)):
                for index in range(0, len(group) - 1, 2):
                    if operation == "or":
                        function = "nor2" if sense > 0 else "nand2"
                    else:
                        function = "nand2" if sense > 0 else "nor2"
                    following.append((gate(function, [group[index], group[index + 1]]), -sense))
            odd = [(group[-1], sense) for group, sense in ((positive, 1), (negative, -1)) if len(group) % 2]
            if len(odd) == 2:
                net, sense = odd[1]
                odd[1] = (gate("inv", [net]), -sense)
            following += odd
            terms = following
        return terms[0]

    def tap(name):
        return (f"tap_{field}_{name}", taps[field][name]["polarity"])

    def sense(term, wanted):
        net, current = term
        return net if current == wanted else gate("inv", [net])

    # output first, so that the late gates get the nearest spares
    out = gate("buf", [], f"out_{field}")
    late = gate("nand2", [])
    early = gate("nor2", [])

    # v16 and the zero of v12..v1, an AND of terms
    terms = [tap("v16")] + [tap(f"z{bit}") for bit in range(1, 13)]
    bounded = combine(terms, "and")
    underflow = combine([tap("v16"), tap("unf")], "and")

    gates[2] = (early, "nor2", [f"tap_{field}_bit0", sense(underflow, 1)], early)
    gates[1] = (late, "nand2", [early, sense(bounded, -1)], late)
    gates[0] = (out, "buf", [late], f"out_{field}")
    return gates


# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------
def position(dump, name):
    cell = dump.cells.get(name)
    if cell is None or not cell.placed:
        raise DeriveError(f"{name} is not a placed cell of the spare dump")
    return cell.x, cell.y


def choose_spares(taps, cuts, base, dump, spares):
    """A free spare for each patch gate, near the nets that it joins."""
    anchors = {}
    for field in (0, 1):
        for name, tap in taps[field].items():
            if "net" in tap:
                anchors[f"tap_{field}_{name}"] = position(dump, base.driver[tap["net"]][0])
        points = [position(dump, mux) for mux in cuts[field]["muxes"]]
        anchors[f"out_{field}"] = (sum(x for x, y in points) / 4, sum(y for x, y in points) / 4)
    gates = []
    for field in (0, 1):
        gates += clamp_gates(field, taps)

    # Every gate of a field aims at one point, so that its gates gather in
    # the clusters there and the hops between them stay short: the cluster
    # with the most free logic spares within 200 um of the field's taps, the
    # first field taking its pick first. The output gates come first and take
    # the nearest spares; a strong spare buffer drives the multiplexers.
    clusters = defaultdict(list)
    for spare in spares.values():
        if spare.kind not in ("tie", "flop") and spare.cell.placed:
            clusters[spare.cluster].append(spare)
    homes = {}
    claimed = set()
    for field in (0, 1):
        taps_x = [anchors[net][0] for net in anchors if net.startswith(f"tap_{field}_")]
        taps_y = [anchors[net][1] for net in anchors if net.startswith(f"tap_{field}_")]
        centre = (sum(taps_x) / len(taps_x), sum(taps_y) / len(taps_y))
        best = None
        for cluster, members in clusters.items():
            x = sum(spare.cell.x for spare in members) / len(members)
            y = sum(spare.cell.y for spare in members) / len(members)
            distance = abs(x - centre[0]) + abs(y - centre[1])
            if distance > 200.0 or cluster in claimed:
                continue
            key = (-len(members), distance, cluster)
            if best is None or key < best[0]:
                best = (key, cluster, (x, y))
        if best is None:
            raise DeriveError(f"field {field}: no spare cluster within 200 um of its taps")
        claimed.add(best[1])
        homes[field] = best[2]
        print(f"  field {field} home {best[1]} at ({best[2][0]:.1f}, {best[2][1]:.1f}) um, {len(clusters[best[1]])} logic spares")

    # the output gates first, then the gates that take a late tap, then the
    # rest, whose inputs settle early
    late_taps = {f"tap_{field}_{name}" for field in (0, 1) for name, tap in taps[field].items()
                 if "net" in tap and tap.get("late")}
    order = sorted(range(len(gates)), key=lambda index: (
        0 if index < 3 or gates[index][0].endswith(("_g0", "_g1", "_g2")) else
        1 if any(net in late_taps for net in gates[index][2]) else 2, index))
    taken = set()
    chosen = []
    for index in order:
        name, function, inputs, output = gates[index]
        target = homes[int(name[1])]

        # nearest free spare of a kind that can stand for the function; a kind
        # other than the function's own counts 20 um further away
        best = None
        for rank, (kind, pins) in enumerate(FUNCTIONS[function]):
            free = [spare for spare in spares.values()
                    if spare.kind == kind and spare.cell.placed and spare.cell.name not in taken]
            spare, distance = spare_report.Nearest(free).query(*target)
            if spare is not None and (best is None or distance + 20.0 * rank < best[0]):
                best = (distance + 20.0 * rank, spare, kind, pins, distance)
        if best is None:
            raise DeriveError(f"no free spare can stand for patch gate {name} ({function})")
        _, spare, kind, pins, distance = best
        taken.add(spare.cell.name)
        connections = {pin: inputs[index] for pin, index in pins.items()}
        connections[OUTPUT_OF[kind]] = output
        chosen.append({"name": name, "function": function, "spare": spare.cell.name, "kind": kind,
                       "master": spare.cell.master, "connections": connections, "distance": distance,
                       "place": (spare.cell.x, spare.cell.y)})
        print(f"  {name:<7} {function:<6} {kind:<6} {spare.cell.name:<30} at ({spare.cell.x:6.1f}, {spare.cell.y:6.1f}),"
              f" {distance:6.1f} um from ({target[0]:6.1f}, {target[1]:6.1f})")
    return chosen


# ----------------------------------------------------------------------------
# Check of the patch
# ----------------------------------------------------------------------------
def check_patch(base, new, library, prefix, cells, cuts, width, seed):
    """Beat fields of the patched base against the new synthesis, by simulation."""
    patched = base
    saved_cells = dict(base.cells)
    saved_driver = dict(base.driver)
    try:
        for field in (0, 1):
            for mux in cuts[field]["muxes"]:
                master, connections = patched.cells[mux]
                patched.cells[mux] = (master, dict(connections, **{cuts[field]["pin"]: f"eco_out_{field}"}))
        for gate in cells:
            pins = {}
            for pin, net in gate["connections"].items():
                pins[pin] = patch_net(net)
            patched.cells[gate["spare"]] = (gate["master"], pins)
            output = [pin for pin in pins if pin in OUTPUT_PINS][0]
            patched.driver[pins[output]] = (gate["spare"], output)

        stimulus = Stimulus(width, seed, {})
        stimulus.steer("", steered_products(width, seed))

        def assign(source):
            return stimulus(register_key(re.sub(r"/Q$", "", source), prefix))

        old_eval = Evaluator(patched, library, width)
        new_eval = Evaluator(new, library, width)
        failures = 0
        for slot in range(4):
            for field in (0, 1):
                for bit in range(14):
                    register = field_register(patched, prefix, slot, field, bit)
                    key = register_key(register, prefix)
                    new_register = [name for name in new.registers() if register_key(name) == key][0]
                    before = old_eval.value(d_pin(patched, register), assign)
                    after = new_eval.value(d_pin(new, new_register), assign)
                    if before != after:
                        failures += 1
                        print(f"FAIL  patch check: {key} differs in {bin(before ^ after).count('1')} vectors")
        if failures:
            raise DeriveError(f"the patched base differs from the new synthesis in {failures} beat bits")
        print(f"PASS  patch check: 112 beat bits of the patched base equal the new synthesis over {width} vectors")
    finally:
        base.cells = saved_cells
        base.driver = saved_driver


def patch_net(net):
    """Net of the base that a patch port stands for, or the patch's own net."""
    if net.startswith("tap_"):
        return PATCH_TAPS[net]
    return f"eco_{net}"


PATCH_TAPS = {}


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def write_plan(path, changed, taps, cuts, cells, dump):
    lines = [
        "# Patch plan of the symmetric output clamp, written by scripts/eco_derive.py",
        f"# base database {dump.database}",
        "# tap FIELD NAME REGISTER PATH NET POLARITY: the net reached from the register's D pin",
        "#   through the named input pins of the gates on the way, buffers passed through",
        "# cut FIELD PIN REGISTER...: the pin of each slot's bit 0 multiplexer that takes the patch",
        "# gate SPARE MASTER KIND PIN=NET ...: NET is tap_FIELD_NAME, out_FIELD or a patch net",
    ]
    for key, count in changed:
        lines.append(f"changed {key}")
    for field in (0, 1):
        for name, tap in taps[field].items():
            if "net" not in tap:
                continue
            lines.append(f"tap {field} {name} {tap['register']} {'/'.join(tap['path']) or '-'} {tap['net']} {tap['polarity']}")
        cut = cuts[field]
        lines.append(f"cut {field} {cut['pin']} {' '.join(cut['registers'])}")
    for gate in cells:
        pins = " ".join(f"{pin}={net}" for pin, net in sorted(gate["connections"].items()))
        lines.append(f"gate {gate['spare']} {gate['master']} {gate['kind']} {pins}")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"Plan: {len(cells)} spare gates, written to {path}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--base-netlist", required=True, help="final netlist of the base")
    parser.add_argument("--spare-dump", required=True, help="scripts/spare_report.tcl dump of the base")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--avoid", action="append", default=[], help="spares not to use, one a line, # starts a comment")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--width", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=13)
    args = parser.parse_args()

    library = liberty_cells(args.liberty)
    unit = "tbf_feed_path"
    prefix = "u_feed_path/"

    # changed registers
    old = Netlist(args.base_synth, unit)
    new = Netlist(args.new_synth, old.module)
    changed = changed_registers(old, new, library, args.width, args.seed)
    print(f"Changed registers of {old.module} ({len(changed)}), differing vectors of {args.width}:")
    for key, count in changed:
        print(f"  {key:<32} {count}")
    expected = {f"beat_data[{28 * slot + 14 * field}]" for slot in range(4) for field in (0, 1)}
    if {key for key, _ in changed} != expected:
        raise DeriveError(f"the changed registers are not bit 0 of the eight beat fields: {changed}")

    # taps in the base: the sum bits ahead of the clamp, and bit 0 after it
    base = Netlist(args.base_netlist)
    taps = find_sum_taps(base, library, prefix, args.width, args.seed)
    cuts = {}
    for field in (0, 1):
        taps[field]["bit0"], cuts[field] = find_bit0(base, prefix, field)
        for name, tap in taps[field].items():
            if "net" not in tap:
                form = "and" if "and" in tap else "nand"
                print(f"  field {field} {name:<4} {form.upper()} of {' and '.join(tap[form])}")
                continue
            driver = base.driver[tap["net"]]
            print(f"  field {field} {name:<4} {tap['net']:<28} {'+' if tap['polarity'] > 0 else '-'}"
                  f" from {register_key(tap['register'], prefix):<16} {'/'.join(tap['path']):<14}"
                  f" driver {driver[0]} ({base.cells[driver[0]][0]})")
        print(f"  field {field} cut  {', '.join(mux + '/' + cuts[field]['pin'] for mux in cuts[field]['muxes'])}")
    for field in (0, 1):
        for name, tap in taps[field].items():
            if "net" in tap:
                PATCH_TAPS[f"tap_{field}_{name}"] = tap["net"]

    dump, plan, spares, unnamed, used = spare_report.load(args.spare_dump, None)
    avoided = set()
    for path in args.avoid:
        for line in open(path):
            name = line.split("#")[0].strip()
            if not name or name in avoided:
                continue
            avoided.add(name)
            if name not in spares:
                raise DeriveError(f"{path}: {name} is no spare of the base")
            print(f"  avoided: {name}")
            spares.pop(name)

    # patch logic
    cells = choose_spares(taps, cuts, base, dump, spares)

    # patched base against the new synthesis
    check_patch(base, new, library, prefix, cells, cuts, args.width, args.seed + 1)
    write_plan(args.plan, changed, taps, cuts, cells, dump)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except DeriveError as error:
        print(f"FAIL  eco derive: {error}")
        sys.exit(1)
