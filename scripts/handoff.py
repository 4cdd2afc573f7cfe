#!/usr/bin/env python3
"""Checks and manifest of the hand-off views."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

MANIFEST = "MANIFEST.txt"

# Lines that keep a written SDC from standing alone
SOURCE_LINE = re.compile(r"(^|[;{\[])\s*source\s")
OPT_PATH = re.compile(r"/opt(/|\b)")


class CannotRun(Exception):
    pass


def sdc_faults(path):
    """Lines of a written SDC that keep it from standing alone."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    faults = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if SOURCE_LINE.search(line):
            faults.append(f"{path}:{number} sources a file: {line.strip()}")
        elif OPT_PATH.search(line):
            faults.append(f"{path}:{number} names a path in /opt: {line.strip()}")
    return faults


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit(repo):
    """The checked-out commit, with -dirty where the tree has changes."""
    try:
        head = subprocess.run(["git", "-C", str(repo), "rev-parse", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(repo), "status", "--porcelain"], capture_output=True, text=True,
                                 check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise CannotRun(f"no commit of {repo}: {error}") from None
    return head + ("-dirty" if changes else "")


def check_sdc(args):
    faults = []
    for name in args.files:
        found = sdc_faults(name)
        print(f"handoff: {name} {'stands alone' if not found else 'FAIL'}", flush=True)
        faults += found
    for fault in faults:
        print(f"handoff: {fault}")
    return 1 if faults else 0


def write_manifest(args):
    out = Path(args.out)
    manifest = out / MANIFEST
    manifest.unlink(missing_ok=True)
    if not out.is_dir():
        raise CannotRun(f"{out} is missing")
    if not args.files:
        raise CannotRun("no files are named")
    print(f"handoff: checking {len(args.files)} files in {out}", flush=True)

    # Check that every view is there and holds something
    failed = 0
    for name in args.files:
        path = out / name
        if not path.is_file():
            print(f"handoff: FAIL {name} is missing")
            failed += 1
        elif path.stat().st_size == 0:
            print(f"handoff: FAIL {name} is empty")
            failed += 1

    # Check that the folder holds nothing else
    listed = set(args.files) | {MANIFEST}
    for path in sorted(out.rglob("*")):
        name = path.relative_to(out).as_posix()
        if path.is_file() and name not in listed:
            print(f"handoff: FAIL {name} is in the folder but not among the views")
            failed += 1

    # Check the constraints once more
    for name in args.files:
        if name.endswith(".sdc") and (out / name).is_file():
            for fault in sdc_faults(out / name):
                print(f"handoff: FAIL {fault}")
                failed += 1
    if failed:
        print(f"handoff: {failed} faults, no manifest written")
        return 1

    # Write the manifest
    lines = [f"commit {commit(args.repo)}", "size sha256 file"]
    for name in sorted(args.files):
        path = out / name
        lines.append(f"{path.stat().st_size} {file_sum(path)} {name}")
        print(f"handoff: {name} {path.stat().st_size} bytes", flush=True)
    manifest.write_text("\n".join(lines) + "\n")
    print(f"handoff: wrote {manifest} ({len(args.files)} files, {lines[0]})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc", help="fail a written SDC that sources a file or names a path in /opt")
    sdc.add_argument("files", nargs="+")
    sdc.set_defaults(run=check_sdc)
    listing = commands.add_parser("manifest", help="check the views and list them with their sizes and sums")
    listing.add_argument("--out", required=True, help="hand-off folder")
    listing.add_argument("--repo", default=".", help="checkout that the views were built from")
    listing.add_argument("files", nargs="*", help="every view, relative to the hand-off folder")
    listing.set_defaults(run=write_manifest)
    args = parser.parse_args()
    try:
        return args.run(args)
    except CannotRun as error:
        print(f"handoff: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
