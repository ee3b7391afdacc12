import argparse
import hashlib
import math
import os
import re
import sys

import klayout.db as db

# Sign-off's DRC cuts each window it judges into a file of its own, with every
# shape that touches the window grown by its margin (MARGIN_UM), and the
# nearest tap. The files do not name their window, so each is placed on the
# die's grid of 10 um windows. The file's extent decides first: every shape
# touches the grown window, so each shape's right edge lies at most the margin
# west of the window's left edge, and so on for each side. The window whose
# edges lie nearest to those bounds is taken where it is within the margin
# (EXTENT_SLACK_UM for rounding) and at least CLEAR_EXTENT_UM nearer than the
# next. Where a tap outside the margin or an open side leaves the extent
# unclear, the centres of the small shapes (vias and cell geometry) decide,
# taken only where one window holds at least CLEAR_SHARE of them. On run 21's
# draw the centres and the extent agreed on 86 of 88 files. On the draw of
# seed 102 of release 3.0's layout the centres put a window beside a macro
# (59% against 26% in the window west of it) into the window of another file,
# where the extent placed it 0.59 um from its shapes, within the margin.
WINDOW_UM = 10.0
SMALL_UM = 1.0
CLEAR_SHARE = 0.6
CLEAR_EXTENT_UM = 3.0
MARGIN_UM = 0.6
EXTENT_SLACK_UM = 0.01

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="final DEF, for the die area")
parser.add_argument("runs", nargs="+", help="sign-off run folders, each with drc/window*.gds")
parser.add_argument("--out", required=True, help="windows judged, one line each")
parser.add_argument("--map", help="the die's windows, judged (#) or never judged (.), north row first")
parser.add_argument("--cache", help="folder of earlier placements, one file for each draw, named by the SHA-256 "
                    "of the draw's window files (names and contents), so that a changed file is placed anew")
args = parser.parse_args()

failures = []


def finish():
    for text in failures:
        print(f"FAIL  {text}")
    print(f"drc_windows: {len(failures)} failed")
    if failures and os.path.isfile(args.out):
        os.remove(args.out)
    sys.exit(1 if failures else 0)


die = None
units = None
if os.path.isfile(args.def_file):
    for line in open(args.def_file):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if match:
            die = [int(value) for value in match.groups()]
            break
if die is None or units is None:
    failures.append(f"no DIEAREA and UNITS in {args.def_file}")
    finish()
left, bottom, right, top = (value / units for value in die)
columns = math.ceil((right - left) / WINDOW_UM)
lines = math.ceil((top - bottom) / WINDOW_UM)
width = (right - left) / columns
height = (top - bottom) / lines

