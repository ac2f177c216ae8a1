#!/usr/bin/env python3
# ------------------------------------------------------------------
# tap_map_check.py   TAP instruction map and BIST timing from the RTL
# ------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

from scan_shift_sim import BENCHES, BUILD, MACRO_MODELS, ROOT, CheckError, cell_models, need_file, run_tool

CLOCK_PS = 943

# Comparator pipeline behind the last read: command register, read data,
# registered mismatch, fail flags (lce_mbist.sv, comparators).
DRAIN_CYCLES = 4


def rtl_values():
    """Codes, lengths, IDCODE and the march of the RTL, as the text gives them."""
    package = need_file(ROOT / "rtl" / "lce_pkg.sv", "RTL package").read_text()
    tap = need_file(ROOT / "rtl" / "lce_tap.sv", "TAP RTL").read_text()
    mbist = need_file(ROOT / "rtl" / "lce_mbist.sv", "MBIST RTL").read_text()

    def one(pattern, text, what):
        match = re.search(pattern, text)
        if not match:
            raise CheckError(f"cannot read {what} from the RTL")
        return match.group(1)

    macros = int(one(r"localparam int MACROS\s*=\s*(\d+);", package, "MACROS"))
    ir_bits = int(one(r"logic \[(\d+):0\]\s+ir_shift;", tap, "the instruction register width")) + 1
    codes = {name: int(value, 2) for name, value in
             re.findall(r"localparam logic \[3:0\]\s+IR_(\w+)\s*=\s*4'b([01]+);", tap)}
    capture = codes.pop("CAPTURE", None)
    if capture is None or not codes:
        raise CheckError("cannot read the instruction codes from the RTL")
    idcode = int(one(r"IDCODE_VALUE\s*=\s*32'h([0-9A-Fa-f_]+);", tap, "IDCODE").replace("_", ""), 16)
    lengths = {"IDCODE": 32, "MBIST_CTRL": macros + 1, "MBIST_STATUS": 2 * macros}
    if "CTRL_BITS   = MACROS + 1" not in tap or "STATUS_BITS = 2 * MACROS" not in tap:
        raise CheckError("the MBIST register lengths of the RTL are not MACROS + 1 and 2 * MACROS")

    elements = re.findall(r"localparam logic \[2:0\] ELEMENT_(\w+)\s*=\s*3'd(\d);", mbist)
    if not elements:
        raise CheckError("cannot read the march elements from the RTL")
    march = []
    for name, _ in sorted(elements, key=lambda item: int(item[1])):
        direction, *steps = name.split("_")
        march.append((direction.lower(), [step.lower() for step in steps]))
    first = int(one(r"ADDRESS_FIRST\s*=\s*7'd(\d+);", mbist, "the first address"))
    last = int(one(r"ADDRESS_LAST\s*=\s*7'd(\d+);", mbist, "the last address"))
    gate = int(one(r"!address\[(\d+)\]", mbist, "the two-port address gate"))

    top = need_file(ROOT / "rtl" / "lce.sv", "top RTL").read_text()
    wrappers = {}
    for kind, name, body in re.findall(r"lce_sram_(sp|tp)\s+(u_\w+)\s*\((.*?)\);", top, re.S):
        index = re.search(r"\.bist_sel\s*\(bist_sel\[(\d+)\]\)", body)
        if not index:
            raise CheckError(f"cannot read the BIST index of {name} from the RTL")
        wrappers[int(index.group(1))] = (name, kind)
    if sorted(wrappers) != list(range(macros)):
        raise CheckError(f"the RTL gives BIST indices {sorted(wrappers)} for {macros} macros")
    return {"macros": macros, "wrappers": wrappers, "ir_bits": ir_bits, "codes": codes, "capture": capture, "idcode": idcode,
            "lengths": lengths, "march": march, "addresses": last - first + 1, "dual_words": 1 << gate}


def build(work, timeout, jobs):
    design = json.loads(need_file(ROOT / "design.json", "design.json").read_text())
    sources = [need_file(ROOT / name, "RTL file named in design.json") for name in design["files"]]
    cells, _ = cell_models(work, verilator=True)
    folder = Path(work) / "verilator"
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--threads", "1",
               "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tap_map_tb",
               "-I" + str(BENCHES), "-Mdir", folder, "-o", "tap_map_tb"]
    command += sources + [cells] + MACRO_MODELS + [BENCHES / "tap_map_tb.sv"]
    run_tool(command, Path(work) / "tap_map_tb.build.log", timeout)
    return need_file(folder / "tap_map_tb", "Verilator model")


