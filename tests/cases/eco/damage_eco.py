#!/usr/bin/env python3
"""Damaged copies of an ECO's layout, abstract and netlist, which its checks must fail."""

import re
import sys
from pathlib import Path


def move_cells(text):
    """Move every fifth placed cell one site (0.46 um) east."""
    count = 0

    def move(match):
        nonlocal count
        count += 1
        if count % 5:
            return match.group(0)
        return f"{match.group(1)}( {int(match.group(2)) + 460} {match.group(3)} )"

    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M)
    body = re.sub(r"(\+ PLACED )\( (-?\d+) (-?\d+) \)", move, section.group(0))
    print(f"damage_eco: {count // 5} of {count} placed cells moved by one site")
    return text[:section.start()] + body + text[section.end():]


def shift_pin(text):
    """Shift the first port shape of the first signal pin by 0.1 um."""
    match = re.search(r"(PIN \S+\s+DIRECTION (?:INPUT|OUTPUT).*?RECT\s+)(-?[\d.]+)", text, re.S)
    if not match:
        sys.exit("damage_eco: no signal pin with a RECT")
    print(f"damage_eco: first port shape moved: {match.group(1).split()[1]}")
    return text[:match.start(2)] + f"{float(match.group(2)) + 0.1:g}" + text[match.end(2):]


def swap_gate(text):
    """Turn the first zero test of a maximum from NOR into NAND."""
    text, count = re.subn(r"sky130_fd_sc_hd__nor4_(\d+) (eco_cell_max_zero_\S+)", r"sky130_fd_sc_hd__nand4_\1 \2",
                          text, count=1)
    if not count:
        sys.exit("damage_eco: no zero test of a maximum in the netlist")
    print("damage_eco: one zero test of a maximum is a NAND now")
    return text


ACTIONS = {"move-cells": move_cells, "shift-pin": shift_pin, "swap-gate": swap_gate}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ACTIONS:
        sys.exit(f"usage: damage_eco.py {'|'.join(ACTIONS)} INPUT OUTPUT")
    action, source, target = sys.argv[1:]
    text = ACTIONS[action](Path(source).read_text())
    Path(target).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
