#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

TOP = "laxfield_ctx"
MODES = {"func": ["ss", "tt", "ff"], "shift": ["ss", "ff"]}
TIMED_CORNERS = ["ss", "ff"]

# A Liberty arc and the routed block's own path may differ by at most this
# much (ps). On the routed block they differed by up to 0.8 ps, where the
# view interpolates its clock-to-output between load points, while a port
# driver counted into the arcs adds 25 ps.
TOLERANCE_PS = 2.0

SESSION_TIMEOUT_S = 900
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}

# Edge and layers of each signal pin, by the first pattern that matches.
PIN_SIDES = [
    (r"lane_", "north", {"M5", "M7"}),
    (r"(noc_|scan_|test_mode)", "west", {"M4", "M6"}),
    (r"(clk_|rst_)", "south", {"M5", "M7"}),
]
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]

failures = 0


def check(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures += 1


def info(name, detail):
    print(f"INFO {name}: {detail}")


class Unparsed(Exception):
    pass


def first(items, count=3):
    items = list(items)
    shown = ", ".join(str(item) for item in items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")


# NETLIST
def netlist_ports(path):
    """{port: direction} of the top module, one entry a bit."""
    text = open(path).read()
    match = re.search(rf"^module {TOP}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise Unparsed(f"no module {TOP}")
    names = [name.strip() for name in match.group(1).split(",")]
    ports = {}
    declared = set()
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", match.group(2), re.M):
        direction, bus, high, low, name = declaration.groups()
        declared.add(name)
        if bus:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if set(names) != declared:
        raise Unparsed(f"ports without a declaration: {first(set(names) ^ declared)}")
    return ports


# LEF
def read_lef(path):
    """Outline, pins with their shapes, and obstructions, in um."""
    lef = {"size": None, "origin": None, "macro": {}, "pins": {}, "obstructions": {}, "design_rule_width": {}}
    state = []
    pin = None
    layer = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        context = state[-1] if state else None
        try:
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and context is None:
                continue
            if keyword == "UNITS" and context is None:
                state.append("UNITS")
            elif keyword == "DATABASE" and context == "UNITS":
                continue
            elif keyword == "MACRO" and context is None:
                if words[1] != TOP:
                    raise Unparsed(f"macro {words[1]}")
                state.append("MACRO")
            elif keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE") and context == "MACRO":
                lef["macro"][keyword] = " ".join(words[1:])
            elif keyword == "ORIGIN" and context == "MACRO":
                lef["origin"] = tuple(float(word) for word in words[1:3])
                if list(lef["origin"]) != [0.0, 0.0]:
                    raise Unparsed("origin away from the die's corner")
            elif keyword == "SIZE" and context == "MACRO":
                lef["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and context == "MACRO":
                pin = words[1]
                lef["pins"][pin] = {"direction": None, "use": None, "shape": None, "shapes": [], "ports": []}
                state.append("PIN")
            elif keyword in ("DIRECTION", "USE") and context == "PIN":
                lef["pins"][pin][keyword.lower()] = words[1]
            elif keyword == "SHAPE" and context == "PIN":
                lef["pins"][pin]["shape"] = words[1]
            elif keyword == "PORT" and context == "PIN":
                state.append("PORT")
                lef["pins"][pin]["ports"].append([])
                layer = None
            elif keyword == "OBS" and context == "MACRO":
                state.append("OBS")
                layer = None
            elif keyword == "LAYER" and context in ("PORT", "OBS"):
                layer = words[1]
                if context == "OBS" and len(words) == 4 and words[2] == "DESIGNRULEWIDTH":
                    lef["design_rule_width"][layer] = float(words[3])
                elif len(words) != 2:
                    raise Unparsed("layer with options")
            elif keyword == "RECT" and context in ("PORT", "OBS") and layer and len(words) == 5:
                box = tuple(float(word) for word in words[1:5])
                if context == "PORT":
                    lef["pins"][pin]["shapes"].append((layer, box))
                    lef["pins"][pin]["ports"][-1].append((layer, box))
                else:
                    lef["obstructions"].setdefault(layer, []).append(box)
            elif keyword == "END":
                if context is None and words[1:] == ["LIBRARY"]:
                    state.append("DONE")
                elif context in ("UNITS", "PORT", "OBS") and len(words) == 1 + (context == "UNITS"):
                    state.pop()
                elif context == "PIN" and words[1:] == [pin]:
                    state.pop()
                elif context == "MACRO" and words[1:] == [TOP]:
                    state.pop()
                else:
                    raise Unparsed("unmatched END")
            else:
                raise Unparsed("unknown statement")
        except (Unparsed, IndexError, ValueError) as error:
            raise Unparsed(f"line {number} ({error}): {line}")
    if state != ["DONE"]:
        raise Unparsed("the file ends inside a section")
    return lef


def pin_side(box, size):
    """The edges of the outline that a pin shape touches."""
    left, bottom, right, top = box
    width, height = size
    sides = set()
    if abs(left) < 1e-6:
        sides.add("west")
    if abs(right - width) < 1e-6:
        sides.add("east")
    if abs(bottom) < 1e-6:
        sides.add("south")
    if abs(top - height) < 1e-6:
        sides.add("north")
    return sides


def reservation(config_path):
    settings = dict(re.findall(r"^export\s+(M7_RESERVED_\w+)\s*\??=\s*(\S+)", open(config_path).read(), re.M))
    return float(settings["M7_RESERVED_OFFSET"]), float(settings["M7_RESERVED_PITCH"])


def m7_rules(tech_lef):
    body = re.search(r"^LAYER M7\s*$(.*?)^END M7\s*$", open(tech_lef).read(), re.M | re.S).group(1)
    width = float(re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M).group(1))
    spacing = float(re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M).group(1))
    return width, spacing


def check_lef(lef, ports, offset, pitch, width, spacing):
    size = lef["size"]
    check("lef_outline", size is not None and size[0] > 0 and size[1] > 0,
          f"{size[0]} x {size[1]} um" if size else "no SIZE")
    if not size:
        return

    # PINS
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    wrong = sorted(name for name in set(signal) & set(ports) if signal[name]["direction"] != ports[name].upper())
    check("lef_pins", not missing and not extra and not wrong,
          f"{len(signal)} signal pins for {len(ports)} ports"
          + (f", missing {first(missing)}" if missing else "") + (f", extra {first(extra)}" if extra else "")
          + (f", wrong direction {first(wrong)}" if wrong else ""))

    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    good = (set(supplies) == set(SUPPLY_PINS)
            and all(supplies[name]["use"] == use for name, use in SUPPLY_PINS.items())
            and all(pin["shapes"] and {layer for layer, _ in pin["shapes"]} == {"M9"} for pin in supplies.values()))
    check("lef_supply", good, ", ".join(f"{name} {pin['use']} {len(pin['shapes'])} shapes on "
                                        f"{'/'.join(sorted({layer for layer, _ in pin['shapes']}))}"
                                        for name, pin in sorted(supplies.items())) or "no supply pins")

    misplaced = []
    for name, pin in signal.items():
        rule = next((rule for rule in PIN_SIDES if re.match(rule[0], name)), None)
        sides = set().union(*(pin_side(box, size) for _, box in pin["shapes"])) if pin["shapes"] else set()
        layers = {layer for layer, _ in pin["shapes"]}
        if rule is None or sides != {rule[1]} or not layers <= rule[2]:
            misplaced.append(f"{name} ({'/'.join(sorted(sides)) or 'inside'}, {'/'.join(sorted(layers)) or 'no shape'})")
    check("lef_pin_sides", not misplaced, f"{len(signal) - len(misplaced)} of {len(signal)} pins on their edge and layers"
          + (f", not {first(misplaced)}" if misplaced else ""))

    # OBSTRUCTIONS
    uncovered = [layer for layer in ROUTING_LAYERS if not lef["obstructions"].get(layer)]
    check("lef_obstructions", not uncovered, f"obstructions on {len(ROUTING_LAYERS) - len(uncovered)} of M1 to M9"
          + (f", none on {', '.join(uncovered)}" if uncovered else ""))

    # M7 RESERVATION
    # A shape may neither touch a reserved track's wire nor come closer to it
    # than the M7 spacing.
    clearance = width / 2 + spacing
    shapes = [("obstruction", box) for box in lef["obstructions"].get("M7", [])]
    shapes += [(name, box) for name, pin in lef["pins"].items() for layer, box in pin["shapes"] if layer == "M7"]
    touching = []
    close = []
    tracks_touched = 0
    for owner, (left, bottom, right, top) in shapes:
        hits = 0
        near = 0
        index = max(0, int((left - clearance - offset) // pitch))
        track = offset + index * pitch
        while track - clearance < right - 1e-9 and track < size[0]:
            if left < track + width / 2 - 1e-9 and right > track - width / 2 + 1e-9:
                hits += 1
            elif left < track + clearance - 1e-9 and right > track - clearance + 1e-9:
                near += 1
            track += pitch
        tracks_touched += hits
        if hits:
            touching.append(f"{owner} at x = {left:.3f} to {right:.3f}")
        elif near:
            close.append(f"{owner} at x = {left:.3f} to {right:.3f}")
    check("lef_reserved_tracks", not touching and not close,
          f"{len(shapes)} M7 shapes, {len(touching)} over {tracks_touched} reserved tracks, "
          f"{len(close)} within the spacing of one" + (f", first {first(touching + close, 1)}" if touching or close else ""))

    # The M7 obstruction must cover the die but for the reserved tracks.
    openings = []
    track = offset
    while track < size[0]:
        openings.append((max(0.0, track - clearance), min(size[0], track + clearance)))
        track += pitch
    covered = sorted((left, right) for left, bottom, right, top in lef["obstructions"].get("M7", [])
                     if bottom <= 1e-6 and top >= size[1] - 1e-6)
    gaps = []
    position = 0.0
    for left, right in covered + [(size[0], size[0])]:
        if left > position + 1e-6:
            gaps.append((position, left))
        position = max(position, right)
    expected = [(left, right) for left, right in openings if right - left > 1e-6]
    unexpected = [gap for gap in gaps if not any(abs(gap[0] - left) < 1e-6 and abs(gap[1] - right) < 1e-6
                                                   for left, right in expected)]
    rule_width = lef["design_rule_width"].get("M7")
    check("lef_m7_cover", not unexpected and len(gaps) == len(expected) and rule_width == width,
          f"{len(covered)} full-height M7 obstructions leave {len(gaps)} openings for {len(expected)} reserved tracks, "
          f"design rule width {rule_width}"
          + (f", other openings at x = {first(f'{left:.3f}' for left, _ in unexpected)}" if unexpected else ""))


# REFERENCE LEF
def shape_text(shape):
    layer, box = shape
    return f"{layer} {' '.join(f'{value:g}' for value in box)}"


def shapes_text(shapes):
    return ", ".join(shape_text(shape) for shape in shapes[:2]) + (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


def lef_differences(view, reference):
    """Every difference of the view's abstract from the reference, in the
    reference's order: outline, pins, then obstructions."""
    differences = []

    # OUTLINE
    header = [("SIZE", view["size"], reference["size"]), ("ORIGIN", view["origin"], reference["origin"])]
    header += [(keyword, view["macro"].get(keyword), reference["macro"].get(keyword))
               for keyword in sorted(set(view["macro"]) | set(reference["macro"]))]
    for name, ours, theirs in header:
        if ours != theirs:
            differences.append(f"{name} {theirs} in the reference, {ours} in the view")

    # PINS
    for name, pin in reference["pins"].items():
        other = view["pins"].get(name)
        if other is None:
            differences.append(f"pin {name} not in the view")
            continue
        for field in ("direction", "use", "shape"):
            if pin[field] != other[field]:
                differences.append(f"pin {name} {field.upper()} {pin[field]} in the reference, {other[field]} in the view")
        if sorted(map(sorted, pin["ports"])) != sorted(map(sorted, other["ports"])):
            only_reference = sorted(set(pin["shapes"]) - set(other["shapes"]))
            only_view = sorted(set(other["shapes"]) - set(pin["shapes"]))
            if only_reference or only_view:
                differences.append(f"pin {name} {shapes_text(only_reference) or 'no other shape'} in the reference, "
                                   f"{shapes_text(only_view) or 'no other shape'} in the view")
            else:
                differences.append(f"pin {name} has its shapes in {len(pin['ports'])} ports in the reference, "
                                   f"{len(other['ports'])} in the view")
    differences += [f"pin {name} not in the reference" for name in view["pins"] if name not in reference["pins"]]

    # OBSTRUCTIONS
    # Only the routing layers are compared. The abstract also blocks the
    # implant layers of the threshold voltages in use, and the top never
    # routes on those.
    for layer in ROUTING_LAYERS:
        ours = sorted(view["obstructions"].get(layer, []))
        theirs = sorted(reference["obstructions"].get(layer, []))
        if ours != theirs:
            only_reference = [(layer, box) for box in sorted(set(theirs) - set(ours))]
            only_view = [(layer, box) for box in sorted(set(ours) - set(theirs))]
            differences.append(f"obstruction {len(theirs)} rectangles on {layer} in the reference, {len(ours)} in the view"
                               + (f", {shapes_text(only_reference)} only in the reference" if only_reference else "")
                               + (f", {shapes_text(only_view)} only in the view" if only_view else ""))
    for layer in ROUTING_LAYERS:
        ours = view["design_rule_width"].get(layer)
        theirs = reference["design_rule_width"].get(layer)
        if ours != theirs:
            differences.append(f"obstruction {layer} DESIGNRULEWIDTH {theirs} in the reference, {ours} in the view")
    return differences


def compare_reference(lef, path, work):
    """The abstract against a released one, which the cluster top already
    holds: the same outline, pins, supplies and obstructions, exactly."""
    name = "lef_against_reference"
    try:
        reference = read_lef(path)
    except (Unparsed, OSError, UnicodeDecodeError) as error:
        check(name, False, f"reference {path} could not be read: {error}")
        return
    supplies = {pin: each for pin, each in reference["pins"].items() if each["use"] in ("POWER", "GROUND")}
    signal = {pin: each for pin, each in reference["pins"].items() if pin not in supplies}
    if reference["size"] is None or not signal or not supplies:
        check(name, False, f"reference {path} holds no outline, signal pins or supply pins")
        return
    if lef is None:
        check(name, False, "the view's abstract could not be read")
        return

    differences = lef_differences(lef, reference)
    listing = os.path.join(work, "lef_against_reference.txt")
    with open(listing, "w") as file:
        file.write("".join(f"{line}\n" for line in differences))
    if differences:
        check(name, False, f"{len(differences)} difference{'s' if len(differences) > 1 else ''} from {path}, "
              f"first {differences[0]} (all in {listing})")
        return
    check(name, True, f"equal to {path}: outline {reference['size'][0]:g} x {reference['size'][1]:g} um, "
          f"{len(signal)} signal pins with {sum(len(each['shapes']) for each in signal.values())} shapes, "
          f"{len(supplies)} supply pins with {sum(len(each['shapes']) for each in supplies.values())} shapes, "
          f"{sum(len(reference['obstructions'].get(layer, [])) for layer in ROUTING_LAYERS)} obstructions on M1 to M9, "
          f"{len(reference['obstructions'].get('M7', []))} of them on M7")


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def tokens(text):
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Unparsed(f"line {line}: {text[position:match.start()][:40]!r}")
        value = match.group(0)
        position = match.end()
        if value[0].isspace() or value.startswith("/*") or value.startswith("\\"):
            line += value.count("\n")
            continue
        yield line, value
    if position != len(text):
        raise Unparsed(f"line {line}: {text[position:][:40]!r}")


def parse_liberty(path):
    """The library as nested groups: (name, arguments, attributes, children)."""
    stream = list(tokens(open(path).read()))
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(stream) or stream[index][1] != value:
            where = stream[index][0] if index < len(stream) else "end"
            raise Unparsed(f"line {where}: expected {value!r}")
        index += 1

    def values_until(end):
        nonlocal index
        values = []
        while index < len(stream) and stream[index][1] != end:
            if stream[index][1] != ",":
                values.append(stream[index][1].strip('"'))
            index += 1
        expect(end)
        return values

    def group(name, arguments):
        nonlocal index
        attributes = {}
        children = []
        while True:
            if index >= len(stream):
                raise Unparsed("the file ends inside a group")
            line, word = stream[index]
            if word == "}":
                index += 1
                return (name, arguments, attributes, children)
            index += 1
            if index < len(stream) and stream[index][1] == ":":
                index += 1
                attributes[word] = stream[index][1].strip('"')
                index += 1
                expect(";")
            elif index < len(stream) and stream[index][1] == "(":
                index += 1
                values = values_until(")")
                if index < len(stream) and stream[index][1] == "{":
                    index += 1
                    children.append(group(word, values))
                else:
                    expect(";")
                    attributes.setdefault(word, values)
            else:
                raise Unparsed(f"line {line}: {word}")

    if not stream or stream[0][1] != "library":
        raise Unparsed("no library group")
    index = 1
    expect("(")
    arguments = values_until(")")
    expect("{")
    library = group("library", arguments)
    if index != len(stream):
        raise Unparsed(f"line {stream[index][0]}: text after the library")
    return library


def children(group, name):
    return [child for child in group[3] if child[0] == name]


def liberty_cell(library):
    cells = [cell for cell in children(library, "cell") if cell[1] == [TOP]]
    if len(cells) != 1:
        raise Unparsed(f"no single cell {TOP}")
    cell = cells[0]
    pins = {}
    for pin in children(cell, "pin"):
        pins[pin[1][0]] = pin
    for bus in children(cell, "bus"):
        for pin in children(bus, "pin"):
            pins[pin[1][0]] = (pin[0], pin[1], {**{"direction": bus[2].get("direction")}, **pin[2]}, pin[3])
    supplies = {pin[1][0]: pin[2].get("pg_type") for pin in children(cell, "pg_pin")}
    return pins, supplies


def arcs(pin):
    """(timing_type, related_pin, largest value) of each timing group."""
    found = []
    for timing in children(pin, "timing"):
        largest = None
        for table in timing[3]:
            for value in table[2].get("values", []):
                numbers = [float(number) for number in value.split(",") if number.strip()]
                largest = max([largest] + numbers) if largest is not None else max(numbers)
        found.append((timing[2].get("timing_type"), timing[2].get("related_pin"), largest))
    return found


# SDC
PORTS = r"(\[get_ports \{[^{}]*\}\]|\[get_ports [^\s{}\[\]]+\]|\[all_inputs\]|\[all_outputs\])"


def sdc_expectations(path, ports):
    """Clock of each timed input and output, ports held by case analysis,
    ports without a hold check, and ports under a maximum delay."""
    text = open(path).read()
    clocks = dict(re.findall(r"^create_clock -name (\w+) .*\[get_ports (\w+)\]", text, re.M))

    def expand(patterns):
        if patterns in ("[all_inputs]", "[all_outputs]"):
            wanted = "input" if patterns == "[all_inputs]" else "output"
            return {port for port, direction in ports.items() if direction == wanted}
        words = re.match(r"\[get_ports \{?([^{}]*?)\}?\]$", patterns).group(1).split()
        found = set()
        for word in words:
            pattern = re.compile("^" + re.escape(word).replace(r"\*", ".*") + "$")
            matched = {port for port in ports if pattern.match(port)}
            if not matched:
                raise Unparsed(f"{word} matches no port")
            found |= matched
        return found

    delays = {"input": {}, "output": {}}
    for kind, clock, objects in re.findall(rf"^set_(input|output)_delay -clock (\w+) .*?{PORTS}$", text, re.M):
        for port in expand(objects):
            delays[kind][port] = clock
    held = set()
    for objects in re.findall(rf"^set_case_analysis \S+ {PORTS}$", text, re.M):
        held |= expand(objects)
    no_hold = set()
    for objects in re.findall(rf"^set_false_path -hold -from {PORTS}$", text, re.M):
        no_hold |= expand(objects)
    bounded = set()
    for objects in re.findall(rf"^set_max_delay .*-from {PORTS}$", text, re.M):
        bounded |= expand(objects)
    return clocks, delays, held, no_hold, bounded


def check_sdc(mode, path):
    text = open(path).read()
    bare = re.sub(r"\{[^{}]*\}", "{}", text)
    problems = []
    if re.search(r"^\s*source\b", text, re.M):
        problems.append("sources a file")
    if "$" in bare or "at_mean_arrival" in text:
        problems.append("uses a Tcl variable or procedure")
    references = re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", text)
    check(f"sdc_{mode}", not problems and references,
          f"{len(text.splitlines())} lines, {len(set(references))} reference registers"
          + (f", {', '.join(problems)}" if problems else ""))


# TIMING SESSIONS
def run_session(command, environment, log):
    with open(log, "w") as output:
        try:
            result = subprocess.run(shlex.split(command) + [os.path.abspath(os.path.join(os.path.dirname(__file__), "check_views.tcl"))],
                                    env={**os.environ, **environment}, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            return f"no result after {SESSION_TIMEOUT_S} s"
    results = environment["CHECK_RESULTS"]
    if result.returncode != 0 or not os.path.exists(results):
        return f"exit {result.returncode}, see {log}"
    lines = open(results).read().splitlines()
    if not lines or lines[-1] != "end":
        return f"{results} is cut short"
    return lines[:-1]


def sample_ports(delays, held, bounded):
    """The lowest, middle and highest bit of each bus, and each single port,
    among the ports that the mode times against one clock."""
    groups = {}
    for direction in ("input", "output"):
        for port, clock in delays[direction].items():
            if port in held or port in bounded:
                continue
            match = re.match(r"(\w+)\[(\d+)\]$", port)
            base, bit = (match.group(1), int(match.group(2))) if match else (port, 0)
            groups.setdefault((direction, clock, base), []).append((bit, port))
    sample = []
    for key in sorted(groups):
        bits = sorted(groups[key])
        for position in sorted({0, len(bits) // 2, len(bits) - 1}):
            sample.append((key[0], bits[position][1]))
    return sample


def wrapper(ports, path):
    """A top that holds the block's Liberty cell alone, with the same ports."""
    buses = {}
    for port, direction in ports.items():
        match = re.match(r"(\w+)\[(\d+)\]$", port)
        base, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        buses.setdefault(base, [direction, []])[1].append(bit)
    lines = [f"module {TOP}_alone ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits[0] is not None else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    lines += [f"  {TOP} block ({connections});", "endmodule", ""]
    open(path, "w").write("\n".join(lines))


def compare_sdc(path, view_sdc, sample, delays, derate_filter):
    """Clocks, case analysis, loads and derates of the mode, with a zero
    delay on each sampled port against its clock and no driving cell."""
    keep = []
    for line in open(view_sdc).read().splitlines():
        if re.match(r"(create_clock|set_clock_uncertainty|set_case_analysis|set_load) ", line):
            keep.append(line)
        elif line.startswith("set_timing_derate ") and derate_filter(line):
            keep.append(line)
    for direction, port in sample:
        kind = "input" if direction == "input" else "output"
        keep.append(f"set_{kind}_delay 0 -clock {delays[kind][port]} [get_ports {{{port}}}]")
    open(path, "w").write("\n".join(keep) + "\n")


def compare_timing(mode, corner, args, views, ports, delays, held, bounded, work):
    sample = sample_ports(delays, held, bounded)
    if not sample:
        check(f"timing_{mode}_{corner}", False, "no port is timed against a clock")
        return []
    view_sdc = os.path.join(views, f"{TOP}_{mode}.sdc")
    ports_file = os.path.join(work, f"ports_{mode}.txt")
    open(ports_file, "w").write("".join(f"{direction} {port}\n" for direction, port in sample))

    # The routed block carries every derate of the mode. The Liberty view
    # gets only the derates that the top puts on every cell, because its
    # setup and hold arcs already hold the block's own.
    flat_sdc = os.path.join(work, f"compare_{mode}_block.sdc")
    model_sdc = os.path.join(work, f"compare_{mode}_view.sdc")
    compare_sdc(flat_sdc, view_sdc, sample, delays, lambda line: True)
    compare_sdc(model_sdc, view_sdc, sample, delays, lambda line: "[" not in line)
    alone = os.path.join(work, f"{TOP}_alone.v")
    wrapper(ports, alone)

    sides = {
        "block": (args.flat_timer, {
            "CHECK_LIBS": getattr(args, f"libs_{corner}"), "CHECK_NETLIST": os.path.join(views, f"{TOP}.v"),
            "CHECK_TOP": TOP, "CHECK_SPEF": os.path.join(views, f"{TOP}_{corner}.spef"), "CHECK_SDC": flat_sdc}),
        "view": (args.model_timer, {
            "CHECK_LIBS": os.path.join(views, f"{TOP}_{mode}_{corner}.lib"), "CHECK_NETLIST": alone,
            "CHECK_TOP": f"{TOP}_alone", "CHECK_SDC": model_sdc}),
    }
    results = {}
    for side, (command, environment) in sides.items():
        environment = {**environment, "CHECK_PORTS": ports_file,
                       "CHECK_RESULTS": os.path.join(work, f"slack_{mode}_{corner}_{side}.txt")}
        lines = run_session(command, environment, os.path.join(work, f"slack_{mode}_{corner}_{side}.log"))
        if isinstance(lines, str):
            check(f"timing_{mode}_{corner}", False, f"the {side} session failed: {lines}")
            return []
        slacks = {}
        for line in lines:
            words = line.split()
            if len(words) < 3 or words[2] != "none" and (len(words) != 4 or not re.match(r"-?[\d.]+(e[-+]?\d+)?$", words[2])):
                check(f"timing_{mode}_{corner}", False, f"unparsed line of the {side} session: {line}")
                return []
            slacks[(words[0], words[1])] = None if words[2] == "none" else float(words[2])
        results[side] = slacks

    differences = []
    missing = []
    outside = []
    for direction, port in sample:
        for side in ("max", "min"):
            block = results["block"].get((port, side))
            view = results["view"].get((port, side))
            if block is None or view is None:
                missing.append(f"{port} {side} ({'block' if block is None else 'view'})")
                continue
            difference = view - block
            differences.append((abs(difference), difference, port, side))
            if abs(difference) > TOLERANCE_PS:
                outside.append(f"{port} {side} {difference:+.2f} ps")
    worst = max(differences) if differences else None
    check(f"timing_{mode}_{corner}", not missing and not outside and differences,
          f"{len(differences)} port paths, view minus block at most "
          + (f"{worst[1]:+.2f} ps ({worst[2]} {worst[3]})" if worst else "none")
          + f" against {TOLERANCE_PS} ps"
          + (f", outside {first(outside)}" if outside else "") + (f", no path {first(missing)}" if missing else ""))
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--flat-timer", required=True)
    parser.add_argument("--model-timer", required=True)
    parser.add_argument("--libs-ss", required=True)
    parser.add_argument("--libs-ff", required=True)
    parser.add_argument("--reference-lef")
    args = parser.parse_args()
    views = os.path.abspath(args.views)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # FILES
    files = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v"]
    files += [f"{TOP}_{corner}.spef" for corner in ("ss", "tt", "ff")]
    files += [f"{TOP}_{mode}.sdc" for mode in MODES]
    files += [f"{TOP}_{mode}_{corner}.lib" for mode, corners in MODES.items() for corner in corners]
    absent = [name for name in files if not os.path.isfile(os.path.join(views, name))
              or os.path.getsize(os.path.join(views, name)) == 0]
    check("files", not absent, f"{len(files) - len(absent)} of {len(files)} views present"
          + (f", missing or empty {first(absent)}" if absent else ""))

    def readable(name, reader, *arguments):
        path = os.path.join(views, name)
        if name in absent:
            return None
        try:
            return reader(path, *arguments)
        except (Unparsed, OSError, UnicodeDecodeError) as error:
            check(f"parse {name}", False, str(error))
            return None

    ports = readable(f"{TOP}.v", netlist_ports)
    if ports is None:
        check("netlist", False, "no ports to compare the views with")
        return finish()
    inputs = sum(1 for direction in ports.values() if direction == "input")
    info("netlist", f"{len(ports)} ports, {inputs} inputs, {len(ports) - inputs} outputs")

    # LEF ABSTRACT
    lef = readable(f"{TOP}.lef", read_lef)
    offset, pitch = reservation(args.config)
    width, spacing = m7_rules(args.tech_lef)
    if lef is not None:
        check_lef(lef, ports, offset, pitch, width, spacing)
    if args.reference_lef is not None:
        compare_reference(lef, args.reference_lef, work)

    # CONSTRAINTS
    expectations = {}
    for mode in MODES:
        name = f"{TOP}_{mode}.sdc"
        if name in absent:
            continue
        check_sdc(mode, os.path.join(views, name))
        expectations[mode] = readable(name, sdc_expectations, ports)

    # LIBERTY VIEWS
    largest_output = {}
    for mode, corners in MODES.items():
        for corner in corners:
            name = f"{TOP}_{mode}_{corner}.lib"
            library = readable(name, parse_liberty)
            if library is None:
                continue
            try:
                pins, supplies = liberty_cell(library)
            except Unparsed as error:
                check(f"parse {name}", False, str(error))
                continue
            directions = {pin: group[2].get("direction") for pin, group in pins.items()}
            missing = sorted(set(ports) - set(pins))
            extra = sorted(set(pins) - set(ports))
            wrong = sorted(pin for pin in set(pins) & set(ports) if directions[pin] != ports[pin])
            good = not missing and not extra and not wrong and supplies == {"VDD": "primary_power", "VSS": "primary_ground"}
            check(f"lib_pins_{mode}_{corner}", good, f"{len(pins)} pins for {len(ports)} ports, supplies {sorted(supplies)}"
                  + (f", missing {first(missing)}" if missing else "") + (f", extra {first(extra)}" if extra else "")
                  + (f", wrong direction {first(wrong)}" if wrong else ""))

            if expectations.get(mode) is None:
                check(f"lib_arcs_{mode}_{corner}", False, "the mode's constraints could not be read")
                continue
            clocks, delays, held, no_hold, bounded = expectations[mode]
            lacking = []
            counted = 0
            for port, clock in sorted(delays["input"].items()):
                if port in held or port not in pins:
                    continue
                found = {(kind, related) for kind, related, _ in arcs(pins[port])}
                wanted = {("setup_rising", clocks.get(clock))}
                if port not in no_hold:
                    wanted.add(("hold_rising", clocks.get(clock)))
                counted += len(wanted)
                lacking += [f"{port} {kind}" for kind, _ in sorted(wanted - found)]
            for port, clock in sorted(delays["output"].items()):
                if port not in pins:
                    continue
                found = [value for kind, related, value in arcs(pins[port])
                         if kind == "rising_edge" and related == clocks.get(clock)]
                counted += 1
                if not found:
                    lacking.append(f"{port} rising_edge")
                else:
                    largest_output[(mode, corner, port)] = max(found)
            check(f"lib_arcs_{mode}_{corner}", not lacking and counted > 0,
                  f"{counted - len(lacking)} of {counted} port arcs against the mode's clocks"
                  + (f", lacking {first(lacking)}" if lacking else ""))

    # The slowest corner must give the longest clock-to-output on every output.
    for mode, corners in MODES.items():
        outputs = {port for (each, _, port) in largest_output if each == mode}
        inverted = [port for port in sorted(outputs)
                    if all((mode, corner, port) in largest_output for corner in corners)
                    and not all(largest_output[(mode, slower, port)] > largest_output[(mode, faster, port)]
                                for slower, faster in zip(corners, corners[1:]))]
        complete = all((mode, corner, port) in largest_output for corner in corners for port in outputs)
        check(f"lib_corners_{mode}", outputs and complete and not inverted,
              f"{len(outputs) - len(inverted)} of {len(outputs)} outputs slower at "
              f"{' than at '.join(corner.upper() for corner in corners)}"
              + (f", not {first(inverted)}" if inverted else "") + ("" if complete else ", some corners lack arcs"))

    # TIMING AGAINST THE ROUTED BLOCK
    timed_inputs = [f"{TOP}.v"] + [f"{TOP}_{corner}.spef" for corner in TIMED_CORNERS]
    everything = []
    for mode in MODES:
        if expectations.get(mode) is None:
            continue
        clocks, delays, held, no_hold, bounded = expectations[mode]
        for corner in TIMED_CORNERS:
            needed = timed_inputs + [f"{TOP}_{mode}_{corner}.lib"]
            if any(name in absent for name in needed):
                check(f"timing_{mode}_{corner}", False, f"missing {first(name for name in needed if name in absent)}")
                continue
            everything += compare_timing(mode, corner, args, views, ports, delays, held, bounded, work)
        # The hand-off constraints must read on the hand-off netlist as they
        # stand, and give setup at SS and hold at FF.
        worst = {}
        problems = []
        for corner, side in (("ss", "max"), ("ff", "min")):
            if f"{TOP}_{corner}.spef" in absent:
                problems.append(f"no {corner.upper()} parasitics")
                continue
            environment = {"CHECK_LIBS": getattr(args, f"libs_{corner}"), "CHECK_NETLIST": os.path.join(views, f"{TOP}.v"),
                           "CHECK_TOP": TOP, "CHECK_SPEF": os.path.join(views, f"{TOP}_{corner}.spef"),
                           "CHECK_SDC": os.path.join(views, f"{TOP}_{mode}.sdc"),
                           "CHECK_RESULTS": os.path.join(work, f"worst_{mode}_{corner}.txt")}
            log = os.path.join(work, f"worst_{mode}_{corner}.log")
            lines = run_session(args.flat_timer, environment, log)
            if isinstance(lines, str):
                problems.append(lines)
                continue
            problems += [line.strip() for line in open(log) if re.search(r"^\[ERROR|not found", line)]
            found = dict(line.split()[1:3] for line in lines if line.startswith("worst "))
            if side not in found:
                problems.append(f"no worst {side} slack at {corner.upper()}")
                continue
            worst[side] = float(found[side])
        findings = [f"worst {'setup at SS' if side == 'max' else 'hold at FF'} {value:+.1f} ps" for side, value in worst.items()]
        check(f"sdc_reads_{mode}", not problems, ", ".join(findings + ([first(problems, 1)] if problems else [])))
    if everything:
        info("timing", f"{len(everything)} comparisons, largest difference {max(everything)[0]:.2f} ps, "
             f"mean {sum(item[0] for item in everything) / len(everything):.2f} ps")
    return finish()


def finish():
    if failures:
        print(f"View check: {failures} failed")
        return 1
    print("View check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
