# Gate-level netlist reader

import itertools
import re
import sys


class NetlistError(Exception):
    pass


# Liberty groups

_LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def first(self, kind):
        for group in self.groups:
            if group.kind == kind:
                return group
        return None

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def _unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def _parse_liberty(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = _LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise NetlistError(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < count else ""
        # Take a simple attribute's value as one token (or a short
        # arithmetic term), because some PDK views leave out the semicolon.
        if following == ":":
            value_tokens = [tokens[index + 2]] if index + 2 < count else []
            index += 3
            while index + 1 < count and tokens[index] in ("+", "-", "*", "/"):
                value_tokens.extend(tokens[index:index + 2])
                index += 2
            stack[-1].attributes[name] = _unquote(" ".join(value_tokens))
            continue
        if following == "(":
            args = []
            depth = 1
            index += 2
            while index < count and depth:
                if tokens[index] == "(":
                    depth += 1
                elif tokens[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                if tokens[index] != ",":
                    args.append(_unquote(tokens[index]))
                index += 1
            index += 1
            if index < count and tokens[index] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(name, args)
            continue
        raise NetlistError(f"{path}: unexpected token {token!r}")
    if len(stack) != 1:
        raise NetlistError(f"{path}: unbalanced braces at the end")
    return root


# Boolean functions of Liberty

_FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'()*&+|^])")


class Function:
    """A Liberty function compiled to a tree, evaluated in three values."""

    def __init__(self, text):
        self.text = text
        self.tokens = self._tokenize(text)
        self.position = 0
        self.tree = self._parse_or()
        if self.position != len(self.tokens):
            raise NetlistError(f"function {text!r}: cannot parse")
        self.names = sorted(self._names(self.tree))

    @staticmethod
    def _tokenize(text):
        tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = _FUNCTION_TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"function {text!r}: cannot parse")
            tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position] == " ":
                position += 1
        return tokens

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self):
        token = self._peek()
        self.position += 1
        return token

    def _parse_or(self):
        node = self._parse_and()
        while self._peek() in ("+", "|"):
            self._take()
            node = ("or", node, self._parse_and())
        return node

    def _parse_and(self):
        node = self._parse_xor()
        while True:
            token = self._peek()
            if token in ("*", "&"):
                self._take()
                node = ("and", node, self._parse_xor())
            elif token is not None and token not in ("+", "|", ")", "^", "'"):
                node = ("and", node, self._parse_xor())
            else:
                return node

    def _parse_xor(self):
        node = self._parse_unary()
        while self._peek() == "^":
            self._take()
            node = ("xor", node, self._parse_unary())
        return node

    def _parse_unary(self):
        token = self._take()
        if token == "!":
            node = ("not", self._parse_unary())
        elif token == "(":
            node = self._parse_or()
            if self._take() != ")":
                raise NetlistError(f"function {self.text!r}: missing )")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None or token in ")*&+|^'":
            raise NetlistError(f"function {self.text!r}: cannot parse")
        else:
            node = ("var", token)
        while self._peek() == "'":
            self._take()
            node = ("not", node)
        return node

    def _names(self, node):
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        names = set()
        for child in node[1:]:
            names |= self._names(child)
        return names

    def evaluate(self, values):
        return self._evaluate(self.tree, values)

    def _evaluate(self, node, values):
        kind = node[0]
        if kind == "var":
            return values.get(node[1])
        if kind == "const":
            return node[1]
        if kind == "not":
            value = self._evaluate(node[1], values)
            return None if value is None else 1 - value
        left = self._evaluate(node[1], values)
        right = self._evaluate(node[2], values)
        if kind == "and":
            if left == 0 or right == 0:
                return 0
            return None if left is None or right is None else 1
        if kind == "or":
            if left == 1 or right == 1:
                return 1
            return None if left is None or right is None else 0
        return None if left is None or right is None else left ^ right

    def relevant(self, constants):
        """Inputs that still steer the output once the constants are set,
        and whether the output is then a plain copy or inversion of one."""
        free = [name for name in self.names if constants.get(name) is None]
        if len(free) > 10:
            return set(free), None
        relevant = set()
        table = {}
        for bits in itertools.product((0, 1), repeat=len(free)):
            values = dict(constants)
            values.update(zip(free, bits))
            table[bits] = self.evaluate(values)
        for position, name in enumerate(free):
            for bits, value in table.items():
                if bits[position] == 0:
                    flipped = bits[:position] + (1,) + bits[position + 1:]
                    if table[flipped] != value:
                        relevant.add(name)
                        break
        polarity = None
        if len(relevant) == 1:
            name = relevant.pop()
            relevant = {name}
            position = free.index(name)
            values = {bits[position]: value for bits, value in table.items()}
            if values.get(0) == 0 and values.get(1) == 1:
                polarity = 0
            elif values.get(0) == 1 and values.get(1) == 0:
                polarity = 1
        return relevant, polarity