def parse(output):
    found = {"registers": {}, "events": [], "starts": [], "status": [], "trst": None}
    for line in output.splitlines():
        line = line.strip()
        if not line or re.fullmatch(r"- (\S+: Verilog \$finish|S i m u l a t i o n   R e p o r t: .*|Verilator: .*)", line):
            continue
        if match := re.fullmatch(r"OPEN (\d+)", line):
            found["open"] = int(match.group(1))
        elif match := re.fullmatch(r"DR reset length (-?\d+) capture (\w+)", line):
            found["reset"] = (int(match.group(1)), match.group(2))
        elif match := re.fullmatch(r"IR length (-?\d+) capture (\w+)", line):
            found["ir"] = (int(match.group(1)), match.group(2))
        elif match := re.fullmatch(r"DR code ([01]{4}) length (-?\d+) capture (\w+)", line):
            found["registers"][int(match.group(1), 2)] = (int(match.group(2)), match.group(3))
        elif match := re.fullmatch(r"EVENT (\d+) (\w+) (\w)", line):
            found["events"].append((int(match.group(1)), match.group(2), match.group(3)))
        elif match := re.fullmatch(r"START (\d+) select (\w+)", line):
            found["starts"].append(int(match.group(1)))
        elif match := re.fullmatch(r"STATUS done ([01xz]+) pass ([01xz]+)", line):
            found["status"].append((match.group(1), match.group(2)))
        elif match := re.fullmatch(r"COUNT issued (\d+) single (\d+) dual (\d+)", line):
            found["counts"] = tuple(int(group) for group in match.groups())
        elif match := re.fullmatch(r"TRST (\d+)", line):
            found["trst"] = int(match.group(1))
        elif match := re.fullmatch(r"CONTROL (\w+)", line):
            found["control"] = match.group(1)
        elif line == "TAP END":
            found["ended"] = True
        else:
            raise CheckError(f"unparsed simulator line '{line}'")
    needed = ["open", "reset", "ir", "counts", "control", "ended"]
    if any(key not in found for key in needed) or len(found["starts"]) != 2 or len(found["status"]) != 2 \
            or found["trst"] is None or len(found["registers"]) != 16:
        raise CheckError("the simulation did not report every step")
    return found


def first(events, name, value, after):
    for cycle, event, level in events:
        if event == name and level == value and cycle > after:
            return cycle
    raise CheckError(f"no {name} {'rise' if value == '1' else 'fall'} after cycle {after}")


def main():
    parser = argparse.ArgumentParser(description="TAP registers and BIST timing of the RTL.")
    parser.add_argument("--work", default=str(BUILD / "tap_map"), help="build folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs of the Verilator build")
    parser.add_argument("--out", help="TAP map for the test team (.json), written when the check passes")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        problems = check(work, args.timeout, args.jobs, args.out)
    except CheckError as error:
        print(f"TAP MAP FAIL {error}")
        return 1
    for problem in problems:
        print(f"TAP MAP FAIL {problem}")
    if problems:
        return 1
    print("TAP MAP PASS")
    return 0


