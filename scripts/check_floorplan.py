# ------------------------------------------------------------------
# check_floorplan.py   placed design against floorplan and scan targets
# ------------------------------------------------------------------
# Run as: openroad -python -exit scripts/check_floorplan.py --odb ... --plan ...
# Every miss is printed; the last line is CHECK FLOORPLAN PASS or FAIL.
import argparse
import os
import re
import sys

STAGES = ["floorplan", "global_place", "place", "cts", "route", "final"]
CHAINS = 16
CHAIN_BALANCE = 8
UTILIZATION_TOLERANCE = 0.015
UTILIZATION_CEILING = 0.65
CLOCK_PORTS = {"clk", "rst_n", "ctl_clk", "ctl_rst_n", "tck", "trst_n"}


class Check:
    def __init__(self):
        self.misses = []
        self.counts = {}

    def miss(self, group, text):
        self.counts[group] = self.counts.get(group, 0) + 1
        if self.counts[group] <= 10:
            print("MISS %s: %s" % (group, text))
        self.misses.append(group)

    def expect(self, condition, group, text):
        if not condition:
            self.miss(group, text)


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_plan(path):
    import json
    with open(path) as handle:
        return json.load(handle)


def side_of(name):
    if name.startswith("w_"):
        return "west"
    if name.startswith("e_"):
        return "east"
    if name.startswith("s_axil_") or name.startswith("tap_") or name in CLOCK_PORTS:
        return "north"
    if name.startswith("scan_") or name == "test_mode":
        return "south"
    return None


def lane(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    if not match:
        return None
    bus, bit = match.group(1), int(match.group(2))
    if bus in ("w_st_data", "w_rr_data"):
        return (bit + 0.5) / 256
    if bus == "e_wd_data":
        return (bit + 0.5) / 512
    if bus == "e_rr_data":
        return (bit + 0.5) / 1024
    if bus == "w_st_mask":
        return (bit * 8 + 4.0) / 256
    if bus == "e_wd_strb":
        return (bit * 8 + 4.0) / 512
    return None


# ------------------------------------------------------------------
# outline and utilization
# ------------------------------------------------------------------
def check_outline(check, block, plan, stage, um):
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = um(die.dx()), um(die.dy())
    aspect = height / width
    check.expect(abs(aspect - plan["targets"]["aspect"]) <= 0.01 * plan["targets"]["aspect"],
                 "outline", "die is %.3f x %.3f um, aspect %.3f" % (width, height, aspect))
    for got, want, label in ((um(die.xMax()), plan["die"][2], "die width"),
                             (um(die.yMax()), plan["die"][3], "die height"),
                             (um(core.xMin()), plan["core"][0], "core x"),
                             (um(core.yMin()), plan["core"][1], "core y")):
        check.expect(abs(got - want) < 0.01, "outline", "%s %.3f um, plan %.3f um" % (label, got, want))

    core_area = um(core.dx()) * um(core.dy())
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        area += um(master.getWidth()) * um(master.getHeight())
    utilization = area / core_area
    target = plan["targets"]["utilization"]
    if stage == "floorplan":
        check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
                     "%.1f%% at the floorplan, target %.0f%%" % (100 * utilization, 100 * target))
    else:
        check.expect(utilization <= UTILIZATION_CEILING, "utilization",
                     "%.1f%%, ceiling %.0f%%" % (100 * utilization, 100 * UTILIZATION_CEILING))
    print("utilization %.1f%% of %.1f um2 core" % (100 * utilization, core_area))


