import argparse
import collections
import json
import os
import re
import sys
import tempfile

FILL = re.compile(r"(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"(SDF|DFF|DHL|DLL|ICG|ASYNC)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
KINDS = ["lane-port bus", "bank", "clock", "scan", "other"]
SCAN_PINS = {"SI", "SE"}
SCAN_PORT = re.compile(r"PIN (scan_|test_mode)")


class InputError(Exception):
    pass


# LEF

def read_lef(paths):
    layers, vias, masters = {}, {}, {}
    for path in paths:
        block = name = pin = None
        with open(path) as handle:
            lines = handle.readlines()
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if block is None:
                if key == "PROPERTYDEFINITIONS" or (key == "SITE" and len(words) == 2):
                    block, name = "skip", words[-1]
                elif key == "LAYER" and len(words) == 2:
                    block, name = "layer", words[1]
                    layers[name] = {"type": None, "width": None}
                elif key == "VIA" and len(words) >= 2:
                    block, name = "via", words[1]
                    vias[name] = []
                elif key == "MACRO":
                    block, name, pin = "macro", words[1], None
                    masters[name] = {"size": None, "class": None, "outputs": set(), "inputs": set()}
            elif key == "END" and len(words) == 2 and words[1] == name:
                block = None
            elif block == "layer":
                if key == "TYPE" and layers[name]["type"] is None:
                    layers[name]["type"] = words[1]
                elif key == "WIDTH" and layers[name]["width"] is None and words[2:3] == [";"]:
                    layers[name]["width"] = float(words[1])
            elif block == "via" and key == "LAYER":
                vias[name].append(words[1])
            elif block == "macro":
                if key == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif key == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif key == "PIN":
                    pin = words[1]
                elif key == "DIRECTION" and pin:
                    if words[1] == "OUTPUT":
                        masters[name]["outputs"].add(pin)
                    elif words[1] == "INPUT":
                        masters[name]["inputs"].add(pin)
    routing = [layer for layer, data in layers.items() if data["type"] == "ROUTING"]
    if not routing:
        raise InputError("no routing layer in the LEF files")
    missing = [layer for layer in routing if layers[layer]["width"] is None]
    if missing:
        raise InputError(f"no width for routing layers {missing}")
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return layers, vias, masters


# WINDOW GRID

class Grid:
    # the window grid of scripts/drc_windows.py, counted from the lower left corner of the die
    def __init__(self, width, height, columns, rows):
        self.columns, self.rows = columns, rows
        self.pitch_x, self.pitch_y = width / columns, height / rows

    def column(self, x):
        return min(max(int(x // self.pitch_x), 0), self.columns - 1)

    def row(self, y):
        return min(max(int(y // self.pitch_y), 0), self.rows - 1)

    def window(self, x, y):
        return (self.column(x), self.row(y))

    @staticmethod
    def spans(low, high, pitch, count):
        first = min(max(int(low // pitch), 0), count - 1)
        last = min(max(int(high // pitch), 0), count - 1)
        for index in range(first, last + 1):
            start = low if index == first else index * pitch
            end = high if index == last else (index + 1) * pitch
            if end > start:
                yield index, start, end

    def pieces(self, x0, y0, x1, y1):
        for column, left, right in self.spans(x0, x1, self.pitch_x, self.columns):
            for row, bottom, top in self.spans(y0, y1, self.pitch_y, self.rows):
                yield (column, row), (left, bottom, right, top)

    def centerline(self, x0, y0, x1, y1):
        if y0 == y1:
            row = self.row(y0)
            for column, start, end in self.spans(x0, x1, self.pitch_x, self.columns):
                yield (column, row), end - start
        else:
            column = self.column(x0)
            for row, start, end in self.spans(y0, y1, self.pitch_y, self.rows):
                yield (column, row), end - start


def overlap(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# DEF

def statements(handle, end):
    text = []
    for line in handle:
        if line.startswith(end):
            if text:
                raise InputError(f"statement cut off before {end}")
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []
    raise InputError(f"no {end}")


class Layout:
    def __init__(self, columns, rows, layers, vias, masters):
        self.columns, self.rows = columns, rows
        self.layers, self.lef_vias, self.masters = layers, vias, masters
        self.units = self.grid = self.die = None
        self.def_vias, self.rules, self.cells, self.ports, self.nets = {}, {}, {}, {}, {}
        self.macros = []
        self.found = set()
        table = lambda: collections.defaultdict(collections.Counter)
        self.signal_length, self.signal_area, self.signal_vias, self.over_macro = table(), table(), table(), table()
        self.supply_length, self.supply_area, self.supply_area_macro, self.supply_vias = table(), table(), table(), table()
        self.cell_area, self.cell_count = table(), table()
        self.net_windows = collections.defaultdict(set)
        self.net_length = table()
        self.net_over = table()
        self.segments = self.stripes = 0

    # sections

    def read(self, path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if self.units is None or len(numbers) != 4 or numbers[:2] != [0, 0]:
                        raise InputError(f"{path}: DIEAREA is not a rectangle from the origin after UNITS")
                    self.die = [value / self.units for value in numbers]
                    self.grid = Grid(numbers[2] - numbers[0], numbers[3] - numbers[1], self.columns, self.rows)
                elif words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    if self.grid is None:
                        raise InputError(f"{path}: {words[0]} before DIEAREA")
                    declared = int(words[1])
                    read = getattr(self, "read_" + words[0].lower())(statements(handle, "END " + words[0]))
                    if read != declared:
                        raise InputError(f"{path}: {words[0]} declares {declared} and holds {read}")
                    self.found.add(words[0])
        for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            if section not in self.found:
                raise InputError(f"{path}: no {section} section")
        if not self.segments:
            raise InputError(f"{path}: no routed signal wire in NETS")
        if not self.stripes:
            raise InputError(f"{path}: no supply wire in SPECIALNETS")
        if not self.macros:
            raise InputError(f"{path}: no macro placed")

    def read_vias(self, items):
        count = 0
        for words in items:
            count += 1
            if "LAYERS" in words:
                index = words.index("LAYERS")
                self.def_vias[words[1]] = words[index + 1:index + 4]
            else:
                self.def_vias[words[1]] = sorted({words[index + 1] for index, word in enumerate(words) if word == "RECT"})
        return count

    def read_nondefaultrules(self, items):
        count = 0
        for words in items:
            count += 1
            rule = self.rules[words[1]] = {}
            for index, word in enumerate(words[:-3]):
                if word == "LAYER" and words[index + 2] == "WIDTH":
                    rule[words[index + 1]] = int(words[index + 3])
        return count

    def read_components(self, items):
        count = 0
        scale = self.units
        for words in items:
            count += 1
            name, master = words[1], words[2]
            if master not in self.masters or self.masters[master]["size"] is None:
                raise InputError(f"master {master} of {name} has no size in the LEF files")
            self.cells[name] = master
            if "PLACED" not in words and "FIXED" not in words:
                continue
            index = words.index("(")
            x, y = int(words[index + 1]), int(words[index + 2])
            width, height = (value * scale for value in self.masters[master]["size"])
            if words[index + 4] in ("E", "W", "FE", "FW"):
                width, height = height, width
            if self.masters[master]["class"] == "BLOCK":
                kind = "macro"
                self.macros.append((x, y, x + width, y + height))
            elif FILL.match(master):
                kind = "fill"
            else:
                kind = "logic"
            self.cell_count[self.grid.window(x, y)][kind] += 1
            for window, piece in self.grid.pieces(x, y, x + width, y + height):
                self.cell_area[window][kind] += box_area(piece) / scale / scale
        return count

    def read_pins(self, items):
        count = 0
        for words in items:
            count += 1
            self.ports[words[1]] = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
        return count

    def read_specialnets(self, items):
        count = 0
        for words in items:
            count += 1
            self.read_net(words, True)
        return count

    def read_nets(self, items):
        count = 0
        for words in items:
            count += 1
            name, connections, use, rule = self.read_net(words, False)
            self.nets[name] = {"connections": connections, "use": use, "rule": rule}
        return count

    # routing

    def read_net(self, words, supply):
        name = words[1]
        index = 2
        connections = []
        while words[index] == "(":
            close = words.index(")", index)
            connections.append(tuple(words[index + 1:close]))
            index = close + 1
        use, rule = "SIGNAL", None
        while words[index] != ";":
            word = words[index]
            if word == "+":
                keyword = words[index + 1]
                if keyword in ("ROUTED", "FIXED", "COVER"):
                    index = self.route(name, words, index + 2, supply, rule)
                    continue
                if keyword == "USE":
                    use = words[index + 2]
                elif keyword == "NONDEFAULTRULE":
                    rule = words[index + 2]
                    if rule not in self.rules:
                        raise InputError(f"net {name}: rule {rule} is not defined")
                elif keyword in ("RECT", "POLYGON", "VIA", "SHIELD", "SUBNET"):
                    raise InputError(f"net {name}: + {keyword} is not read")
                index += 2
            elif word == "NEW":
                index = self.route(name, words, index + 1, supply, rule)
            else:
                index += 1
        return name, connections, use, rule

    def route(self, net, words, index, supply, rule):
        layer = words[index]
        index += 1
        width = None
        if supply:
            width = int(words[index])
            index += 1
        taper = False
        previous = previous_extension = None
        while True:
            word = words[index]
            if word in ("NEW", ";"):
                return index
            if word == "+":
                if supply and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                return index
            if word == "TAPER":
                taper = True
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word in ("(", "VIRTUAL"):
                virtual = word == "VIRTUAL"
                index += virtual
                close = words.index(")", index)
                values = words[index + 1:close]
                index = close + 1
                if previous is None and "*" in values[:2]:
                    raise InputError(f"net {net}: '*' in the first point of a path")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 and values[2] != "*" else None
                if previous is not None and not virtual and (x, y) != previous:
                    wire_width = width if supply else self.net_width(layer, rule, taper)
                    self.wire(net, layer, previous, (x, y), wire_width, (previous_extension, extension), supply)
                previous, previous_extension = (x, y), extension
            elif word == "RECT":
                if previous is None:
                    raise InputError(f"net {net}: RECT before any point")
                self.patch(net, layer, previous, [int(value) for value in words[index + 2:index + 6]], supply)
                index += 7
            elif word in ("POLYGON", "DO"):
                raise InputError(f"net {net}: {word} in a path is not read")
            else:
                if previous is None:
                    raise InputError(f"net {net}: via {word} before any point")
                self.via(net, word, previous, supply)
                layer = self.other_layer(word, layer)
                index += 1
                if words[index] in ORIENTS:
                    index += 1

    def net_width(self, layer, rule, taper):
        if rule and not taper and layer in self.rules[rule]:
            return self.rules[rule][layer]
        if self.layers.get(layer, {}).get("type") != "ROUTING":
            raise InputError(f"layer {layer} is no routing layer of the LEF")
        return self.layers[layer]["width"] * self.units

    def via_layers(self, name):
        if name in self.def_vias:
            return self.def_vias[name]
        if name in self.lef_vias:
            return self.lef_vias[name]
        raise InputError(f"via {name} is defined in neither the DEF nor the LEF")

    def cut_layer(self, name):
        cuts = [layer for layer in self.via_layers(name) if self.layers.get(layer, {}).get("type") == "CUT"]
        if len(cuts) != 1:
            raise InputError(f"via {name} has no single cut layer")
        return cuts[0]

    def other_layer(self, name, layer):
        metals = [other for other in self.via_layers(name) if other != layer
                  and self.layers.get(other, {}).get("type") == "ROUTING"]
        return metals[0] if metals else layer

    def wire(self, net, layer, start, end, width, extensions, supply):
        (x0, y0), (x1, y1) = start, end
        if x0 != x1 and y0 != y1:
            raise InputError(f"net {net}: wire on {layer} is not straight ({x0} {y0}) ({x1} {y1})")
        if (x1, y1) < (x0, y0):
            x0, y0, x1, y1 = x1, y1, x0, y0
            extensions = extensions[::-1]
        # signal wires run half their width past each end point, supply stripes end at their points
        half = width / 2
        extensions = [(0 if supply else half) if value is None else value for value in extensions]
        if y0 == y1:
            box = (x0 - extensions[0], y0 - half, x1 + extensions[1], y1 + half)
        else:
            box = (x0 - half, y0 - extensions[0], x1 + half, y1 + extensions[1])
        scale = self.units
        if supply:
            self.stripes += 1
            for window, length in self.grid.centerline(x0, y0, x1, y1):
                self.supply_length[window][layer] += length / scale
            for window, piece in self.grid.pieces(*box):
                self.supply_area[window][layer] += box_area(piece) / scale / scale
                self.supply_area_macro[window][layer] += self.macro_area(piece) / scale / scale
            return
        self.segments += 1
        for window, length in self.grid.centerline(x0, y0, x1, y1):
            self.signal_length[window][layer] += length / scale
            self.net_windows[net].add(window)
            self.net_length[net][window] += length / scale
        for window, piece in self.grid.pieces(*box):
            self.signal_area[window][layer] += box_area(piece) / scale / scale
        for span in self.macro_spans(x0, y0, x1, y1):
            for window, length in self.grid.centerline(*span):
                self.over_macro[window][layer] += length / scale
                self.net_over[net][(window, layer)] += length / scale

    def macro_spans(self, x0, y0, x1, y1):
        for mx0, my0, mx1, my1 in self.macros:
            if x0 == x1 and mx0 <= x0 <= mx1 and overlap(y0, y1, my0, my1) > 0:
                yield x0, max(y0, my0), x1, min(y1, my1)
            elif y0 == y1 and my0 <= y0 <= my1 and overlap(x0, x1, mx0, mx1) > 0:
                yield max(x0, mx0), y0, min(x1, mx1), y1

    def macro_area(self, box):
        return sum(overlap(box[0], box[2], mx0, mx1) * overlap(box[1], box[3], my0, my1)
                   for mx0, my0, mx1, my1 in self.macros)

    def patch(self, net, layer, point, offsets, supply):
        x, y = point
        box = (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])
        for window, piece in self.grid.pieces(*box):
            (self.supply_area if supply else self.signal_area)[window][layer] += box_area(piece) / self.units / self.units
        if not supply:
            self.net_windows[net].add(self.grid.window(x, y))

    def via(self, net, name, point, supply):
        window = self.grid.window(*point)
        (self.supply_vias if supply else self.signal_vias)[window][self.cut_layer(name)] += 1
        if not supply:
            self.net_windows[net].add(window)


# NET KINDS

def plain(name):
    return re.sub(r"\$_\w+$", "", name.replace("\\", ""))


def unit(name):
    name = plain(name)
    if name.startswith("PIN "):
        port = name[4:]
        if port.startswith("lane_"):
            return "lane ports"
        return "NoC ports" if port.startswith("noc_") else "other ports"
    match = re.match(r"g_bank\[(\d+)\]", name)
    if match:
        return f"bank {match.group(1)}"
    if re.match(r"(g_bank_gate|u_xbar_gate)", name):
        return "clock gates"
    if re.match(r"u_core\.(g_lane\[|u_save\.lane_|u_restore\.lane_)", name):
        return "lane ports"
    match = re.match(r"u_core\.(u_\w+)", name) or re.match(r"(u_\w+)", name)
    return match.group(1) if match else "top level"


class Netlist:
    def __init__(self, layout):
        self.layout = layout
        self.masters = layout.masters
        self.pins = collections.defaultdict(dict)
        for net, data in layout.nets.items():
            for instance, pin in data["connections"]:
                if instance != "PIN":
                    if instance not in layout.cells:
                        raise InputError(f"net {net}: instance {instance} is not a component")
                    self.pins[instance][pin] = net
        self.kinds = {}

    def drives(self, instance, pin):
        if instance == "PIN":
            return self.layout.ports.get(pin) == "INPUT"
        return pin in self.masters[self.layout.cells[instance]]["outputs"]

    def loads(self, instance, pin):
        if instance == "PIN":
            return self.layout.ports.get(pin) == "OUTPUT"
        return pin in self.masters[self.layout.cells[instance]]["inputs"]

    def endpoint(self, instance):
        master = self.layout.cells[instance]
        return REGISTER.match(master) or self.masters[master]["class"] == "BLOCK" or master.startswith("TIE")

    def cone(self, net, forward, limit=4000):
        # registers, macros and ports reached through logic, with the pins reached
        found, seen, stack = collections.defaultdict(set), {net}, [net]
        while stack:
            for instance, pin in self.layout.nets[stack.pop()]["connections"]:
                if not (self.loads(instance, pin) if forward else self.drives(instance, pin)):
                    continue
                if instance == "PIN":
                    found["PIN " + pin].add("PORT")
                    continue
                if self.endpoint(instance):
                    found[instance].add(pin)
                    continue
                outputs = self.masters[self.layout.cells[instance]]["outputs"]
                for other, other_net in self.pins[instance].items():
                    if (other in outputs) == forward and other_net not in seen:
                        seen.add(other_net)
                        stack.append(other_net)
            if len(seen) > limit:
                found["(cone cut)"].add("")
                break
        return found

    def kind(self, net):
        if net in self.kinds:
            return self.kinds[net]
        data = self.layout.nets[net]
        if data["use"] == "CLOCK" or data["rule"] or net.startswith("clk"):
            found = ("clock", sorted(self.cone(net, False)), sorted(self.cone(net, True)))
        else:
            sources, sinks = self.cone(net, False), self.cone(net, True)
            # a register reached only at its scan pins is a chain link, not a load of the function
            functional = sorted(name for name, pins in sinks.items()
                                if not pins <= SCAN_PINS and not SCAN_PORT.match(name))
            sources = sorted(sources)
            if SCAN_PORT.match("PIN " + net) or (sinks and not functional) or (
                    sources and all(SCAN_PORT.match(name) for name in sources)):
                found = ("scan", sources, sorted(sinks))
            else:
                units = {unit(name) for name in sources + functional}
                if "lane ports" in units:
                    found = ("lane-port bus", sources, functional)
                elif any(name.startswith("bank") for name in units):
                    found = ("bank", sources, functional)
                else:
                    found = ("other", sources, functional)
        self.kinds[net] = found
        return found


# WINDOW SETS

def load_windows(paths, what):
    runs = {}
    for path in paths:
        with open(path) as handle:
            content = json.load(handle)
        if not content:
            raise InputError(f"{path}: no {what}")
        for name, windows in content.items():
            if not windows:
                raise InputError(f"{path}: {name} holds no window")
            runs[name] = {tuple(window) for window in windows}
    if not runs:
        raise InputError(f"no {what} read")
    return runs


# SUMMARY

def totals(layout, windows):
    total = {"windows": len(windows)}
    for key in ("signal_length", "signal_area", "signal_vias", "over_macro", "supply_length", "supply_area",
                "supply_area_macro", "supply_vias", "cell_area", "cell_count"):
        counter = collections.Counter()
        table = getattr(layout, key)
        for window in windows:
            counter.update(table.get(window, {}))
        total[key] = {name: round(value, 6) for name, value in counter.items()}
    return total


def share(part, whole):
    return f"{100.0 * part / whole:.2f}%" if whole else "-"


def summarize(layout, netlist, sets, draws, checked):
    lines = []
    say = lines.append
    grid = layout.grid
    scale = layout.units
    window_area = grid.pitch_x * grid.pitch_y / scale / scale
    everything = [(column, row) for column in range(grid.columns) for row in range(grid.rows)]
    die = totals(layout, everything)
    names = list(sets)
    set_totals = {name: totals(layout, sets[name]) for name in names}
    metals = [layer for layer, data in layout.layers.items() if data["type"] == "ROUTING"]
    cuts = [layer for layer, data in layout.layers.items() if data["type"] == "CUT"]
    signal_layers = [layer for layer in metals if die["signal_length"].get(layer)]
    via_layers = [layer for layer in cuts if die["signal_vias"].get(layer)]
    supply_layers = [layer for layer in metals if die["supply_area"].get(layer)]
    supply_via_layers = [layer for layer in cuts if die["supply_vias"].get(layer)]
    never = sets["never drawn"]

    say(f"die {layout.die[2] - layout.die[0]:.3f} x {layout.die[3] - layout.die[1]:.3f} um in {grid.columns} x "
        f"{grid.rows} windows of {grid.pitch_x / scale:.3f} x {grid.pitch_y / scale:.3f} um")
    say(f"{len(draws)} screened draws, {len(checked)} runs checked: {len(never)} windows never drawn, "
        f"{len(sets['unchecked'])} not checked")
    say("")

    # per window
    say("Windows not checked: macro cover, logic and fill cells (by origin), signal wire (um) by layer and over "
        "macros, signal nets and vias")
    say(f"{'window':9} {'status':11} {'macro':>5} {'logic':>5} {'fill':>5} {'signal':>7}"
        + "".join(f" {layer:>6}" for layer in signal_layers) + f" {'over':>6} {'nets':>5} {'vias':>5}")
    rows = []
    ordered = sorted(sets["unchecked"], key=lambda item: (item not in never, item))
    for window in ordered:
        nets = sum(1 for seen in layout.net_windows.values() if window in seen)
        record = {
            "window": list(window),
            "status": "never drawn" if window in never else "not run",
            "macro_share": round(layout.cell_area[window].get("macro", 0.0) / window_area, 4),
            "logic_area_share": round(layout.cell_area[window].get("logic", 0.0) / window_area, 4),
            "fill_area_share": round(layout.cell_area[window].get("fill", 0.0) / window_area, 4),
            "logic_cells": layout.cell_count[window].get("logic", 0),
            "fill_cells": layout.cell_count[window].get("fill", 0),
            "signal_length_um": dict(layout.signal_length[window]),
            "signal_over_macro_um": dict(layout.over_macro[window]),
            "signal_nets": nets,
            "signal_vias": dict(layout.signal_vias[window]),
            "supply_length_um": dict(layout.supply_length[window]),
            "supply_area_um2": dict(layout.supply_area[window]),
            "supply_area_over_macro_um2": dict(layout.supply_area_macro[window]),
            "supply_vias": dict(layout.supply_vias[window]),
        }
        rows.append(record)
        lengths = record["signal_length_um"]
        say(f"({window[0]:2}, {window[1]:2}) {record['status']:11} {100 * record['macro_share']:4.0f}% "
            f"{record['logic_cells']:5} {record['fill_cells']:5} {sum(lengths.values()):7.0f}"
            + "".join(f" {lengths.get(layer, 0):6.0f}" for layer in signal_layers)
            + f" {sum(record['signal_over_macro_um'].values()):6.0f} {nets:5} {sum(record['signal_vias'].values()):5}")
    say("")
    say("Windows not checked: supply wire area (um2) by layer, the share of it over macros, and supply vias")
    say(f"{'window':9} {'status':11}" + "".join(f" {layer:>5}" for layer in supply_layers)
        + f" {'total':>6} {'over':>6} {'vias':>5}")
    for record in rows:
        areas = record["supply_area_um2"]
        supply = sum(areas.values())
        say(f"({record['window'][0]:2}, {record['window'][1]:2}) {record['status']:11}"
            + "".join(f" {areas.get(layer, 0):5.1f}" for layer in supply_layers)
            + f" {supply:6.1f} {share(sum(record['supply_area_over_macro_um2'].values()), supply):>6}"
            + f" {sum(record['supply_vias'].values()):5}")
    say("")

    # totals against the die
    inside, whole, over = {}, {}, {}
    for name in names:
        chosen = sets[name]
        inside[name] = {net for net, seen in layout.net_windows.items() if seen & chosen}
        whole[name] = {net for net in inside[name] if layout.net_windows[net] <= chosen}
        over[name] = collections.Counter()
        for net, lengths in layout.net_over.items():
            length = sum(value for (window, _), value in lengths.items() if window in chosen)
            if length > 0:
                over[name][net] = length
    routed = len(layout.net_windows)
    say("Totals, and their share of the die")
    say(f"{'':30}" + "".join(f" {name + ' (' + str(len(sets[name])) + ')':>22}" for name in names) + f" {'die':>11}")

    def line(label, pick, digits=0):
        everywhere = pick(die)
        say(f"{label:30}" + "".join(f" {pick(set_totals[name]):>14,.{digits}f} {share(pick(set_totals[name]), everywhere):>7}"
                                    for name in names) + f" {everywhere:>11,.{digits}f}")

    def count_line(label, values):
        say(f"{label:30}" + "".join(f" {len(values[name]):>14,} {share(len(values[name]), routed):>7}" for name in names)
            + f" {routed:>11,}")

    line("windows", lambda total: total["windows"])
    line("signal wire, um", lambda total: sum(total["signal_length"].values()))
    for layer in signal_layers:
        line(f"  {layer}", lambda total, layer=layer: total["signal_length"].get(layer, 0))
    line("  over macros", lambda total: sum(total["over_macro"].values()))
    line("signal metal area, um2", lambda total: sum(total["signal_area"].values()))
    line("signal vias", lambda total: sum(total["signal_vias"].values()))
    for layer in via_layers:
        line(f"  {layer}", lambda total, layer=layer: total["signal_vias"].get(layer, 0))
    count_line("signal nets with wire there", inside)
    count_line("  with all their wire there", whole)
    count_line("  with wire over macros there", over)
    line("supply wire area, um2", lambda total: sum(total["supply_area"].values()))
    for layer in supply_layers:
        line(f"  {layer}", lambda total, layer=layer: total["supply_area"].get(layer, 0), 1)
    line("  over macros", lambda total: sum(total["supply_area_macro"].values()))
    line("supply wire length, um", lambda total: sum(total["supply_length"].values()))
    line("supply vias", lambda total: sum(total["supply_vias"].values()))
    for layer in supply_via_layers:
        line(f"  {layer}", lambda total, layer=layer: total["supply_vias"].get(layer, 0))
    line("macro area, um2", lambda total: total["cell_area"].get("macro", 0))
    line("logic cells", lambda total: total["cell_count"].get("logic", 0))
    line("fill, decap and tap cells", lambda total: total["cell_count"].get("fill", 0))
    say("")

    # kinds of nets
    kind_counts = {}
    for name in names:
        kind_counts[name] = {kind: {"nets": 0, "wire_um": 0.0, "over_macro_nets": 0, "over_macro_um": 0.0}
                             for kind in KINDS}
        for net in inside[name]:
            entry = kind_counts[name][netlist.kind(net)[0]]
            entry["nets"] += 1
            entry["wire_um"] += sum(value for window, value in layout.net_length[net].items() if window in sets[name])
            if net in over[name]:
                entry["over_macro_nets"] += 1
                entry["over_macro_um"] += over[name][net]
    say("Signal nets with wire in the windows by kind: nets and their wire there, then those with wire over "
        "macros there and that wire (um)")
    say(f"{'':15}" + "".join(f" {name:^30}" for name in names))
    say(f"{'':15}" + "".join(f" {'nets':>6} {'wire':>7} {'over':>6} {'wire':>7} " for name in names))
    for kind in KINDS:
        say(f"{kind:15}" + "".join(
            f" {kind_counts[name][kind]['nets']:6} {kind_counts[name][kind]['wire_um']:7.0f}"
            f" {kind_counts[name][kind]['over_macro_nets']:6} {kind_counts[name][kind]['over_macro_um']:7.0f} "
            for name in names))
    say("")

    details = []
    for name in names:
        for net, length in sorted(over[name].items(), key=lambda item: (-item[1], item[0])):
            kind, sources, sinks = netlist.kind(net)
            layers = collections.Counter()
            for (window, layer), value in layout.net_over[net].items():
                if window in sets[name]:
                    layers[layer] += value
            source, sink = endpoints(kind, sources, sinks)
            details.append({"windows": name, "net": plain(net), "kind": kind, "over_macro_um": round(length, 3),
                            "layers_um": {layer: round(value, 3) for layer, value in layers.most_common()},
                            "source_units": sorted({unit(item) for item in sources}),
                            "sink_units": sorted({unit(item) for item in sinks}),
                            "example_path": [plain(source), plain(sink)],
                            "sources": len(sources), "sinks": len(sinks)})
    for name in names:
        chosen = [entry for entry in details if entry["windows"] == name]
        say(f"Nets over macros in the {name} windows: {len(chosen)}")
        for kind in KINDS:
            members = [entry for entry in chosen if entry["kind"] == kind]
            if not members:
                continue
            layers = collections.Counter()
            for entry in members:
                layers.update(entry["layers_um"])
            say(f"  {kind}: {len(members)} nets, {sum(entry['over_macro_um'] for entry in members):.0f} um over macros ("
                + ", ".join(f"{layer} {value:.0f}" for layer, value in layers.most_common()) + ")")
            routes = collections.Counter(f"{'+'.join(entry['source_units']) or '-'} to "
                                         f"{'+'.join(entry['sink_units']) or '-'}" for entry in members)
            say("    " + "; ".join(f"{route}: {number}" for route, number in routes.most_common(4)))
            for entry in members[:3]:
                source, sink = entry["example_path"]
                if kind == "clock":
                    sink = f"{entry['sinks']} registers and gates"
                say(f"    {entry['net']}: {entry['over_macro_um']:.1f} um, {source} to {sink}")
        say("")

    data = {
        "die_um": layout.die, "columns": grid.columns, "rows": grid.rows,
        "draws": len(draws), "checked_runs": len(checked),
        "windows": {name: sorted(list(window) for window in sets[name]) for name in names},
        "die": die, "totals": set_totals,
        "signal_nets": {name: {"with_wire": len(inside[name]), "all_wire": len(whole[name]),
                               "over_macros": len(over[name]), "routed_in_die": routed,
                               "kinds": kind_counts[name]} for name in names},
        "unchecked_windows": rows,
        "nets_over_macros": details,
    }
    return "\n".join(lines) + "\n", data


def endpoints(kind, sources, sinks):
    def first(names, test):
        return next((name for name in names if test(unit(name))), names[0] if names else "-")

    lane = lambda name: name == "lane ports"
    if kind == "lane-port bus":
        if any(lane(unit(name)) for name in sinks):
            return first(sources, lambda name: not lane(name)), first(sinks, lane)
        return first(sources, lane), first(sinks, lambda name: not lane(name))
    if kind == "bank":
        bank = lambda name: name.startswith("bank")
        return first(sources, bank), first(sinks, bank)
    return first(sources, bool), first(sinks, bool)


def analyze(args):
    layers, vias, masters = read_lef(args.lef)
    layout = Layout(args.columns, args.rows, layers, vias, masters)
    layout.read(args.def_file)
    draws = load_windows(args.draws, "screened draws")
    checked = load_windows(args.checked, "checked runs")
    everything = {(column, row) for column in range(args.columns) for row in range(args.rows)}
    drawn = set().union(*draws.values())
    taken = set().union(*checked.values())
    if not drawn <= everything or not taken <= everything:
        raise InputError("a window lies outside the grid")
    if not taken <= drawn:
        raise InputError(f"checked windows that no screened draw took: {sorted(taken - drawn)}")
    sets = {"never drawn": everything - drawn, "drawn, not run": drawn - taken, "unchecked": everything - taken}
    netlist = Netlist(layout)
    return summarize(layout, netlist, sets, draws, checked)


# SELF-TEST

TEST_LEF = """UNITS
  DATABASE MICRONS 1000 ;
END UNITS
PROPERTYDEFINITIONS
  MACRO width INTEGER ;
END PROPERTYDEFINITIONS
LAYER M1
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M1
LAYER V1
  TYPE CUT ;
  WIDTH 0.018 ;
END V1
LAYER M2
  TYPE ROUTING ;
  WIDTH 0.024 ;
END M2
VIA VIA12 Default
  LAYER M1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
    RECT -0.012 -0.009 0.012 0.009 ;
END VIA12
MACRO BUFx2_TEST
  CLASS CORE ;
  SIZE 0.2 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_TEST
MACRO SDFHx1_TEST
  CLASS CORE ;
  SIZE 0.5 BY 0.27 ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_TEST
MACRO FILLER_TEST
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
END FILLER_TEST
MACRO ram_TEST
  CLASS BLOCK ;
  SIZE 1.0 BY 1.0 ;
  PIN A
    DIRECTION INPUT ;
  END A
END ram_TEST
"""

TEST_DEF = """VERSION 5.8 ;
DESIGN test ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 2000 ) ;
COMPONENTS 5 ;
    - g_bank\\[0\\].u_ram ram_TEST + FIXED ( 0 0 ) N ;
    - u_buffer BUFx2_TEST + PLACED ( 2500 500 ) N ;
    - u_first SDFHx1_TEST + PLACED ( 500 1500 ) N ;
    - u_second SDFHx1_TEST + PLACED ( 3000 1500 ) N ;
    - FILLER_1 FILLER_TEST + PLACED ( 3500 100 ) N ;
END COMPONENTS
PINS 1 ;
    - lane_save_data[0] + NET lane_save_data[0] + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 100 + SHAPE STRIPE ( 100 1800 ) ( 3900 1800 )
      NEW M1 0 + SHAPE STRIPE ( 500 1800 ) VIA12 ;
END SPECIALNETS
NETS 4 ;
    - lane_save_data[0] ( PIN lane_save_data[0] ) ( u_first D ) + USE SIGNAL
      + ROUTED M2 ( 500 500 ) ( 3500 * )
      NEW M1 ( 500 500 ) VIA12 ;
    - first_out ( u_first QN ) ( u_buffer A ) + USE SIGNAL
      + ROUTED M1 ( 2500 200 ) ( * 1800 )
      NEW M1 ( 2500 1800 ) RECT ( -10 -10 10 10 ) ;
    - chain ( u_second QN ) ( u_first SI ) + USE SIGNAL
      + ROUTED M2 ( 1000 1600 ) ( 3000 * ) ;
    - to_ram ( u_buffer Y ) ( g_bank\\[0\\].u_ram A ) + USE SIGNAL ;
END NETS
END DESIGN
"""


def self_test():
    failures = []

    def expect(label, value, wanted):
        if abs(value - wanted) > 1e-6:
            failures.append(f"{label}: {value} where {wanted} is right")

    def fails(label, lef=TEST_LEF, text=TEST_DEF, draws=None, checked=None):
        try:
            run_case(lef, text, draws, checked)
        except InputError:
            return
        failures.append(f"{label}: no failure")

    def run_case(lef, text, draws=None, checked=None):
        files = {"test.lef": lef, "test.def": text,
                 "draws.json": json.dumps(draws if draws is not None else {"draw": [[0, 0]]}),
                 "checked.json": json.dumps(checked if checked is not None else {"run": [[0, 0]]})}
        with tempfile.TemporaryDirectory() as folder:
            for name, content in files.items():
                with open(os.path.join(folder, name), "w") as handle:
                    handle.write(content)
            path = lambda name: os.path.join(folder, name)
            args = argparse.Namespace(lef=[path("test.lef")], def_file=path("test.def"), draws=[path("draws.json")],
                                      checked=[path("checked.json")], columns=2, rows=1)
            return analyze(args)

    _, data = run_case(TEST_LEF, TEST_DEF)
    east = data["totals"]["never drawn"]
    expect("windows never drawn", len(data["windows"]["never drawn"]), 1)
    expect("M2 in the east window", east["signal_length"]["M2"], 2.5)
    expect("M1 in the east window", east["signal_length"]["M1"], 1.6)
    expect("M2 in the die", data["die"]["signal_length"]["M2"], 5.0)
    expect("M2 over the macro", data["die"]["over_macro"]["M2"], 0.5)
    expect("vias in the die", data["die"]["signal_vias"]["V1"], 1)
    expect("vias in the east window", east["signal_vias"].get("V1", 0), 0)
    expect("M1 area in the east window", east["signal_area"]["M1"], (1.6 + 0.018) * 0.018 + 0.0004)
    expect("supply M2 in the east window", east["supply_length"]["M2"], 1.9)
    expect("supply M2 area in the east window", east["supply_area"]["M2"], 1.9 * 0.1)
    expect("supply vias in the die", data["die"]["supply_vias"]["V1"], 1)
    expect("macro area in the die", data["die"]["cell_area"]["macro"], 1.0)
    expect("fill cells in the east window", east["cell_count"]["fill"], 1)
    expect("nets in the east window", data["signal_nets"]["never drawn"]["with_wire"], 3)
    kinds = data["signal_nets"]["never drawn"]["kinds"]
    for kind, wanted in (("lane-port bus", 1), ("bank", 1), ("scan", 1)):
        expect(f"{kind} nets in the east window", kinds[kind]["nets"], wanted)

    fails("DEF without NETS", text=re.sub(r"\nNETS 4 ;.*END NETS", "", TEST_DEF, flags=re.S))
    fails("DEF without SPECIALNETS", text=re.sub(r"SPECIALNETS 1 ;.*END SPECIALNETS\n", "", TEST_DEF, flags=re.S))
    head, tail = TEST_DEF.split("\nNETS 4 ;")
    fails("NETS with no routing", text=head + "\nNETS 4 ;" + re.sub(r"\n +\+ ROUTED[^;]*;", " ;", tail))
    fails("NETS count wrong", text=TEST_DEF.replace("NETS 4 ;", "NETS 5 ;"))
    fails("NETS cut off", text=TEST_DEF.replace("END NETS\n", ""))
    fails("via not defined", text=TEST_DEF.replace("( 500 500 ) VIA12", "( 500 500 ) VIA99"))
    fails("diagonal wire", text=TEST_DEF.replace("( 3500 * )", "( 3500 600 )"))
    fails("unknown master", text=TEST_DEF.replace("BUFx2_TEST + PLACED", "BUFx4_TEST + PLACED"))
    fails("LEF without widths", lef=TEST_LEF.replace("  WIDTH 0.024 ;\n", ""))
    fails("no draws", draws={})
    fails("an empty draw", draws={"draw": []})
    fails("no checked runs", checked={})
    fails("checked window never drawn", checked={"run": [[1, 0]]})
    for failure in failures:
        print(f"FAIL self-test {failure}")
    if not failures:
        print("PASS self-test: wiring, vias, supply, cells and net kinds of a two-window case, and 13 bad inputs")
    return not failures


def main(argv):
    parser = argparse.ArgumentParser(
        description="Signal and supply wiring of the DRC windows that no draw or no run has checked.")
    parser.add_argument("--def", dest="def_file", help="the routed DEF")
    parser.add_argument("--lef", nargs="+", help="technology, cell and macro LEF files")
    parser.add_argument("--draws", nargs="+", help="JSON files of screened draws (scripts/drc_windows.py --save)")
    parser.add_argument("--checked", nargs="+", help="JSON files of the windows that whole runs checked")
    parser.add_argument("--columns", type=int, default=27)
    parser.add_argument("--rows", type=int, default=17)
    parser.add_argument("--out", help="folder for summary.txt and drc_wiring.json")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args(argv)
    if args.self_test:
        return 0 if self_test() else 1
    if not (args.def_file and args.lef and args.draws and args.checked):
        parser.error("--def, --lef, --draws and --checked are needed")
    try:
        text, data = analyze(args)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1
    print(text, end="")
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "summary.txt"), "w") as handle:
            handle.write(text)
        with open(os.path.join(args.out, "drc_wiring.json"), "w") as handle:
            json.dump(data, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
