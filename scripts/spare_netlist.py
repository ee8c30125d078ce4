#!/usr/bin/env python3
"""Set the spare cell pool aside in a layout netlist and give the used spare flops their registers' names, for an equivalence check."""

import argparse
import bisect
import re
import sys
from collections import defaultdict

SPARE_PREFIX = "spare_"
DATA_PIN = "D"
SCAN_DATA_PIN = "SCD"


class Refused(Exception):
    pass


# LIBERTY
LIBERTY_ITEM = re.compile(
    r'([A-Za-z_]\w*)\s*\(\s*([^()]*?)\s*\)\s*\{'
    r'|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;\n]*?)\s*;'
    r'|(\})')


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.flop = False
        self.sequential = False

    def pins(self, direction):
        return [pin for pin, way in self.direction.items() if way == direction]

    @property
    def is_tie(self):
        outputs = self.pins("output")
        return (not self.pins("input") and len(outputs) == 1
                and self.function.get(outputs[0]) in ("0", "1"))

    @property
    def is_repeater(self):
        inputs, outputs = self.pins("input"), self.pins("output")
        return (not self.sequential and len(inputs) == 1 and len(outputs) == 1
                and re.sub(r"[\s()]", "", self.function.get(outputs[0], "")) in (inputs[0], "!" + inputs[0], inputs[0] + "'"))


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
        stack = []
        for match in LIBERTY_ITEM.finditer(text):
            group, argument, key, value, close = match.groups()
            if close:
                if stack:
                    stack.pop()
                continue
            if group:
                argument = argument.strip('"')
                kinds = [kind for kind, _ in stack]
                if group == "cell" and kinds == ["library"]:
                    cells[argument] = Cell(argument)
                elif kinds[:2] == ["library", "cell"]:
                    cell = cells[stack[1][1]]
                    if group in ("ff", "latch", "statetable") and len(kinds) == 2:
                        cell.sequential = True
                        cell.flop |= group == "ff"
                    elif group in ("pin", "bus") and len(kinds) == 2:
                        cell.direction.setdefault(argument, None)
                stack.append((group, argument))
                continue
            if len(stack) == 3 and stack[0][0] == "library" and stack[1][0] == "cell" and stack[2][0] in ("pin", "bus"):
                cell = cells[stack[1][1]]
                value = value.strip('"').strip()
                if key == "direction":
                    cell.direction[stack[2][1]] = value
                elif key == "function":
                    cell.function[stack[2][1]] = value
    return cells


# VERILOG TOKENS
VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<symbol>[()\[\]{}:;,.])"
    r"|(?P<other>.)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "tri", "supply0", "supply1",
            "parameter", "localparam", "defparam", "generate", "always", "initial", "specify", "function", "task"}


class Token:
    __slots__ = ("kind", "text", "start", "end")

    def __init__(self, kind, text, start, end):
        self.kind, self.text, self.start, self.end = kind, text, start, end


def bare(name):
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def key_text(key):
    name, index = key
    text = verilog_name(name)
    if index is None:
        return text
    return f"{text}[{index}]"


class Reference:
    """One identifier or constant in a pin's connection, with the span of its text."""
    __slots__ = ("name", "select", "constant", "start", "end")

    def __init__(self, name=None, select=None, constant=None, start=0, end=0):
        self.name, self.select, self.constant, self.start, self.end = name, select, constant, start, end


