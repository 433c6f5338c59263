# Functional patch by cone comparison

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import sys

FLOP_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")
STANDARD_FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
MACRO_LIBERTY = ("fakeram_256x64.lib", "fakeram7_64x256.lib")


def fail(message):
    sys.exit(f"cone_diff: FAIL {message}")


def say(message):
    print(f"cone_diff: {message}", flush=True)


def flop_key(name):
    return FLOP_SUFFIX.sub("", name)


# Liberty

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def group_bodies(text, kind):
    """Name and body of each group of one kind, by brace matching."""
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", text):
        depth = 1
        for brace in re.finditer(r"[{}]", text[match.end():]):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                found.append((match.group(1).strip(), text[match.end():match.end() + brace.start()]))
                break
        else:
            fail(f"unbalanced braces in {kind} {match.group(1)}")
    return found


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


class Library:
    """Pin directions and kinds of the standard cells and macros."""

    def __init__(self):
        self.cells = {}

    def add(self, name, kind, pins, value=None):
        if name not in self.cells:
            self.cells[name] = {"kind": kind, "pins": pins, "value": value}

    def read_liberty(self, path, macro):
        text = read_text(path)
        widths = {}
        for name, body in group_bodies(text, "type"):
            width = attribute(body, "bit_width")
            if width is not None:
                widths[name] = int(width)
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", text))
        count = 0
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            for name, body in group_bodies(text[match.start():end], "cell"):
                self.add(name, *self.cell_kind(name, body, macro, widths))
                count += 1
        return count

    def cell_kind(self, name, body, macro, widths):
        pins = {}
        functions = {}
        for pin, pin_body in group_bodies(body, "pin"):
            direction = attribute(pin_body, "direction")
            if direction in ("input", "output", "inout"):
                functions[pin] = attribute(pin_body, "function") or attribute(pin_body, "state_function")
                pins[pin] = {"direction": direction, "width": 1, "function": functions[pin]}
        for bus, bus_body in group_bodies(body, "bus"):
            width = widths.get(attribute(bus_body, "bus_type"))
            if width is None:
                fail(f"bus {bus} of {name} has no known width")
            pins[bus] = {"direction": attribute(bus_body, "direction"), "width": width}
        if macro:
            return "macro", pins
        if any(pin["direction"] == "inout" for pin in pins.values()):
            return "unsupported", pins
        sequential = (re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
                      or attribute(body, "clock_gating_integrated_cell") is not None)
        if sequential:
            return "sequential", pins
        inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
        outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
        if not outputs or any(functions[pin] is None for pin in outputs):
            return "nofunction", pins
        if not inputs:
            values = {functions[pin] for pin in outputs}
            if len(outputs) == 1 and values <= {"0", "1"}:
                return "constant", pins, functions[outputs[0]]
            return "nofunction", pins
        return "combinational", pins

    def read_stub(self, path):
        """Black boxes from a Verilog stub of their ports."""
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for module, body in re.findall(r"\bmodule\s+(\w+)\s*\([^)]*\)\s*;(.*?)\bendmodule", text, re.S):
            pins = {}
            for direction, msb, lsb, names in re.findall(
                    r"\b(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                for name in names.split(","):
                    pins[name.strip()] = {"direction": direction, "width": width}
            self.add(module, "macro", pins)
            say(f"black box {module} with {len(pins)} ports from {path}")

    def kind(self, master):
        cell = self.cells.get(master)
        return cell["kind"] if cell else None

    def direction(self, master, pin):
        data = self.cells[master]["pins"].get(pin)
        return data["direction"] if data else None

    def is_buffer(self, master):
        """A combinational cell whose one output follows its one input."""
        cell = self.cells.get(master)
        if cell is None or cell["kind"] != "combinational":
            return False
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        outputs = [data for data in cell["pins"].values() if data["direction"] == "output"]
        return len(inputs) == 1 and len(outputs) == 1 and (outputs[0].get("function") or "").strip() == inputs[0]

    def width(self, master, pin):
        data = self.cells[master]["pins"].get(pin)
        return data["width"] if data else None


def default_liberty(flow_home):
    nldm = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    standard = []
    for family in STANDARD_FAMILIES:
        found = sorted(glob.glob(os.path.join(nldm, f"asap7sc7p5t_{family}_LVT_SS_nldm_2*.lib*")))
        if len(found) != 1:
            fail(f"expected one LVT SS Liberty file of {family} in {nldm}, found {len(found)}")
        standard += found
    macros = [os.path.join(nldm, name) for name in MACRO_LIBERTY]
    return standard, macros


# Verilog netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            fail(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind in ("name", "number", "symbol"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def constant_bits(text, path, line):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", text)
    if match is None:
        fail(f"{path}:{line}: constant '{text}' has no width")
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        fail(f"{path}:{line}: constant '{text}' holds x or z")
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
    return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]


