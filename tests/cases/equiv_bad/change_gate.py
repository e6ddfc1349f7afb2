#!/usr/bin/env python3
# Netlist with one gate changed

import re
import sys

source_netlist, changed_netlist = sys.argv[1], sys.argv[2]
port = sys.argv[3] if len(sys.argv) > 3 else "block_lock[0]"
text = open(source_netlist).read()

# Find the port buffer of the output and the net into it
buffer = re.search(r"^ *BUF\w+ \S+ \(\.A\(([^()]+)\),\s*\.Y\(" + re.escape(port) + r"\)\);", text, re.M)
if not buffer:
    sys.exit(f"change_gate: no port buffer drives {port}")
net = buffer.group(1)

# Turn the inverter that drives that net into a buffer, so the output is inverted
inverter = re.search(r"^( *)(INV\w+?_ASAP7_75t_[A-Z]+)( \S+ \(\.A\([^()]+\),\s*\.Y\(" + re.escape(net) + r"\)\);)", text, re.M)
if not inverter:
    sys.exit(f"change_gate: no inverter drives {net}")
indent, cell, rest = inverter.groups()
name = rest.split()[0]
text = text[:inverter.start()] + indent + "BUFx2_ASAP7_75t_R" + rest + text[inverter.end():]
open(changed_netlist, "w").write(text)
print(f"change_gate: {name} ({cell}) into {port} is now BUFx2_ASAP7_75t_R")
