#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import sys

# sequential cells of the chains: scan input, output, inversion from input to output, and when
# each takes its input (an edge, or a level at which it is transparent). scan_clk is taken to
# reach every clock pin uninverted in shift mode, so a flop clocked otherwise shows in simulation.
SEQUENTIAL = (
    (re.compile(r"^SDFH"), "SI", "QN", 1, "rise"),
    (re.compile(r"^SDFL"), "SI", "QN", 1, "fall"),
    (re.compile(r"^DHL"), "D", "Q", 0, "high"),
    (re.compile(r"^DLL"), "D", "Q", 0, "low"),
)
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOPS = re.compile(r"^SDF[HL]")

TOKENS = re.compile(r"""
    \s*(?:
      (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
    | (?P<escaped>\\\S+)
    | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<symbol>[()\[\]{},;.=:\#])
    | (?P<other>\S)
    )""", re.S | re.X)
PLAIN = re.compile(r"^[A-Za-z_][\w$]*$")
DIRECTIONS = ("input", "output", "inout")
NETS = ("wire", "tri", "wand", "wor", "supply0", "supply1")


class CannotRun(Exception):
    pass


class Malformed(Exception):
    pass


Instance = collections.namedtuple("Instance", "master name pins")
Element = collections.namedtuple("Element", "name master timing")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        for match in TOKENS.finditer(text):
            kind = match.lastgroup
            if kind == "comment":
                continue
            if kind == "other":
                raise self.error(f"unexpected character {match.group(kind)!r}", match.start(kind))
            self.tokens.append((kind, match.group(kind), match.start(kind)))
        self.tokens.append(("end", None, len(text)))
        self.index = 0

    def error(self, message, position=None):
        if position is None:
            position = self.tokens[self.index][2]
        line = self.text.count("\n", 0, position) + 1
        return Malformed(f"line {line}: {message}")

    def peek(self):
        return self.tokens[self.index][1]

    def take(self, expected=None):
        kind, value, _ = self.tokens[self.index]
        if kind == "end":
            raise self.error(f"the netlist ends where {expected or 'more'} was expected")
        if expected is not None and value != expected:
            raise self.error(f"{expected!r} expected, {value!r} found")
        self.index += 1
        return value

    def kind(self):
        return self.tokens[self.index][0]

    def identifier(self):
        kind, value, _ = self.tokens[self.index]
        if kind == "name":
            self.index += 1
            return value
        if kind == "escaped":
            self.index += 1
            return normal_name(value)
        raise self.error(f"a name expected, {value!r} found")

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise self.error(f"'module' expected, {self.peek()!r} found")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in DIRECTIONS:
                    raise self.error("ports declared in the module header are not read")
                self.identifier()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            if self.peek() is None:
                raise self.error(f"module {module.name} has no endmodule")
            self.statement(module)
        self.take("endmodule")
        return module

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return high, low

    def integer(self):
        value = self.take()
        if not value.isdigit():
            raise self.error(f"a number expected, {value!r} found")
        return int(value)

    def statement(self, module):
        word = self.peek()
        if word in DIRECTIONS or word in NETS:
            self.take()
            if self.peek() in NETS:
                self.take()
            bits = self.range()
            while True:
                name = self.identifier()
                if bits is not None:
                    module.ranges[name] = bits
                if word in DIRECTIONS:
                    module.ports[name] = word
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        elif word == "assign":
            self.take()
            while True:
                target = self.expression()
                self.take("=")
                source = self.expression()
                module.assigns.append((target, source))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        elif self.kind() in ("name", "escaped"):
            master = self.identifier()
            if self.peek() == "#":
                raise self.error(f"parameters of {master} are not read")
            name = self.identifier()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.peek() != ".":
                    raise self.error(f"{name} connects its pins by order, which is not read")
                self.take(".")
                pin = self.identifier()
                self.take("(")
                pins[pin] = self.expression() if self.peek() != ")" else None
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances.append(Instance(master, name, pins))
        else:
            raise self.error(f"statement starting with {word!r} is not read")

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            if self.kind() == "number" and self.tokens[self.index + 1][1] == "{":
                count = self.integer()
                inner = self.expression()
                self.take("}")
                return ("repeat", count, inner)
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("join", parts)
        if self.kind() == "number":
            return ("constant", self.take())
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.integer()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.integer()
            self.take("]")
            return ("select", name, high, low)
        return ("net", name)