# Cell library

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # bit name -> direction
        self.buses = {}         # bus name -> list of bit names, MSB first
        self.functions = {}     # output bit -> Function
        self.kind = "comb"      # comb, flop, latch, gate, macro, tie, pad
        self.clock_pins = set()
        self.data = None        # Function of the next state
        self.async_pins = set()
        self.async_functions = {}   # clear or preset -> Function
        self.enable = None      # Function of a latch's enable
        self.gate_enable = None
        self.gate_test = None
        self.gate_clock = None
        self.gate_output = None
        self.scan_in = None
        self.scan_enable = None
        self.state_outputs = {}  # output bit -> polarity of the stored state

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        root = _parse_liberty(path)
        for library in root.all("library"):
            types = {}
            for group in library.all("type"):
                types[group.args[0]] = group
            for group in library.all("cell"):
                cell = self._cell(group, types)
                self.cells.setdefault(cell.name, cell)

    @staticmethod
    def _bus_bits(name, group, types):
        type_group = types.get(group.attributes.get("bus_type", ""))
        if type_group is None:
            raise NetlistError(f"bus {name}: no type")
        first = int(type_group.attributes.get("bit_from", "0"))
        last = int(type_group.attributes.get("bit_to", "0"))
        step = -1 if first > last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def _cell(self, group, types):
        cell = Cell(group.args[0])
        local_types = dict(types)
        for type_group in group.all("type"):
            local_types[type_group.args[0]] = type_group
        for pin_group in group.all("pin"):
            self._pin(cell, pin_group, pin_group.args[0], pin_group.attributes)
        for bus_group in group.all("bus"):
            name = bus_group.args[0]
            bits = self._bus_bits(name, bus_group, local_types)
            cell.buses[name] = bits
            direction = bus_group.attributes.get("direction", "")
            for bit in bits:
                cell.pins[bit] = direction
            for pin_group in bus_group.all("pin"):
                if ":" not in pin_group.args[0] and pin_group.args[0] in cell.pins:
                    attributes = dict(bus_group.attributes)
                    attributes.update(pin_group.attributes)
                    self._pin(cell, pin_group, pin_group.args[0], attributes)
        if "clock_gating_integrated_cell" in group.attributes:
            cell.kind = "gate"
            for pin_group in group.all("pin"):
                attributes = pin_group.attributes
                name = pin_group.args[0]
                if attributes.get("clock_gate_enable_pin") == "true":
                    cell.gate_enable = name
                if attributes.get("clock_gate_test_pin") == "true":
                    cell.gate_test = name
                if attributes.get("clock_gate_clock_pin") == "true":
                    cell.gate_clock = name
                if attributes.get("clock_gate_out_pin") == "true":
                    cell.gate_output = name
            if None in (cell.gate_enable, cell.gate_clock, cell.gate_output):
                raise NetlistError(f"clock gate {cell.name}: pins not marked")
            cell.clock_pins = {cell.gate_clock}
            return cell
        flop = group.first("ff")
        latch = group.first("latch")
        if flop is not None or latch is not None:
            storage = flop if flop is not None else latch
            state_names = list(storage.args)
            for output, function in list(cell.functions.items()):
                text = function.text.strip()
                for position, state in enumerate(state_names):
                    if text == state:
                        cell.state_outputs[output] = position
                    elif text in (f"!{state}", f"{state}'"):
                        cell.state_outputs[output] = 1 - position
            for output in cell.state_outputs:
                del cell.functions[output]
            for name in ("clear", "preset"):
                if name in storage.attributes:
                    function = Function(storage.attributes[name])
                    cell.async_functions[name] = function
                    cell.async_pins |= set(function.names)
            if flop is not None:
                cell.kind = "flop"
                cell.data = Function(flop.attributes["next_state"])
                cell.clock_pins = set(Function(flop.attributes["clocked_on"]).names)
            else:
                cell.kind = "latch"
                cell.data = Function(latch.attributes["data_in"])
                cell.enable = Function(latch.attributes["enable"])
                cell.clock_pins = set(cell.enable.names)
            test = group.first("test_cell")
            if test is not None:
                for pin_group in test.all("pin"):
                    signal = pin_group.attributes.get("signal_type", "")
                    if signal == "test_scan_in":
                        cell.scan_in = pin_group.args[0]
                    elif signal == "test_scan_enable":
                        cell.scan_enable = pin_group.args[0]
            return cell
        if group.first("memory") is not None or group.first("statetable") is not None:
            cell.kind = "macro"
            return cell
        outputs = cell.outputs()
        if outputs and all(output in cell.functions for output in outputs):
            if not cell.inputs() and all(not cell.functions[o].names for o in outputs):
                cell.kind = "tie"
            return cell
        if group.attributes.get("pad_cell") == "true" and not outputs:
            cell.kind = "pad"
            return cell
        cell.kind = "macro" if outputs else "other"
        return cell

    @staticmethod
    def _pin(cell, group, name, attributes):
        direction = attributes.get("direction", "")
        cell.pins[name] = direction
        if direction in ("output", "inout") and "function" in attributes:
            text = attributes["function"]
            cell.functions[name] = Function(text)
            if direction == "inout":
                cell.pins[name] = "output"


