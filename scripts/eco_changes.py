#!/usr/bin/env python3
"""Cells that an ECO added, removed, resized or moved against the frozen layout."""

import argparse
import re
import sys
from pathlib import Path

# Cells without a signal pin, counted apart from the logic
PHYSICAL_KINDS = {
    "tap": re.compile(r"^sky130_fd_sc_hd__tapvpwrvgnd_\d+$"),
    "fill": re.compile(r"^sky130_fd_sc_hd__fill_\d+$"),
    "decap": re.compile(r"^sky130_fd_sc_hd__decap_\d+$"),
}
DIODE = re.compile(r"^sky130_fd_sc_hd__diode_\d+$")
KINDS = ["logic", "diode", "tap", "fill", "decap"]
JUDGED = ["logic", "diode"]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class CannotRun(Exception):
    pass


def kind_of(master):
    for kind, pattern in PHYSICAL_KINDS.items():
        if pattern.match(master):
            return kind
    return "diode" if DIODE.match(master) else "logic"


def read_components(path):
    """Cells of a DEF as {name: (master, x, y, orientation)}."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    text = path.read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CannotRun(f"{path} has no COMPONENTS section")
    cells = {}
    for match in COMPONENT.finditer(section.group(2)):
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        if not place:
            raise CannotRun(f"{path}: {name} is not placed")
        cells[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    if len(cells) != int(section.group(1)):
        raise CannotRun(f"{path}: COMPONENTS declares {section.group(1)} cells, {len(cells)} read")
    return cells


def count_changes(frozen, eco):
    counts = {kind: {"frozen": 0, "added": 0, "removed": 0, "resized": 0, "moved": 0} for kind in KINDS}
    for name, (master, x, y, orientation) in frozen.items():
        kind = kind_of(master)
        counts[kind]["frozen"] += 1
        if name not in eco:
            counts[kind]["removed"] += 1
        elif eco[name][0] != master:
            counts[kind]["resized"] += 1
        elif eco[name][1:] != (x, y, orientation):
            counts[kind]["moved"] += 1
    for name, (master, *_) in eco.items():
        if name not in frozen:
            counts[kind_of(master)]["added"] += 1
    return counts


def changed(row):
    return row["added"] + row["removed"] + row["resized"] + row["moved"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--limit", type=float, default=10.0, help="largest share of changed cells, in percent")
    args = parser.parse_args()

    try:
        print(f"eco_changes: reading {args.frozen} and {args.eco}", flush=True)
        frozen = read_components(args.frozen)
        eco = read_components(args.eco)
    except CannotRun as error:
        print(f"eco_changes: FAIL, cannot run: {error}")
        return 2

    counts = count_changes(frozen, eco)
    print("eco_changes: a cell is added or removed by name, resized where its master differs, and moved where only "
          "its place or orientation differs")
    print(f"{'kind':8} {'frozen':>7} {'added':>7} {'removed':>7} {'resized':>7} {'moved':>7} {'changed':>7}")
    for kind in KINDS:
        row = counts[kind]
        print(f"{kind:8} {row['frozen']:7d} {row['added']:7d} {row['removed']:7d} {row['resized']:7d} "
              f"{row['moved']:7d} {changed(row):7d}")

    # Judge the cells of the partition's netlist: logic and antenna diodes.
    # Taps, fill and decap carry no signal; fill and decap are placed anew
    # in every gap that the ECO touched, so they are shown but not judged.
    base = sum(counts[kind]["frozen"] for kind in JUDGED)
    if base == 0:
        print("eco_changes: FAIL, cannot run: the frozen layout has no logic cells")
        return 2
    judged = sum(changed(counts[kind]) for kind in JUDGED)
    share = 100.0 * judged / base
    every = sum(changed(counts[kind]) for kind in KINDS)
    every_share = 100.0 * every / len(frozen)
    print(f"eco_changes: {every} of all {len(frozen)} frozen instances changed with taps, fill and decap "
          f"({every_share:.2f}%), not judged")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"eco_changes: {verdict} {judged} of the {base} logic cells and diodes of the frozen partition changed "
          f"({share:.2f}%, limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
