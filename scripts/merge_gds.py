#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the kit's cell layouts merged in."""

import argparse
import re
import sys

import klayout.db as db

# V1 to V8 in the kit's layer map
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}


def cell_names(paths):
    names = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        names.update(cell.name for cell in layout.each_cell())
    return names


def routed_vias(path):
    """Names of the vias that the DEF's routing places."""
    names = set()
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith(("NETS", "SPECIALNETS")):
                inside = True
            elif line.startswith(("END NETS", "END SPECIALNETS")):
                inside = False
            elif inside and ")" in line:
                names.update(re.findall(r"\)\s+([A-Za-z_][\w.]*)", line))
    return names - {"NEW", "RECT", "VIRTUAL", "MASK"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' GDS files")
    parser.add_argument("--black-box", nargs="*", default=[], help="masters that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # The technology file names its LEF relative to the DEF's folder, which would
    # lose every via of the technology LEF here. The LEFs go in by absolute path.
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells drawn by the kit lose the LEF abstract that the DEF reader gave them
    drawn = cell_names(args.gds)
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    for name in masters & (drawn | set(args.black_box)):
        layout.cell(name).clear_shapes()

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.gds:
        layout.read(path, merge)

    failures = []
    # A via cell left empty means that the LEF defining it was not read
    unknown = sorted(name for name in masters if layout.cell(name).is_empty() and name not in args.black_box)
    if unknown:
        failures.append(f"no layout for {len(unknown)} masters or vias, such as {', '.join(unknown[:5])}")
    # The DEF reader drops a via that no LEF defines, with a warning only
    missing = sorted(name for name in routed_vias(args.def_file)
                     if not layout.has_cell(f"VIA_{name}") and not layout.has_cell(name))
    if missing:
        failures.append(f"{len(missing)} vias of the routing have no layout, such as {', '.join(missing[:5])}")
    cuts = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in VIA_LAYERS:
            cuts += sum(1 for _ in top.begin_shapes_rec(index).each())
    if not cuts:
        failures.append("the GDS holds no via cut; the technology LEF was not read")
    if failures:
        for failure in failures:
            print(f"merge_gds: {failure}", file=sys.stderr)
        return 1

    # Cells that the top does not place stay out of the file
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            cell.prune_cell()
    layout.write(args.out)
    print(f"GDS: {args.out}, {len(masters)} masters, {cuts} via cuts, black boxes: {' '.join(args.black_box) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