def is_constant(bit):
    return bit in ("1'b0", "1'b1")


class Netlist:
    """One flat module: ports, nets by bit, cells with their pin bits."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.module = None
        self.port_order = []
        self.ports = {}
        self.buses = {}
        self.scalars = set()
        self.cells = {}
        self.assigns = []
        self.parse(read_text(path))
        self.connect()

    # declarations and instances

    def parse(self, text):
        tokens = tokenize(text, self.path)
        self.tokens = tokens
        self.position = 0
        self.expect("name", "module")
        self.module = self.take("name")[1]
        self.expect("symbol", "(")
        while not self.peek("symbol", ")"):
            self.port_order.append(self.take("name")[1])
            if self.peek("symbol", ","):
                self.take()
        self.take()
        self.expect("symbol", ";")
        while True:
            kind, value, line = self.tokens[self.position]
            if kind == "name" and value == "endmodule":
                self.take()
                break
            if kind == "name" and value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif kind == "name" and value == "assign":
                self.assignment()
            elif kind == "name":
                self.instance()
            else:
                fail(f"{self.path}:{line}: unparsed statement at '{value}'")
        if self.position != len(self.tokens):
            fail(f"{self.path}:{self.tokens[self.position][2]}: text after endmodule")
        for name in self.port_order:
            if name not in self.ports:
                fail(f"{self.path}: port {name} has no direction")
        del self.tokens

    def peek(self, kind, value=None):
        if self.position >= len(self.tokens):
            return False
        token = self.tokens[self.position]
        return token[0] == kind and (value is None or token[1] == value)

    def take(self, kind=None):
        if self.position >= len(self.tokens):
            fail(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        if kind is not None and token[0] != kind:
            fail(f"{self.path}:{token[2]}: expected a {kind}, found '{token[1]}'")
        self.position += 1
        return token

    def expect(self, kind, value):
        token = self.take(kind)
        if token[1] != value:
            fail(f"{self.path}:{token[2]}: expected '{value}', found '{token[1]}'")

    def declaration(self):
        _, keyword, line = self.take()
        if keyword == "inout":
            fail(f"{self.path}:{line}: inout ports are not handled")
        if self.peek("name", "signed"):
            self.take()
        msb = lsb = None
        if self.peek("symbol", "["):
            self.take()
            msb = int(self.take("number")[1])
            self.expect("symbol", ":")
            lsb = int(self.take("number")[1])
            self.expect("symbol", "]")
        while True:
            name = self.take("name")[1]
            if keyword in ("input", "output"):
                self.ports[name] = keyword
            if msb is None:
                if name in self.buses:
                    fail(f"{self.path}:{line}: {name} declared as a bus and a scalar")
                self.scalars.add(name)
            else:
                previous = self.buses.get(name)
                if previous is not None and previous != (msb, lsb):
                    fail(f"{self.path}:{line}: bus {name} declared with two ranges")
                self.buses[name] = (msb, lsb)
            if self.peek("symbol", ","):
                self.take()
                continue
            self.expect("symbol", ";")
            break

    def bits_of(self):
        """Bits of an expression, most significant first."""
        kind, value, line = self.take()
        if kind == "number":
            return constant_bits(value, self.path, line)
        if kind == "symbol" and value == "{":
            if self.peek("number") and self.tokens[self.position + 1][1] == "{":
                count = int(self.take()[1])
                self.take()
                inner = self.concatenation()
                self.expect("symbol", "}")
                return inner * count
            return self.concatenation()
        if kind != "name":
            fail(f"{self.path}:{line}: unparsed expression at '{value}'")
        if self.peek("symbol", "["):
            self.take()
            high = int(self.take("number")[1])
            low = high
            if self.peek("symbol", ":"):
                self.take()
                low = int(self.take("number")[1])
            self.expect("symbol", "]")
            if value not in self.buses:
                fail(f"{self.path}:{line}: select of {value}, which is not a bus")
            step = -1 if high >= low else 1
            return [self.bus_bit(value, index, line) for index in range(high, low + step, step)]
        if value in self.buses:
            msb, lsb = self.buses[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        if value in self.scalars:
            return [value]
        fail(f"{self.path}:{line}: net {value} is not declared")

    def bus_bit(self, name, index, line):
        msb, lsb = self.buses[name]
        if not min(msb, lsb) <= index <= max(msb, lsb):
            fail(f"{self.path}:{line}: {name}[{index}] is out of range")
        return f"{name}[{index}]"

    def concatenation(self):
        bits = []
        while True:
            bits += self.bits_of()
            if self.peek("symbol", ","):
                self.take()
                continue
            self.expect("symbol", "}")
            return bits

    def assignment(self):
        line = self.take()[2]
        left = self.bits_of()
        self.expect("symbol", "=")
        right = self.bits_of()
        self.expect("symbol", ";")
        if len(left) != len(right):
            fail(f"{self.path}:{line}: assignment of {len(right)} bits to {len(left)}")
        self.assigns += list(zip(left, right))

    def instance(self):
        _, master, line = self.take("name")
        if self.peek("symbol", "#"):
            fail(f"{self.path}:{line}: parameters on {master} are not handled")
        name = self.take("name")[1]
        if name in self.cells:
            fail(f"{self.path}:{line}: two cells named {name}")
        self.expect("symbol", "(")
        pins = {}
        while not self.peek("symbol", ")"):
            self.expect("symbol", ".")
            pin = self.take("name")[1]
            self.expect("symbol", "(")
            bits = [] if self.peek("symbol", ")") else self.bits_of()
            self.expect("symbol", ")")
            pins[pin] = bits
            if self.peek("symbol", ","):
                self.take()
        self.take()
        self.expect("symbol", ";")
        self.cells[name] = {"master": master, "pins": pins, "line": line}

    # connectivity

    def all_bits(self):
        bits = set(self.scalars)
        for name, (msb, lsb) in self.buses.items():
            step = -1 if msb >= lsb else 1
            bits.update(f"{name}[{index}]" for index in range(msb, lsb + step, step))
        return bits

    def port_bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def connect(self):
        """Drivers and loads of every bit; fails on what it cannot map."""
        bits = self.all_bits()
        if len(bits) != len(self.scalars) + sum(abs(m - l) + 1 for m, l in self.buses.values()):
            fail(f"{self.path}: a scalar net shares its name with a bus bit")

        # merge assigned bits into one net
        self.alias = {}
        for left, right in self.assigns:
            if is_constant(left):
                fail(f"{self.path}: assignment to a constant")
            self.alias[left] = self.resolve(right)
        self.drivers = {}
        self.loads = {}
        for name in self.port_order:
            if self.ports[name] == "input":
                for bit in self.port_bits(name):
                    self.drivers[bit] = ("port", bit, None)
            else:
                for bit in self.port_bits(name):
                    self.loads.setdefault(self.resolve(bit), []).append(("port", bit, None))

        # cell pins by bit
        self.cell_kind = {}
        for name, cell in self.cells.items():
            master = cell["master"]
            kind = self.library.kind(master)
            if kind is None:
                fail(f"{self.path}:{cell['line']}: cell {name} of {master}, which no Liberty file or stub defines")
            if kind == "nofunction":
                fail(f"{self.path}:{cell['line']}: {master} ({name}) has no Liberty function")
            if kind == "unsupported":
                fail(f"{self.path}:{cell['line']}: {master} ({name}) has an inout pin")
            self.cell_kind[name] = kind
            for pin, pin_bits in cell["pins"].items():
                direction = self.library.direction(master, pin)
                if direction is None:
                    fail(f"{self.path}:{cell['line']}: {master} has no pin {pin}")
                width = self.library.width(master, pin)
                if pin_bits and len(pin_bits) != width:
                    fail(f"{self.path}:{cell['line']}: {name}/{pin} gets {len(pin_bits)} bits for {width}")
                for position, bit in enumerate(pin_bits):
                    index = width - 1 - position if width > 1 else None
                    bit = self.resolve(bit)
                    terminal = (name, pin, index)
                    if direction == "output":
                        if is_constant(bit):
                            fail(f"{self.path}:{cell['line']}: output {name}/{pin} tied to a constant")
                        if bit in self.drivers:
                            fail(f"{self.path}: net {bit} has two drivers")
                        self.drivers[bit] = ("cell",) + terminal
                    else:
                        self.loads.setdefault(bit, []).append(("cell",) + terminal)

    def resolve(self, bit):
        seen = set()
        while bit in self.alias:
            if bit in seen:
                fail(f"{self.path}: assignment loop through {bit}")
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def pin_bit(self, name, pin, index):
        bits = self.cells[name]["pins"].get(pin, [])
        if not bits:
            return None
        width = self.library.width(self.cells[name]["master"], pin)
        position = 0 if index is None else width - 1 - index
        return self.resolve(bits[position])


def terminal_name(pin, index):
    return pin if index is None else f"{pin}[{index}]"


class Cones:
    """Endpoints, leaves and structural hashes of one netlist."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.flops = {}
        self.leaf_of = {}
        self.hashes = {}
        self.endpoints = {}
        library = netlist.library

        # sequential cells by key
        for name, cell in netlist.cells.items():
            if netlist.cell_kind[name] == "sequential":
                key = flop_key(name)
                if key in self.flops:
                    fail(f"{netlist.path}: {name} and {self.flops[key]} share the key {key}")
                self.flops[key] = name

        # leaves: sequential and macro outputs, inputs, constants
        for bit, driver in netlist.drivers.items():
            if driver[0] == "port":
                self.leaf_of[bit] = {"kind": "port", "key": bit}
                continue
            _, name, pin, index = driver
            kind = netlist.cell_kind[name]
            if kind == "sequential":
                self.leaf_of[bit] = {"kind": "flop", "key": flop_key(name), "pin": pin}
            elif kind == "macro":
                self.leaf_of[bit] = {"kind": "macro", "key": name, "pin": terminal_name(pin, index)}
            elif kind == "constant":
                value = library.cells[netlist.cells[name]["master"]]["value"]
                self.leaf_of[bit] = {"kind": "constant", "key": f"1'b{value}"}

        # endpoints: sequential and macro inputs, outputs
        for name, cell in netlist.cells.items():
            kind = netlist.cell_kind[name]
            if kind not in ("sequential", "macro"):
                continue
            for pin in cell["pins"]:
                if library.direction(cell["master"], pin) != "input":
                    continue
                width = library.width(cell["master"], pin)
                for index in (range(width) if width > 1 else [None]):
                    bit = netlist.pin_bit(name, pin, index)
                    if bit is None:
                        continue
                    if kind == "sequential":
                        endpoint = ("flop", flop_key(name), terminal_name(pin, index))
                    else:
                        endpoint = ("macro", name, terminal_name(pin, index))
                    self.endpoints[endpoint] = bit
        for port in netlist.port_order:
            if netlist.ports[port] == "output":
                for bit in netlist.port_bits(port):
                    self.endpoints[("port", bit, "")] = netlist.resolve(bit)

    def leaf_text(self, leaf):
        return "|".join([leaf["kind"], leaf["key"], leaf.get("pin", "")])

    def net_hash(self, bit):
        """Structural hash of a net's cone, without recursion."""
        if is_constant(bit):
            return hashlib.sha1(f"constant|{bit}".encode()).hexdigest()
        if bit in self.hashes:
            return self.hashes[bit]
        netlist = self.netlist
        stack = [bit]
        active = set()
        while stack:
            current = stack[-1]
            if current in self.hashes or is_constant(current):
                stack.pop()
                continue
            leaf = self.leaf_of.get(current)
            if leaf is not None:
                self.hashes[current] = hashlib.sha1(f"leaf|{self.leaf_text(leaf)}".encode()).hexdigest()
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                fail(f"{netlist.path}: net {current} has no driver")
            _, name, pin, _ = driver
            cell = netlist.cells[name]
            inputs = sorted(p for p in cell["pins"] if netlist.library.direction(cell["master"], p) == "input")
            pending = []
            for input_pin in inputs:
                source = netlist.pin_bit(name, input_pin, None)
                if source is None:
                    fail(f"{netlist.path}: input {name}/{input_pin} is not connected")
                if source not in self.hashes and not is_constant(source):
                    pending.append(source)
            if pending:
                if current in active:
                    fail(f"{netlist.path}: combinational loop through {current}")
                active.add(current)
                stack += pending
                continue
            # Buffers count as wire, since synthesis buffers a net by its fanout.
            if netlist.library.is_buffer(cell["master"]):
                self.hashes[current] = self.net_hash(netlist.pin_bit(name, inputs[0], None))
            else:
                parts = [cell["master"], pin]
                parts += [f"{p}={self.net_hash(netlist.pin_bit(name, p, None))}" for p in inputs]
                self.hashes[current] = hashlib.sha1("|".join(parts).encode()).hexdigest()
            active.discard(current)
            stack.pop()
        return self.hashes[bit]

    def cone_cells(self, bit, into):
        """Combinational cells between a net and its leaves."""
        stack = [bit]
        while stack:
            current = stack.pop()
            if is_constant(current) or current in self.leaf_of:
                continue
            _, name, _, _ = self.netlist.drivers[current]
            if name in into:
                continue
            into.add(name)
            cell = self.netlist.cells[name]
            for pin in cell["pins"]:
                if self.netlist.library.direction(cell["master"], pin) == "input":
                    stack.append(self.netlist.pin_bit(name, pin, None))


