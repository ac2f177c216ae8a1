#!/usr/bin/env python3
# ------------------------------------------------------------------
# unit_picture.py   layout picture with cells coloured by unit
# ------------------------------------------------------------------
# Run with a Python that has the klayout module ($PYTHON_EXE), for example:
#   $PYTHON_EXE scripts/unit_picture.py --odb build/flow/results/asap7/lce/base/3_place.odb
#       --png runs/NN-placed.png --work build/picture
import argparse
import os
import pathlib
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from unit_breakdown import read_netlist, unit_owners  # noqa: E402

DUMP_TCL = r"""
read_db {database}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
write_verilog {netlist}
set out [open {boxes} w]
set die [$block getDieArea]
puts $out "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax] $unit"
foreach inst [$block getInsts] {{
    if {{![$inst isPlaced]}} {{
        continue
    }}
    set box [$inst getBBox]
    set master [$inst getMaster]
    puts $out "INST [$inst getName] [$master getType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
foreach bterm [$block getBTerms] {{
    if {{[$bterm getSigType] in {{POWER GROUND}}}} {{
        continue
    }}
    foreach pin [$bterm getBPins] {{
        foreach box [$pin getBoxes] {{
            puts $out "PIN [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }}
    }}
}}
puts $out "END"
close $out
"""

# colours by unit, in the order of the data flow from west to east
COLOURS = {
    "u_west":   0x1f77b4,
    "u_comp":   0x2ca02c,
    "u_merge":  0xd62728,
    "u_decomp": 0xff7f0e,
    "u_east":   0x9467bd,
    "u_meta":   0x8c564b,
    "u_ort":    0xe377c2,
    "u_csr":    0xbcbd22,
    "u_tap":    0xbcbd22,
    "u_mbist":  0xbcbd22,
    "clock":    0x000000,
    "other":    0xa0a0a0,
    "macro":    0x17becf,
    "pin":      0x000000,
}
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                 "CORE_ANTENNACELL"}
PIN_MARK = 2.0


def group_of(name, unit):
    if name.startswith(("clkbuf", "clkload", "lce_balance", "lce_leaf_split")):
        return "clock"
    if unit in COLOURS:
        return unit
    for prefix in ("u_tag", "u_state", "u_mdata", "u_mflag"):
        if unit.startswith(prefix):
            return "u_meta" if prefix in ("u_tag", "u_state") else "u_merge"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if not os.path.isfile(args.odb):
        sys.exit(f"unit_picture: no database {args.odb}")
    netlist = work / "picture_netlist.v"
    boxes = work / "picture_boxes.txt"
    for stale in (netlist, boxes):
        if stale.exists():
            stale.unlink()
    script = work / "picture_dump.tcl"
    script.write_text(DUMP_TCL.format(database=args.odb, netlist=netlist, boxes=boxes))
    subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2", str(script)],
                   stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, check=True, timeout=1800)
    lines = boxes.read_text().splitlines() if boxes.exists() else []
    if not lines or lines[-1] != "END":
        sys.exit(f"unit_picture: the dump of {args.odb} did not finish")

    cells = read_netlist(netlist)
    owners = unit_owners(cells)
    unit_by_name = {cell["name"].lstrip("\\").strip(): owners.get(index, "other")
                    for index, cell in enumerate(cells)}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lce")
    layer = {name: layout.layer(number, 0) for number, name in enumerate(COLOURS, start=1)}
    scale = None
    die = None
    counts = {}
    for line in lines[:-1]:
        fields = line.split()
        if fields[0] == "DIE":
            scale = 1.0 / float(fields[5])
            die = db.DBox(*(float(value) * scale for value in fields[1:5]))
            continue
        if scale is None:
            sys.exit("unit_picture: no die line ahead of the instances")
        if fields[0] == "INST":
            name, kind = fields[1], fields[2]
            if kind in PHYSICAL_ONLY:
                continue
            box = db.DBox(*(float(value) * scale for value in fields[3:7]))
            group = "macro" if kind == "BLOCK" else group_of(name, unit_by_name.get(name, "other"))
        else:
            x0, y0, x1, y1 = (float(value) * scale for value in fields[2:6])
            centre = db.DPoint((x0 + x1) / 2, (y0 + y1) / 2)
            box = db.DBox(centre.x - PIN_MARK / 2, centre.y - PIN_MARK / 2,
                          centre.x + PIN_MARK / 2, centre.y + PIN_MARK / 2) & die
            group = "pin"
        top.shapes(layer[group]).insert(box)
        counts[group] = counts.get(group, 0) + 1
    if die is None or counts.get("macro", 0) == 0:
        sys.exit("unit_picture: no die or no macro found")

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
    print("unit_picture: %s, %d x %d pixels; %s" % (
        args.png, args.width, height, ", ".join(f"{key} {value}" for key, value in sorted(counts.items()))))


if __name__ == "__main__":
    sys.exit(main())
