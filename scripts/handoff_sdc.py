#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

HELPER = re.compile(r"^\s*source\s+\S*/sdc\.tcl\s*$")
ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
PROPAGATED = re.compile(r"^\s*if\s+\{\[info exists ::clock_tree_built\]")
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$")
FORBIDDEN = ("at_mean_arrival", "mean_clock_arrival", "-reference_pin", "source ", "$")


class CannotRun(Exception):
    pass


def read_references(path):
    """{clock: (pin, early, late, nominal)} from the raw file of a views session, None for a clock without
    a tree; early and late are sign-off's arrivals with the derates, nominal the arrival without them."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path}: the file was not written to the end")
    found = {"references": {}}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if len(words) == 2 and words[0] in ("mode", "corner"):
            found[words[0]] = words[1]
        elif len(words) == 4 and words[0] == "database":
            found["database"] = f"{words[1]} ({words[2]} bytes, time {words[3]})"
        elif len(words) == 3 and words[0] == "reference" and words[2] == "none":
            found["references"][words[1]] = None
        elif len(words) == 6 and words[0] == "reference":
            try:
                early, late, nominal = (float(word) for word in words[3:])
            except ValueError:
                raise CannotRun(f"{path}:{number}: cannot read '{line}'")
            if not early <= nominal <= late:
                raise CannotRun(f"{path}:{number}: the arrival without derates is not between the early and "
                                f"late ones in '{line}'")
            found["references"][words[1]] = (words[2], early, late, nominal)
        else:
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
    missing = [key for key in ("mode", "corner", "database") if key not in found]
    if missing:
        raise CannotRun(f"{path}: sections missing: {', '.join(missing)}")
    return found


def split_delay(text):
    """The -max or -min flag, the value and the objects of a delay command's arguments."""
    words = text.split(None, 2)
    if len(words) == 3 and words[0] in ("-max", "-min"):
        side, value, objects = words
    else:
        parts = text.split(None, 1)
        if len(parts) != 2:
            raise ValueError
        side, (value, objects) = None, parts
    return side, float(value), objects


def resolve(command, value, reference):
    """The delay against the clock edge at the block's pin: the budget counts from the reference
    register's arrival without derates, both sides, so that the outside gets the whole budget and
    derates its own launch and capture paths."""
    nominal = reference[3]
    return value + nominal if command == "set_input_delay" else value - nominal


def convert(source, found):
    lines = source.read_text().splitlines()
    clocks = {}
    out = []
    notes = []
    skip_block = False
    for number, line in enumerate(lines, 1):
        where = f"{source}:{number}"
        if skip_block:
            if line.strip() == "}":
                skip_block = False
            continue
        if PROPAGATED.match(line):
            out.append("set_propagated_clock [all_clocks]")
            skip_block = not line.rstrip().endswith("}")
            continue
        if HELPER.match(line):
            continue
        if line.lstrip().startswith("set_driving_cell"):
            notes.append("the input drivers are left to the top")
            continue
        match = ARRIVAL.match(line)
        if match:
            name, clock = match.groups()
            if clock not in found["references"]:
                raise CannotRun(f"{where}: no clock arrival of {clock} was measured")
            clocks[name] = clock
            continue
        match = DELAY.match(line)
        if match:
            indent, command, name, rest = match.groups()
            if name not in clocks:
                raise CannotRun(f"{where}: ${name} is not set by at_mean_arrival")
            clock = clocks[name]
            reference = found["references"][clock]
            try:
                side, value, objects = split_delay(rest)
            except ValueError:
                raise CannotRun(f"{where}: cannot read '{line.strip()}'")
            for flag in ([side] if side else ["-max", "-min"]):
                resolved = value if reference is None else resolve(command, value, reference)
                out.append(f"{indent}{command} -clock {clock} {flag} {resolved:.1f} {objects}")
            continue
        if not line.lstrip().startswith("#") and any(word in line for word in FORBIDDEN):
            raise CannotRun(f"{where}: cannot resolve '{line.strip()}'")
        out.append(line)
    if skip_block:
        raise CannotRun(f"{source}: the block of set_propagated_clock has no end")
    return out, sorted(set(notes)), clocks


def header(source, found, clocks, notes, script):
    lines = [f"# generated by make views ({script}) from {source} and the clock arrivals of "
             f"{found['database']}, {found['mode']} mode, {found['corner']}"]
    for clock in sorted(set(clocks.values())):
        reference = found["references"][clock]
        if reference is None:
            lines.append(f"# {clock} has no tree in this mode, its port delays are as written")
        else:
            lines.append(f"# port delays of {clock} count from its arrival at {reference[0]} without derates, "
                         f"{reference[3]:.1f} ps ({reference[1]:.1f} ps early and {reference[2]:.1f} ps late "
                         f"with the derates, as sign-off times it)")
    lines.append("# the top derates its own launch and capture paths")
    lines += [f"# {note}" for note in notes]
    return lines


def main():
    parser = argparse.ArgumentParser(description="writes constraints that a timer reads without the sign-off helper")
    parser.add_argument("--sdc", type=pathlib.Path, required=True)
    parser.add_argument("--reference", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    try:
        found = read_references(arguments.reference)
        try:
            source_text = arguments.sdc.read_text()
        except OSError as error:
            raise CannotRun(f"{arguments.sdc}: {error.strerror}")
        if not source_text.strip():
            raise CannotRun(f"{arguments.sdc}: the file is empty")
        body, notes, clocks = convert(arguments.sdc, found)
        if not clocks:
            raise CannotRun(f"{arguments.sdc}: no port delay against at_mean_arrival")
    except CannotRun as error:
        print(f"handoff_sdc: {error}")
        arguments.out.unlink(missing_ok=True)
        return 1
    text = "\n".join(header(arguments.sdc, found, clocks, notes, "scripts/handoff_sdc.py") + body) + "\n"
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