class EcoNames:
    """New cell and net names, checked against the old netlist and each other."""

    def __init__(self, netlist):
        self.taken = set(netlist.cells) | netlist.all_bits()
        self.given = {}

    def make(self, name):
        text = "burst_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
        if text in self.taken:
            fail(f"new name {text} (for {name}) is taken")
        self.taken.add(text)
        return text

    def cell(self, name):
        return self.make(name)

    def net(self, bit):
        if bit not in self.given:
            self.given[bit] = self.make(bit)
        return self.given[bit]


def tcl_word(value):
    text = "" if value is None else str(value)
    if re.search(r"[{}\\]", text):
        fail(f"name '{text}' cannot be quoted for Tcl")
    return "{" + text + "}"


def tcl_dict(data):
    return " ".join(f"{tcl_word(key)} {tcl_word(value)}" for key, value in data.items())


def write_tcl(patch, path):
    """The patch as Tcl lists of dictionaries, one item a line."""
    lines = ["# Functional patch, written by cone_diff.py", ""]
    lines.append("set eco_gates {")
    for gate in patch["gates"]:
        lines.append(f"  {{name {tcl_word(gate['eco_name'])} source {tcl_word(gate['name'])}"
                     f" master {tcl_word(gate['master'])} inputs {{{tcl_dict(gate['inputs'])}}}"
                     f" outputs {{{tcl_dict(gate['outputs'])}}}}}")
    lines += ["}", "", "set eco_nets {"]
    lines += [f"  {tcl_word(bit)} {tcl_word(name)}" for bit, name in patch["nets"].items()]
    lines += ["}", "", "set eco_leaves {"]
    for bit, leaf in patch["leaves"].items():
        lines.append(f"  {tcl_word(bit)} {{{tcl_dict(leaf)}}}")
    lines += ["}", "", "set eco_endpoints {"]
    for endpoint in patch["changed_endpoints"]:
        lines.append(f"  {{{tcl_dict(endpoint)}}}")
    lines += ["}", "", "set eco_new_flops {"]
    for flop in patch["new_flops"]:
        clock = flop["clock"] or {}
        lines.append(f"  {{name {tcl_word(flop['name'])} key {tcl_word(flop['key'])} master {tcl_word(flop['master'])}"
                     f" pins {{{tcl_dict(flop['pins'])}}} clock {{{tcl_dict(clock)}}}}}")
    lines += ["}", "", "set eco_removed_flops {"]
    for flop in patch["removed_flops"]:
        lines.append(f"  {{{tcl_dict(flop)}}}")
    lines += ["}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Compare the endpoint cones of two netlists and write a patch.")
    parser.add_argument("old", help="netlist of the routed database")
    parser.add_argument("new", help="netlist of the changed RTL")
    parser.add_argument("--out", required=True, help="patch file (JSON)")
    parser.add_argument("--tcl", help="the same patch as Tcl lists, for OpenROAD")
    parser.add_argument("--stub", required=True, help="Verilog stub of the black boxes")
    parser.add_argument("--liberty", nargs="*", help="standard-cell Liberty (default: the kit's LVT SS files)")
    parser.add_argument("--macro-liberty", nargs="*", help="macro Liberty (default: the two SRAMs)")
    parser.add_argument("--changed", help="endpoints whose function changed (changed.sh); the others keep their cones")
    args = parser.parse_args()

    # read the libraries
    standard, macros = default_liberty(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    library = Library()
    for path in args.liberty or standard:
        say(f"{library.read_liberty(path, macro=False)} cells from {os.path.basename(path)}")
    for path in args.macro_liberty or macros:
        say(f"{library.read_liberty(path, macro=True)} macro from {os.path.basename(path)}")
    library.read_stub(args.stub)

    # read both netlists
    netlists = {}
    cones = {}
    for label, path in (("old", args.old), ("new", args.new)):
        netlist = Netlist(path, library)
        kinds = {}
        for kind in netlist.cell_kind.values():
            kinds[kind] = kinds.get(kind, 0) + 1
        netlists[label] = netlist
        cones[label] = Cones(netlist)
        say(f"{label} netlist {path}: {len(netlist.cells)} cells, " +
            ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) +
            f", {len(cones[label].endpoints)} endpoints")
    old, new = cones["old"], cones["new"]
    if netlists["old"].port_order != netlists["new"].port_order:
        fail("the two netlists have different ports")

    # compare the sequential cells
    new_flops = sorted(set(new.flops) - set(old.flops))
    removed_flops = sorted(set(old.flops) - set(new.flops))
    renamed = sorted(key for key in set(old.flops) & set(new.flops) if old.flops[key] != new.flops[key])
    for key in new_flops + removed_flops:
        for label, cone in (("new", new), ("old", old)):
            if key in cone.flops:
                master = netlists[label].cells[cone.flops[key]]["master"]
                if not master.startswith("DFFHQN"):
                    fail(f"{cone.flops[key]} ({master}) appears or disappears, and only flops can")
    say(f"{len(new_flops)} new flops, {len(removed_flops)} flops removed, {len(renamed)} renamed by type")

    # leaves of the new netlist must map to the old one
    for bit, leaf in new.leaf_of.items():
        if leaf["kind"] == "flop" and leaf["key"] not in old.flops and leaf["key"] not in new_flops:
            fail(f"leaf flop {leaf['key']} of the new netlist is neither in the old one nor new")
        if leaf["kind"] == "macro" and leaf["key"] not in netlists["old"].cells:
            fail(f"leaf macro {leaf['key']} of the new netlist is not in the old one")

    # Endpoints that the function comparison found changed. Synthesis may
    # restructure a cone without changing its function, and such a cone
    # keeps its gates in the database.
    functional = None
    if args.changed:
        functional = set()
        with open(args.changed) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] not in ("flop", "macro", "port") or len(words) != (2 if words[0] == "port" else 3):
                    fail(f"{args.changed}:{number}: cannot read '{line.strip()}'")
                endpoint = tuple(words) if words[0] != "port" else (words[0], words[1], "")
                if endpoint not in new.endpoints:
                    fail(f"{args.changed}:{number}: {'/'.join(endpoint)} is no endpoint of the new netlist")
                functional.add(endpoint)
        say(f"{len(functional)} endpoints with a changed function in {os.path.basename(args.changed)}")

    # compare every endpoint's cone
    changed = []
    unchanged = 0
    restructured = 0
    for endpoint in sorted(new.endpoints):
        bit = new.endpoints[endpoint]
        if endpoint not in old.endpoints:
            if endpoint[0] != "flop" or endpoint[1] not in new_flops:
                fail(f"endpoint {'/'.join(endpoint)} is new but not on a new flop")
            changed.append((endpoint, "new"))
        elif new.net_hash(bit) != old.net_hash(old.endpoints[endpoint]):
            if functional is None or endpoint in functional:
                changed.append((endpoint, "changed"))
            else:
                restructured += 1
        else:
            if functional is not None and endpoint in functional:
                fail(f"{'/'.join(endpoint)} has the same cone in both netlists but is listed as changed")
            unchanged += 1
    if functional is not None:
        say(f"{restructured} endpoints restructured with the same function keep their cones")
    for endpoint in old.endpoints:
        if endpoint not in new.endpoints and not (endpoint[0] == "flop" and endpoint[1] in removed_flops):
            fail(f"endpoint {'/'.join(endpoint)} disappears without its flop")
    say(f"{len(new.endpoints)} endpoints compared: {unchanged} unchanged, {len(changed)} changed or new")

    # Only a new flop's clock may change, and only to a clock leaf, since
    # the clock tree is not copied.
    for endpoint, reason in changed:
        if endpoint[0] == "flop" and endpoint[2] == "CLK":
            leaf = new.leaf_of.get(new.endpoints[endpoint])
            if leaf is None:
                fail(f"clock of {endpoint[1]} comes through logic")
            if reason == "changed":
                fail(f"clock of the existing flop {endpoint[1]} changes")

    # gates to copy: the changed cones, clocks aside
    gates = set()
    for endpoint, _ in changed:
        if not (endpoint[0] == "flop" and endpoint[2] == "CLK"):
            new.cone_cells(new.endpoints[endpoint], gates)
    netlist = netlists["new"]
    say(f"{len(gates)} gates to copy")

    # nets at the copied cones' boundary
    leaves = {}
    def note_leaf(bit):
        if is_constant(bit):
            return
        leaf = new.leaf_of.get(bit)
        if leaf is None:
            return
        entry = dict(leaf)
        if leaf["kind"] == "flop":
            entry["old_name"] = old.flops.get(leaf["key"])
            entry["new_name"] = new.flops[leaf["key"]]
        leaves[bit] = entry

    gate_list = []
    for name in sorted(gates):
        cell = netlist.cells[name]
        inputs, outputs = {}, {}
        for pin in sorted(cell["pins"]):
            bit = netlist.pin_bit(name, pin, None)
            if library.direction(cell["master"], pin) == "input":
                inputs[pin] = bit
                note_leaf(bit)
            elif bit is not None:
                outputs[pin] = bit
        gate_list.append({"name": name, "master": cell["master"], "inputs": inputs, "outputs": outputs})

    endpoint_list = []
    for endpoint, reason in changed:
        kind, key, pin = endpoint
        bit = new.endpoints[endpoint]
        if not (kind == "flop" and pin == "CLK"):
            note_leaf(bit)
        entry = {"kind": kind, "key": key, "pin": pin, "net": bit, "reason": reason}
        if kind == "flop":
            entry["old_name"] = old.flops.get(key)
            entry["new_name"] = new.flops[key]
        endpoint_list.append(entry)

    flop_list = []
    for key in new_flops:
        name = new.flops[key]
        cell = netlist.cells[name]
        pins = {pin: netlist.pin_bit(name, pin, None) for pin in sorted(cell["pins"])}
        clock = new.leaf_of.get(pins.get("CLK"))
        flop_list.append({"name": name, "key": key, "master": cell["master"], "pins": pins, "clock": clock})
    removed_list = [{"name": old.flops[key], "key": key, "master": netlists["old"].cells[old.flops[key]]["master"]}
                    for key in removed_flops]

    # leaves by kind
    counts = {}
    for leaf in leaves.values():
        counts[leaf["kind"]] = counts.get(leaf["kind"], 0) + 1
    say(f"{len(leaves)} leaf nets: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    for endpoint in endpoint_list:
        say(f"  {endpoint['reason']:7s} {endpoint['kind']} {endpoint['key']} {endpoint['pin']}")

    # names of the copies in the patched design
    names = EcoNames(netlists["old"])
    for gate in gate_list:
        gate["eco_name"] = names.cell(gate["name"])
    nets = {}
    for gate in gate_list:
        for bit in gate["outputs"].values():
            nets[bit] = names.net(bit)
    for flop in flop_list:
        nets[flop["pins"]["QN"]] = names.net(flop["pins"]["QN"])
    say(f"{len(nets)} nets to create")

    patch = {
        "old": os.path.abspath(args.old),
        "new": os.path.abspath(args.new),
        "counts": {"new_flops": len(flop_list), "removed_flops": len(removed_list),
                   "changed_endpoints": len(endpoint_list), "gates": len(gate_list), "leaves": len(leaves),
                   "nets": len(nets)},
        "new_flops": flop_list,
        "removed_flops": removed_list,
        "renamed_flops": [{"key": key, "old_name": old.flops[key], "new_name": new.flops[key]} for key in renamed],
        "changed_endpoints": endpoint_list,
        "gates": gate_list,
        "nets": dict(sorted(nets.items())),
        "leaves": dict(sorted(leaves.items())),
    }
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
        handle.write("\n")
    say(f"wrote {args.out}")
    if args.tcl:
        write_tcl(patch, args.tcl)
        say(f"wrote {args.tcl}")


if __name__ == "__main__":
    main()
