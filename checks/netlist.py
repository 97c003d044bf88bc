# Gate netlist and cell library reader

import gzip
import re


class CheckError(Exception):
    pass


# Liberty functions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read the Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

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
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        term = parse_primary()
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    def parse_primary():
        token = take()
        if token == "(":
            term = parse_or()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function '{text}'")
            return term
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"cannot read the Liberty function '{text}'")
        return ("var", token)

    tree = parse_or()
    if peek() is not None:
        raise CheckError(f"cannot read the Liberty function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        if tree[1] not in values:
            raise CheckError(f"no value for {tree[1]}")
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = None
        self.state = None
        self.attributes = {}
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def buffer_kind(self):
        """Return 'buffer' or 'inverter' for a one-input, one-output logic cell, else None"""
        if self.sequential or self.clock_gate:
            return None
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in self.functions:
            return None
        tree = parse_function(self.functions[outputs[0]])
        values = [evaluate(tree, {inputs[0]: bit}) for bit in (0, 1)]
        if values == [0, 1]:
            return "buffer"
        if values == [1, 0]:
            return "inverter"
        return None


GROUP = re.compile(r"^\s*(cell|pin|bus|ff|latch)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*([a-z_]+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        group_depth = {}
        depth = 0
        with opener(path, "rt") as liberty:
            for line in liberty:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                group = GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    if kind == "cell":
                        cell = Cell(name)
                        cells[name] = cell
                        group_depth["cell"] = depth
                    elif cell is not None and kind in ("pin", "bus") and pin is None:
                        pin = name
                        group_depth["pin"] = depth
                    elif cell is not None and kind in ("ff", "latch"):
                        cell.sequential = kind
                        cell.state = tuple(part.strip() for part in name.split(","))
                        group_depth["state"] = depth
                elif cell is not None:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        value = value.strip()
                        if key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                        elif pin is not None and depth == group_depth["pin"] + 1:
                            if key == "direction":
                                cell.pins[pin] = value
                            elif key in ("function", "state_function"):
                                cell.functions[pin] = value
                        elif "state" in group_depth and depth == group_depth["state"] + 1:
                            cell.attributes[key] = value
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= group_depth["pin"]:
                    pin = None
                if "state" in group_depth and depth <= group_depth["state"]:
                    del group_depth["state"]
                if cell is not None and depth <= group_depth["cell"]:
                    cell = None
    return cells


# Verilog netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},.:=#])")


def tokenize(statement):
    tokens = []
    position = 0
    length = len(statement)
    while position < length:
        if statement[position].isspace():
            position += 1
            continue
        match = TOKEN.match(statement, position)
        if not match:
            raise CheckError(f"cannot read the netlist near '{statement[position:position + 60].strip()}'")
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped))
        elif name is not None:
            tokens.append(("name", name))
        elif number is not None:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))
        position = match.end()
    return tokens


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


ASSIGN_CELL = "<assign>"


