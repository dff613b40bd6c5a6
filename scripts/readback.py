#!/usr/bin/env python3
import argparse
import pathlib
import sys

GROUPS = [("input", "pcs"), ("input", "deq"), ("input", "ring"), ("output", "xoff"), ("output", "deq"),
          ("output", "ring")]


class CannotRun(Exception):
    pass


def read_raw(path, kind):
    """{(direction, group): (setup slack, hold slack)} of one read-back session."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path}: the report was not written to the end")
    found = {"groups": {}}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        try:
            if len(words) == 2 and words[0] in ("kind", "corner"):
                found[words[0]] = words[1]
            elif len(words) >= 2 and words[0] in ("source", "constraints"):
                found[words[0]] = line.split(None, 1)[1]
            elif len(words) == 5 and words[0] == "group" and (words[1], words[2]) in GROUPS:
                found["groups"][(words[1], words[2])] = tuple(None if word == "none" else float(word)
                                                             for word in words[3:])
            else:
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
    if found.get("kind") != kind:
        raise CannotRun(f"{path}: not a {kind} session")
    missing = [f"{direction} {name}" for direction, name in GROUPS if (direction, name) not in found["groups"]]
    if missing or "corner" not in found:
        raise CannotRun(f"{path}: sections missing: {', '.join(missing or ['corner'])}")
    return found


def compare(pairs, tolerance):
    lines = [f"{'corner':8}{'ports':14}{'check':8}{'flat':>10}{'model':>10}{'difference':>12}"]
    faults = []
    for flat, model in pairs:
        corner = flat["corner"]
        if model["corner"] != corner:
            raise CannotRun(f"the model session is of corner {model['corner']}, the flat one of {corner}")
        if model["constraints"] != flat["constraints"]:
            raise CannotRun(f"{corner}: the sessions read different constraints")
        for key in GROUPS:
            for index, check in enumerate(("setup", "hold")):
                left = flat["groups"][key][index]
                right = model["groups"][key][index]
                label = f"{key[0]} {key[1]}"
                if left is None or right is None:
                    if left != right:
                        faults.append(f"{corner} {label} {check}: timed in one session only")
                    lines.append(f"{corner:8}{label:14}{check:8}{'none':>10}{'none':>10}{'':>12}")
                    continue
                difference = right - left
                lines.append(f"{corner:8}{label:14}{check:8}{left:>10.1f}{right:>10.1f}{difference:>+12.1f}")
                if abs(difference) > tolerance:
                    faults.append(f"{corner} {label} {check}: the model's slack {right:.1f} ps differs from the "
                                  f"flat {left:.1f} ps by {difference:+.1f} ps, over {tolerance:g}")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description="compares the boundary of the block's model with its flat timing")
    parser.add_argument("--flat", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--model", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--out", type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        if len(arguments.flat) != len(arguments.model):
            raise CannotRun("give one model session for each flat one")
        pairs = [(read_raw(flat, "flat"), read_raw(model, "model"))
                 for flat, model in zip(arguments.flat, arguments.model)]
        lines, faults = compare(pairs, arguments.tolerance)
        lines.insert(0, f"worst slack in ps of the paths from or to each port group, flat against the model, "
                        f"tolerance {arguments.tolerance:g} ps")
        lines += [f"readback: {fault}" for fault in faults]
        lines.append(f"readback: {'FAIL' if faults else 'PASS'}")
    except CannotRun as error:
        lines, faults = [f"readback: FAIL: cannot run: {error}"], [error]
    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
