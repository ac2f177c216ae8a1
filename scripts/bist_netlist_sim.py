#!/usr/bin/env python3
# ------------------------------------------------------------------
# bist_netlist_sim.py   memory BIST through the TAP on a netlist
# ------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

from reset_x_sim import rtl_netlist
from scan_shift_sim import (BENCHES, BUILD, FINAL_NETLIST, MACRO_MODELS, CheckError,
                            cell_models, compile_bench, netlist_from, simulate)

# MBIST index order of the macro wrappers
MACROS = ["u_tag0", "u_tag1", "u_state0", "u_state1", "u_state2", "u_state3",
          "u_mdata0", "u_mdata1", "u_mdata2", "u_mdata3", "u_mflag"]

# read data of the models, where a planted fault sets one bit
READS = {"fakeram7_128x64": ("rd_out <= memory[addr_in];", "addr_in"),
         "fakeregfile_64x64": ("rdata_out <= memory[raddr_in];", "raddr_in")}

FAULT_CODE = """
  // planted stuck-at-1 bit, in the one instance whose path holds FAULT_MACRO
  bit fault_here;

  function automatic bit path_has(string path, string part);
    for (int start = 0; start + part.len() <= path.len(); start++)
      if (path.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial fault_here = path_has($sformatf("%m"), `FAULT_MACRO);

  function automatic logic [63:0] stuck(logic [ADDRESS_BITS-1:0] address);
    return (fault_here && address == `FAULT_WORD) ? (64'd1 << `FAULT_BIT) : 64'd0;
  endfunction
"""


def faulty_models(work, macro, word, bit):
    """Copies of the macro models with one stuck bit in one instance."""
    folder = Path(work) / "fault"
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for path in MACRO_MODELS:
        text = path.read_text()
        name = re.search(r"\bmodule\s+(\w+)", text).group(1)
        read, address = READS[name]
        if text.count(read) != 1:
            raise CheckError(f"cannot plant the fault: '{read}' is not in {path.name} once")
        width = re.search(r"\[(\d+):0\]\s+" + address + r"\b", text)
        if not width:
            raise CheckError(f"cannot plant the fault: no width of {address} in {path.name}")
        code = FAULT_CODE.replace("ADDRESS_BITS-1", width.group(1))
        text = text.replace(read, read[:-1] + f" | stuck({address});")
        text = re.sub(r"(\n\s*)(logic \[63:0\] memory)", code + r"\1\2", text, count=1)
        copy = folder / path.name
        copy.write_text(text)
        copies.append(copy)
    defines = [f'FAULT_MACRO="{macro}."', f"FAULT_WORD={word}", f"FAULT_BIT={bit}"]
    return copies, defines


def main():
    parser = argparse.ArgumentParser(description="Memory BIST of every macro through the TAP.")
    parser.add_argument("netlist", nargs="?", default=str(FINAL_NETLIST),
                        help="gate netlist (.v) or database (.odb); default the final netlist")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json instead")
    parser.add_argument("--fault", choices=MACROS, help="plant a stuck-at-1 bit in this macro")
    parser.add_argument("--word", type=int, default=37, help="word of the planted fault")
    parser.add_argument("--bit", type=int, default=5, help="bit of the planted fault")
    parser.add_argument("--work", default=None, help="build folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    args = parser.parse_args()

    work = Path(args.work or BUILD / ("bist_rtl" if args.rtl else "bist"))
    work.mkdir(parents=True, exist_ok=True)
    try:
        failures = check(args, work)
    except CheckError as error:
        print(f"BIST FAIL {error}")
        return 1
    for line in failures:
        print(f"BIST FAIL {line}")
    if failures:
        return 1
    print("BIST PASS")
    return 0


def check(args, work):
    cells, _ = cell_models(work)
    if args.rtl:
        print("design  RTL of design.json, elaborated by Yosys")
        sources = [rtl_netlist(work, args.timeout)]
    else:
        print(f"netlist {args.netlist}")
        sources = [netlist_from(args.netlist, work, args.timeout)]
    models, defines = list(MACRO_MODELS), []
    if args.fault:
        models, defines = faulty_models(work, args.fault, args.word, args.bit)
        print(f"fault   stuck-at-1 in {args.fault}, word {args.word}, bit {args.bit}")
    binary = compile_bench(work, BENCHES / "bist_tb.sv", "bist_tb",
                           sources + [cells] + models, args.timeout, defines=defines)
    output = simulate(work, binary, [], args.timeout, "bist_fault" if args.fault else "bist")

    macros = {}
    status = None
    opened = None
    ended = False
    for line in output.splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(r"OPEN after (\d+) cycles ready (\w)", line)
        if match:
            opened = match.groups()
            continue
        if re.fullmatch(r"START select \w+ at \d+", line):
            continue
        match = re.fullmatch(r"STATUS done (\w+) pass (\w+) after (\d+) polls at (\d+)", line)
        if match:
            status = match.groups()
            continue
        match = re.fullmatch(r"MACRO (\d+) selected (\w) done (\w) pass (\w)", line)
        if match:
            macros[int(match.group(1))] = match.group(2, 3, 4)
            continue
        if line == "BIST END":
            ended = True
            continue
        raise CheckError(f"unparsed simulator line '{line}'")
    if not ended or status is None or sorted(macros) != list(range(len(MACROS))):
        raise CheckError("the BIST simulation did not report every macro")

    failures = []
    if opened[1] != "1":
        failures.append(f"w_st_ready never rose after reset ({opened[0]} cycles)")
    print()
    print(f"BIST status after {status[2]} polls, {int(status[3]) / 1e3:.1f} ns")
    print(f"{'index':>5} {'macro':<9} {'selected':>8} {'done':>5} {'pass':>5}")
    for index, name in enumerate(MACROS):
        selected, done, passed = macros[index]
        print(f"{index:>5} {name:<9} {selected:>8} {done:>5} {passed:>5}")
        if done != "1":
            failures.append(f"macro {index} {name} is not done (done {done})")
        elif passed != "1":
            failures.append(f"macro {index} {name} fails March C- (pass {passed})")
    print()
    if args.fault:
        planted = MACROS.index(args.fault)
        others = [index for index in range(len(MACROS)) if index != planted and macros[index] != ("1", "1", "1")]
        if macros[planted][1:] == ("1", "0") and not others:
            print(f"the planted fault in {args.fault} is reported, and only there")
        else:
            print(f"the planted fault in {args.fault} is NOT reported as expected")
    return failures


if __name__ == "__main__":
    sys.exit(main())
