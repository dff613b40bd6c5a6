#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CAUSES = {"shift": "shift", "macro": "macro pins", "port": "ports", "functional": "functional paths"}

ORIGINS = {"repair": "hold repairs", "output": "output hold buffers", "link": "scan link buffers",
           "eco": "ECO delay cells"}

Buffer = collections.namedtuple("Buffer", "name master area cause origin")


class CannotRun(Exception):
    pass


def read_raw(path):
    """The figures of one corner's raw report, refusing any line it does not know."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path}: the report was not written to the end")
    raw = {"hold": {}, "buffers": []}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        key = words[0] if words else ""
        try:
            if key == "corner" and len(words) == 2:
                raw["corner"] = words[1]
            elif key == "database" and len(words) == 4:
                raw["database"] = words[1]
                raw["stamp"] = (int(words[2]), int(words[3]))
            elif key == "parasitics" and words[1:] == ["estimate"]:
                raw["parasitics"] = "estimate"
            elif key == "parasitics" and len(words) == 3 and words[1] == "spef":
                raw["parasitics"] = "spef"
            elif key == "unannotated" and len(words) == 2:
                raw["unannotated"] = int(words[1])
            elif key == "hold" and len(words) == 4 and words[1] in MODES:
                slack = None if words[2] == "none" else float(words[2])
                raw["hold"][words[1]] = (slack, int(words[3]))
            elif key == "buffer" and len(words) == 6 and words[4] in CAUSES and words[5] in ORIGINS:
                raw["buffers"].append(Buffer(words[1], words[2], float(words[3]), words[4], words[5]))
            elif key == "buffers" and len(words) == 2:
                raw["buffer_count"] = int(words[1])
            elif key == "standard_cell_area" and len(words) == 2:
                raw["cell_area"] = float(words[1])
            else:
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
    needed = ("corner", "database", "parasitics", "unannotated", "buffer_count", "cell_area")
    missing = [key for key in needed if key not in raw] + [f"hold {mode}" for mode in MODES if mode not in raw["hold"]]
    if missing:
        raise CannotRun(f"{path}: sections missing: {', '.join(missing)}")
    if raw["buffer_count"] != len(raw["buffers"]):
        raise CannotRun(f"{path}: {raw['buffer_count']} cells added for hold counted, {len(raw['buffers'])} listed")
    return raw


def read_corners(paths, parasitics, database):
    corners = {}
    for path in paths:
        raw = read_raw(path)
        if raw["corner"] not in CORNERS or raw["corner"] in corners:
            raise CannotRun(f"{path}: corner {raw['corner']} is unknown or given twice")
        if raw["parasitics"] != parasitics:
            raise CannotRun(f"{path}: parasitics are {raw['parasitics']}, not {parasitics} as asked")
        if pathlib.Path(raw["database"]).resolve() != pathlib.Path(database).resolve():
            raise CannotRun(f"{path}: made from {raw['database']}, not {database}")
        if raw["unannotated"]:
            raise CannotRun(f"{path}: {raw['unannotated']} loaded nets have no parasitics, "
                            f"so the parasitics do not fit the database")
        if raw["cell_area"] <= 0:
            raise CannotRun(f"{path}: no standard-cell area")
        for mode, (slack, _) in raw["hold"].items():
            if slack is None:
                raise CannotRun(f"{path}: mode {mode} has no hold check")
        corners[raw["corner"]] = raw
    missing = [corner for corner in CORNERS if corner not in corners]
    if missing:
        raise CannotRun(f"no report for corner {', '.join(missing)}")
    if len({raw["stamp"] for raw in corners.values()}) > 1:
        raise CannotRun("the database was written again between the corners, so the reports must be made again")
    first = corners[CORNERS[0]]
    for corner in CORNERS[1:]:
        if corners[corner]["buffers"] != first["buffers"] or corners[corner]["cell_area"] != first["cell_area"]:
            raise CannotRun(f"the cells added for hold at {corner} differ from those of {CORNERS[0]}, "
                            f"so the reports come from different databases")
    if not first["buffers"]:
        raise CannotRun("no instance matches the patterns of cells added for hold, so the patterns or the database are wrong")
    return corners


def report(corners, parasitics, area_max):
    lines = []
    faults = []
    source = "extracted (SPEF)" if parasitics == "spef" else "estimated from the placement (dry run, not extracted)"
    lines.append(f"parasitics: {source}")
    lines.append(f"database: {corners[CORNERS[0]]['database']}")
    lines.append("")
    lines.append(f"{'corner':8}{'mode':8}{'worst hold slack':>18}{'ends under 0':>14}")
    for corner in CORNERS:
        for mode in MODES:
            slack, violations = corners[corner]["hold"][mode]
            lines.append(f"{corner:8}{mode:8}{slack:>+15.1f} ps{violations:>14}")
            if slack < 0 or violations:
                faults.append(f"{corner} {mode}: worst hold slack {slack:+.1f} ps, {violations} ends under 0")

    cause_lines, cause_faults = causes(corners[CORNERS[0]], area_max)
    lines += [""] + cause_lines
    return lines, faults + cause_faults


def causes(raw, area_max):
    """The buffers by cause against the standard-cell area; the cause depends on the netlist alone."""
    lines = []
    faults = []
    cell_area = raw["cell_area"]
    lines.append(f"{'origin':21}{'cause':18}{'cells':>9}{'area':>13}{'share':>9}")
    for origin, source in ORIGINS.items():
        for cause, title in CAUSES.items():
            chosen = [buffer for buffer in raw["buffers"] if buffer.cause == cause and buffer.origin == origin]
            area = sum(buffer.area for buffer in chosen)
            lines.append(f"{source:21}{title:18}{len(chosen):>9}{area:>9.2f} um2{100 * area / cell_area:>8.2f}%")
    for cause, title in CAUSES.items():
        chosen = [buffer for buffer in raw["buffers"] if buffer.cause == cause]
        area = sum(buffer.area for buffer in chosen)
        lines.append(f"{'all':21}{title:18}{len(chosen):>9}{area:>9.2f} um2{100 * area / cell_area:>8.2f}%")
    area = sum(buffer.area for buffer in raw["buffers"])
    share = area / cell_area
    lines.append(f"{'total':39}{len(raw['buffers']):>9}{area:>9.2f} um2{100 * share:>8.2f}%  "
                 f"(limit {100 * area_max:.2f}%)")
    masters = collections.Counter(buffer.master for buffer in raw["buffers"])
    lines.append("masters: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    lines.append(f"standard-cell area: {cell_area:.2f} um2, without taps, fill and decap")
    if share > area_max:
        faults.append(f"cells added for hold take {100 * share:.2f}% of the standard-cell area, over {100 * area_max:.2f}%")
    return lines, faults


def single(corners, corner, mode, parasitics, area_max, raws):
    """The report of one corner and mode, headed by what made it."""
    raw = corners[corner]
    slack, violations = raw["hold"][mode]
    source = "extracted (SPEF)" if parasitics == "spef" else "estimated from the placement (dry run, not extracted)"
    lines = [f"# generated by make views (scripts/hold_report.py) from {', '.join(str(path) for path in raws)}",
             f"corner: {corner}", f"mode: {mode}", f"parasitics: {source}", f"database: {raw['database']}", "",
             f"worst hold slack: {slack:+.1f} ps", f"ends under 0: {violations}", ""]
    faults = []
    if slack < 0 or violations:
        faults.append(f"{corner} {mode}: worst hold slack {slack:+.1f} ps, {violations} ends under 0")
    cause_lines, cause_faults = causes(raw, area_max)
    lines += cause_lines
    faults += cause_faults
    lines += [f"hold_report: {fault}" for fault in faults]
    lines.append(f"hold_report: {'FAIL' if faults else 'PASS'}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", type=pathlib.Path, nargs="+")
    parser.add_argument("--parasitics", choices=("spef", "estimate"), required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--area-max", type=float, required=True)
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--split", type=pathlib.Path, help="folder for one report a corner and mode")
    arguments = parser.parse_args()

    if arguments.split:
        for path in arguments.split.glob("hold_*_*.rpt"):
            path.unlink()
    try:
        corners = read_corners(arguments.raw, arguments.parasitics, arguments.database)
        lines, faults = report(corners, arguments.parasitics, arguments.area_max)
        if arguments.split:
            arguments.split.mkdir(parents=True, exist_ok=True)
            for corner in CORNERS:
                for mode in MODES:
                    part = single(corners, corner, mode, arguments.parasitics, arguments.area_max, arguments.raw)
                    (arguments.split / f"hold_{corner}_{mode}.rpt").write_text("\n".join(part) + "\n")
        lines += [f"hold_report: {fault}" for fault in faults]
        lines.append(f"hold_report: {'FAIL' if faults else 'PASS'}")
    except CannotRun as error:
        lines, faults = [f"hold_report: FAIL: cannot run: {error}"], [error]
    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
