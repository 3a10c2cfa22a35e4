#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TOP = "laxfield_ctx"
BENCH_TOP = "laxfield_ctx_tb"
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_CELLS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
MODELS = ["fakeram_256x128.v", "fakeregfile_128x64.v"]
BUCKETS = [(0.0, 0.05, "<5%"), (0.05, 0.20, "5-20%"), (0.20, 0.50, "20-50%"), (0.50, 1.01, ">50%")]

# The kit cells and the macros stay black boxes in the elaborated design.
STUBS = """\
(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule
(* blackbox *) module INVx1_ASAP7_75t_R (output Y, input A); endmodule
(* blackbox *) module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2); endmodule
(* blackbox *) module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in,
  input [127:0] wd_in, output [127:0] rd_out); endmodule
(* blackbox *) module fakeregfile_128x64 (input rclk, input wclk, input ren_in, input wen_in,
  input [6:0] raddr_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in,
  output [63:0] rdata_out); endmodule
"""

# Same behavioural clock gate as the testbench script gives Verilator.
ICG_STANDIN = """\
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

# Memories are mapped to word registers, so that each word keeps its RTL name and
# its write enable. -keepdc keeps registers with a constant input, which
# synthesis keeps as well.
ELABORATE = """\
read_verilog -sv {stubs}
read_slang -j {threads} --ignore-assertions --top {top} {files}
hierarchy -top {top}
proc
flatten
opt_clean
memory_collect
memory_map
opt -keepdc
opt_dff -keepdc
opt -mux_bool -fine -keepdc
opt_dff -keepdc
opt -mux_bool -fine -keepdc
opt_dff -keepdc
opt -mux_bool -fine -keepdc
stat
write_json {json}
"""

MONITOR = """\
`timescale 1ns/1ps
module enable_monitor;
  integer trace;

  initial
    trace = $fopen("{trace}", "w");

  always @(negedge {bench}.clk_core)
    $fwrite(trace, "c %0.3f %h\\n", $realtime, {bench}.dut.enable_probe_core);

  always @(negedge {bench}.clk_noc)
    $fwrite(trace, "n %0.3f %h\\n", $realtime, {bench}.dut.enable_probe_noc);

  final
    $fclose(trace);
endmodule

bind {bench} enable_monitor u_enable_monitor ();
"""


def log(message):
    print(message, flush=True)


def run(command, log_path, cwd=ROOT):
    start = time.time()
    with open(log_path, "w") as output:
        status = subprocess.call(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if status != 0:
        with open(log_path) as output:
            tail = output.read().splitlines()[-30:]
        sys.exit("\n".join(tail) + f"\n{command[0]} failed (exit {status}), see {log_path}")
    return seconds


def design_sources(design_path):
    design = json.load(open(design_path))
    files = design["files"]
    package = [f for f in files if f.endswith("ctx_pkg.sv")]
    files = package + [f for f in files if f not in package]
    bench_files = design["bench"]["files"]
    bench_inc = design["bench"]["inc"]
    period = design["clocks"][0]["period_ns"]
    noc_period = [c["period_ns"] for c in design["clocks"] if c["port"] == "clk_noc"][0]
    src = os.path.dirname(os.path.dirname(files[0]))
    models = [os.path.join(src, "models", m) for m in MODELS]
    return files, bench_files, bench_inc, models, period, noc_period


# ELABORATION
def elaborate(args):
    files = design_sources(args.design)[0]
    stubs = os.path.join(args.out, "stubs.v")
    with open(stubs, "w") as handle:
        handle.write(STUBS)
    script = os.path.join(args.out, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(ELABORATE.format(stubs=stubs, threads=args.threads, top=TOP, files=" ".join(files),
                                      json=os.path.join(args.out, "elaborated.json")))
    log(f"elaborating {len(files)} files with Yosys")
    seconds = run(["yosys", "-s", script], os.path.join(args.out, "yosys.log"))
    log(f"  {seconds:.0f} s, elaborated.json written")


# REGISTER GROUPS
def bit_names(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        offset = net.get("offset", 0)
        width = len(net["bits"])
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            if width == 1:
                names[bit].append(name)
            position = width - 1 - index + offset if net.get("upto") else index + offset
            names[bit].append(f"{name}[{position}]")
    return names


def final_flops(netlist):
    flops = {}
    pattern = re.compile(r"^\s*((?:S?DFF|SDF)[A-Za-z0-9_]*)\s+\\?(\S+)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                instance = match.group(2)
                flops[re.sub(r"\$_[A-Z0-9_]+_$", "", instance)] = (instance, match.group(1))
    return flops


def split_register(name):
    match = re.match(r"^(.*?[^\]])((?:\[\d+\])*)$", name)
    return match.group(1), [int(i) for i in re.findall(r"\[(\d+)\]", match.group(2))]


def unit_of(name):
    base = split_register(name)[0]
    return base.rsplit(".", 1)[0] if "." in base else "(top)"


def common_unit(paths):
    parts = [p.split(".") for p in paths]
    common = []
    for level in zip(*parts):
        if len(set(level)) > 1:
            break
        common.append(level[0])
    return ".".join(common) or "(top)"


def group_name(registers):
    words = collections.OrderedDict()
    for register in sorted(registers, key=lambda r: split_register(r)):
        base, indices = split_register(register)
        words.setdefault((base, len(indices)), []).append(indices)
    parts = []
    for (base, depth), index_lists in sorted(words.items(), key=lambda kv: -len(kv[1])):
        shown = []
        for position in range(depth):
            values = {indices[position] for indices in index_lists}
            shown.append(f"[{values.pop()}]" if len(values) == 1 else "[*]")
        parts.append((base, "".join(shown), len(index_lists)))
    unit = common_unit([unit_of(p[0]) for p in parts])
    prefix = unit + "." if unit != "(top)" else ""
    text = [parts[0][0] + parts[0][1]] + [p[0][len(prefix):] + p[1] for p in parts[1:]]
    return ", ".join(text)


def build_groups(args):
    design = json.load(open(os.path.join(args.out, "elaborated.json")))
    module = design["modules"][TOP]
    names = bit_names(module)

    # CLOCK NETS AND REGIONAL GATES
    gated = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"].startswith("ICG"):
            gate = re.sub(r"(\.u_gate)?\.u_icg$", "", cell_name)
            gated[cell["connections"]["GCLK"][0]] = {
                "gate": gate, "enable": cell["connections"]["ENA"][0], "root": cell["connections"]["CLK"][0]}
    clock_names = {}
    for bit in {c["connections"]["CLK"][0] for c in module["cells"].values() if "dff" in c["type"]}:
        clock_names[bit] = sorted(names[bit], key=lambda n: (n.count("."), len(n)))[0]
    roots = {}
    for bit in list(clock_names):
        root = gated[bit]["root"] if bit in gated else bit
        roots[bit] = root
        clock_names.setdefault(root, sorted(names[root], key=lambda n: (n.count("."), len(n)))[0])
    domain = {}
    for bit, root in roots.items():
        domain[bit] = "noc" if "noc" in clock_names[root] else "core"

    # FLOPS BY CLOCK AND ENABLE
    flops = final_flops(args.netlist)
    groups = collections.OrderedDict()
    mapped = {}
    elaborated_bits = 0
    unnamed = []
    for cell_name, cell in sorted(module["cells"].items()):
        if "dff" not in cell["type"]:
            continue
        connections = cell["connections"]
        clock = connections["CLK"][0]
        enable = connections.get("EN", [None])[0]
        polarity = int(cell["parameters"].get("EN_POLARITY", "1"), 2) if enable is not None else 1
        for bit in connections["Q"]:
            elaborated_bits += 1
            registers = [n for n in names[bit] if n in flops]
            if not registers:
                unnamed.append(names[bit][0] if names[bit] else cell_name)
                continue
            key = (clock, enable, polarity)
            if enable is None:
                key = (clock, None, unit_of(registers[0]))
            group = groups.setdefault(key, {"registers": [], "clock": clock, "enable": enable, "polarity": polarity})
            for register in registers:
                if register not in mapped:
                    group["registers"].append(register)
                    mapped[register] = key

    # Registers that the elaboration folded to a constant join the group of
    # another bit of the same word.
    folded = []
    for register in flops:
        if register in mapped:
            continue
        base, indices = split_register(register)
        siblings = [r for r in mapped if split_register(r)[0] == base and split_register(r)[1][:-1] == indices[:-1]]
        if siblings:
            key = mapped[siblings[0]]
            groups[key]["registers"].append(register)
            mapped[register] = key
            folded.append(register)

    # PROBES
    core_probes = []
    noc_probes = []
    gate_probe = {}
    for bit, info in sorted(gated.items(), key=lambda kv: kv[1]["gate"]):
        gate_probe[bit] = len(core_probes)
        core_probes.append({"bit": info["enable"], "name": info["gate"]})
    enable_probe = {}
    for key, group in groups.items():
        group["clock_name"] = re.sub(r"_root$", "", clock_names[group["clock"]])
        group["gate"] = gated[group["clock"]]["gate"] if group["clock"] in gated else "none"
        group["gate_probe"] = gate_probe.get(group["clock"])
        group["domain"] = domain[group["clock"]]
        if group["enable"] is None:
            continue
        probes = noc_probes if group["domain"] == "noc" else core_probes
        probe_key = (group["domain"], group["enable"])
        if probe_key not in enable_probe:
            enable_probe[probe_key] = len(probes)
            probes.append({"bit": group["enable"], "name": f"enable {len(probes)}"})
        group["probe"] = enable_probe[probe_key]

    summary = {
        "elaborated_bits": elaborated_bits,
        "final_flops": len(flops),
        "mapped": len(mapped),
        "folded": folded,
        "unnamed": unnamed,
        "unmapped": [r for r in flops if r not in mapped],
        "roots": {domain[bit]: root for bit, root in roots.items()},
    }
    return design, module, groups, core_probes, noc_probes, flops, summary


# INSTRUMENTED NETLIST
# Each enable is sampled by a register of its own on the ungated root clock of
# its domain, so that the probe holds what the register saw at the edge and
# stays steady until the next one.
def instrument(args, design, module, core_probes, noc_probes, roots):
    next_bit = 2
    for net in module["netnames"].values():
        next_bit = max([next_bit] + [b + 1 for b in net["bits"] if isinstance(b, int)])
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            next_bit = max([next_bit] + [b + 1 for b in bits if isinstance(b, int)])
    for port, probes, clock in (("enable_probe_core", core_probes, roots["core"]),
                                ("enable_probe_noc", noc_probes, roots["noc"])):
        width = max(len(probes), 1)
        data = [p["bit"] for p in probes] or ["0"]
        outputs = list(range(next_bit, next_bit + width))
        next_bit += width
        module["cells"][f"{port}_reg"] = {
            "hide_name": 0, "type": "$dff", "attributes": {},
            "parameters": {"CLK_POLARITY": "1", "WIDTH": format(width, "032b")},
            "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
            "connections": {"CLK": [clock], "D": data, "Q": outputs}}
        module["ports"][port] = {"direction": "output", "bits": outputs}
        module["netnames"][port] = {"hide_name": 0, "bits": outputs, "attributes": {}}
    path = os.path.join(args.out, "instrumented.json")
    with open(path, "w") as handle:
        json.dump(design, handle)
    log("writing the instrumented netlist")
    run(["yosys", "-q", "-p", f"read_json {path}; write_verilog -noattr {os.path.join(args.out, 'netlist.v')}"],
        os.path.join(args.out, "write_netlist.log"))


# SIMULATION
def verilate(args, folder, design_files, extra):
    files, bench_files, bench_inc, models, period, _ = design_sources(args.design)
    os.makedirs(folder, exist_ok=True)
    standin = os.path.join(folder, "icg_standin.sv")
    with open(standin, "w") as handle:
        handle.write(ICG_STANDIN)
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", BENCH_TOP,
               "-Mdir", os.path.join(folder, "obj"), "-o", BENCH_TOP]
    command += design_files + [standin] + [os.path.join(KIT, c) for c in KIT_CELLS] + models
    command += [f"+incdir+{i}" for i in bench_inc] + bench_files + extra
    seconds = run(command, os.path.join(folder, "build.log"))
    log(f"  built {folder} in {seconds:.0f} s")


def run_workload(args, folder, command):
    period = design_sources(args.design)[4]
    log_path = os.path.join(folder, "workload.log")
    seconds = run(command + ["+test=workload", f"+period_ns={period}"], log_path)
    text = open(log_path).read()
    lines = text.splitlines()
    if [l for l in lines if not l.startswith("- ")][-1:] != ["BENCH PASS"]:
        sys.exit(f"the workload run did not pass, see {log_path}")
    summary = [l for l in lines if l.startswith("BENCH workload:")][0]
    log(f"  workload in {seconds:.1f} s: {summary}")
    return seconds, summary


def simulate(args, core_probes, noc_probes):
    folder = os.path.join(args.out, "netlist")
    os.makedirs(folder, exist_ok=True)
    monitor = os.path.join(folder, "enable_monitor.sv")
    with open(monitor, "w") as handle:
        handle.write(MONITOR.replace("{trace}", os.path.join(folder, "trace.txt")).replace("{bench}", BENCH_TOP))
    log("building the bench around the instrumented netlist")
    verilate(args, folder, [os.path.join(args.out, "netlist.v")], [monitor])
    times = {"netlist": run_workload(args, folder, [os.path.join(folder, "obj", BENCH_TOP)])}

    if args.reference:
        folder = os.path.join(args.out, "rtl")
        log("building the bench around the RTL")
        verilate(args, folder, design_sources(args.design)[0], [])
        times["rtl"] = run_workload(args, folder, [os.path.join(folder, "obj", BENCH_TOP)])

    if args.simulator_command:
        folder = os.path.join(args.out, "simulator")
        os.makedirs(folder, exist_ok=True)
        files, bench_files, bench_inc, models, _, _ = design_sources(args.design)
        cells = [os.path.join(KIT, c) for c in KIT_CELLS + ["asap7sc7p5t_SEQ_RVT_TT_220101.v"]]
        command = args.simulator_command.split() + files + cells + models
        command += [f"+incdir+{i}" for i in bench_inc] + bench_files
        log("running the workload in the simulator on the RTL")
        times["simulator"] = run_workload(args, folder, command)
    with open(os.path.join(args.out, "runs.json"), "w") as handle:
        json.dump(times, handle, indent=1)


# SHARES
def measure(args, groups, core_probes, noc_probes):
    _, _, _, _, period, noc_period = design_sources(args.design)
    folder = os.path.join(args.out, "netlist")
    text = open(os.path.join(folder, "workload.log")).read()
    start = float(re.search(r"FIGURE window_start_ns ([\d.]+)", text).group(1))
    end = float(re.search(r"FIGURE window_end_ns ([\d.]+)", text).group(1))

    # A sample at a falling edge holds what the registers saw at the rising edge
    # half a period before.
    high = {"c": [0] * len(core_probes), "n": [0] * len(noc_probes)}
    cycles = {"c": 0, "n": 0}
    half = {"c": period / 2, "n": noc_period / 2}
    width = {"c": len(core_probes), "n": len(noc_probes)}
    gate_members = collections.defaultdict(set)
    for group in groups.values():
        if group["gate_probe"] is not None and group["enable"] is not None:
            gate_members[group["gate_probe"]].add(group["probe"])
    open_high = {g: collections.Counter() for g in gate_members}
    open_cycles = collections.Counter()
    with open(os.path.join(folder, "trace.txt")) as handle:
        for line in handle:
            kind, stamp, value = line.split()
            edge = float(stamp) - half[kind]
            if not start < edge <= end:
                continue
            cycles[kind] += 1
            bits = format(int(value, 16), f"0{width[kind]}b")[::-1]
            counts = high[kind]
            for index, flag in enumerate(bits):
                if flag == "1":
                    counts[index] += 1
            if kind == "c":
                for gate, members in gate_members.items():
                    if bits[gate] == "1":
                        open_cycles[gate] += 1
                        counter = open_high[gate]
                        for member in members:
                            if bits[member] == "1":
                                counter[member] += 1

    # The gate enables themselves, and gates without an enable group
    gate_share = {}
    for index, probe in enumerate(core_probes):
        if probe["name"].startswith("enable "):
            continue
        gate_share[probe["name"]] = high["c"][index] / cycles["c"]

    for group in groups.values():
        kind = "n" if group["domain"] == "noc" else "c"
        total = cycles[kind]
        group["cycles"] = total
        open_share = 1.0
        if group["gate_probe"] is not None:
            open_share = high["c"][group["gate_probe"]] / total
        group["open"] = open_share
        if group["enable"] is None:
            group["share"] = 1.0
            group["open_high"] = open_share
        else:
            count = high[kind][group["probe"]]
            if group["polarity"] == 0:
                count = total - count
            group["share"] = count / total
            if group["gate_probe"] is None:
                group["open_high"] = group["share"]
            else:
                both = open_high.get(group["gate_probe"], {}).get(group["probe"], 0)
                if group["polarity"] == 0:
                    both = open_cycles[group["gate_probe"]] - both
                group["open_high"] = both / total
        group["open_low"] = group["open"] - group["open_high"]
    return {"start": start, "end": end, "core_cycles": cycles["c"], "noc_cycles": cycles["n"],
            "gates": gate_share}


# REPORT
def percent(value):
    return f"{100 * value:.1f}"


def report(args, groups, flops, summary, window):
    rows = []
    for number, (key, group) in enumerate(sorted(groups.items(), key=lambda kv: (-len(kv[1]["registers"]), kv[1]["clock_name"]))):
        registers = group["registers"]
        group["id"] = f"G{number + 1:03d}"
        group["name"] = group_name(registers)
        group["unit"] = common_unit({unit_of(r) for r in registers})
        group["bits"] = len(registers)
        rows.append(group)

    # GROUP TABLE
    header = ["group", "name", "unit", "clock", "gate", "enable", "bits", "enable_pct", "open_pct",
              "open_enable_low_pct", "cycles"]
    with open(os.path.join(args.out, "enable_groups.tsv"), "w") as handle:
        handle.write("\t".join(header) + "\n")
        for g in rows:
            handle.write("\t".join([g["id"], g["name"], g["unit"], g["clock_name"], g["gate"],
                                    "no" if g["enable"] is None else "yes", str(g["bits"]), percent(g["share"]),
                                    percent(g["open"]), percent(g["open_low"]), str(g["cycles"])]) + "\n")

    # REGISTER TABLE
    header = ["instance", "register", "cell", "synthesis", "group", "clock", "gate", "enable", "enable_pct",
              "open_pct", "open_enable_low_pct"]
    disagree = collections.Counter()
    with open(os.path.join(args.out, "enable_registers.tsv"), "w") as handle:
        handle.write("\t".join(header) + "\n")
        for g in rows:
            for register in sorted(g["registers"], key=split_register):
                instance, cell = flops[register]
                synthesis = re.search(r"\$_([A-Z0-9_]+)_$", instance)
                synthesis = synthesis.group(1) if synthesis else ""
                if ("E" in synthesis.split("_")[0]) != (g["enable"] is not None):
                    disagree[(synthesis, "no" if g["enable"] is None else "yes", re.sub(r"\[\d+\]", "[*]", register))] += 1
                handle.write("\t".join([instance, register, cell, synthesis, g["id"], g["clock_name"], g["gate"],
                                        "no" if g["enable"] is None else "yes", percent(g["share"]),
                                        percent(g["open"]), percent(g["open_low"])]) + "\n")

    # TEXT REPORT
    out = []
    out.append(f"Workload window {window['start']:.1f} to {window['end']:.1f} ns, the bench's measured window after its warm-up: "
               f"{window['core_cycles']} clk_core cycles, {window['noc_cycles']} clk_noc cycles")
    out.append(f"Routed netlist flops {summary['final_flops']}, in groups {summary['mapped']}, "
               f"without a group {len(summary['unmapped'])}. Elaborated register bits {summary['elaborated_bits']}, "
               f"not in the routed netlist {len(summary['unnamed'])} ({', '.join(summary['unnamed']) or 'none'}).")
    out.append(f"Synthesis mapped {sum(disagree.values())} flops with an enable where the elaboration found none, "
               f"or the reverse: " + (", ".join(f"{r} ({n}, {t})" for (t, e, r), n in sorted(disagree.items())) or "none"))
    runs = os.path.join(args.out, "runs.json")
    if os.path.exists(runs):
        for name, (seconds, line) in json.load(open(runs)).items():
            out.append(f"Workload run, {name}: {seconds:.1f} s, {line[len('BENCH workload: '):]}")
    out.append("")

    out.append("Regional gates (open: share of clk_core cycles in the window)")
    out.append(f"  {'gate':16s} {'open %':>7s} {'flops':>7s} {'with enable':>12s} {'without':>8s}")
    for gate, share in sorted(window["gates"].items()):
        behind = [g for g in rows if g["gate"] == gate]
        with_enable = sum(g["bits"] for g in behind if g["enable"] is not None)
        without = sum(g["bits"] for g in behind if g["enable"] is None)
        out.append(f"  {gate:16s} {percent(share):>7s} {with_enable + without:7d} {with_enable:12d} {without:8d}")
    for clock in sorted({g["clock_name"] for g in rows if g["gate"] == "none"}):
        behind = [g for g in rows if g["gate"] == "none" and g["clock_name"] == clock]
        with_enable = sum(g["bits"] for g in behind if g["enable"] is not None)
        without = sum(g["bits"] for g in behind if g["enable"] is None)
        out.append(f"  {'ungated ' + clock:16s} {'100.0':>7s} {with_enable + without:7d} {with_enable:12d} {without:8d}")
    out.append("")

    out.append("Bits by enable share (share of the domain's cycles in the window with the enable high)")
    for low, high, label in BUCKETS:
        selection = [g for g in rows if g["enable"] is not None and low <= g["share"] < high]
        out.append(f"  {label:9s} {sum(g['bits'] for g in selection):6d} bits in {len(selection):3d} groups")
    selection = [g for g in rows if g["enable"] is None]
    out.append(f"  {'no enable':9s} {sum(g['bits'] for g in selection):6d} bits, clocked whenever their region is open")
    out.append(f"  {'total':9s} {sum(g['bits'] for g in rows):6d} bits")
    clocked = sum(g["bits"] * g["open"] for g in rows)
    idle = sum(g["bits"] * g["open_low"] for g in rows)
    out.append(f"  Flops clocked per cycle {clocked:.0f} on average, {idle:.0f} of them ({percent(idle / clocked)}%) "
               f"with their region open and their enable low")
    out.append("")

    out.append("Registers without an enable, by clock and unit")
    out.append(f"  {'bits':>6s} {'open %':>6s}  {'clock':11s} {'gate':15s} registers")
    for g in sorted([g for g in rows if g["enable"] is None], key=lambda g: -g["bits"]):
        if g["bits"] >= 8:
            name = g["name"] if len(g["name"]) <= 100 else g["name"][:97] + "..."
            out.append(f"  {g['bits']:6d} {percent(g['open']):>6s}  {g['clock_name']:11s} {g['gate']:15s} {name}")
    out.append("")

    # Entries of one array have a group each, and a family adds them up.
    families = collections.OrderedDict()
    for g in rows:
        if g["enable"] is None:
            continue
        family = re.sub(r"\[\d+\]", "[*]", g["name"])
        families.setdefault((family, g["clock_name"], g["gate"]), []).append(g)
    out.append("Enable groups by register family (shares weighted by bits)")
    out.append(f"  {'groups':>6s} {'bits':>6s} {'en %':>6s} {'min':>6s} {'max':>6s} {'open,low %':>10s} "
               f"{'b*(1-en)':>8s}  {'clock':11s} {'gate':15s} family")
    ranked = sorted(families.items(), key=lambda kv: -sum(g["bits"] * (1 - g["share"]) for g in kv[1]))
    for (family, clock, gate), members in ranked:
        bits = sum(g["bits"] for g in members)
        if bits < 8:
            continue
        share = sum(g["bits"] * g["share"] for g in members) / bits
        low = sum(g["bits"] * g["open_low"] for g in members) / bits
        name = family if len(family) <= 90 else family[:87] + "..."
        out.append(f"  {len(members):6d} {bits:6d} {percent(share):>6s} {percent(min(g['share'] for g in members)):>6s} "
                   f"{percent(max(g['share'] for g in members)):>6s} {percent(low):>10s} {bits * (1 - share):8.1f}  "
                   f"{clock:11s} {gate:15s} {name}")
    out.append("")

    def table(selection, title):
        lines = [title, f"  {'group':5s} {'bits':>5s} {'en %':>6s} {'open %':>6s} {'open,low %':>10s} "
                        f"{'b*(1-en)':>8s}  {'clock':11s} {'gate':15s} {'unit':26s} name"]
        for g in selection:
            name = g["name"] if len(g["name"]) <= 90 else g["name"][:87] + "..."
            enable = percent(g["share"]) if g["enable"] is not None else "none"
            lines.append(f"  {g['id']:5s} {g['bits']:5d} {enable:>6s} {percent(g['open']):>6s} {percent(g['open_low']):>10s} "
                         f"{g['bits'] * (1 - g['share']):8.1f}  {g['clock_name']:11s} {g['gate']:15s} {g['unit']:26s} {name}")
        return lines + [""]

    ranked = sorted([g for g in rows if g["enable"] is not None], key=lambda g: (-g["bits"] * (1 - g["share"]), g["id"]))
    out += table(ranked[:30], "Top 30 groups by bits x (1 - enable share)")
    printed = "\n".join(out)

    out += table([g for g in rows if g["bits"] >= 8],
                 "Groups of 8 bits or more, with the registers that have no enable grouped by clock and unit")
    out.append("Routed netlist names: a register bit u_core.u_table.owner[3][17] is the flop instance "
               "\\u_core.u_table.owner[3][17]$_DFFE_PP_ in 6_final.v (u_core.u_table.owner\\[3\\]\\[17\\]$_DFFE_PP_ "
               "in the DEF), with the suffix $_DFF_P_, $_DFFE_PP_ or $_SDFF_PP0_ that synthesis gave it. "
               "enable_registers.tsv lists every flop with its instance name as a timer prints it, "
               "without escapes, and its group.")
    with open(os.path.join(args.out, "enable_report.txt"), "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(printed)
    print(f"Full table in {os.path.join(args.out, 'enable_report.txt')}, groups in enable_groups.tsv, "
          f"flops in enable_registers.tsv")


def main():
    parser = argparse.ArgumentParser(description="enable duty of the register groups over the workload run")
    parser.add_argument("--design", default=os.path.join(ROOT, "build/eco/design.json"))
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/layout/results/asap7/laxfield_ctx/eco1/6_final.v"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/analysis/enables"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--stage", choices=["all", "elaborate", "simulate", "report"], default="all")
    parser.add_argument("--no-reference", dest="reference", action="store_false",
                        help="skip the RTL run in Verilator that the netlist run is compared with")
    parser.add_argument("--simulator-command", default=os.environ.get("BENCH_SIM", ""),
                        help="also time the RTL workload with this simulator command (default $BENCH_SIM)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    os.chdir(ROOT)

    if not os.path.isdir(os.path.join(os.path.dirname(args.design), "src")):
        sys.exit(f"{args.design}: the patched sources are missing, run make eco-source")
    if args.stage in ("all", "elaborate"):
        elaborate(args)
    design, module, groups, core_probes, noc_probes, flops, summary = build_groups(args)
    log(f"{len(groups)} groups, {len(core_probes)} clk_core probes, {len(noc_probes)} clk_noc probes")
    if args.stage in ("all", "elaborate"):
        instrument(args, design, module, core_probes, noc_probes, summary["roots"])
    if args.stage in ("all", "simulate"):
        simulate(args, core_probes, noc_probes)
    if args.stage == "elaborate":
        return
    window = measure(args, groups, core_probes, noc_probes)
    runs = os.path.join(args.out, "runs.json")
    if os.path.exists(runs):
        times = json.load(open(runs))
        if "rtl" in times and times["rtl"][1] != times["netlist"][1]:
            sys.exit(f"the netlist run differs from the RTL run:\n  {times['netlist'][1]}\n  {times['rtl'][1]}")
    report(args, groups, flops, summary, window)


if __name__ == "__main__":
    main()
