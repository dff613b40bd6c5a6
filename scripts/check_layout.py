#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import sys

CHECKS = ("outline", "keepouts", "pins", "macros", "chains", "scan_enable", "layers")
SIDES = ("WEST", "EAST", "SOUTH", "NORTH")
FLIPPED = {"FN": "MY", "N": "R0", "S": "R180", "FS": "MX"}


class CannotRun(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*)$", line)
        if not match:
            continue
        name, value = match.groups()
        settings[name] = value.strip()
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise CannotRun(f"setting {name} is missing")
    value = settings[name]
    if "$(" in value or value.endswith("\\"):
        if name not in os.environ:
            raise CannotRun(f"setting {name} needs make to expand it")
        value = os.environ[name]
    return kind(value)


Master = collections.namedtuple("Master", "width height kind pins")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = Master(0.0, 0.0, "", {})
            elif name is None:
                continue
            elif words[0] == "END" and words[1:] == [name]:
                name = None
            elif words[0] == "CLASS" and pin is None:
                masters[name] = masters[name]._replace(kind=" ".join(words[1:]))
            elif words[0] == "SIZE":
                masters[name] = masters[name]._replace(width=float(words[1]), height=float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name].pins[pin] = ["", "SIGNAL"]
            elif words[0] == "DIRECTION" and pin:
                masters[name].pins[pin][0] = words[1]
            elif words[0] == "USE" and pin:
                masters[name].pins[pin][1] = words[1]
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
    return masters


Component = collections.namedtuple("Component", "master x y orient status")
Pin = collections.namedtuple("Pin", "net direction use layers x y")


class Layout:
    def __init__(self, path):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.net_of = {}
        section = None
        statement = []
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    self.die = tuple(int(value) for value in re.findall(r"-?\d+", line)[:4])
                elif words[0] == "ROW":
                    self.rows.append(self.read_row(words))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            getattr(self, "read_" + section.lower())(statement)
            statement = []
        if self.units is None or self.die is None or not self.components:
            raise CannotRun(f"{path}: no units, die area or components")
        for net, members in self.nets.items():
            for member in members:
                self.net_of[member] = net

    def read_row(self, words):
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        return (x, y, x + count * step)

    def read_components(self, words):
        name, master = words[1], words[2]
        status, x, y, orient = None, None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status, x, y, orient = word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
        self.components[name] = Component(master, x, y, orient, status)

    def read_pins(self, words):
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else None
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
        x = y = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
        self.pins[name] = Pin(net, direction, use, layers, x, y)

    def read_nets(self, words):
        name = words[1]
        members = []
        end = words.index("+") if "+" in words else len(words)
        for match in re.finditer(r"\( (\S+) (\S+) \)", " ".join(words[2:end])):
            members.append(match.groups())
        self.nets[name] = members
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                self.special_layers.add(("signal", words[index + 1]))

    def read_specialnets(self, words):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                self.special_layers.add(("supply", words[index + 1]))

    def microns(self, value):
        return value / self.units

    def box(self, name, masters):
        component = self.components[name]
        master = masters[component.master]
        width, height = master.width * self.units, master.height * self.units
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, component.x + round(width), component.y + round(height))


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def core_box(layout, settings):
    margin = round(setting(settings, "CORE_MARGIN", float) * layout.units)
    x0, y0, x1, y1 = layout.die
    return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)


def macros_by_role(layout, settings):
    master = setting(settings, "MACRO_MASTER")
    banks, descriptors, others = {}, {}, []
    for name, component in layout.components.items():
        if component.master != master:
            continue
        bank = re.search(setting(settings, "BANK_PATTERN") + r"\D*(\d+)", name)
        desc = re.search(setting(settings, "DESC_PATTERN") + r"\D*(\d+)", name)
        if bank:
            banks[int(bank.group(1))] = name
        elif desc:
            descriptors[int(desc.group(1))] = name
        else:
            others.append(name)
    return banks, descriptors, others