# Verilog netlists

_VERILOG_TOKEN = re.compile(
    r"(\s+|//[^\n]*|/\*.*?\*/|`[^\n]*|\(\*.*?\*\))"
    r"|\\(\S+)"
    r"|(\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+)"
    r"|(\"(?:[^\"\\]|\\.)*\")"
    r"|([()\[\]{}:;,.=#\-+])"
    r"|(.)",
    re.S,
)

_TOKEN_KINDS = (None, "skip", "name", "number", "name", "integer", "string", "punct", "error")


class Token:
    __slots__ = ("kind", "text", "offset")

    def __init__(self, kind, text, offset):
        self.kind = kind
        self.text = text
        self.offset = offset


def _tokenize_verilog(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    tokens = []
    append = tokens.append
    for match in _VERILOG_TOKEN.finditer(text):
        kind = _TOKEN_KINDS[match.lastindex]
        if kind == "skip":
            continue
        token_text = match.group(match.lastindex)
        if kind == "error":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: cannot read {text[match.start():match.start() + 20]!r}")
        if kind == "number":
            token_text = re.sub(r"\s+", "", token_text)
        append(Token(kind, token_text, match.start()))
    return tokens, text


def _constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        raise NetlistError(f"constant {text!r}: cannot read")
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    bits = []
    if base == "d":
        if any(d in "xz?" for d in digits):
            bits = ["x"] * width
        else:
            value = int(digits)
            bits = [str((value >> i) & 1) for i in range(width - 1, -1, -1)]
        return bits
    per_digit = {"b": 1, "o": 3, "h": 4}[base]
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x"] * per_digit)
        else:
            value = int(digit, 16)
            bits.extend(str((value >> i) & 1) for i in range(per_digit - 1, -1, -1))
    if len(bits) < width:
        fill = bits[0] if bits and bits[0] == "x" else "0"
        bits = [fill] * (width - len(bits)) + bits
    return bits[-width:]


class Module:
    def __init__(self, name, path, line):
        self.name = name
        self.path = path
        self.line = line
        self.port_order = []
        self.directions = {}     # port name -> direction
        self.ranges = {}         # signal name -> (msb, lsb) or None
        self.instances = []      # (cell, name, {pin: [bit, ...]} or [[bit,...], ...])
        self.assigns = []        # (left bits, right bits)
        self.text = ""

    def where(self, offset):
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [(name, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class _ModuleParser:
    def __init__(self, tokens, text, path):
        self.tokens = tokens
        self.text = text
        self.path = path
        self.position = 0

    def line(self, token):
        return self.text.count("\n", 0, token.offset) + 1

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        self.position += 1
        return token

    def expect(self, text):
        token = self.take()
        if token.text != text:
            self.error(token, f"expected {text!r}, found {token.text!r}")
        return token

    def error(self, token, message):
        raise NetlistError(f"{self.path}:{self.line(token)}: {message}")

    def modules(self):
        modules = []
        while self.peek() is not None:
            token = self.take()
            if token.text in ("module", "macromodule"):
                modules.append(self.module())
            elif token.text == "primitive":
                while self.take().text != "endprimitive":
                    pass
            else:
                self.error(token, f"unexpected {token.text!r} outside a module")
        return modules

    def range(self):
        self.expect("[")
        msb = self.integer()
        self.expect(":")
        lsb = self.integer()
        self.expect("]")
        return msb, lsb

    def integer(self):
        sign = 1
        if self.peek().text == "-":
            self.take()
            sign = -1
        token = self.take()
        if token.kind != "integer":
            self.error(token, f"expected a number, found {token.text!r}")
        return sign * int(token.text)

    def module(self):
        name_token = self.take()
        module = Module(name_token.text, self.path, self.line(name_token))
        module.text = self.text
        if self.peek().text == "#":
            self.skip_parameters()
        if self.peek().text == "(":
            self.take()
            self.port_list(module)
        self.expect(";")
        while True:
            token = self.peek()
            if token is None:
                raise NetlistError(f"{self.path}: module {module.name} has no endmodule")
            if token.text == "endmodule":
                self.take()
                return module
            self.statement(module)

    def skip_parameters(self):
        self.take()
        self.expect("(")
        depth = 1
        while depth:
            token = self.take()
            if token.text == "(":
                depth += 1
            elif token.text == ")":
                depth -= 1

    def port_list(self, module):
        direction = None
        span = None
        while True:
            token = self.peek()
            if token.text == ")":
                self.take()
                return
            if token.text == ",":
                self.take()
                continue
            if token.text in ("input", "output", "inout"):
                direction = self.take().text
                span = None
                while self.peek().text in ("wire", "reg", "logic", "signed", "tri"):
                    self.take()
                if self.peek().text == "[":
                    span = self.range()
                continue
            if token.text == "[" and direction is not None:
                span = self.range()
                continue
            name = self.take()
            if name.kind != "name":
                self.error(name, f"unexpected {name.text!r} in the port list")
            module.port_order.append(name.text)
            if direction is not None:
                module.directions[name.text] = direction
                module.ranges[name.text] = span

    def statement(self, module):
        token = self.take()
        word = token.text
        if word in ("input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "wand", "wor"):
            span = None
            while self.peek().text in ("wire", "reg", "logic", "signed", "tri"):
                self.take()
            if self.peek().text == "[":
                span = self.range()
            while True:
                name = self.take()
                if name.kind != "name":
                    self.error(name, f"unexpected {name.text!r} in a declaration")
                if word in ("input", "output", "inout"):
                    module.directions[name.text] = word
                    module.ranges[name.text] = span
                elif name.text not in module.ranges or module.ranges[name.text] is None:
                    module.ranges[name.text] = span
                if word in ("supply0", "supply1"):
                    value = "0" if word == "supply0" else "1"
                    module.assigns.append((module.bits(name.text), [value] * len(module.bits(name.text))))
                if self.peek().text == "=":
                    self.take()
                    right = self.expression(module)
                    module.assigns.append((module.bits(name.text), right))
                separator = self.take()
                if separator.text == ";":
                    return
                if separator.text != ",":
                    self.error(separator, f"unexpected {separator.text!r} in a declaration")
        if word == "assign":
            while True:
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                module.assigns.append((left, right))
                separator = self.take()
                if separator.text == ";":
                    return
                if separator.text != ",":
                    self.error(separator, f"unexpected {separator.text!r} in an assign")
        if word in ("parameter", "localparam", "defparam", "specparam"):
            while self.take().text != ";":
                pass
            return
        if token.kind != "name":
            self.error(token, f"cannot read a statement that starts with {word!r}")
        if self.peek().text == "#":
            self.skip_parameters()
        instance = self.take()
        if instance.kind != "name":
            self.error(instance, f"unexpected {instance.text!r} after {word!r}")
        if self.peek().text == "[":
            self.error(instance, "instance arrays are not read")
        self.expect("(")
        connections = {}
        positional = []
        while True:
            token = self.peek()
            if token.text == ")":
                self.take()
                break
            if token.text == ",":
                self.take()
                continue
            if token.text == ".":
                self.take()
                pin = self.take().text
                self.expect("(")
                if self.peek().text == ")":
                    bits = []
                else:
                    bits = self.expression(module)
                self.expect(")")
                connections[pin] = bits
            else:
                positional.append(self.expression(module))
        self.expect(";")
        if positional and connections:
            self.error(instance, "mixed positional and named connections")
        module.instances.append((word, instance.text, connections if connections or not positional else positional,
                                 instance.offset))

    def expression(self, module):
        token = self.take()
        if token.text == "{":
            if self.peek().kind == "integer" and self.peek(1).text == "{":
                count = int(self.take().text)
                self.take()
                inner = []
                while True:
                    inner.extend(self.expression(module))
                    separator = self.take()
                    if separator.text == "}":
                        break
                    if separator.text != ",":
                        self.error(separator, "bad replication")
                self.expect("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()
                if separator.text == "}":
                    return bits
                if separator.text != ",":
                    self.error(separator, f"unexpected {separator.text!r} in a concatenation")
        if token.kind == "number":
            return _constant_bits(token.text)
        if token.kind == "integer":
            return [str((int(token.text) >> i) & 1) for i in range(31, -1, -1)]
        if token.kind != "name":
            self.error(token, f"unexpected {token.text!r} in an expression")
        name = token.text
        if self.peek() is not None and self.peek().text == "[":
            self.take()
            first = self.integer()
            if self.peek().text == ":":
                self.take()
                second = self.integer()
                self.expect("]")
                step = -1 if first >= second else 1
                return [(name, index) for index in range(first, second + step, step)]
            self.expect("]")
            return [(name, first)]
        return module.bits(name)


def read_verilog(paths):
    modules = {}
    for path in paths:
        tokens, text = _tokenize_verilog(path)
        parser = _ModuleParser(tokens, text, path)
        for module in parser.modules():
            if module.name in modules:
                raise NetlistError(f"{path}:{module.line}: module {module.name} defined twice")
            modules[module.name] = module
    return modules


# Flat design

class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}   # pin bit -> net


CONST0 = 0
CONST1 = 1
CONSTX = 2


class Design:
    """The netlist flattened into leaf cells joined by nets (integers)."""

    def __init__(self, modules, library, top, physical=()):
        if top not in modules:
            raise NetlistError(f"top module {top} is not in the netlist")
        self.library = library
        self.top = top
        self._parent = [0, 1, 2]
        self._names = {}
        self.instances = []
        self.ports = {}          # port bit name -> (direction, net)
        self.net_names = {}
        self._black = set()
        self._physical = [re.compile(pattern) for pattern in physical]
        self.physical_cells = {}  # cell name -> pin names, for cells left out
        self._flatten(modules, modules[top], "", None)
        self._finish()

    def _new(self):
        self._parent.append(len(self._parent))
        return len(self._parent) - 1

    def _find(self, net):
        parent = self._parent
        root = net
        while parent[root] != root:
            root = parent[root]
        while parent[net] != root:
            parent[net], net = root, parent[net]
        return root

    def _join(self, first, second):
        first = self._find(first)
        second = self._find(second)
        if first == second:
            return
        if first <= CONSTX and second <= CONSTX:
            raise NetlistError("two constants are joined")
        if second <= CONSTX:
            first, second = second, first
        self._parent[second] = first

    def _net(self, scope, bit, local):
        if isinstance(bit, str):
            return {"0": CONST0, "1": CONST1}.get(bit, CONSTX)
        net = local.get(bit)
        if net is None:
            net = self._new()
            local[bit] = net
            name = bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"
            self._names[net] = scope + name
        return net

    def _flatten(self, modules, module, scope, actuals):
        local = {}
        if actuals is not None:
            for port, nets in actuals.items():
                formal = module.bits(port)
                if len(nets) != len(formal):
                    raise NetlistError(f"{scope[:-1]}: port {port} of {module.name} has "
                                       f"{len(formal)} bits, {len(nets)} connected")
                for bit, net in zip(formal, nets):
                    if net is not None:
                        local[bit] = net
        else:
            for port in module.port_order:
                direction = module.directions.get(port)
                if direction is None:
                    raise NetlistError(f"{module.name}: port {port} has no direction")
                for bit in module.bits(port):
                    net = self._net(scope, bit, local)
                    name = bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"
                    self.ports[name] = (direction, net)
        for left, right in module.assigns:
            if len(left) != len(right):
                right = (["0"] * len(left) + right)[-len(left):]
            for target, source in zip(left, right):
                self._join(self._net(scope, target, local), self._net(scope, source, local))
        for cell_name, instance_name, connections, line in module.instances:
            path = scope + instance_name
            if cell_name in modules:
                child = modules[cell_name]
                if isinstance(connections, list):
                    connections = dict(zip(child.port_order, connections))
                actuals = {}
                for port, bits in connections.items():
                    if port not in child.ranges and port not in child.directions:
                        raise NetlistError(f"{module.where(line)}: {cell_name} has no port {port}")
                    width = len(child.bits(port))
                    nets = [self._net(scope, bit, local) for bit in bits]
                    if len(nets) < width:
                        nets = [None] * (width - len(nets)) + nets
                    actuals[port] = nets[-width:] if nets else [None] * width
                self._flatten(modules, child, path + ".", actuals)
                continue
            cell = self.library.cells.get(cell_name)
            if cell is None and any(pattern.fullmatch(cell_name) for pattern in self._physical):
                pins = connections if isinstance(connections, dict) else {}
                self.physical_cells.setdefault(cell_name, set()).update(pins)
                continue
            if cell is None:
                self._black.add(cell_name)
                continue
            instance = Instance(path, cell)
            if isinstance(connections, list):
                raise NetlistError(f"{module.where(line)}: {path} is connected by position")
            for pin, bits in connections.items():
                pin_bits = cell.buses.get(pin, [pin])
                if pin not in cell.buses and pin not in cell.pins:
                    raise NetlistError(f"{module.where(line)}: {cell_name} has no pin {pin}")
                nets = [self._net(scope, bit, local) for bit in bits]
                if len(nets) > len(pin_bits):
                    nets = nets[-len(pin_bits):]
                offset = len(pin_bits) - len(nets)
                for pin_bit, net in zip(pin_bits[offset:], nets):
                    instance.pins[pin_bit] = net
            self.instances.append(instance)

    def _finish(self):
        if self._black:
            raise NetlistError("cells with no model in the netlist or the libraries: "
                               + ", ".join(sorted(self._black)))
        for instance in self.instances:
            for pin, net in instance.pins.items():
                instance.pins[pin] = self._find(net)
        self.ports = {name: (direction, self._find(net)) for name, (direction, net) in self.ports.items()}
        for net, name in self._names.items():
            root = self._find(net)
            if root > CONSTX and root not in self.net_names:
                self.net_names[root] = name
        self._names = None
        self.drivers = {}
        self.loads = {}
        for instance in self.instances:
            for pin, net in instance.pins.items():
                direction = instance.cell.pins.get(pin)
                if direction == "output":
                    self.drivers.setdefault(net, []).append((instance, pin))
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
        self.port_of_net = {}
        for name, (direction, net) in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(net, []).append((None, name))
            self.port_of_net.setdefault(net, []).append(name)
        self.by_name = {instance.name: instance for instance in self.instances}

    def net_name(self, net):
        if net == CONST0:
            return "1'b0"
        if net == CONST1:
            return "1'b1"
        if net == CONSTX:
            return "1'bx"
        return self.net_names.get(net, f"net{net}")

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            names = ", ".join(f"{i.name}/{p}" if i else p for i, p in drivers)
            raise NetlistError(f"net {self.net_name(net)} has several drivers: {names}")
        return drivers[0] if drivers else None

    # Constant propagation

    def propagate(self, settings):
        """Constant values of nets with the given input ports held, through
        combinational cells only."""
        values = {CONST0: 0, CONST1: 1}
        for name, value in settings.items():
            if name not in self.ports:
                raise NetlistError(f"no port {name}")
            values[self.ports[name][1]] = value
        queue = []
        for instance in self.instances:
            if instance.cell.kind in ("comb", "tie"):
                queue.append(instance)
        seen_loads = self.loads
        while queue:
            next_queue = []
            for instance in queue:
                cell = instance.cell
                inputs = {pin: values.get(net) for pin, net in instance.pins.items()
                          if cell.pins.get(pin) == "input"}
                for pin, function in cell.functions.items():
                    net = instance.pins.get(pin)
                    if net is None or net in values:
                        continue
                    value = function.evaluate(inputs)
                    if value is not None:
                        values[net] = value
                        for load, _ in seen_loads.get(net, []):
                            if load.cell.kind in ("comb", "tie"):
                                next_queue.append(load)
            queue = next_queue
        return values

    def instance_constants(self, instance, values):
        return {pin: values.get(net) for pin, net in instance.pins.items()
                if instance.cell.pins.get(pin) == "input"}


_RELEVANT_CACHE = {}


def relevant_inputs(function, constants):
    key = (id(function), tuple(sorted((k, v) for k, v in constants.items() if v is not None
                                      and k in function.names)))
    result = _RELEVANT_CACHE.get(key)
    if result is None:
        result = function.relevant({k: v for k, v in constants.items() if k in function.names})
        _RELEVANT_CACHE[key] = result
    return result


def load_design(netlists, liberties, top, physical=()):
    library = Library(liberties)
    modules = read_verilog(netlists)
    return Design(modules, library, top, physical)


def progress(message):
    print(message, flush=True)


class Tally:
    """Counts the results of a check and ends it with its summary line."""

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, ok, message):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {message}", flush=True)

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        sys.exit(0 if self.failed == 0 and self.passed > 0 else 1)

    def run(self, function):
        # Count a crash as a failure, so a check that stops still ends with
        # its summary and a non-zero exit.
        try:
            function()
        except SystemExit:
            raise
        except Exception as error:
            self.result(False, f"the check stopped: {type(error).__name__}: {error}")
        self.finish()
