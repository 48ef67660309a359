#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import json
import re
import sys

DEF_ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}
SIDE_FLIP = {
    "N": {},
    "FS": {"north": "south", "south": "north"},
    "FN": {"east": "west", "west": "east"},
    "S": {"north": "south", "south": "north", "east": "west", "west": "east"},
}

# required and optional keys of each object in the targets
SCHEMA = {
    "targets": ({"utilization", "aspect", "keepouts", "pin_sides", "pin_layers", "macro_count", "macros", "scan",
                 "routing"},
                {"fill_cells", "pin_groups", "centred_pin", "pin_clearance_um", "rows", "channels_um",
                 "channel_sides", "flavor_share", "edge_strip_um"}),
    "flavor_share": ({"name", "cells", "pattern", "max"}, set()),
    "keepout": ({"name", "centre_fraction", "size_um", "tolerance_um", "placement", "routing_layers"}, set()),
    "centred_pin": ({"name", "tolerance_um"}, set()),
    "row": ({"instances", "orientation", "pins_face"}, set()),
    "scan": ({"chains", "in", "out", "cells", "plain_flops", "pass_through", "balance"}, {"unscanned", "through"}),
    "through": ({"chains", "blocks", "segments"}, set()),
    "balance": ({"chains", "spread"}, set()),
    "routing": ({"top_layer", "settings"}, set()),
}


class Layout:
    def __init__(self):
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_wires = []


class Library:
    def __init__(self):
        self.sizes = {}
        self.sites = {}
        self.layers = []
        self.pin_sides = {}


def section(text, name, required=True):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        if required:
            raise ValueError(f"no {name} section")
        return ""
    return match.group(1)


def statements(text, name, required=True):
    body = section(text, name, required)
    return [s.split() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def read_def(path, library):
    with open(path) as handle:
        text = handle.read()
    layout = Layout()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ValueError(f"{path}: no units or die area")
    scale = float(units.group(1))
    layout.die = [int(v) / scale for v in die.groups()]

    # rows
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        site = row.group(1)
        if site not in library.sites:
            raise ValueError(f"no LEF site {site}")
        x, y, count, step = (int(v) for v in row.groups()[1:])
        layout.rows.append((x / scale, y / scale, (x + count * step) / scale, y / scale + library.sites[site]))
    if not layout.rows:
        raise ValueError(f"{path}: no rows")

    # components
    for words in statements(text, "COMPONENTS"):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
        layout.components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    # signal pins
    for words in statements(text, "PINS"):
        line = " ".join(words)
        if "+ SPECIAL" in line or re.search(r"\+ USE (POWER|GROUND)", line):
            layout.special_wires += [(layer, None) for layer in re.findall(r"\+ LAYER (\S+)", line)]
            continue
        layer = re.search(r"\+ LAYER (\S+)", line)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        layout.pins[words[1]] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }

    # blockages
    for words in statements(text, "BLOCKAGES", required=False):
        line = " ".join(words)
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        layer = re.search(r"- LAYER (\S+)", line)
        layout.blockages.append({
            "layer": layer.group(1) if layer else None,
            "hard": not re.search(r"\+ (SOFT|PARTIAL)", line),
            "box": [int(v) / scale for v in box.groups()] if box else None,
        })

    # signal connections
    for words in statements(text, "NETS"):
        layout.nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))

    # Keep each supply wire or via as the box of its points, widened by half the wire width.
    # A via is a single point on its lower layer.
    special = section(text, "SPECIALNETS", required=False)
    for wire in re.split(r"\b(?:ROUTED|NEW)\b", special)[1:]:
        wire = wire.split(";")[0]
        words = wire.split()
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", wire):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
        half = int(words[1]) / scale / 2 if len(words) > 1 and words[1].isdigit() else 0.0
        box = None
        if points:
            box = (min(p[0] for p in points) - half, min(p[1] for p in points) - half,
                   max(p[0] for p in points) + half, max(p[1] for p in points) + half)
        layout.special_wires.append((words[0], box))
    return layout


