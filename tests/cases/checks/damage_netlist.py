#!/usr/bin/env python3
"""Damaged copy of a layout netlist, for the scan and equivalence checks."""

import re
import sys


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("cut-scan", "swap-outputs"):
        print("usage: damage_netlist.py cut-scan|swap-outputs SOURCE TARGET")
        return 1
    kind, source, target = sys.argv[1:]
    text = open(source).read()

    # Tie the scan input of the middle scan flip-flop low, which cuts the chain
    if kind == "cut-scan":
        pins = list(re.finditer(r"\.SCD\([^()]*\)", text))
        if not pins:
            print("damage_netlist: the netlist has no scan flip-flop")
            return 1
        pin = pins[len(pins) // 2]
        text = text[:pin.start()] + ".SCD(1'b0)" + text[pin.end():]
        what = "the scan chain cut in the middle"

    # Swap the drivers of the two lowest bits of the first output bus
    else:
        bus = re.search(r"^\s*output\s+\[\d+:\d+\]\s+(\w+)\s*;", text, flags=re.M)
        if not bus:
            print("damage_netlist: the netlist has no output bus")
            return 1
        first, second = f"({bus.group(1)}[0])", f"({bus.group(1)}[1])"
        if first not in text or second not in text:
            print(f"damage_netlist: bits 0 and 1 of {bus.group(1)} have no drivers of their own")
            return 1
        text = text.replace(first, "(SWAPPED)").replace(second, first).replace("(SWAPPED)", second)
        what = f"the drivers of {bus.group(1)}[0] and {bus.group(1)}[1] swapped"

    open(target, "w").write(text)
    print(f"damage_netlist: wrote {target} with {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
