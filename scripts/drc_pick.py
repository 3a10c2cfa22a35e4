"""Seeds whose DRC draws add the most windows not yet checked.

Reads the windows of runs already checked and of screened draws, both as JSON
files that scripts/drc_windows.py --save wrote, and picks seeds one at a time,
each the draw that adds most windows to those checked or already picked,
until no draw adds at least --least windows. Prints each pick with its gain
and a map, north at the top: # checked, + added by the picks, o drawn by a
screened seed and not picked, . drawn by none.
"""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--checked", nargs="*", default=[], help="JSON files of runs already checked")
parser.add_argument("--draws", nargs="+", required=True, help="JSON files of screened draws")
parser.add_argument("--least", type=int, default=1, help="smallest gain worth a run")
parser.add_argument("--columns", type=int, default=27)
parser.add_argument("--rows", type=int, default=17)
args = parser.parse_args()
total = args.columns * args.rows


def load(paths):
    runs = {}
    for path in paths:
        with open(path) as handle:
            for name, windows in json.load(handle).items():
                runs[name] = {tuple(window) for window in windows}
    return runs


checked = set().union(*load(args.checked).values()) if args.checked else set()
draws = load(args.draws)
if not draws:
    print("FAIL no draws read")
    sys.exit(1)
drawn = set().union(*draws.values())
print(f"checked {len(checked)}; drawn by any screened seed {len(drawn | checked)} of {total}")
covered = set(checked)
while True:
    name, windows = max(draws.items(), key=lambda item: (len(item[1] - covered), item[0]))
    gain = len(windows - covered)
    if gain < args.least:
        break
    covered |= windows
    del draws[name]
    print(f"{name}: +{gain}, {len(covered)} of {total}")

for row in reversed(range(args.rows)):
    line = ""
    for column in range(args.columns):
        window = (column, row)
        line += "#" if window in checked else "+" if window in covered else "o" if window in drawn else "."
    print(line)