def check(work, timeout, jobs, out):
    rtl = rtl_values()
    binary = build(work, timeout, jobs)
    found = parse(run_tool([binary, "+verilator+rand+reset+2"], work / "tap_map_tb.log", timeout))
    problems = []
    macros = rtl["macros"]
    everything = "1" * macros

    # registers
    print("instruction register")
    length, capture = found["ir"]
    print(f"  length {length}, captures {capture} (RTL {rtl['ir_bits']} and {rtl['capture']:04b})")
    if length != rtl["ir_bits"] or int(capture, 16) != rtl["capture"]:
        problems.append(f"instruction register length {length} capture {capture}")
    names = {code: name for name, code in rtl["codes"].items()}
    print("data registers")
    for code in range(16):
        length, capture = found["registers"][code]
        name = names.get(code, "BYPASS (unused code)" if code != 0b1111 else "BYPASS")
        expected = rtl["lengths"].get(names.get(code), 1)
        value = {"IDCODE": rtl["idcode"]}.get(names.get(code), 0)
        print(f"  {code:04b} {name:<22} length {length:>2} (RTL {expected:>2}), captures {capture}")
        shown = int(capture, 16) & ((1 << min(expected, 32)) - 1)
        if length != expected or shown != value:
            problems.append(f"code {code:04b}: length {length} capture {capture}, RTL {expected} and {value:08x}")
    length, capture = found["reset"]
    if length != 32 or int(capture, 16) != rtl["idcode"]:
        problems.append(f"after reset the data register is {length} bits capturing {capture}, not IDCODE")
    print(f"  after reset: {length} bits, captures {capture}")

    # the run
    events = found["events"]
    start = first(events, "start", "1", 0)
    request = first(events, "bist_req", "1", start)
    grant = first(events, "bist_grant", "1", start)
    active = first(events, "bist_active", "1", start)
    active_end = first(events, "bist_active", "0", active)
    passed = first(events, "pass", "1", start)
    done = first(events, "done", "1", start)
    closed = first(events, "w_st_ready", "0", start)
    east_closed = first(events, "e_rr_ready", "0", start)
    opened = first(events, "w_st_ready", "1", done)
    issued, single, dual = found["counts"]
    operations = sum(len(steps) for _, steps in rtl["march"])
    march = " ".join(f"{direction}({','.join(steps)})" for direction, steps in rtl["march"])
    print(f"march C- of the RTL: {march}, {operations} operations an address")
    print(f"  {rtl['addresses']} addresses: {operations * rtl['addresses']} cycles; "
          f"two-port macros take part below address {rtl['dual_words']}")
    rows = [("start bit to request (synchronizer)", request - start),
            ("request to grant (drain and flush)", grant - request),
            ("grant to macros on the BIST side", active - grant),
            ("macros on the BIST side", active_end - active),
            ("pass written after the BIST side ends", passed - active_end),
            ("done after pass", done - passed),
            ("done to ports open (tag sweep)", opened - done),
            ("west ports closed", opened - closed),
            ("e_rr_ready low", opened - east_closed)]
    print("run of every macro, in clk cycles")
    for label, cycles in rows:
        print(f"  {label:<40} {cycles:>6}  {cycles * CLOCK_PS / 1000:9.1f} ns")
    print(f"  commands issued {issued}, accesses of u_tag0 {single}, of u_mdata0 {dual}")
    if issued != operations * rtl["addresses"] or single != issued:
        problems.append(f"{issued} commands and {single} single-port accesses, RTL {operations * rtl['addresses']}")
    if dual != operations * rtl["dual_words"]:
        problems.append(f"{dual} two-port accesses, RTL {operations * rtl['dual_words']}")
    if active_end - active != issued + DRAIN_CYCLES:
        problems.append(f"the macros are on the BIST side {active_end - active} cycles, "
                        f"not {issued} + {DRAIN_CYCLES}")
    status = found["status"][0]
    print(f"  status through the TAP: done {status[0]} pass {status[1]}")
    if status != (everything, everything):
        problems.append(f"first run: done {status[0]} pass {status[1]}")

    # the run cut by a TAP reset
    trst = found["trst"]
    abort = first(events, "bist_active", "0", trst)
    reopened = first(events, "w_st_ready", "1", trst)
    status = found["status"][1]
    print("run cut by trst_n in mid-march")
    print(f"  trst_n to the BIST side released {abort - trst} cycles, to ports open {reopened - trst} cycles")
    print(f"  status through the TAP: done {status[0]} pass {status[1]}, MBIST_CTRL {found['control']}")
    if abort - trst > 3:
        problems.append(f"the run ended {abort - trst} cycles after trst_n, more than 3")
    if status != ("0" * macros, "0" * macros) or int(found["control"], 16) != 0:
        problems.append(f"after trst_n: done {status[0]} pass {status[1]} control {found['control']}")

    if out and not problems:
        names = {code: name for name, code in rtl["codes"].items()}
        words = {"fakeram7_128x64": rtl["addresses"], "fakeregfile_64x64": rtl["dual_words"]}
        cells = {"sp": "fakeram7_128x64", "tp": "fakeregfile_64x64"}
        march_cycles = operations * rtl["addresses"]
        tap_map = {
            "source": "RTL of design.json, checked in simulation by scripts/tap_map_check.py",
            "instruction_register": {"length": rtl["ir_bits"], "capture": f"{rtl['capture']:04b}",
                                     "after_reset": "IDCODE"},
            "instructions": [{"code": f"{code:04b}", "name": names.get(code, "BYPASS"),
                              "length": rtl["lengths"].get(names.get(code), 1)} for code in range(16)],
            "idcode": f"{rtl['idcode']:08X}",
            "registers": {"MBIST_CTRL": {"start": [0, 0], "select": [macros, 1], "access": "RW"},
                          "MBIST_STATUS": {"done": [macros - 1, 0], "pass": [2 * macros - 1, macros],
                                           "access": "RO"}},
            "macros": [{"index": index, "instance": name, "cell": cells[kind], "words": words[cells[kind]],
                        "operations": operations * words[cells[kind]], "march_ns": march_cycles * CLOCK_PS / 1000}
                       for index, (name, kind) in sorted(rtl["wrappers"].items())],
            "march": march,
            "clock_ps": CLOCK_PS,
            "run_cycles": {label: cycles for label, cycles in rows},
            "trst_abort_cycles": abort - trst,
            "trst_to_ports_open_cycles": reopened - trst,
        }
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        Path(out).write_text(json.dumps(tap_map, indent=1) + "\n")
        print(f"TAP map in {out}")
    return problems


if __name__ == "__main__":
    sys.exit(main())
