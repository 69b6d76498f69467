#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports turned into inner wires, for the equivalence check.

usage: remove_ports.py IN.v OUT.v PORT...
"""
import re
import sys


def main():
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\(([^;]*)\);", text)
    if not header:
        sys.exit(f"remove_ports: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"remove_ports: {source} has no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port} in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
