#!/usr/bin/env python3
"""Threshold mix of the standard cells in the final netlist or layout."""

import argparse
import os
import re
import sys
from collections import Counter

import netlist

FLAVOUR = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R|SRAM)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=netlist.final_layout(), help="DEF or Verilog netlist")
    parser.add_argument("--limit-pct", type=float, default=32.0)
    parser.add_argument("--figures", default="build/checks/vt.txt")
    args = parser.parse_args()

    def fail(text):
        print(f"FAIL SLVT share: {text}")
        return 1

    try:
        design = netlist.read(args.netlist)
        masters = netlist.platform_masters()
    except (OSError, netlist.NetlistError) as error:
        return fail(str(error))

    # Macros and the physical cells (taps, fill, decaps) are counted apart
    flavours = Counter()
    physical = 0
    macros = 0
    for inst, master in design.cells.items():
        match = FLAVOUR.match(master)
        if masters.get(master, {}).get("class") == "BLOCK":
            macros += 1
        elif match and netlist.PHYSICAL.match(match.group(1)):
            physical += 1
        elif match:
            flavours[NAMES[match.group(2)]] += 1
        else:
            return fail(f"cell {inst} of {master} has no threshold flavour that this check knows")

    cells = sum(flavours.values())
    if cells == 0:
        return fail(f"no standard cells in {args.netlist}")
    share = 100.0 * flavours["SLVT"] / cells
    mix = ", ".join(f"{name} {flavours[name]}" for name in ("SLVT", "LVT", "RVT", "SRAM"))
    print(f"threshold mix of {cells} cells: {mix}; apart: {macros} macros, {physical} taps, fill and decaps")

    os.makedirs(os.path.dirname(args.figures), exist_ok=True)
    with open(args.figures, "w") as figures:
        figures.write(f"slvt_share_pct {share:.1f}\n")
        for name in ("SLVT", "LVT", "RVT", "SRAM"):
            figures.write(f"vt_{name.lower()}_cells {flavours[name]}\n")
        figures.write(f"vt_counted_cells {cells}\nvt_netlist {args.netlist}\n")
    summary = f"SLVT {share:.1f}% of {cells} cells, limit {args.limit_pct:g}% ({args.netlist})"
    if share > args.limit_pct:
        return fail(summary)
    print(f"PASS SLVT share: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
