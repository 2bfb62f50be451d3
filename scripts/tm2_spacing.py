#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# tm2_spacing.py : wide TopMetal2 spacing (TM2.bR) on a DEF
# ------------------------------------------------------------------------------

import argparse
import re
import sys

# TM2.bR: lines wider than 5 um that run side by side for more than 50 um
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
LAYER = "TopMetal2"

# DEF orientations as (a, b, c, d) of x' = a x + b y, y' = c x + d y; W turns
# counterclockwise by 90 degrees
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FE": (0, -1, -1, 0), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0),
}


class Unparsed(Exception):
    pass


def sections(text):
    found = {}
    for name in ("VIAS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        found[name] = match.group(1) if match else ""
    return found


def statements(body):
    """Split a section into its '- NAME ... ;' statements, as token lists."""
    tokens = body.replace("(", " ( ").replace(")", " ) ").split()
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)
    if current:
        raise Unparsed(f"statement without ';': {' '.join(current[:12])}")


def read_point(tokens, index, last):
    if tokens[index] != "(":
        raise Unparsed(f"expected '(' at {' '.join(tokens[index:index + 6])}")
    values = []
    index += 1
    while tokens[index] != ")":
        values.append(tokens[index])
        index += 1
    if len(values) not in (2, 3):
        raise Unparsed(f"bad point ( {' '.join(values)} )")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 and values[2] != "*" else None
    return (x, y), extension, index + 1


def via_shapes(vias_body):
    """TopMetal2 rectangles of each via, relative to its origin."""
    shapes = {}
    for tokens in statements(vias_body):
        if tokens[0] != "-":
            raise Unparsed(f"via statement {' '.join(tokens[:6])}")
        name = tokens[1]
        rects = []
        params = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1] in ("RECT", "POLYGON"):
                kind, layer = tokens[index + 1], tokens[index + 2]
                index += 3
                points = []
                while index < len(tokens) and tokens[index] == "(":
                    point, _, index = read_point(tokens, index, points[-1] if points else (0, 0))
                    points.append(point)
                if layer == LAYER:
                    xs = [p[0] for p in points]
                    ys = [p[1] for p in points]
                    if kind == "POLYGON":
                        raise Unparsed(f"polygon on {LAYER} in via {name}")
                    rects.append((min(xs), min(ys), max(xs), max(ys)))
            elif tokens[index] == "+":
                key = tokens[index + 1]
                index += 2
                values = []
                while index < len(tokens) and tokens[index] != "+":
                    values.append(tokens[index])
                    index += 1
                params[key] = values
            else:
                raise Unparsed(f"via {name}: unexpected {tokens[index]}")
        if "LAYERS" in params and params["LAYERS"][2] == LAYER:
            cut_x, cut_y = map(int, params["CUTSIZE"])
            space_x, space_y = map(int, params["CUTSPACING"])
            rows, cols = map(int, params.get("ROWCOL", ["1", "1"]))
            enclosure = list(map(int, params["ENCLOSURE"]))
            origin = list(map(int, params.get("ORIGIN", ["0", "0"])))
            offset = list(map(int, params.get("OFFSET", ["0", "0", "0", "0"])))
            half_x = (cols * cut_x + (cols - 1) * space_x) / 2 + enclosure[2]
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + enclosure[3]
            centre_x = origin[0] + offset[2]
            centre_y = origin[1] + offset[3]
            rects.append((centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y))
        elif "LAYERS" in params and LAYER in params["LAYERS"]:
            raise Unparsed(f"via {name} has {LAYER} as its bottom layer")
        shapes[name] = rects
    return shapes


def lef_via_shapes(lef_text, dbu):
    """TopMetal2 rectangles of the fixed vias of a technology LEF, in DEF units."""
    shapes = {}
    name = None
    layer = None
    for line in lef_text.splitlines():
        tokens = line.replace(";", " ; ").split()
        if not tokens:
            continue
        if tokens[0].upper() == "VIA" and len(tokens) >= 2 and name is None:
            name = tokens[1]
            layer = None
            shapes[name] = []
        elif name is not None and tokens[0].upper() == "END" and len(tokens) >= 2 and tokens[1] == name:
            name = None
        elif name is not None and tokens[0].upper() == "LAYER":
            layer = tokens[1]
        elif name is not None and tokens[0].upper() == "RECT" and layer == LAYER:
            x1, y1, x2, y2 = (round(float(value) * dbu) for value in tokens[1:5])
            shapes[name].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return shapes


def place_via(shapes, name, point):
    if name not in shapes:
        raise Unparsed(f"via {name} is defined neither in the DEF nor in a LEF given")
    return [(x1 + point[0], y1 + point[1], x2 + point[0], y2 + point[1]) for x1, y1, x2, y2 in shapes[name]]


