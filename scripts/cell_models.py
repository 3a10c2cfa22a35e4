#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
parser.add_argument("--out", required=True)
parser.add_argument("--clock-to-q", default="0.01", help="flop output delay in ns")
args = parser.parse_args()

files = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*.v")))
files.append(os.path.join(args.kit, "empty.v"))
if len(files) < 2:
    sys.exit(f"no cell models in {args.kit}")

primitives = {}
modules = {}
for path in files:
    text = open(path).read()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
        modules.setdefault(match.group(1), match.group(0))

# Zero-delay flops behind clock trees of different depths race, so every
# flop output gets a small delay. No path in the models has any other delay.
flop_output = re.compile(r"^(\s*buf)\s*\((Q|QN),", re.M)

with open(args.out, "w") as out:
    out.write("`timescale 1ns/1ps\n")
    for text in primitives.values():
        out.write(text + "\n\n")
    for name, text in modules.items():
        if re.search(r"\baltos_dff", text):
            text = flop_output.sub(rf"\1 #({args.clock_to_q}) (\2,", text)
        base = re.sub(r"_ASAP7_75t_R$", "", name)
        if base == name:
            out.write(text + "\n\n")
            continue
        for flavor in ("R", "L", "SL", "SRAM"):
            out.write(text.replace(name, f"{base}_ASAP7_75t_{flavor}", 1) + "\n\n")
print(f"{len(modules)} cells in 4 flavors, {len(primitives)} primitives written to {args.out}")
