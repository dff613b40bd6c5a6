#!/usr/bin/env python3
"""Registers whose next state differs between two RTL trees, for a functional ECO.

Both trees are elaborated flat by Yosys with assertions removed and arrays mapped to
registers, so that every register bit keeps its RTL name. A register bit changes when the
structure of its fan-in cone, read back to registers, ports and macro outputs, differs.
"""
import argparse
import hashlib
import json
import pathlib
import re
import subprocess
import sys
import tempfile

sys.setrecursionlimit(1000000)


def stub(macro, folder):
    # the macro's port list alone, as a black box
    text = pathlib.Path(macro).read_text()
    header = re.search(r"module\s+\w+\s*\(.*?\);", text, re.S)
    if not header:
        raise SystemExit(f"eco_registers: no module header in {macro}")
    path = pathlib.Path(folder) / "macro_stub.sv"
    path.write_text("(* blackbox *)\n" + header.group(0) + "\nendmodule\n")
    return path


def elaborate(sources, top, macro_stub, folder, name):
    out = pathlib.Path(folder) / f"{name}.json"
    script = pathlib.Path(folder) / f"{name}.ys"
    script.write_text("\n".join([
        f"read_slang --top {top} {' '.join(str(s) for s in sources)} {macro_stub}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "chformal -remove",
        "memory",
        "opt_clean",
        f"write_json {out}",
    ]) + "\n")
    result = subprocess.run(["yosys", "-q", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not out.is_file():
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise SystemExit(f"eco_registers: elaboration of {name} failed")
    return json.loads(out.read_text())["modules"][top]


def cones(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = f"{name}[{index}]" if len(net["bits"]) > 1 else name
    cells = module["cells"]
    driver = {}
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        driver[bit] = (cell_name, port, index)
    inputs = {}
    for port_name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                inputs[bit] = f"{port_name}[{index}]"

    def is_state(cell):
        return "dff" in cell["type"] or not cell["type"].startswith("$")

    def state_name(bit):
        cell_name, port, index = driver[bit]
        return names.get(bit, f"{cell_name}.{port}[{index}]")

    memo = {}

    def signature(bit):
        if not isinstance(bit, int):
            return "c" + bit
        if bit in memo:
            return memo[bit]
        if bit in inputs:
            value = "p" + inputs[bit]
        elif bit not in driver:
            value = "u"
        elif is_state(cells[driver[bit][0]]):
            value = "s" + state_name(bit)
        else:
            cell_name, port, index = driver[bit]
            cell = cells[cell_name]
            memo[bit] = "loop"
            parts = [cell["type"], json.dumps(cell.get("parameters", {}), sort_keys=True), port, str(index)]
            for pin in sorted(cell["connections"]):
                if cell["port_directions"].get(pin) == "input":
                    parts.append(pin + ":" + ",".join(signature(b) for b in cell["connections"][pin]))
            value = hashlib.sha1("|".join(parts).encode()).hexdigest()[:20]
        memo[bit] = value
        return value

    result = {}
    for cell in cells.values():
        if not is_state(cell) or not cell["type"].startswith("$"):
            continue
        pins = cell["connections"]
        parameters = {k: v for k, v in cell.get("parameters", {}).items() if k != "WIDTH"}
        common = cell["type"] + json.dumps(parameters, sort_keys=True)
        for pin in sorted(pins):
            if pin not in ("D", "Q", "AD") and cell["port_directions"].get(pin) == "input":
                common += "|" + pin + ":" + ",".join(signature(b) for b in pins[pin])
        for index, bit in enumerate(pins["Q"]):
            cone = common + "|D:" + signature(pins["D"][index])
            if "AD" in pins:
                cone += "|AD:" + signature(pins["AD"][index])
            result[state_name(bit)] = hashlib.sha1(cone.encode()).hexdigest()
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs="+", required=True, help="sources of the frozen RTL")
    parser.add_argument("--after", nargs="+", required=True, help="sources of the patched RTL")
    parser.add_argument("--macro", required=True, help="the macro's model, read for its ports only")
    parser.add_argument("--top", default="ilrx")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        macro_stub = stub(arguments.macro, folder)
        before = cones(elaborate(arguments.before, arguments.top, macro_stub, folder, "before"))
        after = cones(elaborate(arguments.after, arguments.top, macro_stub, folder, "after"))
    if not before or not after:
        raise SystemExit("eco_registers: no registers found")

    lines = []
    lines += [f"removed {name}" for name in sorted(set(before) - set(after))]
    lines += [f"added {name}" for name in sorted(set(after) - set(before))]
    lines += [f"changed {name}" for name in sorted(set(before) & set(after)) if before[name] != after[name]]
    pathlib.Path(arguments.out).write_text("".join(line + "\n" for line in lines))
    print(f"eco_registers: {len(before)} register bits before, {len(after)} after, {len(lines)} differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
