#!/usr/bin/env python3
# GDS merge

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the DEF with the platform's layer map
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge: read {args.def_file}, top cell {top.name}")

    # drop the LEF views of the cells that the GDS files hold, then read their layouts in their place
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in drawn:
            cell.clear()
    for path in args.gds:
        layout.read(path)
        print(f"merge: read {path}")

    # Place each block again where the DEF puts it. For a mirrored block whose layout replaced its
    # abstract, the DEF reader took the DEF location as the origin, which left a north-row slice of
    # the top a slice height below its place.
    sizes = {}
    for path in args.lef:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if re.search(r"CLASS BLOCK", body) and size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    places = {}
    with open(args.def_file) as handle:
        head, components = handle.read().split("\nCOMPONENTS", 1)
    components = components.split("END COMPONENTS", 1)[0]
    for master, x, y in re.findall(r"- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", components):
        if master in sizes:
            places.setdefault(master, []).append((int(x), int(y)))
    def_units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    scale = 1.0 / (def_units * layout.dbu)
    for inst in list(top.each_inst()):
        name = inst.cell.name
        if name not in sizes:
            continue
        width, height = (round(v / layout.dbu) for v in sizes[name])
        placed = inst.trans * db.Box(0, 0, width, height)
        spots = [db.Point(round(x * scale), round(y * scale)) for x, y in places[name]]
        spot = next((p for p in spots if p == placed.p1 or p == inst.trans.disp), None)
        if spot is None:
            print(f"merge: no DEF place for a {name} at {placed.p1}", file=sys.stderr)
            return 1
        if spot != placed.p1:
            inst.transform(db.Trans(spot - placed.p1))
            print(f"merge: {name} moved to its place at {spot}")

    # keep the top cell's tree alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top.name)
    merged_top.copy_tree(top)

    # every used cell needs a layout, but for the black boxes
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"merge: {cell.name} stays empty, a black box")
        else:
            empty.append(cell.name)
    if empty:
        print(f"merge: no layout for {', '.join(sorted(empty))}", file=sys.stderr)
        return 1

    merged.write(args.out)
    print(f"merge: wrote {args.out} with {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
