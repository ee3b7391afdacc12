import argparse
import os
import re
import sys

import odb

SLVT_SHARE_PCT = 35.0
HOLD_AREA_PCT = 8.0
PLANNED_UTILIZATION_PCT = 54.0
SCAN_GROUPS = 4
SCAN_CHAINS = 16
SCAN_SPREAD = 0.02

SLVT_SUFFIX = "_ASAP7_75t_SL"
STANDARD_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
HOLD_NAME = re.compile(r"^hold\d+")
SPARE_CLUSTERS = 42
SPARE_ROLES = {"flop", "mux", "muxs", "nand2", "nor2", "and2", "or2", "xor2", "aoi21", "oai21",
               "inv0", "inv1", "buf0", "buf1", "tielo", "tiehi"}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--chains", required=True)
args = parser.parse_args()

failures = []
passes = []
notes = []


def check(ok, text):
    (passes if ok else failures).append(text)


db = odb.dbDatabase.create()
block = None
if not os.path.isfile(args.odb):
    check(False, f"database {args.odb} not found")
else:
    odb.read_db(db, args.odb)
    chip = db.getChip()
    block = chip.getBlock() if chip is not None else None
    check(block is not None, f"database {args.odb} holds a design")

if block is not None:
    dbu = db.getTech().getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu

    # sort instances by master
    counts = {"cell": 0, "slvt": 0, "hold": 0, "tap": 0, "macro": 0, "fill": 0}
    areas = {"cell": 0.0, "hold": 0.0, "tap": 0.0, "macro": 0.0}
    unknown = set()
    scan_flops = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            kind = "macro"
        elif not STANDARD_SUFFIX.search(name):
            unknown.add(name)
            continue
        elif name.startswith("TAPCELL"):
            kind = "tap"
        elif PHYSICAL_ONLY.match(name):
            counts["fill"] += 1
            continue
        else:
            kind = "cell"
        counts[kind] += 1
        areas[kind] += area
        if kind != "cell":
            continue
        if name.endswith(SLVT_SUFFIX):
            counts["slvt"] += 1
        if HOLD_NAME.match(inst.getName()):
            counts["hold"] += 1
            areas["hold"] += area
        if name.startswith("SDFH") and not SPARE_NAME.match(inst.getName()):
            scan_flops.add(inst.getName().replace("\\", ""))

    check(not unknown, f"every master is a macro or an ASAP7 standard cell ({len(unknown)} others"
          f"{': ' + ', '.join(sorted(unknown)[:5]) if unknown else ''})")
    check(counts["cell"] > 0 and core_area > 0,
          f"{counts['cell']} standard cells, {counts['tap']} taps, {counts['macro']} macros,"
          f" {counts['fill']} fillers and decaps in a core of {core_area:.1f} um2")

    if counts["cell"] > 0:
        slvt_share = 100.0 * counts["slvt"] / counts["cell"]
        check(slvt_share <= SLVT_SHARE_PCT,
              f"SLVT share {slvt_share:.2f}% ({counts['slvt']} of {counts['cell']} standard cells), limit {SLVT_SHARE_PCT}%")
        hold_share = 100.0 * areas["hold"] / areas["cell"]
        check(hold_share < HOLD_AREA_PCT,
              f"hold-buffer area {hold_share:.2f}% ({counts['hold']} cells, {areas['hold']:.1f} of"
              f" {areas['cell']:.1f} um2 of standard cells), limit under {HOLD_AREA_PCT}%")
    else:
        check(False, "SLVT share and hold-buffer area not measured without standard cells")
    if core_area > 0:
        utilization = 100.0 * (areas["cell"] + areas["tap"] + areas["macro"]) / core_area
        notes.append(f"utilization {utilization:.2f}% of the core (cells, taps and macros), planned"
                     f" {PLANNED_UTILIZATION_PCT}% at placement and held there by check_placed")
    notes.append("standard cells exclude macros, taps, fillers and decaps in the SLVT and hold-buffer figures")

# spare cells
# Each cluster has the whole mix, fixed in place. Every input is on the
# cluster's tie-low net, but the mux's inverted select, and no output reaches
# a cell outside the cluster.
if block is not None:
    clusters = {}
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = inst
    incomplete = sorted(cluster for cluster, cells in clusters.items() if set(cells) != SPARE_ROLES)
    spare_count = sum(len(cells) for cells in clusters.values())
    check(len(clusters) == SPARE_CLUSTERS and not incomplete,
          f"{len(clusters)} spare clusters of {len(SPARE_ROLES)} cells ({spare_count} cells), planned"
          f" {SPARE_CLUSTERS}, {len(incomplete)} without the whole mix")
    loose = []
    untied = []
    leaking = []
    for cluster, cells in sorted(clusters.items()):
        members = set(inst.getName() for inst in cells.values())
        tie = cells.get("tielo")
        tie_net = tie.findITerm("L").getNet() if tie is not None else None
        select = cells.get("muxs")
        select_net = select.findITerm("Y").getNet() if select is not None else None
        for role, inst in sorted(cells.items()):
            if inst.getPlacementStatus() != "FIRM":
                loose.append(inst.getName())
            for iterm in inst.getITerms():
                net = iterm.getNet()
                pin = iterm.getMTerm().getName()
                if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                    continue
                if iterm.isInputSignal():
                    wanted = select_net if (role, pin) == ("mux", "A2") else tie_net
                    if net is None or wanted is None or net.getName() != wanted.getName():
                        untied.append(f"{inst.getName()}/{pin}")
                elif net is not None:
                    outside = [other.getInst().getName() for other in net.getITerms()
                               if other.getInst().getName() not in members]
                    if outside or net.getBTerms():
                        leaking.append(f"{inst.getName()}/{pin}")
    check(clusters and not loose, f"every spare cell is FIRM ({len(loose)} not"
          f"{': ' + ', '.join(loose[:3]) if loose else ''})")
    check(clusters and not untied, f"every spare input is tied in its cluster ({len(untied)} not"
          f"{': ' + ', '.join(untied[:3]) if untied else ''})")
    check(clusters and not leaking, f"no spare output leaves its cluster ({len(leaking)} do"
          f"{': ' + ', '.join(leaking[:3]) if leaking else ''})")
    notes.append(f"{spare_count} spare cells, all free")