class Instance:
    __slots__ = ("master", "name", "name_token", "pins", "start", "end")

    def __init__(self, master, name, name_token, start, end):
        self.master, self.name, self.name_token = master, name, name_token
        self.pins = {}
        self.start, self.end = start, end


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.lines = [match.start() for match in re.finditer("\n", self.text)]
        self.module = None
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.wires = []
        self.instances = {}
        self.parse()

    def line(self, offset):
        return bisect.bisect_left(self.lines, offset) + 1

    def refuse(self, token, what):
        where = f"{self.path} at its end" if token.kind == "end" else f"{self.path} line {self.line(token.start)}"
        raise Refused(f"{where}: unparsed construct, {what}")

    def tokens(self):
        found = []
        for match in VERILOG_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            found.append(Token(kind, match.group(), match.start(), match.end()))
        found.append(Token("end", "", len(self.text), len(self.text)))
        return found

    def parse(self):
        tokens = self.tokens()
        position = 0

        def peek():
            return tokens[position]

        def take(text=None, kinds=None):
            nonlocal position
            token = peek()
            if token.kind == "end" or (text is not None and token.text != text) or (kinds and token.kind not in kinds):
                self.refuse(token, f"expected {text or ' or '.join(kinds)}, found {token.text or 'the end of the file'!r}")
            position += 1
            return token

        def identifier():
            return take(kinds=("name", "escaped"))

        def number():
            token = take(kinds=("number",))
            if not token.text.isdigit():
                self.refuse(token, f"index {token.text}")
            return int(token.text)

        def optional_range():
            if peek().text == "[":
                take("[")
                high = number()
                take(":")
                low = number()
                take("]")
                return (high, low)
            return None

        def names_until_semicolon():
            names = [bare(identifier().text)]
            while peek().text == ",":
                take(",")
                names.append(bare(identifier().text))
            take(";")
            return names

        def reference():
            token = peek()
            if token.kind == "number":
                take()
                return [Reference(constant=token.text, start=token.start, end=token.end)]
            if token.text == "{":
                take("{")
                parts = reference()
                while peek().text == ",":
                    take(",")
                    parts += reference()
                take("}")
                return parts
            name = identifier()
            select, end = None, name.end
            if peek().text == "[":
                take("[")
                high = number()
                if peek().text == ":":
                    take(":")
                    select = (high, number())
                else:
                    select = high
                end = take("]").end
            return [Reference(name=bare(name.text), select=select, start=name.start, end=end)]

        while peek().kind != "end":
            token = peek()
            if token.text == "module":
                if self.module is not None:
                    self.refuse(token, "a second module")
                take()
                self.module = bare(identifier().text)
                take("(")
                if peek().text != ")":
                    self.port_order.append(bare(identifier().text))
                    while peek().text == ",":
                        take(",")
                        self.port_order.append(bare(identifier().text))
                take(")")
                take(";")
            elif token.text == "endmodule":
                take()
            elif token.text in ("input", "output", "inout"):
                take()
                span = optional_range()
                for name in names_until_semicolon():
                    self.ports[name] = token.text
                    if span:
                        self.ranges[name] = span
            elif token.text == "wire":
                take()
                span = optional_range()
                statement_start = token.start
                names = names_until_semicolon()
                for name in names:
                    if span:
                        self.ranges[name] = span
                self.wires.append((names, statement_start, tokens[position - 1].end))
            elif token.kind in ("name", "escaped") and token.text not in KEYWORDS:
                if self.module is None:
                    self.refuse(token, f"{token.text} outside a module")
                master = take()
                name_token = identifier()
                name = bare(name_token.text)
                if name in self.instances:
                    self.refuse(name_token, f"a second instance named {name}")
                instance = Instance(bare(master.text), name, name_token, master.start, 0)
                take("(")
                while peek().text != ")":
                    take(".")
                    pin = identifier().text
                    take("(")
                    instance.pins[pin] = reference() if peek().text != ")" else []
                    take(")")
                    if peek().text == ",":
                        take(",")
                take(")")
                instance.end = take(";").end
                self.instances[name] = instance
            else:
                self.refuse(token, f"statement beginning with {token.text!r}")
        if self.module is None:
            raise Refused(f"{self.path}: no module found")

    def bits(self, reference):
        """The single-bit nets of one reference: (name, index) pairs, index None for a scalar."""
        if reference.constant is not None:
            return []
        span = self.ranges.get(reference.name)
        if reference.select is None:
            if span is None:
                return [(reference.name, None)]
            high, low = span
            step = -1 if high >= low else 1
            return [(reference.name, i) for i in range(high, low + step, step)]
        if isinstance(reference.select, tuple):
            high, low = reference.select
            step = -1 if high >= low else 1
            return [(reference.name, i) for i in range(high, low + step, step)]
        return [(reference.name, reference.select)]


# CONNECTIONS
class Connections:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        unknown = sorted({instance.master for instance in netlist.instances.values() if instance.master not in cells})
        if unknown:
            raise Refused(f"cells missing from the Liberty files: {', '.join(unknown)}")
        for name, instance in netlist.instances.items():
            cell = cells[instance.master]
            for pin, references in instance.pins.items():
                direction = cell.direction.get(pin)
                if direction not in ("input", "output", "inout"):
                    raise Refused(f"{name} ({instance.master}) has pin {pin}, which its cell does not have")
                for reference in references:
                    for key in netlist.bits(reference):
                        if direction in ("output", "inout"):
                            self.drivers[key].append((name, pin))
                        if direction in ("input", "inout"):
                            self.loads[key].append((name, pin))
        for port, direction in netlist.ports.items():
            for key in netlist.bits(Reference(name=port)):
                if direction in ("input", "inout"):
                    self.drivers[key].append((None, port))
                if direction in ("output", "inout"):
                    self.loads[key].append((None, port))

    def net_bits(self, instance, pin):
        keys = []
        for reference in instance.pins.get(pin, []):
            if reference.constant is not None:
                keys.append(None)
            keys += self.netlist.bits(reference)
        return keys


