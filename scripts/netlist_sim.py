#!/usr/bin/env python3
# ============================================================================
# netlist_sim.py : gate-level simulation copy of placed netlists
# ============================================================================
"""Reads structural netlists and cell models, and writes a simulation copy."""

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

# ============================================================================
# Netlist reader
# ============================================================================
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.#=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

SKIPPED = {"space", "line_comment", "block_comment", "attribute", "directive"}
DIRECTIONS = {"input", "output", "inout"}
DECLARATION_WORDS = {"wire", "reg", "logic", "signed", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def port_bits(self, port):
        msb, lsb = self.widths.get(port, (None, None))
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def tokens_of(text):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in SKIPPED:
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value))
    return result


class Reader:
    def __init__(self, text, source):
        self.tokens = tokens_of(text)
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.source}: unexpected end of file")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def skip_balanced(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def range_(self):
        if self.peek() != "[":
            return (None, None)
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def expression(self, module):
        """Bits of a connection, most significant first."""
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if value == ")":
            return []
        kind = self.tokens[self.position][0]
        self.take()
        if kind == "constant":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        if value in module.widths and module.widths[value][0] is not None:
            return module.port_bits(value)
        return [value]

    def declaration(self, module, direction):
        while self.peek() in DECLARATION_WORDS:
            self.take()
        width = self.range_()
        while True:
            name = self.take()
            if direction:
                module.directions[name] = direction
            module.widths[name] = width
            separator = self.take()
            if separator == ";" or separator == ")":
                return separator
            if separator == ",":
                if self.peek() in DIRECTIONS:
                    return separator

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                value = self.peek()
                if value in DIRECTIONS:
                    direction = self.take()
                    before = set(module.directions)
                    separator = self.declaration(module, direction)
                    module.ports.extend(name for name in module.directions if name not in before)
                    if separator == ")":
                        self.position -= 1
                else:
                    module.ports.append(self.take())
                    if self.peek() == ",":
                        self.take(",")
            self.take(")")
        self.take(";")

        while True:
            value = self.peek()
            if value is None:
                raise NetlistError(f"{self.source}: module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS:
                self.take()
                self.declaration(module, value)
            elif value in ("wire", "reg", "logic", "supply0", "supply1", "tri"):
                self.take()
                self.declaration(module, None)
            elif value == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.source}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(target, source))
            elif self.tokens[self.position][0] in ("name", "escaped") and self.peek(1) != "(":
                self.instance(module)
            else:
                raise NetlistError(f"{self.source}: cannot read '{value}' in module {module.name}")

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced()
        name = self.take()
        instance = Instance(cell, name)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(digit, 16):04b}" if digit not in "xz?" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(f"{int(digit, 8):03b}" if digit not in "xz?" else digit * 3 for digit in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in bits]


def read_netlist(path):
    text = Path(path).read_text()
    reader = Reader(text, path)
    modules = {}
    while reader.peek() is not None:
        if reader.peek() == "module":
            module = reader.module()
            modules[module.name] = module
        else:
            reader.take()
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# ============================================================================
# Cell models
# ============================================================================
MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
MODEL_DIRECTION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
ANSI_PORT = re.compile(r"\b(input|output|inout)\b[^,]*?(\w+)\s*(?:,|$)", re.S)
PRIMITIVE = re.compile(r"^\s*(buf|not|and|or|nand|nor|xor|xnor|bufif[01]|notif[01])\s*\(", re.M)
SPECIFY = re.compile(r"\bspecify\b.*?\bendspecify\b", re.S)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


@dataclass
class Cell:
    name: str
    ports: list
    directions: dict
    primitives: list
    instances: int
    source: str

    def inputs(self):
        return [port for port in self.ports if self.directions.get(port) == "input"]

    def outputs(self):
        return [port for port in self.ports if self.directions.get(port) == "output"]

    def buffer_parity(self):
        """Inversions of a one-input, one-output cell made of buf and not only, else None."""
        if len(self.inputs()) != 1 or len(self.outputs()) != 1 or self.instances:
            return None
        if not self.primitives or any(kind not in ("buf", "not") for kind in self.primitives):
            return None
        return self.primitives.count("not") % 2

    def is_scan_flop(self):
        return {"SI", "SE", "CLK"} <= set(self.inputs()) and bool({"Q", "QN"} & set(self.outputs()))

    def is_register(self):
        return "CLK" in self.inputs() and "GCLK" not in self.outputs() and bool({"Q", "QN"} & set(self.outputs()))

    def is_clock_gate(self):
        return "CLK" in self.inputs() and "GCLK" in self.outputs()


