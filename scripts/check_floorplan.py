#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import math
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS = [
    "tech_lef", "cell_lefs", "macro_lefs", "floorplan_utilization", "floorplan_aspect",
    "keepout_share", "keepout_centre_y", "keepout_layers", "signal_layers", "clock_layers",
    "signal_top_layer", "supply_layers", "scan_chains", "scan_ring_chain",
]
# Interfaces by edge, in the order they are tried
PIN_SIDES = [
    ("west_", "left"), ("east_", "right"), ("north_", "top"), ("ring_", "top"),
    ("clk", "top"), ("rst_n", "top"), ("scan_", "bottom"), ("test_mode", "bottom"),
]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")


def read_settings(path):
    script = f"source {path}\n" + "".join(f'puts "{name}\\t[set ::{name}]"\n' for name in SETTINGS)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in text.splitlines())


def read_lefs(paths):
    """Size, class and pin directions of each master, and layer order."""
    masters = {}
    layers = []
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and name is None and len(words) == 2 and re.fullmatch(r"M\d+", words[1]):
                    if words[1] not in layers:
                        layers.append(words[1])
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters, layers


def sections(path):
    """The DEF's statements, grouped by section."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [" ".join(item.split()) for item in match.group(2).split(";") if item.strip()]
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+) (\S+)\s*\)\s*\(\s*(\S+) (\S+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y = float(match.group(2)) / units, float(match.group(3)) / units
        rows.append((x, y, x + int(match.group(4)) * float(match.group(6)) / units, match.group(1)))
    return found, units, die, rows


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters, layer_order = read_lefs([settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split())
    found, units, die, rows = sections(args.def_file)
    failures = []
    notes = []

    def fail(text):
        failures.append(text)

    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # Outline
    aspect = die_width / die_height
    target = float(settings["floorplan_aspect"])
    notes.append(f"die {die_width:.2f} x {die_height:.2f} um, {aspect:.3f}:1")
    if abs(aspect / target - 1) > 0.01:
        fail(f"outline is {aspect:.3f}:1, not {target}:1")

    # Components
    components = {}
    for item in found.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        if not match:
            name = item.split()[1]
            fail(f"component {name} is not placed")
            continue
        name, master, status, x, y, orient = match.groups()
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        components[name] = {"master": master, "status": status, "orient": orient,
                            "box": (x, y, x + width, y + height), "block": masters[master]["class"].startswith("BLOCK")}

    # Utilization: cells, taps and macros over the core
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
            max(row[1] for row in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    # Fill and decap cells of a routed layout take up the free rows and are left out
    used = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in components.values()
               if not re.match(r"(FILLER|DECAP)", c["master"]) and "SPACER" not in masters[c["master"]]["class"])
    utilization = used / core_area
    start = float(settings["floorplan_utilization"])
    notes.append(f"utilization {100 * utilization:.1f}% of the core (started at {100 * start:.0f}%)")
    if not start - 0.01 <= utilization <= start + 0.15:
        fail(f"utilization {100 * utilization:.1f}% is outside {100 * start - 1:.0f}% to {100 * start + 15:.0f}%:"
             " the outline no longer follows the starting utilization")

    # Keep-out: 6% of the outline, same shape, centred, a third of the way up
    share = float(settings["keepout_share"])
    keepout = ((die_width - die_width * math.sqrt(share)) / 2, die_height * float(settings["keepout_centre_y"]) - die_height * math.sqrt(share) / 2,
               (die_width + die_width * math.sqrt(share)) / 2, die_height * float(settings["keepout_centre_y"]) + die_height * math.sqrt(share) / 2)
    notes.append("keep-out {:.1f} {:.1f} {:.1f} {:.1f} um".format(*keepout))
    inner = (keepout[0] + 0.5, keepout[1] + 0.5, keepout[2] - 0.5, keepout[3] - 0.5)
    placement_cover = False
    layer_cover = set()
    for item in found.get("BLOCKAGES", []):
        rects = [tuple(float(v) / units for v in rect) for rect in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item)]
        for rect in rects:
            covers = rect[0] <= inner[0] and rect[1] <= inner[1] and rect[2] >= inner[2] and rect[3] >= inner[3]
            if not covers:
                continue
            layer = re.match(r"- LAYER (\S+)", item)
            if layer:
                layer_cover.add(layer.group(1))
            elif item.startswith("- PLACEMENT") and "PARTIAL" not in item and "SOFT" not in item:
                placement_cover = True
    if not placement_cover:
        fail("keep-out has no hard placement blockage")
    for layer in settings["keepout_layers"].split():
        if layer not in layer_cover:
            fail(f"keep-out has no routing blockage on {layer}")
    # Cells by their centre, since a globally placed cell may still overlap an edge
    for name, component in components.items():
        box = component["box"]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if component["block"] and overlap(box, inner):
            fail(f"macro {name} lies in the keep-out")
        elif not component["block"] and overlap((*centre, *centre), (inner[0], inner[1], inner[2] + 1e-9, inner[3] + 1e-9)):
            fail(f"cell {name} lies in the keep-out")
    for row in rows:
        if overlap((row[0], row[1], row[2], row[1] + 0.27), inner):
            fail(f"a row at y {row[1]:.2f} um crosses the keep-out")

    # Pins by edge
    pins = {}
    pin_directions = {}
    for item in found.get("PINS", []):
        name = item.split()[1]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        if re.search(r"\+ USE (POWER|GROUND)", item):
            continue
        if not place:
            fail(f"pin {name} is not placed")
            continue
        x, y = float(place.group(1)) / units, float(place.group(2)) / units
        edges = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        pins[name] = (x, y, min(edges, key=edges.get), layer.group(1) if layer else "")
        port_direction = re.search(r"\+ DIRECTION (\S+)", item)
        pin_directions[name] = port_direction.group(1) if port_direction else "INPUT"
    for name, (x, y, edge, layer) in pins.items():
        plain = name.replace("\\", "")
        wanted = next((side for prefix, side in PIN_SIDES if plain.startswith(prefix)), None)
        if wanted and edge != wanted:
            fail(f"pin {plain} is on the {edge} edge, not the {wanted}")
        if plain in ("clk", "rst_n") and abs(x - die_width / 2) > 0.1 * die_width:
            fail(f"pin {plain} is {x - die_width / 2:+.1f} um from the middle of the north edge")
        if (plain.startswith("scan_") or plain == "test_mode") and keepout[0] <= x <= keepout[2]:
            fail(f"pin {plain} lies within the keep-out's x range")

    # Macros: inside the core, apart, and turned so that their pins (on the left edge
    # of the unmirrored view) face the logic they serve
    macros = {name: c for name, c in components.items() if c["block"]}
    banks = [c for c in macros.values() if c["master"] == "fakeram7_256x32"]
    crossbar = sum((c["box"][0] + c["box"][2]) / 2 for c in banks) / max(len(banks), 1)
    for name, macro in macros.items():
        box = macro["box"]
        if box[0] < core[0] - 0.01 or box[1] < core[1] - 0.01 or box[2] > core[2] + 0.01 or box[3] > core[3] + 0.01:
            fail(f"macro {name} leaves the core")
        if macro["status"] not in ("FIXED", "FIRM", "COVER"):
            fail(f"macro {name} is not fixed")
        for other, second in macros.items():
            if other < name and overlap(box, second["box"]):
                fail(f"macros {name} and {other} overlap")
        pins_east = macro["orient"] in ("FN", "S")
        centre = (box[0] + box[2]) / 2
        if macro["master"] == "fakeram7_256x256" and "src" in name:
            if not pins_east or centre > die_width / 2:
                fail(f"source macro {name} is not in the west group with its pins east ({macro['orient']})")
        elif macro["master"] == "fakeram7_256x256" and "est" in name:
            if pins_east or centre < die_width / 2:
                fail(f"estimate macro {name} is not in the east group with its pins west ({macro['orient']})")
        elif macro["master"] == "fakeram7_256x32":
            if pins_east != (centre < crossbar):
                fail(f"kernel bank {name} has its pins away from the crossbar ({macro['orient']})")
            if box[1] < keepout[3]:
                fail(f"kernel bank {name} is not above the keep-out")
        elif macro["master"] == "fakeregfile_128x64":
            if centre > die_width / 3 or box[1] > die_height / 3:
                fail(f"row-sum macro {name} is not in the south-west corner")

    # Scan chains
    nets = {}
    net_of = {}
    for item in found.get("NETS", []):
        name = item.split()[1]
        # Routing points follow "+ ROUTED" and look like pins, so read only the head
        members = re.findall(r"\( (\S+) (\S+) \)", re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)", item)[0])
        nets[name] = members
        for inst, pin in members:
            net_of[(inst, pin)] = name

    def direction(inst, pin):
        if inst == "PIN":
            return pin_directions.get(pin, "INPUT")
        return masters[components[inst]["master"]]["pins"].get(pin, "INPUT")

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN" and direction(inst, pin) == "INPUT":
                return inst, pin
            if inst != "PIN" and direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_root(inst, depth=0):
        net = net_of.get((inst, "CLK"))
        while net and depth < 50:
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            pin = "CLK" if master.startswith("ICG") else "A"
            net = net_of.get((source[0], pin))
            depth += 1
        return None

    def data_source(inst):
        net = net_of.get((inst, "D"))
        for _ in range(50):
            source = driver(net) if net else None
            if source is None or source[0] == "PIN":
                return None
            master = components[source[0]]["master"]
            if PASS_THROUGH.match(master):
                net = net_of.get((source[0], "A"))
                continue
            return source[0] if master.startswith(("SDF", "DFF")) else None
        return None

    def scan_loads(net, chain):
        """SI pins and the chain's scan_out behind a net, through buffers and inverters."""
        loads, ends = [], []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if pin == f"scan_out[{chain}]":
                    ends.append(pin)
            elif pin == "SI":
                loads.append((inst, pin))
            elif PASS_THROUGH.match(components[inst]["master"]) and direction(inst, pin) == "INPUT":
                following = net_of.get((inst, "Y"))
                if following:
                    more_loads, more_ends = scan_loads(following, chain)
                    loads += more_loads
                    ends += more_ends
        return loads, ends

    flops = [name for name, c in components.items() if c["master"].startswith("SDF")]
    domains = {name: clock_root(name) for name in flops}
    def data_loads(net, depth=0):
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN" or depth > 50:
                continue
            master = components[inst]["master"]
            if PASS_THROUGH.match(master) and direction(inst, pin) == "INPUT":
                found += data_loads(net_of.get((inst, "Y")), depth + 1)
            elif master.startswith("SDF") and pin == "D":
                found.append(inst)
        return found

    # A synchronizer's first stage: fed straight from the other domain, feeding one
    # flop of its own (a flop that feeds more holds qualified data)
    first_stages = set()
    for name in flops:
        source = data_source(name)
        loads = data_loads(net_of.get((name, "QN")))
        if source in domains and domains[source] != domains[name] and len(loads) == 1 \
                and domains.get(loads[0]) == domains[name]:
            first_stages.add(name)
    seen = defaultdict(int)
    lengths = []
    for chain in range(int(settings["scan_chains"])):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        while net:
            loads, ends = scan_loads(net, chain)
            if ends:
                break
            if len(loads) != 1 or len(order) > len(flops):
                fail(f"scan chain {chain} breaks after {len(order)} flops")
                order = None
                break
            inst = loads[0][0]
            order.append(inst)
            net = net_of.get((inst, "QN"))
        if not net and order is not None:
            fail(f"scan chain {chain} does not reach scan_out[{chain}]")
            order = None
        if order is None:
            continue
        lengths.append(len(order))
        wanted = "ring_clk" if chain == int(settings["scan_ring_chain"]) else "clk"
        strangers = [inst for inst in order if domains.get(inst) != wanted]
        if strangers:
            fail(f"scan chain {chain} holds {len(strangers)} flops not clocked by {wanted}, such as {strangers[0]}")
        if order and order[-1] in first_stages:
            fail(f"scan chain {chain} ends on the synchronizer stage {order[-1]}")
        for position, inst in enumerate(order):
            seen[inst] += 1
            if inst in first_stages and (position + 1 == len(order) or data_source(order[position + 1]) != inst):
                fail(f"synchronizer stage {inst} in chain {chain} is not followed by its own second stage")
    if len(lengths) == int(settings["scan_chains"]):
        notes.append("scan chains of " + ", ".join(str(length) for length in lengths) + " flops")
        core_lengths = lengths[:int(settings["scan_ring_chain"])]
        if max(core_lengths) > 1.1 * min(core_lengths) + 2:
            fail(f"clk scan chains are unbalanced: {core_lengths}")
    # Spare flops stand outside the chains by the spare plan; the spare check sees
    # that their scan inputs are tied
    spares = [name for name in flops if seen[name] == 0 and name.startswith("spare_")]
    if spares:
        notes.append(f"{len(spares)} spare flops outside the chains")
    missing = [name for name in flops if seen[name] == 0 and not name.startswith("spare_")]
    doubled = [name for name in flops if seen[name] > 1]
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    if doubled:
        fail(f"{len(doubled)} scan flops are on two chains, such as {doubled[0]}")

    # Routing layers: signals up to the top signal layer, supplies on their own layers
    top = layer_order.index(settings["signal_top_layer"])
    for spec in (settings["signal_layers"], settings["clock_layers"]):
        if spec.split("-")[-1] != settings["signal_top_layer"]:
            fail(f"routing layers {spec} do not end at {settings['signal_top_layer']}")
    for name, (x, y, edge, layer) in pins.items():
        if layer in layer_order and layer_order.index(layer) > top:
            fail(f"pin {name} is on {layer}, above {settings['signal_top_layer']}")
    for item in found.get("NETS", []):
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", item):
            if layer_order.index(layer) > top:
                fail(f"net {item.split()[1]} is routed on {layer}")
                break
    supply = set(settings["supply_layers"].split())
    for item in found.get("SPECIALNETS", []):
        wires = {layer for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE (\w+)", item)
                 if int(width) > 0 and shape in ("STRIPE", "FOLLOWPIN", "RING", "COREWIRE")}
        strays = wires - supply
        if strays:
            fail(f"supply net {item.split()[1]} has straps on {', '.join(sorted(strays))}")

    for note in notes:
        print(f"check_floorplan: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check_floorplan: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
