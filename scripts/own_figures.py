#!/usr/bin/env python3
# ------------------------------------------------------------------
# own_figures.py   floorplan, Vt, scan, hold and clock figures
# ------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

from scan_shift_sim import (BUILD, CHAINS, KIT, RESULTS, ROOT, CheckError, Netlist, cell_kind,
                            cell_models, need_file, run_tool, trace_chain, unchained_flops)

FLOORPLAN_DB = RESULTS / "2_floorplan.odb"
FINAL_DB = RESULTS / "6_final.odb"
VIEWS = ROOT / "build" / "flow" / "views"
FUNC_SDC = ROOT / "constraints" / "lce_func.sdc"

SLVT_LIMIT_PCT = 28.0
CHAIN_SPREAD_LIMIT = 8
HOLD_AREA_LIMIT_PCT = 8.0
UTILIZATION_TARGET_PCT = 48.0
UTILIZATION_TOLERANCE_PCT = 1.0
# the planned size of the specification, corrected after trial synthesis
INSTANCE_TARGET = 130000
INSTANCE_TOLERANCE = 0.10

# Cells of these LEF classes carry no function: fill, decap and well taps.
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                 "CORE_ANTENNACELL"}

# repair_timing -hold names each buffer it inserts hold<N>; nothing else in
# the flow uses that prefix.
HOLD_BUFFER = re.compile(r"^hold\d+$")

DUMP_TCL = r"""
read_db @DATABASE@
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "CORE\t[expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts "INST\t[$inst getName]\t[$master getName]\t[$master getType]\t$area\t[$inst isPlaced]"
}
@NETLIST@
puts "DUMP END"
"""

CLOCK_TCL = r"""
read_db @DATABASE@
@LIBRARIES@
@PARASITICS@
set ::clock_tree_built 1
read_sdc @SDC@

# Register latencies come from the clock_arrival helper that the mode SDC
# sources, so that they are measured as the port budgets are.
proc port_clock_pins {ports side} {
    set found {}
    if {$side eq "in"} {
        foreach path [find_timing_paths -from $ports -group_path_count 1000000 -endpoint_path_count 1] {
            set pins [get_property $path endpoint_clock_pin]
            set label [get_full_name [get_property $path endpoint]]
            dict set found $label $pins
        }
    } else {
        foreach path [find_timing_paths -to $ports -group_path_count 1000000 -endpoint_path_count 1] {
            set start [get_property $path startpoint]
            set label [get_full_name $start]
            set pins {}
            catch {
                set pins [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
            }
            dict set found $label $pins
        }
    }
    return $found
}

foreach {clock patterns} {clk {w_* e_*} ctl_clk {s_axil_*} tck {tap_*}} {
    lassign [::clock_arrival::measure $clock] clock_name pins means
    set latency [dict create]
    dict for {pin corners} $pins {
        dict set latency [get_full_name $pin] [lindex [dict values $corners] 0]
    }
    set ends [dict merge \
        [port_clock_pins [get_ports -filter "direction == input" $patterns] in] \
        [port_clock_pins [get_ports -filter "direction == output" $patterns] out]]
    set measured {}
    dict for {label clock_pins} $ends {
        set pin_name ""
        foreach pin $clock_pins {
            set pin_name [get_full_name $pin]
        }
        if {$pin_name ne "" && [dict exists $latency $pin_name]} {
            dict set measured $pin_name [dict get $latency $pin_name]
        } else {
            puts "PORTSKIP\t$clock\t$label"
        }
    }
    dict for {pin_name value} $measured {
        puts "PORTREG\t$clock\t$pin_name\t[expr {$value * 1e12}]"
    }
}
puts "CLOCK END"
"""


def fill(template, **values):
    for key, value in values.items():
        template = template.replace(f"@{key.upper()}@", str(value))
    return template


def openroad(script_text, work, name, timeout):
    script = Path(work) / f"{name}.tcl"
    script.write_text(script_text)
    return run_tool(["openroad", "-no_init", "-exit", "-threads", "2", script],
                    Path(work) / f"{name}.log", timeout)


def dump(database, work, name, timeout, netlist=None):
    command = f"write_verilog {netlist}" if netlist else ""
    output = openroad(fill(DUMP_TCL, database=database, netlist=command), work, name, timeout)
    core = None
    instances = []
    ended = False
    for line in output.splitlines():
        if line.startswith("CORE\t"):
            core = float(line.split("\t")[1])
        elif line.startswith("INST\t"):
            fields = line.split("\t")
            if len(fields) != 6:
                raise CheckError(f"{name}: unparsed line '{line}'")
            instances.append({"name": fields[1], "master": fields[2], "type": fields[3],
                              "area": float(fields[4]), "placed": fields[5] == "1"})
        elif line == "DUMP END":
            ended = True
    if core is None or not ended or not instances:
        raise CheckError(f"{name}: openroad did not list the database, see {work}/{name}.log")
    return core, instances