def check_outline(layout, masters, settings):
    faults = []
    core = core_box(layout, settings)
    width, height = layout.microns(core[2] - core[0]), layout.microns(core[3] - core[1])
    cells = macros = 0.0
    for name, component in layout.components.items():
        master = masters.get(component.master)
        if master is None:
            raise CannotRun(f"no LEF for {component.master}")
        if master.kind.startswith("CORE SPACER"):
            continue
        if master.kind.startswith("BLOCK"):
            macros += master.width * master.height
        else:
            cells += master.width * master.height
    utilization = (cells + macros) / (width * height)
    target = setting(settings, "CORE_UTILIZATION", float)
    ceiling = setting(settings, "PLACED_UTILIZATION_MAX", float)
    print(f"outline: core {width:.2f} x {height:.2f} um, utilization {100 * utilization:.1f}% "
          f"(cells {cells:.0f} um2, macros {macros:.0f} um2)")
    if not target - 0.01 <= utilization <= ceiling:
        faults.append(f"utilization {100 * utilization:.1f}% is outside {100 * target - 1:.0f}% to {100 * ceiling:.0f}%")
    aspect = setting(settings, "CORE_ASPECT", float)
    if height <= width:
        faults.append(f"core {width:.2f} x {height:.2f} um: the long side is not north-south")
    elif abs(height / width - aspect) > setting(settings, "CORE_ASPECT_TOLERANCE", float):
        faults.append(f"core aspect {height / width:.2f} is not near {aspect}")
    for x0, y0, x1 in layout.rows:
        if x0 < core[0] or x1 > core[2] or y0 < core[1] or y0 >= core[3]:
            faults.append(f"row at {layout.microns(x0)} {layout.microns(y0)} leaves the core")
            break
    return faults