# scan chains
records = [
    ("total", re.compile(r"flops (\d+)$")),
    ("groups", re.compile(r"groups (\d+)$")),
    ("chains", re.compile(r"chains (\d+)$")),
    ("group", re.compile(r"group (\d+) flops (\d+)$")),
    ("chain", re.compile(r"chain (\d+) group (\d+) length (\d+) scan_in \S+ scan_out \S+ gate \S+$")),
    ("member", re.compile(r"  (\S+)$")),
    ("other", re.compile(r"(held \S+ : .+|synchronizer \S+ -> \S+|gate \S+ groups [\d,]+ original \d+"
                         r"|clone \S+ of \S+ group \d+|)$")),
]
try:
    lines = open(args.chains).read().splitlines()
except OSError as error:
    lines = None
    check(False, f"scan chain definitions {args.chains} not readable ({error.strerror})")

if lines is not None:
    header = {}
    group_summary = {}
    chains = {}
    unparsed = []
    current = None
    for number, line in enumerate(lines, 1):
        kind, match = next(((kind, pattern.match(line)) for kind, pattern in records if pattern.match(line)),
                           (None, None))
        if kind in ("total", "groups", "chains"):
            header[kind] = int(match.group(1))
        elif kind == "group":
            group_summary[int(match.group(1))] = int(match.group(2))
        elif kind == "chain":
            current = int(match.group(1))
            chains[current] = {"group": int(match.group(2)), "length": int(match.group(3)), "members": []}
        elif kind == "member" and current is not None:
            chains[current]["members"].append(match.group(1))
        elif kind != "other":
            unparsed.append(number)
        if line == "":
            current = None
    check(not unparsed, f"every line of {args.chains} parsed ({len(unparsed)} not"
          f"{', first at line ' + str(unparsed[0]) if unparsed else ''})")

    # chains against their own headers
    mismatched = [chain for chain, entry in chains.items() if len(entry["members"]) != entry["length"]]
    check(chains and not mismatched,
          f"member count of every chain equals its stated length ({len(chains)} chains, {len(mismatched)} differ)")

    groups = {}
    for entry in chains.values():
        groups.setdefault(entry["group"], []).append(len(entry["members"]))
    check(sorted(chains) == list(range(SCAN_CHAINS)) and sorted(groups) == list(range(SCAN_GROUPS))
          and all(len(lengths) == SCAN_CHAINS // SCAN_GROUPS for lengths in groups.values())
          and header.get("chains") == SCAN_CHAINS and header.get("groups") == SCAN_GROUPS,
          f"{len(chains)} chains in {len(groups)} groups, planned {SCAN_CHAINS} in {SCAN_GROUPS} of four")

    # balance
    if chains:
        lengths = [len(entry["members"]) for entry in chains.values()]
        sizes = [sum(groups[group]) for group in sorted(groups)]
        check(max(sizes) - min(sizes) <= SCAN_SPREAD * max(sizes),
              f"group flop counts {sizes}, spread {max(sizes) - min(sizes)}, limit {SCAN_SPREAD:.0%} of {max(sizes)}")
        check(max(lengths) - min(lengths) <= SCAN_SPREAD * max(lengths),
              f"chain lengths {min(lengths)} to {max(lengths)}, limit {SCAN_SPREAD:.0%} of {max(lengths)}")
        check(group_summary == dict(zip(sorted(groups), sizes)) and header.get("total") == sum(lengths),
              f"group and total flop counts in the header agree with the chains ({sum(lengths)} flops)")

        # chains against the database
        if block is not None:
            members = [member for entry in chains.values() for member in entry["members"]]
            listed = set(members)
            check(len(members) == len(listed) and listed == scan_flops,
                  f"{len(listed)} flops in the chains ({len(members) - len(listed)} repeated),"
                  f" {len(scan_flops)} scan flops in the database, {len(listed ^ scan_flops)} in one only")

for text in passes:
    print(f"pass  {text}")
for text in failures:
    print(f"FAIL  {text}")
for text in notes:
    print(f"note  {text}")
print(f"check_final: {len(passes)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
