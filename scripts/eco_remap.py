#!/usr/bin/env python3
"""Map the logic of an ECO edit file onto the spare cell types, and check the result by random simulation."""

import argparse
import hashlib
import os
import random
import re
import signal
import subprocess
import sys
import time
from collections import Counter, defaultdict

TOP = "eco_cone"


class Failure(Exception):
    pass


# LIBERTY
def groups(text, keyword):
    """Yield (name, body) for every 'keyword (name) { ... }' group at any depth."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % keyword, text):
        depth = 1
        position = match.end()
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_close == -1:
                raise Failure(f"Liberty group {match.group(1)} is not closed")
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        yield match.group(1), text[match.end():position - 1]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    cells = {}
    for name, body in groups(text, "cell"):
        pins = {}
        for pin_name, pin_body in groups(body, "pin"):
            # A scan cell's test_cell group repeats its pins after the real ones.
            if pin_name in pins:
                continue
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin_name] = {
                "direction": direction.group(1) if direction else "input",
                "function": parse_function(function.group(1)) if function else None,
                "clock": bool(re.search(r'\bclock\s*:\s*"?true', pin_body)),
            }
        area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
        cells[name] = {"pins": pins, "area": float(area.group(1)) if area else 0.0, "sequential": sequential}
    return cells


def parse_function(expression):
    """A Liberty function as a tree of ('var', pin), ('const', bit), ('not', a) and (op, a, b)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise Failure(f"unread characters in the Liberty function {expression!r}")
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
            return ("not", primary())
        if token == "(":
            result = disjunction()
            if take() != ")":
                raise Failure(f"unbalanced Liberty function {expression!r}")
        elif token in ("0", "1"):
            result = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            result = ("var", token)
        else:
            raise Failure(f"unread Liberty function {expression!r}")
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = ("xor", result, primary())
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in (")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            result = ("and", result, exclusive())
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = ("or", result, conjunction())
        return result

    tree = disjunction()
    if position != len(tokens):
        raise Failure(f"unread tokens in the Liberty function {expression!r}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def verilog(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~{verilog(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1], names)} {operator} {verilog(tree[2], names)})"


def outputs_of(cell):
    return [pin for pin, description in cell["pins"].items() if description["direction"] == "output"]


def inputs_of(cell):
    return [pin for pin, description in cell["pins"].items() if description["direction"] == "input"]


def is_buffer(cell):
    inputs, outputs = inputs_of(cell), outputs_of(cell)
    return (not cell["sequential"] and len(inputs) == 1 and len(outputs) == 1
            and cell["pins"][outputs[0]]["function"] == ("var", inputs[0]))


# EDIT FILES
BARE_WORD = re.compile(r"^[^\s{}\[\]$\"\\;]+$")
LIST_WORD = re.compile(r"^[^\s{}\"\\]+$")


def split_words(text, pattern):
    """Split a line into words, a braced word (nesting allowed) being one word without its braces."""
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 0
            end = position
            while end < len(text):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            if depth or (end + 1 < len(text) and not text[end + 1].isspace()):
                return None
            words.append(text[position + 1:end])
            position = end + 1
            continue
        end = position
        while end < len(text) and not text[end].isspace():
            end += 1
        if not pattern.match(text[position:end]):
            return None
        words.append(text[position:end])
        position = end
    return words


def net_list(text):
    names = split_words(text, LIST_WORD)
    if names is None or any(not name or not LIST_WORD.match(name) for name in names):
        return None
    return tuple(names)


class Edits:
    def __init__(self, path, text):
        self.path = path
        self.nets = []
        self.cells = {}
        self.sinks = []
        problems = []
        for number, line in enumerate(text.splitlines(), 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            try:
                self.read_line(stripped)
            except Failure as error:
                problems.append(f"{path} line {number}: {error}: {stripped[:100]}")
        if problems:
            raise Failure("\n".join(problems))

    def read_line(self, line):
        words = split_words(line, BARE_WORD)
        if not words:
            raise Failure("unparsed")
        command, arguments = words[0], words[1:]
        if command == "eco_net" and len(arguments) == 1:
            self.nets.append(arguments[0])
        elif command == "eco_cell" and len(arguments) == 3 and arguments[2] in ("logic", "register"):
            name, master, role = arguments
            if name in self.cells:
                raise Failure(f"cell {name} given twice")
            self.cells[name] = {"master": master, "role": role, "pins": {}}
        elif command in ("eco_pin", "eco_sink") and len(arguments) == 4:
            owner, pin, kind, text = arguments
            nets = net_list(text)
            if kind not in ("new", "old", "clock") or not nets or (kind != "old" and len(nets) != 1):
                raise Failure("unparsed")
            if command == "eco_sink":
                self.sinks.append((owner, pin, (kind, nets)))
            elif owner not in self.cells:
                raise Failure(f"pin of {owner} before its eco_cell line")
            elif pin in self.cells[owner]["pins"]:
                raise Failure(f"pin {owner}/{pin} given twice")
            else:
                self.cells[owner]["pins"][pin] = (kind, nets)
        else:
            raise Failure("unparsed")

    def names(self):
        found = set(self.nets) | set(self.cells)
        for cell in self.cells.values():
            for _, nets in cell["pins"].values():
                found.update(nets)
        for owner, _, (_, nets) in self.sinks:
            found.add(owner)
            found.update(nets)
        return found


def reference_text(reference):
    kind, nets = reference
    if kind == "old":
        return "old {" + " ".join("{" + net + "}" for net in nets) + "}"
    return f"{kind} {{{nets[0]}}}"


def write_edits(nets, cells, sinks, source):
    lines = [f"# Generated by scripts/eco_remap.py from {source}, its logic mapped onto spare cell types."]
    lines += [f"eco_net {{{net}}}" for net in nets]
    for name, cell in cells.items():
        lines.append(f"eco_cell {{{name}}} {cell['master']} {cell['role']}")
        for pin, reference in sorted(cell["pins"].items()):
            lines.append(f"eco_pin {{{name}}} {pin} {reference_text(reference)}")
    for owner, pin, reference in sinks:
        lines.append(f"eco_sink {{{owner}}} {pin} {reference_text(reference)}")
    return "\n".join(lines) + "\n"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# THE PATCH AS A NETWORK
class Patch:
    """The logic cells of an edit file with their drivers, inputs and readers."""

    def __init__(self, edits, library):
        self.edits = edits
        self.library = library
        self.driver = {}
        self.register_net = {}
        self.readers = []
        problems = []
        declared = set(edits.nets)
        used = set()
        for name, cell in edits.cells.items():
            view = library.get(cell["master"])
            if view is None:
                problems.append(f"{name}: no Liberty view of {cell['master']}")
                continue
            if (cell["role"] == "register") != view["sequential"]:
                problems.append(f"{name}: {cell['master']} is not a {cell['role']} cell")
                continue
            for pin, (kind, nets) in cell["pins"].items():
                if pin not in view["pins"]:
                    problems.append(f"{name}: {cell['master']} has no pin {pin}")
                    continue
                direction = view["pins"][pin]["direction"]
                if kind == "new":
                    used.add(nets[0])
                    if nets[0] not in declared:
                        problems.append(f"{name}/{pin}: net {nets[0]} has no eco_net line")
                if direction == "output":
                    if kind != "new":
                        problems.append(f"{name}/{pin}: an output must drive a new net")
                    elif nets[0] in self.driver or nets[0] in self.register_net:
                        problems.append(f"net {nets[0]} has two drivers")
                    elif cell["role"] == "logic":
                        self.driver[nets[0]] = (name, pin)
                    else:
                        self.register_net[nets[0]] = (name, pin)
                elif cell["role"] == "logic":
                    if kind == "clock":
                        problems.append(f"{name}/{pin}: a logic cell takes no clock")
                elif kind != "clock":
                    self.readers.append((f"{name}/{pin}", (kind, nets)))
            if cell["role"] == "logic":
                if len(outputs_of(view)) != 1 or view["pins"][outputs_of(view)[0]]["function"] is None:
                    problems.append(f"{name}: {cell['master']} is not a gate of one output")
                for pin in inputs_of(view):
                    if pin not in cell["pins"]:
                        problems.append(f"{name}: input {pin} is not connected")
        for owner, pin, (kind, nets) in edits.sinks:
            self.readers.append((f"{owner}/{pin}", (kind, nets)))
            if kind == "new":
                used.add(nets[0])
                if nets[0] not in declared:
                    problems.append(f"sink {owner}/{pin}: net {nets[0]} has no eco_net line")
        for net in used:
            if net not in self.driver and net not in self.register_net:
                problems.append(f"net {net} has no driver in the edits")
        for net in sorted(declared - used):
            problems.append(f"net {net} is declared but connects nothing")
        if len(declared) != len(edits.nets):
            problems.append("a net is declared twice")
        if problems:
            raise Failure("\n".join(f"{edits.path}: {problem}" for problem in problems))
        self.order = self.sort()

    def source(self, reference):
        """What a pin reads: ('cell', net) inside the logic, or an input key of the cone."""
        kind, nets = reference
        if kind == "old":
            return ("input", ("old", nets))
        if nets[0] in self.driver:
            return ("cell", nets[0])
        return ("input", ("new", nets))

    def sort(self):
        order = []
        state = {}
        for start in sorted(self.driver):
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = "done"
                    order.append(net)
                    continue
                if state.get(net) == "done":
                    continue
                if state.get(net) == "open":
                    raise Failure(f"{self.edits.path}: the logic loops through net {net}")
                state[net] = "open"
                stack.append((net, True))
                name, _ = self.driver[net]
                for pin, reference in self.edits.cells[name]["pins"].items():
                    if pin == self.driver[net][1]:
                        continue
                    kind, found = self.source(reference)
                    if kind == "cell" and state.get(found) != "done":
                        if state.get(found) == "open":
                            raise Failure(f"{self.edits.path}: the logic loops through net {found}")
                        stack.append((found, False))
        return order

    def cone(self):
        """Outputs, the cells behind them in order, and the inputs they read."""
        outputs = sorted({reference[1][0] for _, reference in self.readers
                          if self.source(reference)[0] == "cell"}, key=natural)
        needed = set()
        stack = list(outputs)
        while stack:
            net = stack.pop()
            if net in needed:
                continue
            needed.add(net)
            name, pin = self.driver[net]
            for other, reference in self.edits.cells[name]["pins"].items():
                kind, found = self.source(reference)
                if other != pin and kind == "cell":
                    stack.append(found)
        nets = [net for net in self.order if net in needed]
        inputs = []
        for net in nets:
            name, pin = self.driver[net]
            for other, reference in sorted(self.edits.cells[name]["pins"].items()):
                kind, found = self.source(reference)
                if other != pin and kind == "input" and found not in inputs:
                    inputs.append(found)
        return outputs, nets, inputs

    def values(self, stimulus):
        mask = stimulus.mask
        value = {}
        for net in self.order:
            name, pin = self.driver[net]
            cell = self.edits.cells[name]
            view = self.library[cell["master"]]
            pins = {}
            for other, reference in cell["pins"].items():
                if other == pin:
                    continue
                kind, found = self.source(reference)
                pins[other] = value[found] if kind == "cell" else stimulus.word(found)
            value[net] = evaluate(view["pins"][pin]["function"], pins, mask)
        return value

    def read(self, reference, value, stimulus):
        kind, found = self.source(reference)
        return value[found] if kind == "cell" else stimulus.word(found)

    def depth(self):
        level = {}
        for net in self.order:
            name, pin = self.driver[net]
            level[net] = 1 + max([level[self.source(reference)[1]]
                                  for other, reference in self.edits.cells[name]["pins"].items()
                                  if other != pin and self.source(reference)[0] == "cell"], default=0)
        return max(level.values(), default=0)

    def fanout(self):
        loads = Counter()
        for cell in self.edits.cells.values():
            view = self.library[cell["master"]]
            for pin, (kind, nets) in cell["pins"].items():
                if kind == "new" and view["pins"][pin]["direction"] == "input":
                    loads[nets[0]] += 1
        for _, _, (kind, nets) in self.edits.sinks:
            if kind == "new":
                loads[nets[0]] += 1
        return max((loads[net] for net in self.driver), default=0)

    def area(self):
        return sum(self.library[cell["master"]]["area"] for cell in self.edits.cells.values())


# RANDOM STIMULUS
class Stimulus:
    """One random word for each input of the cone, drawn from its name, so that both cones get the
    same values. The first vector holds every input at 0 and the second at 1."""

    def __init__(self, width):
        self.width = width
        self.mask = (1 << width) - 1
        self.cache = {}

    def word(self, key):
        if key not in self.cache:
            seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
            self.cache[key] = (random.Random(seed).getrandbits(self.width) & ~1 | 2) & self.mask
        return self.cache[key]


# CONE AS VERILOG
def write_cone(patch, path):
    outputs, nets, inputs = patch.cone()
    names = {}
    for index, key in enumerate(inputs, 1):
        names[("input", key)] = f"in_{index}"
    for index, net in enumerate(outputs, 1):
        names[("cell", net)] = f"out_{index}"
    wires = [net for net in nets if ("cell", net) not in names]
    for index, net in enumerate(wires, 1):
        names[("cell", net)] = f"wire_{index}"

    ports = [names[("input", key)] for key in inputs] + [names[("cell", net)] for net in outputs]
    lines = [f"module {TOP} ("]
    lines += [f"    input {names[('input', key)]}," for key in inputs]
    lines += [f"    output {names[('cell', net)]}{',' if index < len(outputs) else ''}"
              for index, net in enumerate(outputs, 1)]
    lines.append(");")
    lines += [f"    wire {names[('cell', net)]};" for net in wires]
    for net in nets:
        name, pin = patch.driver[net]
        cell = patch.edits.cells[name]
        pins = {other: names[patch.source(reference)] for other, reference in cell["pins"].items() if other != pin}
        function = patch.library[cell["master"]]["pins"][pin]["function"]
        lines.append(f"    assign {names[('cell', net)]} = {verilog(function, pins)};")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    ports_by_name = {name: key for key, name in names.items()}
    return outputs, nets, inputs, ports_by_name, ports


# TIMING
def read_timing(path):
    """Arrivals at the sources, required times at the sinks, and a register's two, in ns."""
    timing = {"net": {}, "pin": {}}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        try:
            if len(words) == 3 and words[0] in timing:
                timing[words[0]][words[1]] = float(words[2])
            elif len(words) == 2 and words[0] in ("register_q", "register_d"):
                timing[words[0]] = float(words[1])
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{path} line {number}: unparsed")
    for key in ("register_q", "register_d"):
        if key not in timing:
            raise Failure(f"{path}: no {key} line")
    return timing


def write_cone_sdc(patch, outputs, inputs, ports_by_name, timing, period, path):
    """Input delays at the sources' arrivals and output delays to the sinks' required times,
    against one virtual clock, so that late sources pass few gates."""
    port_of = {key: name for name, key in ports_by_name.items()}
    lines = [f"create_clock -name virtual -period {period}"]
    for key in inputs:
        kind, nets = key
        if kind == "old":
            known = [timing["net"][net] for net in nets if net in timing["net"]]
            if not known:
                raise Failure(f"no arrival for any of {' '.join(nets)}")
            arrival = max(known)
        else:
            arrival = timing["register_q"]
        lines.append(f"set_input_delay -clock virtual {arrival:.4f} [get_ports {port_of[('input', key)]}]")
    for net in outputs:
        required = []
        for reader, reference in patch.readers:
            if patch.source(reference) != ("cell", net):
                continue
            owner = reader.rsplit("/", 1)[0]
            if owner in patch.edits.cells:
                required.append(timing["register_d"])
            elif reader in timing["pin"]:
                required.append(timing["pin"][reader])
            else:
                raise Failure(f"no required time for {reader}")
        delay = period - min(required)
        lines.append(f"set_output_delay -clock virtual {delay:.4f} [get_ports {port_of[('cell', net)]}]")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# MAPPED NETLIST
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    ports = {}
    instances = []
    assigns = []
    module = re.search(r"\bmodule\s+(\S+?)\s*\(", text)
    if not module or module.group(1) != TOP or "endmodule" not in text:
        raise Failure(f"{path}: no module {TOP}")
    body = text[text.index(";", module.end()) + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.match(r"^(input|output|wire)\s+(%s(?:\s*,\s*%s)*)$" % (identifier, identifier), statement)
        if declaration:
            for name in declaration.group(2).split(","):
                if declaration.group(1) != "wire":
                    ports[name.strip().lstrip("\\")] = declaration.group(1)
            continue
        assign = re.match(r"^assign\s+(%s)\s*=\s*(%s|1'b[01])$" % (identifier, identifier), statement)
        if assign:
            assigns.append((assign.group(1).lstrip("\\"), assign.group(2).lstrip("\\")))
            continue
        instance = re.match(r"^(%s)\s+(%s)\s*\((.*)\)$" % (identifier, identifier), statement)
        if instance:
            master, name, pins_text = instance.groups()
            pins = {}
            for part in re.split(r",(?![^(]*\))", pins_text):
                pin = re.match(r"^\s*\.(\w+)\s*\(\s*(%s|1'b[01])?\s*\)\s*$" % identifier, part)
                if not pin:
                    raise Failure(f"{path}: unparsed pin {part.strip()!r} of {name}")
                pins[pin.group(1)] = pin.group(2).lstrip("\\") if pin.group(2) else None
            instances.append((master, name.lstrip("\\"), pins))
            continue
        raise Failure(f"{path}: unparsed netlist statement {statement[:100]!r}")
    return ports, instances, assigns


def remap(netlist, cone_ports, ports_by_name, allowed, library, first_cell, first_net):
    """The mapped cells as logic cells of an edit file, and the readers that move to another net."""
    ports, instances, assigns = netlist
    problems = []
    parent = {}

    # The pool's logic types hold no buffer, and the timed mapping can still put one in to
    # isolate a late reader. Such a buffer is taken as a wire: the timing ECO on the layout
    # buffers that net again with a spare buffer if it needs one.
    assigns = list(assigns)
    kept_instances = []
    wires = 0
    for master, name, pins in instances:
        view = library.get(master)
        if view is not None and is_buffer(view) and master not in allowed:
            (source,), (sink,) = inputs_of(view), outputs_of(view)
            if pins.get(source) and pins.get(sink):
                assigns.append((pins[sink], pins[source]))
                wires += 1
                continue
        kept_instances.append((master, name, pins))
    instances = kept_instances

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in assigns:
        if right.startswith("1'b"):
            problems.append(f"synthesis ties {left} to constant {right[-1]}, and the spare pool has no tie cell")
            continue
        parent[find(left)] = find(right)
    members = defaultdict(list)
    nets = set(ports)
    for _, _, pins in instances:
        nets.update(net for net in pins.values() if net and not net.startswith("1'b"))
    for left, right in assigns:
        nets.update((left, right))
    for net in nets:
        members[find(net)].append(net)

    drivers = defaultdict(list)
    read = set()
    for master, name, pins in instances:
        view = library.get(master)
        if view is None:
            problems.append(f"mapped cell {name} is a {master}, which the Liberty file lacks")
            continue
        for pin, net in pins.items():
            if pin not in view["pins"]:
                problems.append(f"mapped cell {name} has no pin {pin}")
            elif not net or net.startswith("1'b"):
                continue
            elif view["pins"][pin]["direction"] == "output":
                drivers[find(net)].append(name)
            else:
                read.add(find(net))

    reference = {}
    aliases = []
    internal = set()
    for group, names in sorted(members.items(), key=lambda item: sorted(item[1])):
        inputs = sorted(name for name in names if ports.get(name) == "input")
        outputs = sorted((name for name in names if ports.get(name) == "output"), key=natural)
        if len(drivers[group]) + len(inputs) > 1:
            problems.append(f"net {' '.join(sorted(names))} has more than one driver")
            continue
        if inputs:
            _, key = ports_by_name[inputs[0]]
            reference[group] = (key[0], key[1])
            for output in outputs:
                aliases.append((ports_by_name[output][1], reference[group]))
            continue
        if not drivers[group]:
            if outputs or group in read:
                problems.append(f"net {' '.join(sorted(names))} has no driver in the mapped netlist")
            continue
        if outputs:
            kept = ports_by_name[outputs[0]][1]
            reference[group] = ("new", (kept,))
            for output in outputs[1:]:
                aliases.append((ports_by_name[output][1], reference[group]))
        else:
            internal.add(group)
    if sorted(ports) != sorted(cone_ports):
        problems.append("the ports of the mapped netlist differ from the cone's: "
                        + " ".join(sorted(set(ports) ^ set(cone_ports))[:10]))

    # Nets inside the cone are named in the order of their cells.
    cells = {}
    number = first_cell
    fresh = first_net
    for master, name, pins in sorted(instances, key=lambda item: natural(item[1])):
        if master not in allowed:
            problems.append(f"mapped cell {name} is a {master}, not a spare type")
        view = library.get(master)
        if view is None:
            continue
        connected = {}
        for pin in inputs_of(view) + outputs_of(view):
            net = pins.get(pin)
            if net is None or net.startswith("1'b"):
                problems.append(f"mapped cell {name} has {pin} {'open' if net is None else 'tied'}")
                continue
            if find(net) in internal and find(net) not in reference:
                reference[find(net)] = ("new", (f"eco_net_{fresh}",))
                fresh += 1
            if find(net) in reference:
                connected[pin] = reference[find(net)]
        cells[f"eco_cell_{number}"] = {"master": master, "role": "logic", "pins": connected}
        number += 1
    if problems:
        raise Failure("\n".join(problems))
    return cells, dict(aliases), wires


# MAIN
def count(edits):
    return Counter(cell["master"] for cell in edits.cells.values())


def highest(names, stem):
    numbers = [int(match.group(1)) for name in names for match in [re.match(rf"^{stem}_(\d+)$", name)] if match]
    return max(numbers, default=0)


def check(before, after, allowed, patterns):
    """Compare what every reader outside the logic takes in both patches, and the registers and sinks."""
    problems = []
    for name, cell in after.edits.cells.items():
        if cell["role"] == "logic" and cell["master"] not in allowed:
            problems.append(f"{name} is a {cell['master']}, not a spare type")
    def registers(patch):
        return {name: (cell["master"], sorted((pin, reference) for pin, reference in cell["pins"].items()
                                              if reference[0] == "clock"))
                for name, cell in patch.edits.cells.items() if cell["role"] == "register"}

    if registers(before) != registers(after):
        problems.append("the registers or their clocks differ")
    readers_before = dict(before.readers)
    readers_after = dict(after.readers)
    if sorted(readers_before) != sorted(readers_after):
        problems.append("the sinks and register pins differ: "
                        + " ".join(sorted(set(readers_before) ^ set(readers_after))[:10]))
    stimulus = Stimulus(patterns)
    values_before = before.values(stimulus)
    values_after = after.values(stimulus)
    differences = []
    for reader in sorted(set(readers_before) & set(readers_after), key=natural):
        first = before.read(readers_before[reader], values_before, stimulus)
        second = after.read(readers_after[reader], values_after, stimulus)
        if first != second:
            differences.append(f"{reader} differs in {bin(first ^ second).count('1')} of {patterns} vectors")
    return problems + differences, len(readers_before)


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edits", help="the edit file of the ECO")
    parser.add_argument("--liberty", required=True, help="the slow corner's Liberty file of the cells")
    parser.add_argument("--cells", required=True, help="the spare logic types, separated by spaces")
    parser.add_argument("--synthesize", required=True,
                        help="the command that maps $REMAP_SOURCE onto $REMAP_CELLS into $REMAP_NETLIST")
    parser.add_argument("--tcl", required=True, help="the edit file with the logic on spare types")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder for the cone, the netlist and the log")
    parser.add_argument("--timing", help="arrivals and required times from the base layout, for a timed mapping")
    parser.add_argument("--period", type=float, default=7.272, help="the clock period of the timed mapping, ns")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--timeout", type=int, default=300, help="seconds that synthesis may take")
    args = parser.parse_args()

    started = time.monotonic()
    for path in (args.tcl, args.report):
        if os.path.exists(path):
            os.remove(path)
    try:
        report = run(args, started)
    except Failure as error:
        for line in str(error).splitlines():
            print(f"FAIL  {line}")
        sys.exit(1)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


def synthesize(before, before_edits, library, allowed, args):
    """Map the cone, and read the mapped cells back as logic cells of an edit file."""
    # CONE AS A MODULE
    source = os.path.abspath(os.path.join(args.work, "cone.v"))
    netlist_path = os.path.abspath(os.path.join(args.work, "mapped.v"))
    log_path = os.path.join(args.work, "synthesis.log")
    for path in (netlist_path, log_path):
        if os.path.exists(path):
            os.remove(path)
    outputs, cone_nets, inputs, ports_by_name, cone_ports = write_cone(before, source)
    with open(os.path.join(args.work, "ports.txt"), "w") as out:
        for name, (kind, key) in sorted(ports_by_name.items(), key=lambda item: natural(item[0])):
            out.write(f"{name}\t{key if kind == 'cell' else reference_text(key)}\n")
    if not outputs:
        raise Failure(f"{args.edits}: no added net of the logic is read by a sink or a register")

    # TIMING OF THE CONE'S PORTS
    environment = dict(os.environ, REMAP_SOURCE=source, REMAP_TOP=TOP, REMAP_NETLIST=netlist_path,
                       REMAP_CELLS=" ".join(allowed), REMAP_LIBERTY=os.path.abspath(args.liberty))
    environment.pop("REMAP_SDC", None)
    if args.timing:
        sdc_path = os.path.abspath(os.path.join(args.work, "cone.sdc"))
        write_cone_sdc(before, outputs, inputs, ports_by_name, read_timing(args.timing), args.period, sdc_path)
        environment["REMAP_SDC"] = sdc_path

    # SYNTHESIS
    synthesis_started = time.monotonic()
    # The command runs in a session of its own, so that a time-out ends the tool and not only
    # the shell that started it.
    with open(log_path, "w") as log:
        process = subprocess.Popen(args.synthesize, shell=True, env=environment, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"synthesis ran past {args.timeout} s (log {log_path})")
    synthesis_time = time.monotonic() - synthesis_started
    if status != 0 or not os.path.exists(netlist_path):
        tail = open(log_path).read().splitlines()[-15:]
        raise Failure("\n".join([f"synthesis failed with status {status} (log {log_path})"] + tail))

    # BACK INTO EDITS
    names = before_edits.names()
    mapped, aliases, wires = remap(read_netlist(netlist_path), cone_ports, ports_by_name, set(allowed), library,
                                   highest(names, "eco_cell") + 1, highest(names, "eco_net") + 1)
    for name in mapped:
        if name in names:
            raise Failure(f"new cell name {name} is already used in {args.edits}")
    return mapped, aliases, inputs, outputs, cone_nets, synthesis_time, wires


def run(args, started):
    library = read_liberty(args.liberty)
    allowed = args.cells.split()
    for master in allowed:
        view = library.get(master)
        if view is None:
            raise Failure(f"spare type {master} is not in {args.liberty}")
        if view["sequential"] or len(outputs_of(view)) != 1:
            raise Failure(f"spare type {master} is not a gate of one output")
    if args.patterns < 64:
        raise Failure("at least 64 patterns are needed")

    # PATCH
    before_edits = Edits(args.edits, open(args.edits).read())
    before = Patch(before_edits, library)
    os.makedirs(args.work, exist_ok=True)
    if before.driver:
        mapped, aliases, inputs, outputs, cone_nets, synthesis_time, wires = synthesize(
            before, before_edits, library, allowed, args)
    else:
        mapped, aliases, inputs, outputs, cone_nets, synthesis_time, wires = {}, {}, [], [], [], 0.0, 0

    # NEW EDITS
    def moved(reference):
        kind, nets = reference
        if kind == "new" and nets[0] in aliases:
            return aliases[nets[0]]
        return reference

    cells = {}
    for name, cell in sorted(before_edits.cells.items(), key=lambda item: natural(item[0])):
        if cell["role"] == "register":
            cells[name] = dict(cell, pins={pin: moved(reference) for pin, reference in cell["pins"].items()})
    cells.update(mapped)
    sinks = [(owner, pin, moved(reference)) for owner, pin, reference in before_edits.sinks]
    used = set()
    for cell in cells.values():
        used.update(nets[0] for kind, nets in cell["pins"].values() if kind == "new")
    used.update(reference[1][0] for _, _, reference in sinks if reference[0] == "new")
    names = before_edits.names()
    for net in used:
        if net.startswith("eco_net_") and net not in before_edits.nets and net in names:
            raise Failure(f"new net name {net} is already used in {args.edits}")
    text = write_edits(sorted(used, key=natural), cells, sinks, os.path.basename(args.edits))

    # CHECK
    after = Patch(Edits(args.tcl, text), library)
    problems, reader_count = check(before, after, set(allowed), args.patterns)
    if problems:
        rejected_path = os.path.join(args.work, "edits_rejected.tcl")
        with open(rejected_path, "w") as out:
            out.write(text)
        raise Failure("\n".join(problems + [f"the rejected edits are in {rejected_path}"]))
    temporary = args.tcl + ".new"
    with open(temporary, "w") as out:
        out.write(text)
    os.replace(temporary, args.tcl)

    # REPORT
    counts_before = count(before_edits)
    counts_after = count(after.edits)
    registers = sum(1 for cell in before_edits.cells.values() if cell["role"] == "register")
    masters = sorted(set(counts_before) | set(counts_after))
    rows = [(master, counts_before[master], counts_after[master]) for master in masters]
    rows.append(("all cells", sum(counts_before.values()), sum(counts_after.values())))
    rows.append(("area of all cells (um2)", f"{before.area():.1f}", f"{after.area():.1f}"))
    rows.append(("logic levels, deepest", before.depth(), after.depth()))
    rows.append(("largest fan-out of an added net", before.fanout(), after.fanout()))
    dropped = len(before.driver) - len(cone_nets)
    report = [f"Spare cell mapping of {args.edits}", ""]
    report.append(f"spare logic types: {' '.join(allowed)}")
    report.append("synthesis goal: " + (f"timed against {args.timing} at {args.period} ns" if args.timing
                                        else "area, no timing constraint") + ", no buffers")
    report.append(f"cone: {len(inputs)} inputs ({sum(1 for key in inputs if key[0] == 'old')} existing functions and "
                  f"{sum(1 for key in inputs if key[0] == 'new')} outputs of added registers), {len(outputs)} outputs, "
                  f"{len(cone_nets)} logic cells")
    if dropped:
        report.append(f"logic cells that no output reads, left out: {dropped}")
    report.append(f"registers kept as they were: {registers}")
    if wires:
        report.append(f"buffers of the mapping taken as wires: {wires}")
    for net, reference in sorted(aliases.items()):
        report.append(f"the readers of {net} take {reference_text(reference)[:100]}, which carries the same function")
    report.append("")
    report += table(rows, ("cell type", "before", "after"))
    report.append("")
    report.append(f"check: {args.patterns} random vectors at {reader_count} sinks and register pins, "
                  f"no difference; every logic cell a spare type")
    report.append(f"time: synthesis {synthesis_time:.1f} s, whole run {time.monotonic() - started:.1f} s")
    return report


if __name__ == "__main__":
    main()