def read_lefs(paths):
    library = Library()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for site in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", site.group(2))
            if size:
                library.sites[site.group(1)] = float(size.group(2))
        for layer in re.finditer(r"^LAYER (\S+)\s+TYPE ROUTING", text, re.M):
            library.layers.append(layer.group(1))
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            library.sizes[name] = (width, height)
            if "CLASS BLOCK" in body:
                library.pin_sides[name] = block_pin_side(body, width, height)
    if not library.layers:
        raise ValueError("no routing layers in the LEFs")
    return library


def block_pin_side(body, width, height):
    """Edge of a block that holds most of its signal pins."""
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for pin in re.finditer(r"^\s+PIN (\S+)(.*?)^\s+END \1\s*$", body, re.S | re.M):
        rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", pin.group(2))
        if not rect or re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        x0, y0, x1, y1 = (float(v) for v in rect.groups())
        distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get) if any(counts.values()) else None


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    if not settings:
        raise ValueError(f"{path}: no settings")
    return settings


def validate(targets, layers):
    def keys(item, kind, where):
        if not isinstance(item, dict):
            raise ValueError(f"{where} is not an object")
        required, optional = SCHEMA[kind]
        missing = sorted(required - set(item))
        unknown = sorted(set(item) - required - optional)
        if missing or unknown:
            raise ValueError(f"{where}: missing {missing}, unknown {unknown}")

    keys(targets, "targets", "targets")
    for keepout in targets["keepouts"]:
        keys(keepout, "keepout", "keepout")
        if keepout["placement"] != "hard":
            raise ValueError(f"keepout {keepout['name']}: placement must be hard")
    for name, row in targets.get("rows", {}).items():
        keys(row, "row", f"row {name}")
    if "centred_pin" in targets:
        keys(targets["centred_pin"], "centred_pin", "centred_pin")
    keys(targets["scan"], "scan", "scan")
    keys(targets["scan"]["balance"], "balance", "scan balance")
    if "through" in targets["scan"]:
        keys(targets["scan"]["through"], "through", "scan through")
    keys(targets["routing"], "routing", "routing")
    if "flavor_share" in targets:
        keys(targets["flavor_share"], "flavor_share", "flavor_share")
    if ("channels_um" in targets or "channel_sides" in targets) and "rows" not in targets:
        raise ValueError("channels need rows")
    if not set(targets["pin_sides"]) <= {"west", "east", "south", "north"}:
        raise ValueError(f"pin sides {sorted(targets['pin_sides'])} are not all die edges")
    if not set(targets.get("channel_sides", [])) <= set(targets.get("rows", {})):
        raise ValueError("channel sides must name rows")
    if "pin_groups" in targets and len(targets["pin_sides"]) != 1:
        raise ValueError("pin groups need a single pin side")
    named = targets["pin_layers"] + [targets["routing"]["top_layer"]]
    named += [layer for keepout in targets["keepouts"] for layer in keepout["routing_layers"]]
    unknown = sorted(set(named) - set(layers))
    if unknown:
        raise ValueError(f"layers {unknown} not in the LEFs")


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(comp, library):
    width, height = library.sizes[comp["master"]]
    if comp["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)


def check_outline(check, layout, library, targets):
    rows = layout.rows
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]
    area = (core[2] - core[0]) * (core[3] - core[1])
    missing = {c["master"] for c in layout.components.values() if c["master"] not in library.sizes}
    if missing:
        raise ValueError(f"no LEF size for {sorted(missing)[:5]}")
    fill = targets.get("fill_cells", "^(FILLER|DECAP)")
    used = sum(library.sizes[c["master"]][0] * library.sizes[c["master"]][1]
               for c in layout.components.values() if not re.match(fill, c["master"]))
    low, high = targets["utilization"]
    check.result("utilization", low <= used / area <= high,
                 f"{100 * used / area:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core, "
                 f"target {100 * low:.0f} to {100 * high:.0f}%")

    die = layout.die
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    low, high = targets["aspect"]
    check.result("aspect", low <= aspect <= high,
                 f"{aspect:.3f} for a {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um die, target {low} to {high}")
    unplaced = [n for n, c in layout.components.items() if c["status"] == "UNPLACED"]
    check.result("placed", not unplaced, f"{len(unplaced)} unplaced cells")
    return core


