#!/usr/bin/env python3
"""Spare cells used by each change of a metal-only ECO: spare_use.py OLD.v NEW.v RECORD

RECORD has a line for each change, its name followed by the spare cells it
claims. A spare cell is used where any of its connections differs between the
two netlists. Fails above 30 gates or 4 flops for a change, and on a used spare
that no change claims.
"""
import re
import sys

GATE_LIMIT = 30
FLOP_LIMIT = 4
SPARE = re.compile(r"spare_\d+_\w+$")

if len(sys.argv) != 4:
    sys.exit("usage: spare_use.py OLD.v NEW.v RECORD")


def spares(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"spare_use: FAIL  cannot read {path}: {error}")
    found = {}
    for master, name, pins in re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        name = name.lstrip("\\")
        if SPARE.match(name):
            connections = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins))
            found[name] = (master, connections)
    if not found:
        sys.exit(f"spare_use: FAIL  no spare cells in {path}")
    return found


old = spares(sys.argv[1])
new = spares(sys.argv[2])
used = {name for name in old.keys() | new.keys() if old.get(name) != new.get(name)}

claims = {}
try:
    for line in open(sys.argv[3]):
        words = line.split()
        if words:
            claims[words[0]] = set(words[1:])
except OSError as error:
    sys.exit(f"spare_use: FAIL  cannot read {sys.argv[3]}: {error}")
if not claims:
    sys.exit(f"spare_use: FAIL  {sys.argv[3]} names no change")

failures = []
print(f"{'change':<12} {'gates':>6} {'flops':>6}")
for change, claimed in claims.items():
    cells = claimed & used
    flops = sorted(name for name in cells if re.match(r"S?DF", (new.get(name) or old[name])[0]))
    gates = len(cells) - len(flops)
    print(f"{change:<12} {gates:>6} {len(flops):>6}")
    for name in sorted(claimed - used):
        print(f"spare_use: note  {change} claims {name}, whose connections are unchanged")
    if gates > GATE_LIMIT:
        failures.append(f"{change} uses {gates} spare gates, more than {GATE_LIMIT}")
    if len(flops) > FLOP_LIMIT:
        failures.append(f"{change} uses {len(flops)} spare flops, more than {FLOP_LIMIT}")
unclaimed = sorted(used - set().union(*claims.values()))
if unclaimed:
    failures.append(f"{len(unclaimed)} used spare cells that no change claims: {' '.join(unclaimed[:10])}")

for failure in failures:
    print(f"spare_use: FAIL  {failure}")
if failures:
    sys.exit(1)
print(f"spare_use: PASS  {len(used)} of {len(new)} spare cells used")
