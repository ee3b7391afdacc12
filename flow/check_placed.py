import argparse
import re
import sys

import odb

UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 2.0
ASPECT = 1.2
ASPECT_TOLERANCE = 0.01
KEEPOUT_SIZE_UM = 25.0
KEEPOUT_PLACE_TOLERANCE_UM = 0.3
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOP_ROUTING_LAYER = "M7"
SCAN_GROUPS = 4
SCAN_CHAINS = 16
SCAN_SPREAD = 0.02

# edge and layers of each port, first match wins
PORT_PLAN = [
    (r"tl_", "west", {"M4", "M6"}),
    (r"(eg|cr)_", "east", {"M4", "M6"}),
    (r"(qr|s_axil)_|axi_clk_phase$", "north", {"M5", "M7"}),
    (r"scan_(in|out)\[|(core_clk|core_rst_n|axi_rst_n|scan_en|test_mode)$", "south", {"M5", "M7"}),
]

# orientation of each queue memory lane by bank, and of the two tables
LANE_ORIENT = {0: ["MY", "R0", "MY", "R0"], 1: ["R180", "MX", "R180", "MX"]}
TABLE_ORIENT = {"fakeram7_256x32": "MY", "fakeram7_256x34": "R0"}

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--chains", required=True)
parser.add_argument("--settings", required=True)
args = parser.parse_args()

failures = []
passes = []


def check(ok, text):
    (passes if ok else failures).append(text)


db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a.xMin() < b.xMax() and a.xMax() > b.xMin() and a.yMin() < b.yMax() and a.yMax() > b.yMin()


# utilization
core_area = core.dx() * core.dy()
used = 0
for inst in block.getInsts():
    master = inst.getMaster()
    used += master.getWidth() * master.getHeight()
utilization = 100.0 * used / core_area
check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
      f"utilization {utilization:.2f}% of the core, target {UTILIZATION_PCT} +- {UTILIZATION_TOLERANCE_PCT}")

# outline
aspect = die.dy() / die.dx()
check(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
      f"die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, height over width {aspect:.4f}, target {ASPECT} within 1%")

# keep-out
hard = [blockage for blockage in block.getBlockages() if not blockage.isSoft()]
keepout = None
for blockage in hard:
    box = rect(blockage.getBBox())
    if um(box.dx()) >= KEEPOUT_SIZE_UM and um(box.dy()) >= KEEPOUT_SIZE_UM:
        keepout = box