# SPARE MAP
def read_map(path, netlist, cells):
    registers = {}
    taken = {}
    problems = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2:
            problems.append(f"{path} line {number}: expected a spare instance and a register name, found {line.strip()!r}")
            continue
        spare, register = bare(fields[0]), bare(fields[1])
        instance = netlist.instances.get(spare)
        if spare in registers:
            problems.append(f"{path} line {number}: {spare} is mapped a second time")
        elif register in taken:
            problems.append(f"{path} line {number}: register {register} is mapped a second time, already to {taken[register]}")
        elif instance is None:
            problems.append(f"{path} line {number}: no instance {spare} in the netlist")
        elif not cells[instance.master].flop:
            problems.append(f"{path} line {number}: {spare} is a {instance.master}, not a flop")
        elif not spare.startswith(SPARE_PREFIX):
            problems.append(f"{path} line {number}: {spare} is not a spare flop")
        elif register in netlist.instances:
            problems.append(f"{path} line {number}: the netlist already has an instance named {register}")
        else:
            registers[spare] = register
            taken[register] = spare
    return registers, problems


# CHECKS
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--map", help="lines of 'spare instance' and 'register name' for every spare flop in use")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-out", default="scan_out", help="the output port that ends the scan chains")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        netlist = Netlist(args.netlist)
        connections = Connections(netlist, cells)
    except (Refused, OSError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
    instances = netlist.instances
    problems = []
    registers = {}
    if args.map:
        try:
            registers, problems = read_map(args.map, netlist, cells)
        except OSError as error:
            print(f"FAIL  {error}")
            sys.exit(1)

    def tie_net(key):
        drivers = connections.drivers.get(key, [])
        return (key is not None and len(drivers) == 1 and drivers[0][0] is not None
                and cells[instances[drivers[0][0]].master].is_tie)

    def inputs_tied(instance, pins):
        untied = []
        for pin in pins:
            keys = connections.net_bits(instance, pin)
            if not keys:
                untied.append(f"{pin} unconnected")
            elif not all(tie_net(key) for key in keys):
                untied.append(f"{pin} on {', '.join(key_text(key) if key else 'a constant' for key in keys)}")
        return untied

    def loads_of(instance, pins):
        return [load for pin in pins for key in connections.net_bits(instance, pin) if key for load in connections.loads.get(key, [])]

    def scan_reach(instance, pins):
        """Loads beyond the scan path of the nets on these pins, through buffers and inverters."""
        stray = []
        todo = [key for pin in pins for key in connections.net_bits(instance, pin) if key]
        seen = set()
        while todo:
            key = todo.pop()
            if key in seen:
                continue
            seen.add(key)
            for name, pin in connections.loads.get(key, []):
                if name is None:
                    if pin != args.scan_out:
                        stray.append(f"port {pin}")
                    continue
                load = instances[name]
                cell = cells[load.master]
                if cell.sequential and pin == SCAN_DATA_PIN:
                    continue
                if cell.is_repeater:
                    todo += [bit for output in cell.pins("output") for bit in connections.net_bits(load, output) if bit]
                    continue
                stray.append(f"{name}/{pin}")
        return stray

    # SPARE POOL
    set_aside = defaultdict(list)
    in_use = defaultdict(int)
    open_gates = 0
    bypass = {}
    for name, instance in instances.items():
        cell = cells[instance.master]
        outputs = cell.pins("output")
        inputs = cell.pins("input")
        spare = name.startswith(SPARE_PREFIX)
        if cell.is_tie or name in registers:
            continue
        if spare and cell.flop:
            untied = inputs_tied(instance, [DATA_PIN])
            stray = scan_reach(instance, outputs)
            if untied or stray:
                reasons = [f"{DATA_PIN} is not on a tie net ({untied[0]})"] if untied else []
                if stray:
                    reasons.append(f"its output reaches {', '.join(sorted(stray)[:4])} beyond the scan path")
                hint = "; a flop in use needs a line in the spare map" if untied else ""
                problems.append(f"spare flop {name}: {' and '.join(reasons)}{hint}")
                continue
            set_aside["spare flops"].append(name)
            scan_in = connections.net_bits(instance, SCAN_DATA_PIN)
            for output in outputs:
                for key in connections.net_bits(instance, output):
                    if key and connections.loads.get(key):
                        if len(scan_in) != 1 or scan_in[0] is None:
                            problems.append(f"spare flop {name}: its scan path cannot be closed, {SCAN_DATA_PIN} is not on one net")
                        else:
                            bypass[key] = scan_in[0]
        elif cell.sequential or not inputs or not outputs:
            if spare:
                problems.append(f"spare {name} is a {instance.master}, neither a logic gate nor a flop")
        elif loads_of(instance, outputs):
            if spare:
                in_use["spare gates"] += 1
        elif spare:
            untied = inputs_tied(instance, inputs)
            if untied:
                problems.append(f"spare gate {name} ({instance.master}): output open but input {', '.join(untied)}, not a tie net")
                continue
            set_aside["spare gates"].append(name)
        elif inputs_tied(instance, inputs):
            open_gates += 1
        else:
            set_aside["unused gates"].append(name)

    # MAPPED FLOPS
    for spare, register in registers.items():
        if all(tie_net(key) for key in connections.net_bits(instances[spare], DATA_PIN)):
            problems.append(f"spare flop {spare} is mapped to {register} but its {DATA_PIN} is still tied off")

    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        sys.exit(1)

    # TIE CELLS
    removed = {name for names in set_aside.values() for name in names}

    def live_loads(key):
        return [load for load in connections.loads.get(key, []) if load[0] is None or load[0] not in removed]

    for name, instance in instances.items():
        cell = cells[instance.master]
        if cell.is_tie and not any(live_loads(key) for key in connections.net_bits(instance, cell.pins("output")[0]) if key):
            set_aside["tie cells"].append(name)
    removed |= set(set_aside["tie cells"])

    # SCAN PATH AROUND SPARE FLOPS
    def resolve(key):
        for _ in range(len(bypass) + 1):
            if key not in bypass:
                return key
            key = bypass[key]
        raise Refused(f"the scan path around the spare flops loops at {key_text(key)}")

    try:
        targets = {key: resolve(key) for key in bypass}
    except Refused as error:
        print(f"FAIL  {error}")
        sys.exit(1)

    # REWRITE
    edits = []
    text = netlist.text
    def whole_lines(start, end):
        line_start = text.rfind("\n", 0, start) + 1
        if text[line_start:start].strip():
            line_start = start
        return (line_start, end + 1 if text[end:end + 1] == "\n" else end, "")

    for name in removed:
        edits.append(whole_lines(instances[name].start, instances[name].end))
    for spare, register in registers.items():
        token = instances[spare].name_token
        edits.append((token.start, token.end, verilog_name(register)))
    for name, instance in instances.items():
        if name in removed:
            continue
        for references in instance.pins.values():
            for reference in references:
                keys = netlist.bits(reference)
                hits = [key for key in keys if key in targets]
                if not hits:
                    continue
                if len(keys) != 1:
                    print(f"FAIL  {name} takes {reference.name} as a whole bus, which holds the spare flop output {key_text(hits[0])}")
                    sys.exit(1)
                edits.append((reference.start, reference.end, key_text(targets[keys[0]]).rstrip() + " "))

    # Drop the declarations of nets that only the set-aside cells used.
    used = set()
    for name, instance in instances.items():
        if name in removed:
            continue
        for references in instance.pins.values():
            for reference in references:
                if reference.name:
                    used.add(reference.name)
    for target in targets.values():
        used.add(target[0])
    used |= set(netlist.ports)
    for names, start, end in netlist.wires:
        if all(name not in used for name in names):
            edits.append(whole_lines(start, end))

    edits.sort(reverse=True)
    for (start, end, _), (next_start, _, _) in zip(edits[1:], edits):
        if end > next_start:
            print(f"FAIL  overlapping edits at {netlist.path} line {netlist.line(start)}")
            sys.exit(1)
    pieces = []
    last = len(text)
    for start, end, replacement in edits:
        pieces.append(text[end:last])
        pieces.append(replacement)
        last = start
    pieces.append(text[:last])
    open(args.out, "w").write("".join(reversed(pieces)))

    print(f"renamed: {len(registers)} spare flops to their registers")
    for kind in ("spare gates", "spare flops", "unused gates", "tie cells"):
        print(f"set aside: {len(set_aside[kind])} {kind}")
    print(f"kept: {in_use['spare gates']} spare gates in use, {open_gates} other gates with an open output")


if __name__ == "__main__":
    main()
