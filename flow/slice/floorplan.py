#!/usr/bin/env python3
# bfe_slice floorplan and pins

import json
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012
PIN_SIZE = (0.024, 0.2)

# channels between memories, in um
BACK_GAP = 4.0
STACK_GAP = 4.0
BUFFER_CHANNEL = 16.0
BANK_CHANNEL = 22.0
STAGING_CHANNEL = 14.0
TAG_CHANNEL_LEAST = 10.0
NORTH_CHANNEL_LEAST = 10.0

# pin groups from west to east, the middle one centred on the edge
WEST_GROUPS = [
    ("lane", r"lane"),
    ("pass", r"pass_"),
    ("cfg", r"cfg_"),
]
MIDDLE_ORDER = [r"scan_in", r"scan_en", r"gpu_clk", r"rst_n", r"scan_out"]
EAST_GROUPS = [
    ("axi", r"axi_"),
    ("tri", r"tri_"),
]
MIDDLE_SPACING = 0.48
GROUP_GAP = 1.0


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"floorplan: {name} is not set")
    return float(value)


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def tcl_name(name):
    return "{" + name + "}"


def least_width(survey):
    def widest(master):
        return max(m["width"] for m in survey["macros"] if m["master"] == master)
    return (widest("fakeram7_64x256") + BUFFER_CHANNEL + widest("fakeram7_256x32") + 2 * BACK_GAP
            + 4 * widest("fakeram_256x128") + 2 * BANK_CHANNEL + widest("fakeram7_64x28") + TAG_CHANNEL_LEAST)


def least_height(survey):
    def tallest(master):
        return max(m["height"] for m in survey["macros"] if m["master"] == master)
    return tallest("fakeram_256x128") + STACK_GAP + tallest("fakeregfile_128x64") + NORTH_CHANNEL_LEAST


def plan_outline(survey):
    utilization = setting("UTILIZATION")
    aspect = setting("ASPECT")
    margin = setting("CORE_MARGIN")
    macro_area = sum(m["width"] * m["height"] for m in survey["macros"])
    logic_area = survey["cell_area"] + survey["scan_area"]

    # keep a frozen core, so that an RTL change moves neither the outline nor the pins
    frozen = os.environ.get("CORE_SIZE", "").split()
    if frozen:
        width = snap_up(float(frozen[0]), SITE_WIDTH)
        height = snap_up(float(frozen[1]), 2 * ROW_HEIGHT)
        if width < least_width(survey) or height < least_height(survey):
            sys.exit(f"floorplan: frozen core {width:.3f} x {height:.3f} um cannot hold the memories")
    else:
        core_area = (logic_area + macro_area) / utilization
        width = snap_up(math.sqrt(core_area * aspect), SITE_WIDTH)
        # widen a core too narrow for the memory row, at a lower utilization
        if width < least_width(survey):
            print(f"floorplan: {width:.2f} um is too narrow for the memories, widened to {least_width(survey):.2f} um")
            width = snap_up(least_width(survey), SITE_WIDTH)
        height = snap_up(core_area / width, 2 * ROW_HEIGHT)
        if height < least_height(survey):
            print(f"floorplan: {height:.2f} um is too low for the memories, raised to {least_height(survey):.2f} um")
            height = snap_up(least_height(survey), 2 * ROW_HEIGHT)
    return {
        "logic_area": logic_area,
        "macro_area": macro_area,
        "core": [margin, margin, margin + width, margin + height],
        "die": [0.0, 0.0, width + 2 * margin, height + 2 * margin],
        "utilization": (logic_area + macro_area) / (width * height),
    }


def by_master(survey, master):
    found = sorted((m for m in survey["macros"] if m["master"] == master), key=lambda m: natural_key(m["name"]))
    if not found:
        sys.exit(f"floorplan: no instance of {master}")
    return found


