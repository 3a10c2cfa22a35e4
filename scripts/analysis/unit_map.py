#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

# KINDS
# Physical cells carry no logic. The rest make up the routed standard-cell
# count, macros aside.
PHYSICAL_KINDS = ["fill", "decap", "tap", "edge"]
CELL_KINDS = ["flop", "clock_gate", "clock_buffer", "clock_select", "hold", "sync_hold",
              "repair_buffer", "repair_logic", "port_buffer", "scan_enable", "tie", "logic"]
KINDS = CELL_KINDS + ["macro"] + PHYSICAL_KINDS
TRUNK = r"clk_core_root|clk_core_tap"
REGISTER_KINDS = {"flop", "clock_gate", "macro"}
FLOW_BUFFER_KINDS = {"clock_buffer", "hold", "sync_hold", "repair_buffer", "port_buffer", "scan_enable"}

FLOW_NAMES = [
    (r"clkbuf_|clk_delay_buffer|clk_macro_buffer|clk_core_root|clk_core_tap|clk_core_ungated_buffer", "clock_buffer"),
    (r"hold\d|input_hold_delay\d", "hold"),
    (r"sync_hold_buffer", "sync_hold"),
    (r"rebuffer\d|load_slew\d", "repair_buffer"),
    (r"remap\d", "repair_logic"),
    (r"input\d|output\d", "port_buffer"),
    (r"scan_enable_buffer_", "scan_enable"),
]


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}[match.group(1)] if match else "-"


def kind_of(name, master, macro):
    if macro:
        return "macro"
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("DECAP"):
        return "decap"
    if master.startswith("TAPCELL"):
        return "edge" if name.startswith("PHY_EDGE") else "tap"
    if master.startswith(("SDF", "DFF")):
        return "flop"
    if master.startswith("ICG"):
        return "clock_gate"
    if re.match(r"u_\w+_clock_select\.", name):
        return "clock_select"
    if master.startswith("TIE"):
        return "tie"
    for pattern, kind in FLOW_NAMES:
        if re.match(pattern, name):
            return kind
    return "logic"


def unit_of_name(name):
    """Unit of a hierarchical name: a child of the top, or of u_core, through one generate scope."""
    parts = name.split(".")
    if len(parts) < 2:
        return None
    scope = lambda part: part.startswith(("u_", "g_"))
    unit = [parts[0]]
    rest = parts[1:]
    if parts[0] == "u_core" and len(rest) > 1 and scope(rest[0]):
        unit.append(rest[0])
        rest = rest[1:]
    if unit[-1].startswith("g_") and len(rest) > 1 and scope(rest[0]):
        unit.append(rest[0])
    return ".".join(unit)


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def majority(counts, second=None):
    """The unit with the most votes, a tie settled by the second count, else None.

    A tie left between instances of one generate loop (lanes, banks) gives
    the loop's shared unit, such as u_core.g_lane[*].u_port.
    """
    if not counts:
        return None
    most = max(counts.values())
    leaders = [name for name, votes in counts.items() if votes == most]
    if len(leaders) > 1 and second:
        most = max(second.get(name, 0) for name in leaders)
        leaders = [name for name in leaders if second.get(name, 0) == most]
    if len(leaders) == 1:
        return leaders[0]
    shared = set(re.sub(r"\[\d+\]", "[*]", name) for name in leaders)
    return shared.pop() if len(shared) == 1 else None


# CONNECTIVITY
class Netlist:
    def __init__(self, instances, pins):
        self.master = {row["instance"]: row["master"] for row in instances}
        self.kind = {row["instance"]: kind_of(row["instance"], row["master"], row["macro"] == "1")
                     for row in instances}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for row in pins:
            net = row["net"]
            if not net:
                continue
            inst = row["instance"]
            port = inst == "PORT"
            node = ("PORT", row["pin"]) if port else inst
            # A port's input drives its net, and an output port loads it.
            drives = (row["direction"] == "input") if port else (row["direction"] == "output")
            if drives:
                self.driver[net] = node
                if not port:
                    self.outputs[inst].append(net)
            elif row["direction"] in ("input", "output", "bidirect"):
                self.loads[net].append(node)
                if not port:
                    self.inputs[inst].append(net)

    def fanout(self, inst):
        for net in self.outputs[inst]:
            for load in self.loads[net]:
                yield load

    def fanin(self, inst):
        for net in self.inputs[inst]:
            node = self.driver.get(net)
            if node is not None:
                yield node


