#!/usr/bin/env python3
"""Functional difference of two synthesized netlists, as an ECO edit list.

Both netlists are simulated on the same random values of their registers, ports
and macro outputs, matched by name. Every register, clock-gate enable, macro
input and output port whose input function differs, or that the base lacks, is
changed; its fan-in cone in the patched netlist is written out as edits for the
layout (flow/eco.tcl). A difference that random values miss would leave the
layout unequal to the patched netlist, which the sign-off equivalence check
then fails.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import netlist as nl  # noqa: E402

WIDTH = 1 << 18
MASK = (1 << WIDTH) - 1
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PINS = {"CLK"}


class EcoError(Exception):
    pass


# Liberty functions

def liberty_cells(paths):
    """Output pins and their functions, and input pins, of each combinational cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            inputs, outputs = [], {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = (inputs, outputs)
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise EcoError("unbalanced Liberty group")


def compile_function(expression):
    """A Liberty Boolean function as a Python expression over masked integers."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()} & M)"
        if token == "(":
            inner = alternatives()
            if take() != ")":
                raise EcoError(f"bad function {expression}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = "0" if token == "0" else "M"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def alternatives():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    result = alternatives()
    if position != len(tokens):
        raise EcoError(f"bad function {expression}")
    return eval(f"lambda v, M: {result}")


# Netlist model

def register_name(inst):
    """A register's name without the suffix that synthesis gives its cell type."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", inst)


class Design:
    def __init__(self, path, cells):
        self.path = path
        self.netlist = nl.read(path)
        self.library = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for inst, pins in self.netlist.pins.items():
            master = self.netlist.cells[inst]
            outputs = self.outputs_of(master)
            for pin, net in pins.items():
                net = self.netlist.net(net)
                if pin in outputs:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.registers = {register_name(inst): inst for inst, master in self.netlist.cells.items()
                          if REGISTER.match(master)}
        self.values = {}

    def outputs_of(self, master):
        if master in self.macro_outputs:
            return self.macro_outputs[master]
        if master in self.library:
            return set(self.library[master][1])
        if REGISTER.match(master):
            return {"Q", "QN"}
        if CLOCK_GATE.match(master):
            return {"GCLK"}
        return self.macro_outputs.get(master, set())

    macro_outputs = {}

    def kind(self, inst):
        return self.kind_of_master(self.netlist.cells[inst])

    def kind_of_master(self, master):
        if REGISTER.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "clock_gate"
        if master in self.library and self.library[master][1] and all(self.library[master][1].values()):
            return "logic"
        return "macro"

    def source_key(self, net):
        """What a net means at the boundary of the logic, or None for a logic output."""
        net = self.netlist.net(net)
        if net in ("1'b0", "1'bx"):
            return ("const", "0")
        if net == "1'b1":
            return ("const", "1")
        if net not in self.driver:
            for port, port_net in self.netlist.port_nets.items():
                if self.netlist.net(port_net) == net and self.netlist.ports[port] == "input":
                    return ("port", port)
            return ("const", "0")
        inst, pin = self.driver[net]
        kind = self.kind(inst)
        if kind == "register":
            return ("register", register_name(inst), pin)
        if kind == "clock_gate":
            return ("clock_gate", inst, pin)
        if kind == "macro":
            return ("macro", inst, pin)
        return None

    def value(self, net):
        net = self.netlist.net(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                self.values[current] = boundary_value(key)
                stack.pop()
                continue
            inst, pin = self.driver[current]
            master = self.netlist.cells[inst]
            inputs = {name: self.netlist.net(net_name) for name, net_name in self.netlist.pins[inst].items()
                      if name in self.library[master][0]}
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {name: self.values[input_net] for name, input_net in inputs.items()}
            for output, function in self.library[master][1].items():
                output_net = self.netlist.pins[inst].get(output)
                if output_net is not None:
                    self.values[self.netlist.net(output_net)] = compiled(master, output, function)(values, MASK)
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Inputs whose function defines the design, by a name common to both netlists."""
        found = {}
        for inst, pins in self.netlist.pins.items():
            kind = self.kind(inst)
            if kind == "logic":
                continue
            outputs = self.outputs_of(self.netlist.cells[inst])
            for pin, net in pins.items():
                if pin in outputs or pin in CLOCK_PINS or (kind == "clock_gate" and pin == "CLK"):
                    continue
                name = register_name(inst) if kind == "register" else inst
                found[(kind, name, pin)] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                found[("port", port, "")] = self.netlist.port_nets[port]
        return found

    def reads(self, net, registers):
        """Whether the logic behind a net reads any of the registers."""
        for inst in self.cone([net]) | {None}:
            inputs = [net] if inst is None else [
                input_net for pin, input_net in self.netlist.pins[inst].items()
                if pin in self.library[self.netlist.cells[inst]][0]]
            for input_net in inputs:
                key = self.source_key(input_net)
                if key is not None and key[0] == "register" and key[1] in registers:
                    return True
        return False

    def cone(self, nets):
        """Logic cells behind the given nets, up to the boundary."""
        cells = set()
        stack = [self.netlist.net(net) for net in nets]
        while stack:
            net = stack.pop()
            if self.source_key(net) is not None:
                continue
            inst, _ = self.driver[net]
            if inst in cells:
                continue
            cells.add(inst)
            master = self.netlist.cells[inst]
            for pin, input_net in self.netlist.pins[inst].items():
                if pin in self.library[master][0]:
                    stack.append(self.netlist.net(input_net))
        return cells


_compiled = {}


def compiled(master, output, function):
    key = (master, output)
    if key not in _compiled:
        _compiled[key] = compile_function(function)
    return _compiled[key]


def boundary_value(key):
    if key[0] == "const":
        return MASK if key[1] == "1" else 0
    if key[0] == "register":
        state = seeded(("register", key[1]))
        return state if key[2] == "Q" else ~state & MASK
    return seeded(key)


def seeded(key):
    """Random values in segments of different bias, so that wide decodes (twelve
    address bits at zero, say) are met too."""
    digest = hashlib.sha256(repr(key).encode()).digest()
    generator = random.Random(digest)
    size = WIDTH // len(BIASES)
    value = 0
    for index, (combine, count) in enumerate(BIASES):
        words = [generator.getrandbits(size) for _ in range(count)]
        segment = words[0]
        for word in words[1:]:
            segment = segment & word if combine == "and" else segment | word
        value |= segment << (index * size)
    return value


BIASES = [("and", 1), ("and", 1), ("and", 2), ("or", 2), ("and", 3), ("or", 3), ("and", 4), ("or", 4)]


# Edit list

def tcl_word(text):
    return "{" + text + "}"


def reference(design, net, local):
    """How flow/eco.tcl finds a net of the patched netlist in the layout."""
    net = design.netlist.net(net)
    key = design.source_key(net)
    if key is None:
        return tcl_word(f"net {local[net]}")
    if key[0] == "register":
        return tcl_word(f"register {tcl_word(key[1])} {key[2]}")
    if key[0] in ("macro", "clock_gate"):
        return tcl_word(f"pin {tcl_word(key[1])} {key[2]}")
    return tcl_word(f"{key[0]} {tcl_word(key[1])}")


def verilog_name(name, port_bits):
    if name in port_bits or name.startswith("1'b"):
        return name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def write_netlist(path, base, patched, new_registers, changed, cone, cell_names, local):
    """The base netlist with the edits applied: what the layout holds after the ECO,
    before scan, buffering and sizing."""
    top = base.netlist
    pins = {inst: dict(connections) for inst, connections in top.pins.items()}
    masters = dict(top.cells)
    resolve = {}

    def net_of(net):
        """A patched-netlist net in the names of the base netlist."""
        net = patched.netlist.net(net)
        key = patched.source_key(net)
        if key is None:
            return local[net]
        if key[0] == "register":
            inst = base.registers.get(key[1]) or patched.registers[key[1]]
            output = pins[inst].get(key[2]) if inst in pins else None
            if output is None:
                output = f"{key[1]}_q"
                if inst in pins:
                    pins[inst][key[2]] = output
                resolve[(inst, key[2])] = output
            return output
        if key[0] == "const":
            return "1'b1" if key[1] == "1" else "1'b0"
        if key[0] == "port":
            return top.net(top.port_nets[key[1]])
        return top.net(top.pins[key[1]][key[2]])

    for name in new_registers:
        inst = patched.registers[name]
        masters[inst] = patched.netlist.cells[inst]
        pins[inst] = {}
    for name in new_registers:
        inst = patched.registers[name]
        for pin, net in patched.netlist.pins[inst].items():
            pins[inst].setdefault(pin, net_of(net))
    for inst in cone:
        masters[cell_names[inst]] = patched.netlist.cells[inst]
        pins[cell_names[inst]] = {pin: net_of(net) for pin, net in patched.netlist.pins[inst].items()}
    for kind, name, pin in changed:
        inst = base.registers[name]
        pins[inst][pin] = net_of(patched.netlist.pins[patched.registers[name]][pin])

    # Dead gates swept, as in the layout
    port_nets = {top.net(net) for net in top.port_nets.values()}
    while True:
        used = defaultdict(int)
        for inst, connections in pins.items():
            outputs = base.outputs_of(masters[inst])
            for pin, net in connections.items():
                if pin not in outputs:
                    used[top.net(net)] += 1
        dead = [inst for inst in pins if base.kind_of_master(masters[inst]) == "logic"
                and not any(used[top.net(net)] or top.net(net) in port_nets
                            for pin, net in pins[inst].items() if pin in base.outputs_of(masters[inst]))]
        if not dead:
            break
        for inst in dead:
            del pins[inst]

    port_bits = set(top.ports)
    vectors = {}
    for port in top.ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if match:
            vectors.setdefault(match.group(1), []).append(int(match.group(2)))
    nets = set()
    for connections in pins.values():
        nets.update(top.net(net) if net in top.alias else net for net in connections.values())
    port_names = sorted({re.sub(r"\[\d+\]$", "", port) for port in top.ports})
    lines = [f"// {base.path} with the ECO's edits from {patched.path}, written by scripts/eco_diff.py",
             f"module {top.top}({', '.join(port_names)});"]
    declared = set()
    for port, direction in sorted(top.ports.items()):
        base_name = re.sub(r"\[\d+\]$", "", port)
        if base_name in declared:
            continue
        declared.add(base_name)
        if base_name in vectors:
            lines.append(f"  {direction} [{max(vectors[base_name])}:{min(vectors[base_name])}] {base_name};")
        else:
            lines.append(f"  {direction} {base_name};")
    for net in sorted(nets - port_bits):
        if not net.startswith("1'b"):
            lines.append(f"  wire {verilog_name(net, port_bits)};")
    for port in sorted(top.ports):
        net = top.net(top.port_nets[port])
        if top.ports[port] == "output" and net != port:
            lines.append(f"  assign {verilog_name(port, port_bits)} = {verilog_name(net, port_bits)};")
    open_nets = []
    for inst in sorted(pins):
        buses = defaultdict(dict)
        for pin, net in pins[inst].items():
            match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if match:
                buses[match.group(1)][int(match.group(2))] = net
            else:
                buses[pin][None] = net
        connections = []
        for pin, bits in sorted(buses.items()):
            if None in bits:
                connections.append(f".{pin}({verilog_name(top.net(bits[None]), port_bits)})")
                continue
            names = []
            for bit in range(max(bits), -1, -1):
                if bit in bits:
                    names.append(verilog_name(top.net(bits[bit]), port_bits))
                else:
                    open_nets.append(f"eco_open_{len(open_nets)}")
                    names.append(open_nets[-1])
            connections.append(f".{pin}({{{', '.join(names)}}})")
        lines.append(f"  {masters[inst]} {verilog_name(inst, port_bits)} ({', '.join(connections)});")
    lines[len(lines) - len(pins):len(lines) - len(pins)] = [f"  wire {name};" for name in open_nets]
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the layout's start")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--edits", required=True, help="edit list for the layout, in Tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_", help="prefix of new cells and nets")
    parser.add_argument("--netlist", help="the base netlist with the edits applied, in Verilog")
    args = parser.parse_args()

    cells = liberty_cells(args.lib)
    # Macros' pins by their LEF, since Liberty gives their buses as groups
    for name, master in nl.platform_masters().items():
        if master["class"] == "BLOCK":
            Design.macro_outputs[name] = {pin for pin, direction in master["pins"].items() if direction == "output"}
    base = Design(args.base, cells)
    patched = Design(args.patched, cells)

    base_ends = base.endpoints()
    patched_ends = patched.endpoints()
    removed = sorted(set(base_ends) - set(patched_ends))
    added = sorted(set(patched_ends) - set(base_ends))
    # An input that reads a new register has changed, however rarely it shows
    new_names = {end[1] for end in added if end[0] == "register"}
    changed = sorted(end for end in set(base_ends) & set(patched_ends)
                     if base.value(base_ends[end]) != patched.value(patched_ends[end])
                     or patched.reads(patched_ends[end], new_names))

    # Only registers may change or be added: the patch adds no port, macro or clock gate
    lines = []
    unsupported = [end for end in removed + added + changed if end[0] != "register"]
    new_registers = sorted({end[1] for end in added})
    changed_registers = sorted({end[1] for end in changed})
    if removed:
        unsupported += removed
    if unsupported:
        for end in unsupported:
            lines.append(f"unsupported {end}")
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
        raise SystemExit(f"ECO: {len(unsupported)} changes other than registers; see {args.report}")

    # Cone of every changed input, in the patched netlist
    targets = [patched_ends[end] for end in added + changed]
    cone = patched.cone(targets)
    local = {}
    cell_names = {}
    for index, inst in enumerate(sorted(cone)):
        cell_names[inst] = f"{args.prefix}cell_{index}"
        for pin, net in patched.netlist.pins[inst].items():
            if pin in cells[patched.netlist.cells[inst]][1]:
                local[patched.netlist.net(net)] = f"{args.prefix}net_{len(local)}"

    edits = [f"# ECO edits from {args.base} to {args.patched}, written by scripts/eco_diff.py"]
    for name in new_registers:
        inst = patched.registers[name]
        edits.append(f"eco_register {tcl_word(inst)} {patched.netlist.cells[inst]}")
    for inst in sorted(cone):
        edits.append(f"eco_cell {cell_names[inst]} {patched.netlist.cells[inst]}")
    for net in sorted(set(local.values())):
        edits.append(f"eco_net {net}")
    for inst in sorted(cone):
        master = patched.netlist.cells[inst]
        for pin, net in sorted(patched.netlist.pins[inst].items()):
            if pin in cells[master][1]:
                edits.append(f"eco_connect {cell_names[inst]} {pin} "
                             f"{tcl_word('net ' + local[patched.netlist.net(net)])}")
            else:
                edits.append(f"eco_connect {cell_names[inst]} {pin} "
                             f"{reference(patched, net, local)}")
    for kind, name, pin in added + changed:
        inst = patched.registers[name]
        edits.append(f"eco_register_input {tcl_word(name)} {pin} "
                     f"{reference(patched, patched_ends[(kind, name, pin)], local)}")
    for name in new_registers:
        inst = patched.registers[name]
        clock = patched.netlist.net(patched.netlist.pins[inst]["CLK"])
        key = patched.source_key(clock)
        if key is None or key[0] not in ("port", "clock_gate"):
            raise SystemExit(f"ECO: {inst} is clocked from {clock}, which is neither a port nor a clock gate")
        peers = sorted(register_name(load) for load, pin in patched.loads[clock]
                       if pin == "CLK" and register_name(load) in base.registers)
        if not peers:
            raise SystemExit(f"ECO: no register of the base shares the clock of {inst}")
        edits.append(f"eco_clock {tcl_word(name)} {tcl_word(' '.join(tcl_word(peer) for peer in peers))}")

    with open(args.edits, "w") as handle:
        handle.write("\n".join(edits) + "\n")
    if args.netlist:
        write_netlist(args.netlist, base, patched, new_registers, changed, cone, cell_names, local)

    masters = defaultdict(int)
    for inst in cone:
        masters[patched.netlist.cells[inst]] += 1
    lines = [f"base {args.base}: {len(base.netlist.cells)} cells, {len(base.registers)} registers",
             f"patched {args.patched}: {len(patched.netlist.cells)} cells, {len(patched.registers)} registers",
             f"new registers: {len(new_registers)}",
             f"changed registers: {len(changed_registers)}",
             f"cone cells: {len(cone)}",
             f"synthesis difference: {len(cone) + len(new_registers)} cells",
             ""]
    lines += [f"new {name}" for name in new_registers]
    lines += [f"changed {name} {pin}" for _, name, pin in changed]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))


if __name__ == "__main__":
    main()
