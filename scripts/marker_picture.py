#!/usr/bin/env python3
# ------------------------------------------------------------------
# marker_picture.py   detailed-routing markers over the block's layout
# ------------------------------------------------------------------
# Run with a Python that has the klayout module ($PYTHON_EXE), for example:
#   $PYTHON_EXE scripts/marker_picture.py --odb build/flow/results/asap7/lce/base/5_1_grt.odb
#       --report build/flow/reports/asap7/lce/base/5_route_drc.rpt-2.rpt
#       --png runs/NN-markers.png --work build/picture
# Cells are drawn in light grey, macros in cyan, and each marker as a small
# square: red where VDD or VSS is among its sources, blue otherwise. Every
# marker of the report must parse, or the script fails.
import argparse
import os
import pathlib
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from unit_picture import DUMP_TCL, PHYSICAL_ONLY  # noqa: E402

COLOURS = {"cell": 0xdddddd, "macro": 0x17becf, "signal": 0x1f3fff, "supply": 0xe00000}
MARK = 0.8


def read_markers(path):
    head = re.compile(r"^violation type: (.+)$")
    sources = re.compile(r"^srcs: (.*)$")
    box = re.compile(r"^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")
    markers, current, unread = [], None, []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            if match := head.match(text):
                current = {"sources": ""}
            elif (match := sources.match(text)) and current is not None:
                current["sources"] = match.group(1)
            elif (match := box.match(text)) and current is not None:
                x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
                current.update(x=(x0 + x1) / 2, y=(y0 + y1) / 2)
                markers.append(current)
                current = None
            else:
                unread.append(number)
    if unread:
        sys.exit(f"marker_picture: {len(unread)} lines of {path} not read, first line {unread[0]}")
    if not markers:
        sys.exit(f"marker_picture: no marker in {path}")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    markers = read_markers(args.report)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if not os.path.isfile(args.odb):
        sys.exit(f"marker_picture: no database {args.odb}")
    netlist, boxes = work / "marker_netlist.v", work / "marker_boxes.txt"
    for stale in (netlist, boxes):
        if stale.exists():
            stale.unlink()
    script = work / "marker_dump.tcl"
    script.write_text(DUMP_TCL.format(database=args.odb, netlist=netlist, boxes=boxes))
    subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2", str(script)],
                   stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, check=True, timeout=1800)
    lines = boxes.read_text().splitlines() if boxes.exists() else []
    if not lines or lines[-1] != "END":
        sys.exit(f"marker_picture: the dump of {args.odb} did not finish")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lce")
    layer = {name: layout.layer(number, 0) for number, name in enumerate(COLOURS, start=1)}
    scale, die = None, None
    counts = dict.fromkeys(COLOURS, 0)
    for line in lines[:-1]:
        fields = line.split()
        if fields[0] == "DIE":
            scale = 1.0 / float(fields[5])
            die = db.DBox(*(float(value) * scale for value in fields[1:5]))
        elif fields[0] == "INST" and fields[2] not in PHYSICAL_ONLY:
            group = "macro" if fields[2] == "BLOCK" else "cell"
            top.shapes(layer[group]).insert(db.DBox(*(float(value) * scale for value in fields[3:7])))
            counts[group] += 1
    if die is None or counts["macro"] == 0:
        sys.exit("marker_picture: no die or no macro found")
    for marker in markers:
        group = "supply" if re.search(r"net:(VDD|VSS)\b", marker["sources"]) else "signal"
        top.shapes(layer[group]).insert(db.DBox(marker["x"] - MARK / 2, marker["y"] - MARK / 2,
                                                marker["x"] + MARK / 2, marker["y"] + MARK / 2))
        counts[group] += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.set_config("cell-box-visible", "false")
    view.clear_layers()
    for name, colour in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(COLOURS).index(name) + 1}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = 0x000000 if name == "macro" else colour
        properties.dither_pattern = 0
        properties.width = 1 if name == "macro" else 0
        view.insert_layer(view.end_layers(), properties)
    height = int(args.width * die.height() / die.width())
    view.save_image_with_options(args.png, args.width, height, 0, 0, 0, die, False)
    print("marker_picture: %s, %d x %d pixels; %s" % (
        args.png, args.width, height, ", ".join(f"{key} {value}" for key, value in counts.items())))


if __name__ == "__main__":
    sys.exit(main())
