#!/usr/bin/env python3
"""Bad input for the stomp mask check: a netlist copy without one stomp mask inverter."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
cut = re.sub(r"\n\s*INV\w+ \\u_fcs\.u_stomp_mask\.u_inv_7 \s*\(.*?\);", "", text, count=1, flags=re.S)
if cut == text:
    sys.exit("drop_stomp_inverter: u_fcs.u_stomp_mask.u_inv_7 not found")
open(target, "w").write(cut)
