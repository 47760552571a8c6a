# ============================================================================
# netlist_model.py : flat gate netlists simulated word-parallel
# ============================================================================
import gzip
import random
import re

# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[!'*+^&|()]|0|1)")


def parse_function(text):
    """Liberty function text to a nested tuple: ('var', name), ('not', x),
    ('and', [..]), ('or', [..]), ('xor', [..]), ('const', 0 or 1)."""
    tokens = TOKEN.findall(text)
    rest = text
    for token in tokens:
        rest = rest.replace(token, "", 1)
    if rest.strip():
        raise ValueError(f"unparsed function text: {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function: {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function text: {text!r}")
    return tree


def evaluate(tree, values, ones):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return ones if tree[1] else 0
    if kind == "not":
        return ones ^ evaluate(tree[1], values, ones)
    result = evaluate(tree[1][0], values, ones)
    for term in tree[1][1:]:
        value = evaluate(term, values, ones)
        if kind == "and":
            result &= value
        elif kind == "or":
            result |= value
        else:
            result ^= value
    return result


def tree_variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] == "not":
        tree_variables(tree[1], found)
    elif tree[0] != "const":
        for term in tree[1]:
            tree_variables(term, found)
    return found


def tree_verilog(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{tree_verilog(tree[1], names)}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(tree_verilog(term, names) for term in tree[1]) + ")"


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.state = None
        self.next_state = None
        self.clock = None
        self.is_latch = False

    @property
    def sequential(self):
        return self.state is not None


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        start = match.end()
        body = text[start:group_end(text, start)]
        cell = Cell(match.group(1))
        read_cell_body(body, cell)
        cells[cell.name] = cell


BRACE = re.compile(r"[{}]")


def group_end(text, start):
    """End of the group whose opening brace ends just before start."""
    depth = 1
    position = start
    while depth:
        brace = BRACE.search(text, position)
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    return position


def group_bodies(body, keyword):
    for match in re.finditer(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{", body):
        start = match.end()
        yield match.group(1).strip().strip('"'), body[start:group_end(body, start)]


def read_cell_body(body, cell):
    for kind in ("ff", "latch"):
        for names, group in group_bodies(body, kind):
            state = [name.strip().strip('"') for name in names.split(",")]
            cell.state = state
            cell.is_latch = kind == "latch"
            found = re.search(r"(next_state|data_in)\s*:\s*\"([^\"]*)\"", group)
            cell.next_state = parse_function(found.group(2)) if found else None
            found = re.search(r"(clocked_on|enable)\s*:\s*\"([^\"]*)\"", group)
            cell.clock = found.group(2) if found else None
    if cell.state is None and re.search(r"\bstatetable\s*\(", body):
        cell.state = ["STATE"]
        cell.is_latch = True
    for kind in ("bus", "pin"):
        for name, group in group_bodies(body, kind):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", group)
            direction = direction.group(1) if direction else "input"
            if kind == "bus":
                width = bus_width(group, body)
                cell.buses[name] = width
            names = [f"{name}[{bit}]" for bit in range(cell.buses[name])] if kind == "bus" else [name]
            if kind == "pin" and "[" in name:
                continue
            for pin in names:
                if direction == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group)
                    cell.outputs[pin] = parse_function(function.group(1)) if function and kind == "pin" else None
                elif direction == "input":
                    cell.inputs.append(pin)


def bus_width(group, body):
    bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", group).group(1)
    found = re.search(r"type\s*\(\s*\"?" + bus_type + r"\"?\s*\)\s*\{([^}]*)\}", body)
    if not found:
        found = re.search(r"type\s*\(\s*\"?" + bus_type + r"\"?\s*\)\s*\{([^}]*)\}", LIBRARY_TEXT.get("text", ""))
    width = re.search(r"bit_width\s*:\s*(\d+)", found.group(1))
    return int(width.group(1))


LIBRARY_TEXT = {}


def read_block_liberty(path, cells):
    """A hardened block's view: bus types are declared at library level."""
    with open(path) as handle:
        LIBRARY_TEXT["text"] = handle.read()
    read_liberty(path, cells)


# ----------------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------------
# Cells without logic that a placed netlist holds
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        widths = {}
        for kind, width, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]*);", text):
            for name in names.split(","):
                name = clean(name)
                if width:
                    high, low = (int(v) for v in width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
                widths[name] = len(bits)
        if re.search(r"^\s*assign\b", text, re.M):
            raise ValueError(f"{path}: assign statements are not read")
        body = text[text.index(");") + 2:]
        statement = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S)
        for match in statement.finditer(body):
            cell_name, instance, connections = match.group(1), clean(match.group(2)), match.group(3)
            if cell_name in ("input", "output", "wire", "module", "endmodule"):
                continue
            if PHYSICAL.match(cell_name) and cell_name not in cells:
                continue
            if cell_name not in cells:
                raise ValueError(f"{path}: cell {cell_name} of {instance} has no Liberty view")
            cell = cells[cell_name]
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", connections):
                net = net.strip()
                if not net:
                    continue
                if net.startswith("{"):
                    parts = [clean(part) for part in split_concat(net[1:-1])]
                    for offset, part in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - offset}]"] = part
                elif pin in cell.buses:
                    raise ValueError(f"{path}: bus pin {instance}/{pin} joined to {net}, not read")
                else:
                    pins[pin] = clean(net)
            self.instances[instance] = (cell, pins)

    def drivers(self):
        driven = {}
        for instance, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in cell.outputs:
                    driven[net] = (instance, pin)
        return driven


