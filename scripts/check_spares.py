#!/usr/bin/env python3
"""Spare cells of a layout against the spare plan, with the reach of the registers to islands and kinds."""

import argparse
import bisect
import fnmatch
import math
import os
import re
import sys
from collections import Counter, defaultdict, namedtuple

CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
SITE = "asap7sc7p5t"
MACRO = re.compile(r"^(fakeram7_|fakeregfile_)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
DETAIL_LINES = 20
COMPLEX_KINDS = ("ao21", "oa21", "ao22")
BUS_BITS = 16
BUS_BITS_MATCHED = 32


class CheckError(Exception):
    pass


def default_layout():
    for name in ("6_final.def", "5_place.def"):
        path = os.path.join("build/spare", name)
        if os.path.exists(path):
            return path
    return "build/spare/6_final.def"


# Tcl settings

def tcl_words(text, start, end):
    """Words of one command from text[start:], and the index after it."""
    words = []
    index = start
    while index < end:
        char = text[index]
        if char in " \t":
            index += 1
        elif char == "\\" and text.startswith("\\\n", index):
            index += 2
        elif char in "\n;":
            return words, index + 1
        elif char in "{[":
            close = "}" if char == "{" else "]"
            depth = 0
            scan = index
            while True:
                if scan >= end:
                    raise CheckError(f"unbalanced {char} in the settings")
                if text[scan] == "\\":
                    scan += 2
                    continue
                depth += {char: 1, close: -1}.get(text[scan], 0)
                if depth == 0:
                    break
                scan += 1
            words.append(("brace", text[index + 1:scan]) if char == "{" else ("dynamic", text[index:scan + 1]))
            index = scan + 1
        elif char == '"':
            match = re.compile(r'"(?:[^"\\]|\\.)*"', re.S).match(text, index)
            if not match:
                raise CheckError("unbalanced quote in the settings")
            words.append(("dynamic" if re.search(r"[$\[]", match.group(0)) else "bare", match.group(0)[1:-1]))
            index = match.end()
        else:
            scan = index
            while scan < end and text[scan] not in " \t\n;":
                scan += 2 if text[scan] == "\\" else 1
            word = text[index:scan]
            words.append(("dynamic" if re.search(r"[$\[]", word) else "bare", word))
            index = scan
    return words, index


def read_settings(path):
    """Plain values of the top-level set commands. A value built by substitution reads as None."""
    if not os.path.exists(path):
        raise CheckError(f"{path} does not exist")
    with open(path) as handle:
        text = handle.read()
    values = {}
    index = 0
    while index < len(text):
        while index < len(text) and text[index] in " \t\n;":
            index += 1
        if index >= len(text):
            break
        if text[index] == "#":
            while index < len(text) and not (text[index] == "\n" and text[index - 1] != "\\"):
                index += 1
            continue
        words, index = tcl_words(text, index, len(text))
        if len(words) == 3 and words[0] == ("bare", "set"):
            kind, value = words[2]
            values[words[1][1]] = None if kind == "dynamic" else value
    return values


def tcl_list(text):
    items = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 0
            for scan in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[scan], 0)
                if depth == 0:
                    break
            else:
                raise CheckError(f"unbalanced braces in the list {text.strip()[:40]}")
            items.append(text[index + 1:scan])
            index = scan + 1
        else:
            match = re.compile(r"\S+").match(text, index)
            items.append(match.group(0))
            index = match.end()
    return items


class Settings:
    def __init__(self, values, path):
        self.values = values
        self.path = path

    def text(self, name):
        if self.values.get(name) is None:
            state = "is not a plain value" if name in self.values else "is missing"
            raise CheckError(f"setting {name} {state} in {self.path}")
        return self.values[name]

    def number(self, name):
        try:
            return float(self.text(name))
        except ValueError:
            raise CheckError(f"setting {name} is no number in {self.path}") from None

    def pairs(self, name):
        items = tcl_list(self.text(name))
        if len(items) % 2:
            raise CheckError(f"setting {name} has an odd number of items in {self.path}")
        return dict(zip(items[::2], items[1::2]))


def mix_of(text, where, masters):
    mix = {}
    for kind, count in zip(*[iter(tcl_list(text))] * 2):
        if kind not in masters or not count.isdigit():
            raise CheckError(f"mix of {where} has {kind} {count}, which is no kind of spare_masters and count")
        mix[kind] = int(count)
    return mix


# LEF

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"{path} does not exist")
        name = None
        site = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "pins": {}, "power": set()}
                elif words[0] == "SITE" and name is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and pin is None and (name or site):
                    size = (float(words[1]), float(words[3]))
                    if name:
                        masters[name]["size"] = size
                    else:
                        sites[site] = size
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    masters[name]["power"].add(pin)
                elif words[0] == "END" and len(words) == 2:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
                    elif words[1] == site:
                        site = None
    return masters, sites


def signal_pins(master, direction):
    return [pin for pin, way in master["pins"].items() if way == direction and pin not in master["power"]]


