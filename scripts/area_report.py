#!/usr/bin/env python3
# ============================================================================
# area_report.py: table of the synthesized area by unit and by kind of cell
# ============================================================================
# Reads the statistics of the area run (scripts/area_report.tcl), its
# register list, the flow's synthesis statistics and the standard-cell
# Liberty file, and prints:
#   1. area by unit in the flow's netlist, with and without ABC's buffers;
#   2. area by unit and kind in the area run (flip-flops, enable and
#      synchronous reset gates, multipliers, adders and comparators, the
#      accumulator file's multiplexers, buffers, other logic);
#   3. every multiplier and adder with its operand widths and mapped area.
# SRAM macros are left out of every figure, as the floorplan check counts
# them apart. Exits 1 on anything that it cannot read or place.

import argparse
import json
import re
import sys
from collections import defaultdict


def fail(text):
    print(f"area_report: {text}", file=sys.stderr)
    sys.exit(1)


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*area\s*:\s*([0-9.eE+-]+)', line)
            if match and cell is not None and cell not in areas:
                areas[cell] = float(match.group(1))
    if not areas:
        fail(f"{path}: no cell areas")
    return areas


def unit_of(module):
    """First-level instance that a module belongs to, from its name."""
    name = module.lstrip('\\')
    if name == 'tbf':
        return 'tbf (top)'
    match = re.match(r'[^$]+\$tbf\.(.+)$', name)
    if not match:
        return None
    path = match.group(1)
    lane = re.match(r'(gen_lane\[\d+\]\.u_lane)', path)
    if lane:
        return lane.group(1)
    return path.split('.')[0]


def is_macro(cell):
    return cell.startswith('RM_IHPSG13')


def is_flop(cell):
    return re.match(r'sg13g2_(s?df|dl)', cell) is not None


def is_buffer(cell):
    return re.match(r'sg13g2_buf_\d+$', cell) is not None


def widths(field, count):
    """Decode a Yosys width list such as 16'0000000000001100."""
    match = re.match(r"(\d+)'([01]+)$", field)
    if not match:
        fail(f"unreadable width list '{field}'")
    bits = match.group(2)
    if len(bits) != 16 * count:
        fail(f"width list '{field}' does not hold {count} widths")
    values = [int(bits[i:i + 16], 2) for i in range(0, len(bits), 16)]
    return list(reversed(values))


