#!/usr/bin/env python3
# ------------------------------------------------------------------
# unit_breakdown.py   synthesized cells and flops by unit
# ------------------------------------------------------------------
import argparse
import collections
import re
import sys

STATEMENT = re.compile(r"^\s*(?:\(\*.*?\*\)\s*)*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign", "reg"}
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
MACRO_OUTPUTS = {"rd_out", "dout", "rdata"}


def unit_of(name):
    name = name.lstrip("\\")
    match = re.match(r"(u_\w+?)[.\[]", name)
    if match:
        return match.group(1)
    return "top"


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = []
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells.append({"type": match.group(1), "name": match.group(2), "pins": pins})
    if not cells:
        sys.exit(f"{path}: no instance found")
    return cells


def unit_owners(cells):
    """Index of each cell to its unit."""
    driver = {}
    for index, cell in enumerate(cells):
        for pin, net in cell["pins"].items():
            if pin in OUTPUTS:
                driver[net] = index

    # Registers and macros name their unit. Every other cell joins the unit
    # of the first register or macro whose input cone reaches it.
    owner = {}
    queue = collections.deque()
    for index, cell in enumerate(cells):
        if FLOP.match(cell["type"]) or cell["type"].startswith("fake"):
            owner[index] = unit_of(cell["name"])
            for pin, net in cell["pins"].items():
                if pin not in OUTPUTS and not any(pin.startswith(out) for out in MACRO_OUTPUTS):
                    queue.append((net, owner[index]))
    while queue:
        net, unit = queue.popleft()
        index = driver.get(net)
        if index is None or index in owner:
            continue
        owner[index] = unit
        for pin, source in cells[index]["pins"].items():
            if pin not in OUTPUTS:
                queue.append((source, unit))

    # What is left drives ports only, for example the inverter behind a port
    # register's QN, and joins the unit of a cell that drives it.
    changed = True
    while changed:
        changed = False
        for index, cell in enumerate(cells):
            if index in owner:
                continue
            for pin, net in cell["pins"].items():
                source = driver.get(net)
                if pin not in OUTPUTS and source in owner:
                    owner[index] = owner[source]
                    changed = True
                    break
    return owner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    owner = unit_owners(cells)

    flops = collections.Counter()
    others = collections.Counter()
    for index, cell in enumerate(cells):
        unit = owner.get(index, "unassigned")
        if cell["type"].startswith("fake"):
            continue
        if FLOP.match(cell["type"]):
            flops[unit] += 1
        else:
            others[unit] += 1

    units = sorted(set(flops) | set(others), key=lambda unit: -(flops[unit] + others[unit]))
    print(f"{'unit':<12} {'flops':>8} {'other':>8} {'cells':>8}")
    for unit in units:
        print(f"{unit:<12} {flops[unit]:>8} {others[unit]:>8} {flops[unit] + others[unit]:>8}")
    print(f"{'total':<12} {sum(flops.values()):>8} {sum(others.values()):>8} "
          f"{sum(flops.values()) + sum(others.values()):>8}")


if __name__ == "__main__":
    sys.exit(main())