def slow_libraries(views):
    files = []
    for vt in ("L", "R", "SL"):
        found = sorted((KIT / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{vt}VT_SS_nldm_*.lib*"))
        found = [path for path in found if "FAKE" not in path.name]
        if len(found) != 5:
            raise CheckError(f"expected five slow {vt}VT Liberty files, found {len(found)}")
        files += found
    for macro in ("fakeram7_128x64", "fakeregfile_64x64"):
        files.append(need_file(Path(views) / f"{macro}.lib", "macro timing view"))
    return "\n".join(f"read_liberty {path}" for path in files)


def main():
    parser = argparse.ArgumentParser(description="Figures of the layout that sign-off does not measure.")
    parser.add_argument("--database", default=str(FINAL_DB), help="routed or placed database")
    parser.add_argument("--floorplan", default=str(FLOORPLAN_DB), help="database after the floorplan")
    parser.add_argument("--spef", default=None, help="parasitics; default the database's .spef if present")
    parser.add_argument("--views", default=str(VIEWS), help="folder of the macros' timing views")
    parser.add_argument("--work", default=str(BUILD / "figures"), help="build folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = BUILD / "figures.json" if args.work == str(BUILD / "figures") else work / "figures.json"
    try:
        figures, notes = measure(args, work)
    except CheckError as error:
        print(f"FIGURES FAIL {error}")
        report.write_text(json.dumps({"pass": False, "error": str(error)}, indent=2) + "\n")
        return 1

    print()
    print(f"{'figure':<28} {'value':>12}  {'limit':<22} {'result'}")
    for name, figure in figures.items():
        value = figure["value"]
        text = f"{value:.2f}" if isinstance(value, float) else str(value)
        verdict = "" if figure["pass"] is None else ("pass" if figure["pass"] else "MISS")
        print(f"{name:<28} {text:>12}  {figure['limit']:<22} {verdict}")
    print()
    for note in notes:
        print(f"note: {note}")
    misses = [name for name, figure in figures.items() if figure["pass"] is False]
    report.write_text(json.dumps({"database": args.database, "floorplan": args.floorplan,
                                  "figures": figures, "notes": notes, "pass": not misses},
                                 indent=2) + "\n")
    print(f"written {report}")
    for name in misses:
        print(f"FIGURES FAIL {name} {figures[name]['value']} against {figures[name]['limit']}")
    if misses:
        return 1
    print("FIGURES PASS")
    return 0


def figure(value, limit, passed):
    return {"value": value, "limit": limit, "pass": passed}


def measure(args, work):
    database = need_file(args.database, "routed or placed database")
    floorplan = need_file(args.floorplan, "floorplan database")
    figures = {}
    notes = []

    # ------------------------------------------------------------------
    # utilization at the floorplan
    # ------------------------------------------------------------------
    core, instances = dump(floorplan, work, "floorplan", args.timeout)
    cells = [inst for inst in instances if inst["type"] not in PHYSICAL_ONLY]
    utilization = 100.0 * sum(inst["area"] for inst in cells) / core
    low = UTILIZATION_TARGET_PCT - UTILIZATION_TOLERANCE_PCT
    high = UTILIZATION_TARGET_PCT + UTILIZATION_TOLERANCE_PCT
    figures["utilization_pct"] = figure(round(utilization, 2), f"{low:.0f} to {high:.0f}",
                                        low <= utilization <= high)
    notes.append(f"utilization is the area of cells and macros over the core area of {floorplan.name}, "
                 f"fill, decap and taps left out ({core:.0f} um2 core)")

    # ------------------------------------------------------------------
    # instances, Vt and hold buffers
    # ------------------------------------------------------------------
    netlist_path = work / "figures_netlist.v"
    core, instances = dump(database, work, "database", args.timeout, netlist=netlist_path)
    placed = [inst for inst in instances if inst["type"] not in PHYSICAL_ONLY]
    unplaced = [inst["name"] for inst in placed if not inst["placed"]]
    if unplaced:
        raise CheckError(f"{len(unplaced)} instances of {database.name} are not placed, e.g. {unplaced[0]}")
    standard = [inst for inst in placed if inst["type"] != "BLOCK"]
    low = int(INSTANCE_TARGET * (1 - INSTANCE_TOLERANCE))
    high = int(INSTANCE_TARGET * (1 + INSTANCE_TOLERANCE))
    figures["placed_instances"] = figure(len(placed), f"{low} to {high}", low <= len(placed) <= high)

    slvt = [inst for inst in standard if inst["master"].endswith("_ASAP7_75t_SL")]
    slvt_pct = 100.0 * len(slvt) / len(standard)
    figures["slvt_share_pct"] = figure(round(slvt_pct, 2), f"at most {SLVT_LIMIT_PCT:.0f}",
                                       slvt_pct <= SLVT_LIMIT_PCT)

    hold = [inst for inst in standard if HOLD_BUFFER.match(inst["name"])]
    wrong = [inst for inst in hold if cell_kind(inst["master"]) != "buffer"]
    if wrong:
        raise CheckError(f"{wrong[0]['name']} is named as a hold buffer but is a {wrong[0]['master']}")
    cell_area = sum(inst["area"] for inst in standard)
    hold_pct = 100.0 * sum(inst["area"] for inst in hold) / cell_area
    figures["hold_buffer_area_pct"] = figure(round(hold_pct, 3), f"under {HOLD_AREA_LIMIT_PCT:.0f}",
                                             hold_pct < HOLD_AREA_LIMIT_PCT)
    figures["hold_buffers"] = figure(len(hold), "reported", None)
    notes.append(f"instances, Vt and hold buffers are counted in {database.name}, fill, decap and taps "
                 f"left out; hold buffers are the instances named hold<N> by repair_timing "
                 f"({cell_area:.0f} um2 of standard cells)")

    # ------------------------------------------------------------------
    # scan chains, traced in the database's netlist
    # ------------------------------------------------------------------
    _, directions = cell_models(work)
    netlist = Netlist(need_file(netlist_path, "netlist written from the database"), directions)
    lengths = []
    broken = []
    traced = {}
    for chain in range(CHAINS):
        elements, _, problems = trace_chain(netlist, chain)
        if problems:
            broken.append(f"chain {chain} {problems[0]}")
        traced[chain] = elements
        lengths.append(sum(1 for inst in elements if cell_kind(inst.cell) == "scan_flop"))
    whole = CHAINS - len(broken)
    figures["scan_chains"] = figure(whole, f"{CHAINS}", whole == CHAINS)
    missing, shared = unchained_flops(netlist, traced)
    figures["scan_flops_off_chain"] = figure(len(missing) + len(shared), "0", not missing and not shared)
    if missing:
        notes.append(f"{len(missing)} scan flops are on no chain, e.g. {missing[0]}")
    if shared:
        notes.append(f"{len(shared)} scan flops are on more than one chain, e.g. {shared[0]}")
    spread = max(lengths) - min(lengths)
    figures["scan_chain_longest"] = figure(max(lengths), "reported", None)
    figures["scan_chain_shortest"] = figure(min(lengths), "reported", None)
    figures["scan_chain_spread"] = figure(spread, f"at most {CHAIN_SPREAD_LIMIT}",
                                          spread <= CHAIN_SPREAD_LIMIT and not broken)
    notes += broken

    # ------------------------------------------------------------------
    # clock arrival at the port registers, slow corner, functional mode
    # ------------------------------------------------------------------
    spef = Path(args.spef) if args.spef else database.with_suffix(".spef")
    if spef.is_file():
        parasitics = f"read_spef {spef}"
        notes.append(f"clock arrivals use {spef.name} at the slow corner with {FUNC_SDC.name}")
    elif args.spef:
        raise CheckError(f"no parasitics at {spef}")
    else:
        parasitics = "estimate_parasitics -placement"
        notes.append(f"clock arrivals use parasitics estimated from placement, at the slow corner "
                     f"with {FUNC_SDC.name}")
    output = openroad(fill(CLOCK_TCL, database=database, libraries=slow_libraries(args.views),
                           parasitics=parasitics, sdc=need_file(FUNC_SDC, "functional SDC")),
                      work, "clock", args.timeout)
    latencies = {}
    skipped = {}
    ended = False
    for line in output.splitlines():
        if line.startswith("PORTREG\t"):
            _, clock, register, value = line.split("\t")
            latencies.setdefault(clock, []).append(float(value))
        elif line.startswith("PORTSKIP\t"):
            skipped.setdefault(line.split("\t")[1], []).append(line.split("\t")[2])
        elif line == "CLOCK END":
            ended = True
    if not ended:
        raise CheckError(f"the clock session did not finish, see {work}/clock.log")
    for clock in ("clk", "ctl_clk", "tck"):
        values = latencies.get(clock)
        if not values:
            raise CheckError(f"no port register with a measured {clock} arrival")
        figures[f"{clock}_port_registers"] = figure(len(values), "reported", None)
        figures[f"{clock}_port_insertion_min_ps"] = figure(round(min(values), 1), "reported", None)
        figures[f"{clock}_port_insertion_max_ps"] = figure(round(max(values), 1), "reported", None)
        figures[f"{clock}_port_insertion_mean_ps"] = figure(round(sum(values) / len(values), 1),
                                                            "reported", None)
        figures[f"{clock}_port_skew_ps"] = figure(round(max(values) - min(values), 1), "reported", None)
        if clock in skipped:
            notes.append(f"{len(skipped[clock])} {clock} port startpoints or endpoints are no "
                         f"register clock pin, e.g. {skipped[clock][0]}")
    return figures, notes


if __name__ == "__main__":
    sys.exit(main())
