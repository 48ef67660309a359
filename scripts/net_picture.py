#!/usr/bin/env python3
"""Draw the routed wires of a few nets of a DEF, with the cells and ports on them and the hard
blocks around them, as an SVG picture.

Usage: net_picture.py --def FILE --lef FILE... (--net NAME... | --cells PATTERN) --out FILE.svg
                      [--margin UM [--height UM] | --window X0 Y0 X1 Y1]
                      [--xscale PX_PER_UM] [--yscale PX_PER_UM] [--title TEXT]

--cells draws every net on a pin of a cell whose name matches the pattern (shell-style). The window
is the nets' wires, cells and pins with --margin um around them (its top --height um only, if
given), or --window in um. Each routing layer has its own colour, vias are small black squares,
the nets' cells are yellow boxes named at their side, and the blocks (cells 20 um wide or more) are
grey. The two axes may have scales of their own, so that steps of a tenth of a micron show on a
wire some hundred microns long; the picture states both. The script fails on a net that is not in
the DEF or that has no wire, and on a cell whose size no LEF gives.
"""
import argparse
import fnmatch
import re
import sys

LAYER_COLOURS = {
    "M1": "#888888", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#9467bd", "M5": "#ff7f0e",
    "M6": "#17becf", "M7": "#d62728", "M8": "#8c564b", "M9": "#e377c2",
}


def lef_sizes(paths):
    """SIZE of each MACRO in the LEF files, in microns."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path, nets, cells):
    """Units, die, the chosen nets' connections and wires, and every placement and port."""
    units = None
    die = None
    wires = {name: [] for name in nets}
    pins = {name: [] for name in nets}
    port_nets = {}
    places = {}
    ports = {}
    section = None
    pending = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            pending.append(line)
            if not line.rstrip().endswith(";"):
                continue
            statement = " ".join(part.strip() for part in pending)
            pending = []
            if section == "COMPONENTS":
                found = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if found:
                    name, master, x, y, orient = found.groups()
                    places[name] = (master, float(x), float(y), orient)
            elif section == "PINS":
                found = re.match(r"- (\S+) \+ NET (\S+)", statement)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                if found and place:
                    port_nets[found.group(1)] = (found.group(2), float(place.group(1)), float(place.group(2)))
            elif section == "NETS":
                found = re.match(r"- (\S+) ", statement)
                if not found:
                    continue
                name = found.group(1)
                head = statement.split("+", 1)[0]
                connections = re.findall(r"\( (\S+) (\S+) \)", head)
                chosen = name in wires or (cells and any(owner != "PIN" and fnmatch.fnmatchcase(owner, cells)
                                                         for owner, _ in connections))
                if chosen:
                    pins[name] = connections
                    wires[name] = read_wires(statement)
    if units is None or die is None:
        sys.exit(f"net_picture: {path} has no UNITS or DIEAREA")
    for port, (net, x, y) in port_nets.items():
        if net in wires:
            ports[port] = (x, y)
    return units, die, wires, pins, places, ports