# DEF

class Layout:
    def __init__(self):
        self.units = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.pin_ports = {}
        self.nets = {}
        self.pin_net = {}
        self.port_of_net = defaultdict(list)


def statements(handle, end, path):
    text = []
    for line in handle:
        if line.startswith(end):
            if text:
                raise CheckError(f"{path}: statement without end in {end}: {' '.join(text)[:80]}")
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    raise CheckError(f"{path} ends inside {end.split()[1]}")


def check_count(header, found, path):
    words = header.split()
    if len(words) < 2 or not words[1].isdigit() or int(words[1]) != found:
        raise CheckError(f"{path}: {header.strip()} but {found} statements read")


def read_nets(handle, layout, path):
    """Pins of each net. Only the head of a statement is read, because routed nets carry long wiring."""
    count = 0
    head = []
    state = "between"
    for line in handle:
        if line.startswith("END NETS"):
            if state != "between":
                raise CheckError(f"{path}: net statement without end: {' '.join(head)[:80]}")
            return count
        stripped = line.strip()
        if stripped.startswith("- "):
            if state != "between":
                raise CheckError(f"{path}: net statement without end: {' '.join(head)[:80]}")
            head = []
            state = "head"
        if state != "head":
            if stripped.endswith(";"):
                state = "between"
            continue
        cut = min([at for at in (stripped.find("+"), stripped.find(";")) if at >= 0], default=-1)
        head.append(stripped if cut < 0 else stripped[:cut])
        if cut < 0:
            continue
        words = " ".join(head).split(None, 2)
        if len(words) < 2:
            raise CheckError(f"{path}: net statement without name: {stripped[:80]}")
        name = words[1].replace("\\", "")
        rest = words[2] if len(words) > 2 else ""
        if re.sub(r"\( \S+ \S+ \)", "", rest).strip():
            raise CheckError(f"{path}: pins of net {name} do not parse: {rest[:80]}")
        members = []
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest):
            inst = inst.replace("\\", "")
            pin = pin.replace("\\", "")
            if inst == "PIN":
                layout.port_of_net[name].append(pin)
                continue
            if inst not in layout.components:
                raise CheckError(f"{path}: net {name} reaches {inst}, which is no component")
            members.append((inst, pin))
            layout.pin_net[(inst, pin)] = name
        layout.nets[name] = members
        count += 1
        state = "between" if stripped.endswith(";") else "wiring"
    raise CheckError(f"{path} ends inside NETS")


