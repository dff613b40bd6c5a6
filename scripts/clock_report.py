#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
EDGES = ("rise", "fall")
SCAN_CLOCK = "scan_clk"

Sink = collections.namedtuple("Sink", "pin edge rise fall")


class CannotRun(Exception):
    pass


def latency(word):
    return None if word == "none" else float(word)


def read_raw(path):
    """The figures of one corner's raw report, refusing any line it does not know."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path}: the report was not written to the end")
    raw = {"roots": {}, "derated": {}, "sinks": collections.defaultdict(list), "counts": {}}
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
            elif key == "root" and len(words) == 4:
                raw["roots"][words[1]] = (words[2], words[3])
            elif key == "skew_derated" and len(words) == 5 and words[1] in MODES:
                raw["derated"][(words[1], words[2])] = (float(words[3]), float(words[4]))
            elif key == "sink" and len(words) == 8 and words[1] in MODES and words[4] in EDGES:
                mode, tree, clock, edge, rise, fall, pin = words[1:]
                raw["sinks"][(mode, tree, clock)].append(Sink(pin, edge, latency(rise), latency(fall)))
            elif key == "sinks" and len(words) == 4 and words[1] in MODES:
                raw["counts"][(words[1], words[2])] = int(words[3])
            else:
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
    missing = [key for key in ("corner", "database", "parasitics", "unannotated") if key not in raw]
    if missing:
        raise CannotRun(f"{path}: sections missing: {', '.join(missing)}")
    return raw


def domains(trees):
    """Each clock of each tree: the functional clocks in func, scan_clk through every tree in shift."""
    return [("func", tree, tree) for tree in trees] + [("shift", tree, SCAN_CLOCK) for tree in trees]


def check_raw(path, raw, trees, parasitics, database):
    if raw["parasitics"] != parasitics:
        raise CannotRun(f"{path}: parasitics are {raw['parasitics']}, not {parasitics} as asked")
    if pathlib.Path(raw["database"]).resolve() != pathlib.Path(database).resolve():
        raise CannotRun(f"{path}: made from {raw['database']}, not {database}")
    if raw["unannotated"]:
        raise CannotRun(f"{path}: {raw['unannotated']} loaded nets have no parasitics, "
                        f"so the parasitics do not fit the database")
    if sorted(raw["roots"]) != sorted(trees):
        raise CannotRun(f"{path}: tree roots {sorted(raw['roots'])}, not {sorted(trees)}")
    wanted = domains(trees)
    for mode, tree, clock in wanted:
        sinks = raw["sinks"].get((mode, tree, clock), [])
        if not sinks:
            raise CannotRun(f"{path}: section missing: no sinks of {clock} on the {tree} tree in {mode}")
        if raw["counts"].get((mode, tree)) != len(sinks):
            raise CannotRun(f"{path}: {raw['counts'].get((mode, tree))} sinks counted on the {tree} tree in {mode}, "
                            f"{len(sinks)} listed")
    extra = set(raw["sinks"]) - set(wanted)
    if extra:
        raise CannotRun(f"{path}: sinks of unexpected clocks {sorted(extra)}")
    for clock in list(trees) + [SCAN_CLOCK]:
        mode = "shift" if clock == SCAN_CLOCK else "func"
        if (mode, clock) not in raw["derated"]:
            raise CannotRun(f"{path}: section missing: derated skew of {clock} in {mode}")


def figures(sinks):
    """Insertion and skew at the edge that each sink uses, and the rising-edge skew."""
    used = [(sink.rise if sink.edge == "rise" else sink.fall, sink.pin) for sink in sinks]
    unclocked = [pin for value, pin in used if value is None]
    used = [(value, pin) for value, pin in used if value is not None]
    rises = [sink.rise for sink in sinks if sink.rise is not None]
    figure = {"unclocked": unclocked, "falling": sum(sink.edge == "fall" for sink in sinks)}
    if used:
        figure["earliest"] = min(used)
        figure["latest"] = max(used)
        figure["skew"] = figure["latest"][0] - figure["earliest"][0]
    if rises:
        figure["rise_skew"] = max(rises) - min(rises)
    return figure


def report(corners, trees, parasitics, skew_max, insertion_max):
    lines = []
    faults = []
    source = "extracted (SPEF)" if parasitics == "spef" else "estimated from the placement (dry run, not extracted)"
    lines.append(f"parasitics: {source}")
    lines.append(f"database: {corners[CORNERS[0]]['database']}")
    lines.append(f"limits: skew {skew_max:g} ps, insertion {insertion_max:g} ps, "
                 f"at the edge each sink uses, no derates")
    for corner in CORNERS:
        raw = corners[corner]
        lines.append("")
        lines.append(f"corner {corner}")
        lines.append(f"{'mode':7}{'tree':10}{'clock':10}{'sinks':>7}{'falling':>9}{'earliest':>10}"
                     f"{'insertion':>11}{'skew':>8}{'rise skew':>11}")
        for mode, tree, clock in domains(trees):
            figure = figures(raw["sinks"][(mode, tree, clock)])
            count = len(raw["sinks"][(mode, tree, clock)])
            name = f"{corner} {mode} {clock} on the {tree} tree"
            if figure["unclocked"]:
                faults.append(f"{name}: {len(figure['unclocked'])} sinks get no edge of their clock, "
                              f"such as {figure['unclocked'][0]}")
            if "skew" not in figure:
                lines.append(f"{mode:7}{tree:10}{clock:10}{count:>7}{figure['falling']:>9}  no arrival")
                continue
            lines.append(f"{mode:7}{tree:10}{clock:10}{count:>7}{figure['falling']:>9}{figure['earliest'][0]:>10.1f}"
                         f"{figure['latest'][0]:>11.1f}{figure['skew']:>8.1f}{figure.get('rise_skew', 0.0):>11.1f}")
            if figure["skew"] > skew_max:
                faults.append(f"{name}: skew {figure['skew']:.1f} ps over {skew_max:g}, "
                              f"from {figure['earliest'][1]} to {figure['latest'][1]}")
            if figure["latest"][0] > insertion_max:
                faults.append(f"{name}: insertion {figure['latest'][0]:.1f} ps over {insertion_max:g}, "
                              f"at {figure['latest'][1]}")
        shift = [sink for tree in trees for sink in raw["sinks"][("shift", tree, SCAN_CLOCK)]]
        combined = figures(shift)
        if "skew" in combined:
            lines.append(f"{SCAN_CLOCK} over all trees: skew {combined['skew']:.1f} ps (for information)")
        derated = ", ".join(f"{clock} {total:.1f} ps (uncertainty {uncertainty:.1f})"
                            for (mode, clock), (total, uncertainty) in sorted(raw["derated"].items()))
        lines.append(f"report_clock_skew -setup with derates, uncertainty and CRPR: {derated}")
    return lines, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", type=pathlib.Path, nargs="+")
    parser.add_argument("--trees", nargs="+", default=["core_clk", "sw_clk", "ring_clk"])
    parser.add_argument("--parasitics", choices=("spef", "estimate"), required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--skew-max", type=float, required=True)
    parser.add_argument("--insertion-max", type=float, required=True)
    parser.add_argument("--out", type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        corners = {}
        for path in arguments.raw:
            raw = read_raw(path)
            if raw["corner"] not in CORNERS or raw["corner"] in corners:
                raise CannotRun(f"{path}: corner {raw['corner']} is unknown or given twice")
            check_raw(path, raw, arguments.trees, arguments.parasitics, arguments.database)
            corners[raw["corner"]] = raw
        missing = [corner for corner in CORNERS if corner not in corners]
        if missing:
            raise CannotRun(f"no report for corner {', '.join(missing)}")
        if len({raw["stamp"] for raw in corners.values()}) > 1:
            raise CannotRun("the database was written again between the corners, so the reports must be made again")
        lines, faults = report(corners, arguments.trees, arguments.parasitics,
                               arguments.skew_max, arguments.insertion_max)
        lines += [f"clock_report: {fault}" for fault in faults]
        lines.append(f"clock_report: {'FAIL' if faults else 'PASS'}")
    except CannotRun as error:
        lines, faults = [f"clock_report: FAIL: cannot run: {error}"], [error]
    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
