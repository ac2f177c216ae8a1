#!/usr/bin/env python3
# ------------------------------------------------------------------
# floorplan.py   die, macro slots and pin segments of lce
# ------------------------------------------------------------------
import argparse
import gzip
import json
import math
import pathlib
import re
import sys

# ------------------------------------------------------------------
# targets
# ------------------------------------------------------------------
UTILIZATION = 0.48
ASPECT = 1.5
CORE_MARGIN = 2.16
CHANNEL = 10.0
CHANNEL_MIN = 8.0

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
DIE_STEP = 0.54

# The tag and state macros' lowest pin (rd_out[0]) lies 48 nm above their
# bottom edge, so an abutting macro below it breaks M4 spacing at that pin.
# A gap narrower than a row keeps cells out of it.
ROW_GAP = 4 * M4_PITCH

SRAM = "fakeram7_128x64"
REGFILE = "fakeregfile_64x64"

# Data pins take the lower part of each long edge, ordered by word lane. The
# addresses and handshakes go to the top, next to the metadata logic.
DATA_SHARE = 0.80


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def read_stat(path):
    cells = {}
    pattern = re.compile(r"^\s*(\d+)\s+[-0-9.Ee+]+\s+(\S+_ASAP7_75t_\w+|fake\w+)\s*$")
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            cells[match.group(2)] = cells.get(match.group(2), 0) + int(match.group(1))
    if not cells:
        sys.exit("%s: no cell counts found" % path)
    return cells


def read_areas(folder):
    areas = {}
    pattern = re.compile(r"cell\s*\(\s*(\w+)\s*\)\s*\{\s*area\s*:\s*([0-9.]+)")
    for library in sorted(folder.glob("asap7sc7p5t_*_SS_nldm_*.lib*")):
        opener = gzip.open if library.suffix == ".gz" else open
        with opener(library, "rt") as handle:
            for name, area in pattern.findall(handle.read()):
                areas[name] = float(area)
    if not areas:
        sys.exit("%s: no cell areas found" % folder)
    return areas


def read_macro_size(path):
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", path.read_text(), re.M)
    if not match:
        sys.exit("%s: no SIZE statement" % path)
    return float(match.group(1)), float(match.group(2))


def scan_flop(name):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", name)
    if not match:
        return None
    return "SDFHx%s_ASAP7_75t_%s" % match.groups()


