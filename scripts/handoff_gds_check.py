#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_gds_check.py   GDS outline and pins against the LEF
# ------------------------------------------------------------------
import argparse
import re
import sys
import time
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    db = None


class CheckError(Exception):
    pass


def layer_map(path):
    """Layer name (M4, M4.PIN, M4.LABEL, DIEAREA) to (layer, datatype) from the kit's KLayout tech."""
    text = Path(path).read_text()
    found = dict((name, (int(layer), int(datatype)))
                 for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text))
    if "DIEAREA" not in found:
        raise CheckError(f"no DIEAREA layer in {path}")
    return found


def read_lef(path):
    """Size and pins of the one macro: {pin: [(layer, (x1, y1, x2, y2))]} in um."""
    name = size = None
    pins = {}
    pin = layer = None
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if name:
                raise CheckError(f"{path}: more than one macro")
            name = words[1]
        elif words[0] == "SIZE" and section is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and section is None:
            pin = words[1]
            section = "pin"
            pins[pin] = []
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] == "RECT" and section == "pin":
            try:
                box = tuple(float(word) for word in words[1:5])
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed rectangle '{line.strip()}'")
            pins[pin].append((layer, box))
        elif words[0] in ("POLYGON", "PATH") and section == "pin":
            raise CheckError(f"{path}:{number}: pin {pin} has a {words[0].lower()}, which this check does not read")
        elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
            section = None
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
    if not name or not size:
        raise CheckError(f"{path}: no macro with a size")
    if not pins:
        raise CheckError(f"{path}: the macro has no pins")
    return name, size, pins


def main():
    parser = argparse.ArgumentParser(description="GDS outline and pins against the LEF abstract.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layers", required=True, help="KLayout tech file with the kit's layer map")
    args = parser.parse_args()
    try:
        problems = check(args)
    except CheckError as error:
        print(f"GDS FAIL {error}")
        return 1
    for problem in problems[:20]:
        print(f"GDS FAIL {problem}")
    if len(problems) > 20:
        print(f"GDS FAIL and {len(problems) - 20} more")
    if problems:
        return 1
    print("GDS PASS")
    return 0


def check(args):
    if db is None:
        raise CheckError("the klayout module is not installed in this Python")
    layers = layer_map(args.layers)
    name, size, pins = read_lef(args.lef)

    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != name:
        raise CheckError(f"top cells {[cell.name for cell in tops]}, expected only {name}")
    top = tops[0]
    unit = layout.dbu
    print(f"gds {args.gds}: read in {time.time() - start:.0f} s, top cell {name}, {unit} um a unit")

    def to_units(box):
        return db.Box(*(round(value / unit) for value in box))

    def index(key):
        if key not in layers:
            raise CheckError(f"no layer {key} in {args.layers}")
        return layout.find_layer(*layers[key])

    # outline
    problems = []
    outline = index("DIEAREA")
    shapes = [shape.bbox() for shape in top.shapes(outline).each()] if outline is not None else []
    expected = to_units((0, 0, *size))
    if len(shapes) != 1:
        problems.append(f"{len(shapes)} shapes on DIEAREA, expected one")
    elif shapes[0] != expected:
        problems.append(f"outline {shapes[0].to_dtype(unit)}, LEF size {size[0]} by {size[1]}")
    else:
        print(f"outline {size[0]} by {size[1]} um, the same in both")

    # pins, shape by shape and label by label
    lef_boxes = {}
    for pin, rects in pins.items():
        for layer, box in rects:
            lef_boxes.setdefault(layer, {})[to_units(box)] = pin
    gds_boxes = {}
    labels = {}
    for layer in sorted({layer for rects in pins.values() for layer, _ in rects} |
                        {key.split(".")[0] for key in layers if key.endswith(".PIN")}):
        pin_layer = index(f"{layer}.PIN") if f"{layer}.PIN" in layers else None
        label_layer = index(f"{layer}.LABEL") if f"{layer}.LABEL" in layers else None
        if pin_layer is not None:
            gds_boxes[layer] = {shape.bbox() for shape in top.shapes(pin_layer).each() if not shape.is_text()}
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append((layer, shape.text_pos))

    for layer, boxes in lef_boxes.items():
        missing = [box for box in boxes if box not in gds_boxes.get(layer, set())]
        for box in missing[:5]:
            problems.append(f"LEF pin {boxes[box]} on {layer} at {box.to_dtype(unit)} has no GDS pin shape")
        if len(missing) > 5:
            problems.append(f"{len(missing) - 5} more LEF pin shapes on {layer} are not in the GDS")
    for layer, boxes in gds_boxes.items():
        extra = [box for box in boxes if box not in lef_boxes.get(layer, {})]
        for box in extra[:5]:
            problems.append(f"GDS pin shape on {layer} at {box.to_dtype(unit)} is no LEF pin")
        if len(extra) > 5:
            problems.append(f"{len(extra) - 5} more GDS pin shapes on {layer} are not in the LEF")

    for pin, rects in pins.items():
        placed = labels.get(pin, [])
        if not any(layer == label_layer and to_units(box).contains(position)
                   for layer, box in rects for label_layer, position in placed):
            problems.append(f"LEF pin {pin} has no GDS label on one of its shapes")
    for label in labels:
        if label not in pins:
            problems.append(f"GDS label {label} names no LEF pin")

    shapes = sum(len(boxes) for boxes in lef_boxes.values())
    print(f"pins: {len(pins)} in the LEF with {shapes} shapes, {sum(len(b) for b in gds_boxes.values())} "
          f"GDS pin shapes, {len(labels)} labelled names")
    for layer in sorted(lef_boxes):
        print(f"  {layer}: {len(lef_boxes[layer])} LEF shapes, {len(gds_boxes.get(layer, ()))} GDS pin shapes")
    return problems


if __name__ == "__main__":
    sys.exit(main())
