# ============================================================================
# mult_check_netlist.py: Liberty, netlist and Yosys JSON readers
# ============================================================================

import json
import re


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------
# Trees of tuples: ("var", name), ("const", 0 or 1), ("not", a),
# ("and", a, b), ("or", a, b), ("xor", a, b)

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = disjunction()
            if take() != ("op", ")"):
                raise CheckError(f"unbalanced function '{text}'")
        elif kind in ("var", "const"):
            node = (kind, value)
        else:
            raise CheckError(f"unreadable function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                node = ("and", node, primary())
            elif kind in ("var", "const") or (kind == "op" and value in "!("):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = conjunction()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise CheckError(f"unreadable function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def substitute(tree, inputs):
    kind = tree[0]
    if kind == "var":
        return inputs[tree[1]]
    if kind == "const":
        return tree
    if kind == "not":
        return ("not", substitute(tree[1], inputs))
    return (kind, substitute(tree[1], inputs), substitute(tree[2], inputs))


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.data_pin = None


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', re.S)


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    cells = {}
    stack = []
    cell = None
    pin = None
    words = []
    for token in LIBERTY_TOKEN.findall(text):
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        if token == "{":
            group = words[0] if words else ""
            argument = words[2].strip('"') if len(words) > 2 else ""
            stack.append(group)
            depth = len(stack)
            if group == "cell" and depth == 2:
                cell = Cell(argument)
                cells[argument] = cell
            elif group == "pin" and depth == 3 and cell is not None:
                pin = argument
            elif group in ("ff", "latch", "statetable") and depth == 3 and cell is not None:
                cell.state = group
            words = []
        elif token == "}":
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            group = stack.pop()
            if group == "cell" and len(stack) == 1:
                cell = None
            elif group == "pin" and len(stack) == 2:
                pin = None
            words = []
        elif token == ";":
            if len(words) >= 3 and words[1] == ":" and cell is not None:
                key, value = words[0], words[2].strip('"')
                depth = len(stack)
                if depth == 3 and stack[-1] == "pin" and pin is not None:
                    if key == "direction" and value == "input":
                        cell.inputs.add(pin)
                    elif key == "direction" and value == "output":
                        cell.outputs.setdefault(pin, None)
                    elif key == "function":
                        cell.outputs[pin] = value
                elif depth == 3 and stack[-1] == "ff" and key == "next_state":
                    cell.next_state = value
            words = []
        else:
            words.append(token)
    if stack:
        raise CheckError(f"{path}: unbalanced braces")
    for cell in cells.values():
        if cell.state == "ff" and cell.next_state:
            cell.data_pin = functional_data_pin(cell)
    return cells


def functional_data_pin(cell):
    # The scan enable is held low, so the next state must reduce to one pin
    tree = parse_function(cell.next_state)
    names = sorted(pin for pin in cell.inputs if pin in cell.next_state)
    for candidate in names:
        if candidate in ("SCE", "SCD"):
            continue
        agrees = True
        for row in range(1 << len(names)):
            values = {name: (row >> index) & 1 for index, name in enumerate(names)}
            if values.get("SCE", 0):
                continue
            if evaluate(tree, values) != values[candidate]:
                agrees = False
                break
        if agrees:
            return candidate
    return None


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(
    r"(\s+)|(//[^\n]*|/\*.*?\*/|\(\*.*?\*\))|\\(\S+)|(\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)"
    r"|(\d+)|([A-Za-z_][A-Za-z0-9_$]*)|([()\[\]{},;.:=#])|(.)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def constant_bits(text):
    width, value = text.replace(" ", "").split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise CheckError(f"constant {text} holds an unknown or floating bit")
    number = int(digits, base)
    return ["<1>" if (number >> bit) & 1 else "<0>" for bit in reversed(range(int(width)))]


class VerilogReader:
    def __init__(self, path):
        self.path = path
        try:
            self.text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(self.text):
            space, comment, escaped, sized, number, name, symbol, other = match.groups()
            if space or comment:
                continue
            if other:
                self.fail(match.start(), f"unparsed netlist text '{other}'")
            if escaped:
                self.tokens.append(("name", escaped, match.start()))
            elif name:
                self.tokens.append(("name", name, match.start()))
            elif sized:
                self.tokens.append(("constant", sized, match.start()))
            elif number:
                self.tokens.append(("number", number, match.start()))
            else:
                self.tokens.append(("symbol", symbol, match.start()))
        self.position = 0
        self.modules = {}
        while self.position < len(self.tokens):
            self.read_module()

    def fail(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return ("end", "", len(self.text))

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            wanted = value or kind or "more text"
            self.fail(token[2], f"unparsed netlist line, expected {wanted} at '{token[1]}'")
        self.position += 1
        return token

    def read_module(self):
        self.take("name", "module")
        module = Module(self.take("name")[1])
        if module.name in self.modules:
            self.fail(self.peek()[2], f"module {module.name} defined twice")
        self.modules[module.name] = module
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                module.ports.append(self.take("name")[1])
                if self.peek()[1] == ",":
                    self.take()
            self.take("symbol", ")")
        self.take("symbol", ";")
        while True:
            kind, word, offset = self.peek()
            if word == "endmodule":
                self.take()
                break
            if kind != "name":
                self.fail(offset, f"unparsed netlist line at '{word}'")
            if word in ("input", "output", "inout", "wire"):
                self.read_declaration(module)
            elif word == "assign":
                self.take()
                target = self.read_expression(module)
                self.take("symbol", "=")
                source = self.read_expression(module)
                self.take("symbol", ";")
                if len(target) != len(source):
                    self.fail(offset, "assignment widths differ")
                module.assigns.append((target, source, offset))
            else:
                self.read_instance(module)
        self.check_names(module)

    def read_declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take("number")[1])
            self.take("symbol", ":")
            lsb = int(self.take("number")[1])
            self.take("symbol", "]")
            bounds = (msb, lsb)
        while True:
            name = self.take("name")[1]
            previous = module.ranges.get(name, bounds)
            if previous != bounds:
                self.fail(self.peek()[2], f"{name} declared with two ranges")
            module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
            if self.take("symbol")[1] == ";":
                break

    def check_names(self, module):
        scalars = {name for name, bounds in module.ranges.items() if bounds is None}
        for name, bounds in module.ranges.items():
            if bounds is None:
                continue
            low, high = min(bounds), max(bounds)
            for index in range(low, high + 1):
                if f"{name}[{index}]" in scalars:
                    raise CheckError(f"{self.path}: module {module.name} declares both vector {name} "
                                     f"and scalar {name}[{index}]")

    def bits_of(self, module, name, offset):
        if name not in module.ranges:
            self.fail(offset, f"undeclared net {name}")
        bounds = module.ranges[name]
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def read_expression(self, module):
        kind, word, offset = self.take()
        if kind == "constant":
            return constant_bits(word)
        if word == "{":
            if self.peek()[0] == "number":
                count = int(self.take()[1])
                self.take("symbol", "{")
                inner = self.read_expression(module)
                self.take("symbol", "}")
                self.take("symbol", "}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.read_expression(module))
                if self.take("symbol")[1] == "}":
                    return bits
        if kind != "name":
            self.fail(offset, f"unparsed netlist expression at '{word}'")
        if self.peek()[1] != "[":
            return self.bits_of(module, word, offset)
        self.take()
        high = int(self.take("number")[1])
        low = high
        if self.peek()[1] == ":":
            self.take()
            low = int(self.take("number")[1])
        self.take("symbol", "]")
        bounds = module.ranges.get(word, "missing")
        if bounds == "missing" or bounds is None:
            self.fail(offset, f"bit select of non-vector {word}")
        step = -1 if high >= low else 1
        bits = []
        for index in range(high, low + step, step):
            if not min(bounds) <= index <= max(bounds):
                self.fail(offset, f"{word}[{index}] lies outside its range")
            bits.append(f"{word}[{index}]")
        return bits

    def read_instance(self, module):
        _, master, offset = self.take("name")
        if self.peek()[1] == "#":
            self.fail(offset, f"parameterised instance of {master}")
        name = self.take("name")[1]
        self.take("symbol", "(")
        connections = {}
        while self.peek()[1] != ")":
            self.take("symbol", ".")
            pin = self.take("name")[1]
            self.take("symbol", "(")
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.read_expression(module)
            self.take("symbol", ")")
            if pin in connections:
                self.fail(offset, f"pin {pin} of {name} connected twice")
            connections[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take("symbol", ")")
        end = self.take("symbol", ";")[2] + 1
        module.instances.append((master, name, connections, offset, end))


# ----------------------------------------------------------------------------
# Flat view of a netlist
# ----------------------------------------------------------------------------
class Netlist:
    """Cells of the flattened netlist with every net reduced to one name."""

    def __init__(self, path, top, cells):
        reader = VerilogReader(path)
        if top not in reader.modules:
            raise CheckError(f"{path}: no module {top}")
        self.reader = reader
        self.path = path
        self.parent = {}
        self.instances = []
        self.top = reader.modules[top]
        self.flatten(reader, self.top, "", path)
        self.resolve()
        self.inputs = {}
        for name in self.top.ports:
            if self.top.directions.get(name) == "input":
                for bit in reader.bits_of(self.top, name, 0):
                    self.inputs[self.find(bit)] = bit
        self.drivers = {}
        self.unknown = {}
        self.registers = {}
        self.duplicates = set()
        for master, name, pins in self.instances:
            cell = cells.get(master)
            if cell is None:
                for bits in pins.values():
                    for bit in bits:
                        self.unknown.setdefault(bit, (name, master))
                continue
            for pin, bits in pins.items():
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise CheckError(f"{path}: {name} connects pin {pin}, which {master} does not have")
                if len(bits) > 1:
                    raise CheckError(f"{path}: {name} connects {len(bits)} bits to pin {pin}")
            if cell.state is not None:
                key = register_name(name)
                if key in self.registers:
                    self.duplicates.add(key)
                self.registers[key] = (name, master, pins)
            for pin in cell.outputs:
                for bit in pins.get(pin, []):
                    if bit in ("<0>", "<1>"):
                        raise CheckError(f"{path}: output {pin} of {name} drives a constant")
                    if bit in self.drivers or bit in self.inputs:
                        raise CheckError(f"{path}: net {bit} has two drivers")
                    self.drivers[bit] = (name, master, pin, pins)

    def find(self, net):
        parent = self.parent
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(net, net) != root:
            parent[net], net = root, parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Constants always stay the representative of their class
        if second in ("<0>", "<1>"):
            first, second = second, first
        if first in ("<0>", "<1>") and second in ("<0>", "<1>"):
            raise CheckError(f"{self.path}: constant 0 joined to constant 1")
        self.parent[second] = first

    def flatten(self, reader, module, prefix, path):
        def local(bit):
            return bit if bit in ("<0>", "<1>") else prefix + bit

        for target, source, offset in module.assigns:
            for left, right in zip(target, source):
                self.join(local(left), local(right))
        for master, name, connections, offset, _ in module.instances:
            full_name = prefix + name
            if master in reader.modules:
                child = reader.modules[master]
                child_prefix = full_name + "."
                for pin, bits in connections.items():
                    if pin not in child.directions:
                        reader.fail(offset, f"{name} connects {pin}, which is no port of {master}")
                    port_bits = reader.bits_of(child, pin, offset)
                    if bits and len(bits) != len(port_bits):
                        reader.fail(offset, f"{name}.{pin} connects {len(bits)} bits to a {len(port_bits)}-bit port")
                    for inner, outer in zip(port_bits, bits):
                        self.join(child_prefix + inner, local(outer))
                self.flatten(reader, child, child_prefix, path)
            else:
                pins = {pin: [local(bit) for bit in bits] for pin, bits in connections.items()}
                self.instances.append((master, full_name, pins))

    def resolve(self):
        for index, (master, name, pins) in enumerate(self.instances):
            self.instances[index] = (master, name, {pin: [self.find(bit) for bit in bits]
                                                    for pin, bits in pins.items()})


REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


# The final netlist separates hierarchy levels with a slash, the
# synthesized one keeps them as modules, and the RTL uses dots
def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance).replace("/", ".")


# ----------------------------------------------------------------------------
# Yosys JSON of the elaborated RTL
# ----------------------------------------------------------------------------
GATES = {
    "$_BUF_": ("A",), "$_NOT_": ("A",), "$_AND_": ("A", "B"), "$_NAND_": ("A", "B"),
    "$_OR_": ("A", "B"), "$_NOR_": ("A", "B"), "$_XOR_": ("A", "B"), "$_XNOR_": ("A", "B"),
    "$_ANDNOT_": ("A", "B"), "$_ORNOT_": ("A", "B"), "$_MUX_": ("A", "B", "S"),
    "$_NMUX_": ("A", "B", "S"), "$_AOI3_": ("A", "B", "C"), "$_OAI3_": ("A", "B", "C"),
    "$_AOI4_": ("A", "B", "C", "D"), "$_OAI4_": ("A", "B", "C", "D"),
}

GATE_FUNCTIONS = {
    "$_BUF_": "A", "$_NOT_": "!A", "$_AND_": "A*B", "$_NAND_": "!(A*B)", "$_OR_": "A+B",
    "$_NOR_": "!(A+B)", "$_XOR_": "A^B", "$_XNOR_": "!(A^B)", "$_ANDNOT_": "A*!B",
    "$_ORNOT_": "A+!B", "$_MUX_": "(A*!S)+(B*S)", "$_NMUX_": "!((A*!S)+(B*S))",
    "$_AOI3_": "!((A*B)+C)", "$_OAI3_": "!((A+B)*C)", "$_AOI4_": "!((A*B)+(C*D))",
    "$_OAI4_": "!((A+B)*(C+D))",
}

# Flip-flops whose D pin is the whole next state (clock edge and
# asynchronous controls only)
PLAIN_FLOPS = re.compile(r"^\$_(DFF_[PN]|DFF_[PN][PN][01]|ALDFF_[PN][PN]|DFFSR_[PN][PN][PN])_$")


def flop_reset(kind, pins):
    """Asynchronous reset value of a flip-flop, or None without one."""
    if kind.startswith("$_DFF_") and len(kind) == 10:
        return kind[-2]
    if kind.startswith("$_ALDFF_"):
        value = pins["AD"][0]
        return value if value in ("0", "1") else f"load {value}"
    if kind.startswith("$_DFFSR_"):
        return f"set and reset {kind}"
    return None


class ElaboratedDesign:
    """Gate-level RTL from write_json, with bits named by their wires."""

    def __init__(self, path, top):
        try:
            data = json.load(open(path))
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read {path}: {error}")
        if top not in data.get("modules", {}):
            raise CheckError(f"{path}: no module {top}")
        module = data["modules"][top]
        self.path = path
        self.names = {}
        self.bit_names = {}
        self.aliases = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            bits = net["bits"]
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                position = offset + (len(bits) - 1 - index if upto else index)
                key = f"{name}[{position}]" if len(bits) > 1 or offset else name
                self.names[key] = bit
                self.bit_names.setdefault(bit, key)
                self.aliases.setdefault(bit, []).append(key)
        self.inputs = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, str):
                        continue
                    key = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                    self.inputs[bit] = key
        self.drivers = {}
        self.registers = {}
        self.blackboxes = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            pins = cell["connections"]
            if kind in GATES:
                outputs = ["Y"]
            elif kind.startswith("$_") and PLAIN_FLOPS.match(kind):
                outputs = ["Q"]
                self.registers[pins["Q"][0]] = (name, flop_reset(kind, pins), pins["D"][0])
            else:
                directions = cell.get("port_directions", {})
                outputs = [pin for pin, way in directions.items() if way == "output"]
                self.blackboxes[name] = kind
            for pin in outputs:
                for bit in pins.get(pin, []):
                    if isinstance(bit, str):
                        continue
                    if bit in self.drivers:
                        raise CheckError(f"{path}: bit {bit} has two drivers")
                    self.drivers[bit] = (name, kind, pin, pins)
