#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

import klayout.db as db


class CannotRun(Exception):
    pass


def read_lef(path, design):
    """Size, pins {name: (use, direction, [(layer, rect)])} and obstruction layers of the design's macro."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    macro = {"pins": {}, "obstructions": set()}
    inside = pin = layer = None
    obstruction = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            inside = words[1] == design
        elif not inside:
            continue
        elif words[0] == "SIZE" and len(words) == 4:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            macro["pins"][pin] = {"use": "SIGNAL", "direction": None, "shapes": []}
        elif words[0] == "OBS":
            obstruction, pin = True, None
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) == 1 and obstruction:
            obstruction = False
        elif words[0] == "END" and len(words) == 2 and words[1] == design:
            inside = False
            macro["ended"] = True
        elif words[0] == "DIRECTION" and pin:
            macro["pins"][pin]["direction"] = words[1]
        elif words[0] == "USE" and pin:
            macro["pins"][pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if obstruction:
                macro["obstructions"].add(layer)
        elif words[0] == "RECT" and pin:
            try:
                macro["pins"][pin]["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
            except ValueError:
                raise CannotRun(f"{path}:{number}: cannot read '{line.strip()}'")
    if "size" not in macro or not macro["pins"] or not macro.get("ended"):
        raise CannotRun(f"{path}: no whole macro {design} with a size and pins")
    return macro


def edge(rect, size):
    x0, y0, x1, y1 = rect
    gaps = {"west": x0, "east": size[0] - x1, "south": y0, "north": size[1] - y1}
    return min(gaps, key=gaps.get)


def read_gds(path, design, numbers, label_type, pin_type):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"{path}: {error}")
    cell = layout.cell(design)
    if cell is None:
        raise CannotRun(f"{path}: no cell {design}")
    labels = collections.defaultdict(list)
    pins = collections.Counter()
    for name, number in numbers.items():
        index = layout.find_layer(number, label_type)
        if index is not None:
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    labels[shape.text_string].append((name, shape.text_pos.x * layout.dbu, shape.text_pos.y * layout.dbu))
        index = layout.find_layer(number, pin_type)
        if index is not None:
            pins[name] = sum(1 for _ in cell.shapes(index).each())
    box = cell.dbbox()
    return {"box": (box.left, box.bottom, box.right, box.top), "labels": labels, "pins": pins}


def check(macro, gds, supply_layer):
    problems = []
    width, height = macro["size"]
    if any(abs(a - b) > 0.001 for a, b in zip(gds["box"], (0, 0, width, height))):
        problems.append(f"the GDS spans {gds['box']}, the LEF 0 0 {width} {height}")
    table = collections.Counter()
    supply_rects = 0
    for name, pin in sorted(macro["pins"].items()):
        if not pin["shapes"]:
            problems.append(f"pin {name} has no shape")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, _ in pin["shapes"]}
            if layers != {supply_layer}:
                problems.append(f"supply pin {name} is on {', '.join(sorted(layers))}, not {supply_layer}")
            supply_rects += len(pin["shapes"])
            continue
        layer, rect = pin["shapes"][0]
        table[(edge(rect, macro["size"]), layer)] += 1
        x0, y0, x1, y1 = rect
        inside = [label for label in gds["labels"].get(name, [])
                  if label[0] == layer and x0 - 0.001 <= label[1] <= x1 + 0.001 and y0 - 0.001 <= label[2] <= y1 + 0.001]
        if not inside:
            problems.append(f"pin {name}: no GDS label on {layer} inside its LEF shape")
    if gds["pins"].get(supply_layer, 0) != supply_rects:
        problems.append(f"{supply_rects} supply shapes in the LEF, {gds['pins'].get(supply_layer, 0)} pin shapes "
                        f"on {supply_layer} in the GDS")
    return table, supply_rects, problems


def main():
    parser = argparse.ArgumentParser(description="reads a block's LEF and GDS together")
    parser.add_argument("--lef", type=pathlib.Path, required=True)
    parser.add_argument("--gds", type=pathlib.Path, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="LAYER:NUMBER of the GDS")
    parser.add_argument("--label-datatype", type=int, default=2)
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--supply-layer", default="M7")
    parser.add_argument("--out", type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        numbers = {}
        for item in arguments.layers:
            name, _, number = item.partition(":")
            if not number.isdigit():
                raise CannotRun(f"'{item}' is not LAYER:NUMBER")
            numbers[name] = int(number)
        macro = read_lef(arguments.lef, arguments.design)
        gds = read_gds(arguments.gds, arguments.design, numbers, arguments.label_datatype, arguments.pin_datatype)
        table, supply_rects, problems = check(macro, gds, arguments.supply_layer)
    except CannotRun as error:
        print(f"lef_gds: FAIL: cannot run: {error}")
        return 1
    width, height = macro["size"]
    lines = [f"{arguments.design}: {width} by {height} um in the LEF and the GDS"]
    lines.append(f"{'edge':8}{'layer':8}{'pins':>6}")
    lines += [f"{side:8}{layer:8}{count:>6}" for (side, layer), count in sorted(table.items())]
    supplies = sorted(name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    lines.append(f"supplies: {', '.join(supplies)} on {arguments.supply_layer}, {supply_rects} straps")
    lines.append(f"obstructions: {', '.join(sorted(macro['obstructions'])) or 'none'}")
    lines += [f"lef_gds: {problem}" for problem in problems]
    lines.append(f"lef_gds: {'FAIL' if problems else 'PASS'}")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.write_text(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
