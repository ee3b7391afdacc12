import argparse
import json
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from units import PAYLOAD, UNIT_ORDER, unit_of  # noqa: E402

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["clock tree and gates", "flip-flops", "hold buffers", "spares", "payload datapath", "control",
           "physical"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
REGISTER_MASTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD_NAME = re.compile(r"^hold\d+")
SPARE_NAME = re.compile(r"^spare_\d+_\w+$")
SLVT_SUFFIX = "_ASAP7_75t_SL"

# output ports and macro pins that end the payload cones
PAYLOAD_PORT = re.compile(r"^(eg_data|eg_be|eg_line|qr_rsp_data)\[")
PORT_UNIT = [
    (re.compile(r"^(eg_|cr_)"), "u_egress"),
    (re.compile(r"^qr_"), "u_qread"),
    (re.compile(r"^(s_axil_|axi_clk_phase)"), "u_axil"),
    (re.compile(r"^tl_"), "u_ingress"),
    (re.compile(r"^scan_out"), "scan"),
]
MACRO_UNIT = [
    (re.compile(r"^gen_bank\[\d+\]\."), "u_merge"),
    (re.compile(r"^u_steer\."), "u_steer"),
]
MACRO_PAYLOAD_PIN = re.compile(r"^(wd_in|w_mask_in)")

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--instances", required=True, help="power/instances.tsv of sign-off's power check")
parser.add_argument("--report", required=True, help="report.json of the same run")
parser.add_argument("--out", required=True, help="table of power by unit and class (TSV)")
args = parser.parse_args()

failures = []


def finish():
    for text in failures:
        print(f"FAIL  {text}")
    print(f"power_breakdown: {len(failures)} failed")
    if failures and os.path.isfile(args.out):
        os.remove(args.out)
    sys.exit(1 if failures else 0)


for path in (args.odb, args.instances, args.report):
    if not os.path.isfile(path):
        failures.append(f"{path} not found")
if failures:
    finish()

# power check figures
report = json.load(open(args.report))
figures = {}
for item in report.get("figures", {}) if isinstance(report.get("figures"), dict) else []:
    figures[item] = report["figures"][item]
missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
if missing:
    failures.append(f"report {args.report} lacks the figures {', '.join(missing)}")

# per-instance table
rows = {}
lines = open(args.instances).read().splitlines()
if not lines or lines[0].split("\t") != HEADER:
    failures.append(f"{args.instances} does not start with the header {' '.join(HEADER)}")
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    try:
        if len(fields) != len(HEADER):
            raise ValueError
        watts = [float(value) for value in fields[2:]]
    except ValueError:
        failures.append(f"{args.instances} line {number} not parsed")
        continue
    if fields[0] in rows:
        failures.append(f"{args.instances} names {fields[0]} twice")
    rows[fields[0]] = (fields[1], watts)
if failures:
    finish()

# design
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
# the table names instances without the escapes of the database
instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
absent = sorted(set(rows) - set(instances))
unlisted = sorted(name for name in set(instances) - set(rows))
if absent:
    failures.append(f"{len(absent)} instances of the table are not in {args.odb} (first {absent[0]})")
if unlisted:
    failures.append(f"{len(unlisted)} instances of {args.odb} are not in the table (first {unlisted[0]})")
wrong = sorted(name for name, (cell, _) in rows.items() if name in instances
               and instances[name].getMaster().getName() != cell)
if wrong:
    failures.append(f"{len(wrong)} instances have another cell in the table (first {wrong[0]})")
if failures:
    finish()


def plain(inst):
    return inst.getName().replace("\\", "")


def sinks(net):
    found = []
    for iterm in net.getITerms():
        if iterm.isInputSignal() or (iterm.getIoType() == "INPUT"):
            found.append(iterm)
    return found


def outputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None
            and iterm.getNet().getSigType() not in ("POWER", "GROUND")]