def describe_operator(name):
    name = name.lstrip('\\')
    if name.startswith('op_alu_'):
        fields = name[len('op_alu_'):].split('_')
        a_signed, b_signed, a_width, b_width, y_width = fields[:5]
        sign = 'signed' if a_signed == '1' else 'unsigned'
        return 'adder', f"{a_width} + {b_width} -> {y_width} bits, {sign} (add, subtract or compare)"
    if name.startswith('op_macc_'):
        fields = name[len('op_macc_'):].split('_')
        products, _, addends, negated, a_signed, _, _, a_widths, b_widths, c_widths, y_width = fields[:11]
        products = int(products)
        addends = int(addends)
        terms = []
        if products:
            sign = 'signed' if a_signed.endswith('1') else 'unsigned'
            for a, b in zip(widths(a_widths, products), widths(b_widths, products)):
                terms.append(f"{a}x{b} {sign}")
        if addends:
            terms += [str(c) for c in widths(c_widths, addends)]
        unused = re.search(r'unused_Y\[(\d+):0\]', name)
        text = ' + '.join(terms) + f" -> {y_width} bits"
        if unused:
            text += f" (low {int(unused.group(1)) + 1} unused)"
        return ('multiplier' if products else 'adder'), text
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--stat', required=True)
    parser.add_argument('--probes', required=True, help='probe statistics, {kind} in the path')
    parser.add_argument('--registers', required=True)
    parser.add_argument('--flow-stat', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--floorplan-log')
    parser.add_argument('--source', default='', help='commit of the RTL and synthesis settings')
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)

    def cell_area(cell, count):
        if cell not in areas:
            fail(f"no Liberty area for {cell}")
        return areas[cell] * count

    # ------------------------------------------------------------------
    # Flow's netlist: local cells by module from the statistics text
    # ------------------------------------------------------------------
    flow_units = defaultdict(lambda: {'total': 0.0, 'buffers': 0.0, 'flops': 0.0, 'flop_count': 0})
    cell_use = defaultdict(int)
    module = None
    with open(args.flow_stat) as file:
        for line in file:
            match = re.match(r'=== (\S+) ===', line)
            if match:
                module = match.group(1)
                continue
            if 'design hierarchy' in line:
                module = None
                continue
            match = re.match(r'\s+(\d+)\s+[0-9.E+]+\s+(sg13g2_\w+|RM_IHPSG13\w+)\s*$', line)
            if match and module is not None:
                count, cell = int(match.group(1)), match.group(2)
                if is_macro(cell):
                    continue
                unit = unit_of(module)
                if unit is None:
                    fail(f"{args.flow_stat}: cannot place module {module}")
                area = cell_area(cell, count)
                cell_use[cell] += count
                flow_units[unit]['total'] += area
                if is_buffer(cell):
                    flow_units[unit]['buffers'] += area
                if is_flop(cell):
                    flow_units[unit]['flops'] += area
                    flow_units[unit]['flop_count'] += count
    if not flow_units:
        fail(f"{args.flow_stat}: no cells read")

    # ------------------------------------------------------------------
    # Area run
    # ------------------------------------------------------------------
    with open(args.stat) as file:
        stat = json.load(file)
    modules = stat['modules']

    def local(name):
        cells = modules[name]['num_cells_by_type']
        result = defaultdict(float)
        subs = {}
        for cell, count in cells.items():
            if cell.startswith('sg13g2_'):
                kind = 'flops' if is_flop(cell) else 'buffers' if is_buffer(cell) else 'logic'
                result[kind] += cell_area(cell, count)
                if kind == 'flops':
                    result['flop_count'] += count
            elif is_macro(cell):
                continue
            else:
                key = cell if cell.startswith('\\') else '\\' + cell
                if key not in modules:
                    fail(f"{args.stat}: {name} instantiates unknown {cell}")
                subs[key] = count
        return result, subs

    # Probe registers: area per bit of the enable and reset gates
    probe = {}
    for kind in ('plain', 'enable', 'sync_reset', 'sync_reset_enable'):
        path = args.probes.format(kind=kind)
        with open(path) as file:
            probe_modules = json.load(file)['modules']
        name = f'\\area_probe_{kind}'
        if name not in probe_modules:
            fail(f"{path}: probe {name} missing")
        cells = defaultdict(float)
        for cell, count in probe_modules[name]['num_cells_by_type'].items():
            if not cell.startswith('sg13g2_'):
                fail(f"{path}: unexpected cell {cell}")
            cells['flops' if is_flop(cell) else 'logic'] += cell_area(cell, count)
        probe[kind] = (cells['logic'] + cells['buffers']) / 64.0
    gate_cost = {
        'enable': probe['enable'] - probe['plain'],
        'sync_reset': probe['sync_reset'] - probe['plain'],
        'sync_reset_enable': probe['sync_reset_enable'] - probe['plain'],
    }

    # Register bits by unit and kind
    bits = defaultdict(lambda: defaultdict(int))
    with open(args.registers) as file:
        for line in file:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 4:
                fail(f"{args.registers}: unreadable line '{line.rstrip()}'")
            module_name, cell_type, width, _ = fields
            if module_name.startswith('area_probe_'):
                continue
            unit = unit_of(module_name)
            if unit is None:
                fail(f"{args.registers}: cannot place module {module_name}")
            kind = {'$dff': 'plain', '$adff': 'plain', '$dffe': 'enable', '$adffe': 'enable',
                    '$sdff': 'sync_reset', '$sdffe': 'sync_reset_enable',
                    '$sdffce': 'sync_reset_enable'}.get(cell_type)
            if kind is None:
                fail(f"{args.registers}: register kind {cell_type} not costed")
            bits[unit][kind] += int(width)

    # Walk each unit's module tree
    kinds = ['flops', 'multipliers', 'adders', 'acc muxes', 'buffers', 'other logic', 'reset/enable']
    run_units = defaultdict(lambda: defaultdict(float))
    operators = defaultdict(lambda: defaultdict(int))
    operator_area = {}

    def walk(name, unit, count):
        cells, subs = local(name)
        bare = name.lstrip('\\')
        kind, _ = describe_operator(bare)
        target = run_units[unit]
        if kind is not None:
            total = cells['flops'] + cells['logic'] + cells['buffers']
            operators[bare][unit] += count
            operator_area[bare] = total
            target['multipliers' if kind == 'multiplier' else 'adders'] += count * total
            target['operator buffers'] += count * cells['buffers']
        elif bare.startswith('acc_'):
            target['acc muxes'] += count * (cells['logic'] + cells['buffers'])
            target['operator buffers'] += count * cells['buffers']
            target['acc ' + bare] += count * (cells['logic'] + cells['buffers'])
        else:
            target['flops'] += count * cells['flops']
            target['flop_count'] += count * cells['flop_count']
            target['buffers'] += count * cells['buffers']
            target['logic'] += count * cells['logic']
        for sub, number in subs.items():
            walk(sub, unit, count * number)

    top = '\\tbf'
    if top not in modules:
        fail(f"{args.stat}: no top module")
    top_cells, top_subs = local(top)
    run_units['tbf (top)']['flops'] += top_cells['flops']
    run_units['tbf (top)']['buffers'] += top_cells['buffers']
    run_units['tbf (top)']['logic'] += top_cells['logic']
    for sub, number in top_subs.items():
        unit = unit_of(sub)
        if unit is None:
            fail(f"{args.stat}: cannot place module {sub}")
        walk(sub, unit, number)

    for unit, target in run_units.items():
        target['reset/enable'] = sum(bits[unit][k] * gate_cost[k] for k in gate_cost)
        target['other logic'] = target['logic']

    # ------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------
    order = sorted(flow_units, key=lambda u: -flow_units[u]['total'])
    print("Synthesized standard-cell area of tbf (um2, slow-corner Liberty areas, SRAM macros left out)")
    print("Generated by make area-report (scripts/area_report.tcl, scripts/area_report.py)"
          + (f" from the RTL and synthesis settings of {args.source}" if args.source else ""))
    print()
    print("1. Flow netlist (build/flow/1_synth.v) by unit")
    print(f"{'unit':<22}{'cells':>10}{'ABC buffers':>13}{'w/o buffers':>13}{'flip-flops':>12}{'(count)':>9}")
    totals = defaultdict(float)
    for unit in order:
        row = flow_units[unit]
        print(f"{unit:<22}{row['total']:>10.0f}{row['buffers']:>13.0f}{row['total'] - row['buffers']:>13.0f}"
              f"{row['flops']:>12.0f}{row['flop_count']:>9d}")
        for key in row:
            totals[key] += row[key]
    print(f"{'total':<22}{totals['total']:>10.0f}{totals['buffers']:>13.0f}{totals['total'] - totals['buffers']:>13.0f}"
          f"{totals['flops']:>12.0f}{int(totals['flop_count']):>9d}")
    if args.floorplan_log:
        with open(args.floorplan_log) as file:
            match = re.search(r'Cell area (\d+) um2, macro area (\d+) um2', file.read())
        if not match:
            fail(f"{args.floorplan_log}: no cell area line")
        print(f"floorplan stage (after remove_buffers): {match.group(1)} um2 of cells, {match.group(2)} um2 of SRAMs")
    print()

    print("2. Area run by unit and kind (operators and accumulator-file multiplexers mapped in modules of their own)")
    header = f"{'unit':<22}" + ''.join(f"{k:>13}" for k in kinds[:-1]) + f"{'total':>10}{'reset/enable':>14}"
    print(header)
    grand = defaultdict(float)
    for unit in order:
        row = run_units[unit]
        values = [row[k] for k in kinds]
        for key, value in zip(kinds, values):
            grand[key] += value
        print(f"{unit:<22}" + ''.join(f"{v:>13.0f}" for v in values[:-1]) + f"{sum(values[:-1]):>10.0f}{values[-1]:>14.0f}")
    print(f"{'total':<22}" + ''.join(f"{grand[k]:>13.0f}" for k in kinds[:-1])
          + f"{sum(grand[k] for k in kinds[:-1]):>10.0f}{grand['reset/enable']:>14.0f}")
    print(f"The area run's total exceeds the flow's by {sum(grand[k] for k in kinds[:-1]) - totals['total']:.0f} um2: "
          "constants and unused bits no longer cross the module boundaries.")
    print("Buffers inside operator and multiplexer modules are counted in those columns; "
          f"they come to {sum(r['operator buffers'] for r in run_units.values()):.0f} um2.")
    print("reset/enable (part of other logic, an estimate): register bits of each kind times the gate area per "
          "bit of a 64-bit probe register mapped alone;")
    print("where ABC merges the gate into the data path, the estimate exceeds what the gate costs there.")
    for kind, cost in gate_cost.items():
        count = sum(bits[u][kind] for u in bits)
        print(f"  {kind:<18} {count:>6d} bits x {cost:6.2f} um2 = {count * cost:>8.0f} um2")
    print(f"  plain              {sum(bits[u]['plain'] for u in bits):>6d} bits")
    print()

    print("3. Multipliers and adders (area of one instance, mapped alone)")
    print(f"{'kind':<11}{'operands':<58}{'um2':>9}  instances by unit")
    for name in sorted(operators, key=lambda n: -operator_area[n] * sum(operators[n].values())):
        kind, text = describe_operator(name)
        if operator_area[name] * sum(operators[name].values()) < 1000:
            continue
        where = ', '.join(f"{u} x{c}" for u, c in sorted(operators[name].items()))
        print(f"{kind:<11}{text:<58}{operator_area[name]:>9.0f}  {where}")
    small = sum(operator_area[n] * sum(operators[n].values()) for n in operators
                if operator_area[n] * sum(operators[n].values()) < 1000)
    print(f"operators under 1,000 um2 in all: {small:.0f} um2")
    print()
    acc = run_units.get('u_acc_file', {})
    print("4. Accumulator file multiplexers")
    for key, text in (('acc acc_read_mux', 'read multiplexers (3 lanes x 36 bits, 16 to 1, first-flag select folded in)'),
                      ('acc acc_write_select', 'write select (16 entries x 36 bits, 3 to 1)'),
                      ('acc acc_drain_mux', 'drain read multiplexer (36 bits, 16 to 1)')):
        print(f"  {text:<78}{acc.get(key, 0.0):>9.0f} um2")
    print()

    print("5. Cell use of the flow netlist (ABC buffers included), the 20 most used cells")
    print(f"{'cell':<22}{'count':>8}{'um2':>11}")
    for cell, count in sorted(cell_use.items(), key=lambda item: (-item[1], item[0]))[:20]:
        print(f"{cell:<22}{count:>8d}{cell_area(cell, count):>11.0f}")
    print(f"{'all cells':<22}{sum(cell_use.values()):>8d}{sum(cell_area(c, n) for c, n in cell_use.items()):>11.0f}")


if __name__ == '__main__':
    main()
