#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import random
import re
import sys
import time

# Blocks of patterns, in which a leaf is 1 with a chance of 1/2, 1/8, 7/8,
# 1/32 and 31/32: the number of random words drawn and how they are joined.
# Wide decodes (an address equal to zero, say) are hit in the biased blocks,
# rarely in the even one. In the last block each register word, port or
# macro output is all 0 in a quarter of the patterns and all 1 in another,
# and even in the rest. A biased block sets all leaves alike, so it misses a
# wide decode that is wanted together with flags of the other value, such as
# an empty FIFO level with a tagged write.
BIASES = ((1, "and"), (3, "and"), (3, "or"), (5, "and"), (5, "or"), (1, "word"))


def fail(message):
    sys.exit(f"FAIL {message}")


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LIBERTY FUNCTIONS
# Liberty binds ! and ' first, then ^, then * & and a space, then + and |.
# The expression becomes Python with every operator in parentheses.
class Function:
    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'^*&+|()])")

    def __init__(self, text, where):
        self.where = where
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                fail(f"{where}: cannot read function {text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
        self.index = 0
        self.names = set()
        self.python = self.parse_or()
        if self.index != len(self.tokens):
            fail(f"{where}: cannot read function {text!r}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return "(~" + self.parse_unary() + ")"
        token = self.take()
        if token == "(":
            inner = self.parse_or()
            if self.take() != ")":
                fail(f"{self.where}: unbalanced parentheses")
        elif token == "1":
            inner = "mask"
        elif token == "0":
            inner = "0"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            self.names.add(token)
            inner = f"v[{token!r}]"
        else:
            fail(f"{self.where}: unexpected {token!r} in a function")
        while self.peek() == "'":
            self.take()
            inner = "(~" + inner + ")"
        return inner

    def compile(self):
        if not hasattr(self, "code"):
            self.code = eval(f"lambda v, mask: ({self.python}) & mask")
        return self.code


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}           # pin -> Function or None
        self.clocks = set()
        self.state = None           # (variable, inverted variable, next state)
        self.next_state = None
        self.sequential = False


LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{', re.M)
LIBERTY_ITEM = re.compile(
    r'([A-Za-z_]\w*)\s*\(([^(){}]*)\)\s*\{'                  # group
    r'|(\})'                                                  # end of group
    r'|([A-Za-z_]\w*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*);',    # attribute
    re.S)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        headers = list(LIBERTY_CELL.finditer(text))
        for number, header in enumerate(headers):
            name = header.group(1)
            if name not in wanted or name in cells:
                continue
            end = headers[number + 1].start() if number + 1 < len(headers) else len(text)
            cells[name] = parse_cell(name, text[header.end():end], path)
    return cells


def parse_cell(name, body, path):
    cell = Cell(name)
    stack = []
    pins = {}
    for match in LIBERTY_ITEM.finditer(body):
        group, arguments, close, attribute, value = match.groups()
        if group:
            stack.append((group, arguments.strip().strip('"')))
            if group in ("pin", "bus"):
                pins[stack[-1][1]] = {}
            elif group == "ff":
                variables = [word.strip().strip('"') for word in arguments.split(",")]
                cell.state = [variables[0], variables[1], None]
                cell.sequential = True
            elif group in ("latch", "statetable"):
                cell.sequential = True
        elif close:
            if not stack:
                break
            stack.pop()
        elif stack and attribute:
            value = value.strip().strip('"')
            owner = stack[-1]
            if owner[0] in ("pin", "bus") and len(stack) == 1:
                pins[owner[1]][attribute] = value
            elif owner[0] == "ff" and attribute == "next_state":
                cell.state[2] = value
        if attribute == "clock_gating_integrated_cell" and not stack:
            cell.sequential = True
    for pin, attributes in pins.items():
        direction = attributes.get("direction")
        if direction == "input":
            cell.inputs.add(pin)
            if attributes.get("clock") == "true":
                cell.clocks.add(pin)
        elif direction == "output":
            function = attributes.get("function")
            cell.outputs[pin] = Function(function, f"{path}: {name}/{pin}") if function else None
        elif direction not in (None, "internal"):
            fail(f"{path}: {name}/{pin} has direction {direction}")
    if cell.state and cell.state[2]:
        cell.next_state = Function(cell.state[2], f"{path}: {name} next_state").compile()
    return cell


# NETLIST
VERILOG_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#])")


def tokenize(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot read {text[position:position + 40].strip()!r}")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def plain(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = {}         # name -> (master, {pin: [bits, most significant first]})
        self.assigns = []
        try:
            self.read(tokenize(path))
        except IndexError:
            self.error("ends in the middle of a statement")

    def error(self, message):
        fail(f"{self.path}: {message}")

    def read(self, tokens):
        index = 0
        modules = 0

        def expect(token):
            nonlocal index
            if tokens[index] != token:
                self.error(f"'{token}' expected, '{tokens[index]}' found after {' '.join(tokens[max(0, index - 6):index])}")
            index += 1

        def range_at():
            nonlocal index
            if tokens[index] != "[":
                return None
            high, low = int(tokens[index + 1]), int(tokens[index + 3])
            expect("[")
            index += 1
            expect(":")
            index += 1
            expect("]")
            return high, low

        def expression():
            nonlocal index
            token = tokens[index]
            if token == "{":
                index += 1
                bits = []
                while tokens[index] != "}":
                    bits += expression()
                    if tokens[index] == ",":
                        index += 1
                index += 1
                return bits
            if "'" in token:
                index += 1
                width, value = token.split("'")
                digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
                digits = digits.zfill(int(width))[-int(width):]
                return [f"1'b{digit}" for digit in digits]
            name = plain(token)
            index += 1
            if tokens[index] == "[":
                bit = int(tokens[index + 1])
                if tokens[index + 2] == ":":
                    high, low = bit, int(tokens[index + 3])
                    index += 5
                    step = -1 if high >= low else 1
                    return [f"{name}[{value}]" for value in range(high, low + step, step)]
                index += 3
                return [f"{name}[{bit}]"]
            return self.bits(name)

        while index < len(tokens):
            token = tokens[index]
            if token == "module":
                modules += 1
                if modules > 1:
                    self.error("holds more than one module, and a flat netlist is expected")
                while tokens[index] != ";":
                    index += 1
                index += 1
            elif token == "endmodule":
                index += 1
            elif token in ("input", "output", "inout", "wire"):
                if token == "inout":
                    self.error("has an inout port")
                index += 1
                span = range_at()
                while True:
                    name = plain(tokens[index])
                    index += 1
                    if span:
                        self.ranges[name] = span
                    if token == "input":
                        self.inputs += self.bits(name)
                    elif token == "output":
                        self.outputs += self.bits(name)
                    if tokens[index] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
            elif token == "assign":
                index += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    self.error(f"assign of {len(right)} bits to {len(left)}")
                self.assigns += zip(left, right)
            elif re.match(r"[A-Za-z_\\]", token):
                master = token
                name = plain(tokens[index + 1])
                index += 2
                expect("(")
                pins = {}
                while tokens[index] != ")":
                    expect(".")
                    pin = tokens[index]
                    index += 1
                    expect("(")
                    pins[pin] = expression() if tokens[index] != ")" else []
                    expect(")")
                    if tokens[index] == ",":
                        index += 1
                expect(")")
                expect(";")
                if name in self.instances:
                    self.error(f"instance {name} appears twice")
                self.instances[name] = (master, pins)
            else:
                self.error(f"cannot read '{token}' after {' '.join(tokens[max(0, index - 6):index])}")
        if modules != 1:
            self.error("holds no module")

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{value}]" for value in range(high, low + step, step)]


# SIMULATION
# Leaves take the same values on both sides: ports by name, registers by
# instance name (the state is the value last taken at D), outputs of other
# sequential cells and of macros by instance and pin. Every end, meaning an
# input of a register, clock gate or macro other than its clock, and every
# output port, gets the vector of its values.
class Patterns:
    def __init__(self, count, seed):
        self.block = count // len(BIASES)
        self.width = self.block * len(BIASES)
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.cache = {}

    def word(self, draws, join, rng):
        value = rng.getrandbits(self.block)
        for _ in range(draws - 1):
            other = rng.getrandbits(self.block)
            value = value & other if join == "and" else value | other
        return value

    # A bit of a word, with the word's own draw of all 0 and all 1
    def word_bit(self, key, rng):
        word = re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", key))
        shared = random.Random(f"{self.seed}:word:{word}")
        fixed = shared.getrandbits(self.block)
        ones = fixed & shared.getrandbits(self.block)
        return (rng.getrandbits(self.block) & ~fixed) | ones

    def leaf(self, key):
        if key not in self.cache:
            rng = random.Random(f"{self.seed}:{key}")
            value = 0
            for number, (draws, join) in enumerate(BIASES):
                bits = self.word_bit(key, rng) if join == "word" else self.word(draws, join, rng)
                value |= bits << (number * self.block)
            self.cache[key] = value
        return self.cache[key]


def simulate(netlist, cells, patterns, constants):
    mask = patterns.mask
    drivers = {}

    def drive(net, source):
        if net in drivers:
            fail(f"{netlist.path}: net {net} has two drivers")
        drivers[net] = source

    for bit in netlist.inputs:
        port = bit.split("[")[0]
        value = constants.get(bit, constants.get(port))
        drive(bit, ("value", patterns.leaf("port " + bit) if value is None else (mask if value else 0)))

    ends = {}
    gates = []
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            fail(f"{netlist.path}: no Liberty cell {master} (instance {name})")
        for pin in pins:
            if pin not in cell.inputs and pin not in cell.outputs:
                fail(f"{netlist.path}: {master} has no pin {pin} (instance {name})")
        if not cell.sequential and all(cell.outputs.values()) and cell.outputs:
            gates.append((name, cell, pins))
            for pin in cell.outputs:
                for net in pins.get(pin, []):
                    drive(net, ("gate", name))
            continue

        # Registers, clock gates and macros
        state = None
        if cell.next_state:
            taken = patterns.leaf("register " + name)
            values = {pin: 0 for pin in cell.inputs}
            values["D"] = taken
            first = cell.next_state(values, mask)
            state = {cell.state[0]: first, cell.state[1]: ~first & mask}
        for pin, function in cell.outputs.items():
            bits = pins.get(pin, [])
            for offset, net in enumerate(reversed(bits)):
                label = pin if len(bits) == 1 else f"{pin}[{offset}]"
                if state is not None and function is not None:
                    value = function.compile()(state, mask)
                else:
                    value = patterns.leaf(f"output {name}/{label}")
                drive(net, ("value", value))
        for pin in cell.inputs - cell.clocks:
            bits = pins.get(pin, [])
            for offset, net in enumerate(reversed(bits)):
                label = pin if len(bits) == 1 else f"{pin}[{offset}]"
                ends[f"{name}/{label}"] = net

    for left, right in netlist.assigns:
        drive(left, ("net", right))

    values = {"1'b0": 0, "1'b1": mask}
    compiled = {}
    gate_by_name = {name: (cell, pins) for name, cell, pins in gates}

    def value_of(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = drivers.get(current)
            if source is None:
                fail(f"{netlist.path}: net {current} is read but has no driver")
            kind, payload = source
            if kind == "value":
                values[current] = payload
                stack.pop()
                continue
            if kind == "net":
                if payload in values:
                    values[current] = values[payload]
                    stack.pop()
                else:
                    stack.append(payload)
                continue
            cell, pins = gate_by_name[payload]
            missing = [bit for pin in cell.inputs for bit in pins.get(pin, []) if bit not in values]
            if missing:
                if len(stack) > 4 * len(drivers):
                    fail(f"{netlist.path}: a loop of gates runs through {current}")
                stack += missing
                continue
            inputs = {}
            for pin in cell.inputs:
                bits = pins.get(pin)
                if not bits:
                    fail(f"{netlist.path}: input {pin} of {payload} is not connected")
                inputs[pin] = values[bits[0]]
            for pin, function in cell.outputs.items():
                key = (cell.name, pin)
                if key not in compiled:
                    compiled[key] = function.compile()
                for bit in pins.get(pin, []):
                    values[bit] = compiled[key](inputs, mask)
            stack.pop()
        return values[net]

    result = {}
    for end, net in ends.items():
        result[end] = value_of(net)
    for bit in netlist.outputs:
        result["port " + bit] = value_of(bit)
    return result


def main():
    parser = argparse.ArgumentParser(description="List the ends (register, clock gate and macro inputs, output ports) "
                                     "whose fan-in differs between two flat netlists.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=0 or PORT=1")
    parser.add_argument("--ignore", action="append", default=[], help="end pattern left out, such as 'port scan_out*'")
    parser.add_argument("--patterns", type=int, default=245760)
    parser.add_argument("--seed", default="dlc")
    parser.add_argument("--expect", help="file of the ends that must differ, one a line, and no others")
    parser.add_argument("--report")
    args = parser.parse_args()

    start = time.time()
    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"--constant {item}: write PORT=0 or PORT=1")
        constants[name] = int(value)

    netlists = [Netlist(args.old), Netlist(args.new)]
    masters = {master for netlist in netlists for master, _ in netlist.instances.values()}
    cells = read_liberty(args.liberty, masters)
    patterns = Patterns(args.patterns, args.seed)
    old, new = (simulate(netlist, cells, patterns, constants) for netlist in netlists)

    def kept(end):
        return not any(fnmatch.fnmatchcase(end, pattern) for pattern in args.ignore)

    # A pin that only one side's master has (the scan pins of a flop that
    # became a scan flop) is no end of its own. An instance that only one
    # side has is.
    def owner(end):
        return end if end.startswith("port ") else end.rsplit("/", 1)[0]

    common = sorted(end for end in old.keys() & new.keys() if kept(end))
    differ = [end for end in common if old[end] != new[end]]
    owners = [{owner(end) for end in side} for side in (old, new)]
    only_old = sorted(end for end in old.keys() - new.keys() if kept(end) and owner(end) not in owners[1])
    only_new = sorted(end for end in new.keys() - old.keys() if kept(end) and owner(end) not in owners[0])

    lines = [
        f"old {args.old}: {len(netlists[0].instances)} instances, {len(old)} ends",
        f"new {args.new}: {len(netlists[1].instances)} instances, {len(new)} ends",
        f"{len(common)} ends compared on {patterns.width} patterns, {len(differ)} differ, "
        f"{len(only_old)} only in old, {len(only_new)} only in new, {time.time() - start:.0f} s",
    ]
    for end in differ:
        ones = bin(old[end] ^ new[end]).count("1")
        lines.append(f"differ    {end}  ({ones} of {patterns.width} patterns)")
    lines += [f"only old  {end}" for end in only_old]
    lines += [f"only new  {end}" for end in only_new]
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    print(text, end="")

    if args.expect:
        expected = set()
        for line in read_text(args.expect).splitlines():
            line = line.split("#")[0].strip()
            if line:
                expected.add(line)
        found = set(differ) | set(only_old) | set(only_new)
        if found != expected:
            for end in sorted(found - expected):
                print(f"unexpected  {end}")
            for end in sorted(expected - found):
                print(f"missing     {end}")
            fail(f"the changed ends are not those of {args.expect}")
        print(f"PASS exactly the {len(expected)} ends of {args.expect} differ")


if __name__ == "__main__":
    main()