# clock network: cells reached from the clock ports through buffers, inverters and
# the clock pins of gates, up to the register clock pins
clock_cells = set()
clock_roots = [bterm.getNet() for bterm in block.getBTerms()
               if bterm.getName() == "core_clk" and bterm.getNet() is not None]
if not clock_roots:
    failures.append("no net on the port core_clk")
frontier = list(clock_roots)
seen_nets = set()
while frontier:
    net = frontier.pop()
    if net.getName() in seen_nets:
        continue
    seen_nets.add(net.getName())
    for iterm in sinks(net):
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if master.isBlock() or REGISTER_MASTER.match(master.getName()):
            continue
        if CLOCK_GATE_MASTER.match(master.getName()) and pin != "CLK":
            continue
        clock_cells.add(plain(inst))
        frontier.extend(outputs(inst))

# unit and kind of every register, macro and output port
endpoint = {}
unassigned = []
for name, inst in instances.items():
    master = inst.getMaster()
    if REGISTER_MASTER.match(master.getName()) and not SPARE_NAME.match(name):
        unit = unit_of(name)
        if unit is None:
            unassigned.append(name)
            continue
        endpoint[name] = (unit, "payload" if PAYLOAD.search(name.replace("\\", "")) else "control")
if unassigned:
    failures.append(f"{len(unassigned)} registers in no unit (first {unassigned[0]})")
if failures:
    finish()


def port_unit(name):
    for pattern, unit in PORT_UNIT:
        if pattern.match(name):
            return unit
    return None


def macro_unit(name):
    for pattern, unit in MACRO_UNIT:
        if pattern.match(name.replace("\\", "")):
            return unit
    return None


# Every other cell takes the unit and kind that most of its loads lead to,
# counted through the logic to the first register, macro or port.
memo = {}


def votes_of(net):
    tally = {}
    for iterm in sinks(net):
        inst = iterm.getInst()
        name = plain(inst)
        master = inst.getMaster()
        if master.isBlock():
            key = (macro_unit(name) or "other",
                   "payload" if MACRO_PAYLOAD_PIN.match(iterm.getMTerm().getName()) else "control")
        elif name in endpoint:
            key = endpoint[name]
        elif SPARE_NAME.match(name) or PHYSICAL_MASTER.match(master.getName()):
            continue
        else:
            key = memo.get(name)
            if key is None:
                continue
        tally[key] = tally.get(key, 0) + 1
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            key = (port_unit(bterm.getName()) or "other",
                   "payload" if PAYLOAD_PORT.match(bterm.getName()) else "control")
            tally[key] = tally.get(key, 0) + 1
    return tally


def resolve(start):
    stack = [(start, False)]
    while stack:
        name, expanded = stack.pop()
        if name in memo:
            continue
        inst = instances[name]
        if not expanded:
            memo_pending.add(name)
            stack.append((name, True))
            for net in outputs(inst):
                for iterm in sinks(net):
                    load = plain(iterm.getInst())
                    if load not in memo and load not in endpoint and load not in memo_pending \
                            and not iterm.getInst().getMaster().isBlock() and not SPARE_NAME.match(load) \
                            and not PHYSICAL_MASTER.match(iterm.getInst().getMaster().getName()):
                        stack.append((load, False))
            continue
        tally = {}
        for net in outputs(inst):
            for key, count in votes_of(net).items():
                tally[key] = tally.get(key, 0) + count
        memo[name] = max(sorted(tally), key=tally.get) if tally else ("other", "control")
        memo_pending.discard(name)


memo_pending = set()
for name in instances:
    master = instances[name].getMaster()
    if name not in endpoint and not master.isBlock():
        resolve(name)


# class of every instance
def class_of(name, inst):
    master = inst.getMaster().getName()
    if SPARE_NAME.match(name):
        return "spares"
    if PHYSICAL_MASTER.match(master):
        return "physical"
    if name in clock_cells or CLOCK_GATE_MASTER.match(master):
        return "clock tree and gates"
    if REGISTER_MASTER.match(master):
        return "flip-flops"
    if HOLD_NAME.match(name):
        return "hold buffers"
    return "payload datapath" if memo[name][1] == "payload" else "control"