def read_wires(statement):
    """Wire segments and vias of one net's ROUTED statement: (layer, points, via or None)."""
    parts = re.split(r"\+ ROUTED |\bNEW ", statement)[1:]
    shapes = []
    for part in parts:
        part = re.split(r" \+ ", part)[0].rstrip(" ;")
        words = part.split()
        layer = words[0]
        points = []
        x = y = None
        via = None
        rest = " ".join(words[1:])
        for token in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)|(RECT) \([^)]*\)|([A-Za-z]\w*)", rest):
            if token.group(3):
                break
            if token.group(4):
                if token.group(4) not in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                    via = token.group(4)
                continue
            x = float(token.group(1)) if token.group(1) != "*" else x
            y = float(token.group(2)) if token.group(2) != "*" else y
            points.append((x, y))
        if points:
            shapes.append((layer, points, via))
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    chosen = parser.add_mutually_exclusive_group(required=True)
    chosen.add_argument("--net", nargs="+")
    chosen.add_argument("--cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=3.0)
    parser.add_argument("--height", type=float)
    parser.add_argument("--window", type=float, nargs=4)
    parser.add_argument("--xscale", type=float, default=10.0)
    parser.add_argument("--yscale", type=float, default=10.0)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, die, wires, pins, places, ports = read_def(args.def_file, args.net or [], args.cells)
    if not wires:
        sys.exit(f"net_picture: no net on a cell named {args.cells} in {args.def_file}")
    args.net = sorted(wires)
    for name in args.net:
        if not wires[name]:
            sys.exit(f"net_picture: net {name} has no wire in {args.def_file}")

    # the nets' cells and ports, and the window around them
    cells = {}
    for name in args.net:
        for owner, _ in pins[name]:
            if owner == "PIN":
                continue
            if owner not in places:
                sys.exit(f"net_picture: cell {owner} of {name} is not placed")
            master, x, y, orient = places[owner]
            if master not in sizes:
                sys.exit(f"net_picture: no LEF gives the size of {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cells[owner] = (master, x / units, y / units, width, height)
    xs, ys = [], []
    for name in args.net:
        for _, points, _ in wires[name]:
            xs += [p[0] / units for p in points]
            ys += [p[1] / units for p in points]
    for _, x, y, width, height in cells.values():
        xs += [x, x + width]
        ys += [y, y + height]
    for x, y in ports.values():
        xs.append(x / units)
        ys.append(y / units)
    left = max(die[0] / units, min(xs) - args.margin)
    right = min(die[2] / units, max(xs) + args.margin)
    bottom = max(die[1] / units, min(ys) - args.margin)
    top = min(die[3] / units, max(ys) + args.margin)
    if args.height:
        bottom = max(bottom, top - args.height)
    if args.window:
        left, bottom, right, top = args.window
        if right <= left or top <= bottom:
            sys.exit(f"net_picture: empty window {args.window}")
    xscale, yscale = args.xscale, args.yscale

    def px(x):
        return (x - left) * xscale

    def py(y):
        return (top - y) * yscale

    width_px = max((right - left) * xscale + 260, 600)
    height_px = (top - bottom) * yscale
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width_px:.0f}" height="{height_px + 56:.0f}" '
           f'font-family="DejaVu Sans">',
           f'<rect x="0" y="0" width="{width_px:.0f}" height="{height_px + 56:.0f}" fill="white"/>']

    # blocks in the window
    for name, (master, x, y, orient) in places.items():
        if master not in sizes or sizes[master][0] < 20:
            continue
        width, height = sizes[master]
        x, y = x / units, y / units
        if x > right or x + width < left or y > top or y + height < bottom:
            continue
        x0, x1 = max(x, left), min(x + width, right)
        y0, y1 = max(y, bottom), min(y + height, top)
        out.append(f'<rect x="{px(x0):.1f}" y="{py(y1):.1f}" width="{(x1 - x0) * xscale:.1f}" '
                   f'height="{(y1 - y0) * yscale:.1f}" fill="#dddddd"/>')
        out.append(f'<text x="{px(x0) + 4:.1f}" y="{py(y1) + 14:.1f}" font-size="12" fill="#555555">{name}</text>')

    # cells, under the wires
    for name, (master, x, y, width, height) in sorted(cells.items()):
        out.append(f'<rect x="{px(x):.1f}" y="{py(y + height):.1f}" width="{width * xscale:.1f}" '
                   f'height="{height * yscale:.1f}" fill="#ffd54f"/>')

    # wires and vias
    for name in args.net:
        for layer, points, via in wires[name]:
            colour = LAYER_COLOURS.get(layer, "#000000")
            # each piece as a filled box three pixels wide (routes are Manhattan)
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                x_low, x_high = sorted((px(x0 / units), px(x1 / units)))
                y_low, y_high = sorted((py(y0 / units), py(y1 / units)))
                out.append(f'<rect x="{x_low - 1.5:.1f}" y="{y_low - 1.5:.1f}" width="{x_high - x_low + 3:.1f}" '
                           f'height="{y_high - y_low + 3:.1f}" fill="{colour}"/>')
            if via:
                x, y = points[-1]
                out.append(f'<rect x="{px(x / units) - 2:.1f}" y="{py(y / units) - 2:.1f}" width="4" height="4" '
                           f'fill="black"/>')

    # white over what lies beyond the window's right and bottom edges
    drawn_width = (right - left) * xscale
    out.append(f'<rect x="{drawn_width:.1f}" y="0" width="{max(width_px - drawn_width, 0) + 1:.1f}" '
               f'height="{height_px:.1f}" fill="white"/>')
    out.append(f'<rect x="0" y="{height_px:.1f}" width="{width_px:.0f}" height="56" fill="white"/>')

    # cell names and ports
    for name, (master, x, y, width, height) in sorted(cells.items()):
        out.append(f'<text x="{px(x + width) + 4:.1f}" y="{py(y + height / 2) + 4:.1f}" font-size="12">'
                   f'{name} ({master})</text>')
    for name, (x, y) in sorted(ports.items()):
        out.append(f'<circle cx="{px(x / units):.1f}" cy="{py(y / units):.1f}" r="4" fill="black"/>')
        out.append(f'<text x="{px(x / units) + 6:.1f}" y="{py(y / units) + 14:.1f}" font-size="12">port {name}</text>')

    # legend
    used = sorted({layer for name in args.net for layer, _, _ in wires[name]})
    legend = " ".join(used)
    x = 4
    for layer in used:
        out.append(f'<rect x="{x}" y="{height_px + 12:.0f}" width="14" height="8" fill="{LAYER_COLOURS.get(layer, "#000000")}"/>')
        out.append(f'<text x="{x + 18}" y="{height_px + 20:.0f}" font-size="12">{layer}</text>')
        x += 52
    out.append(f'<text x="4" y="{height_px + 36:.0f}" font-size="12">x: {xscale:g} px/um, y: {yscale:g} px/um, '
               f'window ({left:.2f}, {bottom:.2f}) to ({right:.2f}, {top:.2f}) um</text>')
    if args.title:
        out.append(f'<text x="4" y="{height_px + 52:.0f}" font-size="12">{args.title}</text>')
    out.append("</svg>")
    with open(args.out, "w") as svg:
        svg.write("\n".join(out) + "\n")
    print(f"net_picture: {len(args.net)} nets, {len(cells)} cells, window ({left:.2f} {bottom:.2f}) to "
          f"({right:.2f} {top:.2f}) um, layers {legend}")


if __name__ == "__main__":
    main()
