#!/usr/bin/env python3
# ============================================================================
# mult_check.py: full proof of undecided multiplier registers
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from collections import OrderedDict
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mult_check_netlist import (CheckError, ElaboratedDesign, GATE_FUNCTIONS, Netlist,  # noqa: E402
                                parse_function, read_liberty, register_name, substitute)

FLOW = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIB = f"{FLOW}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIBS = [
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_slow_1p08V_125C.lib"
    for name in ("RM_IHPSG13_1P_256x32_c2_bm_bist",
                 "RM_IHPSG13_1P_512x64_c2_bm_bist",
                 "RM_IHPSG13_2P_256x32_c2_bm_bist")
]

# Operands of the partial product registers, signed on both sides
PRODUCTS = {
    "partial_ii": {"u_lane": ("weight_i", "sample_i"), "u_feed_path": ("shaped_i", "shaped_gain_i")},
    "partial_qq": {"u_lane": ("weight_q", "sample_q"), "u_feed_path": ("shaped_q", "shaped_gain_q")},
    "partial_iq": {"u_lane": ("weight_i", "sample_q"), "u_feed_path": ("shaped_i", "shaped_gain_q")},
    "partial_qi": {"u_lane": ("weight_q", "sample_i"), "u_feed_path": ("shaped_q", "shaped_gain_i")},
}

# Leaves set case by case where a cone is too wide to simulate. With the
# fraction fixed, the multiplier has a constant operand and each ABC miter
# closes in seconds, while the whole miter does not close in minutes.
SPLITS = {"shaped_gain_i": "word_fraction", "shaped_gain_q": "word_fraction"}

POINT_LINE = re.compile(r"^undecided registers (\S+)\[(\d+)\]$")


class Report:
    """Lines of the run, printed at once and kept for the report file."""

    def __init__(self):
        self.lines = []
        self.path = None

    def __call__(self, text=""):
        print(text)
        sys.stdout.flush()
        self.lines.append(text)

    def save(self):
        if self.path:
            with open(self.path, "w") as file:
                file.write("\n".join(self.lines) + "\n")


say = Report()


def fail(message):
    say(f"FAIL  {message}")
    say.save()
    sys.exit(1)


# ----------------------------------------------------------------------------
# Undecided points
# ----------------------------------------------------------------------------
def read_points(path):
    groups = OrderedDict()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = POINT_LINE.match(line.strip())
        if not match:
            raise CheckError(f"{path}:{number}: unreadable point '{line.strip()}'")
        bits = groups.setdefault(match.group(1), [])
        if int(match.group(2)) in bits:
            raise CheckError(f"{path}:{number}: point listed twice")
        bits.append(int(match.group(2)))
    if not groups:
        raise CheckError(f"{path}: no points")
    return groups


# ----------------------------------------------------------------------------
# Elaborated RTL
# ----------------------------------------------------------------------------
def elaborate(files, top, liberty, work, timeout):
    sources = [os.path.abspath(path) for path in files]
    for path in [*sources, *SRAM_LIBS]:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    json_path = os.path.join(work, "rtl.json")
    # Plain techmap turns $mul into an array multiplier. No booth, alumacc or
    # opt pass runs, so the RTL side shares no mapping with the netlist.
    script = "; ".join([
        "read_liberty -lib " + " ".join([os.path.abspath(liberty), *SRAM_LIBS]),
        f"read_slang --top {top} " + " ".join(sources),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "delete t:$check t:$print",
        "memory_collect",
        "memory_map",
        "opt_clean",
        "dffunmap",
        "techmap",
        "opt_clean",
        f"write_json {json_path}",
    ])
    log = os.path.join(work, "rtl_yosys.log")
    run_tool(["yosys", "-q", "-l", log, "-p", script], work, timeout, "yosys elaboration", log)
    design = ElaboratedDesign(json_path, top)

    # About 90 MB, written again by every run
    os.remove(json_path)
    return design


def run_tool(command, work, timeout, label, log=None):
    try:
        result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{label} timed out after {timeout} s")
    except OSError as error:
        raise CheckError(f"{label} cannot start: {error.strerror}")
    if result.returncode != 0:
        tail = result.stdout.strip().splitlines()[-3:]
        raise CheckError(f"{label} stopped with exit {result.returncode}"
                         + (f", see {log}" if log else "") + "".join(f"\n      {line}" for line in tail))
    return result.stdout


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
class Cone:
    def __init__(self):
        self.nodes = []
        self.trees = {}
        self.leaves = set()
        self.outputs = []