def tie_pairs(netlist, pattern):
    """Revision ties by bit: each bit's high and low tie cell with the net
    that it drives, from instance names that match pattern (a regular
    expression whose groups are the bit and the level, high or low)."""
    pairs = {}
    for instance, (cell, pins) in netlist.instances.items():
        found = re.fullmatch(pattern, instance)
        if not found:
            continue
        bit, level = int(found.group(1)), found.group(2)
        outputs = [pins[pin] for pin in cell.outputs if pin in pins]
        if cell.inputs or len(cell.outputs) != 1:
            raise ValueError(f"{netlist.path}: revision tie {instance} is a {cell.name}, not a tie cell")
        pairs.setdefault(bit, {})[level] = (instance, outputs[0] if outputs else None)
    for bit, pair in pairs.items():
        if set(pair) != {"high", "low"}:
            raise ValueError(f"{netlist.path}: revision bit {bit} has ties {sorted(pair)}, not a high and a low")
    return pairs


def tie_reads(model, pairs):
    """The level that each revision bit reads: the tie whose net has loads."""
    levels = {}
    for bit, pair in sorted(pairs.items()):
        read = [level for level, (instance, net) in sorted(pair.items()) if net and model.loads.get(net)]
        if len(read) != 1:
            raise ValueError(f"{model.netlist.path}: revision bit {bit} reads {len(read)} of its two ties")
        levels[bit] = read[0]
    return levels


def split_concat(text):
    parts = []
    for part in text.split(","):
        part = part.strip()
        if part:
            parts.append(part)
    return parts


# ----------------------------------------------------------------------------
# Word-parallel simulation
# ----------------------------------------------------------------------------
CONSTANTS = {"1'b0": 0, "1'b1": 1}


