#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# repair_buffer_table.py : tables of repair buffers from their origin lists
# ------------------------------------------------------------------------------
# Usage: repair_buffer_table.py RUN=FILE.tsv ... (files of repair_buffer_origin.tcl)

import collections
import csv
import sys

REASONS = [
    ("Setup (rebuffer)", {"rebuffer", "split"}),
    ("Slew (load_slew)", {"load_slew"}),
    ("Capacitance (max_cap)", {"max_cap"}),
    ("Fanout (fanout)", {"fanout"}),
    ("Long wires (max_length, wire)", {"max_length", "wire"}),
]


def unit_group(unit):
    if unit.startswith("u_lane") and ".u_slab" in unit:
        return "Lane slab wrappers"
    if unit.startswith("u_lane"):
        return "Lanes"
    if unit.startswith(("u_proj.u_top", "u_proj.u_end")):
        return "View macro wrappers"
    if unit.startswith("u_proj"):
        return "Projection engine"
    if unit.startswith("u_ring"):
        return "Register ring"
    groups = {"u_seq": "Law sequencer", "u_mbist": "Memory test", "u_pack": "Output packer", "port": "Ports"}
    return groups.get(unit, "Not resolved")


runs = []
for argument in sys.argv[1:]:
    run, path = argument.split("=", 1)
    with open(path) as stream:
        runs.append((run, list(csv.DictReader(stream, delimiter="\t"))))
if not runs:
    sys.exit("repair_buffer_table: give RUN=FILE.tsv for each layout")


def table(title, rows):
    width = max(len(name) for name, _ in rows)
    print(f"{title:<{width}}" + "".join(f"{run:>10}" for run, _ in runs))
    for name, values in rows:
        print(f"{name:<{width}}" + "".join(f"{value:>10,}" for value in values))
    print()


reason_rows = []
for name, prefixes in REASONS:
    reason_rows.append((name, [sum(1 for row in rows if row["reason"] in prefixes) for _, rows in runs]))
reason_rows.append(("Repair buffers in all", [sum(1 for row in rows if row["reason"] != "hold") for _, rows in runs]))
reason_rows.append(("Hold (hold)", [sum(1 for row in rows if row["reason"] == "hold") for _, rows in runs]))
table("Reason", reason_rows)

counts = [collections.Counter(unit_group(row["unit"]) for row in rows if row["reason"] != "hold") for _, rows in runs]
names = sorted(set().union(*counts), key=lambda name: (name == "Not resolved", -counts[-1][name]))
table("Unit", [(name, [count[name] for count in counts]) for name in names])

print("On macro data outputs: " + ", ".join(
    f"{run} {sum(1 for row in rows if row['macro_output'] == '1' and row['reason'] != 'hold')}" for run, rows in runs))
