#!/usr/bin/env python3
"""Synthesized cell count against the planned size of the block."""

import argparse
import os
import re
import sys

import netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", default="build/sce/synth/results.txt",
                        help="synthesis results with a 'cells N' line, or a netlist")
    parser.add_argument("--planned", type=int, default=50_000)
    parser.add_argument("--factor", type=float, default=1.5)
    parser.add_argument("--figures", default="build/checks/size.txt")
    args = parser.parse_args()

    def fail(text):
        print(f"FAIL planned size: {text}")
        return 1

    try:
        if args.report.endswith((".v", ".def")):
            cells = len(netlist.read(args.report).cells)
        else:
            with open(args.report) as report:
                found = re.search(r"^cells (\d+)\s*$", report.read(), re.M)
            if not found:
                return fail(f"no 'cells N' line in {args.report}")
            cells = int(found.group(1))
    except (OSError, netlist.NetlistError) as error:
        return fail(str(error))

    limit = int(args.planned * args.factor)
    os.makedirs(os.path.dirname(args.figures), exist_ok=True)
    with open(args.figures, "w") as out:
        out.write(f"synth_cells {cells}\nplanned_cells {args.planned}\nplanned_cells_limit {limit}\n")
    summary = f"{cells:,} cells synthesized, plan {args.planned:,}, limit {limit:,} ({args.report})"
    if cells > limit:
        return fail(summary)
    print(f"PASS planned size: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