def check_keepouts(check, layout, library, targets):
    die = layout.die
    matched = set()
    for keepout in targets["keepouts"]:
        name = keepout["name"]
        x = die[0] + keepout["centre_fraction"][0] * (die[2] - die[0])
        y = die[1] + keepout["centre_fraction"][1] * (die[3] - die[1])
        half = keepout["size_um"] / 2
        box = (x - half, y - half, x + half, y + half)
        where = f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})"
        found = {index: blockage for index, blockage in enumerate(layout.blockages) if blockage["box"]
                 and all(abs(a - b) <= keepout["tolerance_um"] for a, b in zip(blockage["box"], box))}
        matched.update(found)

        # blockages over the box
        placement = [b for b in found.values() if b["layer"] is None]
        check.result(f"keep-out {name} placement", any(b["hard"] for b in placement),
                     f"{len(placement)} placement blockages at {where}")
        layers = {b["layer"] for b in found.values() if b["layer"]}
        missing = [layer for layer in keepout["routing_layers"] if layer not in layers]
        check.result(f"keep-out {name} routing", not missing,
                     f"blockages on {', '.join(sorted(layers)) or 'no layer'}"
                     + (f", missing {', '.join(missing)}" if missing else ""))

        # nothing placed, no rows and no supply wires inside
        cells = [n for n, c in layout.components.items()
                 if c["x"] is not None and overlaps(component_box(c, library), box)]
        check.result(f"keep-out {name} cells", not cells,
                     f"{len(cells)} cells inside" + (f", first {cells[0]}" if cells else ""))
        rows = [r for r in layout.rows if overlaps(r, box)]
        check.result(f"keep-out {name} rows", not rows, f"{len(rows)} rows inside")
        wires = [w for w in layout.special_wires
                 if w[0] in keepout["routing_layers"] and w[1] and overlaps(w[1], box)]
        check.result(f"keep-out {name} supply wires", not wires,
                     f"{len(wires)} on {'/'.join(keepout['routing_layers'])} inside")

    # routing blockages in the strips between memories and the die edge, closed before routing
    depth = targets.get("edge_strip_um", 0.0)
    die = layout.die

    def edge_strip(blockage):
        x0, y0, x1, y1 = blockage["box"]
        return blockage["layer"] and (
            (y0 <= die[1] and y1 - die[1] <= depth) or (y1 >= die[3] and die[3] - y0 <= depth)
            or (x0 <= die[0] and x1 - die[0] <= depth) or (x1 >= die[2] and die[2] - x0 <= depth))

    strips = [b for index, b in enumerate(layout.blockages) if index not in matched and b["box"] and edge_strip(b)]
    stray = [b for index, b in enumerate(layout.blockages)
             if index not in matched and (b["layer"] or b["hard"]) and not (b["box"] and edge_strip(b))]
    check.result("blockages", not stray, f"{len(stray)} hard or routing blockages outside the keep-outs"
                 + (f", {len(strips)} routing blockages in edge strips of {depth} um" if strips else ""))


def check_rows(check, layout, library, targets):
    """Channel spans of each row of blocks."""
    channels = {}
    for row, target in targets.get("rows", {}).items():
        members = sorted((c["x"], n) for n, c in layout.components.items() if re.match(target["instances"], n)
                         and c["x"] is not None)
        if not members:
            check.result(f"row {row}", False, "no instances")
            continue
        orient = DEF_ORIENT[target["orientation"]]
        wrong = [n for _, n in members if layout.components[n]["orient"] != orient]
        check.result(f"row {row} orientation", not wrong,
                     f"{len(members) - len(wrong)} of {len(members)} {target['orientation']}"
                     + (f", first other {wrong[0]}" if wrong else ""))
        faces = {SIDE_FLIP[layout.components[n]["orient"]].get(side, side)
                 for _, n in members for side in [library.pin_sides.get(layout.components[n]["master"])]}
        check.result(f"row {row} pin edge", faces == {target["pins_face"]},
                     f"pins face {'/'.join(sorted(str(f) for f in faces))}, target {target['pins_face']}")
        boxes = [component_box(layout.components[n], library) for _, n in members]
        level = len({b[1] for b in boxes}) == 1
        check.result(f"row {row} alignment", level, f"{len(boxes)} blocks at y {min(b[1] for b in boxes):.3f}")
        channels[row] = [(a[2], b[0]) for a, b in zip(boxes, boxes[1:])]
        if "channels_um" in targets:
            low, high = targets["channels_um"]
            widths = [right - left for left, right in channels[row]]
            check.result(f"row {row} channels", widths and all(low <= w <= high for w in widths),
                         f"{', '.join(f'{w:.3f}' for w in widths) or 'none'} um, target {low} to {high}")
    return channels


