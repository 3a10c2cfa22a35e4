"""Write a copy of a netlist with one clock gate's enable spoiled.

A bad input for the equivalence proof of a gated netlist: the enable pin
(ENA) of the named gate instance is tied high, so that its registers load
in every cycle, or inverted through an inverter of the kit. The proof must
fail on the copy. The script fails when the instance or its enable pin is
not found exactly once.

    equiv_case.py NETLIST COPY INSTANCE {high,invert}
"""
import re
import sys

INVERTER = "INVx1_ASAP7_75t_R"


def fail(message):
    print(f"FAIL equiv_case: {message}")
    sys.exit(1)


if len(sys.argv) != 5 or sys.argv[4] not in ("high", "invert"):
    fail("usage: equiv_case.py NETLIST COPY INSTANCE {high,invert}")
source, copy, instance, fault = sys.argv[1:]
text = open(source).read()

# A netlist writer may escape any name, with a space after it, and must
# escape one with characters outside a plain identifier.
names = ["\\" + instance + " "]
if re.fullmatch(r"[A-Za-z_][\w$]*", instance):
    names.append(instance)
found = []
for name in names:
    pattern = re.compile(r"(\n\s*\w+\s+" + re.escape(name) + r"\s*\()([^;]*?)(\);)", re.S)
    found += list(pattern.finditer(text))
if len(found) != 1:
    fail(f"instance {instance} found {len(found)} times in {source}")
match = found[0]
ports = match.group(2)
enable = list(re.finditer(r"\.ENA\(\s*([^()]*?)\s*\)", ports))
if len(enable) != 1:
    fail(f"instance {instance} has {len(enable)} ENA connections")
net = enable[0].group(1)

# The inverter's output wire is declared ahead of the spoiled instance.
if fault == "high":
    spoiled = ports[: enable[0].start()] + ".ENA(1'b1)" + ports[enable[0].end():]
    declaration = ""
    extra = ""
else:
    spoiled = ports[: enable[0].start()] + ".ENA(equiv_case_enable_n)" + ports[enable[0].end():]
    declaration = "\n  wire equiv_case_enable_n;"
    extra = f"  {INVERTER} equiv_case_inverter (.A({net} ), .Y(equiv_case_enable_n));\n"

text = text[: match.start(1)] + declaration + match.group(1) + spoiled + text[match.end(2):]
end = text.rfind("endmodule")
if end < 0:
    fail(f"no endmodule in {source}")
text = text[:end] + extra + text[end:]
open(copy, "w").write(text)
print(f"equiv_case: {instance} enable {net} {'tied high' if fault == 'high' else 'inverted'} in {copy}")
