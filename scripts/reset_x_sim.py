#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_x_sim.py   four-state reset simulation of the control outputs
# ------------------------------------------------------------------
import argparse
import json
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from scan_shift_sim import (BENCHES, BUILD, FINAL_NETLIST, KIT, MACRO_MODELS, ROOT, CheckError,
                            cell_models, compile_bench, need_file, netlist_from, run_tool, simulate)

IDCODE = "01ce0001"


# Icarus cannot elaborate every construct of the RTL (members of an unpacked
# array of structures driven by separate assigns), so the RTL is read by
# Yosys, as synthesis reads it, and written out as generic logic without
# mapping or optimization.
ELABORATE = """
read_liberty -lib {liberty}
read_verilog -sv -lib {macros}
read_slang {files} --top lce
hierarchy -top lce
proc
flatten
bwmuxmap
opt_clean
write_verilog -noattr {netlist}
"""


def rtl_netlist(work, timeout):
    design = json.loads(need_file(ROOT / "design.json", "design.json").read_text())
    files = [need_file(ROOT / name, "RTL file named in design.json") for name in design["files"]]
    netlist = Path(work) / "lce_rtl.v"
    script = Path(work) / "elaborate.ys"
    script.write_text(ELABORATE.format(
        liberty=need_file(KIT / "lib" / "NLDM" / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "kit Liberty"),
        macros=" ".join(str(path) for path in MACRO_MODELS),
        files=" ".join(str(path) for path in files), netlist=netlist))
    run_tool(["yosys", "-q", "-l", Path(work) / "elaborate.log", script],
             Path(work) / "elaborate.out", timeout)
    return need_file(netlist, "elaborated RTL")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the control outputs.")
    parser.add_argument("netlist", nargs="?", default=str(FINAL_NETLIST),
                        help="gate netlist (.v) or database (.odb); default the final netlist")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json instead")
    parser.add_argument("--work", default=None, help="build folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    args = parser.parse_args()

    work = Path(args.work or BUILD / ("reset_rtl" if args.rtl else "reset"))
    work.mkdir(parents=True, exist_ok=True)
    try:
        failures = check(args, work)
    except CheckError as error:
        print(f"RESET FAIL {error}")
        return 1
    for line in failures:
        print(f"RESET FAIL {line}")
    if failures:
        return 1
    print("RESET PASS")
    return 0


def check(args, work):
    models, _ = cell_models(work)
    if args.rtl:
        print("design  RTL of design.json, elaborated by Yosys")
        sources = [rtl_netlist(work, args.timeout)]
    else:
        print(f"netlist {args.netlist}")
        sources = [netlist_from(args.netlist, work, args.timeout)]
    binary = compile_bench(work, BENCHES / "reset_x_tb.sv", "reset_x_tb",
                           sources + [models] + MACRO_MODELS, args.timeout)

    failures = []
    windows = {}
    unknown = []
    tap = {}
    # the two cases run side by side, one simulator thread each
    cases = ("all", "trst")
    with ThreadPoolExecutor(max_workers=len(cases)) as pool:
        outputs = list(pool.map(
            lambda case: simulate(work, binary, [f"+case={case}"], args.timeout, f"reset_{case}"), cases))
    for case, output in zip(cases, outputs):
        ended = False
        for line in output.splitlines():
            line = line.strip()
            if not line or line == f"CASE {case}":
                continue
            match = re.fullmatch(r"UNKNOWN (\S+) (\w) (\w+) cycle (\d+)", line)
            if match:
                unknown.append(match.groups())
                continue
            match = re.fullmatch(r"WINDOW (\w+) checks (\d+) unknown_outputs (\d+)", line)
            if match:
                windows[match.group(1)] = (int(match.group(2)), int(match.group(3)))
                continue
            match = re.fullmatch(r"TAP (trst_n|released) tdo (\w) tdo_en (\w)", line)
            if match:
                tap[match.group(1)] = (match.group(2), match.group(3))
                continue
            match = re.fullmatch(r"TAP idcode (\w+) expected (\w+) tdo_en_in_shift (\w)", line)
            if match:
                tap["idcode"] = (match.group(1), match.group(3))
                continue
            if line == "RESET END":
                ended = True
                continue
            raise CheckError(f"unparsed simulator line '{line}'")
        if not ended:
            raise CheckError(f"case {case} did not finish")

    for window in ("in_reset", "after_reset"):
        if window not in windows or windows[window][0] == 0:
            raise CheckError(f"no checks in the {window} window")
    for name, value, window, cycle in unknown:
        failures.append(f"{name} is {value} {window.replace('_', ' ')}, first at cycle {cycle}")
    for state in ("trst_n", "released"):
        if state not in tap:
            raise CheckError(f"the TAP case did not report tap_tdo with trst_n {state}")
        if tap[state] != ("0", "0"):
            failures.append(f"with trst_n {state} and tck stopped tap_tdo/tap_tdo_en read "
                            f"{tap[state][0]}/{tap[state][1]}, not 0/0")
    if "idcode" not in tap:
        raise CheckError("the TAP case did not read IDCODE")
    if tap["idcode"] != (IDCODE, "1"):
        failures.append(f"after trst_n alone the TAP shifted out {tap['idcode'][0]} "
                        f"(tdo_en {tap['idcode'][1]}), not IDCODE {IDCODE}")

    print()
    print(f"{'window':<12} {'samples':>8} {'unknown outputs':>16}")
    for window in ("in_reset", "after_reset"):
        print(f"{window:<12} {windows[window][0]:>8} {windows[window][1]:>16}")
    print(f"trst_n alone: tdo/tdo_en {'/'.join(tap['trst_n'])} in reset, "
          f"{'/'.join(tap['released'])} after, IDCODE read {tap['idcode'][0]}")
    print()
    return failures


if __name__ == "__main__":
    sys.exit(main())
