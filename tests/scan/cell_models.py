#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)([A-Z]+)$")
KEYWORDS = {"module", "primitive", "specify", "function", "task"}


def read_models(paths):
    models = {}
    for path in paths:
        for name, header, body in MODULE.findall(pathlib.Path(path).read_text()):
            ports = [port.strip() for port in header.split(",") if port.strip()]
            directions = {}
            for direction, names in DECLARATION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            missing = [port for port in ports if port not in directions]
            if missing:
                raise ValueError(f"{path}: module {name} declares no direction for {', '.join(missing)}")
            models[name] = [(port, directions[port]) for port in ports]
    return models


def wrapper(name, model, ports):
    if not ports:
        return f"module {name};\nendmodule\n"
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    lines += [f"  {direction} {port};" for port, direction in ports]
    connections = ", ".join(f".{port}({port})" for port, _ in ports)
    lines.append(f"  {model} rvt ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Models of the netlist's cells in the flavours that the kit's RVT models stand for.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--sources", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--top", default="ilrx")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        netlist = pathlib.Path(arguments.netlist).read_text()
        models = read_models(arguments.models)
        defined = set(models)
        for path in arguments.sources:
            defined.update(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", pathlib.Path(path).read_text(), re.M))
    except (OSError, ValueError) as error:
        print(f"cell_models: FAIL: cannot run: {error}")
        return 1

    masters = sorted(set(INSTANCE.findall(netlist)) - KEYWORDS - {arguments.top})
    wrappers = []
    missing = []
    for master in masters:
        if master in defined:
            continue
        match = FLAVOUR.match(master)
        model = match and match.group(1) + "R"
        if model in models:
            wrappers.append(wrapper(master, model, models[model]))
        else:
            missing.append(master)
    if missing:
        more = f" and {len(missing) - 8} more" if len(missing) > 8 else ""
        print(f"cell_models: FAIL: no model for {', '.join(missing[:8])}{more}")
        return 1

    pathlib.Path(arguments.output).write_text("\n".join(wrappers))
    print(f"cell_models: {len(masters)} cells in the netlist, {len(wrappers)} of them through the RVT models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