def plan_macros(survey, core):
    x0, y0, x1, y1 = core
    width = x1 - x0
    height = y1 - y0
    buffers = by_master(survey, "fakeram7_64x256")
    remap = by_master(survey, "fakeram7_256x32")
    banks = by_master(survey, "fakeram_256x128")
    tags = by_master(survey, "fakeram7_64x28")
    staging = by_master(survey, "fakeregfile_128x64")
    placed = []

    def place(macro, x, y, orient):
        placed.append({
            "name": macro["name"],
            "master": macro["master"],
            "x": x0 + snap_down(x, SITE_WIDTH),
            "y": y0 + snap_down(y, ROW_HEIGHT),
            "width": macro["width"],
            "height": macro["height"],
            "orient": orient,
            # pins lie on the left edge, which MY turns to the east
            "pin_edge": "east" if orient == "MY" else "west",
        })

    # write-combining buffers on the west edge, pins east
    y = 0.0
    for macro in buffers:
        place(macro, 0.0, y, "MY")
        y += macro["height"] + STACK_GAP
    buffer_width = buffers[0]["width"]

    # remap memory facing the buffers across the bin writer channel
    remap_x = buffer_width + BUFFER_CHANNEL
    place(remap[0], remap_x, 0.0, "R0")

    # data banks as two facing pairs on the far edge
    bank_width = banks[0]["width"]
    pair_a = remap_x + remap[0]["width"] + BACK_GAP
    pair_b = width - 2 * bank_width - BANK_CHANNEL
    for left, base in ((banks[0], pair_a), (banks[2], pair_b)):
        place(left, base, 0.0, "MY")
    for right, base in ((banks[1], pair_a), (banks[3], pair_b)):
        place(right, base + bank_width + BANK_CHANNEL, 0.0, "R0")

    # tags between the pairs, pins east into the lookup channel
    tag_x = pair_a + 2 * bank_width + BANK_CHANNEL + BACK_GAP
    tag_channel = pair_b - tag_x - tags[0]["width"]
    if tag_channel < TAG_CHANNEL_LEAST:
        sys.exit(f"floorplan: core {width:.2f} um wide leaves {tag_channel:.2f} um in front of the tags")
    y = 0.0
    for macro in tags:
        place(macro, tag_x, y, "MY")
        y += macro["height"] + STACK_GAP

    # staging register files on the tags, facing each other
    # They stay below the bank tops, so that no memory stands in the band between the banks and the
    # pin edge, which carries the horizontal routes across the slice (M2 and M4 cannot cross a memory).
    stage_y = y
    place(staging[0], tag_x, stage_y, "MY")
    place(staging[1], tag_x + staging[0]["width"] + STAGING_CHANNEL, stage_y, "R0")
    if stage_y + staging[0]["height"] > banks[0]["height"]:
        sys.exit("floorplan: the staging memories reach above the banks")
    if buffers[-1]["height"] * len(buffers) + STACK_GAP > height - NORTH_CHANNEL_LEAST:
        sys.exit("floorplan: no room between the buffers and the pin edge")
    return placed


def plan_halos(macros):
    halo = setting("MACRO_HALO")
    hold = setting("HOLD_HALO")
    halos = []
    for m in macros:
        x0, y0 = m["x"], m["y"]
        x1, y1 = x0 + m["width"], y0 + m["height"]
        if m["pin_edge"] == "east":
            halos.append([x1, y0 - halo, x1 + halo + hold, y1 + halo])
        else:
            halos.append([x0 - halo - hold, y0 - halo, x0, y1 + halo])
    return halos


def plan_feet(macros):
    """Soft blockages over the bank channels and the foot of the lookup area."""
    # Nets there reach logic beyond a bank only round its top, since M2 and M4 cannot cross a memory,
    # while the placer counts the straight way through it. Logic that feeds or reads more than one
    # bank is kept above the banks, and the channels hold only the hold buffers at the pin edges.
    # The layout stages move the cells that repairs leave there, since legalizing passes over soft
    # blockages and hard ones would cover the taps.
    halo = setting("MACRO_HALO")
    hold = setting("HOLD_HALO")
    banks = sorted((m for m in macros if m["master"] == "fakeram_256x128"), key=lambda m: m["x"])
    tags = [m for m in macros if m["master"] == "fakeram7_64x28"]
    feet = []
    for left, right in ((banks[0], banks[1]), (banks[2], banks[3])):
        x0 = left["x"] + left["width"] + halo + hold
        x1 = right["x"] - halo - hold
        feet.append([x0, left["y"] - halo, x1, left["y"] + left["height"] + halo])
    lookup = tags[0]["x"] + tags[0]["width"] + halo + hold + TAG_CHANNEL_LEAST
    feet.append([lookup, banks[2]["y"] - halo, banks[2]["x"] - halo, banks[2]["y"] + banks[2]["height"] + halo])
    return feet


def strap_windows(core, die_width):
    pitch = setting("STRAP_PITCH")
    offset = setting("STRAP_OFFSET")
    strap = 2 * setting("STRAP_WIDTH") + setting("STRAP_SPACING")
    windows = []
    x = core[0] + offset
    while x < die_width:
        windows.append((x - 0.1, x + strap + 0.1))
        x += pitch
    return windows


def free_tracks(low, high, windows):
    first = math.ceil((low - TRACK_OFFSET) / TRACK_PITCH)
    last = math.floor((high - TRACK_OFFSET) / TRACK_PITCH)
    tracks = []
    for k in range(first, last + 1):
        x = TRACK_OFFSET + k * TRACK_PITCH
        if not any(a <= x <= b for a, b in windows):
            tracks.append(round(x, 4))
    return tracks


def spread(names, low, high, windows):
    tracks = free_tracks(low, high, windows)
    if len(tracks) < 2 * len(names):
        sys.exit(f"floorplan: {len(names)} pins do not fit between {low:.1f} and {high:.1f} um")
    step = len(tracks) / len(names)
    return [(name, tracks[int(step * (k + 0.5))]) for k, name in enumerate(names)]


