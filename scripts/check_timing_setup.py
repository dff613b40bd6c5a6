#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODES = ("func", "shift")
MESSAGE = re.compile(r"^\[(WARNING|ERROR)\b|^(Warning|Error)\b")


def read_constraint_messages(log, mode):
    """Warnings and errors printed while the mode's constraints were read."""
    lines = log.read_text().splitlines()
    begin = f"flow: constraints {mode} begin"
    end = f"flow: constraints {mode} end"
    if begin not in lines or end not in lines:
        raise ValueError(f"{log}: the constraints of mode {mode} were not read to the end")
    inside = lines[lines.index(begin) + 1:lines.index(end)]
    return [line for line in inside if MESSAGE.search(line)]


def read_checks(path, mode):
    """The key lines of a mode's check report, refusing any it does not know."""
    figures = {"setup": {}, "macro": {}, "supply_open": [], "grid": {}}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path}: the report was not written to the end")
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        key = words[0] if words else ""
        if key == "mode" and words[1:] == [mode]:
            figures["mode"] = mode
        elif key == "check_setup" and len(words) == 2:
            figures["check_setup"] = words[1]
        elif key == "setup" and len(words) == 4:
            figures["setup"][words[1]] = (float(words[2]), None if words[3] == "none" else float(words[3]))
        elif key == "setup_total_negative" and len(words) == 2:
            figures["total_negative"] = float(words[1])
        elif key == "macro" and len(words) >= 4:
            figures["macro"][words[1]] = (words[2], " ".join(words[3:]))
        elif key == "supply_open" and len(words) == 3:
            figures["supply_open"].append(f"{words[1]}/{words[2]}")
        elif key == "supply_open_pins" and len(words) == 2:
            figures["supply_open_pins"] = int(words[1])
        elif key == "grid" and len(words) == 3:
            figures["grid"][words[1]] = words[2]
        elif key == "placement" and len(words) == 2:
            figures["placement"] = words[1]
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    needed = ["mode", "check_setup", "total_negative"]
    if mode == "func":
        needed += ["supply_open_pins", "placement"]
    missing = [key for key in needed if key not in figures]
    if missing or not figures["setup"] or (mode == "func" and (not figures["macro"] or set(figures["grid"]) != {"VDD", "VSS"})):
        raise ValueError(f"{path}: sections missing: {', '.join(missing) or 'setup, macro or grid'}")
    return figures


def check_mode(flow_dir, mode):
    faults = []
    reports = flow_dir / "reports"
    checks = read_checks(reports / f"checks_{mode}.rpt", mode)

    for line in read_constraint_messages(flow_dir / "logs" / f"report{mode}.log", mode):
        faults.append(f"{mode}: constraint: {line}")

    unconstrained = reports / checks["check_setup"]
    if not unconstrained.is_file():
        raise ValueError(f"{unconstrained} is missing")
    for line in unconstrained.read_text().splitlines():
        if line.strip():
            faults.append(f"{mode}: check_setup: {line.strip()}")

    for clock, (period, slack) in sorted(checks["setup"].items()):
        if slack is None:
            faults.append(f"{mode}: clock {clock} times no path")
        else:
            print(f"{mode}: setup {clock} period {period:g} ps worst {slack:+.1f} ps ({100 * slack / period:+.1f}%)")

    if mode == "func":
        for name, (orientation, verdict) in sorted(checks["macro"].items()):
            if verdict != "legal":
                faults.append(f"macro {name} {orientation}: {verdict}")
        for pin in checks["supply_open"]:
            faults.append(f"supply pin {pin} is on no supply net")
        if checks["supply_open_pins"] != len(checks["supply_open"]):
            raise ValueError("the count of open supply pins disagrees with the list")
        for net, state in sorted(checks["grid"].items()):
            if state != "connected":
                faults.append(f"grid {net} is {state}")
        if checks["placement"] != "legal":
            faults.append(f"placement is {checks['placement']}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow_dir", type=pathlib.Path)
    arguments = parser.parse_args()

    faults = []
    try:
        for mode in MODES:
            faults += check_mode(arguments.flow_dir, mode)
    except (OSError, ValueError) as error:
        print(f"check_timing_setup: FAIL: {error}")
        return 1
    for fault in faults:
        print(f"check_timing_setup: {fault}")
    print(f"check_timing_setup: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