table = {}
counts = {}
totals = [0.0, 0.0, 0.0, 0.0]
macro_watts = 0.0
for name, (cell, watts) in rows.items():
    inst = instances[name]
    totals = [total + value for total, value in zip(totals, watts)]
    if inst.getMaster().isBlock():
        macro_watts += watts[3]
        continue
    kind = class_of(name, inst)
    if kind == "spares":
        unit = "spares"
    elif name in endpoint:
        unit = endpoint[name][0]
    elif kind == "clock tree and gates":
        unit = memo[name][0] if memo.get(name, ("other",))[0] != "other" else "clock trunk"
    else:
        unit = memo[name][0]
    key = (unit, kind)
    previous = table.get(key, [0.0, 0.0, 0.0, 0.0])
    table[key] = [total + value for total, value in zip(previous, watts)]
    counts[key] = counts.get(key, 0) + 1

# The table's own sums must give the check's figures, so that nothing was lost.
for index, part in enumerate(("internal", "switching", "leakage")):
    figure = figures[f"{part}_power_mw"]
    if abs(totals[index] * 1e3 - figure) > max(0.005, 1e-4 * figure):
        failures.append(f"{part} power of the table {totals[index] * 1e3:.4f} mW, the check's {figure:.4f} mW")
cell_mw = (totals[3] - macro_watts) * 1e3
expected_cell_mw = figures["power_mw"] - figures["macro_power_mw"]
if abs(cell_mw - expected_cell_mw) > max(0.005, 1e-4 * expected_cell_mw):
    failures.append(f"standard-cell power of the table {cell_mw:.4f} mW, the check's"
                    f" power_mw - macro_power_mw {expected_cell_mw:.4f} mW")
if failures:
    finish()

units = [unit for unit in UNIT_ORDER + sorted({unit for unit, _ in table} - set(UNIT_ORDER))
         if any(key[0] == unit for key in table)]
by_class = {kind: sum(value[3] for key, value in table.items() if key[1] == kind) * 1e3 for kind in CLASSES}
by_unit = {unit: sum(value[3] for key, value in table.items() if key[0] == unit) * 1e3 for unit in units}

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as out:
    out.write("unit\tclass\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
    for unit in units:
        for kind in CLASSES:
            if (unit, kind) in table:
                values = table[(unit, kind)]
                out.write(f"{unit}\t{kind}\t{counts[(unit, kind)]}\t"
                          + "\t".join(f"{value * 1e3:.4f}" for value in values) + "\n")

print(f"layout {args.odb}, table {args.instances}")
print("figures " + ", ".join(f"{name} {figures[name]:.3f}" for name in FIGURES))
print(f"standard cells {cell_mw:.3f} mW")
print(f"{'class':<22} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}")
for kind in sorted(CLASSES, key=lambda kind: -by_class[kind]):
    values = [sum(value[index] for key, value in table.items() if key[1] == kind) * 1e3 for index in range(4)]
    cells = sum(count for key, count in counts.items() if key[1] == kind)
    print(f"{kind:<22} {cells:>7} " + " ".join(f"{value:>9.3f}" for value in values)
          + f" {100 * values[3] / cell_mw:>5.1f}%")
print(f"{'unit':<16} {'total':>8} " + " ".join(f"{kind.split()[0]:>9}" for kind in CLASSES))
for unit in sorted(units, key=lambda unit: -by_unit[unit]):
    print(f"{unit:<16} {by_unit[unit]:>8.3f} "
          + " ".join(f"{table.get((unit, kind), [0, 0, 0, 0])[3] * 1e3:>9.3f}" for kind in CLASSES))
slvt = sum(1 for name, (cell, _) in rows.items() if cell.endswith(SLVT_SUFFIX))
print(f"SLVT cells {slvt}, clock cells {len(clock_cells)}")
print(f"table {args.out}")
finish()
