#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of the layout netlist in simulation."""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

import netlist

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
# Bits past the longest chain that must come out intact
COMPARED_BITS = 512


def identifier(name):
    if SIMPLE.match(name) or re.fullmatch(r"1'b[01]", name):
        return name
    return f"\\{name} "


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def write_verilog(design, masters, path):
    """A structural netlist of a DEF's connectivity, with the macros' buses regrouped."""
    def reference(net):
        if design.port_nets.get(net) == net:
            return net
        return identifier(net)

    buses = defaultdict(list)
    for port in design.ports:
        base, bit = bus_of(port)
        buses[base].append(bit)
    nets = set()
    lines = []
    for inst in sorted(design.cells):
        pins = design.pins[inst]
        if not pins:
            continue
        master = design.cells[inst]
        if master not in masters:
            raise netlist.NetlistError(f"no LEF view of {master} ({inst})")
        grouped = defaultdict(dict)
        for pin, net in pins.items():
            base, bit = bus_of(pin)
            grouped[base][bit] = net
            nets.add(net)
        # Every bit of a macro bus, unconnected outputs on spare wires
        for pin, direction in masters[master]["pins"].items():
            base, bit = bus_of(pin)
            if bit is not None and base in grouped and bit not in grouped[base]:
                if direction == "output":
                    spare = f"{inst}.{pin}.open"
                    grouped[base][bit] = spare
                    nets.add(spare)
                else:
                    grouped[base][bit] = "1'b0"
        connections = []
        for base, bits in grouped.items():
            if None in bits:
                connections.append(f".{base}({reference(bits[None])})")
            else:
                order = sorted(bits, reverse=True)
                connections.append(f".{base}({{{', '.join(reference(bits[bit]) for bit in order)}}})")
        lines.append(f"  {master} {identifier(inst)} ({', '.join(connections)});")

    with open(path, "w") as out:
        out.write(f"module {design.top} ({', '.join(sorted(buses))});\n")
        for base in sorted(buses):
            bits = buses[base]
            direction = design.ports[base if bits == [None] else f"{base}[{bits[0]}]"]
            width = "" if bits == [None] else f"[{max(bits)}:{min(bits)}] "
            out.write(f"  {direction} {width}{identifier(base)};\n")
        for net in sorted(nets - set(design.ports)):
            if not net.startswith("1'b"):
                out.write(f"  wire {identifier(net)};\n")
        for port, direction in sorted(design.ports.items()):
            net = design.port_nets.get(port, port)
            if net == port:
                continue
            if direction == "input":
                out.write(f"  assign {identifier(net)} = {port};\n")
            else:
                out.write(f"  assign {port} = {identifier(net)};\n")
        out.write("\n".join(lines))
        out.write("\nendmodule\n")


def chain_lengths(path):
    lengths = Counter()
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if len(words) != 2 or not words[0].isdigit():
                raise netlist.NetlistError(f"{path}:{number} is not a chain entry: {line.strip()}")
            lengths[int(words[0])] += 1
    return lengths


def measured_delay(shifted_in, shifted_out):
    """Every (delay, inverted) at which the output repeats the input from that delay on."""
    total = len(shifted_in)
    flipped = shifted_in.translate(str.maketrans("01", "10"))
    found = []
    for delay in range(1, total - COMPARED_BITS + 1):
        tail = shifted_out[delay:]
        if tail == shifted_in[:total - delay]:
            found.append((delay, False))
        elif tail == flipped[:total - delay]:
            found.append((delay, True))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=netlist.final_layout(),
                        help="layout DEF or Verilog netlist with the chains stitched")
    parser.add_argument("--chains", default="build/sce/scan_chains.txt")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--figures", default="build/checks/scan.txt")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for build and run together")
    args = parser.parse_args()

    def fail(text):
        print(f"FAIL scan shift: {text}")
        return 1

    try:
        lengths = chain_lengths(args.chains)
        scan_chains = int(netlist.flow_settings(["scan_chains"])["scan_chains"])
        if sorted(lengths) != list(range(scan_chains)):
            return fail(f"{args.chains} lists chains {sorted(lengths)}, not 0 to {scan_chains - 1}")
        os.makedirs(args.work, exist_ok=True)
        source = args.netlist
        if not source.endswith(".v"):
            design = netlist.read(source)
            source = os.path.join(args.work, "sce_scan.v")
            write_verilog(design, netlist.platform_masters(), source)
        cells = netlist.cell_models("build/checks/cells")
    except (OSError, netlist.NetlistError) as error:
        return fail(str(error))

    # Build and run
    cycles = max(lengths.values()) + COMPARED_BITS
    build_log = os.path.join(args.work, "build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.threads), "--threads", "1",
               "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps", "-Mdir", os.path.join(args.work, "obj"),
               "-o", "scan_shift_tb", "tb/scan_shift_tb.sv", source, cells] + netlist.SIM_MODELS
    try:
        with open(build_log, "w") as log:
            built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        if built.returncode != 0:
            return fail(f"the simulation build failed, see {build_log}")
        run = subprocess.run([os.path.join(args.work, "obj", "scan_shift_tb"), f"+cycles={cycles}",
                              "+verilator+rand+reset+2", "+verilator+seed+7"],
                             capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"no result within {args.timeout} s")
    except OSError as error:
        return fail(f"the simulator did not start: {error}")
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if f"SCAN DONE {cycles} cycles" not in run.stdout:
        return fail(f"the simulation did not finish, see {args.work}/run.log")

    # Each chain must repeat its own pattern after exactly its length, inverted when
    # the length is odd since every flop passes QN on
    shifted = defaultdict(dict)
    for line in run.stdout.splitlines():
        match = re.match(r"chain (\d+) (in|out) ([01x]+)$", line)
        if match:
            shifted[int(match.group(1))][match.group(2)] = match.group(3)
    failures = []
    for chain in range(scan_chains):
        if set(shifted[chain]) != {"in", "out"}:
            failures.append(f"chain {chain} printed no pattern")
            continue
        found = measured_delay(shifted[chain]["in"], shifted[chain]["out"])
        wanted = (lengths[chain], lengths[chain] % 2 == 1)
        if found == [wanted]:
            print(f"scan chain {chain}: {lengths[chain]} flops, pattern out after {lengths[chain]} cycles"
                  f"{', inverted' if wanted[1] else ''}")
        elif not found:
            failures.append(f"chain {chain} ({lengths[chain]} flops) never returns its pattern")
        else:
            seen = ", ".join(f"{delay}{' inverted' if inverted else ''}" for delay, inverted in found)
            failures.append(f"chain {chain} ({lengths[chain]} flops) returns its pattern after {seen}")

    passed = scan_chains - len(failures)
    os.makedirs(os.path.dirname(args.figures), exist_ok=True)
    with open(args.figures, "w") as figures:
        figures.write(f"scan_chains_passed {passed}\nscan_chains {scan_chains}\n"
                      f"scan_flops {sum(lengths.values())}\nscan_netlist {args.netlist}\n")
    for failure in failures:
        print(f"  {failure}")
    if failures:
        return fail(f"{passed} of {scan_chains} chains shift correctly ({args.netlist})")
    print(f"PASS scan shift: {passed} of {scan_chains} chains, {sum(lengths.values())} flops ({args.netlist})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