class Model:
    """Values of every net for a set of random patterns. Free points are the
    input ports, each register's state and each block's outputs; compare
    points are each register's next state, each block input and each output
    port. Nets held by 'hold' (port name to 0 or 1) are constant."""

    def __init__(self, netlist, hold):
        self.netlist = netlist
        self.hold = hold
        self.driven = netlist.drivers()
        self.loads = {}
        for instance, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if pin not in cell.outputs:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.order = self.topological_order()

    def is_gate(self, instance):
        cell, pins = self.netlist.instances[instance]
        return not cell.sequential and all(tree is not None for tree in cell.outputs.values()) and cell.outputs

    def topological_order(self):
        order = []
        state = {}
        for start in self.netlist.instances:
            if not self.is_gate(start) or start in state:
                continue
            stack = [(start, False)]
            while stack:
                instance, done = stack.pop()
                if done:
                    state[instance] = 2
                    order.append(instance)
                    continue
                if state.get(instance) == 2:
                    continue
                if state.get(instance) == 1:
                    continue
                state[instance] = 1
                stack.append((instance, True))
                cell, pins = self.netlist.instances[instance]
                for pin in cell.inputs:
                    net = pins.get(pin)
                    source = self.driven.get(net)
                    if source and self.is_gate(source[0]):
                        if state.get(source[0]) == 1:
                            raise ValueError(f"combinational loop through {source[0]}")
                        if state.get(source[0]) is None:
                            stack.append((source[0], False))
        return order

    def free_points(self):
        points = {}
        for port in self.netlist.inputs:
            points[port] = ("port", port)
        for instance, (cell, pins) in self.netlist.instances.items():
            if cell.sequential and cell.outputs:
                points[f"reg:{instance}"] = ("register", instance)
            elif not self.is_gate(instance):
                for pin in cell.outputs:
                    points[f"out:{instance}/{pin}"] = ("block", instance, pin)
        return points

    def simulate(self, free_values, ones):
        values = dict(CONSTANTS)
        values["1'b1"] = ones
        for port in self.netlist.inputs:
            if port in self.hold:
                values[port] = ones if self.hold[port] else 0
            else:
                values[port] = free_values[port]
        for instance, (cell, pins) in self.netlist.instances.items():
            if cell.sequential and cell.outputs:
                state = free_values[f"reg:{instance}"]
                local = {cell.state[0]: state}
                if len(cell.state) > 1:
                    local[cell.state[1]] = ones ^ state
                for pin, tree in cell.outputs.items():
                    if pin in pins:
                        values[pins[pin]] = evaluate(tree, local, ones) if tree else state
            elif not self.is_gate(instance):
                for pin in cell.outputs:
                    if pin in pins:
                        values[pins[pin]] = free_values[f"out:{instance}/{pin}"]
        for instance in self.order:
            self.evaluate_gate(instance, values, ones)
        return values

    def evaluate_gate(self, instance, values, ones):
        cell, pins = self.netlist.instances[instance]
        local = {pin: values.get(pins.get(pin), 0) for pin in cell.inputs}
        for pin, tree in cell.outputs.items():
            if pin in pins:
                values[pins[pin]] = evaluate(tree, local, ones)

    def compare_points(self, values, ones, skip_ports=(), skip_pins=()):
        points = {}
        for port in self.netlist.outputs:
            if any(re.fullmatch(pattern, port) for pattern in skip_ports):
                continue
            points[f"port:{port}"] = values.get(port, 0)
        for instance, (cell, pins) in self.netlist.instances.items():
            if cell.sequential and cell.next_state is not None and cell.outputs:
                local = {pin: values.get(pins.get(pin), 0) for pin in cell.inputs}
                points[f"reg:{instance}"] = evaluate(cell.next_state, local, ones)
            elif not self.is_gate(instance) and (not cell.sequential or cell.next_state is None):
                for pin in cell.inputs:
                    if any(re.fullmatch(pattern, pin) for pattern in skip_pins):
                        continue
                    points[f"in:{instance}/{pin}"] = values.get(pins.get(pin), 0)
        return points


def random_free_values(names, count, seed):
    """Random values, a quarter of the patterns each with ones at 1/2, 1/8,
    7/8 and 1/4, so that wide decodes of mostly equal bits are reached."""
    generator = random.Random(seed)
    quarter = count // 4
    values = {}
    for name in sorted(names):
        words = [generator.getrandbits(quarter) for _ in range(7)]
        sparse = words[1] & words[2] & words[3]
        dense = words[4] | words[5] | words[6]
        half_sparse = words[1] & words[4]
        rest = generator.getrandbits(count - 3 * quarter)
        values[name] = words[0] | (sparse << quarter) | (dense << (2 * quarter)) | (half_sparse << (3 * quarter))
        values[name] |= rest << (3 * quarter)
    return values
