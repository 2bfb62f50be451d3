#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# congestion_map.py : route usage map from the global route's guides
# ------------------------------------------------------------------------------

import argparse
import re
import struct
import sys
import zlib
from collections import Counter

VERTICAL = {"Metal2": 0.48, "Metal4": 0.48, "TopMetal1": 2.28}
HORIZONTAL = {"Metal1": 0.42, "Metal3": 0.42, "Metal5": 0.42}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return units, die


def read_guides(path):
    boxes = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 5 and (fields[4] in VERTICAL or fields[4] in HORIZONTAL):
                boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
    if not boxes:
        sys.exit(f"congestion_map: no guide boxes in {path}")
    return boxes


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def colour(ratio):
    # white to orange to red, black over capacity
    if ratio > 1.0:
        return (0, 0, 0)
    if ratio < 0.5:
        shade = int(255 - 150 * ratio / 0.5)
        return (255, 255, shade)
    shade = int(255 - 255 * (ratio - 0.5) / 0.5)
    return (255, shade, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--direction", choices=["vertical", "horizontal"], default="vertical")
    parser.add_argument("--scale", type=int, default=2)
    args = parser.parse_args()

    units, die = read_def(args.def_file)
    boxes = read_guides(args.guides)
    gcell = Counter(box[2] - box[0] for box in boxes).most_common(1)[0][0]
    layers = VERTICAL if args.direction == "vertical" else HORIZONTAL
    tracks = sum(gcell / units / pitch for pitch in layers.values())

    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    usage = [[0] * columns for _ in range(rows)]
    for x1, y1, x2, y2, layer in boxes:
        if layer not in layers:
            continue
        for row in range((y1 - die[1]) // gcell, min(rows, (y2 - die[1] + gcell - 1) // gcell)):
            for column in range((x1 - die[0]) // gcell, min(columns, (x2 - die[0] + gcell - 1) // gcell)):
                usage[row][column] += 1

    image = []
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            line.extend(colour(usage[row][column] / tracks) * args.scale)
        image.extend([line] * args.scale)
    write_png(args.png, columns * args.scale, rows * args.scale, image)

    peak = max(max(line) for line in usage)
    print(f"congestion_map: {args.direction} guides of {len(boxes)} boxes on a {gcell / units:.2f} um gcell, "
          f"{columns} x {rows} gcells, {tracks:.1f} tracks a gcell in the open, peak {peak} routes")


if __name__ == "__main__":
    main()
