#!/usr/bin/env python3
"""Damaged copy of the RTL, for the reset crossing check."""

import re
import shutil
import sys
from pathlib import Path

# Handshake synchronizers put back on the crossing reset of their clock
CROSSING_RESETS = {"u_request_sync": "core_cross_rst_n", "u_response_sync": "ring_cross_rst_n"}


def main():
    if len(sys.argv) != 3:
        print("usage: damage_rtl.py SOURCE_FOLDER TARGET_FOLDER")
        return 1
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    if not (source / "ring_if.sv").is_file():
        print(f"damage_rtl: {source} holds no ring_if.sv")
        return 1

    # Copy the whole folder afresh
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)

    # Connect each synchronizer's asynchronous reset to the crossing reset
    path = target / "ring_if.sv"
    text = path.read_text()
    for instance, reset in CROSSING_RESETS.items():
        block = re.search(rf"\bl0tp_sync\s+{instance}\s*\((.*?)\);", text, flags=re.S)
        pin = block and re.search(r"\.rst_n(\s*)\((\s*\w+\s*)\)", block.group(1))
        if not pin:
            print(f"damage_rtl: {path} has no l0tp_sync {instance} with an rst_n connection")
            return 1
        if pin.group(2).strip() == reset:
            print(f"damage_rtl: {instance} already takes {reset}, so the copy would not be damaged")
            return 1
        start = block.start(1) + pin.start(2)
        text = text[:start] + reset + text[block.start(1) + pin.end(2):]
        print(f"damage_rtl: {instance} cleared by {reset} instead of {pin.group(2).strip()}")
    path.write_text(text)
    print(f"damage_rtl: wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