def walk(roots, expand):
    """Post-order walk; expand(key) gives (tree over child keys, children)."""
    cone = Cone()
    state = {}
    for root in roots:
        stack = [(root, False)]
        while stack:
            key, ready = stack.pop()
            if ready:
                state[key] = "done"
                cone.nodes.append(key)
                continue
            if state.get(key) == "done":
                continue
            if state.get(key) == "open":
                raise CheckError(f"combinational loop through {key}")
            tree, children = expand(key)
            cone.trees[key] = tree
            cone.leaves.update(tree_leaves(tree))
            if tree[0] == "leaf":
                state[key] = "done"
                cone.nodes.append(key)
                continue
            state[key] = "open"
            stack.append((key, True))
            for child in children:
                if state.get(child) != "done":
                    stack.append((child, False))
    cone.outputs = list(roots)
    return cone


def tree_leaves(tree):
    if tree[0] == "leaf":
        return {tree[1]}
    if tree[0] in ("var", "const"):
        return set()
    found = set()
    for branch in tree[1:]:
        found |= tree_leaves(branch)
    return found


def tree_variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] in ("leaf", "const"):
        return set()
    found = set()
    for branch in tree[1:]:
        found |= tree_variables(branch)
    return found


class NetlistSide:
    def __init__(self, netlist, cells, rtl):
        self.netlist = netlist
        self.cells = cells
        self.rtl = rtl
        self.functions = {}

    def leaf_register(self, instance, net):
        rtl = self.rtl
        if register_name(instance) in self.netlist.duplicates:
            raise CheckError(f"{self.netlist.path}: two flip-flops are named {register_name(instance)}")
        for name in (register_name(instance), net.replace("/", ".")):
            bit = rtl.names.get(name)
            if bit is not None and bit in rtl.registers:
                return bit
        raise CheckError(f"{self.netlist.path}: leaf register {register_name(instance)} "
                         f"has no register of that name in the RTL")

    def expand(self, net):
        if net in ("<0>", "<1>"):
            return ("const", int(net[1])), []
        netlist = self.netlist
        if net in netlist.inputs:
            port = netlist.inputs[net]
            bit = self.rtl.names.get(port)
            if bit is None or bit not in self.rtl.inputs:
                raise CheckError(f"{netlist.path}: input {port} has no input of that name in the RTL")
            return ("leaf", bit), []
        driver = netlist.drivers.get(net)
        if driver is None:
            if net in netlist.unknown:
                name, master = netlist.unknown[net]
                raise CheckError(f"{netlist.path}: net {net} comes from {name}, "
                                 f"unknown cell function {master}")
            raise CheckError(f"{netlist.path}: net {net} has no driver")
        name, master, pin, pins = driver
        cell = self.cells[master]
        function = cell.outputs.get(pin)
        if cell.state is not None:
            if function not in ("IQ", "IQN"):
                raise CheckError(f"{netlist.path}: {name} output {pin} has unknown function {function}")
            leaf = ("leaf", self.leaf_register(name, net))
            return (leaf if function == "IQ" else ("not", leaf)), []
        if function is None:
            raise CheckError(f"{netlist.path}: unknown cell function {master} pin {pin}")
        key = (master, pin)
        if key not in self.functions:
            tree = parse_function(function)
            unknown = tree_variables(tree) - cell.inputs
            if unknown:
                raise CheckError(f"{master} function of {pin} uses unknown pins {sorted(unknown)}")
            self.functions[key] = (tree, sorted(tree_variables(tree)))
        tree, used = self.functions[key]
        inputs = {}
        for input_pin in used:
            bits = pins.get(input_pin, [])
            if len(bits) != 1:
                raise CheckError(f"{netlist.path}: {name} pin {input_pin} is not connected")
            inputs[input_pin] = ("var", bits[0])
        return substitute(tree, inputs), [value[1] for value in inputs.values()]

    def register_input(self, register):
        entry = self.netlist.registers.get(register)
        if entry is None:
            raise CheckError(f"{self.netlist.path}: no flip-flop {register}")
        if register in self.netlist.duplicates:
            raise CheckError(f"{self.netlist.path}: two flip-flops are named {register}")
        name, master, pins = entry
        cell = self.cells[master]
        if cell.data_pin is None:
            raise CheckError(f"{self.netlist.path}: {master} has no functional data pin with scan enable low")
        bits = pins.get(cell.data_pin, [])
        if len(bits) != 1:
            raise CheckError(f"{self.netlist.path}: {name} pin {cell.data_pin} is not connected")
        return bits[0]


