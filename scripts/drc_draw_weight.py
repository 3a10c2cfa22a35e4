"""How often the screened DRC draws took each window, against what it holds.

Counts, for each of the die's windows, the screened draws that took it
(JSON files of scripts/drc_windows.py --save), the logic cells whose origin
lies in it (every placed cell of the DEF but filler, decap and tap cells and
the macros) and the share of it that the macros cover (sizes from their
LEF). Prints the correlation of draws with logic cells, the draws by macro
share, and every window that no draw took. Fails when a file gives nothing.
"""
import argparse
import collections
import json
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
parser.add_argument("--draws", nargs="+", required=True, help="JSON files of screened draws")
parser.add_argument("--die", type=float, nargs=2, default=[263.412, 166.320], metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--columns", type=int, default=27)
parser.add_argument("--rows", type=int, default=17)
args = parser.parse_args()
pitch_x = args.die[0] / args.columns
pitch_y = args.die[1] / args.rows

sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    print("FAIL no macro size in the LEF files")
    sys.exit(1)

draws = collections.Counter()
runs = 0
for path in args.draws:
    with open(path) as handle:
        for windows in json.load(handle).values():
            runs += 1
            draws.update(tuple(window) for window in windows)
if not runs:
    print("FAIL no draws read")
    sys.exit(1)

units = None
logic = collections.Counter()
macros = []
inside = False
placement = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
for line in open(args.def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        match = placement.match(line)
        if not match:
            continue
        master = match.group(2)
        x = int(match.group(3)) / units
        y = int(match.group(4)) / units
        if master in sizes:
            macros.append((x, y) + sizes[master])
        elif not re.match(r"(FILLER|DECAP|TAPCELL)", master):
            logic[(int(x // pitch_x), int(y // pitch_y))] += 1
if not logic or not macros:
    print(f"FAIL {args.def_file}: no placed logic cells or macros read")
    sys.exit(1)


def macro_share(column, row):
    x0, y0 = column * pitch_x, row * pitch_y
    area = 0.0
    for mx, my, mw, mh in macros:
        area += max(0.0, min(x0 + pitch_x, mx + mw) - max(x0, mx)) * max(0.0, min(y0 + pitch_y, my + mh) - max(y0, my))
    return area / (pitch_x * pitch_y)


windows = [(column, row) for column in range(args.columns) for row in range(args.rows)]
taken = [draws[window] for window in windows]
cells = [logic[window] for window in windows]
print(f"{runs} draws, {len(macros)} macros, {sum(cells)} logic cells")
print(f"correlation of draws with logic cells: {statistics.correlation(taken, cells):.2f}")
for low, high, name in ((0.0, 0.01, "no macro"), (0.01, 0.5, "up to half over macros"), (0.5, 1.01, "more than half over macros")):
    group = [window for window in windows if low <= macro_share(*window) < high]
    print(f"{name}: {len(group)} windows, {statistics.mean(draws[w] for w in group):.1f} draws and "
          f"{statistics.mean(logic[w] for w in group):.0f} logic cells each, {sum(1 for w in group if not draws[w])} never drawn")
never = [window for window in windows if not draws[window]]
print(f"never drawn: {len(never)} windows")
for window in never:
    print(f"  ({window[0]}, {window[1]}): {logic[window]} logic cells, {100 * macro_share(*window):.0f}% over macros")