check(keepout is not None, f"a hard placement blockage of at least {KEEPOUT_SIZE_UM} um square")
if keepout is not None:
    centre_x = um(keepout.xMin() + keepout.xMax()) / 2
    centre_y = um(keepout.yMin() + keepout.yMax()) / 2
    # a third of the way in from the die's west edge, half way up the core
    want_x = um(die.xMin()) + um(die.dx()) / 3
    want_y = um(core.yMin()) + um(core.dy()) / 2
    check(abs(centre_x - want_x) <= KEEPOUT_PLACE_TOLERANCE_UM and abs(centre_y - want_y) <= KEEPOUT_PLACE_TOLERANCE_UM,
          f"keep-out centred at {centre_x:.3f} {centre_y:.3f}, planned {want_x:.3f} {want_y:.3f}")
    half = KEEPOUT_SIZE_UM / 2
    check(um(keepout.xMin()) <= want_x - half and um(keepout.xMax()) >= want_x + half
          and um(keepout.yMin()) <= want_y - half and um(keepout.yMax()) >= want_y + half,
          f"keep-out x {um(keepout.xMin()):.3f} to {um(keepout.xMax()):.3f}, y {um(keepout.yMin()):.3f} to "
          f"{um(keepout.yMax()):.3f} um covers the monitor's x {want_x - half:.3f} to {want_x + half:.3f}, "
          f"y {want_y - half:.3f} to {want_y + half:.3f} um")
    check(um(keepout.dx()) <= KEEPOUT_SIZE_UM + 1 and um(keepout.dy()) <= KEEPOUT_SIZE_UM + 1,
          f"keep-out {um(keepout.dx()):.3f} x {um(keepout.dy()):.3f} um")

    inside = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), keepout)]
    check(not inside, f"no instance in the keep-out ({len(inside)} found{': ' + ', '.join(inside[:5]) if inside else ''})")

    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer() is not None
               and obstruction.getBBox().xMin() <= keepout.xMin() and obstruction.getBBox().xMax() >= keepout.xMax()
               and obstruction.getBBox().yMin() <= keepout.yMin() and obstruction.getBBox().yMax() >= keepout.yMax()}
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in blocked]
    check(not missing, f"routing obstructions over the keep-out on M1 to M7 (missing {missing})")

    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not overlaps(box, keepout):
                    continue
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    layers = {box.getTechLayer().getName()}
                if layers & set(KEEPOUT_LAYERS):
                    shapes.append(f"{net.getName()} {'/'.join(sorted(layers))}")
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireShapeItr()
            decoder.begin(wire)
            while True:
                shape = odb.dbShape()
                if not decoder.next(shape):
                    break
                if shape.isVia():
                    continue
                if shape.getTechLayer().getName() in KEEPOUT_LAYERS and overlaps(shape.getBox(), keepout):
                    shapes.append(f"{net.getName()} {shape.getTechLayer().getName()}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() in KEEPOUT_LAYERS and overlaps(box, keepout):
                    shapes.append(f"pin {bterm.getName()}")
    check(not shapes, f"no M1 to M7 shape in the keep-out ({len(shapes)} found{': ' + ', '.join(shapes[:5]) if shapes else ''})")

# ports
edge_of = {}
wrong = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    plan = next((entry for entry in PORT_PLAN if re.match(entry[0], name)), None)
    if plan is None:
        wrong.append(f"{name} has no planned edge")
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        wrong.append(f"{name} is not placed")
        continue
    for box in boxes:
        edge = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax()
                else "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "inside")
        layer = box.getTechLayer().getName()
        if edge != plan[1] or layer not in plan[2]:
            wrong.append(f"{name} on {edge} {layer}, planned {plan[1]} {'/'.join(sorted(plan[2]))}")
check(not wrong, f"every port on its planned edge and layer ({len(wrong)} wrong{': ' + '; '.join(wrong[:5]) if wrong else ''})")

# macros
site = block.getRows()[0].getSite()
track_grid = block.findTrackGrid(tech.findLayer("M4"))
track_origin, track_pitch = track_grid.getGridY()[0], track_grid.getGridY()[1] - track_grid.getGridY()[0]


def hierarchy_index(name, key):
    for level in re.split(r"[./]", name.replace("\\", "")):
        match = re.search(r"(\d+)", level)
        if key in level.lower() and match:
            return int(match.group(1))
    return -1


def pin_side(inst):
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pin = iterm.getBBox()
        sides.add("west" if pin.xMin() == box.xMin() else "east" if pin.xMax() == box.xMax() else "other")
    return sides.pop() if len(sides) == 1 else "mixed"


macro_faults = []
lanes = {}
tables = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    name = inst.getName()
    box = inst.getBBox()
    orient = inst.getOrient()
    if not (box.xMin() >= core.xMin() and box.xMax() <= core.xMax() and box.yMin() >= core.yMin() and box.yMax() <= core.yMax()):
        macro_faults.append(f"{name} outside the core")
    if (box.xMin() - core.xMin()) % site.getWidth() or (box.yMin() - core.yMin()) % site.getHeight():
        macro_faults.append(f"{name} off the placement grid")
    off_track = [iterm.getMTerm().getName() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"
                 and ((iterm.getBBox().yMin() + iterm.getBBox().yMax()) // 2 - track_origin) % track_pitch]
    if off_track:
        macro_faults.append(f"{name} has {len(off_track)} pins off the M4 tracks")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        macro_faults.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
    if master.getName() == "fakeram_256x128":
        bank, lane = hierarchy_index(name, "bank"), hierarchy_index(name, "lane")
        if bank not in LANE_ORIENT or not 0 <= lane <= 3:
            macro_faults.append(f"{name} has no bank and lane index")
            continue
        lanes[(bank, lane)] = inst
        if orient != LANE_ORIENT[bank][lane]:
            macro_faults.append(f"{name} is {orient}, planned {LANE_ORIENT[bank][lane]}")
    elif master.getName() in TABLE_ORIENT:
        tables[master.getName()] = inst
        if orient != TABLE_ORIENT[master.getName()]:
            macro_faults.append(f"{name} is {orient}, planned {TABLE_ORIENT[master.getName()]}")
    else:
        macro_faults.append(f"{name} ({master.getName()}) is not in the plan")

pairs = [(lanes.get((bank, 2 * pair)), lanes.get((bank, 2 * pair + 1))) for bank in (0, 1) for pair in (0, 1)]
pairs.append((tables.get("fakeram7_256x32"), tables.get("fakeram7_256x34")))
for west, east in pairs:
    if west is None or east is None:
        macro_faults.append("a macro of a face-to-face pair is missing")
        continue
    channel = um(east.getBBox().xMin() - west.getBBox().xMax())
    facing = pin_side(west) == "east" and pin_side(east) == "west"
    level = west.getBBox().yMin() == east.getBBox().yMin()
    if not facing or not level or channel < 14:
        macro_faults.append(f"{west.getName()} and {east.getName()} do not face each other across a channel"
                            f" (pins {pin_side(west)} and {pin_side(east)}, channel {channel:.2f} um)")
for lane in range(4):
    upper, lower = lanes.get((0, lane)), lanes.get((1, lane))
    if upper is not None and lower is not None and upper.getBBox().xMin() != lower.getBBox().xMin():
        macro_faults.append(f"lane {lane} of the two banks is not aligned")
check(len(lanes) == 8 and len(tables) == 2 and not macro_faults,
      f"macros inside the core, on grid, oriented as planned, pairs face to face ({'; '.join(macro_faults[:5]) or 'ok'})")

# routing layers
layer = tech.findRoutingLayer(block.getMaxRoutingLayer())
stored = layer.getName() if layer is not None else "unset"
check(stored == TOP_ROUTING_LAYER, f"top routing layer in the database {stored}, planned {TOP_ROUTING_LAYER}")
settings = open(args.settings).read()
match = re.search(r"^\s*MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)", settings, re.M)
setting = match.group(1) if match else "missing"
check(setting == TOP_ROUTING_LAYER, f"MAX_ROUTING_LAYER in {args.settings} is {setting}, planned {TOP_ROUTING_LAYER}")

# scan chains
try:
    text = open(args.chains).read()
except OSError as error:
    text = None
    check(False, f"scan chain definitions {args.chains} not readable ({error.strerror})")
if text is not None:
    chains = [(int(chain), int(group), int(length)) for chain, group, length
              in re.findall(r"^chain (\d+) group (\d+) length (\d+)", text, re.M)]
    groups = {}
    for chain, group, length in chains:
        groups.setdefault(group, []).append(length)
    check(len(chains) == SCAN_CHAINS and sorted(groups) == list(range(SCAN_GROUPS))
          and all(len(lengths) == SCAN_CHAINS // SCAN_GROUPS for lengths in groups.values()),
          f"{len(chains)} chains in {len(groups)} groups, planned {SCAN_CHAINS} in {SCAN_GROUPS} of four")
    if chains:
        lengths = [length for _, _, length in chains]
        sizes = [sum(lengths) for lengths in groups.values()]
        check((max(sizes) - min(sizes)) <= SCAN_SPREAD * max(sizes),
              f"group flop counts {sizes}, within 2% of each other")
        check((max(lengths) - min(lengths)) <= SCAN_SPREAD * max(lengths),
              f"chain lengths {min(lengths)} to {max(lengths)}, within 2% of each other")
        members = re.findall(r"^  (\S+)$", text, re.M)
        scan_flops = {inst.getName().replace("\\", "") for inst in block.getInsts()
                      if inst.getMaster().getName().startswith("SDFH")}
        listed = set(members)
        check(len(members) == sum(lengths) and listed == scan_flops,
              f"{len(listed)} flops in the chains, {len(scan_flops)} scan flops in the database")

for text in passes:
    print(f"pass  {text}")
for text in failures:
    print(f"FAIL  {text}")
print(f"check_placed: {len(passes)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