def check_keepouts(layout, masters, settings):
    faults = []
    halo = round(setting(settings, "MACRO_HALO", float) * layout.units)
    row_min = setting(settings, "ROW_MIN_WIDTH", float)
    blocks = []
    for name, component in layout.components.items():
        if masters[component.master].kind.startswith("BLOCK"):
            x0, y0, x1, y1 = layout.box(name, masters)
            blocks.append((name, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    if not blocks:
        raise CannotRun("no macros to keep cells from")
    taps = collections.Counter()
    for name, component in layout.components.items():
        master = masters[component.master]
        if master.kind.startswith("BLOCK"):
            continue
        x0, y0, x1, y1 = layout.box(name, masters)
        for block, (bx0, by0, bx1, by1) in blocks:
            if x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1:
                faults.append(f"cell {name} stands in the keep-out of {block}")
        if master.kind == "CORE WELLTAP":
            taps[(y0, x0)] += 1
    for x0, y0, x1 in layout.rows:
        if layout.microns(x1 - x0) < row_min:
            faults.append(f"row at {layout.microns(x0)} {layout.microns(y0)} is {layout.microns(x1 - x0):.2f} um wide, "
                          f"under {row_min} um, and gets no tap")
        if not any(y == y0 and x0 <= x < x1 for y, x in taps):
            faults.append(f"row at {layout.microns(x0)} {layout.microns(y0)} has no tap")
        for block, (bx0, by0, bx1, by1) in blocks:
            if x0 < bx1 and bx0 < x1 and by0 <= y0 < by1:
                faults.append(f"row at {layout.microns(x0)} {layout.microns(y0)} enters the keep-out of {block}")
    return faults[:50]


def check_pins(layout, masters, settings):
    faults = []
    prefixes = []
    for side in SIDES:
        for prefix in setting(settings, "PINS_" + side).split():
            prefixes.append((prefix, side))
    prefixes.sort(key=lambda item: -len(item[0]))
    x0, y0, x1, y1 = layout.die
    reach = layout.units
    for name, pin in layout.pins.items():
        if pin.use in ("POWER", "GROUND"):
            continue
        wanted = next((side for prefix, side in prefixes if name.startswith(prefix)), None)
        if wanted is None:
            faults.append(f"port {name} has no side in the settings")
            continue
        if pin.x is None:
            faults.append(f"port {name} is not placed")
            continue
        found = [side for side, distance in (("WEST", pin.x - x0), ("EAST", x1 - pin.x),
                                             ("SOUTH", pin.y - y0), ("NORTH", y1 - pin.y)) if distance <= reach]
        if found != [wanted]:
            faults.append(f"port {name} is on the {'/'.join(found) or 'inside'} edge, not {wanted}")
    return faults


def check_macros(layout, masters, settings):
    faults = []
    banks, descriptors, others = macros_by_role(layout, settings)
    if sorted(banks) != list(range(8)) or sorted(descriptors) != [0, 1] or others:
        raise CannotRun(f"expected banks 0 to 7 and descriptor srams 0 and 1, found banks {sorted(banks)}, "
                        f"descriptors {sorted(descriptors)}, others {others}")
    core = core_box(layout, settings)
    centre_x = (core[0] + core[2]) / 2
    centre_y = (core[1] + core[3]) / 2
    columns = {"west": [], "east": []}
    for index, name in sorted(banks.items()):
        box = layout.box(name, masters)
        orient = FLIPPED.get(layout.components[name].orient, layout.components[name].orient)
        column = "west" if index < 4 else "east"
        columns[column].append(box)
        wanted = "MY" if column == "west" else "R0"
        if orient != wanted:
            faults.append(f"bank {index} ({name}) is {orient}, not {wanted} with its pins to the channel")
        if (column == "west") != (box[2] <= centre_x):
            faults.append(f"bank {index} ({name}) is not in the {column} column")
    for column, boxes in columns.items():
        xs = {box[0] for box in boxes}
        if len(xs) != 1:
            faults.append(f"the {column} column is not aligned")
        boxes.sort(key=lambda box: box[1])
        for lower, upper in zip(boxes, boxes[1:]):
            if upper[1] != lower[3]:
                faults.append(f"the {column} column has a gap or overlap at y {layout.microns(lower[3])}")
        middle = (boxes[0][1] + boxes[-1][3]) / 2
        if abs(middle - centre_y) > setting(settings, "FLOORPLAN_GRID", float) * layout.units:
            faults.append(f"the {column} column is not centred north to south")
    west_edge = max(box[2] for box in columns["west"])
    east_edge = min(box[0] for box in columns["east"])
    channel = layout.microns(east_edge - west_edge)
    print(f"macros: channel {channel:.2f} um between the columns")
    if channel < setting(settings, "CHANNEL_MIN", float):
        faults.append(f"the channel is {channel:.2f} um, under {settings['CHANNEL_MIN']} um")
    if abs((west_edge + east_edge) / 2 - centre_x) > setting(settings, "MACRO_GRID_X", float) * layout.units:
        faults.append("the channel is not centred east to west")
    east_column_edge = max(box[2] for box in columns["east"])
    for index, name in sorted(descriptors.items()):
        box = layout.box(name, masters)
        orient = FLIPPED.get(layout.components[name].orient, layout.components[name].orient)
        if orient != "MY":
            faults.append(f"descriptor sram {index} ({name}) is {orient}, not MY with its pins to the east")
        if box[0] < east_column_edge:
            faults.append(f"descriptor sram {index} ({name}) is not east of the data banks")
    for name in list(banks.values()) + list(descriptors.values()):
        box = layout.box(name, masters)
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            faults.append(f"{name} leaves the core")
        if layout.components[name].status not in ("FIXED", "FIRM", "COVER"):
            faults.append(f"{name} is not fixed")
    return faults


class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for net, members in layout.nets.items():
            for component, pin in members:
                if component == "PIN":
                    direction = layout.pins[pin].direction if pin in layout.pins else None
                    if direction == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = masters.get(layout.components[component].master)
                if master is None or pin not in master.pins:
                    raise CannotRun(f"no LEF pin {pin} on {component}")
                if master.pins[pin][0] == "OUTPUT":
                    self.drivers[net] = (component, pin)
                else:
                    self.loads[net].append((component, pin))

    def pin_net(self, component, pin):
        return self.layout.net_of.get((component, pin))

    def pins_of(self, component, direction=None, use=None):
        master = self.masters[self.layout.components[component].master]
        return [pin for pin, (pin_direction, pin_use) in master.pins.items()
                if (direction is None or pin_direction == direction) and (use is None or pin_use == use)]

    def is_register(self, component):
        return bool(self.pins_of(component, "INPUT", "CLOCK")) and bool(self.pins_of(component, "OUTPUT"))

    def is_passing(self, component):
        master = self.masters[self.layout.components[component].master]
        inputs = self.pins_of(component, "INPUT")
        return (len(inputs) == 1 and len(self.pins_of(component, "OUTPUT")) == 1
                and not master.kind.startswith("BLOCK"))

    def through_buffers(self, net):
        """The register pins and ports that a net reaches through single-input cells."""
        found = []
        work = [net]
        while work:
            net = work.pop()
            for component, pin in self.loads.get(net, []):
                if component == "PIN" or not self.is_passing(component):
                    found.append((component, pin))
                else:
                    work.append(self.pin_net(component, self.pins_of(component, "OUTPUT")[0]))
        return found

    def clock_ports(self, component):
        """The ports that reach a register's clock pin, through clock pins where a cell has them."""
        ports = set()
        seen = set()
        work = [self.pin_net(component, pin) for pin in self.pins_of(component, "INPUT", "CLOCK")]
        while work:
            net = work.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                continue
            cell, pin = driver
            if cell == "PIN":
                ports.add(pin)
                continue
            clocks = self.pins_of(cell, "INPUT", "CLOCK")
            if clocks and self.pins_of(cell, "OUTPUT", "SIGNAL") and pin != "GCLK" and self.is_register(cell):
                ports.add(f"register {cell}")
                continue
            for input_pin in clocks or self.pins_of(cell, "INPUT"):
                work.append(self.pin_net(cell, input_pin))
        return ports

    def fanin_registers(self, component, pin):
        registers = set()
        seen = set()
        work = [self.pin_net(component, pin)]
        while work:
            net = work.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "PIN":
                continue
            cell = driver[0]
            if self.is_register(cell) or self.masters[self.layout.components[cell].master].kind.startswith("BLOCK"):
                registers.add(cell)
                continue
            for input_pin in self.pins_of(cell, "INPUT"):
                work.append(self.pin_net(cell, input_pin))
        return registers


def share_chains(counts, chains):
    total = sum(counts.values())
    shares = {clock: max(1, int(chains * count / total)) for clock, count in counts.items() if count}
    remainders = sorted(((chains * count / total) % 1, clock) for clock, count in counts.items() if count)
    for _, clock in reversed(remainders):
        if sum(shares.values()) >= chains:
            break
        shares[clock] += 1
    return shares


def check_chains(layout, masters, settings):
    faults = []
    netlist = Netlist(layout, masters)
    clocks = setting(settings, "SCAN_CLOCKS").split()
    chains = setting(settings, "SCAN_CHAINS", int)
    scan_flops = [name for name, component in layout.components.items()
                  if component.master.startswith(("SDFH", "SDFL"))]
    if not scan_flops:
        raise CannotRun("no scan flops")
    domain = {}
    for name in scan_flops:
        ports = netlist.clock_ports(name) & set(clocks)
        if len(ports) != 1:
            faults.append(f"scan flop {name} is clocked from {sorted(ports) or 'no functional clock'}")
            continue
        domain[name] = ports.pop()
    counts = collections.Counter(domain.values())
    in_chain = {}
    chain_domains = collections.Counter()
    for chain in range(chains):
        head = f"scan_in[{chain}]"
        tail = f"scan_out[{chain}]"
        if head not in layout.pins or tail not in layout.pins:
            raise CannotRun(f"scan port of chain {chain} is missing")
        net = layout.pins[head].net
        members = []
        while True:
            reached = [item for item in netlist.through_buffers(net)
                       if item == ("PIN", tail) or (item[1] == "SI" and item[0] in domain)]
            if len(reached) != 1:
                faults.append(f"chain {chain} forks or breaks after {members[-1] if members else head}: {reached}")
                break
            component, pin = reached[0]
            if component == "PIN":
                break
            if component in in_chain:
                faults.append(f"{component} is in chains {in_chain[component]} and {chain}")
                break
            in_chain[component] = chain
            members.append(component)
            net = netlist.pin_net(component, "QN")
        if not members:
            faults.append(f"chain {chain} holds no flop")
            continue
        domains = {domain[name] for name in members}
        if len(domains) != 1:
            faults.append(f"chain {chain} crosses the domains {sorted(domains)}")
        chain_domains[domains.pop()] += 1
        edges = ["fall" if layout.components[name].master.startswith("SDFL") else "rise" for name in members]
        if edges != sorted(edges):
            faults.append(f"chain {chain} has a falling-edge flop behind a rising-edge one")
        last = members[-1]
        foreign = {domain.get(register) for register in netlist.fanin_registers(last, "D")} - {domain[last], None}
        if foreign:
            faults.append(f"chain {chain} ends on {last}, which samples {sorted(foreign)}")
        print(f"chains: {chain} {domain[members[0]]} {len(members)} flops, head {edges[0]}")
    missing = [name for name in domain if name not in in_chain]
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
    expected = share_chains(counts, chains)
    if dict(chain_domains) != expected:
        faults.append(f"chains per domain {dict(chain_domains)} are not in proportion to the flops {dict(counts)}: "
                      f"expected {expected}")
    return faults


def check_scan_enable(layout, masters, settings):
    netlist = Netlist(layout, masters)
    limit = setting(settings, "SCAN_ENABLE_FANOUT_MAX", int)
    if "scan_en" not in layout.pins or layout.pins["scan_en"].net is None:
        raise CannotRun("scan_en is not connected")
    faults = []
    enables = 0
    work = [layout.pins["scan_en"].net]
    while work:
        net = work.pop()
        loads = netlist.loads.get(net, [])
        if len(loads) > limit:
            faults.append(f"scan enable net {net} drives {len(loads)} pins, over {limit}")
        for component, pin in loads:
            if component != "PIN" and netlist.is_passing(component):
                work.append(netlist.pin_net(component, netlist.pins_of(component, "OUTPUT")[0]))
            elif pin == "SE":
                enables += 1
    print(f"scan_enable: {enables} enable pins")
    flops = sum(1 for component in layout.components.values() if component.master.startswith(("SDFH", "SDFL")))
    if enables < flops:
        faults.append(f"scan_en reaches {enables} enable pins, fewer than the {flops} scan flops")
    return faults


def check_layers(layout, masters, settings):
    faults = []
    top = layer_number(setting(settings, "TOP_LAYER"))
    signal_top = layer_number(setting(settings, "SIGNAL_LAYERS").split("-")[-1])
    if signal_top != top:
        faults.append(f"signal layers {settings['SIGNAL_LAYERS']} do not end at {settings['TOP_LAYER']}")
    for name, pin in layout.pins.items():
        for layer in pin.layers:
            number = layer_number(layer)
            if number is None or number > top:
                faults.append(f"port {name} is on {layer}, above {settings['TOP_LAYER']}")
    for kind, layer in sorted(layout.special_layers):
        number = layer_number(layer)
        if number is not None and number > top:
            faults.append(f"{kind} wires on {layer}, above {settings['TOP_LAYER']}")
    supply_pins = {layer for pin in layout.pins.values() if pin.use in ("POWER", "GROUND") for layer in pin.layers}
    if supply_pins != {setting(settings, "GRID_PIN_LAYER")}:
        faults.append(f"supply pins are on {sorted(supply_pins)}, not {settings['GRID_PIN_LAYER']}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--only", action="append", choices=CHECKS)
    arguments = parser.parse_args()

    faults = []
    try:
        settings = read_settings(arguments.settings)
        lefs = arguments.lef or setting(settings, "LEFS").split()
        masters = read_lef(lefs)
        layout = Layout(arguments.def_file)
        for name in arguments.only or CHECKS:
            for fault in globals()["check_" + name](layout, masters, settings):
                faults.append(f"{name}: {fault}")
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_layout: FAIL: cannot run: {error!r}")
        return 1
    for fault in faults:
        print(f"check_layout: {fault}")
    print(f"check_layout: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