class RtlSide:
    def __init__(self, rtl):
        self.rtl = rtl
        self.functions = {kind: parse_function(text) for kind, text in GATE_FUNCTIONS.items()}
        self.replacements = {}

    def expand(self, bit):
        if isinstance(bit, tuple):
            return ("leaf", bit), []
        if bit in ("0", "1"):
            return ("const", int(bit)), []
        rtl = self.rtl
        if bit in self.replacements:
            return self.replacements[bit], []
        if bit in rtl.inputs or bit in rtl.registers:
            return ("leaf", bit), []
        driver = rtl.drivers.get(bit)
        if driver is None:
            raise CheckError(f"RTL bit {rtl.bit_names.get(bit, bit)} has no driver")
        name, kind, pin, pins = driver
        if kind not in self.functions:
            raise CheckError(f"RTL cone reaches {kind} cell {name}")
        inputs = {}
        for input_pin, bits in pins.items():
            if input_pin == "Y":
                continue
            source = bits[0]
            # Every undefined bit is a free leaf of its own, so a proof holds
            # for any value that synthesis chose for it.
            if source in ("x", "z"):
                source = ("undefined", name, input_pin)
            inputs[input_pin] = ("var", source)
        return substitute(self.functions[kind], inputs), [value[1] for value in inputs.values()]

    def register_input(self, bit):
        return self.rtl.registers[bit][2]

    def cone(self, bits):
        return walk([self.register_input(bit) for bit in bits], self.expand)


def leaf_name(rtl, leaf):
    if isinstance(leaf, tuple):
        return f"undefined:{leaf[1]}.{leaf[2]}"
    return rtl.bit_names.get(leaf, str(leaf))


# ----------------------------------------------------------------------------
# Bit-parallel exhaustive simulation
# ----------------------------------------------------------------------------
C_HEADER = r"""
#include <pthread.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>

#define OUTER_BITS %(outer)d
#define WORDS (1ULL << OUTER_BITS)
#define CHUNK 4096ULL
#define COMPARISONS %(comparisons)d

static uint64_t next_word;

typedef struct {
  uint64_t first[COMPARISONS];
  uint64_t lanes[COMPARISONS];
} result_t;

static const uint64_t pattern[6] = {
  0xAAAAAAAAAAAAAAAAULL, 0xCCCCCCCCCCCCCCCCULL, 0xF0F0F0F0F0F0F0F0ULL,
  0xFF00FF00FF00FF00ULL, 0xFFFF0000FFFF0000ULL, 0xFFFFFFFF00000000ULL
};

static void note(result_t *result, int comparison, uint64_t word, uint64_t lanes) {
  if (lanes && word < result->first[comparison]) {
    result->first[comparison] = word;
    result->lanes[comparison] = lanes;
  }
}
"""

C_MAIN = r"""
int main(int argc, char **argv) {
  int threads = argc > 1 ? atoi(argv[1]) : 1;
  if (threads < 1 || threads > 64) {
    fprintf(stderr, "bad thread count\n");
    return 2;
  }
  pthread_t handle[64];
  result_t *results = calloc(threads, sizeof(result_t));
  if (!results) {
    return 2;
  }
  for (int t = 0; t < threads; t++) {
    if (pthread_create(&handle[t], NULL, worker, &results[t]) != 0) {
      fprintf(stderr, "cannot start thread\n");
      return 2;
    }
  }
  for (int t = 0; t < threads; t++) {
    pthread_join(handle[t], NULL);
  }
  printf("words %llu\n", (unsigned long long)WORDS);
  for (int c = 0; c < COMPARISONS; c++) {
    uint64_t first = UINT64_MAX, lanes = 0;
    for (int t = 0; t < threads; t++) {
      if (results[t].first[c] < first) {
        first = results[t].first[c];
        lanes = results[t].lanes[c];
      }
    }
    if (first != UINT64_MAX) {
      printf("mismatch %d %llu %d\n", c, (unsigned long long)first, __builtin_ctzll(lanes));
    }
  }
  printf("done\n");
  return 0;
}
"""


def c_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "leaf":
        return names[("leaf", tree[1])]
    if kind == "const":
        return "~0ULL" if tree[1] else "0ULL"
    if kind == "not":
        return f"~{c_expression(tree[1], names)}"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({c_expression(tree[1], names)} {symbol} {c_expression(tree[2], names)})"


