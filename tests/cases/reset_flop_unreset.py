#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_flop_unreset.py : netlist copy with m_axis_tvalid's flop unreset
# ------------------------------------------------------------------------------

import re
import sys

# The flop loses its reset and holds its own output, so it stays unknown
# from the start of simulation whatever the logic in front of it does.
FLOP = "u_pack.m_axis_tvalid$_DFFE_PP0P_"

netlist, output = sys.argv[1:3]

with open(netlist) as handle:
    text = handle.read()

# the cell statement runs from the instance name to ');'
name = re.search(r"\s\\?" + re.escape(FLOP) + r"\s+\(", text)
if name is None:
    sys.exit(f"reset_flop_unreset: no cell {FLOP} in {netlist}")
end = text.index(");", name.end())
cell = text[name.start():end]

held = re.search(r"\.Q\(([^()]*)\)", cell)
if held is None:
    sys.exit(f"reset_flop_unreset: {FLOP} has no Q pin")
cell, resets = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", cell)
cell, inputs = re.subn(r"\.D\([^()]*\)", lambda match: f".D({held.group(1)})", cell)
if resets != 1 or inputs != 1:
    sys.exit(f"reset_flop_unreset: {FLOP} has {resets} RESET_B and {inputs} D pins")

with open(output, "w") as handle:
    handle.write(text[:name.start()] + cell + text[end:])
print(f"reset_flop_unreset: {FLOP} without reset, D fed from Q ({held.group(1).strip()})")
