#!/usr/bin/env python3
import argparse
import pathlib
import sys

BOUNDARY = [("input", "pcs"), ("input", "deq"), ("input", "ring"), ("output", "xoff"), ("output", "deq"),
            ("output", "ring")]
GROUPS = {"func": BOUNDARY, "shift": BOUNDARY + [("input", "reset"), ("input", "scan"), ("output", "scan")]}


class CannotRun(Exception):
    pass


def read_raw(path, kind):
    """Mode, corner, constraints and {(direction, group): (setup slack, hold slack)} of one read-back session."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path}: the report was not written to the end")
    found = {"path": path, "groups": {}}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        try:
            if len(words) == 2 and words[0] in ("kind", "mode", "corner"):
                found[words[0]] = words[1]
            elif len(words) >= 2 and words[0] in ("source", "constraints"):
                found[words[0]] = line.split(None, 1)[1]
            elif len(words) == 5 and words[0] == "group" and words[1] in ("input", "output"):
                found["groups"][(words[1], words[2])] = tuple(None if word == "none" else float(word)
                                                             for word in words[3:])
            else:
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
    if found.get("kind") != kind:
        raise CannotRun(f"{path}: not a {kind} session")
    missing = [key for key in ("mode", "corner", "constraints") if key not in found]
    if missing:
        raise CannotRun(f"{path}: sections missing: {', '.join(missing)}")
    mode = found["mode"]
    if mode not in GROUPS:
        raise CannotRun(f"{path}: mode {mode} is neither {' nor '.join(GROUPS)}")
    if not found["constraints"].endswith(f"_{mode}_{found['corner']}.sdc"):
        raise CannotRun(f"{path}: the constraints {found['constraints']} are not those of {mode} at {found['corner']}")
    missing = [f"{direction} {name}" for direction, name in GROUPS[mode] if (direction, name) not in found["groups"]]
    if missing:
        raise CannotRun(f"{path}: sections missing: {', '.join(missing)}")
    extra = [f"{direction} {name}" for direction, name in found["groups"] if (direction, name) not in GROUPS[mode]]
    if extra:
        raise CannotRun(f"{path}: {extra[0]} is no port group of {mode} mode")
    return found


def pair(flats, models):
    """(flat, model) of each mode and corner, in the order of the flat sessions."""
    sessions = {}
    for session in flats + models:
        key = (session["kind"], session["mode"], session["corner"])
        if key in sessions:
            raise CannotRun(f"{session['path']}: a second {key[0]} session of {key[1]} at {key[2]}, "
                            f"after {sessions[key]['path']}")
        sessions[key] = session
    pairs = []
    for flat in flats:
        mode, corner = flat["mode"], flat["corner"]
        model = sessions.get(("model", mode, corner))
        if model is None:
            other = [candidate for candidate in models if candidate["corner"] == corner]
            if other:
                raise CannotRun(f"{flat['path']} ({mode} at {corner}) and {other[0]['path']} ({other[0]['mode']} "
                                f"at {corner}) are of different modes")
            raise CannotRun(f"{flat['path']}: no model session of {mode} at {corner}")
        pairs.append((flat, model))
    for model in models:
        if ("flat", model["mode"], model["corner"]) not in sessions:
            raise CannotRun(f"{model['path']}: no flat session of {model['mode']} at {model['corner']}")
    return pairs


def compare(pairs, tolerance):
    lines = [f"{'mode':7}{'corner':8}{'ports':14}{'check':8}{'flat':>10}{'model':>10}{'difference':>12}"]
    faults = []
    for flat, model in pairs:
        mode, corner = flat["mode"], flat["corner"]
        if model["constraints"] != flat["constraints"]:
            raise CannotRun(f"{mode} {corner}: the sessions read different constraints")
        for key in GROUPS[mode]:
            for index, check in enumerate(("setup", "hold")):
                left = flat["groups"][key][index]
                right = model["groups"][key][index]
                label = f"{key[0]} {key[1]}"
                if left is None or right is None:
                    if left != right:
                        faults.append(f"{mode} {corner} {label} {check}: timed in one session only")
                    lines.append(f"{mode:7}{corner:8}{label:14}{check:8}{'none':>10}{'none':>10}{'':>12}")
                    continue
                difference = right - left
                lines.append(f"{mode:7}{corner:8}{label:14}{check:8}{left:>10.1f}{right:>10.1f}{difference:>+12.1f}")
                if abs(difference) > tolerance:
                    faults.append(f"{mode} {corner} {label} {check}: the model's slack {right:.1f} ps differs from "
                                  f"the flat {left:.1f} ps by {difference:+.1f} ps, over {tolerance:g}")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description="compares the boundary of the block's model with its flat timing")
    parser.add_argument("--flat", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--model", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--out", type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        flats = [read_raw(path, "flat") for path in arguments.flat]
        models = [read_raw(path, "model") for path in arguments.model]
        lines, faults = compare(pair(flats, models), arguments.tolerance)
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
