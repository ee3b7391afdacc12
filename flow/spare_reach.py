import argparse
import os
import re
import statistics
import sys

from units import MATCH, PATTERNS, PAYLOAD, TCL_PATTERN, UNIT_ORDER, unit_of

SPARE_KINDS = {"flop", "mux", "muxs", "nand2", "nor2", "and2", "or2", "xor2", "aoi21", "oai21",
               "inv0", "inv1", "buf0", "buf1", "tielo", "tiehi"}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
REGISTER_MASTER = re.compile(r"^(SDF|DFF|ICG)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")

# def statements
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ WEIGHT \d+)?"
                       r" \+ (?:(PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)|UNPLACED)\s*;$")
NET_OPTION = r"\+ (?:USE|SOURCE|WEIGHT|NONDEFAULTRULE|PATTERN) \S+"
NET_HEAD = re.compile(rf"^\s*- (\S+)((?: \( \S+ \S+ \))*)((?: {NET_OPTION})*)\s*(;)?$")
NET_MORE = re.compile(rf"^\s*((?:\( \S+ \S+ \)\s*)*)((?:{NET_OPTION}\s*)*)(;)?\s*$")
POINT = r"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"
ROUTE = re.compile(rf"^\s*(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) \w+(?: TAPER| TAPERRULE \S+| STYLE \d+)*"
                   rf"(?: {POINT}| RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)| VIRTUAL {POINT}| MASK \d+| [A-Za-z]\w*)*\s*(;)?$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", default=[], required=True)
parser.add_argument("--rst", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--threshold", type=float, default=50.0)
parser.add_argument("--require-control", action="store_true",
                    help="fail where a unit's control registers lie beyond the threshold from a whole free cluster")
args = parser.parse_args()

failures = []


def finish():
    for text in failures:
        print(f"FAIL  {text}")
    print(f"spare_reach: {len(failures)} failed")
    if failures and os.path.isfile(args.rst):
        os.remove(args.rst)
    sys.exit(1 if failures else 0)


def read_lef(path):
    macro = None
    pin = None
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = masters.setdefault(words[1], {"size": None, "pins": {}})
        elif macro is None:
            continue
        elif words[0] == "SIZE" and len(words) >= 4:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) > 1:
            name = words[1]
            pin = macro["pins"].setdefault(name, {"DIRECTION": None, "USE": "SIGNAL"})
        elif words[0] in ("DIRECTION", "USE") and pin is not None and len(words) > 1:
            pin[words[0]] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] == name:
                pin = None
            elif masters.get(words[1]) is macro:
                macro = None
                pin = None


# cell sizes and pins
masters = {}
for path in args.lef:
    if not os.path.isfile(path):
        failures.append(f"cell library {path} not found")
    else:
        read_lef(path)
if not os.path.isfile(args.def_file):
    failures.append(f"layout {args.def_file} not found")

# patterns against the spare placement
if not os.path.isfile(args.spares):
    failures.append(f"spare placement script {args.spares} not found")
else:
    found = {}
    for line in open(args.spares):
        match = TCL_PATTERN.match(line)
        if match:
            found.setdefault(match.group(1), match.group(2))
    for variable, pattern in PATTERNS.items():
        if variable not in found:
            failures.append(f"no {variable} in {args.spares}")
        elif found[variable] != pattern:
            failures.append(f"{variable} in {args.spares} is not the one copied here")
if failures:
    finish()

# components and nets
dbu = None
components = {}
spare_pins = {}
spare_nets = {}
connected = set()
declared = {}
sections = set()
unparsed = []
section = None
in_net = False
net = None
nets = 0
for number, line in enumerate(open(args.def_file), 1):
    if section is None:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
            dbu = int(words[3])
        elif words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3 and words[1].isdigit():
            section = words[0]
            sections.add(section)
            declared[section] = int(words[1])
        continue
    if not line.strip():
        continue
    if line.strip() == f"END {section}":
        if in_net:
            unparsed.append(number)
        section = None
        in_net = False
        continue

    if section == "COMPONENTS":
        match = COMPONENT.match(line)
        if not match:
            unparsed.append(number)
            continue
        name, master, status, x, y, orient = match.groups()
        components[name] = (master, status, x, y, orient)
        continue

    if not in_net:
        match = NET_HEAD.match(line)
        if not match:
            unparsed.append(number)
            continue
        net = match.group(1)
        nets += 1
        connections = match.group(2)
        in_net = not match.group(4)
    else:
        match = NET_MORE.match(line)
        if match:
            connections = match.group(1)
            in_net = not match.group(3)
        else:
            match = ROUTE.match(line)
            if not match:
                unparsed.append(number)
                continue
            connections = ""
            in_net = not match.group(1)
    for instance, pin in CONNECTION.findall(connections):
        if instance.startswith("spare_"):
            spare_pins[(instance, pin)] = net
        if net.startswith("spare_"):
            spare_nets.setdefault(net, []).append(instance)
        if instance != "PIN":
            connected.add(instance)

for section in ("COMPONENTS", "NETS"):
    if section not in sections:
        failures.append(f"no {section} section in {args.def_file}")
