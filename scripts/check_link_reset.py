#!/usr/bin/env python3
"""Registers that the synchronized resets reach through logic, against the reset structure of the ring crossing and the core."""

import argparse
import os
import re
import sys

import netlist

OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}

# Scan inputs are left out: in functional mode scan_en is 0
SCAN_PINS = {"SI"}

ASYNCHRONOUS = re.compile(r"^DFFASR")

# Each reset asserts at any moment through the flops of its synchronizer, which holds a
# chain for the ports and one for the registers. Their outputs reach no register but the
# next stage, the next synchronizer and the link's own sample of the core reset (design
# review, RF-2 and RF-8), so that no assertion reaches two registers whose outputs meet.
RULES = [
    {"name": "core reset", "source": r"u_core_reset\.rst_n_out",
     "allowed": r"u_ring\.core_in_reset", "exactly_one": True},
    {"name": "core reset's first stage", "source": r"u_core_reset\.meta",
     "allowed": r"u_core_reset\.rst_n_out"},
    {"name": "core reset's sampled first stage", "source": r"u_core_reset\.sampled_meta",
     "allowed": r"u_core_reset\.rst_n_sampled"},
    {"name": "ring reset", "source": r"u_ring_reset\.rst_n_out",
     "allowed": r"u_link_reset\.(meta|rst_n_out|sampled_meta)"},
    {"name": "ring reset's first stage", "source": r"u_ring_reset\.meta",
     "allowed": r"u_ring_reset\.rst_n_out"},
    {"name": "ring reset's sampled first stage", "source": r"u_ring_reset\.sampled_meta",
     "allowed": r"u_ring_reset\.rst_n_sampled"},
    {"name": "link reset", "source": r"u_link_reset\.rst_n_out",
     "allowed": None, "optional": True},
    {"name": "link reset's first stage", "source": r"u_link_reset\.meta",
     "allowed": r"u_link_reset\.rst_n_out", "optional": True},
    {"name": "link reset's sampled first stage", "source": r"u_link_reset\.sampled_meta",
     "allowed": r"u_link_reset\.rst_n_sampled"},
]


def reached_registers(design, members, source):
    start = [design.net(net) for pin, net in design.pins[source].items() if pin in OUTPUTS]
    seen = set(start)
    frontier = list(start)
    reached = set()
    while frontier:
        net = frontier.pop()
        for inst, pin in members.get(net, []):
            if pin in OUTPUTS or inst == source or pin in SCAN_PINS:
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
    return start, reached


def judge(design, members, rule):
    source_pattern = re.compile(rf"^{rule['source']}(\$|$|_reg)")
    sources = [inst for inst, master in design.cells.items()
               if source_pattern.match(inst) and netlist.SEQUENTIAL.match(master)]
    if not sources and rule.get("optional"):
        return (0, 0), "", None
    if len(sources) != 1:
        return None, f"{len(sources)} registers match {rule['source']}", sources
    start, reached = reached_registers(design, members, sources[0])
    if not start:
        return None, f"{sources[0]} drives no net", sources

    registers = sorted(entry for entry in reached if entry[0] in design.cells)
    allowed_pattern = re.compile(rf"^{rule['allowed']}") if rule["allowed"] else None
    label = rule["allowed"].replace("\\", "") if rule["allowed"] else "no register"
    allowed = [entry for entry in registers if allowed_pattern and allowed_pattern.match(entry[0])]
    others = [entry for entry in registers if entry not in allowed]
    counts = (len(registers), len(others))
    if others:
        names = ", ".join(f"{inst}/{pin}" for inst, pin in others[:6])
        more = f" and {len(others) - 6} more" if len(others) > 6 else ""
        beyond = f"beyond {label}" if rule["allowed"] else "where none may be"
        return counts, f"the {rule['name']} reaches {len(others)} register pins {beyond}: {names}{more}", sources
    if allowed_pattern and not allowed:
        return counts, f"the {rule['name']} reaches no register {label}", sources
    if rule.get("exactly_one") and len(allowed) != 1:
        return counts, f"the {rule['name']} reaches {len(allowed)} pins of {label}, not one", sources
    return counts, "", sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized Verilog netlist or DEF")
    parser.add_argument("--figures", default="build/checks/link_reset.txt")
    args = parser.parse_args()

    try:
        design = netlist.read(args.netlist)
    except (OSError, netlist.NetlistError) as error:
        print(f"FAIL link reset: {error}")
        return 1
    members = design.connections()

    failures = []
    lines = []
    known = []
    for rule in RULES:
        counts, problem, source = judge(design, members, rule)
        key = re.sub(r"\W+", "_", rule["name"])
        known.extend(source or [])
        if counts is None:
            lines.append(f"{key}_pins -\n{key}_others -\n")
        else:
            lines.append(f"{key}_pins {counts[0]}\n{key}_others {counts[1]}\n")
        if problem:
            failures.append(problem)
        elif source is None:
            print(f"pass: the {rule['name']} has no register here, so it reaches nothing")
        else:
            label = rule["allowed"].replace("\\", "")
            print(f"pass: the {rule['name']} reaches {counts[0]} register pin{'' if counts[0] == 1 else 's'}, all of {label}")

    # A register with an asynchronous reset that no rule names is a reset that nothing judges
    unjudged = sorted(inst for inst, master in design.cells.items()
                      if ASYNCHRONOUS.match(master) and inst not in known)
    if unjudged:
        failures.append(f"{len(unjudged)} registers with an asynchronous reset match no rule: {', '.join(unjudged[:6])}")

    os.makedirs(os.path.dirname(args.figures) or ".", exist_ok=True)
    with open(args.figures, "w") as handle:
        handle.writelines(lines)

    if failures:
        for problem in failures:
            print(f"FAIL link reset: {problem} ({args.netlist})")
        return 1
    print(f"PASS link reset: each reset reaches only the registers that its rule allows ({args.netlist})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
