import math
import os
import re
import sys
import tomllib

import numpy as np
import pya

MODES = {
    "peak": {
        "report_title": "static IR drop at 1.25 times the functional peak",
        "title": "functional peak at 1.25 times its power",
        "scale": 1.25,
        "sram_mw": {"fakeram_256x128": 4.4, "fakeram7_256x32": 1.65, "fakeram7_256x34": 1.65},
        "sram_text": ["SRAM power is an estimate: 4.4 mW per 256x128 macro and 1.65 mW per table at one access per cycle",
                      "of 1.1 GHz, times 1.25 here with the rest of the peak (5.5 mW and 2.06 mW a macro)."],
    },
    "shift": {
        "report_title": "static IR drop in scan shift",
        "title": "scan shift at 50% toggle",
        "scale": 1.0,
        "sram_mw": {"fakeram_256x128": 0.2, "fakeram7_256x32": 0.2, "fakeram7_256x34": 0.2},
        "sram_text": ["SRAM power is an estimate: 0.2 mW per macro in shift."],
    },
}
NETS = ["VDD", "VSS"]
CSV_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

BIN_UM = 1.0
PIXELS_PER_UM = 4
TICK_UM = 50
FONT = "DejaVu Sans"


# klayout ends with status 0 on sys.exit with a message, so the status is given
def fail(message):
    print(f"ir_maps: ERROR {message}", file=sys.stderr)
    sys.exit(1)


for name in ["mode", "report_dir", "def_file", "bump_file"]:
    if name not in globals():
        fail(f"-rd {name}=... not given")
if mode not in MODES:
    fail(f"mode must be peak or shift, not {mode}")
setting = MODES[mode]
lef_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")

# ir report
report_file = os.path.join(report_dir, f"ir_{mode}.txt")
if not os.path.isfile(report_file):
    fail(f"{report_file} not found: run make ir-{mode}")
with open(report_file) as stream:
    report_lines = stream.read().splitlines()

title_match = re.match(r"^(.*), TT corner, ([0-9.]+) V$", report_lines[0] if report_lines else "")
if not title_match or title_match.group(1) != setting["report_title"]:
    fail(f"{report_file} is not a {mode} report")
supply_mv = float(title_match.group(2)) * 1e3

database = parasitics = verdict = cell_mw = sram_total_mw = None
sram = {}
rails = {}
for line in report_lines[1:]:
    if match := re.match(r"^database: (\S+)$", line):
        database = match.group(1)
    elif match := re.match(r"^parasitics: (.+)$", line):
        parasitics = match.group(1)
    elif match := re.match(r"^cell power: ([0-9.]+) mW", line):
        cell_mw = float(match.group(1))
    elif match := re.match(r"^sram power \(estimate\): (\S+) x (\d+) at ([0-9.]+) mW$", line):
        sram[match.group(1)] = (int(match.group(2)), float(match.group(3)))
    elif match := re.match(r"^sram power total \(estimate\): ([0-9.]+) mW$", line):
        sram_total_mw = float(match.group(1))
    elif match := re.match(r"^(VDD|VSS)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)$", line):
        figures = [float(value) for value in match.groups()[1:]]
        rails[match.group(1)] = {"worst_mv": figures[0], "limit_pct": figures[3], "power_mw": figures[4]}
    elif match := re.match(rf"^ir_{mode} (PASS|FAIL)$", line):
        verdict = match.group(1)
for label, value in [("database", database), ("parasitics", parasitics), ("cell power", cell_mw),
                     ("sram total", sram_total_mw), ("verdict", verdict)]:
    if value is None:
        fail(f"{report_file} has no {label} line")
for net in NETS:
    if net not in rails:
        fail(f"{report_file} has no row for {net}")

# The captions state the requirement's SRAM figures, so the run must have used them.
for master, (count, mw) in sram.items():
    expected = setting["sram_mw"].get(master)
    if expected is None or abs(mw - expected * setting["scale"]) > 1e-3:
        fail(f"{report_file} gives {master} {mw} mW, the caption states {expected} x {setting['scale']}")
if not sram:
    fail(f"{report_file} lists no SRAM power")

# layout of the same database
if os.path.splitext(os.path.normpath(database))[0] != os.path.splitext(os.path.normpath(def_file))[0]:
    fail(f"{report_file} was run on {database}, not on the layout of {def_file}")