def cone_code(cone, prefix, names, lines):
    for index, key in enumerate(cone.nodes):
        tree = cone.trees[key]
        if tree[0] == "leaf":
            names[key] = names[("leaf", tree[1])]
            continue
        variable = f"{prefix}{index}"
        lines.append(f"      const uint64_t {variable} = {c_expression(tree, names)};")
        names[key] = variable
    return [names[key] for key in cone.outputs]


def simulation_source(leaves, cones, comparisons, product):
    outer = max(len(leaves) - 6, 0)
    lines = [C_HEADER % {"outer": outer, "comparisons": len(comparisons)}]
    lines.append("static void *worker(void *argument) {")
    lines.append("  result_t *result = argument;")
    lines.append("  for (int c = 0; c < COMPARISONS; c++) result->first[c] = UINT64_MAX;")
    if product:
        width_a, width_b, product_bits = product
        lines.append(f"  uint64_t table[{product_bits}];")
    lines.append("  for (;;) {")
    lines.append("    uint64_t start = __atomic_fetch_add(&next_word, CHUNK, __ATOMIC_RELAXED);")
    lines.append("    if (start >= WORDS) break;")
    lines.append("    uint64_t end = start + CHUNK < WORDS ? start + CHUNK : WORDS;")
    lines.append("    for (uint64_t w = start; w < end; w++) {")
    names = {}
    for index, leaf in enumerate(leaves):
        variable = f"x{index}"
        names[("leaf", leaf)] = variable
        if index < 6:
            lines.append(f"      const uint64_t {variable} = pattern[{index}];")
        else:
            lines.append(f"      const uint64_t {variable} = -((w >> {index - 6}) & 1ULL);")
    outputs = [cone_code(cone, f"{prefix}", dict(names), lines) for prefix, cone in cones]

    if product:
        # Operand a takes leaves 0 to width_a - 1, so its low six bits are the
        # lane number, and operand b follows. Lane products lie b apart, so
        # one table of lane * b serves every word with the same b.
        high_mask = (1 << (width_a - 6)) - 1
        lines.append(f"      const int64_t b = (int64_t)(((w >> {width_a - 6}) & {(1 << width_b) - 1}ULL) "
                     f"^ {1 << (width_b - 1)}ULL) - {1 << (width_b - 1)}LL;")
        lines.append(f"      if (w == start || (w & {high_mask}ULL) == 0) {{")
        lines.append(f"        for (int k = 0; k < {product_bits}; k++) table[k] = 0;")
        lines.append("        for (int j = 0; j < 64; j++) {")
        lines.append("          uint64_t value = (uint64_t)(j * b);")
        lines.append(f"          for (int k = 0; k < {product_bits}; k++) table[k] |= ((value >> k) & 1ULL) << j;")
        lines.append("        }")
        lines.append("      }")
        lines.append(f"      const int64_t a = (int64_t)(((w & {high_mask}ULL) << 6) ^ {1 << (width_a - 1)}ULL) "
                     f"- {1 << (width_a - 1)}LL;")
        lines.append("      const uint64_t base = (uint64_t)(a * b);")
        lines.append("      uint64_t carry = 0;")
        for k in range(product_bits):
            lines.append(f"      const uint64_t c{k} = -((base >> {k}) & 1ULL);")
            lines.append(f"      const uint64_t e{k} = table[{k}] ^ c{k} ^ carry;")
            if k + 1 < product_bits:
                lines.append(f"      carry = (table[{k}] & c{k}) | (carry & (table[{k}] ^ c{k}));")

    def term(item):
        if item[0] == "out":
            return outputs[item[1]][item[2]]
        if item[0] == "const":
            return "~0ULL" if item[1] else "0ULL"
        return f"e{item[1]}"

    differences = [f"({term(left)} ^ {term(right)})" for left, right in comparisons]
    lines.append("      const uint64_t any = " + " | ".join(differences) + ";")
    lines.append("      if (any) {")
    for index, difference in enumerate(differences):
        lines.append(f"        note(result, {index}, w, {difference});")
    lines.append("      }")
    lines.append("    }")
    lines.append("  }")
    lines.append("  return NULL;")
    lines.append("}")
    lines.append(C_MAIN)
    return "\n".join(lines) + "\n"


