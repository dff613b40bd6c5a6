#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys


def settings_sections(path, names):
    # a section starts at a comment after a blank line; a comment inside a section belongs to it
    sections = {}
    current = None
    previous = ""
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("# ") and not previous.strip():
            current = line[2:].split()[0].rstrip(",")
            sections[current] = []
        elif current is not None:
            sections[current].append(line)
        previous = line
    missing = [name for name in names if name not in sections]
    if missing:
        raise KeyError(f"{path} has no section {', '.join(missing)}")
    return "\n".join(f"{name}\n" + "\n".join(sections[name]) for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--word", action="append", default=[])
    parser.add_argument("--settings")
    parser.add_argument("--section", action="append", default=[])
    arguments = parser.parse_args()

    digest = hashlib.sha256()
    for word in arguments.word:
        digest.update(b"word\0" + word.encode() + b"\0")
    if arguments.settings:
        try:
            digest.update(b"settings\0" + settings_sections(arguments.settings, arguments.section).encode())
        except (OSError, KeyError) as error:
            print(f"stamp: {error}", file=sys.stderr)
            return 1
    for name in arguments.files:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"stamp: {name} is missing", file=sys.stderr)
            return 1
        digest.update(b"file\0" + name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    line = digest.hexdigest() + "\n"

    stamp = pathlib.Path(arguments.stamp)
    if stamp.is_file() and stamp.read_text() == line:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
