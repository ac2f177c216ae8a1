# ------------------------------------------------------------------
# bump_sources.py   supply feed points under each rail's bumps
# ------------------------------------------------------------------
# Run as: openroad -python -exit scripts/bump_sources.py --odb X.odb --out sources.toml
# Each rail's bumps stand on a 50 um grid, VSS offset from VDD by half a
# pitch in both directions. A bump feeds its rail at its pad footprint: every
# point on the rail's M9 straps under the 16 um pad, 4 um apart, is a source.
import argparse
import os
import sys

PITCH = 50.0
PAD = 16.0
FIRST = 20.0
STEP = 4.0
LAYER = "M9"


def strap_boxes(block, net_name, scale):
    net = block.findNet(net_name)
    if net is None:
        sys.exit("bump sources: no net %s" % net_name)
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() == LAYER and not box.isVia():
                boxes.append((box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale))
    if not boxes:
        sys.exit("bump sources: %s has no %s strap" % (net_name, LAYER))
    return boxes


def bumps(width, height, offset):
    centres = []
    y = FIRST + offset
    while y + PAD / 2 <= height:
        x = FIRST + offset
        while x + PAD / 2 <= width:
            centres.append((x, y))
            x += PITCH
        y += PITCH
    return centres


def feed_points(centre, boxes):
    cx, cy = centre
    points = []
    for x0, y0, x1, y1 in boxes:
        x = (x0 + x1) / 2
        if abs(x - cx) > PAD / 2:
            continue
        y = cy - PAD / 2
        while y <= cy + PAD / 2 + 1e-6:
            if y0 <= y <= y1:
                points.append((round(x, 3), round(y, 3)))
            y += STEP
    return points


def main():
    parser = argparse.ArgumentParser(description="supply feed points under the bumps")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if not os.path.isfile(options.odb):
        sys.exit("bump sources: cannot read %s" % options.odb)

    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, options.odb)
    block = db.getChip().getBlock()
    scale = float(block.getDbUnitsPerMicron())
    die = block.getDieArea()
    width, height = die.dx() / scale, die.dy() / scale

    lines = ["# Feed points for [power] sources: %s straps under %g um pads, each rail's"
             % (LAYER, PAD),
             "# bumps %g um apart on a %.2f x %.2f um die." % (PITCH, width, height)]
    for net_name, offset in (("VDD", 0.0), ("VSS", PITCH / 2)):
        boxes = strap_boxes(block, net_name, scale)
        points = []
        for centre in bumps(width, height, offset):
            found = feed_points(centre, boxes)
            if not found:
                sys.exit("bump sources: the %s bump at %s covers no %s strap" % (net_name, centre, LAYER))
            points += found
        entries = ", ".join('["%s", %.3f, %.3f]' % (LAYER, x, y) for x, y in points)
        lines.append("sources.%s = [%s]" % (net_name, entries))
        print("bump sources: %s %d bumps, %d points" % (net_name, len(bumps(width, height, offset)), len(points)))
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