def normal_name(escaped):
    name = escaped[1:]
    return name if PLAIN.match(name) else "\\" + name


def display_name(name):
    return name[1:] if name.startswith("\\") else name


def span(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        if not digits.isdigit():
            raise Malformed(f"constant {text} is not read")
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * width if digit in "xz?" else format(int(digit, 16), f"0{width}b") for digit in digits)
    bits = bits.replace("?", "z")
    if size:
        size = int(size)
        fill = bits[0] if bits and bits[0] in "xz" else "0"
        bits = (fill * size + bits)[-size:]
    return [f"1'b{bit}" for bit in bits]


def bits_of(module, expression):
    kind = expression[0]
    if kind == "net":
        name = expression[1]
        if name in module.ranges:
            return [f"{name}[{index}]" for index in span(*module.ranges[name])]
        return [name]
    if kind == "select":
        _, name, high, low = expression
        return [f"{name}[{index}]" for index in span(high, low)]
    if kind == "constant":
        return constant_bits(expression[1])
    if kind == "join":
        return [bit for part in expression[1] for bit in bits_of(module, part)]
    if kind == "repeat":
        return bits_of(module, expression[2]) * expression[1]
    raise Malformed(f"expression {expression} is not read")


def read_netlist(path, top):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"netlist {path}: {error.strerror}")
    modules = Parser(text).modules()
    if top not in modules:
        raise Malformed(f"module {top} is not in {path}")
    module = modules[top]
    for instance in module.instances:
        if instance.master in modules:
            raise Malformed(f"{display_name(instance.name)} is a {instance.master} of this netlist: "
                            "only a flat netlist is traced")
    return module


class Netlist:
    def __init__(self, module):
        self.module = module
        self.loads = collections.defaultdict(list)
        self.pins = []
        for number, instance in enumerate(module.instances):
            pins = {}
            for pin, expression in instance.pins.items():
                bits = bits_of(module, expression) if expression is not None else []
                pins[pin] = bits
                for bit in bits:
                    self.loads[bit].append((number, pin))
            self.pins.append(pins)
        self.aliases = collections.defaultdict(list)
        for target, source in module.assigns:
            targets = bits_of(module, target)
            sources = bits_of(module, source)
            if len(targets) != len(sources):
                raise Malformed(f"assign of {len(sources)} bits to {len(targets)}")
            for target_bit, source_bit in zip(targets, sources):
                self.aliases[source_bit].append(target_bit)

    def port_bits(self, name, direction):
        if self.module.ports.get(name) != direction:
            raise Malformed(f"{direction} port {name} is missing")
        return bits_of(self.module, ("net", name))

    def single(self, number, pin):
        bits = self.pins[number].get(pin, [])
        if len(bits) != 1:
            instance = self.module.instances[number]
            raise Malformed(f"pin {pin} of {display_name(instance.name)} has {len(bits)} bits")
        return bits[0]


def sequential_kind(master):
    for pattern, input_pin, output_pin, inversion, timing in SEQUENTIAL:
        if pattern.match(master):
            return input_pin, output_pin, inversion, timing
    return None