def wire_shapes(body, vias, default_width, special):
    """TopMetal2 rectangles of every net of a NETS or SPECIALNETS section."""
    found = []
    for tokens in statements(body):
        if tokens[0] != "-":
            raise Unparsed(f"net statement {' '.join(tokens[:6])}")
        net = tokens[1]
        index = 2
        last = (0, 0)
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer = tokens[index + 1]
                index += 2
                width = None
                if special:
                    width = int(tokens[index])
                    index += 1

                # options ahead of the points
                while index < len(tokens):
                    if tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        index += 3
                    elif tokens[index] == "TAPER":
                        index += 1
                    elif tokens[index] == "TAPERRULE":
                        index += 2
                    else:
                        break

                previous = None
                while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                    if tokens[index] == "(":
                        point, extension, index = read_point(tokens, index, last)
                        last = point
                        if previous is not None and layer == LAYER:
                            found.append((net, segment(previous, point, width, default_width, special, extension)))
                        previous = point
                    elif tokens[index] == "MASK":
                        index += 2
                    elif tokens[index] == "VIRTUAL":
                        point, _, index = read_point(tokens, index + 1, last)
                        last = point
                        previous = None
                    elif tokens[index] == "RECT":
                        # RECT ( dx1 dy1 dx2 dy2 ), relative to the last point
                        if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                            raise Unparsed(f"RECT in net {net}: {' '.join(tokens[index:index + 7])}")
                        dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                        index += 7
                        if layer == LAYER:
                            found.append((net, (last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                                                last[0] + max(dx1, dx2), last[1] + max(dy1, dy2))))
                    else:
                        # a via at the last point
                        for rect in place_via(vias, tokens[index], last):
                            found.append((net, rect))
                        index += 1
                continue
            if token == "+" and tokens[index + 1] in ("RECT", "POLYGON"):
                kind, layer = tokens[index + 1], tokens[index + 2]
                index += 3
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                points = []
                while index < len(tokens) and tokens[index] == "(":
                    point, _, index = read_point(tokens, index, points[-1] if points else (0, 0))
                    points.append(point)
                if layer == LAYER:
                    if kind == "POLYGON":
                        raise Unparsed(f"polygon on {LAYER} in net {net}")
                    xs = [p[0] for p in points]
                    ys = [p[1] for p in points]
                    found.append((net, (min(xs), min(ys), max(xs), max(ys))))
                continue
            if token == "+" and tokens[index + 1] == "VIA":
                raise Unparsed(f"+ VIA in net {net} is not read")
            index += 1
    return found


def segment(start, end, width, default_width, special, extension):
    if width is None:
        width = default_width
    half = width / 2
    # special wires end flush at their points; routed nets extend by half a width
    extend = 0 if special else (half if extension is None else extension)
    (x1, y1), (x2, y2) = start, end
    if y1 == y2:
        return (min(x1, x2) - extend, y1 - half, max(x1, x2) + extend, y1 + half)
    if x1 == x2:
        return (x1 - half, min(y1, y2) - extend, x1 + half, max(y1, y2) + extend)
    raise Unparsed(f"diagonal wire from {start} to {end}")


def pin_shapes(body):
    found = []
    for tokens in statements(body):
        net = tokens[tokens.index("NET") + 1] if "NET" in tokens else tokens[1]
        ports = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "PORT":
                ports.append({"rects": [], "place": None})
            elif tokens[index] == "LAYER":
                if not ports:
                    ports.append({"rects": [], "place": None})
                layer = tokens[index + 1]
                index += 2
                while tokens[index] != "(":
                    index += 2
                corner_a, _, index = read_point(tokens, index, (0, 0))
                corner_b, _, index = read_point(tokens, index, (0, 0))
                if layer == LAYER:
                    ports[-1]["rects"].append((*corner_a, *corner_b))
                continue
            elif tokens[index] in ("POLYGON",) and tokens[index + 1] == LAYER:
                raise Unparsed(f"polygon pin on {LAYER} for {net}")
            elif tokens[index] in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    ports.append({"rects": [], "place": None})
                point, _, after = read_point(tokens, index + 1, (0, 0))
                ports[-1]["place"] = (point, tokens[after])
                index = after + 1
                continue
            index += 1
        for port in ports:
            if not port["rects"]:
                continue
            if port["place"] is None:
                raise Unparsed(f"pin of {net} on {LAYER} is not placed")
            (px, py), orient = port["place"]
            a, b, c, d = ORIENTATIONS[orient]
            for x1, y1, x2, y2 in port["rects"]:
                xs = [a * x + b * y + px for x, y in ((x1, y1), (x2, y2))]
                ys = [c * x + d * y + py for x, y in ((x1, y1), (x2, y2))]
                found.append((net, (min(xs), min(ys), max(xs), max(ys))))
    return found