PIN_PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
PIN_SHAPE = re.compile(r"\+ LAYER \S+ (?:\+ \w+ \S+ )*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def pin_ports(item):
    """Placement and shape boxes of each port of a pin statement."""
    chunks = item.split("+ PORT")
    ports = []
    for chunk in chunks[1:] if len(chunks) > 1 else chunks:
        place = PIN_PLACE.search(chunk)
        boxes = [tuple(int(value) for value in box) for box in PIN_SHAPE.findall(chunk)]
        ports.append(((int(place.group(2)), int(place.group(3)), place.group(4)) if place else None, boxes))
    return ports


def turned(x, y, orient):
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orient not in turns:
        raise CheckError(f"pin orientation {orient} is no DEF orientation")
    return turns[orient]


def pin_centre(layout, port):
    """Middle of the box around every shape of a pin, in database units, halved as integers."""
    corners = []
    for place, boxes in layout.pin_ports.get(port, []):
        if place is None or not boxes:
            raise CheckError(f"pin {port} has a port without placement or shape")
        for x0, y0, x1, y1 in boxes:
            for x, y in ((x0, y0), (x1, y1)):
                dx, dy = turned(x, y, place[2])
                corners.append((place[0] + dx, place[1] + dy))
    if not corners:
        raise CheckError(f"pin {port} has no placed shape")
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return (min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2


def read_def(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} does not exist")
    layout = Layout()
    sections = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout.units = float(words[3])
            elif words[0] == "ROW":
                match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line.strip())
                if not match:
                    raise CheckError(f"{path}: row does not parse: {line.strip()}")
                layout.rows.append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
            elif words[0] == "COMPONENTS":
                found = 0
                for item in statements(handle, "END COMPONENTS", path):
                    parts = item.split()
                    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
                    if parts[0] != "-" or len(parts) < 3:
                        raise CheckError(f"{path}: component does not parse: {item[:80]}")
                    layout.components[parts[1].replace("\\", "")] = (
                        parts[2], (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None)
                    found += 1
                check_count(line, found, path)
                sections.add("COMPONENTS")
            elif words[0] == "PINS":
                found = 0
                for item in statements(handle, "END PINS", path):
                    parts = item.split()
                    net = re.search(r"\+ NET (\S+)", item)
                    direction = re.search(r"\+ DIRECTION (\S+)", item)
                    port = parts[1].replace("\\", "")
                    layout.ports[port] = (net.group(1).replace("\\", "") if net else port,
                                          direction.group(1) if direction else "INPUT")
                    layout.pin_ports[port] = pin_ports(item)
                    found += 1
                check_count(line, found, path)
                sections.add("PINS")
            elif words[0] == "NETS":
                check_count(line, read_nets(handle, layout, path), path)
                sections.add("NETS")
    missing = {"COMPONENTS", "PINS", "NETS"} - sections
    if missing or layout.units is None or not layout.rows:
        parts = sorted(missing) + (["UNITS"] if layout.units is None else []) + ([] if layout.rows else ["ROW"])
        raise CheckError(f"{path} has no {', '.join(parts)}")
    for port, (net, _) in layout.ports.items():
        if port not in layout.port_of_net.get(net, []):
            layout.port_of_net[net].append(port)
    return layout


# Clock of a net, traced back through buffers, inverters and clock gates to a port

def through_pin(master_name, master, pin):
    if master_name.startswith("ICG"):
        return "CLK" if pin == "GCLK" else None
    inputs = signal_pins(master, "INPUT")
    outputs = signal_pins(master, "OUTPUT")
    if len(inputs) == 1 and outputs == [pin]:
        return inputs[0]
    return None


def make_tracer(layout, masters):
    memo = {}

    def trace(net):
        path = []
        result = None
        while result is None:
            if net in memo:
                result = memo[net]
                break
            if net in path:
                result = (None, f"the clock path loops at net {net}")
                break
            path.append(net)
            inputs = [port for port in layout.port_of_net.get(net, []) if layout.ports[port][1] == "INPUT"]
            if inputs:
                result = (inputs[0], None)
                break
            drivers = [(inst, pin) for inst, pin in layout.nets.get(net, [])
                       if masters[layout.components[inst][0]]["pins"].get(pin) == "OUTPUT"]
            if len(drivers) != 1:
                result = (None, f"net {net} has {len(drivers)} drivers and no input port")
                break
            inst, pin = drivers[0]
            master_name = layout.components[inst][0]
            source = through_pin(master_name, masters[master_name], pin)
            if source is None:
                result = (None, f"net {net} is driven by {inst} ({master_name}), which passes no clock")
                break
            net = layout.pin_net.get((inst, source))
            if net is None:
                result = (None, f"pin {source} of {inst} ({master_name}) on the clock path is open")
        for step in path:
            memo[step] = result
        return result

    return trace


def pin_clock(layout, trace, inst, pin):
    net = layout.pin_net.get((inst, pin))
    if net is None:
        return None, f"pin {pin} is open"
    return trace(net)


# Geometry

class Floor:
    """Rows, core and macro boxes in database units."""

    def __init__(self, layout, masters, sites):
        if SITE not in sites:
            raise CheckError(f"no site {SITE} in the cell LEFs")
        unit = layout.units
        self.unit = unit
        self.rows = []
        for site, x, y, across, up, step_x, step_y in layout.rows:
            width, height = (round(value * unit) for value in sites.get(site, sites[SITE]))
            self.rows.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
        self.core = (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                     max(row[2] for row in self.rows), max(row[3] for row in self.rows))
        self.bands = defaultdict(list)
        for x0, y0, x1, y1 in self.rows:
            self.bands[y0].append((x0, x1, y1))
        self.band_starts = sorted(self.bands)
        self.tallest = max(row[3] - row[1] for row in self.rows)
        self.macros = []
        for name, (master, place) in layout.components.items():
            if not MACRO.match(master):
                continue
            if place is None:
                raise CheckError(f"macro {name} is not placed")
            width, height = (round(value * unit) for value in masters[master]["size"])
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.macros.append((place[0], place[1], place[0] + width, place[1] + height))

    def blocked_by(self, margin_um):
        margin = round(margin_um * self.unit)
        return [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in self.macros]

    def on_row(self, x, y):
        at = bisect.bisect_right(self.band_starts, y) - 1
        while at >= 0 and self.band_starts[at] > y - self.tallest:
            if any(x0 <= x < x1 and y < y1 for x0, x1, y1 in self.bands[self.band_starts[at]]):
                return True
            at -= 1
        return False

    @staticmethod
    def inside(x, y, boxes):
        return any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in boxes)

    def free(self, x, y, boxes):
        return self.on_row(x, y) and not self.inside(x, y, boxes)


def grid_targets(floor, pitch_um, step_um, share, margin_um):
    """Tiles that get a grid island, with the free sample nearest each tile's centre (um)."""
    unit = floor.unit
    pitch = pitch_um * unit
    step = step_um * unit
    samples = round(pitch_um / step_um)
    boxes = floor.blocked_by(margin_um)
    core_x0, core_y0, core_x1, core_y1 = floor.core
    targets = {}
    column = 0
    while core_x0 + column * pitch < core_x1:
        row = 0
        while core_y0 + row * pitch < core_y1:
            tile_x = core_x0 + column * pitch
            tile_y = core_y0 + row * pitch
            centre_x = tile_x + pitch / 2
            centre_y = tile_y + pitch / 2
            free = 0
            best = None
            best_distance = math.inf
            for i in range(samples):
                x = tile_x + (i + 0.5) * step
                for j in range(samples):
                    y = tile_y + (j + 0.5) * step
                    if not floor.free(x, y, boxes):
                        continue
                    free += 1
                    distance = math.hypot(x - centre_x, y - centre_y)
                    if distance < best_distance:
                        best = (x / unit, y / unit)
                        best_distance = distance
            if free >= share * samples * samples:
                targets[f"g{column:02d}_{row:02d}"] = best
            row += 1
        column += 1
    return targets


def nearest_free(floor, point, window_um, step_um, boxes):
    """Free sample nearest a point (um) in a square window, on the stage's lattice around the point."""
    unit = floor.unit
    core_x0 = floor.core[0] / unit
    core_y0 = floor.core[1] / unit
    x, y = point
    origin_x = core_x0 + (math.floor((x - core_x0) / step_um) + 0.5) * step_um
    origin_y = core_y0 + (math.floor((y - core_y0) / step_um) + 0.5) * step_um
    span = int(window_um / step_um)
    best = None
    best_distance = math.inf
    for i in range(-span, span + 1):
        for j in range(-span, span + 1):
            sample_x = origin_x + i * step_um
            sample_y = origin_y + j * step_um
            distance = math.hypot(sample_x - x, sample_y - y)
            if distance >= best_distance or not floor.free(sample_x * unit, sample_y * unit, boxes):
                continue
            best = (sample_x, sample_y)
            best_distance = distance
    return best


Unit = namedtuple("Unit", "clock patterns per_island mix")


def island_class(island, units):
    """Class of an island by its name (grid, cover, ring_cover or unit), and its unit."""
    unit = units.get(island)
    if unit and (unit.per_island == 0 or unit.clock == "pins"):
        return "unit", island
    if re.fullmatch(r"g\d\d_\d\d", island):
        return "grid", None
    if re.fullmatch(r"c\d{2,}", island):
        return "cover", None
    if re.fullmatch(r"r\d\d", island):
        return "ring_cover", None
    match = re.fullmatch(r"(.+?)(0|[1-9]\d*)", island)
    if match and match.group(1) in units:
        unit = units[match.group(1)]
        if unit.per_island > 0 and unit.clock != "pins":
            return "unit", match.group(1)
    return None, None


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def tcl_round(value):
    return math.floor(value + 0.5) if value >= 0 else -math.floor(-value + 0.5)


class Buckets:
    """Points (x, y, name) in square buckets as wide as the reach, for Manhattan searches."""

    def __init__(self, points, size):
        self.size = size
        self.points = points
        self.buckets = defaultdict(list)
        for point in points:
            self.buckets[self.key(point)].append(point)

    def key(self, point):
        return math.floor(point[0] / self.size), math.floor(point[1] / self.size)

    def within(self, point, reach):
        column, row = self.key(point)
        return [other for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                for other in self.buckets.get((column + dx, row + dy), ()) if manhattan(point, other) <= reach]

    def nearest(self, point):
        close = self.within(point, self.size)
        return min((manhattan(point, other) for other in close or self.points), default=math.inf)


def matched_bits(options):
    """Size of a largest matching of bits to cells, by augmenting paths."""
    holder = {}

    def augment(bit, visited):
        for cell in options[bit]:
            if cell in visited:
                continue
            visited.add(cell)
            if cell not in holder or augment(holder[cell], visited):
                holder[cell] = bit
                return True
        return False

    return sum(augment(bit, set()) for bit in range(len(options)))


# The check

def run(args):
    failures = []
    spare = Settings(read_settings(args.spare_settings), args.spare_settings)
    flow = Settings(read_settings(args.settings), args.settings)
    clock_ports = tcl_list(flow.text("clock_ports"))
    halo = flow.number("macro_halo")
    masters_of_kind = spare.pairs("spare_masters")
    for kind in ("flop", "ringflop", "tie") + COMPLEX_KINDS:
        if kind not in masters_of_kind:
            raise CheckError(f"spare_masters in {args.spare_settings} has no kind {kind}")
    grid_mix = mix_of(spare.text("spare_grid_mix"), "spare_grid_mix", masters_of_kind)
    ring_mix = mix_of(spare.text("spare_ring_cover_mix"), "spare_ring_cover_mix", masters_of_kind)
    units = {}
    items = tcl_list(spare.text("spare_units"))
    if len(items) % 5:
        raise CheckError(f"spare_units in {args.spare_settings} is no list of name, clock, names, "
                         "registers for each island and mix")
    for name, clock, patterns, per_island, mix in zip(*[iter(items)] * 5):
        if clock != "pins" and clock not in clock_ports:
            raise CheckError(f"unit {name} has clock {clock}, which is neither pins nor one of {clock_ports}")
        if not per_island.isdigit():
            raise CheckError(f"unit {name} has {per_island} registers for each island, no count")
        units[name] = Unit(clock, tcl_list(patterns), int(per_island), mix_of(mix, f"unit {name}", masters_of_kind))
    pitch = spare.number("spare_pitch")
    share = spare.number("spare_free_share")
    step = spare.number("spare_sample_step")
    margin = spare.number("spare_macro_margin")
    reach = spare.number("spare_reach")
    tolerance = spare.number("spare_place_tolerance")
    fanout = int(spare.number("spare_tie_fanout"))

    layout = read_def(args.def_file)
    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.strip() for line in handle if line.strip()}
    notes = []
    lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    used_macros = sorted({master for master, _ in layout.components.values() if MACRO.match(master)})
    masters, sites = read_lefs([os.path.join(lef_folder, name) for name in CELL_LEFS] +
                               [os.path.join(lef_folder, f"{master}.lef") for master in used_macros])
    unknown = Counter(master for master, _ in layout.components.values() if master not in masters)
    if unknown:
        raise CheckError("masters without LEF: " + ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5)))
    for kind, master in masters_of_kind.items():
        if master not in masters:
            raise CheckError(f"spare master {master} of {kind} is in no cell LEF")
    floor = Floor(layout, masters, sites)
    unit = layout.units

    def where(inst):
        place = layout.components[inst][1]
        return (place[0] / unit, place[1] / unit)

    # Spare cells by island
    spare_name = re.compile(r"^spare_(.+)_(%s)_(\d+)$" % "|".join(re.escape(kind) for kind in masters_of_kind))
    islands = defaultdict(dict)
    classes = {}
    cells_of_kind = defaultdict(list)
    for inst, (master, place) in layout.components.items():
        if not inst.startswith("spare_"):
            continue
        match = spare_name.match(inst)
        island_type, owner = island_class(match.group(1), units) if match else (None, None)
        if island_type is None:
            failures.append(f"{inst} ({master}) follows no spare naming")
            continue
        island, kind, index = match.group(1), match.group(2), int(match.group(3))
        classes[island] = (island_type, owner)
        if master != masters_of_kind[kind]:
            failures.append(f"{inst} is {master}, not the {kind} master {masters_of_kind[kind]}")
        if place is None:
            failures.append(f"{inst} is not placed")
            continue
        islands[island].setdefault(kind, set()).add(index)
        if inst not in used:
            cells_of_kind[kind].append(where(inst) + (inst,))
    for inst in sorted(used - set(layout.components)):
        failures.append(f"{inst} is listed as used but is no cell of the layout")

    # Count and mix
    for island, kinds in sorted(islands.items()):
        island_type, owner = classes[island]
        wanted = units[owner].mix if island_type == "unit" else ring_mix if island_type == "ring_cover" else grid_mix
        for kind in sorted(set(wanted) | set(kinds)):
            found = kinds.get(kind, set())
            if found != set(range(wanted.get(kind, 0))):
                failures.append(f"island {island} has {len(found)} {kind} (indices {sorted(found)[:6]}), "
                                f"the mix {wanted.get(kind, 0)}")
    centres = {}
    for island, kinds in islands.items():
        cells = [f"spare_{island}_{kind}_{index}" for kind, indices in kinds.items() for index in indices]
        centres[island] = centroid([where(inst) for inst in cells])

    # Grid islands where the rule puts them
    targets = grid_targets(floor, pitch, step, share, margin)
    grid = sorted(island for island in islands if classes[island][0] == "grid")
    for tile in sorted(set(targets) - set(grid)):
        failures.append(f"tile {tile} has free room, target {targets[tile][0]:.2f} {targets[tile][1]:.2f} um, "
                        "but no grid island")
    for island in grid:
        if island not in targets:
            failures.append(f"grid island {island} stands in a tile without enough free room")
            continue
        offset = manhattan(centres[island], targets[island])
        if offset > tolerance:
            failures.append(f"grid island {island} at {centres[island][0]:.2f} {centres[island][1]:.2f} um is "
                            f"{offset:.2f} um from its target {targets[island][0]:.2f} {targets[island][1]:.2f} um")

    # Registers by clock
    trace = make_tracer(layout, masters)
    registers = defaultdict(list)
    for inst, (master, place) in layout.components.items():
        if not REGISTER.match(master) or inst.startswith("spare_"):
            continue
        clock, reason = pin_clock(layout, trace, inst, "CLK")
        if clock is None:
            failures.append(f"register {inst} ({master}): clock not traced, {reason}")
        elif clock not in clock_ports:
            failures.append(f"register {inst} ({master}) is clocked from port {clock}, no clock port")
        elif place is None:
            failures.append(f"register {inst} is not placed")
        else:
            registers[clock].append((inst, where(inst)))
    members = {}
    for name, spec in units.items():
        if spec.clock != "pins":
            members[name] = [(inst, point) for inst, point in registers.get(spec.clock, [])
                             if any(fnmatch.fnmatchcase(inst, pattern) for pattern in spec.patterns)]

    # Unit islands by their registers or pins
    grid_boxes = floor.blocked_by(margin)
    closest = (math.inf, None, 0.0, 0.0)
    unit_islands = 0
    for name, spec in units.items():
        if spec.clock == "pins":
            ports = [port for port in layout.ports if any(fnmatch.fnmatchcase(port, pattern) for pattern in spec.patterns)]
            if not ports:
                failures.append(f"unit {name} has no pins named {' '.join(spec.patterns)}")
                continue
            middle = centroid([(x / unit, y / unit) for x, y in (pin_centre(layout, port) for port in ports)])
            target = nearest_free(floor, middle, pitch, step, grid_boxes)
            if target is None:
                failures.append(f"unit {name} finds no free point within {pitch:g} um of its pins' centroid "
                                f"{middle[0]:.2f} {middle[1]:.2f} um")
                continue
            if name not in centres:
                failures.append(f"unit island {name} is missing")
                continue
            unit_islands += 1
            offset = manhattan(centres[name], target)
            closest = min(closest, (tolerance - offset, name, offset, tolerance))
            if offset > tolerance:
                failures.append(f"unit island {name} at {centres[name][0]:.2f} {centres[name][1]:.2f} um is "
                                f"{offset:.2f} um from the free point {target[0]:.2f} {target[1]:.2f} um nearest "
                                f"its {len(ports)} pins, more than {tolerance:g} um")
            continue

        points = [point for _, point in members[name]]
        if not points:
            failures.append(f"unit {name} has no registers of {spec.clock} to place it by")
            continue
        if spec.per_island == 0:
            if name not in centres:
                failures.append(f"unit island {name} is missing")
                continue
            unit_islands += 1
            middle = centroid(points)
            nearest = min(math.dist(point, middle) for point in points)
            offset = math.dist(centres[name], middle)
            closest = min(closest, (nearest + tolerance - offset, name, offset, nearest + tolerance))
            if offset > nearest + tolerance:
                failures.append(f"unit island {name} is {offset:.2f} um from the centroid of its {len(points)} "
                                f"registers, more than {nearest:.2f} + {tolerance:g} um")
            continue

        count = max(1, tcl_round(len(points) / spec.per_island))
        found = sorted(int(island[len(name):]) for island, (island_type, owner) in classes.items()
                       if island_type == "unit" and owner == name and island in centres)
        if found != list(range(count)):
            failures.append(f"unit {name} has islands {', '.join(name + str(index) for index in found) or 'none'}, "
                            f"not {name}0 to {name}{count - 1} for its {len(points)} registers")
        for index in found:
            island = f"{name}{index}"
            unit_islands += 1
            offset = min(manhattan(centres[island], point) for point in points)
            closest = min(closest, (tolerance - offset, island, offset, tolerance))
            if offset > tolerance:
                failures.append(f"unit island {island} at {centres[island][0]:.2f} {centres[island][1]:.2f} um "
                                f"is {offset:.2f} um from the nearest register of {name}, more than {tolerance:g} um")

    # Cover islands on rows, clear of the macro halos
    halo_boxes = floor.blocked_by(halo)
    for island in sorted(island for island in islands if classes[island][0] in ("cover", "ring_cover")):
        x, y = (value * unit for value in centres[island])
        if not floor.on_row(x, y) or floor.inside(x, y, halo_boxes):
            failures.append(f"cover island {island} at {x / unit:.2f} {y / unit:.2f} um is off the rows "
                            "or inside a macro halo")

    # Reach of the clk registers to an island
    centre_list = list(centres.values())
    worst = 0.0
    worst_register = None
    for inst, point in registers.get("clk", []):
        distance = min((manhattan(point, centre) for centre in centre_list), default=math.inf)
        if distance > worst:
            worst, worst_register = distance, inst
        if distance > reach:
            failures.append(f"register {inst} at {point[0]:.2f} {point[1]:.2f} um is {distance:.2f} um "
                            f"from the nearest island, beyond {reach:g} um")
    if not registers.get("clk"):
        failures.append("no registers of clk")

    # Reach of the ring_clk registers to ring flops
    ring_centres = [centres[island] for island, kinds in islands.items() if kinds.get("ringflop")]
    ring_worst = 0.0
    ring_worst_register = None
    for inst, point in registers.get("ring_clk", []):
        distance = min((manhattan(point, centre) for centre in ring_centres), default=math.inf)
        if distance > ring_worst:
            ring_worst, ring_worst_register = distance, inst
        if distance > reach:
            failures.append(f"register {inst} of ring_clk at {point[0]:.2f} {point[1]:.2f} um is {distance:.2f} um "
                            f"from the nearest island with ring flops, beyond {reach:g} um")

    # Reach of the clk registers to a spare of every kind
    kind_reach = {}
    for kind in grid_mix:
        if kind == "tie":
            continue
        cells = Buckets(cells_of_kind.get(kind, []), reach)
        kind_worst = 0.0
        kind_register = None
        missing = 0
        for inst, point in registers.get("clk", []):
            distance = cells.nearest(point)
            if distance > kind_worst:
                kind_worst, kind_register = distance, inst
            missing += distance > reach
        kind_reach[kind] = (kind_worst, kind_register, missing)
        if missing and used:
            notes.append(f"the remaining pool leaves {missing} registers of clk without a {kind} spare within "
                         f"{reach:g} um, worst {kind_register} at {kind_worst:.2f} um")
        elif missing:
            failures.append(f"{missing} registers of clk have no {kind} spare within {reach:g} um, "
                            f"worst {kind_register} at {kind_worst:.2f} um")

    # Complex spares for every bit of the wide register buses
    buses = defaultdict(list)
    for name in members:
        for inst, point in members[name]:
            stem = re.sub(r"\$_.*$", "", inst)
            bus = re.sub(r"\[\d+\]$", "", stem)
            if bus != stem and inst not in buses[bus]:
                buses[bus].append(inst)
    complex_cells = Buckets([cell for kind in COMPLEX_KINDS for cell in cells_of_kind.get(kind, [])], reach)
    wide_buses = 0
    unserved = []
    for bus, bits in sorted(buses.items()):
        if len(bits) < BUS_BITS:
            continue
        wide_buses += 1
        bits = bits[:BUS_BITS_MATCHED]
        options = [[cell[2] for cell in complex_cells.within(where(inst), reach)] for inst in bits]
        matched = matched_bits(options)
        if matched < len(bits):
            unserved.append((bus, matched, len(bits)))

    # Tied inputs, open outputs
    tie_outputs = signal_pins(masters[masters_of_kind["tie"]], "OUTPUT")
    if len(tie_outputs) != 1:
        raise CheckError(f"tie master {masters_of_kind['tie']} has outputs {tie_outputs}, not one")
    tie_pin = tie_outputs[0]
    spare_cells = 0
    for island, kinds in sorted(islands.items()):
        for kind, indices in sorted(kinds.items()):
            for index in sorted(indices):
                inst = f"spare_{island}_{kind}_{index}"
                master = masters[layout.components[inst][0]]
                spare_cells += 1
                if inst in used:
                    outputs = [layout.pin_net.get((inst, pin)) for pin in signal_pins(master, "OUTPUT")]
                    if not any(net and (len(layout.nets[net]) > 1 or layout.port_of_net.get(net)) for net in outputs):
                        failures.append(f"used spare {inst} drives nothing")
                    continue
                if kind == "tie":
                    net = layout.pin_net.get((inst, tie_pin))
                    if net != f"spare_{island}_tie_net_{index}":
                        failures.append(f"tie {inst} drives net {net}, not spare_{island}_tie_net_{index}")
                        continue
                    loads = [member for member in layout.nets[net] if member != (inst, tie_pin)]
                    strangers = [f"{load} {pin}" for load, pin in loads
                                 if not load.startswith(f"spare_{island}_") or
                                 masters[layout.components[load][0]]["pins"].get(pin) != "INPUT"]
                    strangers += [f"port {port}" for port in layout.port_of_net.get(net, [])]
                    if strangers:
                        failures.append(f"tie net {net} reaches {', '.join(strangers[:3])}")
                    if len(loads) > fanout:
                        failures.append(f"tie net {net} has {len(loads)} inputs, more than {fanout}")
                    continue
                for pin in signal_pins(master, "INPUT"):
                    net = layout.pin_net.get((inst, pin))
                    if net is None:
                        failures.append(f"input {pin} of {inst} is open")
                    elif pin == "CLK" and kind in ("flop", "ringflop"):
                        wanted = "ring_clk" if kind == "ringflop" else "clk"
                        clock, reason = trace(net)
                        if clock != wanted:
                            failures.append(f"clock of {inst} traces to {clock or reason}, not {wanted}")
                    else:
                        match = re.fullmatch(f"spare_{re.escape(island)}_tie_net_(\\d+)", net)
                        if not match or (f"spare_{island}_tie_{match.group(1)}", tie_pin) not in layout.nets[net]:
                            failures.append(f"input {pin} of {inst} is on net {net}, which no tie of island {island} drives")
                for pin in signal_pins(master, "OUTPUT"):
                    net = layout.pin_net.get((inst, pin))
                    if net is not None and (len(layout.nets[net]) > 1 or layout.port_of_net.get(net)):
                        failures.append(f"output {pin} of {inst} drives net {net} with "
                                        f"{len(layout.nets[net]) - 1 + len(layout.port_of_net.get(net, []))} more pins")

    counts = Counter(island_type for island_type, _ in (classes[island] for island in islands))
    clocks = ", ".join(f"{clock} {len(registers[clock])}" for clock in clock_ports)
    print(f"spare islands: {counts['grid']} grid of {len(targets)} tiles with room, {counts['unit']} unit, "
          f"{counts['cover']} cover, {counts['ring_cover']} ring cover; {spare_cells} cells")
    if closest[1]:
        print(f"unit island closest to its limit: {closest[1]} at {closest[2]:.2f} um, limit {closest[3]:.2f} um")
    print(f"registers by clock: {clocks}; worst clk register {worst_register} at {worst:.2f} um from an island, "
          f"worst ring_clk register {ring_worst_register} at {ring_worst:.2f} um from ring flops")
    print("nearest spare of each kind, worst clk register: " +
          ", ".join(f"{kind} {value[0]:.2f} um" for kind, value in kind_reach.items()))
    return {
        "failures": failures, "islands": len(islands), "counts": counts, "cells": spare_cells, "reach": reach,
        "worst": worst, "ring_worst": ring_worst, "kind_reach": kind_reach, "unit_islands": unit_islands,
        "registers": {clock: len(registers[clock]) for clock in clock_ports},
        "buses": wide_buses, "unserved": unserved, "used": len(used), "notes": notes,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=default_layout())
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--spare-settings", default="flow/settings_spare.tcl")
    parser.add_argument("--figures", default="build/checks/spares.txt")
    parser.add_argument("--used", help="spares that a change in metal took, one a line")
    args = parser.parse_args()

    try:
        result = run(args)
    except (OSError, CheckError, ValueError, KeyError, IndexError, TypeError, RecursionError) as error:
        print(f"FAIL spares: {error} ({args.def_file})")
        return 1

    failures = result["failures"]
    counts = result["counts"]
    reach = result["reach"]
    kind_worst = max((value[0] for value in result["kind_reach"].values()), default=0.0)
    islands = (f"{result['islands']} islands ({counts['grid']} grid, {counts['unit']} unit, {counts['cover']} cover, "
               f"{counts['ring_cover']} ring cover), {result['cells']} cells")
    if result["used"]:
        islands += f", {result['used']} used by the change in metal"
    state = "the remaining pool within" if result["used"] else "within"

    buses = (f"{result['buses'] - len(result['unserved'])} of {result['buses']} register buses of {BUS_BITS} bits "
             "and more find a complex spare for each bit")
    if failures:
        summary = (f"FAIL spares: {len(failures)} failed; {islands}, worst clk register {result['worst']:.2f} um "
                   f"from an island and {kind_worst:.2f} um from a spare of some kind, worst ring_clk register "
                   f"{result['ring_worst']:.2f} um from ring flops, limit {reach:g} um; {buses} ({args.def_file})")
    else:
        kinds = (f"with registers beyond {reach:g} um of a spare of some kind (worst {kind_worst:.2f} um, notes below)"
                 if result["notes"] else f"{state} {reach:g} um of a spare of every kind (worst {kind_worst:.2f} um)")
        summary = (f"PASS spares: {islands}, every clk register within {reach:g} um of an island "
                   f"(worst {result['worst']:.2f} um), {kinds}, "
                   f"every ring_clk register within {reach:g} um of ring flops (worst {result['ring_worst']:.2f} um), "
                   f"{'unused spares' if result['used'] else 'spares'} with inputs tied and outputs open; "
                   f"{buses} ({args.def_file})")
    print(summary)
    for note in result["notes"]:
        print(f"  note: {note}")
    for failure in failures[:DETAIL_LINES]:
        print(f"  {failure}")
    if len(failures) > DETAIL_LINES:
        print(f"  and {len(failures) - DETAIL_LINES} more")

    folder = os.path.dirname(args.figures)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(args.figures, "w") as figures:
        figures.write(f"spare_failures {len(failures)}\nspare_islands {result['islands']}\n")
        for island_type in ("grid", "unit", "cover", "ring_cover"):
            figures.write(f"spare_{island_type}_islands {counts[island_type]}\n")
        figures.write(f"spare_cells {result['cells']}\nspare_used {result['used']}\n")
        for clock, count in result["registers"].items():
            figures.write(f"spare_{clock}_registers {count}\n")
        figures.write(f"spare_worst_reach_um {result['worst']:.2f}\n"
                      f"spare_ring_worst_reach_um {result['ring_worst']:.2f}\n")
        for kind, (worst, register, missing) in result["kind_reach"].items():
            figures.write(f"spare_{kind}_worst_reach_um {worst:.2f} {register}\n"
                          f"spare_{kind}_registers_beyond_reach {missing}\n")
        figures.write(f"spare_wide_buses {result['buses']}\n"
                      f"spare_wide_buses_served {result['buses'] - len(result['unserved'])}\n")
        for bus, matched, needed in result["unserved"]:
            figures.write(f"spare_bus_unserved {bus} {matched}/{needed}\n")
        for failure in failures:
            figures.write(f"spare_failure {failure}\n")
        figures.write(f"spare_def {args.def_file}\nspare_summary {summary}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
