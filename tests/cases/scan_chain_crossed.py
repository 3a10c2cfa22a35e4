#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The first scan flop in the file shifts from scan_in[3], which then feeds
# two chains, and the chain that held the flop is cut behind it.
match = re.search(r"SDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit("no scan flop in the netlist")
body = re.sub(r"\.SI\((.*?)\)", ".SI(scan_in[3])", match.group(2), count=1, flags=re.S)
text = text[:match.start(2)] + body + text[match.end(2):]
open(target, "w").write(text)
print(f"{match.group(1)} now shifts from scan_in[3]")
