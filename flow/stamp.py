#!/usr/bin/env python3
"""Content stamp of a flow stage."""

import hashlib
import sys
from pathlib import Path


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 1:
        sys.exit("usage: stamp.py STAMP [FILES..] [-- NAME=VALUE..]")
    stamp = Path(arguments[0])
    rest = arguments[1:]
    if "--" in rest:
        split = rest.index("--")
        files, settings = rest[:split], rest[split + 1:]
    else:
        files, settings = rest, []

    # List every input with its sum, so that a changed stamp shows what changed
    lines = []
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} of {stamp} is missing")
        lines.append(f"file {name} {file_digest(path)}")
    for setting in settings:
        lines.append(f"setting {setting}")
    text = "\n".join(lines) + "\n"

    old = stamp.read_text() if stamp.is_file() else ""
    if old == text:
        return
    before = set(old.splitlines())
    changed = [line.split(" ", 2)[1].split("=")[0] for line in lines if line not in before]
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"{stamp.stem} of {stamp.parent.name}: {', '.join(changed) if old else 'new'}")


if __name__ == "__main__":
    main()
