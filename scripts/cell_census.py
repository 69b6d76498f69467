#!/usr/bin/env python3
"""Count a level's placed cells by what put them there, from a netlist or a DEF."""

import argparse
import collections
import re
import sys

# Not counted as placed cells, by master
UNCOUNTED = [
    ("fill", re.compile(r"^FILLER")),
    ("taps and end caps", re.compile(r"^TAPCELL")),
]

# Kinds by instance name, first match wins. The names are those that the
# layout scripts and the repair commands give their cells.
KINDS = [
    ("spares", re.compile(r"^spare\d+_")),
    ("repeaters", re.compile(r"^repeater\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("clock tree", re.compile(r"^(clock_|clkbuf_)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(load_slew|max_length|wire|rebuffer|split|slew_mend)\d*$")),
]
LOGIC = "synthesized logic"

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def verilog_instances(path):
    with open(path) as netlist:
        for line in netlist:
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in VERILOG_KEYWORDS:
                yield match.group(2).lstrip("\\"), match.group(1)


def def_instances(path):
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    yield match.group(1).replace("\\", ""), match.group(2)


def kind_of(name, master, macros):
    if master in macros:
        return "macros"
    for kind, pattern in UNCOUNTED:
        if pattern.match(master):
            return kind
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    return LOGIC


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--macro", action="append", default=[], help="master counted apart, such as a partition")
    parser.add_argument("--masters", action="store_true", help="also give the masters of each kind")
    args = parser.parse_args()

    instances = def_instances(args.design) if args.design.endswith(".def") else verilog_instances(args.design)
    counts = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    for name, master in instances:
        kind = kind_of(name, master, set(args.macro))
        counts[kind] += 1
        masters[kind][master] += 1
    if not counts:
        sys.exit(f"cell_census: no instances read from {args.design}")

    placed = sum(count for kind, count in counts.items()
                 if kind not in ("macros", *[uncounted for uncounted, _ in UNCOUNTED]))
    print(f"cell_census: {args.design}")
    for kind in [LOGIC, *[kind for kind, _ in KINDS]]:
        print(f"{kind:20s} {counts[kind]:8d}")
    print(f"{'placed cells':20s} {placed:8d}")
    for kind in ["macros", *[kind for kind, _ in UNCOUNTED]]:
        print(f"{kind + ' (apart)':20s} {counts[kind]:8d}")
    if args.masters:
        for kind in sorted(masters):
            top = ", ".join(f"{master} {count}" for master, count in masters[kind].most_common(6))
            print(f"  {kind}: {top}")


if __name__ == "__main__":
    main()
