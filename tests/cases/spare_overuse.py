#!/usr/bin/env python3
"""Bad input for the spare count: a netlist copy in which 31 spare gates and 5
spare flops take a new input net, with a record that gives them all to one
change, and one more rewired spare that no change claims."""
import re
import sys

source, netlist, record = sys.argv[1:4]
text = open(source).read()
gates = []
flops = []
pattern = re.compile(r"(\n\s*\w+\s+(spare_\d+_(\w+))\s*\()(.*?\);)", re.S)


def rewire(match):
    name, role, pins = match.group(2), match.group(3), match.group(4)
    chosen = flops if role.startswith("flop") else gates
    limit = 5 if chosen is flops else 32
    if len(chosen) >= limit or not re.search(r"\(spare_\d+_low\)", pins):
        return match.group(0)
    chosen.append(name)
    return match.group(1) + re.sub(r"\(spare_\d+_low\)", "(clk)", pins, count=1)


cut = pattern.sub(rewire, text)
if len(gates) < 32 or len(flops) < 5:
    sys.exit(f"spare_overuse: only {len(gates)} gates and {len(flops)} flops found in {source}")
open(netlist, "w").write(cut)
with open(record, "w") as out:
    out.write("signature\n")
    out.write(" ".join(["threshold"] + gates[:31] + flops) + "\n")
