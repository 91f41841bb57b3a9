#!/usr/bin/env python3
"""A change of function mapped onto free spare cells, as an edit list for the metal-only stage.

Both netlists are simulated on the same random values of their registers, ports and
macro outputs (scripts/eco_diff.py). Every endpoint whose function differs is
rectified at one pin of its cone in the layout: the pin gets a new signal, built
from nets that the layout already has and from free spares of the kinds that the
spare plan gives. The spares nearest the logic that each joins are taken, within
the plan's reach. The layout with the edits applied is simulated again against the
new netlist; sign-off's equivalence check proves it.
"""

import argparse
import faulthandler
import signal
import fnmatch
import hashlib
import random
import itertools
import math
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import eco_diff as ed  # noqa: E402
import netlist as nl  # noqa: E402

DEPTH = 3
MAX_TAPS = 5
MAX_CELLS = 3
MAX_GATES = 4
FANOUT = 40
DIRECT = 4
ISOLATE = 10.0
PREFIX = "metal_"


class MapError(Exception):
    pass


# Spare kinds and masters, from the spare settings

def spare_kinds(path):
    text = open(path).read()
    body = re.search(r"set spare_masters \{([^}]*)\}", text)
    reach = re.search(r"set spare_reach ([0-9.]+)", text)
    if not body or not reach:
        raise MapError(f"{path} has no spare_masters or spare_reach")
    words = body.group(1).split()
    return dict(zip(words[0::2], words[1::2])), float(reach.group(1))


# Placement from the DEF