def read_cell_models(paths):
    cells = {}
    for path in paths:
        text = COMMENT.sub("", Path(path).read_text())
        for match in MODEL_MODULE.finditer(text):
            name, header, body = match.groups()
            header = header or ""
            directions = {}
            if re.search(r"\b(input|output|inout)\b", header):
                for direction, port in ANSI_PORT.findall(header):
                    directions[port] = direction
                ports = list(directions)
            else:
                ports = [port.strip() for port in header.split(",") if port.strip()]
                for direction, names in MODEL_DIRECTION.findall(body):
                    names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", "", names)
                    for port in names.split(","):
                        directions[port.strip()] = direction
            body = SPECIFY.sub("", body)
            primitives = PRIMITIVE.findall(body)
            statements = [line.strip() for line in body.split(";")]
            instances = sum(1 for line in statements
                            if re.match(r"^[A-Za-z_]\w*\s+\(", line)
                            and not re.match(r"^(buf|not|and|or|nand|nor|xor|xnor|bufif|notif|always|if|assign)", line))
            cells[name] = Cell(name, ports, directions, primitives, instances, str(path))
    return cells


def resolve_cell(name, cells, equivalents):
    """Model name for a cell, through suffix equivalents (a threshold variant, say)."""
    if name in cells:
        return name
    for suffix, model_suffix in equivalents:
        if name.endswith(suffix):
            candidate = name[: -len(suffix)] + model_suffix
            if candidate in cells:
                return candidate
    return None


def parse_equivalents(values):
    pairs = []
    for value in values or []:
        suffix, _, model_suffix = value.partition("=")
        pairs.append((suffix, model_suffix))
    return pairs


# ============================================================================
# Simulation copy
# ============================================================================
def write_simulation_copy(netlists, cells, equivalents, register_delay, folder):
    """Writes netlist.v and cells.v in folder; returns the designs' modules and each cell's model."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    modules = {}
    for path in netlists:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module

    used = set()
    for module in modules.values():
        for instance in module.instances:
            if instance.cell not in modules:
                used.add(instance.cell)
    models = {}
    missing = []
    for name in sorted(used):
        model = resolve_cell(name, cells, equivalents)
        if model is None:
            missing.append(name)
        models[name] = model
    if missing:
        raise NetlistError("no model for " + ", ".join(missing))

    delayed = {name for name in used if cells[models[name]].is_register()}
    wrapped = {name for name in used if models[name] != name and name not in delayed}

    # Register outputs delayed
    # A zero-delay netlist races where the clock reaches one flop through
    # more buffers than its neighbour: the later flop then takes the new
    # value. Each register's output gets a delay that stands in for its
    # clock-to-output time.
    lines = ["`timescale 1ns / 1ps", ""]
    for name in sorted(delayed | wrapped):
        model = cells[models[name]]
        suffix = "_delayed" if name in delayed else ""
        lines.append(f"module {name}{suffix} ({', '.join(model.ports)});")
        for port in model.ports:
            lines.append(f"  {model.directions[port]} {port};")
        connections = []
        for port in model.ports:
            if name in delayed and model.directions[port] == "output":
                lines.append(f"  wire {port}_undelayed;")
                lines.append(f"  assign #({register_delay}) {port} = {port}_undelayed;")
                connections.append(f".{port}({port}_undelayed)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {model.name} base_cell ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    (folder / "cells.v").write_text("\n".join(lines))

    pattern = re.compile(r"^(\s*)(" + "|".join(re.escape(name) for name in sorted(delayed)) + r")(\s+)", re.M)
    texts = ["`timescale 1ns / 1ps"]
    for path in netlists:
        text = Path(path).read_text()
        if delayed:
            text = pattern.sub(lambda match: f"{match.group(1)}{match.group(2)}_delayed{match.group(3)}", text)
        texts.append(text)
    (folder / "netlist.v").write_text("\n".join(texts))
    return modules, models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, top first")
    parser.add_argument("--cells", action="append", required=True, help="cell or macro model file")
    parser.add_argument("--equivalent", action="append", help="SUFFIX=MODEL_SUFFIX")
    parser.add_argument("--register-delay", default="0.05", help="ns")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        for path in arguments.netlist + arguments.cells:
            if not Path(path).is_file():
                raise NetlistError(f"{path}: no such file")
        cells = read_cell_models(arguments.cells)
        write_simulation_copy(arguments.netlist, cells, parse_equivalents(arguments.equivalent),
                              arguments.register_delay, arguments.out)
    except NetlistError as error:
        print(f"netlist_sim: {error}", file=sys.stderr)
        return 1
    print(f"netlist_sim: copy in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
