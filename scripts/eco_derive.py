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
    """Nets that give the late terms of the patch, ahead of the clamp.

    Each net of the beat registers' fan-in is simulated against the 17-bit
    rounded sum v. Bit 16 and the underflow (v < -8192) must match in every
    vector; of several nets, the one nearest to a register in the sense that
    each sense, the true sense first. Bit 1 is read only while v lies in [-8192, -1], where
    the clamp passes it, so a net that matches there serves: where no net
    carries it in every vector, the deepest of the clamp gates that carry it
    in the range, which settles ahead of the clamp's last gates.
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
        words["ovf"] = signature(width, lambda lane: signed(sums[field][lane]) > 8191)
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
                    if polarity and ((name, polarity) not in exact or key < exact[(name, polarity)][0]):
                        exact[(name, polarity)] = (key, dict(entry, polarity=polarity))
                    polarity = matches(value, word, region)
                    far = (-len(path), net)
                    if name == "v1" and polarity and (name not in deepest or far < deepest[name][0]):
                        deepest[name] = (far, dict(entry, polarity=polarity))

        found = {}
        # each in both senses where nets carry them, the second named with n
        for name in ("v16", "unf", "ovf"):
            sources = [exact[(name, sense)][1] for sense in (1, -1) if (name, sense) in exact]
            if not sources:
                raise DeriveError(f"field {field}: no net carries {name}")
            found[name] = sources[0]
            if len(sources) > 1:
                found[name + "n"] = sources[1]

        # bit 1 as its zero term z1 = NOT v1, read in [-8192, -1]: early where
        # a net carries it in every vector, else late, from the clamp gates
        source = exact.get(("v1", -1)) or exact.get(("v1", 1))
        late = source is None
        source = source or deepest.get("v1")
        if source is None:
            raise DeriveError(f"field {field}: no net carries v1")
        found["z1"] = dict(source[1], polarity=-source[1]["polarity"], late=late)
        taps[field] = found
    return taps


# ----------------------------------------------------------------------------
# Early taps: the operands of the stage-7 adder at bits 17 to 28
# ----------------------------------------------------------------------------
# With a and b the stage-7 operands (for I, b is the inverse of partial_qq)
# and K the rounding constant, the sum is A + B + K = X + Y + K with
# X = A ^ B and Y = (A & B) << 1, the form that the adder's first gates
# take. The carry of X + Y + K into bit 17 is 0 or 1 (that of A + B + K can
# be 2, where a16 = b16 = 1). With P = X ^ Y and O = X | Y at each bit,
# where sum bits 17 to i are all clear the carry into bit i + 1 is O(i), so
# sum bits 17 to 28 (v1 to v12) are all clear exactly when v1 is clear and
# P(i+1) = O(i) for each i in 17..27. X(i) and Y(i) depend on the operand
# bits i and i - 1 alone, so these terms come from the registers and the
# adder's first gates, settle early and load no carry.
OPERANDS = {0: ("partial_ii", "partial_qq", True), 1: ("partial_iq", "partial_qi", False)}
ZERO_BITS = range(17, 29)
CANDIDATE_DEPTH = 4


def find_register(netlist, prefix, name, bit):
    key = f"{prefix}{name}[{bit}]"
    for cell in netlist.cells:
        if register_key(cell) == key and is_flop(netlist.cells[cell][0]):
            return cell
    raise DeriveError(f"no register {key} in {netlist.path}")


def gates_loading(netlist, net):
    """Cells that read a net, buffers passed through."""
    cells = set()
    stack = [netlist.resolve(net)]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for cell, pin in netlist.loads.get(current, []):
            master, connections = netlist.cells[cell]
            if BUFFERS.match(master):
                stack.append(netlist.resolve(connections["X"]))
            else:
                cells.add(cell)
    return cells


def gate_output(netlist, cell):
    master, connections = netlist.cells[cell]
    outputs = [pin for pin in connections if pin in OUTPUT_PINS]
    if is_flop(master) or len(outputs) != 1:
        return None
    return netlist.resolve(connections[outputs[0]])


def gate_inputs(netlist, cell):
    master, connections = netlist.cells[cell]
    return [through_buffers(netlist, net) for pin, net in sorted(connections.items()) if pin not in OUTPUT_PINS]


def find_early_taps(netlist, library, prefix, width, seed):
    """Nets of the adder's first gates that give P(i) and, by one NOR2 or NAND2, O(i).

    The nets within a few gates of the operand registers of bits i and i - 1
    are simulated; a net whose value follows from those four bits alone has
    a truth table over them. P is a net whose table is X ^ Y in either sense,
    O the NOR2 or NAND2 of two such nets whose table is X | Y in either sense.
    Each tap is described by its structure from the registers, so that the
    patch finds it by name.
    """
    stimulus = Stimulus(width, seed, {})
    stimulus.steer(prefix, steered_products(width, seed))

    def assign(source):
        return stimulus(re.sub(r"/Q$", "", source))

    evaluator = Evaluator(netlist, library, width)
    mask = (1 << width) - 1
    taps = {}
    for field, (first, second, subtract) in OPERANDS.items():
        found = {}
        names = {}

        def describe(net, registers):
            """Tap name of a net, with the taps of the nets that it is built of."""
            if net in names:
                return names[net]
            name = "n" + re.sub(r"\W", "", net.split("/")[-1])
            for register in registers:
                if netlist.resolve(netlist.cells[register][1]["Q"]) == net:
                    names[net] = name
                    found[name] = {"net": net, "kind": "qreg", "register": register, "polarity": 1}
                    return name
            cell = netlist.driver[net][0]
            inputs = [describe(source, registers) for source in gate_inputs(netlist, cell)]
            names[net] = name
            found[name] = {"net": net, "kind": "qgate", "master": netlist.cells[cell][0], "inputs": inputs,
                           "polarity": 1}
            return name

        per_bit = {}
        for bit in [ZERO_BITS[0] - 1] + list(ZERO_BITS):
            registers = [find_register(netlist, prefix, name, bit) for name in (first, second)]
            words = [evaluator.value(netlist.resolve(netlist.cells[register][1]["Q"]), assign) for register in registers]
            if subtract:
                words[1] ^= mask
            per_bit[bit] = (registers, words)

        for bit in ZERO_BITS:
            registers = per_bit[bit][0] + per_bit[bit - 1][0]
            a, b = per_bit[bit][1]
            a_low, b_low = per_bit[bit - 1][1]
            x_word = a ^ b
            y_word = a_low & b_low
            sources = [netlist.resolve(netlist.cells[register][1]["Q"]) for register in registers]
            selects = []
            for combo in range(16):
                select = mask
                for index, word in enumerate((a, b, a_low, b_low)):
                    select &= word if (combo >> index) & 1 else word ^ mask
                if not select:
                    raise DeriveError(f"field {field} bit {bit}: operand combination {combo} never simulated")
                selects.append(select)

            def table(value):
                result = 0
                for combo, select in enumerate(selects):
                    if value & select == select:
                        result |= 1 << combo
                    elif value & select:
                        return None
                return result

            def word_table(word):
                return table(word)

            # nets within a few gates of the four registers whose value follows from them
            candidates = {net: {"net": net, "depth": 0} for net in sources}
            frontier = list(sources)
            for depth in range(1, CANDIDATE_DEPTH + 1):
                following = []
                for net in frontier:
                    for cell in sorted(gates_loading(netlist, net)):
                        output = gate_output(netlist, cell)
                        if output is None or output in candidates:
                            continue
                        candidates[output] = {"net": output, "depth": depth}
                        following.append(output)
                frontier = following
            usable = []
            for net, candidate in candidates.items():
                value = table(evaluator.value(net, assign))
                if value is not None:
                    usable.append(dict(candidate, table=value))
            usable.sort(key=lambda candidate: (candidate["depth"], candidate["net"]))

            table_p = word_table(x_word ^ y_word)
            table_o = word_table(x_word | y_word)
            if table_p is None or table_o is None:
                raise DeriveError(f"field {field} bit {bit}: X and Y do not follow from the operand bits")

            for candidate in usable:
                if candidate["table"] in (table_p, table_p ^ 0xFFFF):
                    name = describe(candidate["net"], registers)
                    found[f"P{bit}"] = dict(found[name], polarity=1 if candidate["table"] == table_p else -1)
                    break
            else:
                raise DeriveError(f"field {field}: no net of the adder gives P at bit {bit}")

            best = None
            for i, x in enumerate(usable):
                for y in usable[i + 1:]:
                    for function in ("nor2", "nand2"):
                        value = (x["table"] | y["table"]) if function == "nor2" else (x["table"] & y["table"])
                        value ^= 0xFFFF
                        if value not in (table_o, table_o ^ 0xFFFF):
                            continue
                        rank = (x["depth"] == 0) + (y["depth"] == 0)
                        key = (rank, x["depth"] + y["depth"])
                        if best is None or key < best[0]:
                            best = (key, function, x, y, 1 if value == table_o else -1)
            if best is None:
                raise DeriveError(f"field {field}: no NOR2 or NAND2 of the adder's nets gives O at bit {bit}")
            _, function, x, y, polarity = best
            inputs = [describe(x["net"], registers), describe(y["net"], registers)]
            found[f"O{bit}"] = {"function": function, "inputs": inputs, "polarity": polarity}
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


def find_rewire(netlist, library, prefix, width, seed, taps, cuts, field):
    """The pin of bit 0's gate that reads NOT ovf, where bit 0 = NAND(.., NOT ovf).

    Bit 0 is ovf | (v0 & NOT unf), so a NAND2 of NOT ovf and a term that does
    not read ovf gives it. Where the new term NOT (ovf | s) replaces NOT ovf
    on that pin, bit 0 becomes ovf | s | (v0 & NOT unf), the new clamp for
    s = unf | (v16 & zero), and bit 0's own path keeps its gates.
    """
    cell, _ = netlist.driver[cuts[field]["net"]]
    master, connections = netlist.cells[cell]
    if not master.startswith("sg13g2_nand2_"):
        return None
    ovf = taps[field].get("ovfn") if taps[field]["ovf"]["polarity"] > 0 else taps[field]["ovf"]
    if ovf is None:
        return None
    for pin in ("A", "B"):
        if through_buffers(netlist, connections[pin]) == ovf["net"]:
            return {"cell": cell, "pin": pin, "net": netlist.resolve(connections[pin]), "source": ovf["net"]}
    return None


# ----------------------------------------------------------------------------
# Patch logic
# ----------------------------------------------------------------------------
# The new clamp raises exactly the sums v <= -8192 to -8191, whose old field
# is 0x2000 with bit 0 clear. With v the 17-bit sum ahead of the clamp, unf
# the old underflow (v < -8192, which implies v16) and zero = (v12..v1 all
# clear), read only for v in [-8192, -1], the new bit 0 is
#   out = bit0 | (v16 & (unf | zero))
# zero is the AND of NOT v1 and the early terms P(i+1) = O(i), so that only
# bit 0, v16, the underflow and, where synthesis merged it into the clamp,
# v1 are late (late_gates gives the late gates of each form). Where bit 0's
# gate is a NAND2 with NOT ovf on one pin, that pin takes NOT (ovf | s) with
# s = unf | (v16 & zero) and no slot multiplexer changes; elsewhere a spare
# strong buffer drives the four slot multiplexers in place of the base's
# bit 0 buffer. Each function lists the spare kinds that can stand for it,
# with their pins; a pin left out stays on its tie net.
FUNCTIONS = {
    "nor2":  [("nor2", {"A": 0, "B": 1}), ("aoi21", {"A1": 0, "A2": 0, "B1": 1})],
    "nand2": [("nand2", {"A": 0, "B": 1}), ("oai21", {"A1": 0, "A2": 0, "B1": 1})],
    "inv":   [("inv", {"A": 0}), ("nand2", {"A": 0, "B": 0}), ("nor2", {"A": 0, "B": 0})],
    "aoi21": [("aoi21", {"A1": 0, "A2": 1, "B1": 2})],
    "oai21": [("oai21", {"A1": 0, "A2": 1, "B1": 2})],
    # x AND NOT y: a multiplexer that selects its tied input A1 where y is true
    "andn":  [("mux2", {"A0": 0, "S": 1})],
    "xor2":  [("xor2", {"A": 0, "B": 1})],
    "buf":   [("buf", {"A": 0})],
}
OUTPUT_OF = {"nor2": "Y", "aoi21": "Y", "nand2": "Y", "oai21": "Y", "mux2": "X", "buf": "X", "inv": "Y",
             "xor2": "X"}

# An XOR2 whose nearest free spare lies further than this from its inputs is
# made of a NOR2 and an AOI21: AOI21(x, y, NOR(x, y)) = x ^ y
XOR_REACH = 150.0


def early_leaves(field, taps):
    """Leaf gates of the zero term, (name, function, inputs, output), and the leaf terms.

    A term is a net with its sense: +1 where the net is the term, -1 where it
    is the inverse. The leaves are p(i+1) = o(i) for i in 17..27, each the
    XOR of O(i), made by one NOR2 or NAND2, and P(i+1), and NOT v1 where it
    settles early; the XOR of O and P in their senses is the mismatch,
    inverted once for each of the two taken in the inverse sense.
    """
    gates = []
    terms = []
    for bit in list(ZERO_BITS)[:-1]:
        o = taps[field][f"O{bit}"]
        o_net = f"f{field}_o{bit}"
        gates.append((o_net, o["function"], [f"tap_{field}_{name}" for name in o["inputs"]], o_net))
        p_net = f"tap_{field}_P{bit + 1}"
        flips = (o["polarity"] < 0) + (taps[field][f"P{bit + 1}"]["polarity"] < 0)
        x_net = f"f{field}_x{bit}"
        gates.append((x_net, "xor2", [o_net, p_net], x_net))
        terms.append((x_net, 1 if flips % 2 else -1))
    if not taps[field]["z1"].get("late"):
        terms.append((f"tap_{field}_z1", taps[field]["z1"]["polarity"]))
    return gates, terms


# Fields whose bit 0 gate takes the patch on its NOT ovf pin, with that pin
REWIRES = {}


def late_gates(field, taps):
    """Late gates of one field, output first, and the sense in which they take the zero term.

    They read the zero term as the net zero_FIELD, and put the latest tap
    nearest to the output:
      m = NAND(v16, zero) where v1 is early, else NAND(NOT v1, NOR(NOT v16, NOT zero))
      q = NOR(bit0, unf);  out = NAND(q, m) = bit0 | unf | (v16 & NOT v1 & Z)
    A tap is taken in the sense that a gate needs where a net carries it so,
    else through a spare inverter.
    """
    gates = []

    def gate(name, function, inputs, output=None):
        gates.append((f"f{field}_{name}", function, inputs, output or f"f{field}_{name}"))
        return output or f"f{field}_{name}"

    def tap(name, wanted):
        for key in (name, name + "n"):
            if key in taps[field] and taps[field][key]["polarity"] == wanted:
                return f"tap_{field}_{key}"
        return gate(f"i{name}", "inv", [f"tap_{field}_{name}"])

    zero = f"zero_{field}"
    late_v1 = taps[field]["z1"].get("late")
    if field in REWIRES:
        # NOT (ovf | s) on the pin of bit 0's gate that read NOT ovf, with
        # s = unf | (v16 & zero) = OAI(NOT v16, NOT zero, NOT unf)
        gate("out", "andn", [tap("ovf", -1), f"f{field}_s"], f"out_{field}")
        gate("s", "oai21", [tap("v16", -1), zero, tap("unf", -1)])
        return gates, -1
    gate("out", "buf", [f"f{field}_new"], f"out_{field}")
    gate("new", "nand2", [f"f{field}_q", f"f{field}_m"])
    if late_v1:
        gate("m", "nand2", [tap("z1", 1), f"f{field}_vz"])
        gate("vz", "nor2", [tap("v16", -1), zero])
        sense = -1
    else:
        gate("m", "nand2", [tap("v16", 1), zero])
        sense = 1
    gate("q", "nor2", [tap("bit0", 1), tap("unf", 1)])
    return gates, sense


# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------
def position(dump, name):
    cell = dump.cells.get(name)
    if cell is None or not cell.placed:
        raise DeriveError(f"{name} is not a placed cell of the spare dump")
    return cell.x, cell.y


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def nearest_spare(spares, taken, function, target):
    """Nearest free spare that can stand for a function; another kind counts 20 um further."""
    best = None
    for rank, (kind, pins) in enumerate(FUNCTIONS[function]):
        free = [spare for spare in spares.values()
                if spare.kind == kind and spare.cell.placed and spare.cell.name not in taken]
        spare, distance = spare_report.Nearest(free).query(*target)
        if spare is not None and (best is None or distance + 20.0 * rank < best[0]):
            best = (distance + 20.0 * rank, spare, kind, pins, distance)
    return best


# A wire from a late tap loads a weak gate on the path of bit 0 itself, while
# the spare buffer drives the wire to the multiplexers: a micrometre from a
# late tap counts this many times one to the multiplexers
LATE_TAP_WEIGHT = 4.0

# A term of the zero tree that travels further than this is driven by a spare buf_8
BUFFER_REACH = 150.0


def choose_spares(taps, cuts, base, dump, spares):
    """A free spare for each patch gate, near the nets that it joins."""
    anchors = {}
    for field in (0, 1):
        for name, tap in taps[field].items():
            if "net" in tap:
                anchors[f"tap_{field}_{name}"] = position(dump, base.driver[tap["net"]][0])
    muxes = {field: [position(dump, REWIRES[field]["cell"])] if field in REWIRES else
             [position(dump, mux) for mux in cuts[field]["muxes"]] for field in (0, 1)}
    late = {field: late_gates(field, taps) for field in (0, 1)}

    # Home of each field's late gates: the cluster nearest to its late taps,
    # counting the wires to its slot multiplexers less, as the strong buffer
    # drives them. Both homes are chosen together, each field in a cluster of
    # its own, counting the distance of every late gate that its home cannot
    # hold.
    clusters = defaultdict(list)
    for spare in spares.values():
        if spare.kind not in ("tie", "flop") and spare.cell.placed:
            clusters[spare.cluster].append(spare)
    centres = {cluster: centroid([(spare.cell.x, spare.cell.y) for spare in members])
               for cluster, members in clusters.items()}
    late_taps = {}
    for field in (0, 1):
        names = ["v16", "unf", "bit0"] + (["z1"] if taps[field]["z1"].get("late") else [])
        late_taps[field] = [anchors[f"tap_{field}_{name}"] for name in names]

    def late_cost(field, cluster, taken):
        centre = centres[cluster]
        cost = LATE_TAP_WEIGHT * sum(manhattan(centre, point) for point in late_taps[field]) / len(late_taps[field]) \
            + sum(manhattan(centre, point) for point in muxes[field]) / len(muxes[field])
        taken = set(taken)
        for name, function, inputs, output in late[field][0]:
            best = nearest_spare(spares, taken, function, centre)
            if best is None:
                return None, taken
            taken.add(best[1].cell.name)
            cost += LATE_TAP_WEIGHT * best[4]
        return cost, taken

    ranked = {}
    for field in (0, 1):
        scores = []
        for cluster in clusters:
            cost, _ = late_cost(field, cluster, set())
            if cost is not None:
                scores.append((cost, cluster))
        ranked[field] = [cluster for _, cluster in sorted(scores)[:8]]
    best = None
    for first in ranked[0]:
        for second in ranked[1]:
            if first == second:
                continue
            for order in ((0, first, 1, second), (1, second, 0, first)):
                cost_a, taken = late_cost(order[0], order[1], set())
                cost_b, _ = late_cost(order[2], order[3], taken)
                if cost_a is None or cost_b is None:
                    continue
                if best is None or cost_a + cost_b < best[0]:
                    best = (cost_a + cost_b, {order[0]: order[1], order[2]: order[3]}, order[0])
    if best is None:
        raise DeriveError("no pair of spare clusters can hold the late gates")
    homes = best[1]
    for field in (0, 1):
        x, y = centres[homes[field]]
        tap_centre = centroid(late_taps[field])
        mux_centre = centroid(muxes[field])
        print(f"  field {field} home {homes[field]} at ({x:.1f}, {y:.1f}) um, late taps about"
              f" ({tap_centre[0]:.1f}, {tap_centre[1]:.1f}), multiplexers about ({mux_centre[0]:.1f}, {mux_centre[1]:.1f})")

    taken = set()
    chosen = []
    places = dict(anchors)

    def take(name, function, inputs, output, target):
        found = nearest_spare(spares, taken, function, target)
        if found is None:
            raise DeriveError(f"no free spare can stand for patch gate {name} ({function})")
        _, spare, kind, pins, distance = found
        taken.add(spare.cell.name)
        connections = {pin: inputs[index] for pin, index in pins.items()}
        connections[OUTPUT_OF[kind]] = output
        chosen.append({"name": name, "function": function, "spare": spare.cell.name, "kind": kind,
                       "master": spare.cell.master, "connections": connections, "distance": distance,
                       "place": (spare.cell.x, spare.cell.y)})
        places[output] = (spare.cell.x, spare.cell.y)
        print(f"  {name:<9} {function:<6} {kind:<6} {spare.cell.name:<30} at ({spare.cell.x:6.1f}, {spare.cell.y:6.1f}),"
              f" {distance:6.1f} um from ({target[0]:6.1f}, {target[1]:6.1f})")
        return output

    # the late gates first, at their homes, the output first, so that the
    # gates nearest to the multiplexers get the spares of their own kind
    field_order = [best[2], 1 - best[2]]
    for field in field_order:
        for name, function, inputs, output in late[field][0]:
            take(name, function, inputs, output, centres[homes[field]])

    # Then the leaves of the zero terms, both fields in turn, each leaf (its
    # O gate and its XOR) in one cluster, the nearest to its taps that holds
    # both; an XOR2 that the cluster lacks is made of a NOR2 and an AOI21
    # there.
    def cluster_spare(cluster, function):
        for rank, (kind, pins) in enumerate(FUNCTIONS[function]):
            for spare in sorted(clusters[cluster], key=lambda spare: spare.cell.name):
                if spare.kind == kind and spare.cell.name not in taken:
                    return spare, kind, pins
        return None

    def take_in(cluster, name, function, inputs, output):
        found = cluster_spare(cluster, function)
        if found is None:
            raise DeriveError(f"cluster {cluster} holds no free spare for {name} ({function})")
        spare, kind, pins = found
        taken.add(spare.cell.name)
        connections = {pin: inputs[index] for pin, index in pins.items()}
        connections[OUTPUT_OF[kind]] = output
        distance = manhattan(centroid([places[net] for net in inputs]), (spare.cell.x, spare.cell.y)) if inputs else 0.0
        chosen.append({"name": name, "function": function, "spare": spare.cell.name, "kind": kind,
                       "master": spare.cell.master, "connections": connections, "distance": distance,
                       "place": (spare.cell.x, spare.cell.y)})
        places[output] = (spare.cell.x, spare.cell.y)
        homes_of[output] = cluster
        print(f"  {name:<9} {function:<6} {kind:<6} {spare.cell.name:<30} at ({spare.cell.x:6.1f}, {spare.cell.y:6.1f}),"
              f" {distance:6.1f} um from its inputs")
        return output

    def holds(cluster, functions):
        saved = set(taken)
        try:
            for function in functions:
                found = cluster_spare(cluster, function)
                if found is None:
                    return False
                taken.add(found[0].cell.name)
            return True
        finally:
            taken.clear()
            taken.update(saved)

    homes_of = {}
    leaves = {field: early_leaves(field, taps) for field in (0, 1)}
    pending = {field: list(leaves[field][0]) for field in (0, 1)}
    while pending[0] or pending[1]:
        for field in field_order:
            if not pending[field]:
                continue
            o_gate, x_gate = pending[field][0], pending[field][1]
            del pending[field][:2]
            target = centroid([places[net] for net in o_gate[2]] + [places[x_gate[2][1]]])
            options = []
            for cluster in clusters:
                distance = manhattan(centres[cluster], target)
                if holds(cluster, [o_gate[1], "xor2"]):
                    options.append((distance, 0, cluster))
                elif holds(cluster, [o_gate[1], "nor2", "aoi21"]):
                    options.append((distance + 20.0, 1, cluster))
            if not options:
                raise DeriveError(f"no spare cluster holds the leaf {x_gate[0]}")
            _, split, cluster = min(options)
            take_in(cluster, *o_gate)
            name, function, inputs, output = x_gate
            if split:
                take_in(cluster, name + "n", "nor2", inputs, output + "n")
                take_in(cluster, name, "aoi21", [inputs[0], inputs[1], output + "n"], output)
            else:
                take_in(cluster, *x_gate)

    # The AND of the leaves: first within each cluster, so that the hops stay
    # short, then the clusters' terms, the nearest two first. Two terms of one
    # sense meet in a NAND2 (true terms) or a NOR2 (inverse terms), a term of
    # the other sense is inverted first. A term that travels further than
    # BUFFER_REACH to meet the other leaves through a spare buf_8 of its own
    # cluster where one is free.
    def nearest_cluster_with(point, functions):
        options = [(manhattan(centres[cluster], point), cluster) for cluster in clusters if holds(cluster, functions)]
        if not options:
            raise DeriveError(f"no spare cluster holds {functions}")
        return min(options)[1]

    def take_near(cluster, name, function, inputs, output):
        if not holds(cluster, [function]):
            cluster = nearest_cluster_with(centres[cluster], [function])
        return take_in(cluster, name, function, inputs, output)

    def combine(first, second, cluster, label):
        (net_a, sense_a), (net_b, sense_b) = first, second
        if sense_a != sense_b:
            net_b = take_near(homes_of.get(net_b) or cluster, f"{label}i", "inv", [net_b], f"{label}i")
            sense_b = -sense_b
        output = take_near(cluster, label, "nand2" if sense_a > 0 else "nor2", [net_a, net_b], label)
        return (output, -sense_a)

    for field in field_order:
        groups = defaultdict(list)
        for net, sense in leaves[field][1]:
            groups[homes_of.get(net)].append((net, sense))
        terms = []
        count = 0
        for cluster, members in sorted(groups.items(), key=lambda item: str(item[0])):
            while cluster is not None and len(members) > 1:
                members.sort(key=lambda term: term[1], reverse=True)
                same = [term for term in members if term[1] == members[0][1]]
                if len(same) < 2:
                    same = [term for term in members if term[1] == members[-1][1]]
                pair = same[:2] if len(same) > 1 else members[:2]
                for term in pair:
                    members.remove(term)
                members.append(combine(pair[0], pair[1], cluster, f"f{field}_c{count}"))
                count += 1
            terms += members
        # then the nearest two terms first, meeting in the cluster of the one
        # nearer to the home, a long wire driven by a spare buf_8
        home_point = centres[homes[field]]
        while len(terms) > 1:
            pair = min(((a, b) for i, a in enumerate(terms) for b in terms[i + 1:]),
                       key=lambda ab: (manhattan(places[ab[0][0]], places[ab[1][0]]), ab))
            for term in pair:
                terms.remove(term)
            near, far = sorted(pair, key=lambda term: manhattan(places[term[0]], home_point))
            cluster = homes_of.get(near[0]) or nearest_cluster_with(places[near[0]], ["nand2"])
            members = []
            for index, term in enumerate((near, far)):
                if manhattan(places[term[0]], centres[cluster]) > BUFFER_REACH and homes_of.get(term[0]) \
                        and holds(homes_of[term[0]], ["buf"]):
                    label = f"f{field}_c{count}b{index}"
                    term = (take_in(homes_of[term[0]], label, "buf", [term[0]], label), term[1])
                members.append(term)
            terms.append(combine(members[0], members[1], cluster, f"f{field}_c{count}"))
            count += 1
        net, sense = terms[0]
        zero = f"zero_{field}"
        if sense != late[field][1]:
            take_in(homes[field] if holds(homes[field], ["inv"]) else nearest_cluster_with(places[net], ["inv"]),
                    zero, "inv", [net], zero)
        else:
            for gate in chosen:
                for pin, value in gate["connections"].items():
                    if value == zero:
                        gate["connections"][pin] = net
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
            if field in REWIRES:
                cell, pin = REWIRES[field]["cell"], REWIRES[field]["pin"]
                master, connections = patched.cells[cell]
                patched.cells[cell] = (master, dict(connections, **{pin: f"eco_out_{field}"}))
                continue
            for mux in cuts[field]["muxes"]:
                master, connections = patched.cells[mux]
                patched.cells[mux] = (master, dict(connections, **{cuts[field]["pin"]: f"eco_out_{field}"}))
        for gate in cells:
            pins = {}
            for pin, net in gate["connections"].items():
                pins[pin] = patch_net(net)
            for pin in library[gate["master"]][1]:
                if pin not in pins:
                    pins[pin] = "1'b0"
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
        "# qreg FIELD NAME REGISTER NET: the register's output net",
        "# qgate FIELD NAME MASTER NET INPUT...: the output of the one MASTER cell whose inputs are the",
        "#   named taps' nets, buffers passed through",
        "# cut FIELD PIN REGISTER...: the pin of each slot's bit 0 multiplexer that takes the patch",
        "# rewire FIELD PIN SOURCE: the pin of the gate that drives bit 0 (tap bit0) that takes the",
        "#   patch in place of the net from SOURCE, buffers passed through",
        "# gate SPARE MASTER KIND PIN=NET ...: NET is tap_FIELD_NAME, out_FIELD or a patch net",
    ]
    for key, count in changed:
        lines.append(f"changed {key}")
    read = {net for gate in cells for net in gate["connections"].values() if net.startswith("tap_")}
    read |= {f"tap_{field}_bit0" for field in (0, 1)}
    for field in (0, 1):
        for name in reversed(list(taps[field])):
            tap = taps[field][name]
            if f"tap_{field}_{name}" in read and tap.get("kind") == "qgate":
                read |= {f"tap_{field}_{source}" for source in tap["inputs"]}
    for field in (0, 1):
        for name, tap in taps[field].items():
            if "net" not in tap or f"tap_{field}_{name}" not in read:
                continue
            if tap.get("kind") == "qreg":
                lines.append(f"qreg {field} {name} {tap['register']} {tap['net']}")
            elif tap.get("kind") == "qgate":
                lines.append(f"qgate {field} {name} {tap['master']} {tap['net']} {' '.join(tap['inputs'])}")
            else:
                lines.append(f"tap {field} {name} {tap['register']} {'/'.join(tap['path']) or '-'} {tap['net']} {tap['polarity']}")
        cut = cuts[field]
        if field in REWIRES:
            lines.append(f"rewire {field} {REWIRES[field]['pin']} {REWIRES[field]['source']}")
        else:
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
    early = find_early_taps(base, library, prefix, args.width, args.seed)
    for field in (0, 1):
        taps[field].update(early[field])
    cuts = {}
    for field in (0, 1):
        taps[field]["bit0"], cuts[field] = find_bit0(base, prefix, field)
        for name, tap in taps[field].items():
            if "net" not in tap:
                print(f"  field {field} {name:<4} {tap['function'].upper()} of {' and '.join(tap['inputs'])}"
                      f" {'+' if tap['polarity'] > 0 else '-'}")
                continue
            driver = base.driver[tap["net"]]
            if tap.get("kind") in ("qreg", "qgate"):
                source = "output of " + register_key(tap["register"], prefix) if tap["kind"] == "qreg" else \
                    tap["master"] + " of " + " and ".join(tap["inputs"])
                print(f"  field {field} {name:<6} {tap['net']:<28} {'+' if tap['polarity'] > 0 else '-'}"
                      f" {source:<46} driver {driver[0]}")
                continue
            print(f"  field {field} {name:<4} {tap['net']:<28} {'+' if tap['polarity'] > 0 else '-'}"
                  f" from {register_key(tap['register'], prefix):<16} {'/'.join(tap['path']):<14}"
                  f" driver {driver[0]} ({base.cells[driver[0]][0]}){' late' if tap.get('late') else ''}")
        print(f"  field {field} cut  {', '.join(mux + '/' + cuts[field]['pin'] for mux in cuts[field]['muxes'])}")
    for field in (0, 1):
        rewire = find_rewire(base, library, prefix, args.width, args.seed, taps, cuts, field)
        if rewire is not None and not taps[field]["z1"].get("late"):
            REWIRES[field] = rewire
            print(f"  field {field} rewire {rewire['cell']}/{rewire['pin']} from {rewire['net']} (NOT ovf)")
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
            # a name ending in * stands for every spare whose name starts so
            matched = [spare for spare in spares if spare == name or
                       (name.endswith("*") and spare.startswith(name[:-1]))]
            if not matched:
                raise DeriveError(f"{path}: {name} is no spare of the base")
            print(f"  avoided: {name} ({len(matched)} spares)")
            for spare in matched:
                spares.pop(spare)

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
