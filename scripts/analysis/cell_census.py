#!/usr/bin/env python3
import argparse
import collections
import csv
import glob
import gzip
import os
import re
import subprocess
import sys

import unit_map

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
RESULTS = os.path.join(ROOT, "build/layout/results/asap7/laxfield_ctx/eco1")
ROUTED_CELLS = 77101
CORNERS = {"SS": "0.63 V, 100 C", "TT": "0.70 V, 25 C"}
BUCKETS = [("<0", None, 0), ("0-25", 0, 25), ("25-50", 25, 50), ("50-100", 50, 100),
           ("100-200", 100, 200), ("200-400", 200, 400), (">400", 400, None), ("unconstrained", None, None)]
VTS = ["RVT", "LVT", "SLVT", "SRAM"]


# INPUTS
# The same LEFs as the layout flow and the same Liberty per corner as the
# project's checks, with the macros' typical views last.
def lef_files():
    lef = os.path.join(PLATFORM, "lef")
    return ([os.path.join(lef, "asap7_tech_1x_201209.lef")]
            + sorted(glob.glob(os.path.join(lef, "asap7sc7p5t_28_*_1x_220121a.lef")))
            + [os.path.join(lef, "fakeram_256x128.lef"), os.path.join(lef, "fakeregfile_128x64.lef")])


def lib_files(corner):
    lib = os.path.join(PLATFORM, "lib", "NLDM")
    files = []
    for vt in ["RVT", "LVT", "SLVT"]:
        files += [f"asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                  f"asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"]
    files += ["fakeram_256x128.lib", "fakeregfile_128x64.lib"]
    return [os.path.join(lib, name) for name in files]


# TIMING AND POWER SESSIONS
# One session for each corner, both at once on one thread each.
def run_sessions(out_dir, results):
    sessions = []
    for corner in CORNERS:
        env = dict(os.environ, CORNER=corner, OUT_DIR=out_dir, LEF_FILES=" ".join(lef_files()),
                   LIB_FILES=" ".join(lib_files(corner)),
                   ROUTED_DEF=os.path.join(results, "6_final.def"),
                   ROUTED_SPEF=os.path.join(results, "6_final.spef"),
                   WRITE_PINS="1" if corner == "SS" else "0")
        log = open(os.path.join(out_dir, f"census_{corner}.log"), "w")
        command = ["openroad", "-threads", "1", "-no_splash", "-exit",
                   os.path.join(ROOT, "scripts/analysis/cell_census.tcl")]
        sessions.append((corner, subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)))
    failed = [corner for corner, session in sessions if session.wait() != 0]
    if failed:
        sys.exit(f"census session failed at {', '.join(failed)}: see {out_dir}/census_*.log")


# LIBERTY LEAKAGE
# The state-independent leakage of each cell (cell_leakage_power, else the
# leakage_power groups without a when), in watts.
def liberty_leakage(paths):
    scale = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12}
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        unit = 1.0
        cell = None
        group = None
        cells = {}
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
                if match:
                    unit = scale[match.group(1)]
                match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"total": None, "plain": 0.0}
                    continue
                if cell is None:
                    continue
                match = re.match(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", text)
                if match:
                    cells[cell]["total"] = float(match.group(1))
                if re.match(r"leakage_power\s*\(\s*\)", text):
                    group = {"value": 0.0, "when": False}
                elif group is not None:
                    match = re.match(r'value\s*:\s*"?([-\d.eE+]+)', text)
                    if match:
                        group["value"] = float(match.group(1))
                    if text.startswith("when"):
                        group["when"] = True
                    if text.startswith("}"):
                        if not group["when"]:
                            cells[cell]["plain"] += group["value"]
                        group = None
        for name, values in cells.items():
            value = values["total"] if values["total"] is not None else values["plain"]
            leakage[name] = value * unit
    return leakage


# TABLES
def table(header, rows, title=None):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title, ""] if title else []
    line = lambda row: "  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                                 for index, (value, width) in enumerate(zip(row, widths)))
    lines.append(line(header))
    lines.append("  ".join("-" * width for width in widths))
    lines += [line(row) for row in rows]
    return "\n".join(lines) + "\n"


