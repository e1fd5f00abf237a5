#!/usr/bin/env python3
"""Write a copy of a gate netlist in which the first AND2x2 cell is an OR2x2, for a run that must fail."""
import re
import sys

source, target = sys.argv[1:]
with open(source) as netlist:
    text = netlist.read()
text, count = re.subn(r"\bAND2x2_ASAP7_75t_R\b", "OR2x2_ASAP7_75t_R", text, count=1)
if count != 1:
    raise SystemExit("swap_gate: no AND2x2_ASAP7_75t_R in the netlist")
with open(target, "w") as netlist:
    netlist.write(text)
