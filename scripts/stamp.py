#!/usr/bin/env python3
"""Content stamp of a build stage's inputs."""

import argparse
import hashlib
import sys
from pathlib import Path


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp", type=Path)
    parser.add_argument("files", nargs="*")
    parser.add_argument("--text", action="append", default=[], help="a setting that the stage depends on")
    args = parser.parse_args()

    lines = []
    for text in args.text:
        lines.append(f"text {hashlib.sha256(text.encode()).hexdigest()} {text}")
    for name in args.files:
        if not Path(name).is_file():
            print(f"stamp: input {name} is missing", file=sys.stderr)
            return 1
        lines.append(f"file {file_sum(name)} {name}")
    content = "\n".join(lines) + "\n"

    # Leave an unchanged stamp alone, so that its date, which make compares,
    # moves only when the content of an input does.
    if args.stamp.is_file() and args.stamp.read_text() == content:
        return 0
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    previous = args.stamp.read_text().splitlines() if args.stamp.is_file() else []
    changed = [line.split(" ", 2)[2] for line in content.splitlines() if line not in previous]
    args.stamp.write_text(content)
    print(f"stamp: {args.stamp} changed: {' '.join(changed[:6])}{' ...' if len(changed) > 6 else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