def number(value):
    return f"{value:,}"


def bucket_of(slack):
    if slack == float("inf"):
        return "unconstrained"
    for name, low, high in BUCKETS:
        if (low is None or slack >= low) and (high is None or slack < high):
            return name
    return "unconstrained"


def parse_slack(text):
    return float("inf") if text in ("", "inf") else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build/analysis/cells"))
    parser.add_argument("--results", default=RESULTS, help="folder of the routed database")
    parser.add_argument("--reuse", action="store_true", help="keep the session tables already in --out")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    if not args.reuse:
        run_sessions(out, os.path.abspath(args.results))

    instances = {corner: unit_map.read_table(os.path.join(out, f"instances_{corner}.tsv")) for corner in CORNERS}
    rows = instances["SS"]
    tt_leakage = {row["instance"]: row["leakage_w"] for row in instances["TT"]}
    pins = unit_map.read_table(os.path.join(out, "pins.tsv"))
    mapped, units, looped = unit_map.build(rows, pins)
    unit_map.write(mapped, os.path.join(out, "unit_map.tsv"))
    unit_of = {row[0]: row[2] for row in mapped}
    basis_of = {row[0]: row[4] for row in mapped}

    libraries = {corner: liberty_leakage(lib_files(corner)) for corner in CORNERS}
    cells = []
    for row in rows:
        name = row["instance"]
        kind = unit_map.kind_of(name, row["master"], row["macro"] == "1")
        output_slack = parse_slack(row["output_slack_ps"])
        input_slack = parse_slack(row["input_slack_ps"])
        # A register's own Vt counts on the paths into it as well as on those it launches.
        slack = min(output_slack, input_slack) if kind in ("flop", "clock_gate") else output_slack
        cells.append({
            "name": name, "master": row["master"], "kind": kind, "vt": unit_map.vt_of(row["master"]),
            "area": float(row["area_um2"]), "domain": row["domain"] or "none", "slack": slack,
            "clock_output": row["clock_output"] == "1", "unit": unit_of[name], "basis": basis_of[name],
            "SS": float(row["leakage_w"] or 0.0), "TT": float(tt_leakage.get(name) or 0.0),
            "modeled": row["master"] in libraries["SS"]})
    standard = [cell for cell in cells if cell["kind"] in unit_map.CELL_KINDS]
    macros = [cell for cell in cells if cell["kind"] == "macro"]
    physical = [cell for cell in cells if cell["kind"] in unit_map.PHYSICAL_KINDS]
    standard_area = sum(cell["area"] for cell in standard)

    reports = {}

    # CELLS BY KIND
    rows_out = []
    for kind in unit_map.KINDS:
        group = [cell for cell in cells if cell["kind"] == kind]
        splits = sorted(set(cell["domain"] for cell in group)) if kind in ("flop", "clock_gate") else [None]
        for split in splits:
            part = [cell for cell in group if split is None or cell["domain"] == split]
            label = kind if split is None else f"{kind} ({split})"
            area = sum(cell["area"] for cell in part)
            share = f"{100 * len(part) / len(standard):.1f}%" if kind in unit_map.CELL_KINDS else ""
            rows_out.append([label, number(len(part)), f"{area:,.1f}", share])
        if kind == unit_map.CELL_KINDS[-1]:
            rows_out.append(["standard cells", number(len(standard)), f"{standard_area:,.1f}", "100.0%"])
    physical_area = sum(cell["area"] for cell in physical)
    rows_out.append(["physical cells", number(len(physical)), f"{physical_area:,.1f}", ""])
    rows_out.append(["all instances", number(len(cells)), f"{sum(cell['area'] for cell in cells):,.1f}", ""])
    check = "matches" if len(standard) == ROUTED_CELLS else "DIFFERS from"
    reports["kinds"] = table(["kind", "cells", "area um2", "of cells"], rows_out,
                             "Cells by kind (area from the LEF outlines)") + (
        f"\nStandard cells: {len(standard):,}, which {check} the README's {ROUTED_CELLS:,}"
        " (every instance but macros and FILLER, DECAP and TAPCELL masters, as the project's cell check counts).\n")

    # CELLS BY UNIT
    short = {"flop": "flop", "clock_gate": "icg", "clock_buffer": "clkbuf", "clock_select": "clksel",
             "hold": "hold", "sync_hold": "synchold", "repair_buffer": "rebuf", "repair_logic": "remap",
             "port_buffer": "port", "scan_enable": "scanen", "tie": "tie", "logic": "logic", "macro": "macro"}
    kinds = unit_map.CELL_KINDS + ["macro"]
    by_unit = collections.defaultdict(collections.Counter)
    area_by_unit = collections.Counter()
    for cell in standard + macros:
        by_unit[cell["unit"]][cell["kind"]] += 1
        area_by_unit[cell["unit"]] += cell["area"]
    rows_out = []
    for unit in sorted(by_unit):
        counts = by_unit[unit]
        cell_count = sum(counts[kind] for kind in unit_map.CELL_KINDS)
        rows_out.append([unit] + [number(counts[kind]) for kind in kinds]
                        + [number(cell_count), f"{area_by_unit[unit]:,.1f}"])
    totals = [sum(by_unit[unit][kind] for unit in by_unit) for kind in kinds]
    rows_out.append(["total"] + [number(value) for value in totals]
                    + [number(len(standard)), f"{sum(area_by_unit.values()):,.1f}"])
    basis = collections.Counter(cell["basis"] for cell in standard + macros)
    reports["units"] = table(["unit"] + [short[kind] for kind in kinds] + ["cells", "area um2"], rows_out,
                             "Cells by unit and kind (cells: standard cells, macros aside; area includes the macros)") + (
        "\nBasis of each unit (standard cells and macros): "
        + ", ".join(f"{name} {basis[name]:,}" for name in ["name", "forward", "backward", "load", "driver", "tie", "none"])
        + f". Cells on combinational loops: {looped}.\n")

    # HOLD CHAINS
    # Each hold buffer is traced back through buffers to the start of its
    # path, and forward through hold buffers to the pins it protects.
    netlist = unit_map.Netlist(rows, pins)
    kind_of = {cell["name"]: cell["kind"] for cell in cells}
    passing = {"hold", "repair_buffer", "port_buffer"}

    def start_of(inst):
        for _ in range(1000):
            sources = list(netlist.fanin(inst))
            if not sources:
                return "none"
            source = sources[0]
            if isinstance(source, tuple):
                return "port " + source[1].split("[")[0]
            if kind_of[source] not in passing:
                return kind_of[source]
            inst = source
        return "none"

    def ends_of(inst):
        ends, queue, seen = set(), [inst], {inst}
        while queue:
            for load in netlist.fanout(queue.pop()):
                if isinstance(load, tuple):
                    ends.add("port")
                elif kind_of[load] == "hold":
                    if load not in seen:
                        seen.add(load)
                        queue.append(load)
                else:
                    ends.add(kind_of[load])
        return ends

    starts = collections.Counter()
    at_macros = 0
    holds = [cell for cell in cells if cell["kind"] == "hold"]
    for cell in holds:
        starts[start_of(cell["name"])] += 1
        at_macros += "macro" in ends_of(cell["name"])
    reports["hold"] = table(["path start", "hold buffers"],
                            [[start, number(count)] for start, count in starts.most_common()]
                            + [["total", number(len(holds))]],
                            "Hold buffers by the start of their path (traced back through buffers)") + (
        f"\nHold buffers whose chain reaches a macro pin: {at_macros:,}.\n")

    # VT BY KIND
    rows_out = []
    for kind in unit_map.CELL_KINDS:
        group = [cell for cell in standard if cell["kind"] == kind]
        counts = collections.Counter(cell["vt"] for cell in group)
        rows_out.append([kind] + [number(counts[vt]) for vt in VTS] + [number(len(group))])
    counts = collections.Counter(cell["vt"] for cell in standard)
    rows_out.append(["standard cells"] + [number(counts[vt]) for vt in VTS] + [number(len(standard))])
    reports["vt"] = table(["kind"] + VTS + ["total"], rows_out, "Threshold voltage by kind (standard cells)")

    # SLACK OF LVT CELLS
    def histogram(group, title):
        rows_out = []
        for kind in unit_map.CELL_KINDS:
            part = [cell for cell in group if cell["kind"] == kind]
            if not part:
                continue
            counts = collections.Counter(bucket_of(cell["slack"]) for cell in part)
            rows_out.append([kind] + [number(counts[name]) for name, _, _ in BUCKETS] + [number(len(part))])
        counts = collections.Counter(bucket_of(cell["slack"]) for cell in group)
        rows_out.append(["total"] + [number(counts[name]) for name, _, _ in BUCKETS] + [number(len(group))])
        return table(["kind"] + [name for name, _, _ in BUCKETS] + ["total"], rows_out, title)

    lvt = [cell for cell in standard if cell["vt"] == "LVT"]
    data_lvt = [cell for cell in lvt if not cell["clock_output"]]
    reports["slack"] = (
        histogram(lvt, "LVT cells by worst setup slack at SS, func mode (ps)") + "\n"
        + histogram(standard, "All standard cells by worst setup slack at SS, func mode (ps)") + "\n"
        + "A cell's slack is the worst setup slack at its output pins, and for a flop or clock gate also at its"
        " data inputs. For a cell on the clock network (clock_buffer, clock_select, clock gate output) it is the"
        " worst slack of the paths that its clock reaches, so its Vt moves launch and capture alike."
        " Unconstrained cells carry no timed path in func mode (ties, and the scan-enable tree held by case analysis).\n"
        + f"LVT cells off the clock network with a timed path and at least 50 ps: "
        f"{sum(1 for cell in data_lvt if 50 <= cell['slack'] < float('inf')):,} of {len(data_lvt):,}"
        f" (at least 100 ps: {sum(1 for cell in data_lvt if 100 <= cell['slack'] < float('inf')):,}).\n")

    # LEAKAGE
    header = ["kind"] + [f"{corner} {vt}" for corner in CORNERS for vt in VTS[:3] + ["all"]]
    rows_out = []
    for kind in unit_map.CELL_KINDS + ["macro", "standard cells and macros"]:
        group = ([cell for cell in cells if cell["kind"] == kind] if kind in unit_map.KINDS
                 else standard + macros)
        row = [kind]
        for corner in CORNERS:
            for vt in VTS[:3]:
                row.append(f"{1e6 * sum(cell[corner] for cell in group if cell['vt'] == vt):.1f}")
            row.append(f"{1e6 * sum(cell[corner] for cell in group):.1f}")
        rows_out.append(row)
    lines = [table(header, rows_out, "Leakage by kind and Vt, uW (timer, state-dependent, default activities)")]
    unmodeled = collections.Counter(cell["kind"] for cell in cells if not cell["modeled"])
    lines.append("Not in the sums: " + ", ".join(f"{kind} {count:,}" for kind, count in sorted(unmodeled.items()))
                 + " instances, whose masters have no Liberty view. Their leakage is unknown, not zero.\n")

    summary_rows = []
    for corner, conditions in CORNERS.items():
        timer_cells = sum(cell[corner] for cell in standard)
        timer_macros = sum(cell[corner] for cell in macros)
        listed = sum(libraries[corner].get(cell["master"], 0.0) for cell in standard)
        missing = sorted(set(cell["master"] for cell in standard if cell["master"] not in libraries[corner]))
        if missing:
            lines.append(f"{corner}: no Liberty leakage for {', '.join(missing)}\n")
        listed_macros = sum(libraries[corner].get(cell["master"], 0.0) for cell in macros)
        lvt_share = sum(cell[corner] for cell in standard if cell["vt"] == "LVT") / timer_cells
        summary_rows.append([f"{corner} ({conditions})", f"{1e3 * timer_cells:.4f}", f"{1e3 * listed:.4f}",
                             f"{100 * lvt_share:.1f}%", f"{1e3 * timer_macros:.4f}", f"{1e3 * listed_macros:.4f}",
                             f"{1e3 * (timer_cells + timer_macros):.4f}"])
    lines.append(table(["corner", "cells, timer", "cells, Liberty", "LVT part", "macros, timer", "macros, Liberty",
                        "total, timer"], summary_rows,
                       "Leakage totals, mW (Liberty: the state-independent value of each cell)"))
    macro_masters = collections.Counter(cell["master"] for cell in macros)
    lvt_count = sum(1 for cell in standard if cell["vt"] == "LVT")
    lines.append(f"LVT cells are {100 * lvt_count / len(standard):.1f}% of the standard cells.\n")
    lines.append("Macros: " + ", ".join(
        f"{count} x {master} at {1e6 * libraries['SS'][master]:.1f} uW" for master, count in sorted(macro_masters.items()))
        + ". The macros have a typical view only, so their figure is the same at every corner"
        " and is an estimate.\n")

    # LVT TO RVT
    # The leakage that a swap to the RVT twin would save, from the Liberty
    # values. Timing after the swap is not checked.
    rows_out = []
    timed = [cell for cell in data_lvt if cell["slack"] != float("inf")]
    for threshold in [25, 50, 100, 200, 400, None]:
        if threshold is None:
            chosen = [cell for cell in data_lvt if cell["slack"] == float("inf")]
            row = ["unconstrained in func", number(len(chosen))]
        else:
            chosen = [cell for cell in timed if cell["slack"] >= threshold]
            row = [f"at least {threshold} ps", number(len(chosen))]
        for corner in CORNERS:
            library = libraries[corner]
            saved = sum(library[cell["master"]] - library[cell["master"][:-1] + "R"] for cell in chosen
                        if cell["master"][:-1] + "R" in library)
            row.append(f"{1e3 * saved:.4f}")
        rows_out.append(row)
    lines.append(table(["LVT cells off the clock network", "cells"] + [f"{corner} saved, mW" for corner in CORNERS],
                       rows_out, "Leakage saved by LVT to RVT swaps, upper bound (Liberty values, no retiming)"))
    reports["leakage"] = "\n".join(lines)

    # TIMING SUMMARY
    with open(os.path.join(out, "timing_SS.txt")) as handle:
        text = handle.read()
    match = re.search(r"^worst slack(?: max)? (\S+)", text, re.M)
    worst = [f"overall {match.group(1) if match else '?'} ps"]
    for clock in ["clk_core", "clk_noc"]:
        match = re.search(rf"group {clock}\n(?:.*\n)*?.*?(-?[\d.]+) \((?:MET|VIOLATED)\)", text)
        worst.append(f"{clock} {match.group(1) if match else '?'} ps")
    reports["timing"] = ("Worst setup slack at SS in the census session: " + ", ".join(worst)
                         + ". Func mode, 6_final.spef, the SS libraries and the SDC's derates"
                         " (0.95 early and 1.05 late on every cell and net, 0.90 and 1.10 on the macros' cell delays).\n")

    for name, text in reports.items():
        with open(os.path.join(out, f"{name}.txt"), "w") as handle:
            handle.write(text)
    command = "python3 scripts/analysis/cell_census.py" + (" --reuse" if args.reuse else "")
    summary = (f"Made by `{command}` from the repository root, on {os.path.relpath(os.path.abspath(args.results), ROOT)}"
               "/6_final.def with its SPEF, in two timer sessions of one thread each"
               " (SS and TT libraries, func mode), about six minutes.\n\n"
               + "\n".join(reports[name] for name in ["kinds", "units", "hold", "vt", "slack", "leakage", "timing"]))
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write(summary)
    print(summary)


if __name__ == "__main__":
    sys.exit(main())
