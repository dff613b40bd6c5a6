#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import gzip
import hashlib
import itertools
import re
import subprocess
import sys

import numpy

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
MACRO = re.compile(r"^fakeregfile")
BUFFERS = re.compile(r"^(BUF|HB)")
KEPT = re.compile(r"^(TAPCELL|TIE|FILLER|DECAP)")
# the clock and scan pins are not compared, since only the layout has scan and a clock tree
UNCOMPARED_PINS = {"CLK", "SI", "SE"}
UNCOMPARED_PORTS = re.compile(r"^scan_out\[")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", re.S)


def database_name(word):
    word = word.strip()
    if word.startswith("\\"):
        return word[1:].rstrip().replace("[", "\\[").replace("]", "\\]")
    return word


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


def flavour(master):
    return master.rsplit("_", 1)[-1]


class Library:
    def __init__(self, paths, dont_use):
        self.functions = collections.defaultdict(dict)
        self.directions = collections.defaultdict(dict)
        self.areas = {}
        self.stateful = set()
        for path in paths:
            self.read(path)
        self.dont_use = dont_use
        self.compiled = {}
        self.tables = None

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                if cell is None:
                    continue
                if re.match(r"^\s*(ff|latch|memory|statetable)\s*\(", line):
                    self.stateful.add(cell)
                    continue
                match = re.match(r"^\s*area\s*:\s*([\d.]+)", line)
                if match and pin is None:
                    self.areas[cell] = float(match.group(1))
                    continue
                match = re.match(r"^\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"^\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin:
                    self.directions[cell][pin] = match.group(1).upper()
                    continue
                match = re.match(r"^\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    self.functions[cell][pin] = match.group(1)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            if pin not in self.functions.get(master, {}):
                raise SystemExit(f"no function for {master}/{pin}")
            text = self.functions[master][pin]
            if text.strip() in ("0", "1"):
                constant = text.strip()
                self.compiled[key] = ([], lambda values, mask, constant=constant: mask if constant == "1" else 0)
            else:
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
                code = compile(f"({expression}) & mask", text, "eval")
                self.compiled[key] = (names, lambda values, mask, code=code: eval(code, {}, dict(values, mask=mask)))
        return self.compiled[key]

    def usable(self, master):
        return not any(fnmatch.fnmatchcase(master, pattern) for pattern in self.dont_use)

    def truth_table(self, master, pin, order):
        names, evaluate = self.function(master, pin)
        width = 1 << len(order)
        values = {}
        for position, name in enumerate(order):
            values[name] = sum(1 << row for row in range(width) if row >> position & 1)
        return evaluate({name: values[name] for name in names}, (1 << width) - 1)

    def single_output_cells(self):
        if self.tables is None:
            self.tables = collections.defaultdict(list)
            for master, pins in self.functions.items():
                if master in self.stateful or not self.usable(master) or KEPT.match(master):
                    continue
                outputs = [pin for pin in pins if self.directions[master].get(pin) == "OUTPUT"]
                if len(outputs) != 1:
                    continue
                inputs = sorted(pin for pin, direction in self.directions[master].items() if direction == "INPUT")
                if len(inputs) > 5:
                    continue
                self.tables[len(inputs)].append((master, outputs[0], inputs))
        return self.tables

    # the smallest usable cell of the flavour of `like` that computes the table of `count` inputs, with the
    # pin given to each input
    def match(self, table, count, like):
        best = None
        for master, output, inputs in self.single_output_cells().get(count, []):
            if flavour(master) != flavour(like):
                continue
            for order in itertools.permutations(inputs):
                if self.truth_table(master, output, list(order)) == table:
                    area = self.areas.get(master, 1e9)
                    if best is None or area < best[0]:
                        best = (area, master, output, list(order))
                    break
        return None if best is None else best[1:]


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.instances = {}
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(set)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            if not statement.strip():
                continue
            match = DECLARATION.match(statement)
            if match:
                kind, high, low, names = match.groups()
                if kind == "wire":
                    continue
                for name in names.split(","):
                    name = database_name(name)
                    if high is None:
                        self.ports[name] = kind
                    else:
                        for index in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                            self.ports[f"{name}[{index}]"] = kind
                continue
            if re.match(r"^\s*assign\b", statement):
                raise SystemExit(f"{path}: assign statements are not handled")
            match = STATEMENT.match(statement)
            if not match:
                raise SystemExit(f"{path}: unread statement {statement.strip()[:120]!r}")
            master, name, pins_text = match.groups()
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            name = database_name(name)
            pins = {}
            for pin, expression in PIN.findall(pins_text):
                if expression.startswith("{"):
                    nets = [database_name(part) for part in expression.strip("{} ").split(",")]
                    for position, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - position}]"] = net
                elif expression:
                    pins[pin] = database_name(expression)
            self.instances[name] = [master, {}]
            for pin, net in pins.items():
                self.connect(name, pin, net)

    def direction(self, master, pin):
        directions = self.library.directions.get(master, {})
        if pin in directions:
            return directions[pin]
        base = pin.split("[")[0]
        if base in directions:
            return directions[base]
        if MACRO.match(master):
            return "OUTPUT" if base.endswith("_out") else "INPUT"
        raise SystemExit(f"{self.path}: no direction for {master}/{pin}")

    def connect(self, name, pin, net):
        master, pins = self.instances[name]
        if pin in pins:
            self.disconnect(name, pin)
        pins[pin] = net
        if self.direction(master, pin) == "OUTPUT":
            if net in self.driver:
                raise SystemExit(f"{self.path}: net {net} gets a second driver {name}/{pin}")
            self.driver[net] = (name, pin)
        else:
            self.loads[net].add((name, pin))

    def disconnect(self, name, pin):
        master, pins = self.instances[name]
        net = pins.pop(pin)
        if self.driver.get(net) == (name, pin):
            del self.driver[net]
        self.loads[net].discard((name, pin))
        return net

    def add(self, name, master):
        if name in self.instances:
            raise SystemExit(f"instance {name} exists")
        self.instances[name] = [master, {}]

    def remove(self, name):
        for pin in list(self.instances[name][1]):
            self.disconnect(name, pin)
        del self.instances[name]

    def is_leaf(self, name):
        master = self.instances[name][0]
        return master in self.library.stateful or bool(SEQUENTIAL.match(master)) or bool(MACRO.match(master))

    def inputs(self, name):
        master, pins = self.instances[name]
        return sorted((pin, net) for pin, net in pins.items() if self.direction(master, pin) == "INPUT")

    def outputs(self, name):
        master, pins = self.instances[name]
        return sorted((pin, net) for pin, net in pins.items() if self.direction(master, pin) == "OUTPUT")

    def used(self, net):
        return bool(self.loads.get(net)) or self.ports.get(net) == "output"


