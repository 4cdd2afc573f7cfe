#!/usr/bin/env python3
"""Picture of the partition's cell groups, from a placed or routed DEF.

Each register of a group of the placement plan is drawn in the group's
colour: a hue per detector (0 red to 7 magenta), lighter for the input
strip, darker per mask (0 lightest to 3 darkest); the station's registers in
black, the other registers in grey and every other cell in pale grey. The
DEF's placement blockages (the rooms kept for the ECO, in the databases from
placement to the route stage's fill) are drawn in pale yellow with a black
edge. It writes a PNG of its own making, without a layout viewer, and prints
the count of each group.

A DEF without COMPONENTS or placed cells stops it with an error.
"""

import argparse
import colorsys
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

INPUT_FIELDS = {"ids_bin": 16, "fine_bin": 8, "count_bin": 4, "ids_neighbor": 16, "fine_neighbor": 8,
                "count_neighbor": 4, "time_bin": 9, "sum_bin": 4, "sum_neighbor": 4}
REGISTER = re.compile(r"__s?df\w*_\d+$")


def group_of(name):
    """(kind, mask, detector) of a register by its source name."""
    n = name.replace("\\", "")
    m = re.match(r"(?:u_regs\.)?g_mask\[(\d+)\]\.g_detector\[(\d+)\]\.", n)
    if m:
        return ("tile", int(m.group(1)), int(m.group(2)))
    m = re.match(r"u_input\.(\w+)_q\[(\d+)\]", n)
    if m and m.group(1) in INPUT_FIELDS:
        return ("input", None, int(m.group(2)) // INPUT_FIELDS[m.group(1)])
    if n.startswith("u_station."):
        return ("station", None, None)
    return ("other", None, None)


def colour(group):
    kind, mask, det = group
    if kind == "station":
        return (0, 0, 0)
    if kind == "other":
        return (120, 120, 120)
    r, g, b = colorsys.hsv_to_rgb(det / 8.0, 1.0 if kind == "tile" else 0.35,
                                  1.0 - 0.17 * (mask or 0) if kind == "tile" else 1.0)
    return (int(255 * r), int(255 * g), int(255 * b))


def main(argv=None):
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("def_file")
    ap.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the cells' sizes")
    ap.add_argument("--png", required=True)
    ap.add_argument("--scale", type=float, default=2.0, help="pixels per um (2)")
    args = ap.parse_args(argv)
    sizes = {}
    try:
        for lef in args.lef:
            for m in re.finditer(r"MACRO (\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text(), re.S):
                sizes[m.group(1)] = (float(m.group(2)), float(m.group(3)))
        text = Path(args.def_file).read_text()
    except OSError as err:
        print(f"group_picture: FAIL: {err}")
        return 1
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    comps = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (die and units and comps):
        print("group_picture: FAIL: no DIEAREA, UNITS or COMPONENTS")
        return 1
    dbu = float(units.group(1))
    width, height = int(die.group(3)) / dbu, int(die.group(4)) / dbu
    w_px, h_px = int(width * args.scale) + 1, int(height * args.scale) + 1
    img = [bytearray(b"\xff" * (3 * w_px)) for _ in range(h_px)]

    def fill(x0, y0, x1, y1, rgb):
        for y in range(max(0, int(y0 * args.scale)), min(h_px, int(y1 * args.scale) + 1)):
            row = img[h_px - 1 - y]
            for x in range(max(0, int(x0 * args.scale)), min(w_px, int(x1 * args.scale) + 1)):
                row[3 * x:3 * x + 3] = bytes(rgb)

    counts = Counter()
    placed = 0
    cells = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", comps.group(1), re.M | re.S)
    for name, master, rest in cells:
        p = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not p or master not in sizes or "FILLER" in name or name.startswith(("TAP_", "PHY_")):
            continue
        placed += 1
        x, y = int(p.group(1)) / dbu, int(p.group(2)) / dbu
        w, h = sizes[master]
        if p.group(3) in ("E", "W", "FE", "FW"):
            w, h = h, w
        if REGISTER.search(master):
            group = group_of(name)
            counts[group[0] if group[0] in ("station", "other") else f"{group[0]} detector {group[2]}"] += 1
            fill(x, y, x + w, y + h, colour(group))
        else:
            fill(x, y, x + w, y + h, (215, 215, 215))
    if placed == 0:
        print("group_picture: FAIL: no placed cells")
        return 1
    blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    rooms = 0
    for m in re.finditer(r"PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         blockages.group(1) if blockages else ""):
        x0, y0, x1, y1 = (int(v) / dbu for v in m.groups())
        fill(x0, y0, x1, y1, (255, 245, 170))
        for x in (x0, x1):
            fill(x, y0, x, y1, (0, 0, 0))
        for y in (y0, y1):
            fill(x0, y, x1, y, (0, 0, 0))
        rooms += 1
    raw = b"".join(b"\x00" + bytes(row) for row in img)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", w_px, h_px, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(args.png).write_bytes(png)
    print(f"group_picture: {placed} cells, {rooms} placement blockages, registers by group: " +
          ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))
    print(f"group_picture: wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
