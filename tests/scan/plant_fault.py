#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import scan_chains  # noqa: E402

PIN = r"\.{pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)"


def statement(text, name):
    """Start and end of the instance statement of `name`."""
    escaped = re.escape("\\" + name) + r"\s" if not scan_chains.PLAIN.match(name) else re.escape(name) + r"\b"
    match = re.search(r"^\s*[A-Za-z_]\w*\s+" + escaped + r"\s*\(", text, re.M)
    if not match:
        raise ValueError(f"instance {name} is not found")
    end = text.index(");", match.end())
    return match.start(), end + 2


def connection(text, start, end, pin):
    match = re.compile(PIN.format(pin=pin)).search(text, start, end)
    if not match:
        raise ValueError(f"pin {pin} is not connected in {text[start:end][:80]!r}")
    return match.start(1), match.end(1)


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist with one scan chain broken.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--kind", choices=("enable", "swap"), required=True,
                        help="enable: the scan enable of the chain's middle flop tied low; "
                             "swap: the scan inputs of the middle flop and the next exchanged")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        netlist = scan_chains.Netlist(scan_chains.read_netlist(arguments.netlist, "ilrx"))
        _, faults = scan_chains.check(netlist, arguments.chains, None)
        if faults:
            raise ValueError(f"the netlist is broken already: {faults[0]}")
        outputs = {index: f"scan_out[{index}]" for index in range(arguments.chains)}
        elements, *_ = scan_chains.trace(netlist, arguments.chain, f"scan_in[{arguments.chain}]", outputs, {})
        if len(elements) < 2:
            raise ValueError(f"chain {arguments.chain} holds {len(elements)} elements, two are needed")
        middle = len(elements) // 2
        text = pathlib.Path(arguments.netlist).read_text()

        if arguments.kind == "enable":
            name = elements[middle].name
            start, end = statement(text, name)
            first, last = connection(text, start, end, "SE")
            text = text[:first] + "1'b0" + text[last:]
            print(f"plant_fault: SE of {name}, flop {middle + 1} of chain {arguments.chain}, tied low")
        else:
            names = [elements[middle].name, elements[middle + 1].name]
            spans = [connection(text, *statement(text, name), "SI") for name in names]
            values = [text[first:last] for first, last in spans]
            for (first, last), value in sorted(zip(spans, reversed(values)), reverse=True):
                text = text[:first] + value + text[last:]
            print(f"plant_fault: SI of {names[0]} and {names[1]}, flops {middle + 1} and {middle + 2} "
                  f"of chain {arguments.chain}, exchanged")
        pathlib.Path(arguments.output).write_text(text)
    except (scan_chains.CannotRun, scan_chains.Malformed, OSError, ValueError) as error:
        print(f"plant_fault: FAIL: cannot run: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
