#!/usr/bin/env python3
# bfe_top floorplan

import argparse
import json
import math
import re
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MACRO_STEP = 0.432
PIN_LENGTH = 0.4

# track offset, pitch and width of the pin layers
TRACKS = {
    "M4": (0.012, 0.048, 0.024),
    "M5": (0.012, 0.048, 0.024),
    "M6": (0.016, 0.064, 0.032),
    "M7": (0.016, 0.064, 0.032),
}


def snap(value, step, up=False):
    count = value / step
    return round((math.ceil(count - 1e-9) if up else round(count)) * step, 4)


def read_lef_size(lef, master):
    text = Path(lef).read_text()
    body = text[text.index(f"MACRO {master}"):]
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups()
    return float(width), float(height)


def straps(settings, low, high, core_low):
    """Occupied spans of one layer's VDD and VSS straps between low and high."""
    width, spacing, pitch, offset = settings
    spans = []
    start = core_low + offset
    while start < high:
        for edge in (start, start + width + spacing):
            if edge + width > low:
                spans.append((edge, edge + width))
        start += pitch
    return spans


def slots(layer, low, high, blocked, spread):
    """Pin centres on every spread-th track of a layer between low and high, clear of blocked spans."""
    offset, pitch, width = TRACKS[layer]
    step = pitch * spread
    first = offset + math.ceil((low - offset) / step) * step
    found = []
    position = first
    while position <= high:
        clear = all(position + width / 2 + pitch / 2 <= start or position - width / 2 - pitch / 2 >= end for start, end in blocked)
        if clear:
            found.append((round(position, 4), layer))
        position += step
    return found


def choose(available, count, centre):
    """The count slots nearest a centre, in order along the edge."""
    if count > len(available):
        raise SystemExit(f"floorplan: {count} pins need more than the {len(available)} free tracks")
    available = sorted(available)
    best = min(range(len(available) - count + 1), key=lambda first: abs((available[first][0] + available[first + count - 1][0]) / 2 - centre))
    return available[best:best + count]


def port_bits(ports, pattern):
    names = [port["name"] for port in ports if re.fullmatch(pattern, port["name"]) and port["signal"] == "SIGNAL"]

    def order(name):
        base, _, bit = name.partition("[")
        return (base, int(bit.rstrip("]")) if bit else -1)

    return sorted(names, key=order)


def ordered(ports, prefixes):
    names = []
    for prefix in prefixes:
        names += port_bits(ports, prefix)
    return names


