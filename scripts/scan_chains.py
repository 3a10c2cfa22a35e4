#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--plusargs", help="write the chain lengths here as simulator plusargs")
parser.add_argument("--report", help="the flow's log with its stitch report, to compare lengths")
args = parser.parse_args()

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(CK)?INV")


def clean(name):
    return name.strip().lstrip("\\").strip()


# NETLIST
text = open(args.netlist).read()
text = re.sub(r"//[^\n]*", "", text)
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
module = re.search(r"\bmodule\s+laxfield_ctx\b(.*?)\bendmodule", text, re.S)
if not module:
    sys.exit(f"FAIL scan_trace: no module laxfield_ctx in {args.netlist}")

cells = {}
loads = defaultdict(list)
aliases = defaultdict(set)
for statement in module.group(1).split(";"):
    statement = statement.strip()
    if not statement or re.match(r"^(input|output|inout|wire|reg|supply[01])\b", statement):
        continue
    assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
    if assign:
        left, right = clean(assign.group(1)), clean(assign.group(2))
        aliases[left].add(right)
        aliases[right].add(left)
        continue
    instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
    if not instance:
        continue
    master, name, body = instance.groups()
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s*|[^()\s]*)\s*\)", body):
        if net.strip():
            pins[pin] = clean(net)
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin not in OUTPUT_PINS:
            loads[net].append((name, pin))

scan_flops = {name for name, (master, pins) in cells.items() if master.startswith("SDFH")}


def next_stage(net, chain_end):
    """Scan inputs and chain ends reached from a net through buffers and inverters."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == chain_end:
            found.append((None, inversions))
        for alias in aliases[net]:
            stack.append((alias, inversions))
        for name, pin in loads[net]:
            master, pins = cells[name]
            if pin == "SI":
                found.append((name, inversions))
            elif PASS_THROUGH.match(master) and "Y" in pins:
                stack.append((pins["Y"], inversions + bool(INVERTER.match(master))))
    return found


# CHAINS
failures = 0
on_chain = set()
plusargs = []
for index in range(args.chains):
    net = f"scan_in[{index}]"
    chain_end = f"scan_out[{index}]"
    length = 0
    inversions = 0
    problem = ""
    while True:
        found = next_stage(net, chain_end)
        if len(found) != 1:
            problem = f"{len(found)} successors after {length} flops"
            break
        flop, extra = found[0]
        inversions += extra
        if flop is None:
            break
        if flop in on_chain or flop not in scan_flops:
            problem = f"{flop} is on a chain twice or is no scan flop"
            break
        on_chain.add(flop)
        length += 1
        inversions += 1
        net = cells[flop][1].get("QN", "")
    if problem or length == 0:
        print(f"FAIL scan_chain_{index}: {problem or 'empty'}")
        failures += 1
        continue
    print(f"PASS scan_chain_{index}: {length} flops, {'inverting' if inversions % 2 else 'non-inverting'}")
    plusargs += [f"+chain{index}_length={length}", f"+chain{index}_inverts={inversions % 2}"]

# STITCH REPORT
if args.report:
    stitched = {}
    for line in open(args.report):
        match = re.match(r"Scan chain\s+(\d+): (\w+), (\d+) flops", line)
        if match:
            stitched[int(match.group(1))] = int(match.group(3))
    traced = {int(arg.split("_")[0][len("+chain"):]): int(arg.split("=")[1])
              for arg in plusargs if "_length=" in arg}
    differ = [index for index in range(args.chains) if stitched.get(index) != traced.get(index)]
    print(f"{'FAIL' if differ or not stitched else 'PASS'} scan_report: {len(stitched)} chains in the stitch report, "
          f"{len(differ)} differ from the netlist{f', first chain {differ[0]}' if differ else ''}")
    failures += bool(differ or not stitched)

left_out = len(scan_flops - on_chain)
print(f"{'PASS' if left_out == 0 else 'FAIL'} scan_coverage: {len(on_chain)} of {len(scan_flops)} scan flops on the chains")
failures += left_out > 0

if args.plusargs:
    plusargs.append(f"+shifts={max([0] + [int(arg.split('=')[1]) for arg in plusargs if '_length=' in arg])}")
    with open(args.plusargs, "w") as out:
        out.write("\n".join(plusargs) + "\n")
sys.exit(1 if failures else 0)
