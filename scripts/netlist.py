"""Gate-level netlists from a DEF or a structural Verilog file, for the own checks."""

import gzip
import os
import re
import subprocess
from collections import defaultdict

BUILD = "build/sce"
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, top):
        self.top = top
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.port_nets = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.alias[second] = first

    def connections(self):
        """Pins by net, after the assigns are folded in."""
        members = defaultdict(list)
        for inst, pins in self.pins.items():
            for pin, net in pins.items():
                members[self.net(net)].append((inst, pin))
        return members


def final_layout():
    """The last layout of the flow: routed if there is one, else placed."""
    for name in ("6_final.def", "5_place.def"):
        path = os.path.join(BUILD, name)
        if os.path.exists(path):
            return path
    return os.path.join(BUILD, "6_final.def")


def read(path):
    if not os.path.exists(path):
        raise NetlistError(f"{path} does not exist")
    try:
        if path.endswith((".def", ".def.gz")):
            return read_def(path)
        return read_verilog(path)
    except (ValueError, KeyError, IndexError, AttributeError) as error:
        raise NetlistError(f"{path} does not parse: {error!r}") from error


def opener(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def unescape(name):
    return name.replace("\\", "")


# DEF

def def_statements(handle, end):
    """Statements of one DEF section, without their wiring."""
    text = []
    for line in handle:
        if line.startswith(end):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(" ".join(text).split())
            text = []
    raise NetlistError(f"DEF ends inside a section, before {end.strip()}")


def read_def(path):
    netlist = None
    with opener(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                netlist = Netlist(words[1])
            elif words[0] == "COMPONENTS":
                for item in def_statements(handle, "END COMPONENTS"):
                    parts = item.split()
                    netlist.cells[unescape(parts[1])] = parts[2]
                    netlist.pins[unescape(parts[1])] = {}
            elif words[0] == "PINS":
                for item in def_statements(handle, "END PINS"):
                    if re.search(r"\+ USE (POWER|GROUND)", item):
                        continue
                    parts = item.split()
                    port = unescape(parts[1])
                    net = re.search(r"\+ NET (\S+)", item)
                    direction = re.search(r"\+ DIRECTION (\S+)", item)
                    netlist.ports[port] = direction.group(1).lower() if direction else "input"
                    netlist.port_nets[port] = unescape(net.group(1)) if net else port
            elif words[0] == "NETS":
                for item in def_statements(handle, "END NETS"):
                    head = item.split(" + ")[0]
                    name = unescape(head.split()[1])
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        if inst == "PIN":
                            netlist.port_nets[unescape(pin)] = name
                        else:
                            netlist.pins[unescape(inst)][unescape(pin)] = name
    if netlist is None or not netlist.cells:
        raise NetlistError(f"{path} holds no design with components")
    return netlist


# Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


def constant_bits(token):
    """Bits of a sized constant, most significant first."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
    width = int(match.group(1) or 32)
    digits = match.group(3).replace("_", "").lower()
    if "x" in digits or "z" in digits:
        return ["1'bx"] * width
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Tokens:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.items = TOKEN.findall(text)
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self, wanted=None):
        token = self.peek()
        if token is None or (wanted is not None and token != wanted):
            raise NetlistError(f"expected {wanted or 'a token'} at token {self.index}, found {token}")
        self.index += 1
        return token

    def skip_to(self, end):
        while self.take() != end:
            pass


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_verilog(path):
    with opener(path) as handle:
        tokens = Tokens(handle.read())
    ranges = {}
    netlist = None

    def expression():
        token = tokens.take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                if tokens.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = name_of(token)
        if tokens.peek() == "[":
            tokens.take()
            high = int(tokens.take())
            low = high
            if tokens.peek() == ":":
                tokens.take()
                low = int(tokens.take())
            tokens.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while tokens.peek() is not None:
        token = tokens.take()
        if token == "module":
            netlist = Netlist(name_of(tokens.take()))
            tokens.skip_to(";")
        elif token in ("input", "output", "inout", "wire"):
            bounds = None
            if tokens.peek() == "[":
                tokens.take()
                high = int(tokens.take())
                tokens.take(":")
                low = int(tokens.take())
                tokens.take("]")
                bounds = (high, low)
            while True:
                name = name_of(tokens.take())
                if bounds:
                    ranges[name] = bounds
                if token != "wire":
                    if bounds:
                        step = -1 if bounds[0] >= bounds[1] else 1
                        for bit in range(bounds[0], bounds[1] + step, step):
                            netlist.ports[f"{name}[{bit}]"] = token
                            netlist.port_nets[f"{name}[{bit}]"] = f"{name}[{bit}]"
                    else:
                        netlist.ports[name] = token
                        netlist.port_nets[name] = name
                if tokens.take() == ";":
                    break
        elif token == "assign":
            left = expression()
            tokens.take("=")
            right = expression()
            tokens.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {path}")
            for target, source in zip(left, right):
                netlist.join(source, target)
        elif token == "endmodule":
            break
        elif netlist is not None and token not in (";",):
            master = name_of(token)
            if tokens.peek() == "#":
                tokens.take()
                tokens.take("(")
                depth = 1
                while depth:
                    item = tokens.take()
                    depth += {"(": 1, ")": -1}.get(item, 0)
            inst = name_of(tokens.take())
            tokens.take("(")
            pins = {}
            while tokens.peek() != ")":
                tokens.take(".")
                pin = name_of(tokens.take())
                tokens.take("(")
                bits = expression() if tokens.peek() != ")" else []
                tokens.take(")")
                if len(bits) == 1 and not pin.endswith("]"):
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if tokens.peek() == ",":
                    tokens.take()
            tokens.take(")")
            tokens.take(";")
            netlist.cells[inst] = master
            netlist.pins[inst] = pins
    if netlist is None or not netlist.cells:
        raise NetlistError(f"{path} holds no module with cells")
    return netlist


# LEF pins and the flow settings

def flow_settings(names, settings="flow/settings.tcl"):
    script = f"source {settings}\n" + "".join(f'puts "{name}\\t[set ::{name}]"\n' for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise NetlistError(f"{settings} does not load: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines())


def read_lef_pins(paths):
    """Pin directions and class of each master."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1].lower()
                elif words[0] == "END" and len(words) == 2:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def platform_masters(settings="flow/settings.tcl"):
    found = flow_settings(["cell_lefs", "macro_lefs"], settings)
    return read_lef_pins(found["cell_lefs"].split() + found["macro_lefs"].split())


# Cell models for simulation

SIM_MODELS = ["sim/ICGx1_ASAP7_75t_R.sv", "sim/fakeram7_256x256.sv", "sim/fakeram7_256x32.sv",
              "sim/fakeregfile_128x64.sv"]


def cell_models(folder, settings="flow/settings.tcl"):
    """Verilog models of the standard cells, written from the slow corner's Liberty.

    Liberty gives no function for the clock gate, so the clock gate comes from sim/
    with the macros. Taps, fill and decaps get empty modules.
    """
    script = f"source {settings}\nputs [corner_libs SS]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise NetlistError(f"{settings} does not load: {result.stderr.strip()}")
    libs = [lib for lib in result.stdout.split() if os.path.basename(lib).startswith("asap7sc7p5t")]

    # Kept while the libraries stay the same
    path = os.path.join(folder, "cells.v")
    stamp = "// " + " ".join(libs) + "\n"
    if os.path.exists(path):
        with open(path) as models:
            if models.readline() == stamp:
                return path
    os.makedirs(folder, exist_ok=True)
    commands = f"read_liberty -ignore_miss_func {' '.join(libs)}; write_verilog -noattr {path}.new"
    result = subprocess.run(["yosys", "-q", "-p", commands], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise NetlistError("cell models from Liberty failed: " + result.stderr.strip()[-500:])
    with open(path + ".new") as models:
        text = models.read()
    with open(path + ".new", "w") as models:
        models.write(stamp + text)
        for master in sorted(platform_masters(settings)):
            if PHYSICAL.match(master):
                models.write(f"module {master};\nendmodule\n")
    os.replace(path + ".new", path)
    return path