if dbu is None:
    failures.append(f"no UNITS DISTANCE MICRONS line in {args.def_file}")
if unparsed:
    failures.append(f"{len(unparsed)} lines of COMPONENTS and NETS not parsed, first at line {unparsed[0]}")
if "COMPONENTS" in declared and declared["COMPONENTS"] != len(components):
    failures.append(f"{len(components)} components, {declared['COMPONENTS']} declared")
if "NETS" in declared and declared["NETS"] != nets:
    failures.append(f"{nets} nets, {declared['NETS']} declared")
unknown = sorted(connected - set(components))
if unknown:
    failures.append(f"{len(unknown)} instances on nets are not components (first {unknown[0]})")
if dbu is None or "COMPONENTS" not in sections:
    finish()


def outline(name):
    master, status, x, y, orient = components[name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height


def centre(name):
    left, bottom, right, top = outline(name)
    return (left + right) / 2, (bottom + top) / 2


# spare clusters
clusters = {}
for name in components:
    match = SPARE_NAME.match(name)
    if match:
        clusters.setdefault(match.group(1), {})[match.group(2)] = name
if not clusters:
    failures.append("no spare clusters in the layout")
incomplete = sorted(cluster for cluster, cells in clusters.items() if set(cells) != SPARE_KINDS)
if incomplete:
    failures.append(f"{len(incomplete)} spare clusters without the whole mix of {len(SPARE_KINDS)} kinds"
                    f" (spare_{', spare_'.join(incomplete[:4])})")
spare_masters = {components[name][0] for cells in clusters.values() for name in cells.values()}
register_masters = {master for master, *rest in components.values() if REGISTER_MASTER.match(master)}
unsized = sorted(master for master in spare_masters | register_masters
                 if master not in masters or masters[master]["size"] is None)
if unsized:
    failures.append(f"{len(unsized)} masters not in the cell libraries (first {unsized[0]})")
unplaced = sorted(name for name, (master, status, *rest) in components.items()
                  if status is None and (master in register_masters or SPARE_NAME.match(name)))
if unplaced:
    failures.append(f"{len(unplaced)} registers or spare cells not placed (first {unplaced[0]})")

# registers by unit
units = {}
kinds = {}
unassigned = []
for name, (master, *rest) in components.items():
    if not REGISTER_MASTER.match(master) or SPARE_NAME.match(name):
        continue
    plain = name.replace("\\", "")
    unit = unit_of(name)
    if unit is None:
        unassigned.append(plain)
        continue
    units.setdefault(unit, []).append(name)
    if CLOCK_GATE_MASTER.match(master):
        kinds[name] = "clock gate"
    elif MATCH.search(plain):
        kinds[name] = "match"
    elif PAYLOAD.search(plain):
        kinds[name] = "payload"
    else:
        kinds[name] = "control"
if unassigned:
    failures.append(f"{len(unassigned)} registers in no unit (first {unassigned[0]})")
if failures:
    finish()

# free cells
# A cell is free while it is exactly as placed: every input on the cluster's tie
# net, the mux's A2 on its select net, the tie-low and select inverter outputs
# on those nets with no cell from outside the cluster, and no other output used.
in_use = {}
for cluster, cells in clusters.items():
    tie = f"spare_{cluster}_tie"
    select = f"spare_{cluster}_mux_select"
    members = set(cells.values())
    for kind, name in cells.items():
        used = []
        for pin, entry in masters[components[name][0]]["pins"].items():
            if entry["USE"] in ("POWER", "GROUND"):
                continue
            net = spare_pins.get((name, pin))
            if entry["DIRECTION"] == "INPUT":
                wanted = select if (kind, pin) == ("mux", "A2") else tie
            elif (kind, pin) == ("tielo", "L"):
                wanted = tie
            elif (kind, pin) == ("muxs", "Y"):
                wanted = select
            else:
                wanted = None
            if net != wanted or (net is not None and set(spare_nets.get(net, [])) - members):
                used.append(pin)
        if used:
            in_use[name] = used

# cluster centres
cluster_centres = {}
for cluster, cells in clusters.items():
    boxes = [outline(name) for name in cells.values()]
    cluster_centres[cluster] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
whole = [cluster for cluster, cells in clusters.items() if not any(name in in_use for name in cells.values())]
flop_free = [cluster for cluster, cells in clusters.items() if cells["flop"] not in in_use]


def nearest(point, chosen):
    if not chosen:
        return float("inf")
    return min(abs(point[0] - cluster_centres[cluster][0]) + abs(point[1] - cluster_centres[cluster][1])
               for cluster in chosen)


def reach(names):
    if not names:
        return {"count": 0, "figures": [None] * 4, "beyond": [0, 0]}
    to_whole = {name: nearest(points[name], whole) for name in names}
    to_flop = {name: nearest(points[name], flop_free) for name in names}
    farthest = max(to_whole, key=to_whole.get)
    return {"count": len(names), "to_whole": to_whole, "to_flop": to_flop,
            "figures": [statistics.median(to_whole.values()), to_whole[farthest],
                        statistics.median(to_flop.values()), max(to_flop.values())],
            "farthest": farthest, "at": points[farthest],
            "beyond": [sum(value > args.threshold for value in to_whole.values()),
                       sum(value > args.threshold for value in to_flop.values())]}


# distances
points = {name: centre(name) for names in units.values() for name in names}
rows = []
for unit in UNIT_ORDER + sorted(set(units) - set(UNIT_ORDER)):
    if unit not in units:
        continue
    rows.append({"unit": unit, "all": reach(units[unit]),
                 "control": reach([name for name in units[unit] if kinds[name] == "control"]),
                 "gates": sum(kinds[name] == "clock gate" for name in units[unit])})


def figure(value):
    if value is None:
        return "-"
    return "none" if value == float("inf") else f"{value:.1f}"


def far(row, kind):
    worst = row[kind]["figures"][1]
    return worst is not None and worst > args.threshold


def signal(name):
    plain = name.replace("\\", "").split("$")[0]
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\[\d+\]$", "", plain))


# table
headings = ["Unit", "Registers", "Median, whole cluster", "Worst, whole cluster",
            "Median, free flop", "Worst, free flop", "Clock gates", "Control registers",
            "Control median, whole cluster", "Control worst, whole cluster",
            "Control median, free flop", "Control worst, free flop"]
lines = [".. list-table:: Manhattan distance in um from register centres to the nearest free spare cluster",
         "   :header-rows: 1", ""]
for cells in [headings] + [[row["unit"], str(row["all"]["count"])] + [figure(value) for value in row["all"]["figures"]]
                           + [str(row["gates"]), str(row["control"]["count"])]
                           + [figure(value) for value in row["control"]["figures"]] for row in rows]:
    lines.append(f"   * - {cells[0]}")
    lines += [f"     - {cell}" for cell in cells[1:]]
os.makedirs(os.path.dirname(os.path.abspath(args.rst)), exist_ok=True)
with open(args.rst, "w") as table:
    table.write("\n".join(lines) + "\n")

# summary
print(f"layout {args.def_file}")
print(f"clusters {len(clusters)}, wholly free {len(whole)}, flop free {len(flop_free)},"
      f" spare cells in use {len(in_use)}")
for name, pins in sorted(in_use.items()):
    print(f"in use {name} ({' '.join(pins)})")
print(f"registers {len(kinds)}: " + ", ".join(f"{kind} {list(kinds.values()).count(kind)}"
                                             for kind in ("control", "payload", "match", "clock gate")))
print(f"{'':<16} {'':>9} {'whole cluster':>17} {'free flop':>17} {'':>6} {'':>7}"
      f" {'control, whole':>17} {'control, flop':>17}")
print(f"{'unit':<16} {'registers':>9} {'median':>8} {'worst':>8} {'median':>8} {'worst':>8} {'gates':>6}"
      f" {'control':>7} {'median':>8} {'worst':>8} {'median':>8} {'worst':>8}")
for row in rows:
    print(f"{row['unit']:<16} {row['all']['count']:>9} "
          + " ".join(f"{figure(value):>8}" for value in row["all"]["figures"])
          + f" {row['gates']:>6} {row['control']['count']:>7} "
          + " ".join(f"{figure(value):>8}" for value in row["control"]["figures"]))

# registers beyond the threshold
for kind, noun in (("all", "registers"), ("control", "control registers")):
    for row in rows:
        if far(row, kind):
            figures = row[kind]
            label = row["unit"] if kind == "all" else f"{row['unit']} control"
            print(f"beyond {args.threshold:g} um {label}: {figures['beyond'][0]} of {figures['count']} {noun}"
                  f" from a whole free cluster, {figures['beyond'][1]} from a free flop, farthest"
                  f" {figures['farthest'].replace(chr(92), '')} at ({figures['at'][0]:.1f}, {figures['at'][1]:.1f})")

# control signals beyond the threshold
for row in rows:
    if not far(row, "control"):
        continue
    figures = row["control"]
    signals = {}
    for name in figures["to_whole"]:
        signals.setdefault(signal(name), []).append(name)
    for name, bits in sorted(signals.items()):
        beyond = [bit for bit in bits if figures["to_whole"][bit] > args.threshold]
        if beyond:
            print(f"far control {row['unit']} {name}: {len(beyond)} of {len(bits)} bits,"
                  f" worst {figure(max(figures['to_whole'][bit] for bit in bits))} um to a whole free cluster,"
                  f" {figure(max(figures['to_flop'][bit] for bit in bits))} um to a free flop")

print(f"units beyond {args.threshold:g} um: {', '.join(row['unit'] for row in rows if far(row, 'all')) or 'none'}")
print(f"units with control beyond {args.threshold:g} um:"
      f" {', '.join(row['unit'] for row in rows if far(row, 'control')) or 'none'}")
print(f"table {args.rst}")
beyond = [row["unit"] for row in rows if far(row, "control")]
if args.require_control and beyond:
    failures.append(f"control registers of {len(beyond)} units beyond {args.threshold:g} um from a whole free cluster"
                    f" ({', '.join(beyond)})")
finish()