def simulate(name, leaves, cones, comparisons, product, args, work):
    """Failing (word, lane) of each comparison, or None where it always holds."""
    c_path = os.path.join(work, f"{name}.c")
    binary = os.path.join(work, name)
    with open(c_path, "w") as file:
        file.write(simulation_source(leaves, cones, comparisons, product))
    if os.path.exists(binary):
        os.remove(binary)
    run_tool(["gcc", "-O2", "-pthread", "-o", binary, c_path], work, args.timeout, f"gcc of {name}")
    output = run_tool([binary, str(args.threads)], work, args.timeout, f"simulation of {name}")
    lines = output.splitlines()
    if not lines or lines[-1] != "done" or not lines[0].startswith("words "):
        raise CheckError(f"simulation of {name} gave no complete result")
    if int(lines[0].split()[1]) != 1 << max(len(leaves) - 6, 0):
        raise CheckError(f"simulation of {name} covered {lines[0].split()[1]} words")
    results = [None] * len(comparisons)
    for line in lines[1:-1]:
        fields = line.split()
        if len(fields) != 4 or fields[0] != "mismatch":
            raise CheckError(f"simulation of {name} printed '{line}'")
        results[int(fields[1])] = (int(fields[2]), int(fields[3]))
    return results


def leaf_values(leaves, word, lane):
    return [(lane >> position) & 1 if position < 6 else (word >> (position - 6)) & 1
            for position in range(len(leaves))]


# ----------------------------------------------------------------------------
# SAT miter through ABC
# ----------------------------------------------------------------------------
def blif_body(cone, leaves, split):
    """Gates of a cone in BLIF, reading x<n> for free leaves and s<n> for
    the leaves that each case of a split sets to a constant."""
    names = {("leaf", leaf): f"x{index}" for index, leaf in enumerate(leaves)}
    for index, leaf in enumerate(split):
        names[("leaf", leaf)] = f"s{index}"
    lines = []
    counter = [0]

    def lower(tree):
        kind = tree[0]
        if kind == "var":
            return names[tree[1]]
        if kind == "leaf":
            return names[("leaf", tree[1])]
        counter[0] += 1
        target = f"t{counter[0]}"
        if kind == "const":
            lines.append(f".names {target}" + ("\n1" if tree[1] else ""))
        elif kind == "not":
            lines.append(f".names {lower(tree[1])} {target}\n0 1")
        else:
            left = lower(tree[1])
            right = lower(tree[2])
            cover = {"and": "11 1", "or": "1- 1\n-1 1", "xor": "10 1\n01 1"}[kind]
            lines.append(f".names {left} {right} {target}\n{cover}")
        return target

    for key in cone.nodes:
        tree = cone.trees[key]
        names[key] = lower(tree) if tree[0] != "leaf" else names[("leaf", tree[1])]
    for index, key in enumerate(cone.outputs):
        lines.append(f".names {names[key]} y{index}\n1 1")
    lines.append(".end")
    return "\n".join(lines) + "\n"


def blif_case(model, body, leaves, outputs, split_values):
    lines = [f".model {model}", ".inputs " + " ".join(f"x{index}" for index in range(len(leaves))),
             ".outputs " + " ".join(f"y{index}" for index in range(outputs))]
    for index, value in enumerate(split_values):
        lines.append(f".names s{index}" + ("\n1" if value else ""))
    return "\n".join(lines) + "\n" + body


def abc_case(name, first, second, args, work):
    command = f"miter {first} {second}; strash; &get; &cec -m -T {args.sat_timeout}"
    try:
        result = subprocess.run(["yosys-abc", "-c", command], cwd=work, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=args.sat_timeout + 60)
    except subprocess.TimeoutExpired:
        return "undecided"
    with open(os.path.join(work, f"{name}.abc.log"), "w") as file:
        file.write(result.stdout)
    if result.returncode != 0 or re.search(r"failed|[Ee]rror", result.stdout):
        raise CheckError(f"ABC stopped on {name}, see {os.path.join(work, name + '.abc.log')}")
    if re.search(r"^Networks are equivalent", result.stdout, re.M):
        for path in (first, second):
            os.remove(path)
        return "equivalent"
    if re.search(r"NOT EQUIVALENT", result.stdout):
        return "different"
    return "undecided"


def prove_with_abc(name, leaves, first, second, split, args, work):
    """Miter of two cones in ABC, once for every value of the split leaves."""
    free = [leaf for leaf in leaves if leaf not in set(split)]
    bodies = [blif_body(cone, free, split) for cone in (first, second)]
    outputs = len(first.outputs)
    cases = 1 << len(split)
    jobs = []
    for case in range(cases):
        values = [(case >> index) & 1 for index in range(len(split))]
        paths = []
        for model, body in zip(("first", "second"), bodies):
            path = os.path.join(work, f"{name}.{case}.{model}.blif")
            with open(path, "w") as file:
                file.write(blif_case(model, body, free, outputs, values))
            paths.append(path)
        jobs.append((f"{name}.{case}", paths))
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(lambda job: abc_case(job[0], *job[1], args, work), jobs))
    return results