def plan_pins(survey, core, die):
    ports = sorted((p["name"] for p in survey["ports"]), key=natural_key)
    windows = strap_windows(core, die[2])
    middle = die[2] / 2
    placed = []
    spans = {}

    # centre the clock, with scan and reset beside it
    middle_names = [n for pattern in MIDDLE_ORDER for n in ports if re.match(pattern, n)]
    clock_at = middle_names.index("gpu_clk")
    centre = TRACK_OFFSET + round((middle - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH
    for k, name in enumerate(middle_names):
        placed.append((name, round(centre + (k - clock_at) * MIDDLE_SPACING, 4)))
    middle_low = centre - clock_at * MIDDLE_SPACING - GROUP_GAP
    middle_high = centre + (len(middle_names) - 1 - clock_at) * MIDDLE_SPACING + GROUP_GAP
    spans["middle"] = [middle_low + GROUP_GAP, middle_high - GROUP_GAP]

    # share each half among its groups by pin count
    for groups, low, high in ((WEST_GROUPS, core[0] + GROUP_GAP, middle_low),
                              (EAST_GROUPS, middle_high, core[2] - GROUP_GAP)):
        members = [[n for n in ports if re.match(pattern, n)] for _, pattern in groups]
        # a small group still gets a few um
        total = sum(len(m) + 10 for m in members)
        at = low
        for (group, _), names in zip(groups, members):
            length = (high - low) * (len(names) + 10) / total
            placed.extend(spread(names, at, at + length - GROUP_GAP, windows))
            spans[group] = [at, at + length - GROUP_GAP]
            at += length

    missing = set(ports) - {name for name, _ in placed}
    if missing:
        sys.exit(f"floorplan: ports in no group: {sorted(missing)[:8]}")
    return placed, spans


def write_tcl(path, lines):
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    survey_path, out_dir = sys.argv[1], sys.argv[2]
    with open(survey_path) as handle:
        survey = json.load(handle)
    print(f"floorplan: {survey['cells']} cells, {survey['cell_area']:.1f} um2 of cells, "
          f"{survey['scan_area']:.1f} um2 for scan")

    outline = plan_outline(survey)
    core, die = outline["core"], outline["die"]
    width, height = core[2] - core[0], core[3] - core[1]
    print(f"floorplan: core {width:.3f} x {height:.3f} um, die {die[2]:.3f} x {die[3]:.3f} um, "
          f"utilization {100 * outline['utilization']:.1f}%")
    macros = plan_macros(survey, core)
    halos = plan_halos(macros)
    feet = plan_feet(macros)
    pins, spans = plan_pins(survey, core, die)
    print(f"floorplan: {len(macros)} memories, {len(pins)} pins on the {os.environ['PIN_EDGE']} edge")

    # outline
    write_tcl(os.path.join(out_dir, "outline.tcl"), [
        "# Slice outline",
        f"initialize_floorplan -die_area {{{die[0]} {die[1]} {die[2]:.3f} {die[3]:.3f}}} "
        f"-core_area {{{core[0]} {core[1]} {core[2]:.3f} {core[3]:.3f}}} -site asap7sc7p5t",
    ])

    # memories and halos
    lines = ["# Memory placement"]
    for m in macros:
        lines.append(f"place_macro -macro_name {tcl_name(m['name'])} -location {{{m['x']:.3f} {m['y']:.3f}}} "
                     f"-orientation {m['orient']}")
    lines += ["", "# hold buffer room at the pin edges",
              "set block [ord::get_db_block]",
              "set units [$block getDbUnitsPerMicron]"]
    for x0, y0, x1, y1 in halos:
        box = " ".join(f"[expr {{round({v:.3f} * $units)}}]" for v in (x0, y0, x1, y1))
        lines.append(f"[odb::dbBlockage_create $block {box}] setSoft")
    lines += ["", "# logic kept above the banks"]
    for x0, y0, x1, y1 in feet:
        box = " ".join(f"[expr {{round({v:.3f} * $units)}}]" for v in (x0, y0, x1, y1))
        lines.append(f"[odb::dbBlockage_create $block {box}] setSoft")
    write_tcl(os.path.join(out_dir, "macros.tcl"), lines)
    write_tcl(os.path.join(out_dir, "feet.tcl"), [
        "# Bank feet",
        "set feet {" + " ".join("{" + " ".join(f"{v:.3f}" for v in foot) + "}" for foot in feet) + "}",
    ])

    # pins
    lines = ["# Pin placement"]
    layer = os.environ["PIN_LAYER"]
    for name, x in pins:
        lines.append(f"place_pin -pin_name {tcl_name(name)} -layer {layer} -location {{{x:.3f} {die[3]:.3f}}} "
                     f"-pin_size {{{PIN_SIZE[0]} {PIN_SIZE[1]}}} -force_to_die_boundary")
    write_tcl(os.path.join(out_dir, "pins.tcl"), lines)

    # summary for the documents and the floorplan check
    with open(os.path.join(out_dir, "floorplan.json"), "w") as out:
        json.dump({"outline": outline, "macros": macros, "halos": halos, "feet": feet, "pin_groups": spans}, out, indent=1)


if __name__ == "__main__":
    main()