def check_pins(check, layout, targets, channels):
    die = layout.die
    edges = {"west": (0, die[0]), "east": (0, die[2]), "south": (1, die[1]), "north": (1, die[3])}
    side_of = {}
    for side, pattern in targets["pin_sides"].items():
        axis, line = edges[side]
        names = [n for n in layout.pins if re.match(pattern, n) and n not in side_of]
        side_of.update((n, side) for n in names)
        stray = [n for n in names if layout.pins[n]["x"] is None
                 or abs((layout.pins[n]["x"], layout.pins[n]["y"])[axis] - line) > 1.0]
        check.result(f"pin side {side}", names and not stray,
                     f"{len(names) - len(stray)} of {len(names)} pins on the {side} edge"
                     + (f", first stray {stray[0]}" if stray else ""))
    loose = sorted(set(layout.pins) - set(side_of))
    check.result("pin sides", not loose, f"{len(side_of)} of {len(layout.pins)} pins given a side"
                 + (f", first loose {loose[0]}" if loose else ""))
    wrong_layer = [n for n, p in layout.pins.items() if p["layer"] not in targets["pin_layers"]]
    check.result("pin layers", not wrong_layer,
                 f"{len(layout.pins) - len(wrong_layer)} pins on {'/'.join(targets['pin_layers'])}"
                 + (f", first other {wrong_layer[0]}" if wrong_layer else ""))

    # Pins on these edges must sit in a channel of the row along that edge, because the blocks
    # cover the rest of it.
    for side in targets.get("channel_sides", []):
        names = [n for n, s in side_of.items() if s == side]
        axis = 1 - edges[side][0]
        outside = [n for n in names if not any(left <= (layout.pins[n]["x"], layout.pins[n]["y"])[axis] <= right
                                               for left, right in channels.get(side, []))]
        check.result(f"pin channels {side}", names and not outside,
                     f"{len(names) - len(outside)} of {len(names)} pins in the channels of row {side}"
                     + (f", first outside {outside[0]}" if outside else ""))

    # groups in order along a single edge
    if "pin_groups" in targets:
        along = 1 - edges[next(iter(targets["pin_sides"]))][0]
        spans = []
        grouped = set()
        for group, pattern in targets["pin_groups"]:
            names = [n for n in layout.pins if re.match(pattern, n) and n not in grouped]
            grouped.update(names)
            if not names:
                check.result(f"pin group {group}", False, "no pins")
                continue
            places = [(layout.pins[n]["x"], layout.pins[n]["y"])[along] for n in names]
            spans.append((group, min(places), max(places)))
        loose = set(layout.pins) - grouped
        check.result("pin groups", not loose, f"{len(grouped)} pins in {len(targets['pin_groups'])} groups"
                     + (f", {len(loose)} in none" if loose else ""))
        ordered = all(a[2] < b[1] for a, b in zip(spans, spans[1:]))
        check.result("pin order", ordered, " < ".join(f"{g} {lo:.0f}-{hi:.0f}" for g, lo, hi in spans))

    centred = targets.get("centred_pin")
    if centred:
        pin = layout.pins.get(centred["name"])
        offset = float("inf")
        if pin and pin["x"] is not None:
            along = 1 - edges[side_of[centred["name"]]][0]
            offset = abs((pin["x"], pin["y"])[along] - (die[along] + die[along + 2]) / 2)
        check.result("clock pin", offset <= centred["tolerance_um"],
                     f"{centred['name']} {offset:.2f} um from the middle of its edge")


