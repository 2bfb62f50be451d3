#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# view_header.py : committed form of the LEF, Liberty and SDC views
# ------------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

MODES = {"func": "functional mode", "shift": "scan shift mode", "capture": "scan capture mode"}
CORNERS = {"slow": "slow corner", "typ": "typical corner", "fast": "fast corner"}

RULE = "-" * 78
SOURCE = [
    "Generated from the final layout by make views, with flow/views.tcl and",
    "scripts/view_header.py. Edit the sources, not this file.",
]


def description(name):
    if name == "vvp.lef":
        return "abstract of the vvp block"
    match = re.fullmatch(r"vvp_([a-z]+)_([a-z]+)\.lib", name)
    if match and match[1] in MODES and match[2] in CORNERS:
        return f"timing model of vvp, {MODES[match[1]]}, {CORNERS[match[2]]}"
    match = re.fullmatch(r"vvp_([a-z]+)\.sdc", name)
    if match and match[1] in MODES:
        return f"constraints of vvp in {MODES[match[1]]}"
    return None


# The writer's banner stands in the comment lines ahead of the first
# statement; later comments of the LEF and SDC are section titles and stay.
def hash_commented(text, title):
    lines = text.splitlines()
    while lines and (lines[0].startswith("#") or not lines[0].strip()):
        lines.pop(0)
    header = [f"# {RULE}", f"# {title}", f"# {RULE}"] + [f"# {line}" for line in SOURCE]
    return "\n".join(header + [""] + lines) + "\n"


# Liberty comments are all the writer's, the banner and notes inside the
# library group alike, so every comment is taken out.
def liberty(text, title):
    body = re.sub(r"^[ \t]*/\*.*?\*/[ \t]*\n", "", text, flags=re.S | re.M)
    body = re.sub(r"[ \t]*/\*.*?\*/", "", body, flags=re.S)
    lines = body.splitlines()
    while lines and not lines[0].strip():
        lines.pop(0)
    header = [f"/* {RULE}", f" * {title}", f" * {RULE}"] + [f" * {line}" for line in SOURCE] + [" */"]
    return "\n".join(header + lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--forbid", default="", help="names that no view may hold, separated by spaces")
    parser.add_argument("views", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()
    forbidden = [name for name in arguments.forbid.split() if name]

    status = 0
    for path in arguments.views:
        title = description(path.name)
        if title is None:
            print(f"view_header: no committed view is named {path.name}", file=sys.stderr)
            return 1
        text = path.read_text()
        text = liberty(text, f"{path.name} : {title}") if path.suffix == ".lib" \
            else hash_commented(text, f"{path.name} : {title}")

        found = False
        for number, line in enumerate(text.splitlines(), 1):
            for name in forbidden:
                if re.search(rf"\b{re.escape(name)}\b", line, re.I):
                    print(f"view_header: {path} line {number} names {name}: {line.strip()[:100]}")
                    found = True
        if found:
            status = 1
            continue
        path.write_text(text)
    if status == 0:
        print(f"view_header: {len(arguments.views)} views in committed form")
    return status


if __name__ == "__main__":
    sys.exit(main())