def main():
    parser = argparse.ArgumentParser(description="Die, slice rows, keep-out and pins of bfe_top, written as Tcl")
    parser.add_argument("--survey", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--out", required=True, help="folder for outline.tcl, macros.tcl, pins.tcl and floorplan.json")
    parser.add_argument("--margin", type=float, default=2.16)
    parser.add_argument("--channel", type=float, default=10.0)
    parser.add_argument("--spine", type=float, default=135.0)
    parser.add_argument("--keepout", type=float, default=35.0)
    parser.add_argument("--keepout-halo", type=float, default=3.0)
    parser.add_argument("--keepout-x", type=float, default=0.40)
    parser.add_argument("--keepout-y", type=float, default=0.50)
    parser.add_argument("--m5-strap", type=float, nargs=4, required=True)
    parser.add_argument("--m6-strap", type=float, nargs=4, required=True)
    parser.add_argument("--m7-strap", type=float, nargs=4, required=True)
    parser.add_argument("--l2-spread", type=int, default=2, help="M7 tracks from one L2 pin to the next")
    args = parser.parse_args()

    survey = json.loads(Path(args.survey).read_text())
    ports = survey["ports"]
    slices = sorted((macro for macro in survey["macros"] if macro["master"] == "bfe_slice"),
                    key=lambda macro: int(re.search(r"(\d+)$", macro["name"]).group(1)))
    if len(slices) != 6:
        raise SystemExit(f"floorplan: found {len(slices)} bfe_slice instances, expected 6")
    slice_width, slice_height = read_lef_size(args.slice_lef, "bfe_slice")

    # slice columns and rows
    columns = [snap(args.margin, MACRO_STEP, up=True)]
    for _ in range(2):
        columns.append(snap(columns[-1] + slice_width + args.channel, MACRO_STEP, up=True))
    die_width = snap(columns[-1] + slice_width + args.margin, SITE_WIDTH, up=True)
    south_y = snap(args.margin, ROW_HEIGHT, up=True)
    spine_low = south_y + slice_height
    north_y = snap(spine_low + args.spine, ROW_HEIGHT, up=True)
    spine_high = north_y
    die_height = snap(north_y + slice_height + args.margin, ROW_HEIGHT, up=True)
    side_margin = snap(args.margin, SITE_WIDTH, up=True)
    core = (side_margin, south_y, die_width - side_margin, snap(die_height - args.margin, ROW_HEIGHT))
    channels = [(columns[index] + slice_width, columns[index + 1]) for index in range(2)]

    # keep-out with its halo
    side = args.keepout + 2 * args.keepout_halo
    keepout_x = args.keepout_x * die_width
    keepout_y = args.keepout_y * die_height
    keepout = (keepout_x - side / 2, keepout_y - side / 2, keepout_x + side / 2, keepout_y + side / 2)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    outline = ["# bfe_top outline", "",
               f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
               f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}", ""]
    (out / "outline.tcl").write_text("\n".join(outline))

    # Mirror the north row about the x axis, so that every pin edge faces the spine.
    macros = ["# bfe_top slices and keep-out", ""]
    placed = []
    for index, macro in enumerate(slices):
        row, column = divmod(index, 3)
        x = columns[column]
        y = north_y if row == 0 else south_y
        orientation = "MX" if row == 0 else "R0"
        macros.append(f"place_macro -macro_name {macro['name']} -location {{{x:.3f} {y:.3f}}} -orientation {orientation} -exact")
        placed.append((macro["name"], x, y, orientation))
    macros += ["", f"set keepout {{{keepout[0]:.4f} {keepout[1]:.4f} {keepout[2]:.4f} {keepout[3]:.4f}}}",
               "source flow/top/keepout.tcl", ""]
    (out / "macros.tcl").write_text("\n".join(macros))

    # pin layers and the straps that they must clear
    core_x, core_y = core[0], core[1]
    m6_straps = straps(args.m6_strap, 0, die_height, core_y)
    m7_straps = straps(args.m7_strap, 0, die_width, core_x)
    m5_straps = straps(args.m5_strap, 0, die_width, core_x)
    pins = []

    def edge(names, side, candidates, centre):
        for name, (position, layer) in zip(names, choose(candidates, len(names), centre)):
            pins.append((name, side, layer, position))

    # vertex lanes, west side of the spine
    vertex = ordered(ports, [r"vtx0_.*", r"vtx1_.*"])
    band = (spine_low + 2, spine_high - 2)
    edge(vertex, "west", slots("M4", *band, [], 2), (spine_low + spine_high) / 2)

    # Take the long tri0 and tri3 buses nearest the middle of the spine.
    triangles = ordered(ports, [r"tri2_.*", r"tri1_.*", r"tri0_.*", r"tri3_.*", r"tri4_.*", r"tri5_.*"])[::-1]
    candidates = slots("M4", *band, [], 2) + slots("M6", spine_low - 40, spine_high + 40, m6_straps, 2)
    edge(triangles, "east", candidates, (spine_low + spine_high) / 2)

    # L2 ports centred on the north edge, port 0 to the west, on every l2_spread-th M7 track
    l2 = ordered(ports, [r"l2_0_aw.*", r"l2_0_w.*", r"l2_0_b.*", r"l2_0_ar.*", r"l2_0_r.*",
                         r"l2_1_aw.*", r"l2_1_w.*", r"l2_1_b.*", r"l2_1_ar.*", r"l2_1_r.*"])
    edge(l2, "north", slots("M7", 0, die_width, m7_straps, args.l2_spread), die_width / 2)

    # registers and scan through the channel west of slice 4, clocks and resets east of it
    for names, (low, high) in ((ordered(ports, [r"ahb_.*", r"scan_.*"]), channels[0]),
                               (ordered(ports, [r"fabric_clk", r"fabric_rst_n", r"gpu_clk", r"gpu_rst_n"]), channels[1])):
        candidates = slots("M5", low + 1, high - 1, m5_straps, 2) + slots("M7", low - 30, high + 30, m7_straps, 2)
        edge(names, "south", candidates, (low + high) / 2)

    missing = {port["name"] for port in ports if port["signal"] == "SIGNAL"} - {name for name, *_ in pins}
    if missing:
        raise SystemExit(f"floorplan: no side for {sorted(missing)[:5]}")

    lines = ["# bfe_top pins", ""]
    for name, side, layer, position in pins:
        width = TRACKS[layer][2]
        if side in ("east", "west"):
            x = die_width - PIN_LENGTH / 2 if side == "east" else PIN_LENGTH / 2
            location, size = (x, position), (PIN_LENGTH, width)
        else:
            y = die_height - PIN_LENGTH / 2 if side == "north" else PIN_LENGTH / 2
            location, size = (position, y), (width, PIN_LENGTH)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.4f} {location[1]:.4f}}} "
                     f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}}")
    lines.append("")
    (out / "pins.tcl").write_text("\n".join(lines))

    # figures for the documents and the checker
    summary = {
        "die": [die_width, die_height], "aspect": round(die_width / die_height, 3), "core": core,
        "slices": [{"name": name, "x": x, "y": y, "orientation": orientation} for name, x, y, orientation in placed],
        "slice_size": [slice_width, slice_height],
        "channels": [round(high - low, 3) for low, high in channels],
        "spine": [spine_low, spine_high], "keepout": keepout,
        "pins": {side: sum(1 for pin in pins if pin[1] == side) for side in ("west", "east", "north", "south")},
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um (aspect {summary['aspect']}), "
          f"channels {summary['channels']} um, spine {spine_high - spine_low:.2f} um")
    print(f"floorplan: keep-out {keepout[0]:.2f} {keepout[1]:.2f} {keepout[2]:.2f} {keepout[3]:.2f}, pins {summary['pins']}")


if __name__ == "__main__":
    main()