# ----------------------------------------------------------------------------
# Registers without a flip-flop in the netlist
# ----------------------------------------------------------------------------
class Checker:
    def __init__(self, args, rtl, netlist, cells, work):
        self.args = args
        self.rtl = rtl
        self.netlist = netlist
        self.net_side = NetlistSide(netlist, cells, rtl)
        self.rtl_side = RtlSide(rtl)
        self.work = work
        self.removed = {}

    def rtl_register(self, name):
        bit = self.rtl.names.get(name)
        if bit is None or bit not in self.rtl.registers:
            raise CheckError(f"RTL has no register {name}")
        return bit

    def in_netlist(self, bit):
        return any(name in self.netlist.registers for name in self.rtl.aliases.get(bit, []))

    def name(self, bit):
        for alias in self.rtl.aliases.get(bit, []):
            if alias in self.netlist.registers:
                return alias
        return leaf_name(self.rtl, bit)

    def resolve_removed(self, bit):
        """Prove that a register missing from the netlist repeats a constant
        or another bit of its own vector, which synthesis kept in its place."""
        rtl = self.rtl
        _, reset, _ = rtl.registers[bit]
        vector, _, index = self.name(bit).rpartition("[")
        candidates = []
        for value in (0, 1):
            if reset is None or reset == str(value):
                candidates.append(("const", value))
        others = []
        for other_name in rtl.names:
            if other_name.startswith(vector + "[") and other_name != self.name(bit):
                other = rtl.names[other_name]
                if other in rtl.registers and self.in_netlist(other) and rtl.registers[other][1] == reset:
                    others.append(other)
        own = int(index.rstrip("]")) if vector else 0
        others.sort(key=lambda other: abs(int(self.name(other).rpartition("[")[2].rstrip("]")) - own))
        candidates += [("register", other) for other in others]
        if not candidates:
            return None, "no constant or kept bit of its vector shares its reset"

        roots = [bit] + [item[1] for item in candidates if item[0] == "register"]
        cone = self.rtl_side.cone(roots)
        leaves = sorted(cone.leaves, key=self.name)
        label = "removed_" + re.sub(r"[^A-Za-z0-9_]+", "_", self.name(bit)).strip("_")
        if len(leaves) <= self.args.exhaustive_limit:
            comparisons = []
            position = 1
            for item in candidates:
                if item[0] == "const":
                    comparisons.append((("out", 0, 0), item))
                else:
                    comparisons.append((("out", 0, 0), ("out", 0, position)))
                    position += 1
            results = simulate(label, leaves, [("r", cone)], comparisons, None, self.args, self.work)
            for item, result in zip(candidates, results):
                if result is None:
                    return item, f"exhaustive over {len(leaves)} leaves"
            return None, f"equals no constant or kept bit of its vector over {len(leaves)} leaves"
        for item in candidates:
            first = Cone()
            first.nodes, first.trees, first.outputs = cone.nodes, cone.trees, [cone.outputs[0]]
            if item[0] == "const":
                second = walk(["0" if item[1] == 0 else "1"], self.rtl_side.expand)
            else:
                second = Cone()
                second.nodes, second.trees = cone.nodes, cone.trees
                second.outputs = [self.rtl_side.register_input(item[1])]
            if prove_with_abc(label, leaves, first, second, [], self.args, self.work) == ["equivalent"]:
                return item, "ABC miter"
        return None, "no candidate proved by ABC"

    def find_removed(self, groups):
        """Registers of the points and of their RTL cones that the netlist lacks."""
        points = set()
        pending = []
        for register, bits in groups.items():
            for bit in bits:
                rtl_bit = self.rtl_register(f"{register}[{bit}]")
                points.add(rtl_bit)
                if not self.in_netlist(rtl_bit):
                    pending.append(rtl_bit)
                for leaf in self.rtl_side.cone([rtl_bit]).leaves:
                    if not isinstance(leaf, tuple) and leaf in self.rtl.registers and not self.in_netlist(leaf):
                        pending.append(leaf)
        for bit in dict.fromkeys(pending):
            item, how = self.resolve_removed(bit)
            self.removed[bit] = (item, how)
            if item is None:
                if bit in points:
                    continue
                raise CheckError(f"leaf register {self.name(bit)} has no flip-flop in the netlist, "
                                 f"and its RTL next state {how}")
            if item[0] == "const":
                self.rtl_side.replacements[bit] = ("const", item[1])
                say(f"no flip-flop {self.name(bit)} in the netlist: its RTL next state is constant "
                    f"{item[1]} ({how}), so the RTL cones read {item[1]} in its place")
            else:
                self.rtl_side.replacements[bit] = ("leaf", item[1])
                say(f"no flip-flop {self.name(bit)} in the netlist: its RTL next state equals that of "
                    f"{self.name(item[1])} ({how}), so the RTL cones read {self.name(item[1])} in its place")

    # ------------------------------------------------------------------------
    # One register of the point list
    # ------------------------------------------------------------------------
    def check_register(self, register, bits, label):
        rtl = self.rtl
        record = {"register": register, "bits": len(bits), "proved": [], "failed": {},
                  "undecided": {}, "redundant": {}, "seconds": 0.0}
        kept = []
        for bit in bits:
            rtl_bit = self.rtl_register(f"{register}[{bit}]")
            if self.in_netlist(rtl_bit):
                kept.append((bit, rtl_bit))
                continue
            item, how = self.removed[rtl_bit]
            if item is None:
                record["failed"][bit] = f"no flip-flop in the netlist, and its RTL next state {how}"
            else:
                replacement = f"constant {item[1]}" if item[0] == "const" else f"that of {self.name(item[1])}"
                record["redundant"][bit] = f"no flip-flop in the netlist, RTL next state is {replacement}"
        record["leaves"] = 0
        record["netlist_cells"] = record["rtl_gates"] = 0
        record["method"] = "-"
        if not kept:
            return record

        names = [f"{register}[{bit}]" for bit, _ in kept]
        net_cone = walk([self.net_side.register_input(name) for name in names], self.net_side.expand)
        rtl_cone = self.rtl_side.cone([rtl_bit for _, rtl_bit in kept])
        operands = product_operands(rtl, register)
        leaves = list(operands[0] + operands[1]) if operands else []
        extra = (net_cone.leaves | rtl_cone.leaves) - set(leaves)
        leaves += sorted(extra, key=self.name)
        record["leaves"] = len(leaves)
        record["netlist_cells"] = sum(1 for key in net_cone.nodes if net_cone.trees[key][0] != "leaf")
        record["rtl_gates"] = sum(1 for key in rtl_cone.nodes if rtl_cone.trees[key][0] != "leaf")
        safe = f"{label}_" + re.sub(r"[^A-Za-z0-9_]+", "_", register).strip("_")
        started = time.time()

        if len(leaves) <= self.args.exhaustive_limit:
            product = None
            comparisons = []
            owners = []
            for index, (bit, _) in enumerate(kept):
                comparisons.append((("out", 0, index), ("out", 1, index)))
                owners.append((bit, "netlist differs from RTL"))
                if operands:
                    comparisons.append((("out", 0, index), ("expected", bit)))
                    owners.append((bit, "netlist differs from the product"))
                    comparisons.append((("out", 1, index), ("expected", bit)))
                    owners.append((bit, "RTL differs from the product"))
            if operands:
                product = (len(operands[0]), len(operands[1]), max(bit for bit, _ in kept) + 1)
                if product[0] <= 6:
                    raise CheckError(f"{register}: operand a is too narrow for the lane layout")
            results = simulate(safe, leaves, [("n", net_cone), ("r", rtl_cone)], comparisons, product,
                               self.args, self.work)
            record["method"] = "exhaustive + product" if operands else "exhaustive"
            for (bit, what), result in zip(owners, results):
                if result is not None and bit not in record["failed"]:
                    values = leaf_values(leaves, *result)
                    record["failed"][bit] = f"{what}, {self.describe(values, leaves, operands)}"
            record["proved"] = [bit for bit, _ in kept if bit not in record["failed"]]
        else:
            scope, _, base = register.rpartition(".")
            split = []
            if base in SPLITS:
                split = operand_bits(rtl, f"{scope}.{SPLITS[base]}")
            results = prove_with_abc(safe, leaves, net_cone, rtl_cone, split, self.args, self.work)
            record["method"] = f"ABC miter x{len(results)}"
            different = results.count("different")
            undecided = results.count("undecided")
            for bit, _ in kept:
                if different:
                    record["failed"][bit] = (f"netlist differs from RTL in {different} of {len(results)} ABC cases, "
                                             f"which check all bits of the register together")
                elif undecided:
                    record["undecided"][bit] = (f"{undecided} of {len(results)} ABC cases undecided "
                                                f"within {self.args.sat_timeout} s")
                else:
                    record["proved"].append(bit)
        record["seconds"] = time.time() - started
        return record

    def describe(self, values, leaves, operands):
        if operands:
            def signed(bits):
                number = sum(values[leaves.index(bit)] << index for index, bit in enumerate(bits))
                return number - (1 << len(bits)) if number >> (len(bits) - 1) else number
            return f"a = {signed(operands[0])}, b = {signed(operands[1])}"
        ones = [self.name(leaf) for leaf, value in zip(leaves, values) if value]
        return "leaves at 1: " + (" ".join(ones) if ones else "none")


