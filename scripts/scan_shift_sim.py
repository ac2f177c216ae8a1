#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift_sim.py   scan shift simulation through every chain
# ------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "checks"
BENCHES = ROOT / "scripts" / "benches"
RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "lce" / "base"
FINAL_NETLIST = RESULTS / "6_final.v"
CHAIN_FILE = ROOT / "build" / "flow" / "scan" / "chains.txt"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
MACRO_MODELS = [ROOT / "sim" / "fakeram7_128x64.sv", ROOT / "sim" / "fakeregfile_64x64.sv"]

CHAINS = 16
VT_SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")

# Flops and latches switch their outputs 20 ps after the clock, so that a
# zero-delay clock tree of buffers and gates cannot race the data.
CLOCK_TO_OUTPUT = "0.02"


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# tools
# ------------------------------------------------------------------
def run_tool(command, log, timeout, cwd=None):
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log, "w") as out:
            result = subprocess.run([str(part) for part in command], stdout=out,
                                    stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(str(command[0])).name} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = log.read_text(errors="replace").strip().splitlines()[-3:]
        raise CheckError(f"{Path(str(command[0])).name} exited with {result.returncode}, see {log}: "
                         + " | ".join(tail))
    return log.read_text(errors="replace")


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no {what} at {path}")
    return path


def netlist_from(path, work, timeout):
    """A Verilog netlist, written by OpenROAD when given a database."""
    path = need_file(path, "netlist or database")
    if path.suffix != ".odb":
        return path
    netlist = Path(work) / (path.stem + ".v")
    script = Path(work) / "write_netlist.tcl"
    script.write_text(f"read_db {path}\nwrite_verilog {netlist}\n")
    run_tool(["openroad", "-no_init", "-exit", "-threads", "2", script],
             Path(work) / "write_netlist.log", timeout)
    return need_file(netlist, "netlist written from the database")


# ------------------------------------------------------------------
# cell models
# ------------------------------------------------------------------
UNIT = re.compile(r"^\s*(?P<kind>module|primitive)\s+(?P<name>\w+).*?\bend(?P=kind)\b",
                  re.S | re.M)


