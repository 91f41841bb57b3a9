#!/usr/bin/env python3
"""Spare cells of a placed or routed DEF as a small PNG, by island kind, with used spares and their nets."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r"^spare_(.+)_([a-z]+[0-9]*)_([0-9]+)$")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROW = re.compile(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", re.M)
ROTATED = {"E", "W", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# Colours (RGB)
KIND_COLOURS = {"grid": 0x1f78b4, "unit": 0x33a02c, "cover": 0xff7f00}
USED_COLOUR = 0xe31a1c
WIRE_COLOUR = 0x6a3d9a
MACRO_COLOUR = 0xa0a0a0
CELL_COLOUR = 0xe8e8e8
OUTLINE_COLOUR = 0x000000
CORE_COLOUR = 0x909090

# Sizes in pixels of the picture
MARGIN = 6
LEGEND = 26
TEXT = 9
DOT = 3
USED_DOT = 6
WIRE = 2


class PictureError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise PictureError(f"cannot read {path}: {error.strerror}")


def read_names(path):
    names = [line.strip() for line in read_text(path).splitlines()]
    names = [name for name in names if name and not name.startswith("#")]
    if not names:
        raise PictureError(f"{path} names nothing")
    return names


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    """{master: (class, width, height)} in um."""
    masters = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = ["", 0.0, 0.0]
            elif name and words[0] == "CLASS":
                masters[name][0] = " ".join(words[1:])
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name][1:] = [float(words[1]), float(words[3])]
            elif name and words == ["END", name]:
                name = None
    return {name: tuple(value) for name, value in masters.items()}


def section(text, name, path):
    start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
    if not start:
        return ""
    end = text.find(f"END {name}", start.end())
    if end < 0:
        raise PictureError(f"{path} has no END {name}")
    return text[start.end():end]


def island_kind(island, kinds):
    """The spare stage names grid islands g<column>_<row> and cover islands c<n> (ring covers r<n>)."""
    if island in kinds:
        if kinds[island] not in KIND_COLOURS:
            raise PictureError(f"island {island} is of an unknown kind {kinds[island]}")
        return kinds[island]
    if re.fullmatch(r"g\d+_\d+", island):
        return "grid"
    if re.fullmatch(r"[cr]\d+", island):
        return "cover"
    return "unit"


def read_islands(path):
    kinds = {}
    for line in read_text(path).splitlines()[1:]:
        words = line.split()
        if len(words) >= 2:
            kinds[words[0]] = words[1]
    return kinds


def wire_lines(statement):
    """Polylines of a net's regular wiring, in DEF units."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    lines = []
    line = None
    point = (0, 0)
    routing = False
    skip_rect = False
    virtual = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            index += 2
            if keyword in WIRING:
                routing = True
                line = []
                lines.append(line)
                index += 1
            elif keyword != "SHAPE":
                routing = False
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            line = []
            lines.append(line)
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            if skip_rect:
                skip_rect = False
                continue
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            if virtual:
                virtual = False
                line = []
                lines.append(line)
            line.append(point)
        else:
            skip_rect = token == "RECT"
            virtual = token == "VIRTUAL"
            index += 1
    return [line for line in lines if len(line) > 1]


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", text)
    if not units or not die:
        raise PictureError(f"{path} is not a DEF with units and a die area")
    corners = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    die_box = db.Box(min(x for x, _ in corners), min(y for _, y in corners),
                     max(x for x, _ in corners), max(y for _, y in corners))

    core_box = db.Box()
    rows = [tuple(map(int, row)) for row in ROW.findall(text)]
    heights = sorted({y for _, y, *_ in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    for x, y, count_x, count_y, step_x, step_y in rows:
        core_box += db.Box(x, y, x + count_x * max(step_x, 1), y + max(count_y * step_y, pitch))

    components = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", section(text, "COMPONENTS", path)):
        placed = PLACEMENT.search(match.group(3))
        if placed:
            x, y, orient = placed.groups()
            components.append((match.group(1), match.group(2), int(x), int(y), orient))

    nets = section(text, "NETS", path)
    heads = {plain(match.group(1)): match.end() for match in re.finditer(r"^\s*-\s+(\S+)", nets, re.M)}
    return float(units.group(1)), die_box, core_box, components, nets, heads


def legend_text(shapes, text, x, y, height):
    glyphs = db.TextGenerator.default_generator().text(text.upper(), 0.001, 1.0)
    scale = height / max(glyphs.bbox().height(), 1)
    shapes.insert(glyphs.transformed(db.ICplxTrans(scale, 0, False, x, y)))
    return x + int(glyphs.bbox().width() * scale)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs for cell and macro sizes")
    parser.add_argument("--islands", help="the spare stage's island list (island kind x_um y_um cells)")
    parser.add_argument("--used", help="used spare instances, one a line")
    parser.add_argument("--nets", help="nets whose routed wires are drawn, one a line")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    kinds = read_islands(args.islands) if args.islands else {}
    used = read_names(args.used) if args.used else []
    wanted_nets = read_names(args.nets) if args.nets else []
    units, die_box, core_box, components, nets, heads = read_def(args.def_file)

    spares = {}
    ordinary = []
    macros = []
    for name, master, x, y, orient in components:
        cell_class, width, height = masters.get(master, ("", 0.0, 0.0))
        if orient in ROTATED:
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        match = SPARE.match(plain(name))
        if match:
            spares[plain(name)] = (island_kind(match.group(1), kinds), match.group(1), box.center())
        elif cell_class.startswith("BLOCK"):
            macros.append(box)
        elif cell_class.startswith("CORE") and cell_class not in ("CORE SPACER", "CORE WELLTAP"):
            ordinary.append(box)
    if not spares:
        raise PictureError(f"{args.def_file} has no spare cells (spare_<island>_<kind>_<index>)")
    for name in used:
        if plain(name) not in spares:
            raise PictureError(f"{name} is no spare cell of {args.def_file}")

    wires = {}
    for name in wanted_nets:
        if plain(name) not in heads:
            raise PictureError(f"{name} is no net of {args.def_file}")
        start = heads[plain(name)]
        wires[name] = wire_lines(nets[start:nets.index(";", start)])
        if not wires[name]:
            raise PictureError(f"{name} has no routed wires in {args.def_file}")

    # Picture frame: the die with a margin, and the legend below
    pixel = die_box.width() / (args.width - 2 * MARGIN)
    margin = round(MARGIN * pixel)
    legend_height = round(LEGEND * pixel)
    frame = db.Box(die_box.left - margin, die_box.bottom - margin - legend_height,
                   die_box.right + margin, die_box.top + margin)
    image_height = round(frame.height() / pixel)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    styles = []

    def layer(fill, frame_colour=None, hollow=False):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, frame_colour if frame_colour is not None else fill, hollow))
        return top.shapes(index)

    # Drawn bottom up
    cell_shapes = layer(CELL_COLOUR)
    for box in ordinary:
        cell_shapes.insert(box)
    macro_shapes = layer(MACRO_COLOUR, 0x606060)
    for box in macros:
        macro_shapes.insert(box)
    layer(None, CORE_COLOUR, hollow=True).insert(core_box)
    layer(None, OUTLINE_COLOUR, hollow=True).insert(die_box)

    dot = round(DOT * pixel / 2)
    kind_shapes = {kind: layer(colour, colour) for kind, colour in KIND_COLOURS.items()}
    counts = {kind: 0 for kind in KIND_COLOURS}
    for kind, _, centre in spares.values():
        kind_shapes[kind].insert(db.Box(centre, centre).enlarged(dot))
        counts[kind] += 1

    wire_shapes = layer(WIRE_COLOUR, WIRE_COLOUR)
    for lines in wires.values():
        for line in lines:
            wire_shapes.insert(db.Path([db.Point(*point) for point in line], round(WIRE * pixel)))
    used_shapes = layer(USED_COLOUR, 0x000000)
    used_dot = round(USED_DOT * pixel / 2)
    for name in used:
        centre = spares[plain(name)][2]
        used_shapes.insert(db.Box(centre, centre).enlarged(used_dot))

    # Legend
    text_shapes = layer(OUTLINE_COLOUR, OUTLINE_COLOUR)
    text_height = round(TEXT * pixel)
    swatch = round(TEXT * pixel)
    x = die_box.left
    y = die_box.bottom - margin - legend_height + round((LEGEND - TEXT) / 2 * pixel)
    entries = [(macro_shapes, "macro")]
    entries += [(kind_shapes[kind], f"{kind} {counts[kind]}") for kind in KIND_COLOURS]
    if used:
        entries.append((used_shapes, f"used {len(used)}"))
    if wires:
        entries.append((wire_shapes, f"nets {len(wires)}"))
    for shapes, label in entries:
        shapes.insert(db.Box(x, y, x + swatch, y + swatch))
        x = legend_text(text_shapes, label, x + swatch + round(4 * pixel), y, text_height)
        x += round(14 * pixel)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for index, fill, frame_colour, hollow in styles:
        info = layout.get_info(index)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill if fill is not None else frame_colour
        node.frame_color = frame_colour
        node.dither_pattern = 1 if hollow else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.save_image_with_options(args.out, args.width, image_height, 0, 1, 0, frame.to_dtype(layout.dbu), False)

    summary = ", ".join(f"{kind} {count}" for kind, count in counts.items())
    segments = sum(len(lines) for lines in wires.values())
    print(f"{args.out}: {len(spares)} spares in {len({island for _, island, _ in spares.values()})} islands "
          f"({summary}), {len(used)} used, {len(wires)} nets with {segments} wire runs")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PictureError as error:
        sys.exit(f"spare_picture: {error}")
