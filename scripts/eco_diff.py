#!/usr/bin/env python3
"""Find the logic that a functional ECO must add to the routed titlis_lac netlist."""

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

import numpy

CONST0 = "<const0>"
CONST1 = "<const1>"



# LIBERTY
def blocks(text, keyword):
    """Yield (name, body) for every 'keyword (name) { ... }' group at any depth."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % keyword, text):
        depth = 1
        position = match.end()
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        yield match.group(1), text[match.end():position - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in blocks(text, "cell"):
            pins = {}
            for bus_name, bus_body in blocks(body, "bus"):
                direction = re.search(r'direction\s*:\s*"?(\w+)', bus_body).group(1)
                pins[bus_name] = {"direction": direction, "function": None, "bus": True}
            for pin_name, pin_body in blocks(body, "pin"):
                if pin_name in pins:
                    continue
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                clock = re.search(r'clock\s*:\s*"?true', pin_body)
                pins[pin_name] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                    "clock": bool(clock),
                }
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(expression):
    """Turn a Liberty function into Python source over the names of the input pins."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", expression)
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
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(expression)
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    source = disjunction()
    if position != len(tokens):
        raise ValueError(f"unread tokens in {expression!r}")
    return source


# NETLIST
def split_names(text):
    return [name.strip() for name in re.split(r",(?![^{]*\})", text) if name.strip()]