def cell_models(work, verilator=False):
    """The kit's RVT models for all three Vt flavours, without timing checks.

    Returns the model file and the pin directions of every cell and macro."""
    sources = sorted((KIT / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    sources.append(KIT / "verilog" / "stdcell" / "empty.v")
    for path in sources:
        need_file(path, "kit cell model")
    if len(sources) < 6:
        raise CheckError(f"expected five kit model files and empty.v, found {len(sources)}")

    units = {}
    for path in sources:
        for match in UNIT.finditer(path.read_text(errors="replace")):
            units.setdefault(match.group("name"), (match.group("kind"), match.group(0)))

    primitives = [text for kind, text in units.values() if kind == "primitive"]
    modules = []
    for name, (kind, text) in units.items():
        if kind != "module":
            continue
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        pins = port_directions(text)
        sequential = re.search(r"\baltos_(dff|latch)", text)
        if sequential and verilator:
            text = behavioural_model(name, pins)
        else:
            # the timing checks drove the delayed_ copies of the inputs
            delayed = sorted(set(re.findall(r"\bdelayed_(\w+?)\b(?=\s*[,;])", text)))
            drives = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed if pin in pins)
            text = re.sub(r"(\bendmodule\b)", drives + r"\1", text)
        if sequential and not verilator:
            outputs = {pin for pin, (direction, _) in pins.items() if direction == "output"}
            text = re.sub(r"\bbuf\s*\(\s*(\w+)\s*,",
                          lambda m: (f"buf #({CLOCK_TO_OUTPUT}) ({m.group(1)},"
                                     if m.group(1) in outputs else m.group(0)), text)
        for suffix in VT_SUFFIXES:
            modules.append(text.replace(VT_SUFFIXES[0], suffix))

    target = Path(work) / ("asap7_cells_2state.v" if verilator else "asap7_cells.v")
    target.parent.mkdir(parents=True, exist_ok=True)
    units = modules if verilator else primitives + modules
    target.write_text("`timescale 1ns/10ps\n\n" + "\n\n".join(units) + "\n")

    directions = {}
    for text in modules:
        name = re.match(r"\s*module\s+(\w+)", text).group(1)
        directions[name] = port_directions(text)
    for path in MACRO_MODELS:
        text = need_file(path, "macro model").read_text()
        name = re.search(r"\bmodule\s+(\w+)", text).group(1)
        directions[name] = port_directions(text)
    return target, directions


def behavioural_model(name, pins):
    """A two-state model of a kit flop, latch or clock gate, for Verilator."""
    base = base_cell(name)
    ports = ", ".join(pins)
    header = f"module {name} ({ports});\n" + "".join(
        f"\t{direction} {pin};\n" for pin, (direction, _) in pins.items())
    if re.match(r"SDF[HL]x", base):
        edge = "posedge" if base.startswith("SDFH") else "negedge"
        body = f"\treg QN;\n\talways @({edge} CLK) QN <= ~(SE ? SI : D);\n"
    elif re.match(r"DFFASRHQNx", base):
        body = ("\treg QN;\n\talways @(posedge CLK or negedge RESETN or negedge SETN)\n"
                "\t\tif (!RESETN && !SETN) QN <= 1'b0;\n"
                "\t\telse if (!RESETN) QN <= 1'b1;\n"
                "\t\telse if (!SETN) QN <= 1'b0;\n"
                "\t\telse QN <= ~D;\n")
    elif re.match(r"DFF[HL]QNx", base):
        edge = "posedge" if base.startswith("DFFH") else "negedge"
        body = f"\treg QN;\n\talways @({edge} CLK) QN <= ~D;\n"
    elif re.match(r"DFF[HL]Qx", base):
        edge = "posedge" if base.startswith("DFFH") else "negedge"
        body = f"\treg Q;\n\talways @({edge} CLK) Q <= D;\n"
    elif re.match(r"D[HL]Lx", base):
        level = "CLK" if base.startswith("DHL") else "!CLK"
        body = f"\treg Q;\n\talways_latch if ({level}) Q = D;\n"
    elif re.match(r"ICGx", base):
        body = ("\treg enable;\n\talways_latch if (!CLK) enable = ENA | SE;\n"
                "\tassign GCLK = CLK & enable;\n")
    else:
        raise CheckError(f"no two-state model for the sequential cell {name}")
    return header + body + "endmodule\n"


def port_directions(text):
    """Pin name to (direction, width) from a module's declarations."""
    pins = {}
    header = re.search(r"\bmodule\s+\w+\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    ansi = header.group(1) if header else ""
    for declaration in re.finditer(
            r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?"
            r"\s*([\w\s,]+?)(?=[;)]|\b(?:input|output|inout)\b)", ansi + ";" + text):
        direction, msb, lsb, names = declaration.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in re.split(r"[\s,]+", names.strip()):
            if name and name not in ("wire", "logic", "reg"):
                pins.setdefault(name, (direction, width))
    return pins


# ------------------------------------------------------------------
# netlist
# ------------------------------------------------------------------
TOKEN = re.compile(r"\s*(?:\\(?P<escaped>\S+)|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
                   r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<mark>[()\[\]{};:,.=#]))")


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    """A flat gate-level netlist, bit by bit."""

    def __init__(self, path, directions, top="lce"):
        self.path = Path(path)
        self.directions = directions
        self.parent = {}
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        text = self.path.read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.tokens = self.tokenize(text)
        self.position = 0
        self.parse(top)
        self.connect()

    def tokenize(self, text):
        tokens = []
        position = 0
        end = len(text.rstrip())
        while position < end:
            match = TOKEN.match(text, position)
            if not match or match.end() == position:
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"{self.path.name}:{line}: unparsed text "
                                 f"'{text[position:position + 40].strip()}'")
            kind = match.lastgroup
            tokens.append((kind, match.group(kind)))
            position = match.end()
        return tokens

    # token stream
    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise CheckError(f"{self.path.name}: expected '{value}', found '{token[1]}' "
                             f"at token {self.position}")
        self.position += 1
        return token[1]

    def take_name(self):
        kind, value = self.peek()
        if kind not in ("name", "escaped"):
            raise CheckError(f"{self.path.name}: expected a name, found '{value}'")
        self.position += 1
        return value

    # statements
    def parse(self, top):
        while self.peek()[0] != "end":
            if self.take() == "module" and self.take_name() == top:
                break
        else:
            raise CheckError(f"{self.path.name}: no module {top}")
        while self.take() != ";":
            pass
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            elif self.peek()[0] in ("name", "escaped"):
                self.instance()
            else:
                raise CheckError(f"{self.path.name}: unparsed statement at '{word}'")

    def declaration(self):
        direction = self.take()
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.take_name()
            if bits:
                self.ranges[name] = bits
            if direction in ("input", "output", "inout"):
                self.ports[name] = direction
            if self.take() == ";":
                return

    def assignment(self):
        self.take("assign")
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            if len(left) != len(right):
                raise CheckError(f"{self.path.name}: assign of {len(right)} bits to {len(left)}")
            for one, other in zip(left, right):
                self.join(one, other)
            if self.take() == ";":
                return

    def instance(self):
        cell = self.take_name()
        if self.peek()[1] == "#":
            raise CheckError(f"{self.path.name}: parameters on cell {cell} are not supported")
        name = self.take_name()
        instance = Instance(name, cell)
        pins = self.directions.get(cell)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if bits:
                if pins is None or pin not in pins:
                    raise CheckError(f"{self.path.name}: no model of {cell} with pin {pin}")
                width = pins[pin][1]
                if len(bits) != width:
                    raise CheckError(f"{self.path.name}: {name}.{pin} has {len(bits)} bits, "
                                     f"{cell} has {width}")
                for index, bit in enumerate(bits):
                    instance.pins[pin if width == 1 else f"{pin}[{width - 1 - index}]"] = bit
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if pins is None and instance.pins:
            raise CheckError(f"{self.path.name}: no model of cell {cell}")
        if name in self.instances:
            raise CheckError(f"{self.path.name}: instance {name} appears twice")
        self.instances[name] = instance

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = int(self.take())
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.take_name()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            return bit_names(name, msb, lsb)
        if name in self.ranges:
            return bit_names(name, *self.ranges[name])
        return [name]

    # connectivity
    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            if one.startswith("$const"):
                one, other = other, one
            self.parent[one] = other

    def connect(self):
        self.drivers = {}
        for name, direction in self.ports.items():
            bits = bit_names(name, *self.ranges[name]) if name in self.ranges else [name]
            for bit in bits:
                if direction == "input":
                    self.drivers.setdefault(self.find(bit), []).append((None, bit))
        for instance in self.instances.values():
            pins = self.directions.get(instance.cell, {})
            for pin, bit in instance.pins.items():
                root = self.find(bit)
                instance.pins[pin] = root
                if pins[pin.split("[")[0]][0] == "output":
                    self.drivers.setdefault(root, []).append((instance, pin))

    def net(self, bit):
        return self.find(bit)

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if net.startswith("$const"):
            return ("constant", net[6:])
        if len(drivers) != 1:
            return ("undriven", None) if not drivers else ("several", drivers)
        return drivers[0]


def bit_names(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    if "'" not in text:
        return [f"$const{bit}" for bit in format(int(text), "032b")]
    size, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b")
                       for digit in digits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"$const{'x' if bit in 'xz?' else bit}" for bit in bits]


def base_cell(cell):
    for suffix in VT_SUFFIXES:
        if cell.endswith(suffix):
            return cell[:-len(suffix)]
    return cell


def cell_kind(cell):
    base = base_cell(cell)
    if re.match(r"(BUFx|HB\d)", base):
        return "buffer"
    if re.match(r"(INVx|CKINVDCx)", base):
        return "inverter"
    if re.match(r"SDF[HL]x", base):
        return "scan_flop"
    if re.match(r"(DLL|DHL)x", base):
        return "latch"
    if re.match(r"ICGx", base):
        return "clock_gate"
    return "other"


def plain_name(name):
    return name.replace("\\", "").strip()


def source_port(netlist, net, through_gates=True, depth=64):
    """The input port that drives a net through buffers, inverters and clock gates."""
    for _ in range(depth):
        driver = netlist.driver(net)
        if driver[0] is None:
            return driver[1]
        if not isinstance(driver[0], Instance):
            return ""
        instance = driver[0]
        kind = cell_kind(instance.cell)
        if kind in ("buffer", "inverter"):
            net = instance.pins.get("A", "")
        elif kind == "clock_gate" and through_gates:
            net = instance.pins.get("CLK", "")
        else:
            return ""
    return ""


# ------------------------------------------------------------------
# chains
# ------------------------------------------------------------------
def read_chain_file(path):
    """Rows of the stitcher's chain order: chain, position, instance, cell, clock, inverted."""
    chains = {}
    for number, line in enumerate(need_file(path, "chain order file").read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t") if "\t" in line else line.split()
        try:
            chain, position, instance, cell, clock, inverted = fields
            chain, position, inverted = int(chain), int(position), int(inverted)
        except ValueError:
            raise CheckError(f"{Path(path).name}:{number}: unparsed line '{line.strip()}'")
        if not 0 <= chain < CHAINS or inverted not in (0, 1):
            raise CheckError(f"{Path(path).name}:{number}: chain {chain} or inversion {inverted} out of range")
        rows = chains.setdefault(chain, [])
        if position != len(rows):
            raise CheckError(f"{Path(path).name}:{number}: chain {chain} position {position}, "
                             f"expected {len(rows)}")
        rows.append({"instance": plain_name(instance), "cell": cell, "clock": clock,
                     "inverted": inverted, "latch": cell_kind(cell) == "latch"})
    missing = [chain for chain in range(CHAINS) if chain not in chains]
    if missing:
        raise CheckError(f"{Path(path).name}: no rows for chains {missing}")
    return chains


def trace_chain(netlist, chain):
    """Walks from scan_out back to scan_in; returns elements, inversion and problems."""
    elements = []
    inverted = 0
    problems = []
    net = netlist.net(f"scan_out[{chain}]")
    seen = set()
    while True:
        driver = netlist.driver(net)
        if driver[0] is None:
            if driver[1] != f"scan_in[{chain}]":
                problems.append(f"starts at port {driver[1]}, not scan_in[{chain}]")
            break
        if not isinstance(driver[0], Instance):
            problems.append(f"net {net} is {driver[0]}, not driven by one chain element")
            break
        instance, pin = driver
        if instance.name in seen:
            problems.append(f"loops through {instance.name}")
            break
        seen.add(instance.name)
        kind = cell_kind(instance.cell)
        if kind == "buffer":
            net = instance.pins.get("A", "")
        elif kind == "inverter":
            inverted ^= 1
            net = instance.pins.get("A", "")
        elif kind == "latch" and pin == "Q":
            elements.append(instance)
            net = instance.pins.get("D", "")
        elif kind == "scan_flop" and pin == "QN":
            elements.append(instance)
            inverted ^= 1
            net = instance.pins.get("SI", "")
        else:
            problems.append(f"broken at net {net}, driven by {instance.cell} {plain_name(instance.name)}")
            break
        if not net:
            problems.append(f"{plain_name(instance.name)} has an open scan input")
            break
    elements.reverse()
    return elements, inverted, problems


def check_structure(netlist, elements, rows):
    problems = []
    launch = None
    lockup = None
    for instance in elements:
        name = plain_name(instance.name)
        clock = source_port(netlist, instance.pins.get("CLK", ""))
        if cell_kind(instance.cell) == "latch":
            if launch and clock != launch:
                problems.append(f"lockup {name} is clocked from '{clock}', its launching flop from {launch}")
            lockup = name
            continue
        if source_port(netlist, instance.pins.get("SE", ""), through_gates=False) != "scan_en":
            problems.append(f"{name} has SE off scan_en")
        if clock not in ("clk", "ctl_clk"):
            problems.append(f"{name} is clocked from '{clock}'")
        if launch and clock != launch and lockup is None:
            problems.append(f"passes from {launch} to {clock} at {name} with no lockup latch")
        launch = clock
        lockup = None

    traced = [plain_name(instance.name) for instance in elements]
    listed = [row["instance"] for row in rows]
    for position in range(max(len(traced), len(listed))):
        one = traced[position] if position < len(traced) else "nothing"
        other = listed[position] if position < len(listed) else "nothing"
        if one != other:
            problems.append(f"chain file has {other} at position {position}, netlist has {one}")
            break
    return problems


def unchained_flops(netlist, traced):
    """Scan flops of the netlist on no traced chain, and those on more than one."""
    owners = {}
    for chain, elements in traced.items():
        for instance in elements:
            owners.setdefault(instance.name, []).append(chain)
    missing = sorted(plain_name(instance.name) for instance in netlist.instances.values()
                     if cell_kind(instance.cell) == "scan_flop" and instance.name not in owners)
    shared = sorted(plain_name(name) for name, chains in owners.items() if len(chains) > 1)
    return missing, shared


# ------------------------------------------------------------------
# simulation
# ------------------------------------------------------------------
def compile_bench(work, bench, top, sources, timeout, defines=(), includes=()):
    binary = Path(work) / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", binary, "-s", top, "-I", BENCHES]
    for path in includes:
        command += ["-I", path]
    for define in defines:
        command += ["-D", define]
    command += [bench] + list(sources)
    run_tool(command, Path(work) / f"{top}.compile.log", timeout)
    return binary


# The shift runs a few thousand cycles, so an unoptimized C++ build, which
# takes a fraction of the time at this size, is the quicker whole.
def build_verilator(work, bench, top, sources, timeout):
    folder = Path(work) / "verilator"
    command = ["verilator", "--binary", "--timing", "-j", "2", "--threads", "1",
               "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top,
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
               "-I" + str(BENCHES), "-Mdir", folder, "-o", top, bench] + list(sources)
    run_tool(command, Path(work) / f"{top}.build.log", timeout)
    return need_file(folder / top, "Verilator model")


def simulate(work, binary, plusargs, timeout, name):
    return run_tool(["vvp", "-n", binary] + list(plusargs), Path(work) / f"{name}.log", timeout)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain.")
    parser.add_argument("netlist", nargs="?", default=str(FINAL_NETLIST),
                        help="gate netlist (.v) or database (.odb); default the final netlist")
    parser.add_argument("--chains", default=str(CHAIN_FILE), help="chain order file of the stitcher")
    parser.add_argument("--work", default=str(BUILD / "scan"), help="build folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random register contents")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        failures = check(args, work)
    except CheckError as error:
        print(f"SCAN FAIL {error}")
        return 1
    if failures:
        for line in failures:
            print(f"SCAN FAIL {line}")
        return 1
    print("SCAN PASS")
    return 0


def check(args, work):
    print(f"netlist {args.netlist}")
    print(f"chains  {args.chains}")
    rows = read_chain_file(args.chains)
    _, directions = cell_models(work)
    netlist_path = netlist_from(args.netlist, work, args.timeout)
    netlist = Netlist(netlist_path, directions)

    failures = []
    lengths = {}
    parities = {}
    summary = {}
    traced = {}
    for chain in range(CHAINS):
        elements, inverted, problems = trace_chain(netlist, chain)
        traced[chain] = elements
        problems += check_structure(netlist, elements, rows[chain])
        listed_flops = sum(1 for row in rows[chain] if not row["latch"])
        listed_inversion = rows[chain][-1]["inverted"]
        flops = sum(1 for instance in elements if cell_kind(instance.cell) == "scan_flop")
        latches = len(elements) - flops
        if not problems and listed_inversion != inverted:
            problems.append(f"chain file gives inversion {listed_inversion}, netlist {inverted}")
        failures += [f"chain {chain}: {problem}" for problem in problems]

        # The shift runs on the chain file's length, so that a wrong file fails
        # here as well as in the trace.
        lengths[chain] = listed_flops
        parities[chain] = inverted if not problems else listed_inversion
        summary[chain] = (listed_flops, flops, latches, inverted)

    # A flop left out of both the netlist's chain and the chain file passes
    # the trace and the shift, so every scan flop must be found on a chain.
    missing, shared = unchained_flops(netlist, traced)
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, e.g. {missing[0]}")
    if shared:
        failures.append(f"{len(shared)} scan flops are on more than one chain, e.g. {shared[0]}")

    # Two-state Verilator, from random register contents: a bit that does not
    # arrive where it should shows as a wrong value, not as an unknown.
    models, _ = cell_models(work, verilator=True)
    binary = build_verilator(work, BENCHES / "scan_shift_tb.sv", "scan_shift_tb",
                             [netlist_path, models] + MACRO_MODELS, args.timeout)
    plusargs = ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    plusargs += [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    plusargs += [f"+parity{chain}={parities[chain]}" for chain in range(CHAINS)]
    output = run_tool([binary] + plusargs, work / "scan_shift_tb.log", args.timeout)

    results = {}
    ended = False
    for line in output.splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(r"CHAIN (\d+) length (\d+) parity (\d) checked (\d+) errors (\d+) unknown (\d+)", line)
        if match:
            chain, length, parity, checked, errors, unknown = map(int, match.groups())
            results[chain] = (checked, errors, unknown)
            continue
        match = re.fullmatch(r"CHAIN (\d+) first_error edge (\d+) expected (\w) got (\w)", line)
        if match:
            failures.append(f"chain {match.group(1)}: first mismatch at shift edge {match.group(2)}, "
                            f"expected {match.group(3)}, got {match.group(4)}")
            continue
        if re.fullmatch(r"SHIFT edges \d+", line):
            continue
        if line == "SHIFT END":
            ended = True
            continue
        if re.fullmatch(r"- (\S+: Verilog \$finish|S i m u l a t i o n   R e p o r t: .*|Verilator: .*)", line):
            continue
        raise CheckError(f"unparsed simulator line '{line}'")
    if not ended or sorted(results) != list(range(CHAINS)):
        raise CheckError("the shift simulation did not report every chain")

    print()
    print(f"{'chain':>5} {'file':>6} {'flops':>6} {'lockup':>6} {'invert':>6} {'checked':>8} {'errors':>7} {'unknown':>8}")
    for chain in range(CHAINS):
        listed, flops, latches, inverted = summary[chain]
        checked, errors, unknown = results[chain]
        print(f"{chain:>5} {listed:>6} {flops:>6} {latches:>6} {inverted:>6} {checked:>8} {errors:>7} {unknown:>8}")
        if checked == 0:
            failures.append(f"chain {chain}: nothing was checked")
        elif errors or unknown:
            failures.append(f"chain {chain}: {errors} of {checked} shifted bits wrong, {unknown} unknown")
    scan_flops = sum(1 for instance in netlist.instances.values() if cell_kind(instance.cell) == "scan_flop")
    print(f"scan flops in the netlist {scan_flops}, on no chain {len(missing)}, on several {len(shared)}")
    print()
    return failures


if __name__ == "__main__":
    sys.exit(main())