judged = {}
for run in args.runs:
    folder = os.path.join(run, "drc")
    files = sorted((name for name in os.listdir(folder) if re.match(r"^window\d+\.gds$", name)),
                   key=lambda name: int(re.findall(r"\d+", name)[0])) if os.path.isdir(folder) else []
    if not files:
        failures.append(f"no window files in {folder}")
        continue
    key = None
    if args.cache:
        digest = hashlib.sha256()
        for name in files:
            digest.update(name.encode() + b"\0")
            with open(os.path.join(folder, name), "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
        key = os.path.join(args.cache, digest.hexdigest() + ".txt")
        if os.path.isfile(key):
            squares = [tuple(int(value) for value in line.split()) for line in open(key) if line.strip()]
            if len(squares) != len(files) or any(len(square) != 2 for square in squares):
                failures.append(f"cache {key} holds {len(squares)} placements for {len(files)} files in {folder}")
                continue
            new = len(set(squares) - set(judged))
            for square in squares:
                judged.setdefault(square, run)
            print(f"draw {run}: {len(files)} windows, {new} not judged before, {len(judged)} of {columns * lines} so far"
                  f" (placements from {key})")
            continue
    before = len(failures)
    squares = []
    placed = {}
    for name in files:
        layout = db.Layout()
        layout.read(os.path.join(folder, name))
        counts = {}
        # the nearest right and top edges and the farthest left and bottom
        # edges of all shapes
        reach = [math.inf, -math.inf, math.inf, -math.inf]
        for cell in layout.each_cell():
            for index in layout.layer_indexes():
                for shape in cell.shapes(index).each():
                    box = shape.dbbox()
                    if box.empty():
                        continue
                    reach = [min(reach[0], box.right), max(reach[1], box.left),
                             min(reach[2], box.top), max(reach[3], box.bottom)]
                    if box.width() > SMALL_UM or box.height() > SMALL_UM:
                        continue
                    centre = box.center()
                    square = (min(columns - 1, max(0, int((centre.x - left) / width))),
                              min(lines - 1, max(0, int((centre.y - bottom) / height))))
                    counts[square] = counts.get(square, 0) + 1
        if not counts:
            failures.append(f"{folder}/{name} holds no small shapes")
            continue
        square = max(counts, key=counts.get)
        share = counts[square] / sum(counts.values())
        distances = sorted(
            (max(0.0, left + column * width - reach[0], reach[1] - (left + (column + 1) * width),
                 bottom + line * height - reach[2], reach[3] - (bottom + (line + 1) * height)), (column, line))
            for column in range(columns) for line in range(lines))
        if distances[0][0] <= MARGIN_UM + EXTENT_SLACK_UM and distances[1][0] - distances[0][0] >= CLEAR_EXTENT_UM:
            if distances[0][1] != square:
                print(f"{folder}/{name}: {share:.0%} by centres at {square}, placed by extent at {distances[0][1]}, "
                      f"{distances[0][0]:.2f} um from its shapes against {distances[1][0]:.2f} um for the next")
            square = distances[0][1]
        elif share >= CLEAR_SHARE:
            print(f"{folder}/{name}: extent unclear (nearest {distances[0][1]} at {distances[0][0]:.2f} um against "
                  f"{distances[1][0]:.2f} um), placed by centres at {square} with {share:.0%}"
                  + ("" if distances[0][1] == square else ", NOT the nearest by extent"))
        else:
            failures.append(f"{folder}/{name} does not fall clearly in one window ({share:.0%} in the likeliest, "
                            f"and by extent {distances[0][0]:.2f} um against {distances[1][0]:.2f} um)")
            continue
        squares.append(square)
        placed.setdefault(square, []).append(f"{name} ({share:.0%} by centres)")
    for square, names in placed.items():
        if len(names) > 1:
            failures.append(f"{folder} places {len(names)} files in window {square}: {', '.join(names)}")
    if key and len(failures) == before:
        os.makedirs(args.cache, exist_ok=True)
        with open(key + ".part", "w") as out:
            out.write("".join(f"{column} {line}\n" for column, line in squares))
        os.replace(key + ".part", key)
    new = len(set(squares) - set(judged))
    for square in squares:
        judged.setdefault(square, run)
    print(f"draw {run}: {len(files)} windows, {new} not judged before, {len(judged)} of {columns * lines} so far")

if failures:
    finish()
with open(args.out, "w") as out:
    for (column, line), run in sorted(judged.items()):
        out.write(f"{column} {line} {left + column * width:.3f} {bottom + line * height:.3f} {run}\n")
print(f"windows judged {len(judged)} of {columns * lines} ({columns} x {lines} of {width:.3f} x {height:.3f} um)")
unjudged = [(column, line) for column in range(columns) for line in range(lines) if (column, line) not in judged]
print(f"windows never judged {len(unjudged)}" + (f", first {unjudged[:6]}" if unjudged else ""))
# what the never-judged windows hold: the origins of the placed cells in the
# final DEF, fill, decap and tap cells left out
cells = {}
in_components = False
component = re.compile(r"^\s*- \S+ (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
for line in open(args.def_file):
    if line.startswith("COMPONENTS"):
        in_components = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    match = component.match(line) if in_components else None
    if match and not re.match(r"^(FILLER|DECAP|TAPCELL)", match.group(1)):
        square = (min(columns - 1, int((int(match.group(2)) / units - left) / width)),
                  min(lines - 1, int((int(match.group(3)) / units - bottom) / height)))
        cells[square] = cells.get(square, 0) + 1
if not cells:
    failures.append(f"no placed cells in the COMPONENTS of {args.def_file}")
    finish()
empty = [square for square in unjudged if not cells.get(square)]
held = sum(cells.get(square, 0) for square in unjudged)
print(f"never judged: {len(empty)} windows hold no cell origin (macros, or fill alone); the other "
      f"{len(unjudged) - len(empty)} hold {held} of {sum(cells.values())} placed instances "
      f"({100.0 * held / sum(cells.values()):.1f}%), at most {max([cells.get(square, 0) for square in unjudged] or [0])} "
      f"in one window, against {max(cells.values())} in the fullest window")
if args.map:
    with open(args.map, "w") as out:
        out.write(f"windows of {width:.3f} x {height:.3f} um, west to east, north row first; # judged, "
                  f". never judged, o never judged and without a cell origin (macros, or fill alone)\n")
        for line in reversed(range(lines)):
            out.write("".join("#" if (column, line) in judged else "." if cells.get((column, line)) else "o"
                              for column in range(columns)) + "\n")
finish()
