#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
instances = list(re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M))


def pins(body):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)", body, re.S)}


# Walk back from the port through buffers and inverters to the flop.
net = "lane_save_ready[0]"
flop = None
for _ in range(20):
    driver = next((match for match in instances
                   if any(pin in ("Y", "QN") and value == net for pin, value in pins(match.group(3)).items())), None)
    if driver is None:
        sys.exit(f"no driver found for {net}")
    connections = pins(driver.group(3))
    if driver.group(1).startswith(("SDFH", "DFFH")):
        flop = driver
        break
    net = connections["A"]
if flop is None:
    sys.exit("no flop behind lane_save_ready[0]")

# D from its own QN: from an unknown start the flop stays unknown.
connections = pins(flop.group(3))
body = re.sub(r"\.D\((.*?)\)", f".D({connections['QN']})", flop.group(3), count=1, flags=re.S)
text = text[:flop.start(3)] + body + text[flop.end(3):]
open(target, "w").write(text)
print(f"{flop.group(2)} now toggles from its own output")