def operand_bits(rtl, name):
    bits = []
    while f"{name}[{len(bits)}]" in rtl.names:
        bit = rtl.names[f"{name}[{len(bits)}]"]
        if bit not in rtl.registers:
            raise CheckError(f"operand {name}[{len(bits)}] is no register in the RTL")
        bits.append(bit)
    if not bits:
        raise CheckError(f"RTL has no operand register {name}")
    return bits


def product_operands(rtl, register):
    scope, _, base = register.rpartition(".")
    for module, (first, second) in PRODUCTS.get(base, {}).items():
        if scope.split(".")[-1] == module:
            return operand_bits(rtl, f"{scope}.{first}"), operand_bits(rtl, f"{scope}.{second}")
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Prove undecided multiplier registers of a tbf netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--top", default="tbf")
    parser.add_argument("--liberty", default=CELL_LIB)
    parser.add_argument("--work", default="build/mult_check")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--exhaustive-limit", type=int, default=34)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--sat-timeout", type=int, default=300)
    args = parser.parse_args()

    started = time.time()
    label = re.sub(r"[^A-Za-z0-9_]+", "_", os.path.splitext(os.path.basename(args.netlist))[0])
    work = os.path.abspath(os.path.join(args.work, label))
    os.makedirs(work, exist_ok=True)
    say.path = os.path.join(work, "report.txt")

    try:
        for path in (args.netlist, args.points, args.liberty):
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        groups = read_points(args.points)
        cells = read_liberty(args.liberty)
        rtl = elaborate(args.rtl, args.top, args.liberty, work, args.timeout)
        netlist = Netlist(args.netlist, args.top, cells)
        say(f"netlist {args.netlist}: {len(netlist.instances)} cells, {len(netlist.registers)} flip-flops")
        say(f"points  {args.points}: {sum(len(bits) for bits in groups.values())} bits "
            f"in {len(groups)} registers")
        checker = Checker(args, rtl, netlist, cells, work)
        checker.find_removed(groups)
        say()
        say(f"{'register':<34} {'bits':>4} {'leaves':>6} {'cells':>6} {'gates':>6}  {'method':<20} "
            f"{'time':>7}  {'proved':>6} {'redundant':>9}  result")
        records = []
        for register, bits in groups.items():
            record = checker.check_register(register, sorted(bits), label)
            records.append(record)
            print_record(record)
    except CheckError as error:
        fail(str(error))

    total = sum(record["bits"] for record in records)
    proved = sum(len(record["proved"]) for record in records)
    redundant = sum(len(record["redundant"]) for record in records)
    failed = sum(len(record["failed"]) for record in records)
    undecided = sum(len(record["undecided"]) for record in records)
    elapsed = time.time() - started
    say()
    for record in records:
        for bit, reason in sorted(record["redundant"].items()):
            say(f"note  {record['register']}[{bit}]: {reason}")
        for bit, reason in sorted(record["failed"].items()):
            say(f"FAIL  {record['register']}[{bit}]: {reason}")
        for bit, reason in sorted(record["undecided"].items()):
            say(f"FAIL  {record['register']}[{bit}] not proved: {reason}")
    status = "PASS" if proved + redundant == total else "FAIL"
    say(f"{status}  multiplier check of {args.netlist}: {proved + redundant} of {total} points proved "
        f"({proved} against the netlist, {redundant} without a flip-flop), {failed} differ, "
        f"{undecided} not proved, {elapsed:.0f} s on {args.threads} threads")
    say.save()
    return 0 if status == "PASS" else 1


def print_record(record):
    done = len(record["proved"]) + len(record["redundant"])
    result = "proved" if done == record["bits"] else "FAIL"
    say(f"{record['register']:<34} {record['bits']:>4} {record['leaves']:>6} {record['netlist_cells']:>6} "
        f"{record['rtl_gates']:>6}  {record['method']:<20} {record['seconds']:>6.1f}s  "
        f"{len(record['proved']):>6} {len(record['redundant']):>9}  {result}")


if __name__ == "__main__":
    sys.exit(main())
