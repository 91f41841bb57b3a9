#!/usr/bin/env python3
"""Register edges of the coefficient fetch, from the ring-index register through each
kernel bank to the lane operand registers, counted in the final netlist."""

import argparse
import os
import re
import sys
from collections import defaultdict

import netlist

BANK = re.compile(r"^u_engine\.g_bank\[(\d+)\]\.u_bank\.u_ram\.u_ram$")
RING_INDEX = re.compile(r"^u_engine\.u_sequencer\.(bank_addr|bank_en)\[")
BANK_READ = r"^u_engine\.g_bank\[{bank}\]\.u_bank\.rdata\["
CROSSBAR = re.compile(r"^u_engine\.u_crossbar\.coef\[")
OPERAND = re.compile(r"^u_engine\.g_lane\[(\d+)\]\.u_lane\.coef\[(\d+)\]")
FETCH_PINS = re.compile(r"^(addr_in\[\d+\]|ce_in)$")
# Flops and latches take data on D alone: scan, enables of the clock and resets are not data
DATA_PINS = {"D"}
# Register levels searched after the macro, two past the lane operand register, so
# that a longer path shows as such
DEPTH = 5


class Graph:
    def __init__(self, design, masters):
        self.design = design
        self.kind = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.inputs = defaultdict(list)
        self.out_nets = defaultdict(list)
        for inst, master in design.cells.items():
            view = masters.get(master)
            if view is None:
                raise netlist.NetlistError(f"no LEF view of {master} ({inst})")
            function = re.sub(r"_ASAP7_75t_\w+$", "", master)
            if view["class"] == "BLOCK":
                self.kind[inst] = "macro"
            elif netlist.SEQUENTIAL.match(function):
                self.kind[inst] = "gate" if function.startswith("ICG") else "register"
            else:
                self.kind[inst] = "logic"
            for pin, net in design.pins[inst].items():
                direction = view["pins"].get(pin)
                if direction is None:
                    raise netlist.NetlistError(f"{master} has no pin {pin} ({inst})")
                net = design.net(net)
                if direction == "output":
                    self.driver[net] = (inst, pin)
                    self.out_nets[inst].append(net)
                elif direction == "input":
                    self.loads[net].append((inst, pin))
                    self.inputs[inst].append(net)
        self.cones = {}

    def takes_data(self, inst, pin):
        if self.kind[inst] == "register":
            return pin in DATA_PINS
        return self.kind[inst] == "macro" and pin not in ("clk", "rclk", "wclk")

    def forward(self, inst):
        """Registers and macros whose data the outputs of inst reach through logic alone."""
        if inst in self.cones:
            return self.cones[inst]
        found = set()
        seen = set()
        nets = list(self.out_nets[inst])
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if self.kind[load] == "logic":
                    nets.extend(self.out_nets[load])
                elif self.takes_data(load, pin):
                    found.add(load)
        found.discard(inst)
        self.cones[inst] = found
        return found

    def backward(self, inst, pin):
        """Registers, macros and ports that reach one input pin through logic alone."""
        found = set()
        seen = set()
        if pin not in self.design.pins[inst]:
            return found
        nets = [self.design.net(self.design.pins[inst][pin])]
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                found.add(f"port or constant {net}")
            elif self.kind[source[0]] == "logic":
                nets.extend(self.inputs[source[0]])
            else:
                found.add(source[0])
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=netlist.final_layout(), help="DEF or Verilog netlist")
    parser.add_argument("--edges", type=int, default=4, help="register edges from ring index to lane operand")
    parser.add_argument("--figures", default="build/checks/fetch.txt")
    args = parser.parse_args()

    def fail(text):
        print(f"FAIL coefficient fetch: {text}")
        return 1

    try:
        design = netlist.read(args.netlist)
        graph = Graph(design, netlist.platform_masters())
    except (OSError, netlist.NetlistError) as error:
        return fail(str(error))

    banks = {int(BANK.match(inst).group(1)): inst for inst in design.cells if BANK.match(inst)}
    operands = {inst: int(OPERAND.match(inst).group(1)) for inst in design.cells if OPERAND.match(inst)}
    lanes = sorted(set(operands.values()))
    if sorted(banks) != list(range(8)):
        return fail(f"found kernel banks {sorted(banks)}, not 0 to 7")
    if not lanes:
        return fail("found no lane operand registers")

    failures = []
    figures = []
    for bank, macro in sorted(banks.items()):
        problems = []

        # Ring index to the macro pins: logic only
        pins = [pin for pin in design.pins[macro] if FETCH_PINS.match(pin)]
        if len(pins) != 9:
            problems.append(f"{len(pins)} address and enable pins connected, not 9")
        index_edges = 1
        for pin in sorted(pins):
            sources = graph.backward(macro, pin)
            if not any(RING_INDEX.match(source) for source in sources):
                index_edges = 2
                problems.append(f"{pin} is not driven from the ring-index register through logic alone")
            for source in sources:
                if graph.kind.get(source) != "register" or RING_INDEX.match(source):
                    continue
                if any(RING_INDEX.match(other) for other in graph.backward(source, "D")):
                    index_edges = 2
                    problems.append(f"{pin} also takes the ring index through the register {source}")

        # Macro to the lane operand registers, level by level
        levels = [{macro}]
        reached = defaultdict(set)
        for level in range(1, DEPTH + 1):
            following = set()
            for inst in levels[-1]:
                if level > 1 and graph.kind[inst] == "macro":
                    continue
                following |= graph.forward(inst)
            levels.append(following)
            for inst in following:
                if inst in operands:
                    reached[inst].add(level)
        wanted = args.edges - 1
        served = sorted({operands[inst] for inst, found in reached.items() if wanted in found})
        odd = sorted((inst for inst, found in reached.items() if found != {wanted}))
        if served != lanes:
            missing = sorted(set(lanes) - set(served))
            problems.append(f"lanes {missing} get no operand {wanted} edges after the macro")
        for inst in odd[:4]:
            problems.append(f"{inst} is {sorted(reached[inst])} edges after the macro, not {wanted}")
        if len(odd) > 4:
            problems.append(f"and {len(odd) - 4} more operand bits off the count")

        # The registers between are the bank read register and then the crossbar register
        on_path = {inst for inst in levels[2] if graph.forward(inst) & set(operands)}
        named = [inst for inst in levels[1] if graph.forward(inst) & on_path]
        strays = [inst for inst in named if not re.match(BANK_READ.format(bank=bank), inst)]
        strays += [inst for inst in on_path if not CROSSBAR.match(inst)]
        for inst in strays[:3]:
            problems.append(f"{inst} stands on the fetch path")

        deepest = max((max(found) for found in reached.values()), default=0)
        edges = index_edges + deepest
        figures.append((bank, edges, len(served)))
        line = (f"bank {bank}: ring index to macro {index_edges}, macro to operand "
                f"{'/'.join(str(level) for level in sorted(set().union(*reached.values())))} "
                f"for {len(served)} of {len(lanes)} lanes, {edges} edges")
        print(line)
        for problem in problems:
            print(f"  {problem}")
        if problems or edges != args.edges:
            failures.append(bank)

    os.makedirs(os.path.dirname(args.figures), exist_ok=True)
    with open(args.figures, "w") as out:
        out.write(f"fetch_edges_max {max(edges for _, edges, _ in figures)}\n")
        for bank, edges, served in figures:
            out.write(f"fetch_edges_bank{bank} {edges}\n")
        out.write(f"fetch_netlist {args.netlist}\n")
    summary = (f"ring index to lane operand in {max(edges for _, edges, _ in figures)} edges, wanted exactly "
               f"{args.edges}, 8 banks x {len(lanes)} lanes ({args.netlist})")
    if failures:
        return fail(f"banks {failures} off the count; {summary}")
    print(f"PASS coefficient fetch: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
