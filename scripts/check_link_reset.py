#!/usr/bin/env python3
"""Registers of the ring node that the core's synchronized reset reaches through logic."""

import argparse
import os
import re
import sys

import netlist

# The link decides only on its own sample of the core reset (design review, RF-2)
SOURCE = re.compile(r"^u_core_reset\.rst_n_out(\$|$)")
ALLOWED = re.compile(r"^u_ring\.core_in_reset(\$|$)")
RING = "u_ring."
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized Verilog netlist or DEF")
    parser.add_argument("--figures", default="build/checks/link_reset.txt")
    args = parser.parse_args()

    def fail(text):
        print(f"FAIL link reset: {text}")
        return 1

    try:
        design = netlist.read(args.netlist)
    except (OSError, netlist.NetlistError) as error:
        return fail(str(error))

    sources = [inst for inst, master in design.cells.items()
               if SOURCE.match(inst) and netlist.SEQUENTIAL.match(master)]
    if len(sources) != 1:
        return fail(f"{len(sources)} instances match u_core_reset.rst_n_out in {args.netlist}")
    members = design.connections()
    start = [design.net(net) for pin, net in design.pins[sources[0]].items() if pin in OUTPUTS]
    if not start:
        return fail(f"{sources[0]} drives no net")

    # Forward through combinational cells, stopping at every register and macro pin
    seen = set(start)
    frontier = list(start)
    reached = set()
    while frontier:
        net = frontier.pop()
        for inst, pin in members.get(net, []):
            if pin in OUTPUTS or inst == sources[0]:
                continue
            master = design.cells.get(inst, "")
            if netlist.SEQUENTIAL.match(master) or inst not in design.cells:
                reached.add((inst, pin))
                continue
            for out_pin, out_net in design.pins[inst].items():
                out_net = design.net(out_net)
                if out_pin in OUTPUTS and out_net not in seen:
                    seen.add(out_net)
                    frontier.append(out_net)

    ring = sorted((inst, pin) for inst, pin in reached if inst.startswith(RING))
    allowed = [entry for entry in ring if ALLOWED.match(entry[0])]
    others = [entry for entry in ring if not ALLOWED.match(entry[0])]
    os.makedirs(os.path.dirname(args.figures), exist_ok=True)
    with open(args.figures, "w") as handle:
        handle.write(f"link_reset_registers {len(ring)}\nlink_reset_others {len(others)}\n")

    if others:
        names = ", ".join(f"{inst}/{pin}" for inst, pin in others[:8])
        more = f" and {len(others) - 8} more" if len(others) > 8 else ""
        return fail(f"the core reset reaches {len(others)} ring-node registers besides its sample: {names}{more}")
    if not allowed:
        return fail(f"the core reset reaches no register u_ring.core_in_reset ({args.netlist})")
    print(f"PASS link reset: the core reset reaches the ring node only at "
          f"{', '.join(f'{inst}/{pin}' for inst, pin in allowed)} ({args.netlist})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
