#!/usr/bin/env python3
"""Stomp mask check: every stomp register bit is fed by its own kept inverter.

Revision B changes the stomp mask by rewiring the D pins of the 16 bits whose
signature bit is 0 from the inverter's output to its input, so each inverter
must still exist in the netlist and drive exactly one flop's D pin.
"""
import re
import sys

EXPECTED = 64

if len(sys.argv) != 2:
    sys.exit("usage: check_stomp_mask.py NETLIST")

try:
    text = open(sys.argv[1]).read()
except OSError as error:
    sys.exit(f"check_stomp_mask: FAIL  cannot read the netlist: {error}")

cells = re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S)
loads = {}
for master, name, pins in cells:
    for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", pins):
        if pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
            loads.setdefault(net.strip(), []).append((master, name, pin))

failures = []
inverters = [(master, name, pins) for master, name, pins in cells if re.search(r"u_stomp_mask\.u_inv_\d+", name)]
if len(inverters) != EXPECTED:
    failures.append(f"{len(inverters)} stomp mask inverters, {EXPECTED} expected")
for master, name, pins in inverters:
    if not master.startswith("INV"):
        failures.append(f"{name} is a {master}, not an inverter")
        continue
    output = re.search(r"\.Y\(([^()]*?)\)", pins)
    sinks = loads.get(output.group(1).strip(), []) if output else []
    if len(sinks) != 1 or not re.match(r"S?DF", sinks[0][0]) or sinks[0][2] != "D":
        failures.append(f"{name} drives {sinks or 'nothing'}, not one flop's D pin")

for failure in failures:
    print(f"check_stomp_mask: FAIL  {failure}")
if failures:
    sys.exit(1)
print(f"check_stomp_mask: PASS  {len(inverters)} kept inverters, each driving one stomp flop's D pin")
