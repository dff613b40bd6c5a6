#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import sys


def without_ports(text, ports):
    """The netlist with the given outputs turned into inner wires."""
    for port in ports:
        header = re.compile(r"(module\s+\S+\s*\()([^;]*?)(\);)", re.S)
        match = header.search(text)
        if not match:
            raise ValueError("no module header")
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            raise ValueError(f"port {port} is not in the module header")
        names.remove(port)
        text = text[:match.start(2)] + ", ".join(names) + text[match.end(2):]
        text, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text)
        if count != 1:
            raise ValueError(f"port {port} has {count} declarations")
    return text


# An x, an undriven net or a case pragma of the sources lets synthesis choose a value, which the
# check has to accept; every other reference is held to all values of its x.
def golden_x(findings):
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    return "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--stages", required=True, type=pathlib.Path)
    parser.add_argument("--template", required=True, type=pathlib.Path)
    parser.add_argument("--findings", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", required=True)
    parser.add_argument("--budget", required=True)
    arguments = parser.parse_args()

    inputs = arguments.work / "inputs"
    netlist = without_ports(arguments.netlist.read_text(), arguments.remove_port)
    (inputs / "net.v").write_text(netlist)
    shutil.copytree(arguments.stages, inputs / "stages")
    job = arguments.template.read_text()
    fields = {
        "TOP": arguments.top,
        "GOLDEN_X": golden_x(arguments.findings),
        "LIBERTY": ", ".join(f"'{name}'" for name in arguments.liberty.split()),
        "CLOCKS": ", ".join(arguments.clocks.split()),
        "THREADS": arguments.threads,
        "BUDGET": arguments.budget,
    }
    for key, value in fields.items():
        job = job.replace(f"@{key}@", value)
    if "@" in job:
        raise ValueError("the job template has a field that is not filled")
    (arguments.work / "job.yaml").write_text(job)
    return 0


if __name__ == "__main__":
    sys.exit(main())