def successors(netlist, net, outputs):
    """Chain elements and scan outputs that the net reaches through buffers and inverters."""
    found = []
    work = [(net, 0, 0, 0)]
    seen = {net}
    while work:
        net, parity, buffers, inverters = work.pop()
        if net in outputs:
            found.append(("port", net, parity, buffers, inverters))
        for target in netlist.aliases.get(net, []):
            if target not in seen:
                seen.add(target)
                work.append((target, parity, buffers, inverters))
        for number, pin in netlist.loads.get(net, []):
            master = netlist.module.instances[number].master
            kind = sequential_kind(master)
            if kind and pin == kind[0]:
                found.append(("cell", number, parity, buffers, inverters))
            elif pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)):
                output = netlist.single(number, "Y")
                if output not in seen:
                    seen.add(output)
                    if INVERTERS.match(master):
                        work.append((output, parity ^ 1, buffers, inverters + 1))
                    else:
                        work.append((output, parity, buffers + 1, inverters))
    return found


def trace(netlist, index, scan_in, outputs, claimed):
    elements = []
    parity = 0
    buffers = inverters = 0
    net = scan_in
    faults = []
    where = f"scan_in[{index}]"
    ports = set(outputs.values())
    while True:
        found = successors(netlist, net, ports)
        if not found:
            faults.append(f"chain {index} stops after {where}: it reaches no scan input and no scan_out")
            break
        if len(found) > 1:
            names = [display_name(netlist.module.instances[item[1]].name) if item[0] == "cell" else item[1]
                     for item in found]
            faults.append(f"chain {index} forks after {where} into {', '.join(sorted(names)[:4])}")
            break
        kind, target, step_parity, step_buffers, step_inverters = found[0]
        parity ^= step_parity
        buffers += step_buffers
        inverters += step_inverters
        if kind == "port":
            if target != outputs.get(index):
                faults.append(f"chain {index} reaches {target}, not scan_out[{index}]")
            break
        instance = netlist.module.instances[target]
        name = display_name(instance.name)
        if target in claimed:
            faults.append(f"chain {index} runs into {name}, which chain {claimed[target]} passes")
            break
        claimed[target] = index
        input_pin, output_pin, inversion, timing = sequential_kind(instance.master)
        elements.append(Element(name, instance.master, timing))
        parity ^= inversion
        where = name
        net = netlist.single(target, output_pin)
    return elements, parity, buffers, inverters, faults