def main():
    parser = argparse.ArgumentParser(description="floorplan of lce from its synthesized area")
    parser.add_argument("--stat", required=True, type=pathlib.Path)
    parser.add_argument("--lef", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--liberty", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    options = parser.parse_args()

    # ------------------------------------------------------------------
    # area from synthesis, with every flop already a scan flop
    # ------------------------------------------------------------------
    cells = read_stat(options.stat)
    areas = read_areas(options.liberty)
    sizes = {lef.stem: read_macro_size(lef) for lef in options.lef}

    cell_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    macro_count = {}
    for name, count in cells.items():
        if name in sizes:
            width, height = sizes[name]
            macro_area += count * width * height
            macro_count[name] = count
            continue
        if name not in areas:
            sys.exit("%s: cell %s has no area in the libraries" % (options.stat, name))
        cell_area += count * areas[name]
        twin = scan_flop(name)
        if twin:
            scan_area += count * (areas[twin] - areas[name])

    if macro_count.get(SRAM) != 6 or macro_count.get(REGFILE) != 5:
        sys.exit("expected 6 %s and 5 %s, synthesis has %s" % (SRAM, REGFILE, macro_count))

    # ------------------------------------------------------------------
    # die and core
    # ------------------------------------------------------------------
    placed_area = cell_area + scan_area + macro_area
    core_target = placed_area / UTILIZATION
    margin = 2 * CORE_MARGIN
    # (W - 2m)(1.5 W - 2m) = core_target
    a = ASPECT
    b = -margin * (1 + ASPECT)
    c = margin * margin - core_target
    width = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    width = round(width / DIE_STEP) * DIE_STEP
    height = ASPECT * width
    core = [CORE_MARGIN, CORE_MARGIN, width - CORE_MARGIN, height - CORE_MARGIN]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # ------------------------------------------------------------------
    # macros
    # ------------------------------------------------------------------
    # Pins of both macros sit on their left edge, so R0 keeps them facing west
    # into a channel of CHANNEL um. Metadata macros: two rows of three in the
    # north band, ROW_GAP apart. Merge macros: along the south edge, three and two.
    sram_width, sram_height = sizes[SRAM]
    file_width, file_height = sizes[REGFILE]
    core_width = core[2] - core[0]

    north = []
    band = 3 * (CHANNEL + sram_width)
    band_left = core[0] + (core_width - band) / 2
    top_row = snap_down(core[3] - sram_height, M4_PITCH)
    second_row = snap_down(top_row - sram_height - ROW_GAP, M4_PITCH)
    for row_y in (top_row, second_row):
        for column in range(3):
            x = snap_down(band_left + column * (CHANNEL + sram_width) + CHANNEL, SITE_WIDTH)
            north.append([round(x, 3), round(row_y, 3)])

    south = []
    unit = CHANNEL + file_width
    spare = core_width - 5 * unit
    if spare < 0:
        sys.exit("the five merge macros do not fit along the south edge")
    left = core[0] + spare / 3
    gap = spare / 3
    bottom = math.ceil(core[1] / M4_PITCH - 1e-9) * M4_PITCH
    for index in range(5):
        x = left + index * unit + CHANNEL + (gap if index >= 3 else 0.0)
        south.append([round(snap_down(x, SITE_WIDTH), 3), round(bottom, 3)])

    # ------------------------------------------------------------------
    # pin segments
    # ------------------------------------------------------------------
    edge_low = core[1] + 1.0
    edge_high = core[3] - 1.0
    split = edge_low + DATA_SHARE * (edge_high - edge_low)
    pins = {
        "west": {"data": [edge_low, split], "control": [split, edge_high], "layers": ["M4", "M6"]},
        "east": {"data": [edge_low, split], "control": [split, edge_high], "layers": ["M4", "M6"]},
        "north": {"span": [core[0] + 0.15 * core_width, core[2] - 0.15 * core_width], "layers": ["M5"]},
        "south": {"span": [core[0] + 1.0, core[2] - 1.0], "layers": ["M5"]},
    }

    plan = {
        "die": [0.0, 0.0, round(width, 3), round(height, 3)],
        "core": [round(value, 3) for value in core],
        "targets": {
            "utilization": UTILIZATION,
            "aspect": ASPECT,
            "channel_min_um": CHANNEL_MIN,
            "scan_chains": 16,
            "scan_balance": 8,
        },
        "synthesis": {
            "cell_area_um2": round(cell_area, 1),
            "scan_area_um2": round(scan_area, 1),
            "macro_area_um2": round(macro_area, 1),
            "utilization": round(placed_area / core_area, 4),
        },
        "macros": {
            SRAM: {"roles": ["tag", "state"], "orient": "R0", "slots": north},
            REGFILE: {"roles": ["mdata", "mflag"], "orient": "R0", "slots": south},
        },
        "pins": {edge: {key: ([round(v, 3) for v in value] if key != "layers" else value)
                        for key, value in spec.items()} for edge, spec in pins.items()},
    }

    # ------------------------------------------------------------------
    # outputs
    # ------------------------------------------------------------------
    options.out.mkdir(parents=True, exist_ok=True)
    write_if_changed(options.out / "floorplan.json", json.dumps(plan, indent=2) + "\n")
    write_if_changed(options.out / "floorplan.mk",
                     "export DIE_AREA  = %s\nexport CORE_AREA = %s\n"
                     % (" ".join("%.3f" % v for v in plan["die"]),
                        " ".join("%.3f" % v for v in plan["core"])))
    write_if_changed(options.out / "floorplan.tcl", tcl_plan(plan))

    print("cells %.1f um2 + scan %.1f um2 + macros %.1f um2" % (cell_area, scan_area, macro_area))
    print("die %.3f x %.3f um, core %.1f um2, utilization %.1f%%"
          % (width, height, core_area, 100 * placed_area / core_area))


def tcl_plan(plan):
    lines = ["set lce_plan(die) {%s}" % " ".join(str(v) for v in plan["die"]),
             "set lce_plan(core) {%s}" % " ".join(str(v) for v in plan["core"]),
             "set lce_plan(channel_min) %s" % plan["targets"]["channel_min_um"]]
    for master, spec in plan["macros"].items():
        slots = " ".join("{%s %s}" % (x, y) for x, y in spec["slots"])
        lines.append("set lce_plan(%s,roles) {%s}" % (master, " ".join(spec["roles"])))
        lines.append("set lce_plan(%s,orient) %s" % (master, spec["orient"]))
        lines.append("set lce_plan(%s,slots) {%s}" % (master, slots))
    for edge, spec in plan["pins"].items():
        for key, value in spec.items():
            lines.append("set lce_plan(%s,%s) {%s}" % (edge, key, " ".join(str(v) for v in value)))
    return "\n".join(lines) + "\n"


def write_if_changed(path, text):
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


if __name__ == "__main__":
    main()