def build(instances, pins):
    netlist = Netlist(instances, pins)
    kind = netlist.kind
    unit = {}
    basis = {}

    # NAMED CELLS
    # The trunk feeds every region alike, so it is a unit of its own.
    for inst, cell_kind in kind.items():
        if cell_kind in PHYSICAL_KINDS:
            unit[inst] = "physical"
            basis[inst] = "physical"
        elif re.match(TRUNK, inst):
            unit[inst] = "clock_trunk"
            basis[inst] = "name"
        elif "." in inst:
            unit[inst] = unit_of_name(inst)
            basis[inst] = "name"

    # INFERRED GATES
    # A clock gate that synthesis inferred has no hierarchical name, and
    # takes the unit of the registers that it clocks.
    for inst, cell_kind in kind.items():
        if cell_kind in REGISTER_KINDS and inst not in unit:
            clocked = collections.Counter(unit[load] for load in netlist.fanout(inst) if load in unit)
            unit[inst] = clocked.most_common(1)[0][0] if clocked else "top"
            basis[inst] = "clocked registers"

    registers = sorted((inst for inst, cell_kind in kind.items() if cell_kind in REGISTER_KINDS),
                       key=lambda inst: (unit[inst], inst))
    units = sorted(set(unit[inst] for inst in registers))
    bit = {inst: index for index, inst in enumerate(registers)}
    ranges = {}
    for index, inst in enumerate(registers):
        start, count = ranges.get(unit[inst], (index, 0))
        ranges[unit[inst]] = (start, count + 1)

    # COMBINATIONAL ORDER
    # Every cell that is not a register passes its cones on, buffers included.
    nodes = [inst for inst, cell_kind in kind.items()
             if cell_kind not in REGISTER_KINDS and cell_kind not in PHYSICAL_KINDS]
    node_set = set(nodes)
    pending = {inst: 0 for inst in nodes}
    for inst in nodes:
        for load in set(netlist.fanout(inst)):
            if load in node_set:
                pending[load] += 1
    order = [inst for inst in nodes if pending[inst] == 0]
    for inst in order:
        for load in set(netlist.fanout(inst)):
            if load in node_set:
                pending[load] -= 1
                if pending[load] == 0:
                    order.append(load)
    looped = [inst for inst in nodes if pending[inst] > 0]
    order.extend(sorted(looped))

    # CONES
    # Each cone is a bit set of the registers that it reaches before any
    # other register.
    forward = {}
    for inst in reversed(order):
        bits = 0
        for load in netlist.fanout(inst):
            if load in bit:
                bits |= 1 << bit[load]
            elif load in forward:
                bits |= forward[load]
        forward[inst] = bits
    backward = {}
    for inst in order:
        bits = 0
        for source in netlist.fanin(inst):
            if source in bit:
                bits |= 1 << bit[source]
            elif source in backward:
                bits |= backward[source]
        backward[inst] = bits

    def cone_counts(bits):
        counts = {}
        for name, (start, count) in ranges.items():
            hits = ((bits >> start) & ((1 << count) - 1)).bit_count()
            if hits:
                counts[name] = hits
        return counts

    # LOGIC
    for inst in nodes:
        if inst in unit or kind[inst] in FLOW_BUFFER_KINDS:
            continue
        ahead = cone_counts(forward[inst])
        behind = cone_counts(backward[inst])
        found = majority(ahead, behind)
        if found:
            unit[inst], basis[inst] = found, "forward"
        elif not ahead and majority(behind):
            unit[inst], basis[inst] = majority(behind), "backward"
        else:
            unit[inst], basis[inst] = "top", "tie" if ahead or behind else "none"

    # FLOW BUFFERS
    # Loads first, so that a chain of buffers takes the unit at its end.
    for inst in reversed(order):
        if inst in unit or kind[inst] not in FLOW_BUFFER_KINDS:
            continue
        counts = collections.Counter(unit[load] for load in netlist.fanout(inst) if load in unit)
        if counts:
            found = majority(counts, cone_counts(forward[inst]))
            unit[inst], basis[inst] = (found, "load") if found else ("top", "tie")
    for inst in order:
        if inst in unit:
            continue
        counts = collections.Counter(unit[source] for source in netlist.fanin(inst) if source in unit)
        found = majority(counts, cone_counts(backward[inst]))
        if found:
            unit[inst], basis[inst] = found, "driver"
        else:
            unit[inst], basis[inst] = "top", "tie" if counts else "none"

    rows = []
    for row in instances:
        inst = row["instance"]
        rows.append((inst, row["master"], unit.get(inst, "top"), kind[inst], basis.get(inst, "none")))
    return rows, units, len(looped)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instance table of the census session")
    parser.add_argument("--pins", required=True, help="pin table of the census session")
    parser.add_argument("--out", required=True, help="unit map to write")
    args = parser.parse_args()
    rows, units, looped = build(read_table(args.instances), read_table(args.pins))
    write(rows, args.out)
    print(f"{len(rows)} instances in {len(units)} register units, {looped} cells on combinational loops")


def write(rows, path):
    with open(path, "w") as handle:
        handle.write("instance\tmaster\tunit\tkind\tbasis\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")


if __name__ == "__main__":
    sys.exit(main())
