#!/usr/bin/env python3
"""Tables of the hold need at the SRAM inputs from the sessions of sram_hold.tcl."""

import argparse
import gzip
import json
import os
import re
import statistics
from collections import Counter, defaultdict

CORNERS = ("FF", "SS")
MACRO_LIBS = ("fakeram_256x128.lib", "fakeregfile_128x64.lib")
DELAY_CELLS = ("HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67", "BUFx2", "BUFx3", "BUFx4", "BUFx4f")
PS = 1e12


# LIBERTY
def parse_liberty(text):
    """Nested groups as (name, args, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(name, args):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (name, args, attributes, children)
            key = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[key] = value.strip('"')
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(key, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(key, values)
            else:
                position += 1
        return (name, args, attributes, children)

    return group("root", [])


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return parse_liberty(handle.read())


def numbers(values):
    return [float(v) for value in values for v in value.replace(",", " ").split()]


def children(node, name):
    return [child for child in node[3] if child[0] == name]


def cells_of(library):
    top = children(library, "library")[0] if children(library, "library") else library
    return {cell[1][0]: cell for cell in children(top, "cell")}


def macro_arcs(lib_dir):
    rows = []
    for lib in MACRO_LIBS:
        for name, cell in cells_of(read_liberty(os.path.join(lib_dir, lib))).items():
            for pin in children(cell, "pin") + children(cell, "bus"):
                for timing in children(pin, "timing"):
                    kind = timing[2].get("timing_type", "combinational")
                    values = []
                    for table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                        for entry in children(timing, table):
                            values += numbers(entry[2].get("values", []))
                    rows.append((name, pin[1][0], pin[2].get("direction", ""), timing[2].get("related_pin", "").strip('"'),
                                 kind, min(values) * 1000, max(values) * 1000))
    return rows


def flop_arcs(lib_dir, cell_name="SDFHx1_ASAP7_75t_R", clock_slew=15.0, data_slew=20.0, load=2.0):
    """A launching flop's own constraints and clock to output, at typical slews, for comparison."""
    rows = []
    for corner in CORNERS:
        cell = cells_of(read_liberty(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib")))[cell_name]
        for pin in children(cell, "pin"):
            for timing in children(pin, "timing"):
                kind = timing[2].get("timing_type", "")
                if kind in ("setup_rising", "hold_rising"):
                    tables = [children(timing, t)[0] for t in ("rise_constraint", "fall_constraint") if children(timing, t)]
                    value = max(interpolate(t, clock_slew, data_slew) for t in tables)
                elif kind == "rising_edge":
                    tables = [children(timing, t)[0] for t in ("cell_rise", "cell_fall")]
                    value = max(interpolate(t, clock_slew, load) for t in tables)
                else:
                    continue
                if "when" in timing[2] or "sdf_cond" in timing[2]:
                    continue
                rows.append((corner, cell_name, pin[1][0], kind, value))
    return rows


def interpolate(table, x, y):
    """Bilinear look-up in an NLDM table (index_1 rows, index_2 columns)."""
    index_1 = numbers(table[2]["index_1"])
    index_2 = numbers(table[2]["index_2"])
    values = numbers(table[2]["values"])
    columns = len(index_2)

    def bracket(axis, value):
        for i in range(len(axis) - 1):
            if value <= axis[i + 1] or i == len(axis) - 2:
                return i
        return 0

    i = bracket(index_1, x)
    j = bracket(index_2, y)
    x0, x1 = index_1[i], index_1[i + 1]
    y0, y1 = index_2[j], index_2[j + 1]
    v00, v01 = values[i * columns + j], values[i * columns + j + 1]
    v10, v11 = values[(i + 1) * columns + j], values[(i + 1) * columns + j + 1]
    tx = (x - x0) / (x1 - x0)
    ty = (y - y0) / (y1 - y0)
    return v00 * (1 - tx) * (1 - ty) + v10 * tx * (1 - ty) + v01 * (1 - tx) * ty + v11 * tx * ty


def delay_cells(lib_dir):
    """Delay of each candidate cell in a chain of its own kind, and into a macro pin."""
    rows = []
    for corner in CORNERS:
        for vt, tag in (("RVT", "R"), ("LVT", "L")):
            cells = cells_of(read_liberty(os.path.join(lib_dir, f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz")))
            for base in DELAY_CELLS:
                name = f"{base}_ASAP7_75t_{tag}"
                if name not in cells:
                    continue
                cell = cells[name]
                pin_a = [p for p in children(cell, "pin") if p[1][0] == "A"][0]
                pin_y = [p for p in children(cell, "pin") if p[1][0] == "Y"][0]
                input_cap = float(pin_a[2]["capacitance"])
                timing = children(pin_y, "timing")[0]

                def stage(slew, load):
                    delay = statistics.mean(interpolate(children(timing, t)[0], slew, load) for t in ("cell_rise", "cell_fall"))
                    out = statistics.mean(interpolate(children(timing, t)[0], slew, load)
                                          for t in ("rise_transition", "fall_transition"))
                    return delay, out

                # A chain of one kind, 0.3 fF of wire a stage, settled slew.
                slew = 10.0
                for _ in range(8):
                    chain_delay, slew = stage(slew, input_cap + 0.3)
                macro_delay, _ = stage(slew, 5.0 + 1.0)
                rows.append((corner, name, float(cell[2]["area"]), input_cap, chain_delay, macro_delay))
    return rows


# SESSION FILES
def read_paths(path):
    """{(key, min|max): [checks]} from a file of '#PATH key delay' blocks."""
    found = {}
    key = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#PATH "):
                if key:
                    found[key] = json.loads("".join(lines))["checks"] if "".join(lines).strip() else []
                _, name, delay = line.split()
                key = (name, delay)
                lines = []
            else:
                lines.append(line)
    if key:
        found[key] = json.loads("".join(lines))["checks"] if "".join(lines).strip() else []
    return found


def table_rows(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith("#")]


def unescape(name):
    return name.replace("\\", "")


def macro_of(pin):
    return pin.rsplit("/", 1)[0]


def pin_class(pin):
    port = re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[1])
    return {
        "addr_in": "address", "raddr_in": "read address", "waddr_in": "write address",
        "wd_in": "write data", "wdata_in": "write data", "wmask_in": "write mask",
        "we_in": "write enable", "wen_in": "write enable", "ce_in": "chip enable", "ren_in": "read enable",
    }.get(port, port)


def cell_delays(elements):
    """(instance, cell, delay ps) of each cell arc along a data path."""
    arcs = []
    for first, second in zip(elements, elements[1:]):
        if first.get("instance") and first.get("instance") == second.get("instance") and "net" in first:
            arcs.append((first["instance"], first["cell"], (second["arrival"] - first["arrival"]) * PS))
    return arcs


def is_hold(instance):
    return instance.startswith("hold")


def is_buffer(cell):
    return bool(re.match(r"(BUF|HB|INV)", cell))


def summary(check):
    """Figures of one path end."""
    arcs = cell_delays(check["source_path"])
    holds = [arc for arc in arcs if is_hold(arc[0])]
    other = [arc for arc in arcs if not is_hold(arc[0]) and is_buffer(arc[1])]
    return {
        "start": check["startpoint"],
        "slack": check["slack"] * PS,
        "launch": check["source_clock_path"][-1]["arrival"] * PS if check.get("source_clock_path") else 0.0,
        "capture": check["target_clock_path"][-1]["arrival"] * PS if check.get("target_clock_path") else 0.0,
        "crpr": check.get("crpr", 0.0) * PS,
        "holds": len(holds),
        "hold_delay": sum(arc[2] for arc in holds),
        "buffers": len(other),
        "buffer_delay": sum(arc[2] for arc in other),
        "arrival": check["data_arrival_time"] * PS,
        "clock_cells": list(dict.fromkeys((e["instance"], e["cell"]) for e in check.get("target_clock_path", []) if e.get("instance"))),
    }


def fmt(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def write_table(path, header, rows, title=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    with open(path, "w") as handle:
        if title:
            handle.write(title.rstrip() + "\n\n")
        handle.write("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip() + "\n")
        handle.write("  ".join("-" * w for w in widths) + "\n")
        for row in rows:
            handle.write("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of one release's session files")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", help="folder of the tables (the run folder if not given)")
    parser.add_argument("--margin", type=float, default=5.0, help="hold slack that the repair aims at, ps")
    args = parser.parse_args()
    out = args.out or args.run
    os.makedirs(out, exist_ok=True)

    # LIBERTY TABLES
    rows = [(cell, pin, direction, related, kind, fmt(low), fmt(high)) for cell, pin, direction, related, kind, low, high in macro_arcs(args.lib_dir)]
    write_table(os.path.join(out, "t1_macro_arcs.txt"),
                ("macro", "pin", "dir", "related", "timing_type", "min_ps", "max_ps"), rows,
                "Timing arcs of the macros' own Liberty. The views are typical only (tt, 0.70 V, 25 C) and serve\n"
                "both corners. The timer derates the macro cell delays by 0.90 early and 1.10 late, and the\n"
                "setup and hold constraints are used as written.")
    flop_rows = flop_arcs(args.lib_dir)
    with open(os.path.join(out, "t1_macro_arcs.txt"), "a") as handle:
        handle.write("\nFor comparison, the launching flop's own arcs (worse of rise and fall) at a 15 ps clock slew, a 20 ps\n"
                     "data slew and 2 fF of load, ps:\n\n")
        for corner, cell, pin, kind, value in flop_rows:
            handle.write(f"  {corner}  {cell}  {pin:3s} {kind:14s} {value:6.1f}\n")
    delay_rows = delay_cells(args.lib_dir)
    write_table(os.path.join(out, "t6_delay_cells.txt"),
                ("corner", "cell", "area_um2", "input_fF", "chain_ps", "into_macro_ps", "ps_per_um2"),
                [(c, n, fmt(a, 4), fmt(cap, 3), fmt(d), fmt(m), fmt(d / a, 0)) for c, n, a, cap, d, m in delay_rows],
                "Liberty delay of delay cell candidates, mean of rise and fall, without derate. chain: a chain of one\n"
                "kind with 0.3 fF of wire a stage at its settled slew. into_macro: the last stage into 6 fF (macro\n"
                "pin and wire). The platform's don't-use list (*xp*) bars every HB cell from the repair.")
    delay_of = {(c, n): d for c, n, _, _, d, _ in delay_rows}

    # SESSION FILES
    clocks, launches, inputs, outputs, chains = {}, {}, {}, {}, {}
    for corner in CORNERS:
        clocks[corner] = {unescape(r[0]): (float(r[1]), float(r[2])) for r in table_rows(os.path.join(args.run, f"clock_pins_{corner}.txt"))}
        launches[corner] = defaultdict(list)
        for r in table_rows(os.path.join(args.run, f"launch_{corner}.txt")):
            launches[corner][unescape(r[0])].append((float(r[2]), float(r[3])))
        inputs[corner] = read_paths(os.path.join(args.run, f"input_paths_{corner}.json"))
        outputs[corner] = read_paths(os.path.join(args.run, f"output_paths_{corner}.json"))
    for r in table_rows(os.path.join(args.run, "chains_FF.txt")):
        chains[r[0]] = [cell.split(":") for cell in r[2:]]
    trace = {}
    for corner in CORNERS:
        path = os.path.join(args.run, f"trace_{corner}.txt")
        if os.path.exists(path):
            for r in table_rows(path):
                if r[1] != "-" and r[2] != "-":
                    trace[(r[0], corner)] = float(r[1]) - float(r[2])

    pins = sorted({key[0] for key in inputs["FF"]})
    macros = sorted({macro_of(pin) for pin in pins})

    # PER PIN
    per_pin = {}
    for pin in pins:
        entry = {"class": pin_class(pin), "chain": chains.get(pin, [])}
        for corner in CORNERS:
            for delay in ("min", "max"):
                checks = inputs[corner].get((pin, delay), [])
                entry[(corner, delay)] = summary(checks[0]) if checks else None
        per_pin[pin] = entry

    rows = []
    for pin in pins:
        e = per_pin[pin]
        ff, ss, setup = e[("FF", "min")], e[("SS", "min")], e[("SS", "max")]
        chain_holds = sum(1 for name, _ in e["chain"] if is_hold(name))
        traced_ff = trace.get((pin, "FF"))
        traced_ss = trace.get((pin, "SS"))
        rows.append((pin, e["class"], chain_holds, ff["holds"] if ff else "-", ff["buffers"] if ff else "-",
                     fmt(ff["slack"]) if ff else "-", fmt(ff["hold_delay"]) if ff else "-",
                     fmt(ff["slack"] - ff["hold_delay"]) if ff else "-",
                     fmt(ff["slack"] - traced_ff) if ff and traced_ff is not None else "-",
                     fmt(ss["slack"]) if ss else "-", fmt(ss["hold_delay"]) if ss else "-",
                     fmt(ss["slack"] - ss["hold_delay"]) if ss else "-",
                     fmt(ss["slack"] - traced_ss) if ss and traced_ss is not None else "-",
                     fmt(setup["slack"]) if setup else "-", ff["start"] if ff else "-"))
    write_table(os.path.join(out, "t3_sram_inputs.txt"),
                ("pin", "class", "chain_holds", "path_holds", "path_bufs", "hold_FF", "holds_delay_FF", "hold_FF_without",
                 "hold_FF_traced", "hold_SS", "holds_delay_SS", "hold_SS_without", "hold_SS_traced", "setup_SS", "launch_FF"),
                rows,
                "Every macro input pin. chain_holds: hold cells in the buffer chain right in front of the pin. path_holds,\n"
                "path_bufs: hold cells and other buffers or inverters on the worst hold path at FF. holds_delay: the cell\n"
                "delay of those hold cells on the corner's worst hold path. hold_without = hold slack minus that delay\n"
                "(estimate, wires kept). hold_traced: hold slack minus the slack that the pin lost when every hold cell\n"
                "of the macro input cones was taken out, timed on placement parasitics (estimate). Slacks in ps, with\n"
                "the macros' typical views (estimates).")

    # PER MACRO AND CLASS
    by_group = defaultdict(list)
    for pin in pins:
        by_group[(macro_of(pin), per_pin[pin]["class"])].append(pin)
    rows = []
    for (macro, klass), group in sorted(by_group.items()):
        def worst(corner, delay, key):
            values = [per_pin[p][(corner, delay)][key] for p in group if per_pin[p][(corner, delay)]]
            return min(values) if values else None

        def worst_without(corner):
            values = [per_pin[p][(corner, "min")]["slack"] - per_pin[p][(corner, "min")]["hold_delay"]
                      for p in group if per_pin[p][(corner, "min")]]
            return min(values) if values else None

        def worst_traced(corner):
            values = [per_pin[p][(corner, "min")]["slack"] - trace[(p, corner)]
                      for p in group if per_pin[p][(corner, "min")] and (p, corner) in trace]
            return min(values) if values else None

        holds = sum(per_pin[p][("FF", "min")]["holds"] for p in group if per_pin[p][("FF", "min")])
        with_holds = sum(1 for p in group if per_pin[p][("FF", "min")] and per_pin[p][("FF", "min")]["holds"])
        rows.append((macro, klass, len(group), with_holds, holds, fmt(worst("FF", "min", "slack")), fmt(worst_without("FF")),
                     fmt(worst_traced("FF")), fmt(worst("SS", "min", "slack")), fmt(worst_without("SS")), fmt(worst_traced("SS")),
                     fmt(worst("SS", "max", "slack"))))
    write_table(os.path.join(out, "t3_sram_inputs_by_class.txt"),
                ("macro", "class", "pins", "pins_with_holds", "hold_cells", "hold_FF", "hold_FF_without", "hold_FF_traced",
                 "hold_SS", "hold_SS_without", "hold_SS_traced", "setup_SS"),
                rows, "Worst slack of each pin class and macro, ps (estimates: typical macro views). pins_with_holds and\n"
                "hold_cells count hold cells on the worst FF hold path of each pin; write data nets that feed both macros\n"
                "of a bank, or both parking macros, are counted once for each macro. without: slack minus the hold\n"
                "cells' delay. traced: with every hold cell of the macro input cones taken out (placement parasitics).")

    # CLOCKS
    rows = []
    for macro in macros:
        clock_pins = sorted(p for p in clocks["FF"] if macro_of(p) == macro)
        launch_ff = [early for early, _ in launches["FF"][macro]]
        launch_ss = [late for _, late in launches["SS"][macro]]
        for clock_pin in clock_pins:
            capture_ff = clocks["FF"][clock_pin][0]
            capture_ss = clocks["SS"][clock_pin][1]
            hold_paths = [per_pin[p][("FF", "min")] for p in pins if macro_of(p) == macro and per_pin[p][("FF", "min")]]
            used = [h["capture"] + h["crpr"] - h["launch"] for h in hold_paths]
            cells = []
            for h in hold_paths:
                cells = [name for name, _ in h["clock_cells"] if name.startswith("clk_delay_buffer") or name.startswith("clk_macro_buffer")]
                break
            rows.append((macro + "/" + clock_pin.rsplit("/", 1)[1], len(launch_ff),
                         fmt(capture_ff), fmt(min(launch_ff)), fmt(statistics.mean(launch_ff)), fmt(max(launch_ff)),
                         fmt(capture_ff - statistics.mean(launch_ff)),
                         fmt(capture_ss), fmt(min(launch_ss)), fmt(statistics.mean(launch_ss)), fmt(max(launch_ss)),
                         fmt(capture_ss - statistics.mean(launch_ss)),
                         fmt(min(used)) + ".." + fmt(max(used)), " ".join(cells)))
    write_table(os.path.join(out, "t2_macro_clocks.txt"),
                ("clock_pin", "launch_flops", "FF_clk", "FF_launch_min", "mean", "max", "FF_capture-launch",
                 "SS_clk", "SS_launch_min", "mean", "max", "SS_capture-launch", "FF_hold_skew_used", "macro_clock_cells"),
                rows,
                "Clock arrival at each macro clock pin and at the registers that launch its inputs, ps. FF: early\n"
                "arrivals, SS: late arrivals (the trunk report's convention). FF_hold_skew_used: capture (late) minus\n"
                "launch (early) plus the pessimism removal, over the worst FF hold path of every input pin. The\n"
                "macro clock path ends in its clk_delay_buffer and clk_macro_buffer cells (last column).")

    # READ PATHS
    rows = []
    read = {}
    for macro in macros:
        figures = {}
        for corner in CORNERS:
            for delay in ("min", "max"):
                checks = outputs[corner].get((macro.replace("[", "\\[").replace("]", "\\]"), delay))
                if checks is None:
                    checks = outputs[corner].get((macro, delay), [])
                slacks = [c["slack"] * PS for c in checks]
                figures[(corner, delay)] = (min(slacks) if slacks else None, len(slacks))
        read[macro] = figures
        rows.append((macro, figures[("SS", "max")][1], fmt(figures[("SS", "max")][0]), fmt(figures[("FF", "max")][0]),
                     fmt(figures[("FF", "min")][0]), fmt(figures[("SS", "min")][0])))
    write_table(os.path.join(out, "t4_read_paths.txt"),
                ("macro", "endpoints", "setup_SS", "setup_FF", "hold_FF", "hold_SS"), rows,
                "Worst slack of the paths from each macro's clock through its read data to the registers, ps\n"
                "(estimates: typical macro views with the 1.10 late and 0.90 early derate).")

    # INPUT SETUP
    rows = []
    for macro in macros:
        group = [p for p in pins if macro_of(p) == macro]
        for klass in sorted({per_pin[p]["class"] for p in group}):
            members = [p for p in group if per_pin[p]["class"] == klass and per_pin[p][("SS", "max")]]
            if not members:
                rows.append((macro, klass, "unconstrained", "-", "-", "-", "-"))
                continue
            worst_pin = min(members, key=lambda p: per_pin[p][("SS", "max")]["slack"])
            s = per_pin[worst_pin][("SS", "max")]
            rows.append((macro, klass, fmt(s["slack"]), fmt(s["arrival"] - s["launch"]), s["holds"], fmt(s["hold_delay"]), s["start"]))
    write_table(os.path.join(out, "t4_input_setup.txt"),
                ("macro", "class", "setup_SS", "launch_to_pin_SS", "holds_on_path", "holds_delay_SS", "worst_start"), rows,
                "Setup slack at SS of the paths into the macro inputs, ps, with the worst path's delay from the launching\n"
                "clock pin to the macro pin (estimates: typical macro views).")

    # HOLD CELLS
    hold_cells = table_rows(os.path.join(args.run, "hold_cells_FF.txt"))
    in_cone = sum(1 for r in hold_cells if r[2] == "1")
    masters = Counter(r[1] for r in hold_cells)
    cone_masters = Counter(r[1] for r in hold_cells if r[2] == "1")
    trees = table_rows(os.path.join(args.run, "hold_trees_FF.txt"))
    sink_paths = {corner: read_paths(os.path.join(args.run, f"hold_sink_paths_{corner}.json")) for corner in CORNERS
                  if os.path.exists(os.path.join(args.run, f"hold_sink_paths_{corner}.json"))}
    groups = defaultdict(lambda: {"trees": 0, "cells": 0, "with": {c: [] for c in CORNERS}, "without": {c: [] for c in CORNERS}})
    for r in trees:
        head, source, count, sinks = r[0], r[1], int(r[2]), [sink.strip("{}") for sink in r[3:]]
        sink_pins = [s.split(":")[0].rsplit("/", 1)[-1] for s in sinks]
        sink_masters = [s.split(":")[-1] for s in sinks]
        if any(m.startswith("fake") for m in sink_masters):
            kind = "macro input"
        elif sink_pins and all(p == "SI" for p in sink_pins):
            kind = "scan input (SI)"
        elif sink_pins and all(p == "D" for p in sink_pins):
            kind = "register D"
        else:
            kind = "logic"
        fields = source.split(":")
        if len(fields) == 1:
            origin = "port " + re.sub(r"\[\d+\]$", "", unescape(fields[0]))
        elif len(fields) == 3:
            origin = "port " + re.sub(r"\[\d+\]$", "", unescape(fields[2]))
        elif fields[1].startswith(("SDF", "DFF")):
            origin = "register"
        else:
            origin = "logic"
        group = groups[(kind, origin)]
        group["trees"] += 1
        group["cells"] += count
        for corner, paths in sink_paths.items():
            figures = []
            for sink in sinks:
                checks = paths.get((unescape(sink.split(":")[0]), "min"))
                if checks:
                    figures.append(summary(checks[0]))
            if figures:
                worst = min(figures, key=lambda f: f["slack"])
                group["with"][corner].append(worst["slack"])
                group["without"][corner].append(min(f["slack"] - f["hold_delay"] for f in figures))
    rows = []
    for (kind, origin), group in sorted(groups.items(), key=lambda item: -item[1]["cells"]):
        row = [kind, origin, group["trees"], group["cells"]]
        for corner in CORNERS:
            values, without = group["with"][corner], group["without"][corner]
            row += [fmt(min(values)) if values else "-", fmt(statistics.median(without)) if without else "-",
                    fmt(min(without)) if without else "-", sum(1 for v in without if v < 0) if without else "-"]
        rows.append(tuple(row))
    title = (f"Cells named hold* in the routed database: {len(hold_cells)}, by master "
             f"{', '.join(f'{n} {m}' for m, n in masters.most_common())}.\n"
             f"In the fan-in cone of a macro input: {in_cone} ({', '.join(f'{n} {m}' for m, n in cone_masters.most_common())}); "
             f"elsewhere: {len(hold_cells) - in_cone}.\n\n"
             "Hold trees (hold cells fed from one net) by the pins they end on and where they start. Slacks are the\n"
             "worst hold path through each tree, with the tree and without it (slack minus the hold cells' delay on\n"
             "that path, estimate). negative: trees that would fail hold without their cells.")
    write_table(os.path.join(out, "t3_hold_cell_totals.txt"),
                ("ends_on", "starts_at", "trees", "cells", "FF_worst", "FF_median_without", "FF_worst_without", "FF_negative",
                 "SS_worst", "SS_median_without", "SS_worst_without", "SS_negative"),
                rows, title)

    # CLOCK MOVE
    # An earlier macro clock lifts the input hold slack by the delay taken
    # out, lowers the input setup slack at SS by the same cells' SS delay,
    # and lowers the read-path hold slack by it.
    ratio = delay_of[("SS", "BUFx4f_ASAP7_75t_L")] / delay_of[("FF", "BUFx4f_ASAP7_75t_L")]
    rows = []
    for macro in macros:
        group = [p for p in pins if macro_of(p) == macro and all(per_pin[p][(c, d)] for c in CORNERS for d in ("min", "max"))]

        def without(pin, corner):
            figures = per_pin[pin][(corner, "min")]
            values = [figures["slack"] - figures["hold_delay"]]
            if (pin, corner) in trace:
                values.append(figures["slack"] - trace[(pin, corner)])
            return min(values)

        need_ff = max(0.0, args.margin - min(without(p, "FF") for p in group))
        need_ss = max(0.0, args.margin - min(without(p, "SS") for p in group))
        setup_without = min(per_pin[p][("SS", "max")]["slack"] + per_pin[p][("SS", "max")]["hold_delay"] for p in group)
        read_hold_ff = read[macro][("FF", "min")][0]
        read_hold_ss = read[macro][("SS", "min")][0]
        limit_ff = min(setup_without / ratio, read_hold_ff, read_hold_ss / ratio)

        # Delay buffers that clock this macro alone, after the last shared cell.
        def own_buffers(check):
            arcs = cell_delays(check["target_clock_path"])
            own = []
            for instance, cell, delay in reversed(arcs):
                if instance.startswith("clk_macro_buffer"):
                    continue
                if not instance.startswith("clk_delay_buffer"):
                    break
                own.append((instance, delay))
            return dict(own)

        ff_delay = own_buffers(inputs["FF"][(group[0], "min")][0])
        ss_delay = own_buffers(inputs["SS"][(group[0], "max")][0])
        chosen = []
        if need_ff > 0 or need_ss > 0:
            for name in sorted(ff_delay, key=lambda n: ff_delay[n]):
                if sum(ff_delay[n] for n in chosen) >= need_ff and sum(ss_delay.get(n, 0.0) for n in chosen) >= need_ss:
                    break
                chosen.append(name)
            # One buffer that covers the need alone beats two smaller ones.
            singles = [n for n in ff_delay if ff_delay[n] >= need_ff and ss_delay.get(n, 0.0) >= need_ss]
            if singles:
                chosen = [min(singles, key=lambda n: ff_delay[n])]
        move_ff = sum(ff_delay[n] for n in chosen)
        move_ss = sum(ss_delay.get(n, 0.0) for n in chosen)
        met = (move_ff >= need_ff and move_ss >= need_ss and setup_without - move_ss >= 0
               and read_hold_ff - move_ff >= 0 and read_hold_ss - move_ss >= 0)
        rows.append((macro, fmt(need_ff), fmt(need_ss), fmt(limit_ff),
                     " ".join(f"{n}:{ff_delay[n]:.1f}/{ss_delay.get(n, 0.0):.1f}" for n in sorted(ff_delay)),
                     " ".join(chosen) or "none", fmt(move_ff), fmt(move_ss),
                     fmt(setup_without - move_ss), fmt(read_hold_ff - move_ff), fmt(read_hold_ss - move_ss),
                     "yes" if met else "no"))
    write_table(os.path.join(out, "t5_clock_move.txt"),
                ("macro", "X_need_FF", "X_need_SS", "X_max_FF", "own_delay_buffers FF/SS ps", "take_out", "X_FF", "X_SS",
                 "input_setup_SS_after", "read_hold_FF_after", "read_hold_SS_after", "all_met"),
                rows,
                f"Earlier macro clock in place of the hold cells at the macro inputs, ps (estimates: typical macro views).\n"
                f"X_need: hold slack that the macro inputs lack without their hold cells, to the flow's {args.margin:g} ps\n"
                f"repair margin, from the worse of the subtraction and the trace. X_max_FF: the largest move at FF that\n"
                f"keeps the input setup at SS (hold cells out) and the read-path hold at both corners, with SS moves\n"
                f"{ratio:.2f} times the FF move (BUFx4f_L). own_delay_buffers: clock delay buffers that serve this macro\n"
                f"alone, with their delay at FF (late) and SS (early). take_out: the fewest of them that cover X_need,\n"
                f"and the slacks after the move and without the hold cells.")


if __name__ == "__main__":
    main()