if not os.path.isfile(def_file):
    fail(f"{def_file} not found")
if os.path.getmtime(def_file) > os.path.getmtime(report_file):
    fail(f"{def_file} is newer than {report_file}: run make ir-{mode}")

die = None
macros = []
keepouts = []
section = None
statement = ""
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                fail(f"{def_file}: die area is not a rectangle")
            die = numbers
        elif words[0] in ["COMPONENTS", "BLOCKAGES"]:
            section = words[0]
        elif words[0] == "END" and words[1] == section:
            if section == "BLOCKAGES":
                break
            section = None
        elif words[0] in ["SPECIALNETS", "NETS"]:
            break
        elif section:
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.search(r"^\s*- (\S+) (fakeram\S*) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if match:
                    name, master, x, y, orient = match.groups()
                    macros.append((name, master, float(x) / dbu, float(y) / dbu, orient))
            else:
                match = re.search(r"PLACEMENT .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                if match:
                    keepouts.append([float(value) / dbu for value in match.groups()])
            statement = ""
if die is None:
    fail(f"{def_file} has no die area")
macro_count = sum(count for count, _ in sram.values())
if len(macros) != macro_count:
    fail(f"{def_file} has {len(macros)} macros, {report_file} {macro_count}")

macro_size = {}
for master in {master for _, master, _, _, _ in macros}:
    lef = os.path.join(lef_dir, f"{master}.lef")
    if not os.path.isfile(lef):
        fail(f"{lef} not found")
    with open(lef) as stream:
        match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", stream.read(), re.MULTILINE)
    if not match:
        fail(f"{lef} has no SIZE")
    macro_size[master] = (float(match.group(1)), float(match.group(2)))

with open(bump_file, "rb") as stream:
    bump_plan = tomllib.load(stream)
bump_pad = float(bump_plan["pad_um"])

# Turbo colour scale, from its published polynomial fit
TURBO = np.array([
    [0.13572138, 4.61539260, -42.66032258, 132.13108234, -152.94239396, 59.28637943],
    [0.09140261, 2.19418839, 4.84296658, -14.18503333, 4.27729857, 2.82956604],
    [0.10667330, 12.64194608, -60.58204836, 110.36276771, -89.90310912, 27.34824973],
])


def colours(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    powers = np.stack([fraction ** k for k in range(6)], axis=-1)
    return np.clip(np.rint(255 * powers @ TURBO.T), 0, 255).astype(np.uint8)


def argb_image(rgb):
    height, width, _ = rgb.shape
    pixels = np.empty((height, width, 4), dtype=np.uint8)
    pixels[..., 0] = rgb[..., 2]
    pixels[..., 1] = rgb[..., 1]
    pixels[..., 2] = rgb[..., 0]
    pixels[..., 3] = 255
    return pya.QImage(pixels.tobytes(), width, height, pya.QImage.Format_ARGB32).copy()


def font(size, bold=False):
    result = pya.QFont(FONT)
    result.setPixelSize(size)
    result.setBold(bold)
    return result


# drawText takes its flags as a plain integer
CENTRE = pya.Qt.AlignCenter.to_i()
LEFT = (pya.Qt.AlignLeft | pya.Qt.AlignVCenter).to_i()
RIGHT = (pya.Qt.AlignRight | pya.Qt.AlignVCenter).to_i()
TOP_LEFT = (pya.Qt.AlignLeft | pya.Qt.AlignTop).to_i()


def pen(colour, width=1.0, dashed=False):
    result = pya.QPen(colour)
    result.setWidthF(width)
    if dashed:
        result.setStyle(pya.Qt.DashLine)
    return result


# page
die_x0, die_y0, die_x1, die_y1 = die
map_width = round((die_x1 - die_x0) * PIXELS_PER_UM)
map_height = round((die_y1 - die_y0) * PIXELS_PER_UM)
map_left, map_top = 70, 130
bar_left = map_left + map_width + 70
bar_width = 28
page_width = bar_left + bar_width + 150
page_height = map_top + map_height + 150
black = pya.QColor(0, 0, 0)
white = pya.QColor(255, 255, 255)
grey = pya.QColor(200, 200, 200)
empty_grey = np.array([235, 235, 235], dtype=np.uint8)


def to_page(x, y):
    return (map_left + (x - die_x0) * PIXELS_PER_UM, map_top + (die_y1 - y) * PIXELS_PER_UM)


def page_rect(x0, y0, x1, y1):
    left, bottom = to_page(x0, y0)
    right, top = to_page(x1, y1)
    return pya.QRectF(left, top, right - left, bottom - top)


for net in NETS:
    rail = rails[net]
    limit_mv = supply_mv * rail["limit_pct"] / 100

    # node voltages
    node_file = os.path.join(report_dir, f"ir_{mode}_{net}.csv")
    if not os.path.isfile(node_file):
        fail(f"{node_file} not found: run make ir-{mode}")
    with open(node_file) as stream:
        header = stream.readline().strip()
    if header != CSV_HEADER:
        fail(f"{node_file}: unexpected header {header}")
    nodes = np.loadtxt(node_file, delimiter=",", skiprows=1, usecols=(3, 4, 5), ndmin=2)
    if not len(nodes):
        fail(f"{node_file} holds no nodes")
    xs, ys, volts = nodes[:, 0], nodes[:, 1], nodes[:, 2]
    if xs.min() < die_x0 or xs.max() > die_x1 or ys.min() < die_y0 or ys.max() > die_y1:
        fail(f"{node_file} has nodes outside the die of {def_file}")
    drop_mv = (supply_mv - volts * 1e3) if net == "VDD" else volts * 1e3
    worst = int(np.argmax(drop_mv))
    worst_mv, worst_x, worst_y = drop_mv[worst], xs[worst], ys[worst]
    # The report's worst drop is over every grid node, and the file holds the cell pins
    # alone, so its worst may be a little lower. Files of two runs differ more. The
    # solver prints the worst drop to three significant figures (1.89e-02 V), so the
    # file's worst may also lie up to half a unit of the last digit above it, and the
    # file's own voltages are rounded to 1 uV. In run 26 the file read 7.245 mV in
    # shift against the report's 7.24 mV.
    if os.path.getmtime(node_file) > os.path.getmtime(report_file):
        fail(f"{node_file} is newer than {report_file}: run make ir-{mode}")
    rounding_mv = 0.5 * 10 ** (math.floor(math.log10(rail["worst_mv"])) - 2) + 0.0005 + 1e-9
    if not 0.9 * rail["worst_mv"] <= worst_mv <= rail["worst_mv"] + rounding_mv:
        fail(f"{node_file} gives a worst drop of {worst_mv:.3f} mV, {report_file} {rail['worst_mv']:.2f} mV")
    worst_pct = 100 * worst_mv / supply_mv
    grid_pct = 100 * rail["worst_mv"] / supply_mv

    # worst drop in each square
    columns = math.ceil((die_x1 - die_x0) / BIN_UM)
    rows = math.ceil((die_y1 - die_y0) / BIN_UM)
    column = np.minimum(((xs - die_x0) / BIN_UM).astype(int), columns - 1)
    row = np.minimum(((ys - die_y0) / BIN_UM).astype(int), rows - 1)
    squares = np.full((rows, columns), -np.inf)
    np.maximum.at(squares, (row, column), drop_mv)

    # The scale reaches the limit, or the worst drop where that is higher. A drop under
    # half the limit (shift) gets a scale to the next 0.5% of the supply, so that its
    # spread still shows.
    step_mv = supply_mv * 0.005
    scale_mv = max(1, math.ceil(max(worst_mv, rail["worst_mv"]) / step_mv)) * step_mv
    if scale_mv >= limit_mv / 2:
        scale_mv = max(scale_mv, limit_mv)
    if scale_mv < 4 * step_mv:
        step_mv /= 5

    # A square between two pins of one row takes the worst of its neighbours, because
    # the pins lie up to 1.2 um apart. Edges of macros and the keep-out stay as they are.
    padded = np.pad(squares, 1, constant_values=-np.inf)
    around = np.stack([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                       for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx])
    holes = np.isinf(squares) & (np.isfinite(around).sum(axis=0) >= 5)
    squares[holes] = around.max(axis=0)[holes]

    rgb = colours(squares / scale_mv)
    rgb[np.isinf(squares)] = empty_grey
    rgb = np.repeat(np.repeat(rgb[::-1], PIXELS_PER_UM, axis=0), PIXELS_PER_UM, axis=1)
    rgb = rgb[rgb.shape[0] - map_height:, :map_width]
    heat = argb_image(np.ascontiguousarray(rgb))

    page = pya.QImage(page_width, page_height, pya.QImage.Format_RGB32)
    page.fill(0xffffffff)
    painter = pya.QPainter(page)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    painter.drawImage(map_left, map_top, heat)

    # keep-out
    painter.setFont(font(12))
    for x0, y0, x1, y1 in keepouts:
        painter.setPen(pen(pya.QColor(60, 60, 60), 1.5, dashed=True))
        painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
        box = page_rect(x0, y0, x1, y1)
        painter.drawRect(box)
        painter.setPen(pen(black))
        painter.drawText(box, CENTRE, "monitor\nkeep-out")

    # macros, with their estimated power
    for _, master, x, y, orient in macros:
        width, height = macro_size[master]
        if orient in ["E", "W", "FE", "FW"]:
            width, height = height, width
        box = page_rect(x, y, x + width, y + height)
        painter.setPen(pen(black, 1.5))
        painter.setBrush(pya.QBrush(grey))
        painter.drawRect(box)
        upright = box.height > box.width
        along, across = (box.height, box.width) if upright else (box.width, box.height)
        painter.save()
        painter.translate(box.center())
        painter.rotate(-90 if upright else 0)
        painter.setFont(font(12))
        painter.drawText(pya.QRectF(-along / 2, -across / 2, along, across), CENTRE,
                         f"SRAM {sram[master][1]:g} mW estimate")
        painter.restore()

    # bumps of this net
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    painter.setPen(pen(black, 1.2))
    for bump_net, _, x, y in bump_plan["bumps"]:
        if bump_net == net:
            painter.drawRect(page_rect(x - bump_pad / 2, y - bump_pad / 2, x + bump_pad / 2, y + bump_pad / 2))

    # die and axes
    painter.setPen(pen(black, 2))
    painter.drawRect(page_rect(die_x0, die_y0, die_x1, die_y1))
    painter.setFont(font(12))
    painter.setPen(pen(black))
    for x in range(0, int(die_x1) + 1, TICK_UM):
        left, bottom = to_page(x, die_y0)
        painter.drawLine(pya.QLineF(left, bottom, left, bottom + 6))
        painter.drawText(pya.QRectF(left - 30, bottom + 8, 60, 16), CENTRE, str(x))
    for y in range(0, int(die_y1) + 1, TICK_UM):
        left, bottom = to_page(die_x0, y)
        painter.drawLine(pya.QLineF(left - 6, bottom, left, bottom))
        painter.drawText(pya.QRectF(left - 50, bottom - 8, 40, 16), RIGHT, str(y))
    painter.drawText(pya.QRectF(map_left, map_top + map_height + 24, map_width, 16), CENTRE, "x (um)")
    painter.save()
    painter.translate(map_left - 52, map_top + map_height / 2)
    painter.rotate(-90)
    painter.drawText(pya.QRectF(-60, -8, 120, 16), CENTRE, "y (um)")
    painter.restore()

    # worst drop
    centre_x, centre_y = to_page(worst_x, worst_y)
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    painter.setPen(pen(white, 4))
    painter.drawEllipse(pya.QPointF(centre_x, centre_y), 9, 9)
    painter.setPen(pen(black, 2))
    painter.drawEllipse(pya.QPointF(centre_x, centre_y), 9, 9)
    painter.drawLine(pya.QLineF(centre_x - 14, centre_y, centre_x + 14, centre_y))
    painter.drawLine(pya.QLineF(centre_x, centre_y - 14, centre_x, centre_y + 14))
    painter.setFont(font(13, bold=True))
    label = f"worst {worst_mv:.2f} mV ({worst_pct:.2f}%)"
    label_width, label_height = 190, 22
    label_x = centre_x + 16 if centre_x + 16 + label_width <= map_left + map_width else centre_x - 16 - label_width
    label_y = centre_y + 16 if centre_y - 16 - label_height < map_top else centre_y - 16 - label_height
    label_box = pya.QRectF(label_x, label_y, label_width, label_height)
    painter.setPen(pen(black, 1))
    painter.setBrush(pya.QBrush(white))
    painter.drawRect(label_box)
    painter.drawText(label_box, CENTRE, label)

    # colour scale in mV and percent of the supply
    bar_top, bar_height = map_top, map_height
    fraction = np.linspace(1.0, 0.0, bar_height)
    bar = np.repeat(colours(fraction)[:, None, :], bar_width, axis=1)
    painter.drawImage(bar_left, bar_top, argb_image(np.ascontiguousarray(bar)))
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    painter.setPen(pen(black, 1))
    painter.drawRect(pya.QRectF(bar_left, bar_top, bar_width, bar_height))
    painter.setFont(font(12))
    steps = round(scale_mv / step_mv)
    for index in range(steps + 1):
        value_mv = index * step_mv
        level = bar_top + bar_height * (1 - value_mv / scale_mv)
        painter.drawLine(pya.QLineF(bar_left + bar_width, level, bar_left + bar_width + 5, level))
        painter.drawText(pya.QRectF(bar_left + bar_width + 8, level - 8, 120, 16), LEFT,
                         f"{value_mv:.1f} mV  {100 * value_mv / supply_mv:.1f}%")
    if limit_mv <= scale_mv:
        limit_level = bar_top + bar_height * (1 - limit_mv / scale_mv)
        painter.setPen(pen(black, 2.5))
        painter.drawLine(pya.QLineF(bar_left - 6, limit_level, bar_left + bar_width + 5, limit_level))
        painter.setFont(font(11))
        painter.drawText(pya.QRectF(bar_left - 62, limit_level - 8, 52, 16), RIGHT, "limit")
    worst_level = bar_top + bar_height * (1 - worst_mv / scale_mv)
    painter.setPen(pen(black, 1.5))
    painter.drawLine(pya.QLineF(bar_left - 8, worst_level, bar_left, worst_level))
    painter.setFont(font(11))
    painter.drawText(pya.QRectF(bar_left - 62, worst_level - 8, 52, 16), RIGHT, "worst")
    painter.setFont(font(12, bold=True))
    painter.drawText(pya.QRectF(bar_left, bar_top - 24, 150, 16), TOP_LEFT, "static drop")
    if limit_mv > scale_mv:
        painter.setFont(font(11))
        painter.drawText(pya.QRectF(bar_left, bar_top + bar_height + 6, 150, 32), TOP_LEFT,
                         f"limit {limit_mv:.1f} mV\nabove the scale")

    # title
    painter.setPen(pen(black))
    painter.setFont(font(17, bold=True))
    painter.drawText(pya.QPointF(map_left, 28), f"tph static IR drop on {net}, {setting['title']}")
    painter.setFont(font(14))
    painter.drawText(pya.QPointF(map_left, 52),
                     f"Worst drop {rail['worst_mv']:.2f} mV ({grid_pct:.2f}% of {supply_mv / 1e3:g} V), "
                     f"limit {limit_mv:.1f} mV ({rail['limit_pct']:g}%), ir_{mode} {verdict}. "
                     f"Worst cell pin {worst_mv:.2f} mV at x {worst_x:.1f} um, y {worst_y:.1f} um (marked).")
    painter.setPen(pen(pya.QColor(150, 0, 0)))
    painter.setFont(font(14, bold=True))
    for index, line in enumerate(setting["sram_text"]):
        painter.drawText(pya.QPointF(map_left, 76 + 20 * index), line)

    # caption
    painter.setPen(pen(black))
    painter.setFont(font(13))
    sram_parts = ", ".join(f"{count} x {mw:g} mW" for count, mw in sorted(sram.values(), reverse=True))
    caption = [
        f"Power: cells {cell_mw:.2f} mW, SRAM {sram_total_mw:.2f} mW estimated ({sram_parts}), {rail['power_mw']:.1f} mW in all.",
        "Colour: worst drop of the cell supply pins in each 1 um square, or of its neighbours where it holds none.",
        f"Light grey: no cells. Grey: SRAM macros. Open squares: {net} bumps ({bump_pad:g} um pads). "
        f"TT corner, parasitics {parasitics}.",
        f"Made by flow/ir_maps.py from ir_{mode}.txt and ir_{mode}_{net}.csv, run on {database}.",
    ]
    for index, line in enumerate(caption):
        painter.drawText(pya.QPointF(map_left, map_top + map_height + 66 + 20 * index), line)
    painter.end()

    image_file = os.path.join(report_dir, f"ir_map_{mode}_{net}.png")
    if not page.save(image_file, "PNG"):
        fail(f"{image_file} not written")
    print(f"ir_maps: {image_file}, worst {worst_mv:.2f} mV ({worst_pct:.3f}%) at ({worst_x:.2f}, {worst_y:.2f}) um")