# the name that a start point of the cones has in every netlist, or None for logic
def leaf_key(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None:
        if netlist.ports.get(net) == "input":
            return f"port {net}"
        return f"undriven {netlist.path} {net}"
    name, pin = driver
    master = netlist.instances[name][0]
    if MACRO.match(master):
        return f"macro {name} {pin}"
    if netlist.is_leaf(name):
        return f"register {register_name(name)} {pin}"
    return None


# random values of the start points, the same for every netlist; blocks of 64 patterns are biased towards 0 or
# 1 in turn, so that wide and-trees and or-trees switch too
class Patterns:
    BIASES = (0.5, 0.5, 0.5, 0.5, 0.9, 0.1, 0.97, 0.03, 0.99, 0.01, 0.995, 0.005)

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.cache = {}
        self.forced = {}

    def value(self, key):
        if key in self.forced:
            return self.forced[key]
        if key not in self.cache:
            digest = hashlib.sha256(f"{self.seed} {key}".encode()).digest()
            generator = numpy.random.default_rng(list(digest))
            blocks = self.width // 64
            biases = numpy.repeat([self.BIASES[(index + digest[0]) % len(self.BIASES)] for index in range(blocks)], 64)
            bits = generator.random(self.width) < biases
            self.cache[key] = int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")
        return self.cache[key]


def simulate(netlist, patterns):
    values = {}
    order = list(netlist.driver) + [net for net, kind in netlist.ports.items() if kind == "input"]
    for start in order:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            key = leaf_key(netlist, net)
            if key is not None:
                values[net] = patterns.value(key)
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            master, pins = netlist.instances[name]
            names, evaluate = netlist.library.function(master, pin)
            missing = [input_pin for input_pin in names if input_pin not in pins]
            if missing:
                raise SystemExit(f"{netlist.path}: {name} leaves {missing} open")
            waiting = [pins[input_pin] for input_pin in names if pins[input_pin] not in values]
            if waiting:
                if len(stack) > 4 * len(netlist.instances) + 16:
                    raise SystemExit(f"{netlist.path}: combinational loop through {net}")
                stack.extend(waiting)
                continue
            values[net] = evaluate({input_pin: values[pins[input_pin]] for input_pin in names}, patterns.mask)
            stack.pop()
    return values


def endpoints(netlist):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if not netlist.is_leaf(name):
            continue
        macro = bool(MACRO.match(master))
        for pin, net in netlist.inputs(name):
            if pin in UNCOMPARED_PINS:
                continue
            key = f"macro {name} {pin}" if macro else f"register {register_name(name)} {pin}"
            found[key] = (name, pin, net)
    for port, kind in netlist.ports.items():
        if kind == "output" and not UNCOMPARED_PORTS.match(port):
            found[f"port {port}"] = ("port", port, port)
    return found


def degenerate(value, patterns, least):
    ones = bin(value).count("1")
    return ones < least or patterns.width - ones < least


def compare(routed, new, patterns):
    routed_values = simulate(routed, patterns)
    new_values = simulate(new, patterns)
    routed_ends = endpoints(routed)
    new_ends = endpoints(new)
    changed = sorted(key for key in set(routed_ends) & set(new_ends)
                     if routed_values.get(routed_ends[key][2]) != new_values.get(new_ends[key][2]))
    return routed_values, new_values, routed_ends, new_ends, changed


# a Liberty function as an SMT-LIB term over the nets on the cell's pins
def smt_expression(text, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return f"(not {factor()})"
        if token == "(":
            inner = expression()
            take()
            return inner
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return pins[token]

    def term():
        result = factor()
        while peek() in ("*", "^"):
            operator = "and" if take() == "*" else "xor"
            result = f"({operator} {result} {factor()})"
        return result

    def expression():
        result = term()
        while peek() == "+":
            take()
            result = f"(or {result} {term()})"
        return result

    return expression()


def exact_differences(routed, new, keys, routed_ends, new_ends, solver, limit_s):
    pairs = [(routed_ends[key][2], new_ends[key][2]) for key in keys]
    return [key for key, differs in zip(keys, differing_pairs(routed, new, pairs, solver, limit_s)) if differs]


# for each pair of a routed net and a new net, whether their functions differ
def differing_pairs(routed, new, pairs, solver, limit_s):
    if not pairs:
        return []
    lines = ["(set-logic QF_UF)"]
    variables = {}
    defined = {}

    def symbol(netlist, tag, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in defined:
                stack.pop()
                continue
            key = leaf_key(netlist, current)
            if key is not None:
                if key not in variables:
                    variables[key] = f"v{len(variables)}"
                    lines.append(f"(declare-const {variables[key]} Bool)")
                defined[(tag, current)] = variables[key]
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.instances[name]
            names, _ = netlist.library.function(master, pin)
            waiting = [pins[input_pin] for input_pin in names if (tag, pins[input_pin]) not in defined]
            if waiting:
                stack.extend(waiting)
                continue
            term = smt_expression(netlist.library.functions[master][pin],
                                  {input_pin: defined[(tag, pins[input_pin])] for input_pin in names})
            label = f"{tag}{len(defined)}"
            lines.append(f"(define-fun {label} () Bool {term})")
            defined[(tag, current)] = label
            stack.pop()
        return defined[(tag, net)]

    for routed_net, new_net in pairs:
        left = symbol(routed, "r", routed_net)
        right = symbol(new, "n", new_net)
        lines.append(f"(push 1)(assert (not (= {left} {right})))(check-sat)(pop 1)")
    result = subprocess.run([solver, "-in", f"-T:{limit_s}"], input="\n".join(lines) + "\n", capture_output=True,
                            text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
        raise SystemExit(f"the solver gave no answer for every net: {result.stdout[-500:]} {result.stderr[-500:]}")
    return [answer == "sat" for answer in answers]


def fanout_ends(netlist, nets, ends):
    by_pin = {(name, pin): key for key, (name, pin, net) in ends.items()}
    found = set()
    seen = set()
    work = list(nets)
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if ("port", net) in by_pin:
            found.add(by_pin[("port", net)])
        for name, pin in netlist.loads.get(net, ()):
            if (name, pin) in by_pin:
                found.add(by_pin[(name, pin)])
            elif not netlist.is_leaf(name):
                work.extend(output for _, output in netlist.outputs(name))
    return found


# edits of the routed netlist, kept in order as the layout script applies them
class Editor:
    def __init__(self, routed, library, prefix):
        self.routed = routed
        self.library = library
        self.prefix = prefix
        self.operations = []
        self.count = 0
        self.added = set()
        self.removed = set()
        self.clock_cells = self.clock_network()
        self.original_loads = {net: len(loads) for net, loads in routed.loads.items()}

    # a routed net that gained many loads gives the new ones a buffer of their own, so that the
    # routed paths through it keep their load
    def isolate(self, least, master):
        buffers = 0
        for net, loads in sorted(self.routed.loads.items()):
            driver = self.routed.driver.get(net)
            if driver is not None and driver[0] in self.added or net.startswith(self.prefix):
                continue
            if len(loads) - self.original_loads.get(net, 0) < least:
                continue
            new_loads = sorted((name, pin) for name, pin in loads if name in self.added)
            if len(new_loads) < least:
                continue
            buffer = self.new_cell(master, new_loads[0][0])
            output = self.new_net()
            self.connect(buffer, "A", net)
            self.connect(buffer, "Y", output)
            for name, pin in new_loads:
                self.connect(name, pin, output)
            buffers += 1
        return buffers

    def clock_network(self):
        found = set()
        work = []
        for name, (master, pins) in self.routed.instances.items():
            if self.routed.is_leaf(name):
                for pin, net in pins.items():
                    if pin == "CLK" or "clk" in pin:
                        work.append(net)
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.routed.driver.get(net)
            if driver is None or self.routed.is_leaf(driver[0]):
                continue
            found.add(driver[0])
            work.extend(net for _, net in self.routed.inputs(driver[0]))
        return found

    def name(self, kind=""):
        self.count += 1
        return f"{self.prefix}{kind}{self.count}"

    def new_net(self):
        net = self.name("n")
        self.operations.append(f"net {net}")
        return net

    def new_cell(self, master, near):
        name = self.name()
        self.routed.add(name, master)
        self.added.add(name)
        self.operations.append(f"cell {name} {master} {near}")
        return name

    def connect(self, name, pin, net):
        self.routed.connect(name, pin, net)
        self.operations.append(f"connect {name} {pin} {net}")

    def remove(self, name):
        self.routed.remove(name)
        if name in self.added:
            self.added.discard(name)
        else:
            self.removed.add(name)
        self.operations.append(f"remove {name}")

    def tie(self, value, load, pin):
        like = self.routed.instances[load][0]
        master = f"TIE{'HI' if value else 'LO'}x1_ASAP7_75t_{flavour(like) if '_ASAP7_75t_' in like else 'L'}"
        cell = self.new_cell(master, load)
        net = self.new_net()
        self.connect(cell, "H" if value else "L", net)
        self.connect(load, pin, net)

    def sweep(self, nets):
        work = list(nets)
        while work:
            net = work.pop()
            if self.routed.used(net):
                continue
            driver = self.routed.driver.get(net)
            if driver is None:
                continue
            name = driver[0]
            master = self.routed.instances[name][0]
            if name in self.clock_cells or KEPT.match(master) or MACRO.match(master):
                continue
            if self.routed.is_leaf(name):
                continue
            if any(self.routed.used(output) for _, output in self.routed.outputs(name)):
                continue
            inputs = [input_net for _, input_net in self.routed.inputs(name)]
            self.remove(name)
            work.extend(inputs)

    # loads of a register output that carry the scan chain: scan inputs, and buffers that lead only to scan
    # inputs or to a scan output
    def scan_loads(self, net):
        found = []
        for name, pin in sorted(self.routed.loads.get(net, ())):
            if pin == "SI":
                found.append((name, pin))
            elif BUFFERS.match(self.routed.instances[name][0]):
                output = self.routed.outputs(name)[0][1]
                loads = self.routed.loads.get(output, set())
                if UNCOMPARED_PORTS.match(output) and not loads:
                    found.append((name, pin))
                elif loads and len(self.scan_loads(output)) == len(loads):
                    found.append((name, pin))
        return found

    # stitches the register out of its chain, gives its functional loads the constant that it held, and
    # removes it
    def remove_register(self, name, value):
        pins = self.routed.instances[name][1]
        output = pins["QN"]
        chain_input = pins.get("SI")
        for load, pin in self.scan_loads(output):
            self.connect(load, pin, chain_input)
        for load, pin in sorted(self.routed.loads.get(output, ())):
            self.constant(load, pin, 1 - value)
        data = pins.get("D")
        self.remove(name)
        if data:
            self.sweep([data])

    def constant(self, name, pin, value):
        master = self.routed.instances[name][0]
        if self.routed.is_leaf(name) or name in self.clock_cells or len(self.routed.outputs(name)) != 1:
            self.tie(value, name, pin)
            return
        output_pin, output = self.routed.outputs(name)[0]
        inputs = [input_pin for input_pin, _ in self.routed.inputs(name) if input_pin != pin]
        names, _ = self.library.function(master, output_pin)
        order = [pin] + inputs
        table = self.library.truth_table(master, output_pin, order)
        rows = 1 << len(inputs)
        reduced = sum(1 << row for row in range(rows) if table >> (row * 2 + value) & 1)
        everything = (1 << rows) - 1
        old_input = self.routed.disconnect(name, pin)
        self.operations.append(f"disconnect {name} {pin}")
        self.sweep([old_input])
        if reduced in (0, everything):
            if self.routed.ports.get(output) == "output":
                self.replace(name, output, f"TIE{'HI' if reduced else 'LO'}x1_{flavour(master)}", {})
                return
            for load, load_pin in sorted(self.routed.loads.get(output, ())):
                self.constant(load, load_pin, 1 if reduced else 0)
            self.sweep([output])
            return

        # the inputs that still matter, and the table over them alone
        support = []
        for position, input_pin in enumerate(inputs):
            if any((reduced >> row & 1) != (reduced >> (row | 1 << position) & 1) for row in range(rows)
                   if not row >> position & 1):
                support.append(position)
        table = 0
        for row in range(1 << len(support)):
            full = sum(1 << support[index] for index in range(len(support)) if row >> index & 1)
            table |= (reduced >> full & 1) << row
        kept = [inputs[position] for position in support]
        nets = self.routed.instances[name][1]
        if len(kept) == 1 and table == 0b10 and self.routed.ports.get(output) != "output" \
                and nets[kept[0]] not in self.routed.ports:
            source = nets[kept[0]]
            for load, load_pin in sorted(self.routed.loads.get(output, ())):
                self.connect(load, load_pin, source)
            self.sweep([output])
            return
        found = self.library.match(table, len(kept), master)
        if found is None:
            self.tie(value, name, pin)
            return
        replacement, replacement_output, order = found
        connections = {replacement_pin: nets[input_pin] for replacement_pin, input_pin in zip(order, kept)}
        self.replace(name, output, replacement, connections, replacement_output)

    def replace(self, name, output, master, connections, output_pin=None):
        if output_pin is None:
            output_pin = "H" if master.startswith("TIEHI") else "L"
        inputs = [net for _, net in self.routed.inputs(name)]
        self.remove(name)
        cell = self.new_cell(master, name)
        for pin, net in sorted(connections.items()):
            self.connect(cell, pin, net)
        self.connect(cell, output_pin, output)
        self.sweep(inputs)


# new cells for the changed cones, reusing routed nets of equal function
class Copier:
    def __init__(self, editor, new, new_values, routed_values, patterns, least, excluded=()):
        self.editor = editor
        self.routed = editor.routed
        self.new = new
        self.new_values = new_values
        self.patterns = patterns
        self.least = least
        self.by_value = {}
        for net, value in routed_values.items():
            if net not in self.routed.driver and self.routed.ports.get(net) != "input":
                continue
            driver = self.routed.driver.get(net)
            if driver and driver[0] in editor.clock_cells:
                continue
            if leaf_key(self.routed, net) is None and (net in excluded or degenerate(value, patterns, least)):
                continue
            best = self.by_value.get(value)
            if best is None or self.rank(net) < self.rank(best):
                self.by_value[value] = net
        self.made = {}
        self.cells = {}
        self.reused = set()

    def rank(self, net):
        # a start point's own net first, then a logic gate's, then a buffer's
        if leaf_key(self.routed, net) is not None:
            return 0
        driver = self.routed.driver.get(net)
        return 2 if BUFFERS.match(self.routed.instances[driver[0]][0]) else 1

    # the routed net that carries the new net's function, made where there is none
    def net(self, new_net, near):
        stack = [new_net]
        while stack:
            net = stack[-1]
            if net in self.made:
                stack.pop()
                continue
            value = self.new_values[net]
            key = leaf_key(self.new, net)
            routed = self.by_value.get(value)
            if routed is not None:
                self.made[net] = routed
                self.reused.add(routed)
                stack.pop()
                continue
            if key is not None:
                raise SystemExit(f"start point {key} of the new cones has no net in the routed netlist")
            name, pin = self.new.driver[net]
            waiting = [input_net for _, input_net in self.new.inputs(name) if input_net not in self.made]
            if waiting:
                stack.extend(waiting)
                continue
            master = self.new.instances[name][0]
            if name not in self.cells:
                cell = self.editor.new_cell(master, near)
                self.cells[name] = cell
                for input_pin, input_net in self.new.inputs(name):
                    self.editor.connect(cell, input_pin, self.made[input_net])
            made = self.editor.new_net()
            self.editor.connect(self.cells[name], pin, made)
            self.made[net] = made
            stack.pop()
        return self.made[new_net]


# the scan flops of each chain in order, from scan_in[k] through buffers and inverters to scan_out[k]
def trace_chains(netlist, count):
    chains = []
    for index in range(count):
        net = f"scan_in[{index}]"
        flops = []
        while net != f"scan_out[{index}]":
            found = None
            work = [(net, 0)]
            while work and found is None:
                current, depth = work.pop(0)
                if current == f"scan_out[{index}]":
                    found = ("end", current)
                    break
                for name, pin in sorted(netlist.loads.get(current, ())):
                    if pin == "SI":
                        found = ("flop", name)
                        break
                    master = netlist.instances[name][0]
                    if depth < 16 and re.match(r"^(BUF|HB|INV)", master):
                        work.append((netlist.outputs(name)[0][1], depth + 1))
            if found is None:
                raise SystemExit(f"chain {index} ends after {len(flops)} flops at net {net}")
            if found[0] == "end":
                break
            flops.append(found[1])
            if len(flops) > len(netlist.instances):
                raise SystemExit(f"chain {index} loops")
            net = netlist.instances[found[1]][1]["QN"]
        chains.append(flops)
    return chains


def write_stitch_report(path, netlist, chains, plan):
    domains = {}
    for line in open(plan):
        words = line.split()
        domains[int(words[1])] = words[2]
    with open(path, "w") as file:
        for index, flops in enumerate(chains):
            edge = "fall" if netlist.instances[flops[0]][0].startswith("SDFL") else "rise"
            file.write(f"chain {index} {domains[index]} {len(flops)} {edge} {flops[0]} {flops[-1]}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed sources")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--dont-use", default="")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--least", type=int, default=8,
                        help="fewest patterns that must give each value before a net is reused")
    parser.add_argument("--isolate", type=int, default=4,
                        help="new loads on a reused net from which they get a buffer of their own")
    parser.add_argument("--buffer", default="BUFx4_ASAP7_75t_L")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--solver-limit", type=int, default=600, help="seconds")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--stitch-report", required=True, help="the chains of the routed netlist")
    parser.add_argument("--stitch-out", required=True, help="the chains of the patched netlist")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.liberty, arguments.dont_use.split())
    routed = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    patterns = Patterns(arguments.width, arguments.seed)
    routed_values, new_values, routed_ends, new_ends, changed = compare(routed, new, patterns)
    first_changed = list(changed)
    removed_keys = sorted(set(routed_ends) - set(new_ends))
    added_keys = sorted(set(new_ends) - set(routed_ends))
    if added_keys:
        raise SystemExit(f"added start or end points are not handled: {added_keys[:5]}")
    removed_registers = sorted({routed_ends[key][0] for key in removed_keys if key.startswith("register ")})
    if any(not key.startswith("register ") for key in removed_keys):
        raise SystemExit(f"removed ports or macro pins are not handled: {removed_keys[:5]}")
    editor = Editor(routed, library, arguments.prefix)

    # removed registers: a register that the new sources drop is taken to hold 0, where that
    # leaves every unchanged end point as it is; its loads then fold the constant
    for name in removed_registers:
        patterns.forced[f"register {register_name(name)} QN"] = patterns.mask
    forced_values = simulate(routed, patterns)
    broken = [key for key in set(routed_ends) & set(new_ends) if key not in changed
              and forced_values.get(routed_ends[key][2]) != routed_values.get(routed_ends[key][2])]
    patterns.forced.clear()
    if broken:
        raise SystemExit(f"removed registers held at 0 change {len(broken)} unchanged end points: {broken[:5]}")
    candidates = sorted(set(changed) | fanout_ends(routed, [routed.instances[name][1]["QN"] for name in removed_registers],
                                                   routed_ends) & set(new_ends))
    for name in removed_registers:
        editor.remove_register(name, 0)
    routed_values, new_values, routed_ends, new_ends, changed = compare(routed, new, patterns)

    # the patterns can miss a difference that few states show, so the end points that the
    # change can reach are proved as well
    missed = exact_differences(routed, new, [key for key in candidates if key not in changed], routed_ends, new_ends,
                               arguments.solver, arguments.solver_limit)
    changed = sorted(set(changed) | set(missed))
    folded = len(first_changed) - len(changed)

    # the cones still changed are copied from the new netlist; a reused net whose function is
    # equal only on the patterns is left out and the cones are copied again
    excluded = set()
    rounds = 0
    while True:
        rounds += 1
        routed_values = simulate(routed, patterns)
        copier = Copier(editor, new, new_values, routed_values, patterns, arguments.least, excluded)
        for key in changed:
            name, pin, _ = routed_ends[key]
            if name == "port":
                raise SystemExit(f"changed output port {pin} is not handled")
            old_net = routed.instances[name][1][pin]
            editor.connect(name, pin, copier.net(new_ends[key][2], name))
            editor.sweep([old_net])
        pairs = [(routed_net, new_net) for new_net, routed_net in copier.made.items()
                 if routed_net in copier.reused and leaf_key(routed, routed_net) is None]
        wrong = {routed_net for (routed_net, _), differs in
                 zip(pairs, differing_pairs(routed, new, pairs, arguments.solver, arguments.solver_limit)) if differs}
        if not wrong:
            break
        if rounds == 4:
            raise SystemExit(f"reused nets still differ after {rounds} rounds: {sorted(wrong)[:5]}")
        excluded |= wrong

    routed_ends = endpoints(routed)
    still = exact_differences(routed, new, candidates, routed_ends, new_ends, arguments.solver, arguments.solver_limit)
    if still:
        raise SystemExit(f"patched end points still differ: {still[:5]}")

    isolated = editor.isolate(arguments.isolate, arguments.buffer)

    # every end point must now agree with the new netlist
    routed_values, new_values, routed_ends, new_ends, left = compare(routed, new, patterns)
    degenerate_ends = sorted(key for key in set(routed_ends) & set(new_ends)
                             if degenerate(new_values.get(new_ends[key][2], 0), patterns, arguments.least)
                             and leaf_key(new, new_ends[key][2]) is None and new.driver.get(new_ends[key][2]))

    chains = trace_chains(routed, arguments.chains)
    write_stitch_report(arguments.stitch_out, routed, chains, arguments.stitch_report)

    with open(arguments.patch, "w") as file:
        for operation in editor.operations:
            file.write(operation + "\n")

    with open(arguments.report, "w") as file:
        file.write(f"patterns {arguments.width}\n")
        file.write(f"end_points {len(routed_ends)}\n")
        file.write(f"end_points_changed {len(first_changed)}\n")
        file.write(f"end_points_folded {folded}\n")
        file.write(f"end_points_copied {len(changed)}\n")
        file.write(f"end_points_proved {len(candidates)}\n")
        file.write(f"end_points_missed_by_patterns {len(missed)}\n")
        file.write(f"copy_rounds {rounds}\n")
        file.write(f"nets_not_reused {len(excluded)}\n")
        file.write(f"end_points_left {len(left)}\n")
        file.write(f"end_points_rarely_switching {len(degenerate_ends)}\n")
        file.write(f"registers_removed {len(removed_registers)}\n")
        file.write(f"cells_added {len(editor.added)}\n")
        file.write(f"cells_removed {len(editor.removed)}\n")
        file.write(f"nets_reused {len(copier.reused)}\n")
        file.write(f"nets_isolated {isolated}\n")
        for key in first_changed:
            file.write(f"changed {key}{' copied' if key in changed else ' folded'}\n")
        for name in removed_registers:
            file.write(f"removed_register {name}\n")
        for name in sorted(editor.removed):
            file.write(f"removed {name}\n")
        for name in sorted(editor.added):
            file.write(f"added {name} {routed.instances[name][0]}\n")
        for key in left:
            file.write(f"left {key}\n")
    print(f"end points changed {len(first_changed)}, folded {folded}, copied {len(changed)}, left {len(left)}; "
          f"cells added {len(editor.added)}, removed {len(editor.removed)}")
    return 1 if left else 0


if __name__ == "__main__":
    sys.exit(main())
