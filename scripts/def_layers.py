#!/usr/bin/env python3
"""Shapes changed on each layer between two routed DEFs of the same design (a metal-only change)."""

import argparse
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import netlist as nl  # noqa: E402

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def routed_shapes(path):
    """Wire segments, vias and patches of every signal net, as (net, layer, shape) sets,
    and the components with their places."""
    shapes = defaultdict(set)
    components = {}
    with nl.opener(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                for item in nl.def_statements(handle, "END COMPONENTS"):
                    parts = item.split()
                    components[parts[1]] = " ".join(parts[2:])
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                end = "END SPECIALNETS" if line.startswith("SPECIALNETS") else "END NETS"
                for item in nl.def_statements(handle, end):
                    net = item.split()[1]
                    for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", item)[1:]:
                        words = segment.split()
                        if not words:
                            continue
                        layer = words[0]
                        previous = None
                        points = []
                        for match in POINT.finditer(segment):
                            x = previous[0] if match.group(1) == "*" else match.group(1)
                            y = previous[1] if match.group(2) == "*" else match.group(2)
                            previous = (x, y)
                            points.append(previous)
                        tail = POINT.sub("", segment).split()
                        via = [word for word in tail[1:] if re.match(r"^[A-Za-z]\w*$", word)
                               and word not in ("RECT", "MASK", "STYLE", "VIRTUAL", "TAPER", "TAPERRULE", "SHAPE")]
                        rect = re.search(r"RECT \(([^)]*)\)", segment)
                        width = words[1] if words[1:] and words[1].isdigit() else ""
                        if via:
                            shapes[net].add((via[-1], "via", tuple(points[-1:])))
                        if len(points) > 1 or rect:
                            shapes[net].add((layer, width + (rect.group(0) if rect else ""), tuple(points)))
                        elif not via and points:
                            shapes[net].add((layer, width, tuple(points)))
    return shapes, components


def via_layers(lef_paths):
    """Cut and metal layers that each via holds, from the technology LEF."""
    layers = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.M | re.S):
            layers[match.group(1)] = re.findall(r"^\s*LAYER (\S+)", match.group(0), re.M)
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs that define the vias")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before, cells_before = routed_shapes(args.before)
    after, cells_after = routed_shapes(args.after)
    if not before or not after:
        print("def layers: a DEF without routing")
        return 1
    vias = via_layers(args.lef)
    added, removed = Counter(), Counter()
    nets_by_layer = defaultdict(set)
    changed_nets = sorted(net for net in set(before) | set(after) if before.get(net, set()) != after.get(net, set()))
    unknown = set()
    for net in changed_nets:
        for sign, shapes in ((1, after.get(net, set()) - before.get(net, set())),
                             (-1, before.get(net, set()) - after.get(net, set()))):
            for layer, kind, _ in shapes:
                names = [layer]
                if kind == "via":
                    names = vias.get(layer)
                    if names is None:
                        unknown.add(layer)
                        names = [layer]
                for name in names:
                    (added if sign > 0 else removed)[name] += 1
                    nets_by_layer[name].add(net)
    if unknown:
        print(f"def layers: vias without a LEF definition: {', '.join(sorted(unknown)[:5])}")
        return 1
    moved = sorted(name for name in set(cells_before) | set(cells_after)
                   if cells_before.get(name) != cells_after.get(name))
    lines = [f"before {args.before}", f"after {args.after}",
             f"components changed {len(moved)}" + (": " + ", ".join(moved[:8]) if moved else ""),
             f"nets with changed wiring {len(changed_nets)}", "",
             f"{'layer':8} {'added':>7} {'removed':>8} {'nets':>6}"]
    order = sorted(set(added) | set(removed), key=lambda name: (int(re.sub(r"\D", "", name) or 0), name))
    for name in order:
        lines.append(f"{name:8} {added[name]:7d} {removed[name]:8d} {len(nets_by_layer[name]):6d}")
    lines.append("")
    lines.append("layers changed: " + " ".join(order))
    lines += ["", "nets:"] + [f"  {net}" for net in changed_nets]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6 + len(order) + 2]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
