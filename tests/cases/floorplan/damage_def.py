#!/usr/bin/env python3
"""Damaged copy of a placed partition DEF, for the floorplan check."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # Move cand_data[0] to the east edge
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    east = int(die.group(3))
    pin = re.compile(r"(- cand_data\[0\] \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)", re.S)
    text, moved = pin.subn(lambda match: f"{match.group(1)}{east} {match.group(3)}{match.group(4)}W", text, count=1)

    # Cut the first scan-data connection of the nets
    nets = text.index("\nNETS ")
    head, tail = text[:nets], text[nets:]
    tail, cut = re.subn(r" \( \S+ SCD \)", "", tail, count=1)
    text = head + tail

    if not moved or not cut:
        print(f"damage_def: pin moved {moved}, chain cut {cut}; the DEF does not have the expected form")
        return 1
    open(target, "w").write(text)
    print(f"damage_def: wrote {target} with cand_data[0] on the east edge and the scan chain cut")
    return 0


if __name__ == "__main__":
    sys.exit(main())
