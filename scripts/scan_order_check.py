#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_order_check.py   hand-off chain order against the netlist
# ------------------------------------------------------------------
import argparse
import json
import sys
from pathlib import Path

from scan_shift_sim import (CHAINS, CheckError, Netlist, cell_kind, cell_models, plain_name,
                            read_chain_file, source_port, trace_chain, unchained_flops)

EDGES = {"scan_flop": {"SDFH": "rise", "SDFL": "fall"}, "latch": {"DLL": "low", "DHL": "high"}}


def main():
    parser = argparse.ArgumentParser(description="Chain order of the hand-off against the netlist.")
    parser.add_argument("order", help="chain order (lce_scan_order.json)")
    parser.add_argument("--netlist", required=True, help="final netlist (.v)")
    parser.add_argument("--chains", help="chain file of the stitcher and reorder (chains.txt), also compared")
    parser.add_argument("--work", default="build/checks/scan_order", help="build folder")
    args = parser.parse_args()
    try:
        problems = check(args)
    except CheckError as error:
        print(f"SCAN ORDER FAIL {error}")
        return 1
    for problem in problems[:20]:
        print(f"SCAN ORDER FAIL {problem}")
    if len(problems) > 20:
        print(f"SCAN ORDER FAIL and {len(problems) - 20} more")
    if problems:
        return 1
    print("SCAN ORDER PASS")
    return 0


def read_order(path):
    try:
        order = json.loads(Path(path).read_text())
        chains = {chain["chain"]: chain for chain in order["order"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} has chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return order, chains


def edge_of(cell):
    kind = cell_kind(cell)
    for prefix, edge in EDGES.get(kind, {}).items():
        if cell.startswith(prefix):
            return edge
    return None


def check(args):
    order, chains = read_order(args.order)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    _, directions = cell_models(work)
    netlist = Netlist(args.netlist, directions)
    listed = read_chain_file(args.chains) if args.chains else None

    problems = []
    traced = {}
    print(f"{'chain':>5} {'scan_in':>12} {'scan_out':>13} {'length':>6} {'lockups':>7} {'invert':>6} "
          f"{'netlist':>8} {'chains.txt':>10}")
    for number in range(CHAINS):
        chain = chains[number]
        elements, inverted, found = trace_chain(netlist, number)
        traced[number] = elements
        problems += [f"chain {number}: netlist {problem}" for problem in found]

        # the ports, as the simulation's trace starts and ends them
        if chain.get("scan_in") != f"scan_in[{number}]" or chain.get("scan_out") != f"scan_out[{number}]":
            problems.append(f"chain {number}: ports {chain.get('scan_in')} and {chain.get('scan_out')}, "
                            f"the netlist runs scan_in[{number}] to scan_out[{number}]")

        rows = chain.get("elements", [])
        same = len(rows) == len(elements)
        for position, (row, instance) in enumerate(zip(rows, elements)):
            name = plain_name(instance.name)
            kind = "flop" if cell_kind(instance.cell) == "scan_flop" else "lockup"
            clock = source_port(netlist, instance.pins.get("CLK", ""))
            expected = {"position": position, "instance": name, "cell": instance.cell, "kind": kind,
                        "clock": clock, "edge": edge_of(instance.cell)}
            wrong = [key for key, value in expected.items() if row.get(key) != value]
            if wrong:
                problems.append(f"chain {number} position {position}: " + ", ".join(
                    f"{key} {row.get(key)} against {expected[key]}" for key in wrong))
                same = False
                break
        if len(rows) != len(elements):
            problems.append(f"chain {number}: {len(rows)} elements in the order, {len(elements)} in the netlist")

        flops = sum(1 for instance in elements if cell_kind(instance.cell) == "scan_flop")
        lockups = [plain_name(instance.name) for instance in elements if cell_kind(instance.cell) == "latch"]
        if chain.get("length") != flops:
            problems.append(f"chain {number}: length {chain.get('length')}, {flops} flops in the netlist")
        if chain.get("lockups") != lockups:
            problems.append(f"chain {number}: lockups {chain.get('lockups')}, netlist {lockups}")
        if chain.get("inverted") != inverted:
            problems.append(f"chain {number}: inversion {chain.get('inverted')}, netlist {inverted}")

        agrees = "-"
        if listed is not None:
            names = [row["instance"] for row in listed[number]]
            agrees = "same" if names == [row.get("instance") for row in rows] else "differs"
            if agrees != "same":
                problems.append(f"chain {number}: the order differs from {Path(args.chains).name}")
        print(f"{number:>5} {chain.get('scan_in'):>12} {chain.get('scan_out'):>13} {chain.get('length'):>6} "
              f"{len(chain.get('lockups', [])):>7} {chain.get('inverted'):>6} {'same' if same else 'differs':>8} "
              f"{agrees:>10}")

    missing, shared = unchained_flops(netlist, traced)
    if missing:
        problems.append(f"{len(missing)} scan flops of the netlist are on no chain, e.g. {missing[0]}")
    if shared:
        problems.append(f"{len(shared)} scan flops are on more than one chain, e.g. {shared[0]}")
    lengths = [chains[number].get("length") for number in range(CHAINS)]
    if order.get("shortest") != min(lengths) or order.get("longest") != max(lengths):
        problems.append(f"shortest and longest {order.get('shortest')} and {order.get('longest')}, "
                        f"chains give {min(lengths)} and {max(lengths)}")
    print(f"chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(len(chains[n].get('lockups', [])) for n in range(CHAINS))} lockup latches")
    return problems


if __name__ == "__main__":
    sys.exit(main())
