#!/usr/bin/env python3
# ============================================================================
# mult_check_mutate.py: netlist copies with one multiplier fault
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mult_check_netlist import CheckError, Netlist, read_liberty  # noqa: E402

CELL_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")


def flip_flop(netlist, register):
    entry = netlist.registers.get(register)
    if entry is None:
        raise CheckError(f"{netlist.path}: no flip-flop {register}")
    return entry


def cone_cells(netlist, cells, register):
    name, master, pins = flip_flop(netlist, register)
    found = set()
    stack = list(pins[cells[master].data_pin])
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in netlist.drivers:
            continue
        seen.add(net)
        driver, driver_master, _, driver_pins = netlist.drivers[net]
        if cells[driver_master].state is not None:
            continue
        found.add(driver)
        for pin in cells[driver_master].inputs:
            stack.extend(driver_pins.get(pin, []))
    return found


def statement(netlist, name):
    for master, instance, _, start, end in netlist.top.instances:
        if instance == name:
            return master, start, end
    raise CheckError(f"{netlist.path}: {name} is no cell of the top module")


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one fault in a multiplier cone")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", default=CELL_LIB)
    parser.add_argument("--swap", nargs=3, metavar=("REGISTER", "FROM", "TO"),
                        help="give the first FROM cell in the cone of REGISTER the master TO")
    parser.add_argument("--drop", metavar="REGISTER", help="remove the flip-flop REGISTER")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        netlist = Netlist(args.netlist, "tbf", cells)
        text = netlist.reader.text
        if args.swap:
            register, old, new = args.swap
            if new not in cells or sorted(cells[new].inputs) != sorted(cells[old].inputs):
                raise CheckError(f"{new} does not have the pins of {old}")
            names = sorted(name for name in cone_cells(netlist, cells, register)
                           if statement(netlist, name)[0] == old)
            if not names:
                raise CheckError(f"no {old} in the cone of {register}")
            master, start, _ = statement(netlist, names[0])
            text = text[:start] + new + text[start + len(master):]
            print(f"{names[0]}: {old} replaced by {new}")
        elif args.drop:
            name = flip_flop(netlist, args.drop)[0]
            _, start, end = statement(netlist, name)
            text = text[:start] + text[end:]
            print(f"{name}: removed")
        else:
            raise CheckError("give --swap or --drop")
    except CheckError as error:
        print(f"FAIL  {error}")
        return 1
    with open(args.out, "w") as file:
        file.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