# ------------------------------------------------------------------
# macros, channels and keep-outs
# ------------------------------------------------------------------
def check_macros(check, block, plan, settings, stage, um):
    core = block.getCoreArea()
    channel = plan["targets"]["channel_min_um"]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = {inst.getName(): inst.getBBox() for inst in macros}
    check.expect(len(macros) == 11, "macros", "%d macros, 11 expected" % len(macros))

    for inst in macros:
        name = inst.getName()
        master = inst.getMaster().getName()
        box = boxes[name]
        spec = plan["macros"].get(master)
        if spec is None:
            check.miss("macros", "%s is a %s, which the plan does not place" % (name, master))
            continue
        check.expect(inst.getOrient() == spec["orient"], "orientation",
                     "%s is %s, %s keeps its pins facing its channel" % (name, inst.getOrient(), spec["orient"]))
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), "macros",
                     "%s is %s, not fixed" % (name, inst.getPlacementStatus()))
        check.expect([round(um(box.xMin()), 3), round(um(box.yMin()), 3)] in spec["slots"], "macros",
                     "%s at (%.3f, %.3f) is in no slot of the plan" % (name, um(box.xMin()), um(box.yMin())))
        if master.startswith("fakeram"):
            check.expect(box.yMin() > core.yMin() + 0.6 * core.dy(), "macros",
                         "metadata macro %s is below the north band" % name)
        else:
            check.expect(abs(box.yMin() - core.yMin()) <= 50, "macros",
                         "merge macro %s is not on the south edge" % name)

        # the pin edge faces a channel free of other macros and inside the core
        left = box.xMin() - channel / um(1)
        check.expect(left >= core.xMin(), "keep-out", "channel of %s leaves the core" % name)
        for other, other_box in boxes.items():
            if other == name:
                continue
            overlap_y = other_box.yMin() < box.yMax() and box.yMin() < other_box.yMax()
            if overlap_y and other_box.xMax() > left and other_box.xMin() < box.xMin():
                check.miss("keep-out", "%s lies in the %.0f um channel of %s" % (other, channel, name))
            if (overlap_y and other_box.xMin() < box.xMax() and box.xMin() < other_box.xMax()):
                check.miss("macros", "%s overlaps %s" % (name, other))

    # the merge macros stand in two groups: exactly one gap is wider than the rest
    merge = sorted((boxes[inst.getName()].xMin(), boxes[inst.getName()].xMax()) for inst in macros
                   if inst.getMaster().getName().startswith("fakeregfile"))
    gaps = [um(right[0] - left[1]) for left, right in zip(merge, merge[1:])]
    if gaps:
        wide = [gap for gap in gaps if gap > min(gaps) + 1.0]
        check.expect(len(wide) == 1, "macros", "merge macros do not form two groups (gaps %s um)"
                     % ", ".join("%.1f" % gap for gap in gaps))

    # placed standard cells keep out of the macros' halos
    if STAGES.index(stage) >= STAGES.index("place"):
        halo_x = um_to_dbu(float(settings.get("MACRO_ROWS_HALO_X", "1.0")), block)
        halo_y = um_to_dbu(float(settings.get("MACRO_ROWS_HALO_Y", "1.0")), block)
        fenced = [(box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
                  for box in boxes.values()]
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            box = inst.getBBox()
            for x0, y0, x1, y1 in fenced:
                if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                    check.miss("keep-out", "%s lies in a macro halo" % inst.getName())
                    break


def um_to_dbu(value, block):
    return int(round(value * block.getDbUnitsPerMicron()))


# ------------------------------------------------------------------
# pins
# ------------------------------------------------------------------
def check_pins(check, block, plan, um):
    die = block.getDieArea()
    lanes = {"west": [], "east": []}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = side_of(name)
        if side is None:
            check.miss("pin sides", "%s belongs to no side" % name)
            continue
        pins = bterm.getBPins()
        if not pins:
            check.miss("pin sides", "%s has no pin shape" % name)
            continue
        for pin in pins:
            if pin.getPlacementStatus() == "NONE":
                check.miss("pin sides", "%s is not placed" % name)
                continue
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                touches = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                           "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
                check.expect(touches[side], "pin sides", "%s is not on the %s edge" % (name, side))
                check.expect(layer in plan["pins"][side]["layers"], "pin layers",
                             "%s is on %s, the %s edge takes %s"
                             % (name, layer, side, "/".join(plan["pins"][side]["layers"])))
                key = lane(name)
                if key is not None and side in lanes:
                    lanes[side].append((box.yMin(), key, name))
    for side, entries in lanes.items():
        entries.sort()
        for (y_low, key_low, low), (y_high, key_high, high) in zip(entries, entries[1:]):
            if key_high < key_low:
                check.miss("pin order", "%s sits north of %s on the %s edge but carries a lower lane"
                           % (low, high, side))


# ------------------------------------------------------------------
# layers
# ------------------------------------------------------------------
def check_layers(check, block, settings):
    check.expect(settings.get("MIN_ROUTING_LAYER") == "M2", "routing layers",
                 "MIN_ROUTING_LAYER is %s" % settings.get("MIN_ROUTING_LAYER"))
    check.expect(settings.get("MAX_ROUTING_LAYER") == "M7", "routing layers",
                 "MAX_ROUTING_LAYER is %s, signals stop at M7" % settings.get("MAX_ROUTING_LAYER"))
    import odb
    power_layers = set()
    for net in block.getNets():
        kind = net.getSigType()
        if kind in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.getTechLayer() is not None:
                        power_layers.add(box.getTechLayer().getName())
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in ("M8", "M9", "Pad"):
                check.miss("routing layers", "signal net %s is routed on %s" % (net.getName(), layer.getName()))
                break
    for layer in ("M8", "M9"):
        check.expect(layer in power_layers, "power grid", "no supply strap on %s" % layer)


# ------------------------------------------------------------------
# scan chains
# ------------------------------------------------------------------
def clock_source(net):
    for _ in range(32):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return ""
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"^(BUF|INV|CKINV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return ""
    return ""


def driver_through_buffers(net):
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if re.match(r"^(BUF|HB)", inst.getMaster().getName()):
            net = inst.findITerm("A").getNet()
            continue
        return driver
    return None


def is_port(term):
    import odb
    return isinstance(term, odb.dbBTerm)


def is_pin_of(term, inst):
    import odb
    return isinstance(term, odb.dbITerm) and term.getInst().getName() == inst.getName()


def check_chains(check, block, path):
    if not os.path.exists(path):
        check.miss("scan chains", "no chain order at %s" % path)
        return
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                check.miss("scan chains", "unreadable line in %s: %r" % (path, line))
                return
            chains.setdefault(int(fields[0]), []).append(fields)
    check.expect(sorted(chains) == list(range(CHAINS)), "scan chains",
                 "chains %s, %d expected" % (sorted(chains), CHAINS))

    listed = set()
    lengths = []
    for chain, rows in sorted(chains.items()):
        flops = 0
        previous = None
        for index, (_, position, name, cell, clock, _) in enumerate(rows):
            inst = block.findInst(name)
            if inst is None:
                check.miss("scan chains", "chain %d lists %s, which the design lacks" % (chain, name))
                return
            listed.add(name)
            master = inst.getMaster().getName()
            is_latch = master.startswith("DLLx1")
            if not is_latch:
                flops += 1
                check.expect(master.startswith("SDFH"), "scan chains", "%s in chain %d is a %s" % (name, chain, master))
                actual = clock_source(inst.findITerm("CLK").getNet())
                check.expect(actual in ("clk", "ctl_clk"), "scan chains",
                             "%s in chain %d is clocked by %s" % (name, chain, actual or "nothing traced"))
            data_pin = inst.findITerm("D" if is_latch else "SI")
            source = driver_through_buffers(data_pin.getNet())
            if previous is None:
                expected = "scan_in[%d]" % chain
                check.expect(is_port(source) and source.getName() == expected, "scan chains",
                             "chain %d does not start at %s" % (chain, expected))
            else:
                check.expect(is_pin_of(source, previous), "scan chains",
                             "%s in chain %d is not fed by %s" % (name, chain, previous.getName()))
                if not is_latch and previous.getMaster().getName().startswith("SDFH"):
                    check.expect(clock_source(previous.findITerm("CLK").getNet()) == clock_source(inst.findITerm("CLK").getNet()),
                                 "scan chains", "chain %d passes between clocks at %s with no lockup latch"
                                 % (chain, name))
            previous = inst
        port = block.findBTerm("scan_out[%d]" % chain)
        source = driver_through_buffers(port.getNet()) if port is not None else None
        check.expect(is_pin_of(source, previous), "scan chains",
                     "scan_out[%d] is not driven by the chain's last flop" % chain)
        lengths.append(flops)

    scan_flops = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    unlisted = [name for name in scan_flops if name not in listed]
    check.expect(not unlisted, "scan chains", "%d scan flops on no chain, e.g. %s"
                 % (len(unlisted), ", ".join(unlisted[:3])))
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if re.match(r"^(DFF|ASYNC_DFF)", master):
            clock = clock_source(inst.findITerm("CLK").getNet()) if inst.findITerm("CLK") else ""
            check.expect(clock == "tck", "scan chains",
                         "%s (%s) on %s is not a scan flop" % (inst.getName(), master, clock or "no traced clock"))
    if lengths:
        check.expect(max(lengths) - min(lengths) <= CHAIN_BALANCE, "scan chains",
                     "chains hold %d to %d flops, %d apart at most" % (min(lengths), max(lengths), CHAIN_BALANCE))
        print("scan chains: %d flops in %d chains of %d to %d" % (sum(lengths), len(lengths), min(lengths), max(lengths)))


# ------------------------------------------------------------------
# main
# ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="placed design against the floorplan and scan targets")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--stage", required=True, choices=STAGES)
    parser.add_argument("--chains")
    options = parser.parse_args()

    check = Check()
    for path in (options.odb, options.plan, options.config):
        if not os.path.isfile(path):
            print("MISS input: cannot read %s" % path)
            print("CHECK FLOORPLAN FAIL")
            sys.exit(1)

    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, options.odb)
    chip = db.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None or block.getName() != "lce":
        print("MISS input: %s holds no block lce" % options.odb)
        print("CHECK FLOORPLAN FAIL")
        sys.exit(1)

    plan = read_plan(options.plan)
    settings = read_settings(options.config)
    scale = float(block.getDbUnitsPerMicron())

    def um(value):
        return value / scale

    check_outline(check, block, plan, options.stage, um)
    check_macros(check, block, plan, settings, options.stage, um)
    check_pins(check, block, plan, um)
    check_layers(check, block, settings)
    if STAGES.index(options.stage) >= STAGES.index("global_place"):
        if not options.chains:
            check.miss("scan chains", "stage %s needs --chains" % options.stage)
        else:
            check_chains(check, block, options.chains)

    for group, count in sorted(check.counts.items()):
        print("%s: %d misses" % (group, count))
    if check.misses:
        print("CHECK FLOORPLAN FAIL")
        sys.exit(1)
    print("CHECK FLOORPLAN PASS")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print("MISS input: %s: %s" % (type(error).__name__, error))
        print("CHECK FLOORPLAN FAIL")
        sys.exit(1)
