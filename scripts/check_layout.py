#!/usr/bin/env python3
"""Floorplan and scan targets on the last layout, and no wiring of the keep-out layers in the keep-out."""

import argparse
import os
import re
import subprocess
import sys

import netlist

# Wires may touch the keep-out's edge; only what reaches this far inside counts
INSET_UM = 0.5


def wire_pieces(text):
    """(layer, points) of each routed path and via in a DEF net statement."""
    for piece in re.split(r" (?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) ", text)[1:]:
        layer = piece.split()[0]
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece.split(" RECT ")[0]):
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        if points:
            yield layer, points


def keepout_wiring(path, layers, keepout):
    """Routed nets, and the wire pieces on keep-out layers that enter the keep-out."""
    routed = 0
    intruders = []
    with netlist.opener(path) as handle:
        units = 1000.0
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith(("NETS", "SPECIALNETS")):
                end = "END " + line.split()[0]
                inner = [value * units for value in (keepout[0] + INSET_UM, keepout[1] + INSET_UM,
                                                     keepout[2] - INSET_UM, keepout[3] - INSET_UM)]
                for item in netlist.def_statements(handle, end):
                    name = item.split(None, 2)[1]
                    pieces = list(wire_pieces(item))
                    if pieces and end == "END NETS":
                        routed += 1
                    for layer, points in pieces:
                        if layer not in layers:
                            continue
                        xs = [point[0] for point in points]
                        ys = [point[1] for point in points]
                        if min(xs) < inner[2] and max(xs) > inner[0] and min(ys) < inner[3] and max(ys) > inner[1]:
                            intruders.append(f"{name} on {layer}")
    return routed, intruders


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=netlist.final_layout())
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--figures", default="build/checks/layout.txt")
    args = parser.parse_args()

    def fail(text):
        print(f"FAIL layout: {text}")
        return 1

    if not os.path.exists(args.def_file):
        return fail(f"{args.def_file} does not exist")
    floorplan = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "check_floorplan.py"),
                                "--def", args.def_file, "--settings", args.settings],
                               capture_output=True, text=True)
    print(floorplan.stdout, end="")
    failed = re.search(r"^check_floorplan: (\d+) failed$", floorplan.stdout, re.M)
    utilization = re.search(r"utilization ([\d.]+)% of the core", floorplan.stdout)
    keepout = re.search(r"keep-out ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) um", floorplan.stdout)
    if not (failed and utilization and keepout):
        print(floorplan.stderr[-2000:], end="")
        return fail(f"the floorplan check did not finish on {args.def_file}")

    try:
        layers = netlist.flow_settings(["keepout_layers"], args.settings)["keepout_layers"].split()
        routed, intruders = keepout_wiring(args.def_file, layers, [float(value) for value in keepout.groups()])
    except (OSError, ValueError, netlist.NetlistError) as error:
        return fail(str(error))
    for intruder in intruders[:10]:
        print(f"FAIL: wire of {intruder} lies in the keep-out")

    failures = int(failed.group(1)) + len(intruders)
    os.makedirs(os.path.dirname(args.figures), exist_ok=True)
    with open(args.figures, "w") as figures:
        figures.write(f"layout_failures {failures}\nlayout_utilization_pct {utilization.group(1)}\n"
                      f"keepout_wires {len(intruders)}\nrouted_nets {routed}\nlayout_def {args.def_file}\n")
    state = f"{routed} nets routed" if routed else "not routed"
    summary = (f"utilization {utilization.group(1)}%, {len(intruders)} wires in the keep-out, {state}"
               f" ({args.def_file})")
    if failures or floorplan.returncode != 0:
        return fail(f"{failures} failed; {summary}")
    print(f"PASS layout: 0 failed; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
