#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import statistics
import sys

GROUPS = ("outputs", "inputs", "ready_outputs", "ready_inputs")
CHECKS = ("setup", "hold")
ROW = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
LABEL = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v] )?([a-z]\S*(?: \S+)*)\s*$")
TOTAL = re.compile(r"^\s*(-?[0-9.]+)\s+(data arrival time|data required time)\s*$")
SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$")
SKIPPED = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|Mode|Corner|Scene|\s+\(|\s*Delay\s+Time|-+$|\s*$)")


class CannotRun(Exception):
    pass


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def split_path(lines, hold_pattern, where):
    """The parts of one path of report_checks -format full_clock_expanded -fields input_pin."""
    start = end = None
    for line in lines:
        if line.startswith("Startpoint: "):
            start = line.split()[1]
        elif line.startswith("Endpoint: "):
            end = line.split()[1]
    if start is None or end is None:
        raise CannotRun(f"{where}: a path without start or end point")
    launch, capture, slack, section = [], [], None, 0
    for line in lines:
        if SKIPPED.match(line):
            continue
        total = TOTAL.match(line)
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
            continue
        if total:
            if total.group(2) == "data arrival time" and section == 0:
                section = 1
            elif total.group(2) == "data required time":
                section = 2
            continue
        if section == 2:
            continue
        row = ROW.match(line)
        label = LABEL.match(line) if not row else None
        if not row and not label:
            raise CannotRun(f"{where}: cannot read '{line.strip()}'")
        (launch if section == 0 else capture).append(row.groups() if row else ("label",) + label.groups() + (None,))
    if slack is None or not launch or not capture:
        raise CannotRun(f"{where}: the path has no slack, arrival or required part")
    parts = {"start": start, "end": end, "slack": slack, "clock_to_output": 0.0, "hold_buffers": 0.0,
             "hold_count": 0, "logic": 0.0, "logic_count": 0, "wire": 0.0, "external": 0.0, "port": 0.0}

    # launch side: the clock up to the launching register, or the reference and the input delay
    edge = None
    data_from = None
    for index, item in enumerate(launch):
        if item[0] == "label":
            _, delay, time, text, _ = item
            if text.startswith("clock ") and text.endswith("edge)"):
                edge = float(time)
            if text == "input external delay":
                parts["launch_clock"] = float(time) - float(delay) - (edge or 0.0)
                parts["external"] = float(delay)
                data_from = index + 1
                break
            continue
        if instance(item[3]) == start:
            parts["launch_clock"] = float(item[1]) - (edge or 0.0)
            data_from = index + 1
            break
    if data_from is None:
        raise CannotRun(f"{where}: no launch point {start}")
    previous = start
    for item in launch[data_from:]:
        if item[0] == "label":
            raise CannotRun(f"{where}: unexpected '{item[3]}' in the data path")
        delay, _, _, pin, cell = item
        delay = float(delay)
        owner = instance(pin)
        if owner is None:
            parts["port"] += delay
        elif owner == previous:
            if owner == start:
                parts["clock_to_output"] += delay
            elif fnmatch.fnmatchcase(owner, hold_pattern):
                parts["hold_buffers"] += delay
                parts["hold_count"] += 1
            else:
                parts["logic"] += delay
                parts["logic_count"] += 1
        else:
            parts["wire"] += delay
        previous = owner
    last = launch[-1]
    parts["arrival"] = float(last[2] if last[0] == "label" else last[1]) - (edge or 0.0)

    # capture side: the clock at the capturing register or at the reference, and the margins
    edge = None
    parts["capture_clock"] = 0.0
    parts["uncertainty"] = parts["pessimism"] = parts["library"] = parts["output_delay"] = 0.0
    for item in capture:
        if item[0] == "label":
            _, delay, time, text, _ = item
            if text.startswith("clock ") and text.endswith("edge)"):
                edge = float(time)
            elif text == "clock uncertainty":
                parts["uncertainty"] = float(delay)
            elif text == "clock reconvergence pessimism":
                parts["pessimism"] = float(delay)
            elif text.startswith("library"):
                parts["library"] = float(delay)
            elif text == "output external delay":
                parts["output_delay"] = float(delay)
            elif text.startswith("clock network delay"):
                parts["capture_clock"] = float(delay)
            continue
        parts["capture_clock"] = float(item[1]) - (edge or 0.0)
    return parts