def check_macros(check, layout, library, core, targets):
    macros = {n: c for n, c in layout.components.items() if c["master"] in targets["macros"]}
    check.result("macros", len(macros) == targets["macro_count"],
                 f"{len(macros)} placed, target {targets['macro_count']}")
    absent = sorted(set(targets["macros"]) - {c["master"] for c in macros.values()})
    check.result("macro masters", not absent, f"{len(targets['macros']) - len(absent)} of {len(targets['macros'])} "
                 "masters placed" + (f", none of {', '.join(absent)}" if absent else ""))
    for name, comp in sorted(macros.items()):
        allowed = [DEF_ORIENT[o] for o in targets["macros"][comp["master"]]]
        fixed = comp["status"] in ("FIXED", "FIRM")
        check.result(f"orientation {name}", comp["orient"] in allowed and fixed,
                     f"{comp['orient']} {comp['status']}, allowed {'/'.join(allowed)}")
    if "pin_clearance_um" not in targets:
        return

    # pins lie on the left edge of the unturned memory
    boxes = {name: component_box(comp, library) for name, comp in macros.items()}
    clearance = targets["pin_clearance_um"]
    for name, comp in sorted(macros.items()):
        x0, y0, x1, y1 = boxes[name]
        facing_east = comp["orient"] in ("FN", "S")
        edge = x1 if facing_east else x0
        room = (core[2] - edge) if facing_east else (edge - core[0])
        for other, (ox0, oy0, ox1, oy1) in boxes.items():
            if other == name or oy1 <= y0 or oy0 >= y1:
                continue
            if facing_east and ox0 >= x1:
                room = min(room, ox0 - edge)
            if not facing_east and ox1 <= x0:
                room = min(room, edge - ox1)
        check.result(f"pin edge {name}", room >= clearance,
                     f"faces {'east' if facing_east else 'west'} with {room:.1f} um free, target {clearance}")


def follow(layout, net, scan, block_in, net_of):
    """Scan inputs, block scan inputs and ports reached from a net through buffers and inverters."""
    reached = []
    seen = set()
    todo = [net]
    while todo:
        name = todo.pop()
        if name in seen or name not in layout.nets:
            continue
        seen.add(name)
        for owner, pin in layout.nets[name]:
            if owner == "PIN":
                reached.append(("PIN", pin))
                continue
            master = layout.components.get(owner, {}).get("master", "")
            if re.match(scan["cells"], master) and pin == "SI":
                reached.append((owner, pin))
            elif block_in and re.match(scan["through"]["blocks"], master) and block_in.fullmatch(pin):
                reached.append((owner, pin))
            elif re.match(scan["pass_through"], master) and pin == "A":
                todo.append(net_of.get((owner, "Y")))
    return reached


def trace(layout, scan, chain, block_in, net_of):
    """Flops and block chains from one scan input to its output."""
    start, end = scan["in"].format(k=chain), scan["out"].format(k=chain)
    net = net_of.get(("PIN", start))
    flops = []
    segments = []
    seen = set()
    while net:
        reached = [r for r in follow(layout, net, scan, block_in, net_of) if r[0] != "PIN" or r[1] == end]
        if reached == [("PIN", end)]:
            return flops, segments, True
        if len(reached) != 1 or reached[0] in seen:
            break
        owner, pin = reached[0]
        seen.add(reached[0])
        if pin == "SI":
            flops.append(owner)
            net = net_of.get((owner, "QN"))
        else:
            segments.append((owner, pin))
            index = block_in.fullmatch(pin).group(1)
            net = net_of.get((owner, scan["out"].format(k=index)))
    return flops, segments, False