def read_places(path):
    places = {}
    units = 1000
    with nl.opener(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                for item in nl.def_statements(handle, "END COMPONENTS"):
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
                    if match:
                        places[nl.unescape(match.group(1))] = (int(match.group(3)) / units, int(match.group(4)) / units)
                return places
    raise MapError(f"{path} has no COMPONENTS")


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    points = list(points)
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# Truth tables over k inputs

def variable(index, count):
    rows = 1 << count
    return sum(1 << row for row in range(rows) if (row >> index) & 1)


class Mapper:
    """Smallest trees of spare kinds for a function of a few inputs, by breadth-first search."""

    def __init__(self, kinds, library):
        self.memo = {}
        self.cells = []
        for kind in ("inv", "nand2", "nor2", "ao21", "oa21", "ao22"):
            if kind not in kinds:
                continue
            master = kinds[kind]
            inputs, outputs = library[master]
            (output, function), = outputs.items()
            self.cells.append((kind, master, inputs, output, ed.compile_function(function)))

    def map(self, target, count):
        if (target, count) not in self.memo:
            self.memo[(target, count)] = self.search(target, count)
        return self.memo[(target, count)]

    def search(self, target, count):
        mask = (1 << (1 << count)) - 1
        known = {variable(index, count): ("tap", index) for index in range(count)}
        if target in known:
            return known[target], mask
        taps = list(known)
        newest = list(known)
        for _ in range(MAX_CELLS):
            found = {}
            fresh = set(newest)
            for kind, master, inputs, output, function in self.cells:
                pool = taps + newest[:40] if len(inputs) <= 2 else taps + newest[:12]
                for choice in itertools.product(pool, repeat=len(inputs)):
                    if not fresh.intersection(choice):
                        continue
                    value = function(dict(zip(inputs, choice)), mask)
                    if value not in known and value not in found:
                        found[value] = ("cell", kind, master, inputs, output, choice)
                        if value == target:
                            known.update(found)
                            return known, target
            if not found:
                break
            known.update(found)
            newest = [value for value in found if value not in taps]
        return None, None


# Rectification

class Rectifier:
    def __init__(self, base, patched):
        self.base = base
        self.patched = patched
        self.mask = ed.MASK
        self.index = defaultdict(list)
        self.bytes = {}
        self.reached = {}

    def build_index(self, excluded):
        for net in self.base.driver:
            if excluded(net):
                continue
            value = self.base.value(net)
            if value not in (0, self.mask):
                self.index[value].append(net)

    def fitting(self, ones, zeros):
        """Nets of the layout, either polarity, that are 1 on every bit of ones and 0 on
        every bit of zeros. A few bits of the sparser set sift the nets first."""
        size = (ed.WIDTH + 7) // 8
        if not self.bytes:
            self.bytes = {value: value.to_bytes(size, "little") for value in self.index}
        ones_bits = bit_positions(ones, size)
        zeros_bits = bit_positions(zeros, size)
        found = []
        for polarity in ("+", "-"):
            # For the inverted net, a 1 is wanted where the net is 0
            high, low = (ones_bits, zeros_bits) if polarity == "+" else (zeros_bits, ones_bits)
            sample = sorted(high, key=hash)[:16] + sorted(low, key=hash)[:16]
            for value, data in self.bytes.items():
                if any(((data[bit >> 3] >> (bit & 7)) & 1) != (bit in high) for bit in sample):
                    continue
                if fits(signed(value, polarity), ones, zeros):
                    found.append((polarity, value, self.index[value]))
        return found

    def downstream(self, inst):
        """Nets that a gate's outputs reach through logic, up to the registers."""
        if inst in self.reached:
            return self.reached[inst]
        nets = set()
        stack = [inst]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            master = self.base.netlist.cells[current]
            for pin, net in self.base.netlist.pins[current].items():
                if pin not in self.base.outputs_of(master):
                    continue
                net = self.base.netlist.net(net)
                nets.add(net)
                for load, _ in self.base.loads.get(net, []):
                    if self.base.kind(load) == "logic":
                        stack.append(load)
        self.reached[inst] = nets
        return nets

    def match(self, value):
        if value in self.index:
            return "+", self.index[value]
        inverse = ~value & self.mask
        if inverse in self.index:
            return "-", self.index[inverse]
        return None

    def fanin(self, inst):
        master = self.base.netlist.cells[inst]
        return {pin: self.base.netlist.net(net) for pin, net in self.base.netlist.pins[inst].items()
                if pin in self.base.library[master][0]}

    def evaluate(self, path, forced):
        """Values of the gates on a path to the endpoint, with some pins forced."""
        values = {}
        for inst, output_pin in path:
            master = self.base.netlist.cells[inst]
            inputs = {}
            for pin, net in self.fanin(inst).items():
                if (inst, pin) in forced:
                    inputs[pin] = forced[(inst, pin)]
                else:
                    inputs[pin] = values.get(net, self.base.value(net))
            function = self.base.library[master][1][output_pin]
            values[self.base.netlist.net(self.base.netlist.pins[inst][output_pin])] = \
                ed.compiled(master, output_pin, function)(inputs, self.mask)
        return values

    def sites(self, end_net, depth):
        """Gates behind an endpoint up to a depth, each with the path from it to the endpoint."""
        found = []
        frontier = [(self.base.netlist.net(end_net), [])]
        for _ in range(depth):
            following = []
            for net, path in frontier:
                if self.base.source_key(net) is not None or net not in self.base.driver:
                    continue
                inst, pin = self.base.driver[net]
                if self.base.kind(inst) != "logic":
                    continue
                chain = [(inst, pin)] + path
                found.append(chain)
                for input_net in set(self.fanin(inst).values()):
                    following.append((input_net, chain))
            frontier = following
        return found

    def requirements(self, end_net, wanted):
        """For each pin group on the paths to an endpoint, the bits where the pin must be 1 or 0."""
        end_net = self.base.netlist.net(end_net)
        results = []
        for chain in self.sites(end_net, DEPTH):
            inst, _ = chain[0]
            groups = defaultdict(list)
            for pin, net in self.fanin(inst).items():
                groups[net].append(pin)
            for net, pins in groups.items():
                low = self.evaluate(chain, {(inst, pin): 0 for pin in pins})[end_net]
                high = self.evaluate(chain, {(inst, pin): self.mask for pin in pins})[end_net]
                good_low = ~(low ^ wanted) & self.mask
                good_high = ~(high ^ wanted) & self.mask
                if (good_low | good_high) != self.mask:
                    continue
                need_one = good_high & ~good_low & self.mask
                need_zero = good_low & ~good_high & self.mask
                results.append((inst, tuple(sorted(pins)), net, need_one, need_zero))
        return results


def signed(value, polarity):
    return value if polarity == "+" else ~value & ed.MASK


def bit_positions(value, size):
    data = value.to_bytes(size, "little")
    return {index * 8 + bit for index, byte in enumerate(data) if byte for bit in range(8) if (byte >> bit) & 1}


def fits(value, need_one, need_zero):
    return (value & need_one) == need_one and (value & need_zero) == 0


def main():
    faulthandler.register(signal.SIGUSR1)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout, for places and spares")
    parser.add_argument("--patched", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--spare-settings", default="flow/settings_spare.tcl")
    parser.add_argument("--ignore", nargs="*", default=["scan_out*"], help="output ports that the layout adds")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--used", required=True, help="spares taken, one a line")
    parser.add_argument("--nets", required=True, help="nets added or changed, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        return run(args)
    except (MapError, ed.EcoError, nl.NetlistError, OSError, KeyError) as error:
        print(f"metal map: {error}")
        return 1


def run(args):
    kinds, reach = spare_kinds(args.spare_settings)
    library = ed.liberty_cells(args.lib)
    for name, master in nl.platform_masters().items():
        if master["class"] == "BLOCK":
            ed.Design.macro_outputs[name] = {pin for pin, direction in master["pins"].items() if direction == "output"}
    base = ed.Design(args.base, library)
    patched = ed.Design(args.patched, library)
    places = read_places(args.def_file)
    lines = []

    # Endpoints that differ
    base_ends = base.endpoints()
    patched_ends = patched.endpoints()
    common = sorted(set(base_ends) & set(patched_ends))
    new_ends = [end for end in set(patched_ends) - set(base_ends)
                if not (end[0] == "port" and any(fnmatch.fnmatch(end[1], pattern) for pattern in args.ignore))]
    if new_ends:
        raise MapError(f"the new netlist has endpoints that the layout lacks: {sorted(new_ends)[:5]}")
    compared = [end for end in common
                if not (end[0] == "port" and any(fnmatch.fnmatch(end[1], pattern) for pattern in args.ignore))]
    hits = 0
    for end in compared:
        hits |= base.value(base_ends[end]) ^ patched.value(patched_ends[end])
    if not hits:
        raise MapError("the two netlists do not differ")

    # A change shows in few random vectors, and a mapping that is right on those few
    # can still be wrong. The values are doubled with vectors near the ones that
    # showed it: each copies one of those vectors and flips one bit in 16.
    focus(hits)
    base.values, patched.values = {}, {}
    changed = [end for end in compared if base.value(base_ends[end]) != patched.value(patched_ends[end])]
    lines.append(f"endpoints compared {len(common)}, changed {len(changed)}; "
                 f"{bin(hits).count('1')} of {ed.WIDTH // 2} random vectors showed a change, "
                 f"{ed.WIDTH // 2} vectors near them were added")

    # Signatures of the layout's nets; spare ties, clocks and scan stay out
    clock_nets = {base.netlist.net(net) for inst, pins in base.netlist.pins.items()
                  for pin, net in pins.items() if pin == "CLK"}
    rectifier = Rectifier(base, patched)
    rectifier.build_index(lambda net: net in clock_nets or net.startswith("spare_")
                          or base.driver[net][0].startswith("spare_"))

    # Candidate signals: nets of the new netlist near the changed endpoints
    candidates = {}
    for end in changed:
        for inst in patched.cone([patched_ends[end]]):
            for pin, net in patched.netlist.pins[inst].items():
                if pin in library[patched.netlist.cells[inst]][1]:
                    net = patched.netlist.net(net)
                    candidates[net] = patched.value(net)

    # A pin of each endpoint's cone where a new signal can take over
    options = {}
    for end in changed:
        wanted = patched.value(patched_ends[end])
        choices = []
        for inst, pins, old_net, need_one, need_zero in rectifier.requirements(base_ends[end], wanted):
            for net, value in candidates.items():
                for polarity, signal in (("+", value), ("-", ~value & ed.MASK)):
                    if fits(signal, need_one, need_zero):
                        choices.append((inst, pins, old_net, net, polarity, signal))
        if not choices:
            raise MapError(f"no pin within {DEPTH} gates of {end} takes a signal of the new netlist")
        options[end] = choices

    print(f"metal map: {len(changed)} endpoints changed, {sum(len(choice) for choice in options.values())} pins can take a signal", flush=True)

    # Each signal's logic over nets that the layout has, on spare kinds
    mapper = Mapper(kinds, library)
    plans = {}

    def plan_for(net, polarity, signal):
        key = signal
        if key in plans:
            return plans[key]
        taps = {}
        gates = []
        seen = set()

        def walk(current):
            current = patched.netlist.net(current)
            if current in seen:
                return
            seen.add(current)
            value = patched.value(current)
            if current != net and rectifier.match(value):
                taps[current] = value
                return
            if len(gates) > MAX_GATES:
                return
            if patched.source_key(current) is not None:
                raise MapError(f"{current} of the new netlist has no net in the layout")
            inst, _ = patched.driver[current]
            gates.append(inst)
            for pin, input_net in patched.netlist.pins[inst].items():
                if pin in library[patched.netlist.cells[inst]][0]:
                    walk(input_net)

        existing = rectifier.match(signal)
        if existing:
            plans[key] = {"cost": 0, "taps": {}, "tree": None, "existing": existing}
            return plans[key]
        try:
            walk(net)
            if len(gates) > MAX_GATES:
                raise MapError("too many gates")
        except MapError:
            plans[key] = None
            return None
        if len(taps) > MAX_TAPS or len(gates) > MAX_GATES:
            plans[key] = None
            return None
        order = sorted(taps)
        table = truth_table(patched, net, order, gates, library)
        if polarity == "-":
            table = ~table & ((1 << (1 << len(order))) - 1)
        known, _ = mapper.map(table, len(order))
        if known is None:
            plans[key] = None
            return None
        tree = unfold(known, table)
        plans[key] = {"cost": count_cells(tree), "taps": {name: taps[name] for name in order},
                      "order": order, "tree": tree, "existing": None}
        return plans[key]

    # Cheapest signal for each endpoint, sharing signals between endpoints
    # Signals are mapped in order of the logic behind them, the smallest few for each
    # endpoint and every one that many endpoints can share
    size_of = {}

    def size(net):
        if net not in size_of:
            gates, seen, stack = 0, set(), [net]
            while stack and gates <= MAX_GATES:
                current = patched.netlist.net(stack.pop())
                if current in seen:
                    continue
                seen.add(current)
                if current != net and rectifier.match(patched.value(current)):
                    continue
                if patched.source_key(current) is not None:
                    gates = MAX_GATES + 1
                    break
                inst, _ = patched.driver[current]
                gates += 1
                stack += [input_net for pin, input_net in patched.netlist.pins[inst].items()
                          if pin in library[patched.netlist.cells[inst]][0]]
            size_of[net] = 0 if rectifier.match(patched.value(net)) else gates
        return size_of[net]

    def loops(plan, inst):
        """Whether every copy of some input of the signal lies behind the gate that it would feed."""
        below = rectifier.downstream(inst)
        sources = [plan["existing"][1]] if plan["existing"] else [rectifier.match(value)[1] for value in plan["taps"].values()]
        return any(all(net in below for net in nets) for nets in sources)

    sharing = defaultdict(set)
    for end, choices in options.items():
        for choice in choices:
            sharing[choice[5]].add(end)
    # A pin is mended on a gate whose outputs reach changed inputs only, so that the
    # paths of other registers keep their logic and load; another only if none is
    port_of = defaultdict(list)
    for port, net in base.netlist.port_nets.items():
        port_of[base.netlist.net(net)].append(port)
    reached = {}

    def exclusive(inst):
        if inst not in reached:
            ends = set()
            for net in rectifier.downstream(inst):
                for load, pin in base.loads.get(net, []):
                    kind = base.kind(load)
                    if kind == "logic":
                        continue
                    name = ed.register_name(load) if kind == "register" else load
                    ends.add((kind, name, pin))
                ends.update(("port", port, "") for port in port_of.get(net, []))
            reached[inst] = ends <= set(changed)
        return reached[inst]

    chosen = {}
    signal_users = defaultdict(list)
    for end, choices in options.items():
        choices = [choice for choice in choices if exclusive(choice[0])] or choices
        ranked = sorted((choice for choice in choices if size(choice[3]) <= MAX_GATES),
                        key=lambda choice: (size(choice[3]), -len(sharing[choice[5]]), choice[3]))
        smallest = {choice[5] for choice in ranked[:6]}
        for choice in ranked:
            if choice[5] not in smallest and len(sharing[choice[5]]) < 4:
                continue
            plan = plan_for(choice[3], choice[4], choice[5])
            if plan is not None and not loops(plan, choice[0]):
                signal_users[choice[5]].append((end, choice))

    # Where no signal of the new netlist maps onto one spare, the pin's own net gated
    # on one spare by a net of the layout, or by two that the new logic reads
    def best_cost(end):
        return min((plans[signal]["cost"] for signal, users in signal_users.items()
                    if any(end == user[0] for user in users)), default=None)

    for end in changed:
        cost = best_cost(end)
        if cost is not None and cost <= 1:
            continue
        literals = {}
        for signal, users in signal_users.items():
            if any(end == user[0] for user in users):
                for value in plans[signal]["taps"].values():
                    if rectifier.match(value) and rectifier.match(value)[0] == "+":
                        literals[value] = rectifier.match(value)[1][0]
        wanted = patched.value(patched_ends[end])
        combos = []
        sites = rectifier.requirements(base_ends[end], wanted)
        sites = [site for site in sites if exclusive(site[0])] or sites
        for inst, pins, old_net, need_one, need_zero in sites:
            old = base.value(old_net)
            below = rectifier.downstream(inst)
            if not need_zero & old:
                for polarity, value, nets in rectifier.fitting(need_one & ~old & ed.MASK, need_zero):
                    if all(net in below for net in nets):
                        continue
                    combos.append((inst, pins, old_net, [(value, polarity)], "or", old | signed(value, polarity)))
            if not need_one & ~old & ed.MASK:
                for polarity, value, nets in rectifier.fitting(need_one, need_zero & old):
                    if all(net in below for net in nets):
                        continue
                    combos.append((inst, pins, old_net, [(value, polarity)], "and", old & signed(value, polarity)))
            for first, second in itertools.combinations(sorted(literals, key=lambda value: literals[value]), 2):
                if any(all(net in below for net in rectifier.match(value)[1]) for value in (first, second)):
                    continue
                for operation, signal in (("or", old | (first & second)), ("and", old & (first | second))):
                    if fits(signal, need_one, need_zero):
                        combos.append((inst, pins, old_net, [(first, "+"), (second, "+")], operation, signal))
        for inst, pins, old_net, others, operation, signal in combos:
            if signal in plans:
                continue
            count = 1 + len(others)
            first = variable(0, count)
            terms = [variable(index + 1, count) for index in range(len(others))]
            terms = [term if polarity == "+" else ~term & ((1 << (1 << count)) - 1)
                     for term, (_, polarity) in zip(terms, others)]
            if len(terms) == 1:
                table = (first | terms[0]) if operation == "or" else (first & terms[0])
            else:
                table = (first | (terms[0] & terms[1])) if operation == "or" else (first & (terms[0] | terms[1]))
            known, _ = mapper.map(table, count)
            if known is None:
                continue
            tree = unfold(known, table)
            order = ["old"] + [f"other{index}" for index in range(len(others))]
            taps = {"old": base.value(old_net)}
            taps.update({f"other{index}": value for index, (value, _) in enumerate(others)})
            plans[signal] = {"cost": count_cells(tree), "taps": taps, "order": order, "tree": tree, "existing": None}
            names = " ".join(f"{polarity}{rectifier.match(value)[1][0]}" for value, polarity in others)
            signal_users[signal].append((end, (inst, pins, old_net, f"{old_net} {operation} {names}", "+", signal)))

    remaining = set(changed)
    while remaining:
        best = None
        for signal, users in signal_users.items():
            ends = {end for end, _ in users if end in remaining}
            if not ends:
                continue
            score = (plans[signal]["cost"] + 1) / len(ends)
            if best is None or score < best[0]:
                best = (score, signal, ends)
        if best is None:
            raise MapError(f"no signal maps onto spare kinds for {sorted(remaining)[:3]}")
        _, signal, ends = best
        for end, choice in signal_users[signal]:
            if end in ends and end not in chosen:
                chosen[end] = choice
        remaining -= ends

    # Physical mapping: spares nearest the pins that each joins
    free = free_spares(base, kinds, places)
    edits = [f"# Edits from {args.base} to {args.patched}, written by scripts/metal_map.py"]
    used = []
    new_nets = []
    changed_nets = set()
    signals_built = {}
    far = []
    by_signal = defaultdict(list)
    for end, choice in sorted(chosen.items()):
        by_signal[choice[5]].append((end, choice))

    # Signals with the most loads first; the inverse of a signal built already is one inverter
    built_signals = {}
    for number, (signal, users) in enumerate(sorted(by_signal.items(), key=lambda item: (-len(item[1]), sorted(item[1])[0][0]))):
        plan = plans[signal]
        loads = []
        for end, (inst, pins, old_net, net, polarity, value) in users:
            for pin in pins:
                loads.append((inst, pin, old_net))
        load_points = [places[inst] for inst, _, _ in loads]
        below = set().union(*(rectifier.downstream(inst) for inst, _, _ in loads))
        if plan["existing"]:
            nets = [net for net in plan["existing"][1] if net not in below]
            source = min(nets, key=lambda name: manhattan(driver_place(base, places, name), centroid(load_points)))
            lines.append(f"signal {number}: existing net {source} (from the new netlist's {users[0][1][3]})")
            drivers = [(source, centroid(load_points))]
        elif (~signal & ed.MASK) in built_signals and "inv" in kinds:
            root = f"{PREFIX}net_{number}"
            inverter = take(free, used, "inv", centroid(load_points), reach, far, places)
            edits += [f"take_spare {inverter}", f"connect_pin {inverter} A {built_signals[~signal & ed.MASK]}",
                      f"connect_pin {inverter} Y {root}"]
            new_nets.append(root)
            lines.append(f"signal {number}: the inverse of {built_signals[~signal & ed.MASK]}, one inverter")
            drivers = [(root, centroid(load_points))]
        else:
            root = f"{PREFIX}net_{number}"
            tap_nets = {}
            for name, value in plan["taps"].items():
                polarity, nets = rectifier.match(value)
                if polarity != "+":
                    raise MapError(f"tap {name} exists in the layout only inverted")
                tap_nets[name] = [net for net in nets if net not in below]
                if not tap_nets[name]:
                    raise MapError(f"every copy of tap {name} lies behind the gates that it would feed")
            spot = centroid(load_points)
            built = build_tree(plan["tree"], plan["order"], tap_nets, root, spot, free, used, base, places,
                               reach, far, edits, new_nets, kinds)
            lines.append(f"signal {number}: {plan['cost']} cells for {users[0][1][3]} of the new netlist "
                         f"({users[0][1][4]}), taps {', '.join(plan['order'])}")
            drivers = [(built, spot)]
        built_signals[signal] = drivers[0][0]
        # More than a few loads go in groups of FANOUT pins, each behind a buffer
        # beside its group, so that the small spare gates drive one input
        groups = cluster(loads, places, FANOUT)
        source_net, source_point = drivers[0]
        if len(loads) > DIRECT:
            for index, group in enumerate(groups):
                point = centroid(places[inst] for inst, _, _ in group)
                kind = min((kind for kind in ("buf4", "buf2") if any(entry[0] not in used for entry in free.get(kind, []))),
                           key=lambda kind: min(manhattan(entry[1], point) for entry in free[kind] if entry[0] not in used))
                buffer = take(free, used, kind, point, reach, far, places)
                net_name = f"{PREFIX}net_{number}_load_{index}"
                edits.append(f"take_spare {buffer}")
                edits.append(f"connect_pin {buffer} A {source_net}")
                edits.append(f"connect_pin {buffer} Y {net_name}")
                new_nets.append(net_name)
                for inst, pin, old_net in group:
                    edits.append(f"connect_pin {tcl(inst)} {pin} {net_name}")
                    changed_nets.add(old_net)
        else:
            for inst, pin, old_net in groups[0]:
                edits.append(f"connect_pin {tcl(inst)} {pin} {source_net}")
                changed_nets.add(old_net)
        for end, (inst, pins, old_net, net, polarity, value) in users:
            lines.append(f"  {end[1]} {end[2]}: {inst} {'/'.join(pins)} from {old_net}")
        changed_nets.add(source_net)

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\nnot yet simulated\n")
    with open(args.edits, "w") as handle:
        handle.write("\n".join(edits) + "\n")

    # The layout with the edits, simulated again against the new netlist
    apply_edits(base, edits)
    loop = find_loop(base)
    if loop:
        raise MapError("the edits close a loop through " + " ".join(loop[:8]))
    base.values = {}
    edited_ends = base.endpoints()
    misses = [end for end in common
              if not (end[0] == "port" and any(fnmatch.fnmatch(end[1], pattern) for pattern in args.ignore))
              and base.value(edited_ends[end]) != patched.value(patched_ends[end])]
    if misses:
        raise MapError(f"the edited layout still differs at {len(misses)} endpoints: {misses[:4]}")

    # Each spare's longest connection, to the farthest pin on any of its nets
    members = defaultdict(list)
    for inst, pins in base.netlist.pins.items():
        for pin, net in pins.items():
            members[base.netlist.net(net)].append(inst)
    distances = []
    for inst in used:
        nets = {base.netlist.net(net) for net in base.netlist.pins[inst].values()}
        others = [other for net in nets for other in members[net] if other != inst and other in places]
        farthest = max((manhattan(places[inst], places[other]) for other in others), default=0.0)
        distances.append((farthest, inst))
    lines += ["", "spare, farthest pin of its nets (um):"]
    lines += [f"  {inst} {farthest:.1f}" for farthest, inst in sorted(distances, reverse=True)]

    kinds_used = defaultdict(int)
    islands = defaultdict(int)
    for inst in used:
        match = re.fullmatch(r"spare_(.+)_([a-z0-9]+)_(\d+)", inst)
        kinds_used[match.group(2)] += 1
        islands[match.group(1)] += 1
    lines[1:1] = [f"spares taken {len(used)}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds_used.items())),
                  "islands: " + ", ".join(f"{island} {count}" for island, count in sorted(islands.items())),
                  f"nets added {len(new_nets)}, nets that lose or gain pins {len(changed_nets)}",
                  f"beyond the reach of {reach:g} um: {len(far)}" + ("" if not far else " (" + ", ".join(far) + ")"),
                  "edited layout equals the new netlist at every endpoint in simulation"]
    with open(args.edits, "w") as handle:
        handle.write("\n".join(edits) + "\n")
    with open(args.used, "w") as handle:
        handle.write("\n".join(sorted(used)) + "\n")
    with open(args.nets, "w") as handle:
        handle.write("\n".join(sorted(set(new_nets) | changed_nets)) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))
    if far:
        print(f"metal map: {len(far)} spares beyond the reach of {reach:g} um")
        return 1
    return 0


def focus(hits):
    width = ed.WIDTH
    mask = ed.MASK
    positions = [bit for bit in range(width) if (hits >> bit) & 1][:64]
    size = width // len(positions)
    plain = ed.boundary_value

    def near(key, original):
        generator = random.Random(hashlib.sha256(repr(("focus", key)).encode()).digest())
        copied = 0
        for index, bit in enumerate(positions):
            if (original >> bit) & 1:
                copied |= ((1 << size) - 1) << (index * size)
        noise = generator.getrandbits(width)
        for _ in range(3):
            noise &= generator.getrandbits(width)
        return (copied ^ noise) & mask

    def value(key):
        if key[0] == "const":
            return ed.MASK if key[1] == "1" else 0
        wide, wide_mask = ed.WIDTH, ed.MASK
        ed.WIDTH, ed.MASK = width, mask
        if key[0] == "register":
            state = plain(("register", key[1], "Q"))
            ed.WIDTH, ed.MASK = wide, wide_mask
            state |= near(("register", key[1]), state) << width
            return state if key[2] == "Q" else ~state & wide_mask
        original = plain(key)
        ed.WIDTH, ed.MASK = wide, wide_mask
        return original | near(key, original) << width

    ed.boundary_value = value
    ed.WIDTH = 2 * width
    ed.MASK = (1 << ed.WIDTH) - 1


def tcl(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def truth_table(patched, net, order, gates, library):
    count = len(order)
    mask = (1 << (1 << count)) - 1
    values = {patched.netlist.net(name): variable(index, count) for index, name in enumerate(order)}

    def value(current):
        current = patched.netlist.net(current)
        if current in values:
            return values[current]
        inst, _ = patched.driver[current]
        master = patched.netlist.cells[inst]
        inputs = {pin: value(input_net) for pin, input_net in patched.netlist.pins[inst].items()
                  if pin in library[master][0]}
        for output, function in library[master][1].items():
            output_net = patched.netlist.pins[inst].get(output)
            if output_net is not None:
                values[patched.netlist.net(output_net)] = ed.compiled(master, output, function)(inputs, mask)
        return values[current]

    return value(net)


def unfold(known, value):
    entry = known[value]
    if entry[0] == "tap":
        return ("tap", entry[1])
    _, kind, master, inputs, output, choice = entry
    return ("cell", kind, master, output, [(pin, unfold(known, input_value)) for pin, input_value in zip(inputs, choice)])


def count_cells(tree):
    if tree[0] == "tap":
        return 0
    return 1 + sum(count_cells(child) for _, child in tree[4])


def driver_place(base, places, net):
    inst, _ = base.driver[base.netlist.net(net)]
    return places.get(inst, (0.0, 0.0))


def free_spares(base, kinds, places):
    """Spares whose inputs are all still on a tie net of their island, by kind."""
    free = defaultdict(list)
    pattern = re.compile(r"spare_(.+)_(%s)_(\d+)$" % "|".join(re.escape(kind) for kind in kinds))
    for inst, master in base.netlist.cells.items():
        match = pattern.match(inst)
        if not match or match.group(2) in ("tie", "flop", "ringflop"):
            continue
        inputs = [net for pin, net in base.netlist.pins[inst].items() if pin in base.library[master][0]]
        if inputs and all(re.fullmatch(r"spare_.+_tie_net_\d+", base.netlist.net(net)) for net in inputs):
            free[match.group(2)].append((inst, places[inst]))
    return free


def take(free, used, kind, point, reach, far, places):
    pool = [entry for entry in free.get(kind, []) if entry[0] not in used]
    if not pool:
        raise MapError(f"no free spare of kind {kind} is left")
    inst, place = min(pool, key=lambda entry: (manhattan(entry[1], point), entry[0]))
    if manhattan(place, point) > reach:
        far.append(f"{inst} {manhattan(place, point):.1f} um")
    used.append(inst)
    return inst


def build_tree(tree, order, tap_nets, root, spot, free, used, base, places, reach, far, edits, new_nets, kinds):
    """Spares for a tree of cells, its root beside the loads; returns the root's net."""
    counter = itertools.count()
    buffered = {}

    def isolated(source, here):
        """A far tap through a spare buffer beside its driver, so that its own paths
        see a short wire and one input more, not the whole new wire."""
        start = driver_place(base, places, source)
        if manhattan(start, here) <= ISOLATE or "buf2" not in kinds:
            return source
        if source not in buffered:
            pool = [entry for kind in ("buf2", "buf4") for entry in free.get(kind, []) if entry[0] not in used]
            if not pool or min(manhattan(entry[1], start) for entry in pool) > reach:
                return source
            buffer = min(pool, key=lambda entry: (manhattan(entry[1], start), entry[0]))[0]
            used.append(buffer)
            buffered[source] = f"{root}_tap_{len(buffered)}"
            edits.extend([f"take_spare {buffer}", f"connect_pin {buffer} A {source}",
                          f"connect_pin {buffer} Y {buffered[source]}"])
            new_nets.append(buffered[source])
        return buffered[source]

    def build(node, net_name, point):
        _, kind, master, output, children = node
        inst = take(free, used, kind, point, reach, far, places)
        here = places[inst]
        edits.append(f"take_spare {inst}")
        for pin, child in children:
            if child[0] == "tap":
                nets = tap_nets[order[child[1]]]
                source = min(nets, key=lambda name: (manhattan(driver_place(base, places, name), here), name))
                edits.append(f"connect_pin {inst} {pin} {isolated(source, here)}")
            else:
                child_net = f"{root}_{next(counter)}"
                build(child, child_net, here)
                edits.append(f"connect_pin {inst} {pin} {child_net}")
        edits.append(f"connect_pin {inst} {output} {net_name}")
        new_nets.append(net_name)

    if tree[0] == "tap":
        raise MapError("a signal that equals one tap needs no spare")
    build(tree, root, spot)
    return root


def cluster(loads, places, size):
    """Loads in groups of at most size, by position."""
    if len(loads) <= size:
        return [loads]
    count = math.ceil(len(loads) / size)
    ordered = sorted(loads, key=lambda load: (places[load[0]][0], places[load[0]][1]))
    columns = max(1, round(math.sqrt(count)))
    per_column = math.ceil(len(ordered) / columns)
    groups = []
    for column in range(columns):
        strip = sorted(ordered[column * per_column:(column + 1) * per_column], key=lambda load: places[load[0]][1])
        for start in range(0, len(strip), size):
            groups.append(strip[start:start + size])
    return [group for group in groups if group]


def find_loop(design):
    """A cycle of logic gates, if the netlist has one."""
    state = {}
    for start in design.netlist.cells:
        if start in state or design.kind(start) != "logic":
            continue
        stack = [(start, iter(fanin_gates(design, start)))]
        state[start] = 1
        while stack:
            inst, children = stack[-1]
            child = next(children, None)
            if child is None:
                state[inst] = 2
                stack.pop()
            elif state.get(child) == 1:
                return [entry[0] for entry in stack[[entry[0] for entry in stack].index(child):]]
            elif child not in state:
                state[child] = 1
                stack.append((child, iter(fanin_gates(design, child))))
    return None


def fanin_gates(design, inst):
    master = design.netlist.cells[inst]
    for pin, net in design.netlist.pins[inst].items():
        if pin in design.library[master][0]:
            driver = design.driver.get(design.netlist.net(net))
            if driver and design.kind(driver[0]) == "logic":
                yield driver[0]


def apply_edits(base, edits):
    """The edit list on the netlist model: spares taken and pins moved."""
    top = base.netlist
    for line in edits:
        words = line.split()
        if not words or words[0] != "connect_pin":
            continue
        inst = words[1].strip("{}")
        pin, net = words[2], words[3]
        top.pins[inst][pin] = net
    base.driver = {}
    base.loads = defaultdict(list)
    for inst, pins in top.pins.items():
        outputs = base.outputs_of(top.cells[inst])
        for pin, net in pins.items():
            net = top.net(net)
            if pin in outputs:
                base.driver[net] = (inst, pin)
            else:
                base.loads[net].append((inst, pin))


if __name__ == "__main__":
    sys.exit(main())
