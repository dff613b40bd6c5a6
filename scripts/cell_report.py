#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import pathlib
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")

Master = collections.namedtuple("Master", "kind width height")


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        kind = ""
        size = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name, kind, size = words[1], "", None
            elif name is None:
                continue
            elif words[0] == "CLASS" and not kind:
                kind = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "END" and words[1:] == [name]:
                if size is None or not kind:
                    raise CannotRun(f"{path}: macro {name} has no size or class")
                masters[name] = Master(kind, *size)
                name = None
    return masters


def read_def(path):
    """Units, die and the master of each component."""
    units = die = None
    components = {}
    section = False
    statement = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if not section:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = tuple(int(value) for value in re.findall(r"-?\d+", line)[:4])
            elif words[0] == "COMPONENTS":
                section = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            section = False
            continue
        statement += words
        if statement[-1] != ";":
            continue
        if statement[0] != "-" or len(statement) < 3:
            raise CannotRun(f"{path}:{number}: cannot read the component '{' '.join(statement)}'")
        components[statement[1]] = statement[2]
        statement = []
    if units is None or die is None or not components:
        raise CannotRun(f"{path}: no units, die area or components")
    return units, die, components


def count(masters, units, die, components, core_margin, dont_use, allowed):
    figures = {"flavours": collections.Counter(), "excluded": collections.Counter(),
               "cells": 0.0, "taps": 0.0, "macros": 0.0, "macro_count": 0, "barred": collections.Counter()}
    for name, master_name in components.items():
        master = masters.get(master_name)
        if master is None:
            raise CannotRun(f"no LEF for {master_name} ({name})")
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            figures["macros"] += area
            figures["macro_count"] += 1
        elif master.kind == "CORE SPACER":
            figures["excluded"]["fill and decap"] += 1
        elif master.kind == "CORE WELLTAP":
            figures["taps"] += area
            figures["excluded"]["taps"] += 1
        elif master.kind.startswith("CORE"):
            match = SUFFIX.search(master_name)
            if not match:
                raise CannotRun(f"{master_name} ({name}) has no threshold-voltage suffix")
            figures["flavours"][FLAVOURS[match.group(1)]] += 1
            figures["cells"] += area
            if any(fnmatch.fnmatchcase(master_name, pattern) for pattern in dont_use) and \
                    not any(fnmatch.fnmatchcase(master_name, pattern) for pattern in allowed):
                figures["barred"][master_name] += 1
        else:
            raise CannotRun(f"{master_name} ({name}) is of class {master.kind}, neither cell nor block")
    x0, y0, x1, y1 = die
    width = (x1 - x0) / units - 2 * core_margin
    height = (y1 - y0) / units - 2 * core_margin
    if width <= 0 or height <= 0:
        raise CannotRun(f"the die leaves no core inside a margin of {core_margin} um")
    figures["core"] = width * height
    return figures


def report(figures, slvt_max, utilization_max, utilization_target):
    lines = []
    faults = []
    total = sum(figures["flavours"].values())
    if not total:
        raise CannotRun("no standard cells")
    lines.append(f"{'flavour':9}{'instances':>11}{'share':>9}")
    for flavour in FLAVOURS.values():
        number = figures["flavours"][flavour]
        lines.append(f"{flavour:9}{number:>11}{100 * number / total:>8.1f}%")
    lines.append(f"{'total':9}{total:>11}")
    excluded = ", ".join(f"{number} {kind}" for kind, number in sorted(figures["excluded"].items())) or "none"
    lines.append(f"left out of the count: {excluded}, and {figures['macro_count']} macros")
    share = figures["flavours"]["SLVT"] / total
    if share > slvt_max:
        faults.append(f"SLVT is {100 * share:.1f}% of the instances, over {100 * slvt_max:.0f}%")
    barred = ", ".join(f"{number} {name}" for name, number in sorted(figures["barred"].items()))
    lines.append(f"masters on the dont-use list: {barred or 'none'}")
    if barred:
        faults.append(f"masters on the dont-use list: {barred}")

    used = figures["cells"] + figures["taps"] + figures["macros"]
    utilization = used / figures["core"]
    lines.append("")
    lines.append(f"core {figures['core']:.1f} um2: cells {figures['cells']:.1f} um2, taps {figures['taps']:.1f} um2, "
                 f"macros {figures['macros']:.1f} um2")
    lines.append(f"utilization {100 * utilization:.2f}% (limit {100 * utilization_max:.0f}%), "
                 f"{100 * (utilization - utilization_target):+.2f} points from the {100 * utilization_target:.0f}% "
                 f"that the core was sized at")
    if utilization > utilization_max:
        faults.append(f"utilization {100 * utilization:.2f}% is over {100 * utilization_max:.0f}%")
    return lines, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("--slvt-max", type=float, required=True)
    parser.add_argument("--utilization-max", type=float, required=True)
    parser.add_argument("--utilization-target", type=float, required=True)
    parser.add_argument("--dont-use", required=True, help="the synthesis dont-use patterns, in one argument")
    parser.add_argument("--allow", default="", help="masters that the flow places on purpose, such as scan flops")
    parser.add_argument("--out", type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        dont_use = arguments.dont_use.split()
        if not dont_use:
            raise CannotRun("no dont-use pattern given")
        masters = read_lef(arguments.lef)
        figures = count(masters, *read_def(arguments.layout), arguments.core_margin, dont_use, arguments.allow.split())
        lines, faults = report(figures, arguments.slvt_max, arguments.utilization_max, arguments.utilization_target)
        lines.insert(0, f"layout: {arguments.layout}")
        lines += [f"cell_report: {fault}" for fault in faults]
        lines.append(f"cell_report: {'FAIL' if faults else 'PASS'}")
    except CannotRun as error:
        lines, faults = [f"cell_report: FAIL: cannot run: {error}"], [error]
    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
