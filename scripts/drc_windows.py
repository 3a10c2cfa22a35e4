"""Which 10 um windows of the die the sign-off DRC runs have checked.

Each run folder holds the window GDS files that the deck read. The cut keeps
whole supply straps and the die boundary, so a window's place is taken from
the middle of the layers whose shapes stay within one window and its halo.
A run may also be given as a JSON file that --save wrote, which holds the
windows of each run it was given.
"""
import argparse
import glob
import json
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
parser.add_argument("--die", type=float, nargs=2, default=[263.412, 166.320], metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--columns", type=int, default=27)
parser.add_argument("--rows", type=int, default=17)
parser.add_argument("--cut", type=float, default=12.0, help="largest extent of a layer cut to one window, um")
parser.add_argument("--save", help="write the windows of each run to this JSON file")
args = parser.parse_args()

pitch_x = args.die[0] / args.columns
pitch_y = args.die[1] / args.rows
seen = set()
failures = 0
saved = {}


def count(run, windows, files):
    global seen
    new = len(windows - seen)
    seen |= windows
    saved[run] = sorted(windows)
    print(f"{run}: {files} windows, {new} not seen before, {len(seen)} seen in all")


for run in args.runs:
    if run.endswith(".json"):
        with open(run) as handle:
            for name, windows in json.load(handle).items():
                count(name, {tuple(window) for window in windows}, len(windows))
        continue
    files = glob.glob(os.path.join(run, "drc", "window*.gds"))
    if not files:
        print(f"FAIL {run}: no window GDS files")
        failures += 1
        continue
    windows = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.Box()
        for index in layout.layer_indexes():
            extent = db.Region(top.begin_shapes_rec(index)).bbox()
            if extent.empty():
                continue
            if extent.width() * layout.dbu <= args.cut and extent.height() * layout.dbu <= args.cut:
                box += extent
        if box.empty():
            print(f"FAIL {path}: no layer is cut to one window")
            failures += 1
            continue
        middle_x = (box.left + box.right) / 2 * layout.dbu
        middle_y = (box.bottom + box.top) / 2 * layout.dbu
        windows.add((int(middle_x // pitch_x), int(middle_y // pitch_y)))
    count(run, windows, len(files))

total = args.columns * args.rows
print(f"windows seen: {len(seen)} of {total} ({100.0 * len(seen) / total:.1f}%)")
for row in reversed(range(args.rows)):
    print("".join("#" if (column, row) in seen else "." for column in range(args.columns)))
if args.save:
    with open(args.save, "w") as handle:
        json.dump(saved, handle, indent=0)
sys.exit(1 if failures else 0)
