#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_chain_broken.py : netlist copy with one scan chain cut
# ------------------------------------------------------------------------------

import re
import sys

# The scan data input of flop 100 of chain 3 is tied low, so the chain
# carries only zeros from there to scan_out[3].
CHAIN = 3
POSITION = 100

netlist, chains, output = sys.argv[1:4]

flop = None
with open(chains) as handle:
    for line in handle:
        fields = line.split()
        if line.startswith("#") or len(fields) != 3:
            continue
        if int(fields[0]) == CHAIN and int(fields[1]) == POSITION:
            flop = fields[2].replace("\\", "")
if flop is None:
    sys.exit(f"scan_chain_broken: {chains} lists no flop {POSITION} in chain {CHAIN}")

with open(netlist) as handle:
    text = handle.read()

# the cell statement runs from the instance name to ');'
name = re.search(r"\s\\?" + re.escape(flop) + r"\s+\(", text)
if name is None:
    sys.exit(f"scan_chain_broken: no cell {flop} in {netlist}")
end = text.index(");", name.end())
cell, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[name.start():end])
if count != 1:
    sys.exit(f"scan_chain_broken: {flop} has {count} SCD pins")

with open(output, "w") as handle:
    handle.write(text[:name.start()] + cell + text[end:])
print(f"scan_chain_broken: SCD of {flop} (chain {CHAIN}, flop {POSITION}) tied low")