def components(shapes):
    """Shapes of one net that overlap or abut form one line."""
    parent = list(range(len(shapes)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    order = sorted(range(len(shapes)), key=lambda i: shapes[i][1][0])
    for position, i in enumerate(order):
        net_i, (ax1, ay1, ax2, ay2) = shapes[i]
        for j in order[position + 1:]:
            net_j, (bx1, by1, bx2, by2) = shapes[j]
            if bx1 > ax2:
                break
            if net_i == net_j and by1 <= ay2 and ay1 <= by2:
                parent[root(i)] = root(j)
    return [root(i) for i in range(len(shapes))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[],
                        help="technology LEF whose fixed vias the DEF may place")
    parser.add_argument("--default-width", type=float, default=2.0,
                        help=f"width of a routed {LAYER} wire of a signal net, in um")
    args = parser.parse_args()

    print(f"tm2_spacing: DEF {args.def_file}")
    print(f"tm2_spacing: rule {LAYER} lines wider than {WIDE_UM} um with over {RUN_UM} um of parallel run "
          f"at least {SPACE_UM} um apart")
    try:
        with open(args.def_file) as handle:
            text = handle.read()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise Unparsed("no UNITS DISTANCE MICRONS")
        dbu = int(units.group(1))
        parts = sections(text)
        vias = {}
        for lef in args.lef:
            with open(lef) as handle:
                vias.update(lef_via_shapes(handle.read(), dbu))
        vias.update(via_shapes(parts["VIAS"]))
        shapes = pin_shapes(parts["PINS"])
        pins = len(shapes)
        shapes += wire_shapes(parts["SPECIALNETS"], vias, args.default_width * dbu, True)
        specials = len(shapes) - pins
        shapes += wire_shapes(parts["NETS"], vias, args.default_width * dbu, False)
        signals = len(shapes) - pins - specials
    except (Unparsed, OSError, ValueError, IndexError) as error:
        print(f"MISS cannot run: {error}")
        print("tm2_spacing: FAIL")
        return 1

    nets = sorted({net for net, _ in shapes})
    print(f"tm2_spacing: {len(shapes)} {LAYER} shapes ({pins} pin, {specials} supply, {signals} signal) "
          f"on nets {' '.join(nets) if nets else 'none'}")
    if not shapes:
        print(f"MISS no {LAYER} shape in the DEF")
        print("tm2_spacing: FAIL")
        return 1

    line_of = components(shapes)
    print(f"tm2_spacing: {len(set(line_of))} separate lines")

    wide = WIDE_UM * dbu
    run_needed = RUN_UM * dbu
    space_needed = SPACE_UM * dbu
    window = 100 * dbu
    order = sorted(range(len(shapes)), key=lambda i: shapes[i][1][0])
    violations = []
    nearest = None
    seen = set()
    for position, i in enumerate(order):
        net_i, (ax1, ay1, ax2, ay2) = shapes[i]
        for j in order[position + 1:]:
            net_j, (bx1, by1, bx2, by2) = shapes[j]
            if bx1 > ax2 + window:
                break
            if line_of[i] == line_of[j]:
                continue
            x_overlap = min(ax2, bx2) - max(ax1, bx1)
            y_overlap = min(ay2, by2) - max(ay1, by1)
            if x_overlap >= 0 and y_overlap >= 0:
                # lines of two nets that touch
                run, space, width_i, width_j = max(x_overlap, y_overlap), 0, 0, 0
            elif x_overlap > 0:
                run, space = x_overlap, -y_overlap
                width_i, width_j = ay2 - ay1, by2 - by1
            elif y_overlap > 0:
                run, space = y_overlap, -x_overlap
                width_i, width_j = ax2 - ax1, bx2 - bx1
            else:
                continue
            if space > window:
                continue
            if space > 0 and (run <= run_needed or max(width_i, width_j) <= wide):
                continue
            seen.add((min(line_of[i], line_of[j]), max(line_of[i], line_of[j])))
            entry = (space, run, net_i, shapes[i][1], net_j, shapes[j][1])
            if nearest is None or space < nearest[0]:
                nearest = entry
            if space < space_needed:
                violations.append(entry)

    def box(rect):
        return "(%.2f %.2f)-(%.2f %.2f)" % tuple(value / dbu for value in rect)

    for space, run, net_a, rect_a, net_b, rect_b in sorted(violations):
        what = "touch" if space <= 0 else "%.2f um apart" % (space / dbu)
        print(f"MISS {net_a} {box(rect_a)} and {net_b} {box(rect_b)}: {what} over a run of {run / dbu:.1f} um")
    print(f"tm2_spacing: {len(seen)} pairs of lines within {window // dbu} um under the rule")
    if nearest:
        space, run, net_a, rect_a, net_b, rect_b = nearest
        print(f"tm2_spacing: minimum {space / dbu:.2f} um, between {net_a} {box(rect_a)} and {net_b} {box(rect_b)}, "
              f"run {run / dbu:.1f} um")
    else:
        print(f"tm2_spacing: minimum over {window // dbu} um (no such pair is nearer)")
    print(f"tm2_spacing: {'FAIL, %d pairs too close' % len(violations) if violations else 'PASS'}")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