def shift_lag(timings):
    """Cycles from a bit driven just after a rising edge of scan_clk to the sample of scan_out
    just before a rising edge. Time counts in tenths of a cycle. A flop takes the bit at its
    first edge after the bit arrives, and a latch passes it at once if open, else when it opens."""
    time = 1
    for timing in timings:
        phase = time % 10
        if timing == "rise":
            time = (time // 10 + 1) * 10
        elif timing == "fall":
            time = ((time - 5) // 10 + 1) * 10 + 5
        elif timing == "high" and phase >= 5:
            time = (time // 10 + 1) * 10
        elif timing == "low" and phase < 5:
            time = time // 10 * 10 + 5
    return (time - 9) // 10 + 1


def read_stitch_report(path):
    chains = {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"stitch report {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 7 or words[0] != "chain" or not words[1].isdigit() or not words[3].isdigit():
            raise Malformed(f"stitch report line {number} is not read: {line!r}")
        index, domain, length, edge, head, tail = words[1:]
        chains[int(index)] = {"domain": domain, "length": int(length), "edge": edge,
                              "head": re.sub(r"\\(.)", r"\1", head), "tail": re.sub(r"\\(.)", r"\1", tail)}
    if not chains:
        raise Malformed(f"stitch report {path} lists no chain")
    return chains


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def check(netlist, chains, stitch):
    faults = []
    inputs = netlist.port_bits("scan_in", "input")
    outputs = netlist.port_bits("scan_out", "output")
    if len(inputs) != chains or len(outputs) != chains:
        faults.append(f"{len(inputs)} scan_in and {len(outputs)} scan_out bits, {chains} chains expected")
    outputs = {bit_index(bit): bit for bit in outputs}

    claimed = {}
    results = []
    for bit in sorted(inputs, key=bit_index):
        index = bit_index(bit)
        elements, parity, buffers, inverters, chain_faults = trace(netlist, index, bit, outputs, claimed)
        timings = [element.timing for element in elements]
        lag = shift_lag(timings)
        flops = sum(1 for element in elements if SCAN_FLOPS.match(element.master))
        result = {
            "chain": index,
            "length": flops,
            "latches": len(elements) - flops,
            "falling": timings.count("fall"),
            "rising": timings.count("rise"),
            "buffers": buffers,
            "inverters": inverters,
            "parity": parity,
            "lag": lag,
            "head": elements[0].name if elements else "",
            "tail": elements[-1].name if elements else "",
        }
        if not flops and not chain_faults:
            chain_faults.append(f"chain {index} holds no scan flop")
        if stitch is not None:
            planned = stitch.get(index)
            if planned is None:
                chain_faults.append(f"chain {index} is not in the stitch report")
            else:
                result["domain"] = planned["domain"]
                for key in ("length", "head", "tail"):
                    if planned[key] != result[key]:
                        chain_faults.append(f"chain {index} {key} is {result[key]}, the stitch report gives {planned[key]}")
        result["faults"] = chain_faults
        faults.extend(chain_faults)
        results.append(result)

    unchained = [display_name(instance.name) for number, instance in enumerate(netlist.module.instances)
                 if SCAN_FLOPS.match(instance.master) and number not in claimed]
    if unchained:
        count = len(unchained)
        names = ", ".join(sorted(unchained)[:3]) + (" and more" if count > 3 else "")
        faults.append(f"{count} scan {'flop is' if count == 1 else 'flops are'} on no chain: {names}")
    if stitch is not None and set(stitch) != {result["chain"] for result in results}:
        faults.append(f"the stitch report lists chains {sorted(stitch)}")
    return results, faults


def write_include(path, results):
    cycles = max(result["lag"] for result in results) + 64

    def values(key):
        return ", ".join(str(int(result[key])) for result in results)

    lines = [
        f"localparam int SCAN_CHAINS = {len(results)};",
        f"localparam int SCAN_CYCLES = {cycles};",
        f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{values('length')}}};",
        f"localparam int SCAN_LAG [SCAN_CHAINS] = '{{{values('lag')}}};",
        f"localparam bit SCAN_PARITY [SCAN_CHAINS] = '{{{values('parity')}}};",
    ]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a flat netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ilrx")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--stitch-report", help="the stitching's chain list, compared when given")
    parser.add_argument("--json")
    parser.add_argument("--include", help="SystemVerilog parameters of the chains, for the testbench")
    arguments = parser.parse_args()

    try:
        stitch = read_stitch_report(arguments.stitch_report) if arguments.stitch_report else None
        netlist = Netlist(read_netlist(arguments.netlist, arguments.top))
        results, faults = check(netlist, arguments.chains, stitch)
    except (CannotRun, Malformed, OSError, ValueError) as error:
        print(f"scan_chains: FAIL: cannot run: {error}")
        return 1

    print(f"scan_chains: {arguments.netlist}, stitch report "
          f"{arguments.stitch_report if stitch is not None else 'not compared'}")
    for result in results:
        print(f"chain {result['chain']:2d}  {result.get('domain', ''):8s}  length {result['length']:5d}  "
              f"falling {result['falling']:4d}  latches {result['latches']}  buffers {result['buffers']:3d}  "
              f"inverters {result['inverters']:3d}  parity {result['parity']}  lag {result['lag']}")
    for fault in faults:
        print(f"scan_chains: {fault}")

    if arguments.json:
        pathlib.Path(arguments.json).write_text(json.dumps({"chains": results, "faults": faults}, indent=1) + "\n")
    if faults:
        print("scan_chains: FAIL")
        return 1
    if arguments.include:
        write_include(arguments.include, results)
    print(f"scan_chains: PASS: {len(results)} chains, {sum(result['length'] for result in results)} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