def normalise(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.read_statement(statement)

    @staticmethod
    def statements(body):
        statement = []
        for token in re.finditer(r"\\\S+\s|[^;\\]+|;", body):
            if token.group(0) == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(token.group(0))

    def read_statement(self, statement):
        if not statement:
            return
        declaration = re.match(r"(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                               statement, re.S)
        if declaration:
            kind, _, msb, lsb, names = declaration.groups()
            for name in split_names(names):
                name = normalise(name)
                if msb is not None:
                    self.widths[name] = (int(msb), int(lsb))
                if kind != "wire":
                    self.ports[name] = kind
            return
        assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assignment:
            left = self.bits(assignment.group(1))
            right = self.bits(assignment.group(2))
            for target, source in zip(left, right):
                self.aliases[target] = source
            return
        instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise ValueError(f"unread netlist statement: {statement[:120]}")
        master, name, pins = instance.groups()
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", pins):
            bits = self.bits(pin.group(2))
            if len(bits) == 1:
                connections[pin.group(1)] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin.group(1)}[{index}]"] = bit
        self.instances[normalise(name)] = (master, connections)

    def bits(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            result = []
            for part in split_names(text[1:-1]):
                result += self.bits(part)
            return result
        constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", text)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
            return [CONST1 if value >> bit & 1 else CONST0 for bit in reversed(range(width))]
        if text.startswith("\\"):
            return [normalise(text)]
        ranged = re.match(r"(.*)\[(\d+):(\d+)\]$", text)
        if ranged:
            base, msb, lsb = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{base}[{bit}]" for bit in range(msb, lsb + step, step)]
        if text in self.widths:
            msb, lsb = self.widths[text]
            step = -1 if msb >= lsb else 1
            return [f"{text}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [text]

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


# STIMULUS
class Stimulus:
    """Random values of the sources, the same for a source of either netlist.

    The bits of one register, port or macro output are drawn together as a word. Besides
    uniform words, some patterns give zero, all ones or a value next to either, which turn
    on the wide decodes of counters and pointers that uniform patterns almost never reach.
    """

    def __init__(self, width, keys):
        self.width = width
        self.mask = (1 << width) - 1
        self.words = defaultdict(int)
        for key in keys:
            word, index = self.split(key)
            self.words[word] = max(self.words[word], index + 1)
        self.cache = {}

    @staticmethod
    def split(key):
        match = re.match(r"(.*)\[(\d+)\](.*)$", key)
        if not match:
            return key, 0
        return match.group(1) + "[]" + match.group(3), int(match.group(2))

    def word(self, word):
        if word in self.cache:
            return self.cache[word]
        size = self.words.get(word, 1)
        seed = int.from_bytes(hashlib.sha256(word.encode()).digest()[:8], "little")
        generator = numpy.random.default_rng(seed)
        mode = generator.choice(5, size=self.width, p=(0.55, 0.12, 0.12, 0.11, 0.10))
        small = generator.integers(0, 4, size=self.width)
        values = generator.random((self.width, size)) < 0.5
        near = ((small[:, None] >> numpy.minimum(numpy.arange(size), 62)[None, :]) & 1).astype(bool)
        values[mode == 1] = False
        values[mode == 2] = True
        values[mode == 3] = near[mode == 3]
        values[mode == 4] = ~near[mode == 4]
        packed = [int.from_bytes(numpy.packbits(values[:, index], bitorder="little").tobytes(), "little")
                  & self.mask for index in range(size)]
        self.cache[word] = packed
        return packed

    def bits(self, key):
        word, index = self.split(key)
        return self.word(word)[index]


# SIGNATURES
class Signatures:
    """Random simulation of the combinational logic between registers, ports and macros."""

    def __init__(self, netlist, cells, stimulus, held):
        self.netlist = netlist
        self.stimulus = stimulus
        width = stimulus.width
        self.cells = cells
        self.mask = (1 << width) - 1
        self.width = width
        self.held = held
        self.driver = {}
        self.loads = defaultdict(list)
        self.value = {}
        self.kind = {}
        self.compiled = {}
        for name, (master, pins) in netlist.instances.items():
            if master not in cells:
                raise ValueError(f"no Liberty view of {master} ({name})")
            for pin, net in pins.items():
                net = netlist.resolve(net)
                base = pin.split("[")[0]
                direction = cells[master]["pins"].get(base, {}).get("direction")
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        self.evaluate()

    def random(self, key):
        return self.stimulus.bits(key)

    def source(self, net):
        if net == CONST0:
            return 0, "constant"
        if net == CONST1:
            return self.mask, "constant"
        port = self.netlist.ports.get(net)
        if port == "input" or (net not in self.driver and port is None and net.split("[")[0] in self.netlist.ports):
            if net in self.held:
                return (self.mask if self.held[net] else 0), "constant"
            return self.random("port:" + net), "port"
        return None

    def evaluate(self):
        sys.setrecursionlimit(100000)
        for net in list(self.driver) + list(self.loads):
            self.signature(net)

    def signature(self, net):
        net = self.netlist.resolve(net)
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            found = self.source(current)
            if found is not None:
                self.value[current], self.kind[current] = found
                stack.pop()
                continue
            if current not in self.driver:
                self.value[current], self.kind[current] = self.random("floating:" + current), "floating"
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            function = cell["pins"][pin.split("[")[0]].get("function")
            if cell["sequential"] or function is None or "IQ" in function or "int_" in function:
                key = f"reg:{name}"
                if function and function.startswith("IQN"):
                    self.value[current] = self.mask ^ self.random(key)
                elif function and function.startswith("IQ"):
                    self.value[current] = self.random(key)
                else:
                    self.value[current] = self.random(f"{key}:{pin}")
                self.kind[current] = "sequential"
                stack.pop()
                continue
            inputs = {}
            waiting = False
            for input_pin, input_net in pins.items():
                if cell["pins"].get(input_pin.split("[")[0], {}).get("direction") != "input":
                    continue
                input_net = self.netlist.resolve(input_net)
                if input_net not in self.value:
                    stack.append(input_net)
                    waiting = True
                else:
                    inputs[input_pin] = self.value[input_net]
            if waiting:
                if len(stack) > 200000:
                    raise ValueError("combinational loop near " + current)
                continue
            code = self.compiled.get((master, pin))
            if code is None:
                code = compile(compile_function(function), master, "eval")
                self.compiled[(master, pin)] = code
            self.value[current] = eval(code, {"MASK": self.mask}, {"v": inputs}) & self.mask
            self.kind[current] = "tie" if not inputs else "logic"
            stack.pop()
        return self.value[net]


# DIFFERENCE
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the routed netlist")
    parser.add_argument("--new", required=True, help="the synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both")
    parser.add_argument("--scan-twin", action="append", default=[], help="PLAIN=SCAN register masters")
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="output ports that scan adds after synthesis, not compared")
    parser.add_argument("--spare", action="append", default=[],
                        help="instances of the spare pool, which the new netlist lacks (fnmatch pattern)")
    parser.add_argument("--patterns", type=int, default=32768)
    parser.add_argument("--tcl", required=True, help="the edits, for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    twins = dict(item.split("=") for item in args.scan_twin)

    base = Netlist(args.base)
    new = Netlist(args.new)
    keys = []
    for netlist in (base, new):
        keys += ["port:" + bit for port in netlist.ports for bit in netlist.bits(port)]
        keys += ["reg:" + name for name in netlist.instances]
        keys += [f"reg:{name}:{pin}" for name, (_, pins) in netlist.instances.items() for pin in pins]
    stimulus = Stimulus(args.patterns, keys)
    base_signatures = Signatures(base, cells, stimulus, held)
    new_signatures = Signatures(new, cells, stimulus, held)

    # Existing nets by signature. A constant matches only a tie cell's net, because logic that
    # random patterns never turn on is not a constant.
    by_signature = defaultdict(list)
    for net, value in base_signatures.value.items():
        kind = base_signatures.kind[net]
        if value in (0, base_signatures.mask) and kind not in ("tie", "constant"):
            continue
        if net in (CONST0, CONST1):
            continue
        if net not in base_signatures.driver and base.ports.get(net.split("[")[0]) != "input":
            continue
        by_signature[value].append(net)

    def is_sink(master, pin):
        cell = cells[master]
        description = cell["pins"].get(pin.split("[")[0], {})
        if description.get("direction") != "input" or description.get("clock"):
            return False
        return cell["sequential"] or not any(
            p.get("direction") == "output" and p.get("function") for p in cell["pins"].values())

    report = []
    edits = []
    mapped = {}
    added = {}
    added_registers = []
    counter = [0]

    def reference(net):
        """The existing nets that carry a new net's function, or the new net that the ECO adds."""
        net = new.resolve(net)
        if net in mapped:
            return mapped[net]
        value = new_signatures.value[net]
        kind = new_signatures.kind[net]
        constant = value in (0, new_signatures.mask)
        if value in by_signature and (not constant or kind in ("tie", "constant")):
            candidates = by_signature[value]
            mapped[net] = ("old", candidates)
            return mapped[net]
        if net not in new_signatures.driver:
            raise SystemExit(f"ECO: {net} has no driver in the new netlist and no match in the old one")
        name, pin = new_signatures.driver[net]
        master, pins = new.instances[name]
        counter[0] += 1
        new_net = f"eco_net_{counter[0]}"
        mapped[net] = ("new", new_net)
        cell = cells[master]
        if cell["sequential"] and name in base.instances:
            raise SystemExit(f"ECO: register {name} is in both netlists, but its output {pin} has changed")
        if name not in added:
            # Registers keep their names, which equivalence pairs them by. Gate names of the
            # two netlists are unrelated, so a copied gate gets a new one.
            if cell["sequential"]:
                added_registers.append(name)
                added[name] = (twins.get(master, master), {}, name)
            else:
                added[name] = (master, {}, f"eco_cell_{len(added) + 1}")
            for input_pin, input_net in pins.items():
                direction = cell["pins"].get(input_pin.split("[")[0], {})
                if direction.get("direction") == "input" and not direction.get("clock"):
                    added[name][1][input_pin] = reference(input_net)
                elif direction.get("clock"):
                    added[name][1][input_pin] = ("clock", new.resolve(input_net))
        added[name][1][pin] = ("new", new_net)
        return mapped[net]

    # Copies of a clock gate that the clock tree put into other slices of the floorplan, named
    # after the gate with the band, slice and copy number. Each copy takes the gate's inputs.
    copies = defaultdict(list)
    for name, (master, _) in base.instances.items():
        match = re.match(r"(.+)_(south|channel|north)_\d+_\d+$", name)
        if match and match.group(1) in new.instances and new.instances[match.group(1)][0] == master:
            copies[match.group(1)].append(name)

    # Every register, macro and clock gate input that the new netlist computes differently
    changed = []
    for name, (master, pins) in sorted(new.instances.items()):
        for pin, net in sorted(pins.items()):
            if not is_sink(master, pin):
                continue
            value = new_signatures.value[new.resolve(net)]
            for target in [name] + sorted(copies[name]):
                if target not in base.instances:
                    continue
                base_master, base_pins = base.instances[target]
                if pin not in base_pins:
                    raise SystemExit(f"ECO: {target} has no pin {pin} in the routed netlist")
                if base_signatures.value[base.resolve(base_pins[pin])] == value:
                    continue
                changed.append((target, pin, reference(net)))
    for port, direction in sorted(new.ports.items()):
        if direction != "output" or port in args.inserted_port:
            continue
        for net in new.bits(port):
            if new_signatures.value[new.resolve(net)] != base_signatures.value[base.resolve(net)]:
                raise SystemExit(f"ECO: output {net} changes; the pin map is frozen and this script drives no port")

    copied = {copy for names in copies.values() for copy in names}
    missing = sorted(set(base.instances) - set(new.instances) - copied)
    removed_registers = [name for name in missing if cells[base.instances[name][0]]["sequential"]
                         and "dllrq" not in base.instances[name][0]
                         and not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.spare)]

    # Edits for the layout script
    def text(ref):
        kind, value = ref
        if kind == "old":
            return "old {" + " ".join("{" + net + "}" for net in value) + "}"
        if kind == "clock":
            return "clock {" + value + "}"
        return "new {" + value + "}"

    nets = sorted({ref[1] for _, (_, pins, _) in added.items() for ref in pins.values() if ref[0] == "new"})
    for net in nets:
        edits.append(f"eco_net {{{net}}}")
    for name, (master, pins, cell_name) in sorted(added.items(), key=lambda item: item[1][2]):
        role = "register" if name in added_registers else "logic"
        edits.append(f"eco_cell {{{cell_name}}} {master} {role}")
        for pin, ref in sorted(pins.items()):
            edits.append(f"eco_pin {{{cell_name}}} {pin} {text(ref)}")
    for name, pin, ref in changed:
        edits.append(f"eco_sink {{{name}}} {pin} {text(ref)}")
    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_diff.py from the routed and the resynthesized netlists.\n")
        out.write("\n".join(edits) + "\n")

    report.append(f"changed inputs of registers, macros and gates: {len(changed)}")
    for name, pin, ref in changed:
        report.append(f"  {name}/{pin} <- {text(ref)[:100]}")
    report.append(f"cells added: {len(added)} ({len(added_registers)} registers)")
    for name, (master, _, cell_name) in sorted(added.items(), key=lambda item: item[1][2]):
        report.append(f"  {cell_name} {master} (from {name})")
    report.append(f"registers of the routed netlist missing from the new one: {len(removed_registers)}")
    for name in removed_registers:
        report.append(f"  {name}")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report[:3]) + f"\ncells added: {len(added)}")
    if removed_registers:
        raise SystemExit("ECO: the new netlist drops registers, which this script does not remove")


if __name__ == "__main__":
    main()
