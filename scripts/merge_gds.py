#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--gds", action="append", default=[], required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--empty", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for name in [arguments.def_file, arguments.tech, *arguments.lef, *arguments.gds]:
        if not pathlib.Path(name).is_file():
            print(f"merge_gds: {name} is missing", file=sys.stderr)
            return 1

    # cell layouts come from the library gds, so the lef abstracts are not drawn
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(pathlib.Path(name).resolve()) for name in arguments.lef]
    config.read_lef_with_def = False
    libraries = []
    for name in arguments.gds:
        library = db.Layout()
        library.read(name)
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"merge_gds: no cell {arguments.top} in {arguments.def_file}", file=sys.stderr)
        return 1

    # every placed cell of the lefs must have come from a library, except the listed abstracts;
    # the other children of the top are the vias of the def
    masters = set()
    for name in arguments.lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", pathlib.Path(name).read_text(), re.M))
    known = set()
    for library in libraries:
        known.update(cell.name for cell in library.each_cell())
    missing = set()
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if name in known or name not in masters:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.empty):
            child = layout.cell(index)
            child.clear()
            continue
        missing.add(name)
    if missing:
        print(f"merge_gds: no layout for {', '.join(sorted(missing))}", file=sys.stderr)
        return 1

    layout.write(arguments.out)
    print(f"merge_gds: {arguments.out} with {top.child_instances()} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