def read_paths(path, hold_pattern):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path}: the report was not written to the end")
    found = {"paths": {}, "arrivals": {}, "references": {}}
    block = None
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if block is not None:
            if line == "end path":
                texts = "\n".join(block[1]).split("Startpoint: ")[1:]
                if not texts:
                    found["paths"][block[0]] = None
                else:
                    parsed = [split_path(("Startpoint: " + text).splitlines(), hold_pattern, f"{path}:{block[2]}")
                              for text in texts]
                    found["paths"][block[0]] = min(parsed, key=lambda item: item["slack"])
                block = None
            else:
                block[1].append(line)
            continue
        if len(words) == 2 and words[0] in ("corner", "mode", "kind"):
            found[words[0]] = words[1]
        elif words[:1] == ["database"]:
            found["database"] = " ".join(words[1:])
        elif len(words) == 3 and words[0] == "path" and words[1] in CHECKS and words[2] in GROUPS:
            block = ((words[1], words[2]), [], number)
        elif len(words) in (5, 6) and words[0] == "reference":
            found["references"][words[1]] = (words[2], *map(float, words[3:]))
        elif len(words) == 5 and words[0] == "arrival":
            found["arrivals"].setdefault(words[1], []).append((words[2], float(words[3]), float(words[4])))
        else:
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
    if block is not None:
        raise CannotRun(f"{path}: path {block[0]} has no end")
    missing = [key for key in ("corner", "mode", "kind", "database") if key not in found]
    missing += [f"path {check} {group}" for check in CHECKS for group in GROUPS if (check, group) not in found["paths"]]
    if missing:
        raise CannotRun(f"{path}: sections missing: {', '.join(missing)}")
    if found["kind"] == "signoff" and not found["arrivals"]:
        raise CannotRun(f"{path}: no clock arrivals")
    return found


def table(reports):
    columns = ("slack", "launch_clock", "external", "clock_to_output", "hold_buffers", "logic", "wire", "port",
               "capture_clock", "output_delay", "uncertainty", "pessimism", "library")
    head = ["kind", "mode", "corner", "check", "group"] + list(columns) + ["hold", "start", "end"]
    rows = [head]
    for report in reports:
        for check in CHECKS:
            for group in GROUPS:
                parts = report["paths"][(check, group)]
                key = [report["kind"], report["mode"], report["corner"], check, group]
                if parts is None:
                    rows.append(key + ["none"] * (len(columns) + 3))
                    continue
                rows.append(key + [f"{parts[name]:.1f}" for name in columns]
                            + [str(parts["hold_count"]), parts["start"], parts["end"]])
    widths = [max(len(row[index]) for row in rows) for index in range(len(head))]
    return [" ".join(cell.ljust(widths[index]) if index in (0, 1, 2, 3, 4, len(head) - 2, len(head) - 1)
                     else cell.rjust(widths[index]) for index, cell in enumerate(row)).rstrip() for row in rows]


def arrivals(reports):
    lines = [f"{'mode':7}{'corner':8}{'clock':10}{'registers':12}{'count':>7}{'mean':>9}{'earliest':>10}"
             f"{'latest':>9}{'spread':>8}"]
    for report in reports:
        if report["kind"] != "signoff":
            continue
        for clock, items in sorted(report["arrivals"].items()):
            for name, selected in (("domain", items), ("port", [i for i in items if i[0] in ("port", "ready")]),
                                   ("ready", [i for i in items if i[0] == "ready"]),
                                   ("other", [i for i in items if i[0] == "other"])):
                if not selected:
                    continue
                middle = [(early + late) / 2 for _, early, late in selected]
                lines.append(f"{report['mode']:7}{report['corner']:8}{clock:10}{name:12}{len(selected):>7}"
                             f"{statistics.fmean(middle):>9.1f}{min(e for _, e, _ in selected):>10.1f}"
                             f"{max(l for _, _, l in selected):>9.1f}{max(middle) - min(middle):>8.1f}")
        for clock, reference in sorted(report["references"].items()):
            lines.append(f"{report['mode']:7}{report['corner']:8}{clock:10}reference   {reference[0]} "
                         f"early {reference[1]:.1f} late {reference[2]:.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="splits the dequeue port's worst paths into their parts")
    parser.add_argument("paths", nargs="+", type=pathlib.Path)
    parser.add_argument("--hold-pattern", required=True)
    parser.add_argument("--least", type=float, help="least slack in ps of every dequeue path in the views")
    parser.add_argument("--out", type=pathlib.Path)
    arguments = parser.parse_args()

    faults = []
    try:
        reports = [read_paths(path, arguments.hold_pattern) for path in arguments.paths]
        databases = {report["database"] for report in reports}
        if len(databases) != 1:
            raise CannotRun(f"the sessions timed different databases: {', '.join(sorted(databases))}")
        lines = [f"database {databases.pop()}", "worst dequeue paths in ps, split into their parts"]
        lines += table(reports)
        lines += ["", "clock arrivals in ps, midway between early and late, with derates"]
        lines += arrivals(reports)
        if arguments.least is not None:
            for report in reports:
                if report["kind"] != "view":
                    continue
                check = "setup" if report["corner"] == "SS" else "hold" if report["corner"] == "FF" else None
                for group in ("outputs", "inputs"):
                    parts = report["paths"][(check, group)] if check else None
                    if parts is not None and parts["slack"] < arguments.least:
                        faults.append(f"{report['mode']} {report['corner']} {check} of the {group}: "
                                      f"{parts['slack']:.1f} ps, under {arguments.least:g}")
        lines += [f"port_report: {fault}" for fault in faults]
        if arguments.least is not None:
            lines.append(f"port_report: {'FAIL' if faults else 'PASS'}")
    except CannotRun as error:
        lines, faults = [f"port_report: FAIL: cannot run: {error}"], [error]
    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