def check_scan(check, layout, targets):
    scan = targets["scan"]
    plain = [n for n, c in layout.components.items() if re.match(scan["plain_flops"], c["master"])]
    if "unscanned" in scan:
        kept = [n for n in plain if re.match(scan["unscanned"], n)]
        check.result("unscanned flops", kept, f"{len(kept)} flops left without scan on purpose")
        plain = [n for n in plain if n not in kept]
    check.result("scan flops", not plain, f"{len(plain)} flops without scan left"
                 + (f", first {plain[0]}" if plain else ""))

    net_of = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            net_of[connection] = net
    block_in = None
    if "through" in scan:
        block_in = re.compile(re.escape(scan["in"]).replace(re.escape("{k}"), r"(\d+)"))

    # chains through this level's flops
    cells = {n for n, c in layout.components.items() if re.match(scan["cells"], c["master"])}
    chained = set()
    lengths = {}
    for chain in scan["chains"]:
        flops, segments, ended = trace(layout, scan, chain, block_in, net_of)
        chained.update(flops)
        lengths[chain] = len(flops)
        check.result(f"scan chain {chain}", ended and flops and not segments,
                     f"{len(flops)} flops, {len(segments)} block chains" + ("" if ended else ", broken"))
    check.result("scan coverage", cells and cells == chained, f"{len(chained)} of {len(cells)} scan flops on a chain")
    balance = scan["balance"]
    spread = [lengths[k] for k in balance["chains"] if k in lengths]
    if len(spread) != len(balance["chains"]):
        raise ValueError("balance names a chain that is not checked")
    check.result("scan balance", max(spread) - min(spread) <= balance["spread"],
                 f"chains {balance['chains'][0]} to {balance['chains'][-1]} differ by {max(spread) - min(spread)}, "
                 f"target {balance['spread']}")

    # chains through the blocks
    if "through" not in scan:
        return
    through = scan["through"]
    ports = {(owner, pin) for owner, pin in net_of if owner != "PIN" and block_in.fullmatch(pin)
             and re.match(through["blocks"], layout.components.get(owner, {}).get("master", ""))}
    passed = set()
    for chain in through["chains"]:
        flops, segments, ended = trace(layout, scan, chain, block_in, net_of)
        passed.update(segments)
        owners = sorted({owner for owner, _ in segments})
        check.result(f"scan chain {chain}", ended and not flops and len(segments) == through["segments"],
                     f"{len(segments)} block chains in {', '.join(owners) or 'no block'}, {len(flops)} flops, "
                     f"target {through['segments']} block chains" + ("" if ended else ", broken"))
    check.result("block scan coverage", ports and ports == passed,
                 f"{len(passed)} of {len(ports)} block chains on a top chain")


def check_routing(check, layout, library, settings, targets):
    routing = targets["routing"]
    top = library.layers.index(routing["top_layer"])
    for key, value in routing["settings"].items():
        check.result(f"setting {key}", settings.get(key) == value, f"{settings.get(key)}, target {value}")
    used = {w[0] for w in layout.special_wires} | {p["layer"] for p in layout.pins.values()}
    high = sorted(layer for layer in used if layer in library.layers and library.layers.index(layer) > top)
    check.result("routing layers", not high, f"pins and supply wires up to {routing['top_layer']}"
                 + (f", found {high}" if high else ""))


def check_flavor_share(check, layout, targets):
    share = targets["flavor_share"]
    cells = [c["master"] for c in layout.components.values() if re.search(share["cells"], c["master"])]
    if not cells:
        raise ValueError(f"no cell matches {share['cells']}")
    flavored = sum(1 for master in cells if re.search(share["pattern"], master))
    check.result(f"{share['name']} share", flavored / len(cells) <= share["max"],
                 f"{flavored} of {len(cells)} cells, {100 * flavored / len(cells):.1f}%, "
                 f"target at most {100 * share['max']:.0f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    # Any input that cannot be read, or a target that names nothing to check, fails the run.
    check = Checker()
    try:
        with open(args.targets) as handle:
            targets = json.load(handle)
        settings = read_settings(args.settings)
        library = read_lefs(args.lef)
        validate(targets, library.layers)
        print(f"check: reading {args.def_file}")
        layout = read_def(args.def_file, library)
        print(f"check: {len(layout.components)} components, {len(layout.pins)} pins, {len(layout.nets)} nets")
        core = check_outline(check, layout, library, targets)
        check_keepouts(check, layout, library, targets)
        channels = check_rows(check, layout, library, targets)
        check_pins(check, layout, targets, channels)
        check_macros(check, layout, library, core, targets)
        check_scan(check, layout, targets)
        check_routing(check, layout, library, settings, targets)
        if "flavor_share" in targets:
            check_flavor_share(check, layout, targets)
    except (OSError, ValueError, KeyError, TypeError, IndexError, AttributeError, re.error) as error:
        print(f"FAIL  input: {type(error).__name__}: {error}")
        return 2
    print(f"check: {check.failures} failures")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
