#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# view_manifest.py : list of the hand-off views with sums and sources
# ------------------------------------------------------------------------------

import argparse
import datetime
import hashlib
import pathlib
import re
import subprocess
import sys

# file name, then the step that writes it
GENERATORS = [
    (r"vvp\.gds", "final.gds of flow/gds.py, copied by make views"),
    (r"vvp\.lef", "flow/views.tcl, abstract, and scripts/view_header.py"),
    (r"vvp\.v", "flow/views.tcl, abstract"),
    (r"vvp_pg\.v", "flow/views.tcl, abstract"),
    (r"vvp_(slow|typ|fast)\.spef", r"flow/views.tcl, parasitics \1"),
    (r"vvp_(func|shift|capture)_(slow|typ|fast)\.lib", r"flow/views.tcl, timing \1 \2, and scripts/view_header.py"),
    (r"vvp_(func|shift|capture)\.sdc", r"flow/views.tcl, constraints \1, and scripts/view_header.py"),
    (r"sdc/vvp\.sdc", "constraints/vvp.sdc without set_driving_cell, make views"),
    (r"sdc/(func|shift|capture)\.sdc", r"constraints/\1.sdc, copied by make views"),
    (r"vvp_model_check\.rpt", "scripts/model_check.tcl, make check-views"),
    (r"vvp_spare_cells\.tsv", "flow/eco.tcl, copied by make views"),
    (r"reports/.*", "scripts/ir_em.tcl, copied by make signoff"),
]

MANIFEST = "manifest.tsv"


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def generator(name):
    for pattern, step in GENERATORS:
        match = re.fullmatch(pattern, name)
        if match:
            return match.expand(step)
    return None


def checkout_commit():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return commit + (" with uncommitted changes" if changes else "")


def model_check_verdict(views):
    report = views / "vvp_model_check.rpt"
    if not report.exists():
        return "not run"
    verdicts = re.findall(r"^model_check: (\S+ \S+): (PASS|FAILED|\d+ MISSES)$", report.read_text(), re.M)
    if not verdicts:
        return "no verdict"
    failed = [f"{run} {verdict}" for run, verdict in verdicts if verdict != "PASS"]
    return ", ".join(failed) if failed else f"PASS ({len(verdicts)} models)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--database", required=True, type=pathlib.Path)
    parser.add_argument("--run", required=True)
    arguments = parser.parse_args()

    files = sorted(path for path in arguments.views.rglob("*") if path.is_file() and path.name != MANIFEST)
    rows = []
    unknown = []
    for path in files:
        name = path.relative_to(arguments.views).as_posix()
        step = generator(name)
        if step is None:
            unknown.append(name)
            continue
        rows.append((name, path.stat().st_size, md5(path), step))
    if unknown:
        print(f"view_manifest: no generator known for {', '.join(unknown)}", file=sys.stderr)
        return 1

    gds_sums = [row[2] for row in rows if row[0] == "vvp.gds"]
    if not gds_sums:
        print(f"view_manifest: no vvp.gds in {arguments.views}", file=sys.stderr)
        return 1

    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        "# vvp hand-off views",
        f"# layout run    {arguments.run}",
        f"# commit        {checkout_commit()}",
        f"# database      {arguments.database} md5 {md5(arguments.database)}",
        f"# layout        vvp.gds md5 {gds_sums[0]}",
        f"# model check   {model_check_verdict(arguments.views)}",
        f"# written       {written}, by scripts/view_manifest.py",
        "file\tbytes\tmd5\tgenerator",
    ]
    lines += ["\t".join(str(field) for field in row) for row in rows]
    (arguments.views / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"view_manifest: {len(rows)} files in {arguments.views / MANIFEST}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