class Netlist:
    def __init__(self, path, library=None):
        self.path = path
        self.library = library
        self.module = None
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.read()
        if library is not None:
            self.connect()

    def read(self):
        with open(self.path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        assign_count = 0
        for statement in text.split(";"):
            tokens = tokenize(statement)
            if not tokens:
                continue
            head = tokens[0][1]
            if head == "module":
                if self.module is not None:
                    raise CheckError(f"{self.path}: more than one module, a flat netlist is expected")
                self.module = tokens[1][1]
            elif head == "endmodule":
                if len(tokens) > 1:
                    self.read_instance(tokens[1:])
            elif head in ("input", "output", "inout", "wire"):
                self.read_declaration(head, tokens[1:])
            elif head == "assign":
                left = self.read_expression(tokens, 1)
                if left[1] >= len(tokens) or tokens[left[1]] != ("symbol", "="):
                    raise CheckError(f"cannot read the assignment '{statement.strip()}'")
                right = self.read_expression(tokens, left[1] + 1)
                if len(left[0]) != len(right[0]):
                    raise CheckError(f"widths differ in '{statement.strip()}'")
                for target, source in zip(left[0], right[0]):
                    assign_count += 1
                    instance = Instance(f"<assign {assign_count}>", ASSIGN_CELL)
                    instance.pins = {"A": [source], "Y": [target]}
                    self.instances[instance.name] = instance
            else:
                self.read_instance(tokens)
        if self.module is None:
            raise CheckError(f"{self.path}: no module found")

    def read_declaration(self, kind, tokens):
        width = None
        index = 0
        if tokens and tokens[0] == ("symbol", "["):
            if len(tokens) < 5 or tokens[2] != ("symbol", ":") or tokens[4] != ("symbol", "]"):
                raise CheckError(f"cannot read a {kind} range")
            width = (int(tokens[1][1]), int(tokens[3][1]))
            index = 5
        for token in tokens[index:]:
            if token == ("symbol", ","):
                continue
            if token[0] != "name":
                raise CheckError(f"cannot read a {kind} declaration")
            name = token[1]
            if width is not None:
                self.vectors[name] = width
            if kind != "wire":
                self.ports[name] = kind
                self.port_order.append(name)

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def read_expression(self, tokens, index):
        """Read one connection and return its nets, most significant first, with the next index"""
        token = tokens[index]
        if token == ("symbol", "{"):
            nets = []
            index += 1
            while tokens[index] != ("symbol", "}"):
                if tokens[index] == ("symbol", ","):
                    index += 1
                    continue
                part, index = self.read_expression(tokens, index)
                nets.extend(part)
            return nets, index + 1
        if token[0] == "number":
            match = re.match(r"(\d+)'[bB]([01]+)$", token[1])
            if not match or int(match.group(1)) != len(match.group(2)):
                raise CheckError(f"cannot read the constant {token[1]}")
            return [f"1'b{bit}" for bit in match.group(2)], index + 1
        if token[0] != "name":
            raise CheckError(f"cannot read a connection at '{token[1]}'")
        if index + 1 < len(tokens) and tokens[index + 1] == ("symbol", "["):
            if tokens[index + 3] != ("symbol", "]"):
                raise CheckError(f"cannot read a bit select of {token[1]}")
            return [f"{token[1]}[{tokens[index + 2][1]}]"], index + 4
        return self.bits(token[1]), index + 1

    def read_instance(self, tokens):
        if len(tokens) < 3 or tokens[0][0] != "name" or tokens[1][0] != "name" or tokens[2] != ("symbol", "("):
            text = " ".join(token[1] for token in tokens[:8])
            raise CheckError(f"cannot read the statement '{text} ...'")
        instance = Instance(tokens[1][1], tokens[0][1])
        index = 3
        while tokens[index] != ("symbol", ")"):
            if tokens[index] == ("symbol", ","):
                index += 1
                continue
            if tokens[index] != ("symbol", ".") or tokens[index + 2] != ("symbol", "("):
                raise CheckError(f"instance {instance.name}: only named connections are read")
            pin = tokens[index + 1][1]
            index += 3
            if tokens[index] == ("symbol", ")"):
                nets = []
            else:
                nets, index = self.read_expression(tokens, index)
            if tokens[index] != ("symbol", ")"):
                raise CheckError(f"instance {instance.name}: cannot read the connection of pin {pin}")
            instance.pins[pin] = nets
            index += 1
        if index != len(tokens) - 1:
            raise CheckError(f"instance {instance.name}: text after its connections")
        if instance.name in self.instances:
            raise CheckError(f"instance {instance.name} appears twice")
        self.instances[instance.name] = instance

    def direction(self, instance, pin):
        if instance.cell == ASSIGN_CELL:
            return "output" if pin == "Y" else "input"
        cell = self.library.get(instance.cell)
        if cell is None:
            raise CheckError(f"cell {instance.cell} of {instance.name} is in no Liberty file given")
        if pin not in cell.pins:
            raise CheckError(f"{instance.name}: pin {pin} is not a pin of {instance.cell}")
        return cell.pins[pin]

    def connect(self):
        for name, kind in self.ports.items():
            for net in self.bits(name):
                if kind == "input":
                    self.drivers[net] = (None, net)
                else:
                    self.loads.setdefault(net, []).append((None, net))
        for bit in (0, 1):
            self.drivers[f"1'b{bit}"] = (None, f"1'b{bit}")
        for instance in self.instances.values():
            for pin, nets in instance.pins.items():
                direction = self.direction(instance, pin)
                for position, net in enumerate(nets):
                    if direction == "output":
                        if net in self.drivers:
                            other = self.drivers[net]
                            raise CheckError(f"net {net} has two drivers: {instance.name}/{pin} "
                                             f"and {other[0]}/{other[1]}")
                        self.drivers[net] = (instance.name, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin))

    def cell_of(self, instance_name):
        instance = self.instances[instance_name]
        if instance.cell == ASSIGN_CELL or self.library is None:
            return None
        return self.library.get(instance.cell)

    def net(self, instance_name, pin):
        nets = self.instances[instance_name].pins.get(pin, [])
        if len(nets) != 1:
            return None
        return nets[0]

    def buffer_kind(self, instance_name):
        if self.instances[instance_name].cell == ASSIGN_CELL:
            return "buffer"
        return self.cell_of(instance_name).buffer_kind()
