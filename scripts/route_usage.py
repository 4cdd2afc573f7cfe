#!/usr/bin/env python3
"""Routed wire per layer in square bins against each bin's tracks.

Reads a routed DEF and, for each routing layer asked for, sums the length of
the regular nets' wires that run in the layer's preferred direction (from the
technology LEF) in every bin and divides it by the bin's track length: the
preferred-direction tracks that the DEF's TRACKS statements put inside the
bin, times the bin's side, less the track length that the supply's special
wires cover. Where the router laid a layer's wires on a finer grid than its
TRACKS (met3 and met4 of the partition, on 0.615 um), that grid's tracks
count. A figure of 100% means that every track in the bin is taken
along its whole length. Wires across the preferred direction are short jogs;
their total is printed apart.

It prints a map per layer, the worst bin, and the share of bins above the
aim; with --net-groups it also sums the wire of each net group inside a
window (layer and x range), by the names that synthesis and repair gave the
nets. With --check it fails when a bin of the checked layers is above the
aim, and with --png it draws the maps as a picture.

A DEF without NETS, TRACKS or routes for a layer, or a route statement that
cannot be read, stops the script with an error: it never reports an empty
map as a pass.
"""

import argparse
import math
import re
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path


class CannotRun(Exception):
    pass


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")

# Net groups, by net name. A net takes the first group whose pattern matches.
GROUPS = (
    ("configuration register values", re.compile(r"^u_regs\.g_mask\\?\[\d+\\?\]\.(g_detector\\?\[\d+\\?\]\.)?u_(ids|window|ctrl|max)\.value")),
    ("neighbor offset", re.compile(r"^u_input\.neighbor_offset_q")),
    ("reference fine time and bin", re.compile(r"^u_input\.ref_(fine|bin)_q")),
    ("detector words (IDs, times)", re.compile(r"^u_input\.(ids_bin|ids_neighbor|fine_neighbor|time_bin|fine_bin)_q")),
    ("multiplicity counts and sums", re.compile(r"^(u_input\.(count|sum)_\w+_q|g_mask\\?\[\d+\\?\]\.g_detector\\?\[\d+\\?\]\.u_detector\.mult_sum_q)")),
    ("detector stations", re.compile(r"^g_mask\\?\[\d+\\?\]\.g_detector\\?\[\d+\\?\]\.u_detector\.")),
    ("station message (write data, address)", re.compile(r"^u_station\.message_q")),
    ("station control", re.compile(r"^u_station\.")),
    ("candidate pins", re.compile(r"^cand_(data|start)")),
    ("clock tree", re.compile(r"^clknet_")),
    ("port and repair nets", re.compile(r"^net\d+$")),
    ("synthesized logic", re.compile(r"^_\d+_$")),
)
OTHER = "other named nets"


def layer_directions(lef):
    """Preferred direction of each routing layer in a technology LEF."""
    out = {}
    for m in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1", Path(lef).read_text(), re.M | re.S):
        d = re.search(r"DIRECTION\s+(HORIZONTAL|VERTICAL)", m.group(2))
        if d:
            out[m.group(1)] = d.group(1)
    return out


def parse_def(path, layers, directions):
    """Return die box, preferred tracks per layer, regular wire segments and special shapes."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise CannotRun(f"{path}: no UNITS or DIEAREA")
    dbu = float(units.group(1))
    box = [int(v) / dbu for v in die.groups()]
    tracks = defaultdict(list)
    for m in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        axis, start, count, step, layer = m.groups()
        # only the tracks of the preferred direction: Y tracks run horizontally
        if directions.get(layer) == ("HORIZONTAL" if axis == "Y" else "VERTICAL"):
            tracks[layer].append((axis, int(start) / dbu, int(count), int(step) / dbu))
    for layer in layers:
        if layer not in directions:
            raise CannotRun(f"no direction for {layer} in the technology LEF")
        if layer not in tracks:
            raise CannotRun(f"{path}: no TRACKS for {layer} in its preferred direction")

    def section(name):
        m = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
        if not m:
            raise CannotRun(f"{path}: no {name} section")
        return m.group(2)

    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section("COMPONENTS"), re.M))
    wires = []
    pins = {}
    for net, body in split_nets(section("NETS")):
        head = re.split(r"\+\s+(?:USE|ROUTED|FIXED|COVER)\b", body)[0]
        pins[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer, seg in route_segments(body, path, net, dbu):
            if layer in layers:
                wires.append((net, layer, seg))
    sources = trace_sources(pins, masters)
    wires = [(net, sources.get(net, net), layer, seg) for net, layer, seg in wires]
    special = []
    for _, body in split_nets(section("SPECIALNETS")):
        for m in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?((?:\([^)]*\)\s*)+)", body):
            layer, width, pts = m.group(1), int(m.group(2)) / dbu, POINT.findall(m.group(3))
            if layer in layers and len(pts) >= 2:
                for seg in path_segments(pts, dbu):
                    special.append((layer, width, seg))
    return dbu, box, tracks, wires, special


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
REPEATER = re.compile(r"__(buf|clkbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_\d+$")


def trace_sources(pins, masters):
    """Name each net after the net that feeds it through repeaters, if any."""
    driver = {}
    input_of = {}
    for net, conns in pins.items():
        for inst, pin in conns:
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS:
                driver[net] = inst
            elif pin == "A" and REPEATER.search(masters.get(inst, "")):
                input_of[inst] = net
    out = {}
    for net in pins:
        cur, seen = net, set()
        while cur in driver and driver[cur] in input_of and cur not in seen:
            seen.add(cur)
            cur = input_of[driver[cur]]
        out[net] = cur
    return out


def split_nets(body):
    """Yield (name, text) for each net statement of a NETS section."""
    for m in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", body, re.M | re.S):
        yield m.group(1), m.group(2)


def path_segments(points, dbu):
    """Turn DEF path points, '*' repeating the last value, into segments."""
    out = []
    last = None
    for x, y in points:
        if last is None:
            cur = (int(x) / dbu, int(y) / dbu)
        else:
            cur = (last[0] if x == "*" else int(x) / dbu, last[1] if y == "*" else int(y) / dbu)
            if cur != last:
                out.append((last, cur))
        last = cur
    return out


def route_segments(body, path, net, dbu):
    """Yield (layer, segment) for every wire of a regular net's routes."""
    m = re.search(r"\+\s+(?:ROUTED|FIXED|COVER)\s", body)
    if not m:
        return
    for stmt in re.split(r"\bNEW\b", body[m.end() - 1:]):
        stmt = stmt.strip()
        if not stmt:
            continue
        stmt = re.sub(r"^\s*(ROUTED|FIXED|COVER)\s+", "", stmt)
        stmt = re.split(r"\+\s+(?:USE|WEIGHT|SOURCE|PROPERTY)\b", stmt)[0]
        words = stmt.split()
        if not words:
            continue
        layer = words[0]
        rest = stmt[len(layer):]
        rest = re.sub(r"TAPERRULE\s+\S+|TAPER|STYLE\s+\d+", "", rest)
        rects = RECT.findall(rest)
        rest = RECT.sub("", rest)
        points = POINT.findall(rest)
        leftover = POINT.sub("", rest).split()
        # what is left may be one via name, or the MASK and rule words
        if len(leftover) > 2 or (not points and not rects):
            raise CannotRun(f"{path}: cannot read the route of {net}: {stmt[:120]}")
        for seg in path_segments(points, dbu):
            yield layer, seg
        for x1, y1, x2, y2 in rects:
            if points:
                x0, y0 = int(points[0][0]) / dbu, int(points[0][1]) / dbu
                dx, dy = (int(x2) - int(x1)) / dbu, (int(y2) - int(y1)) / dbu
                # a patch counts as wire along its longer side
                if dx >= dy:
                    yield layer, ((x0 + int(x1) / dbu, y0), (x0 + int(x2) / dbu, y0))
                else:
                    yield layer, ((x0, y0 + int(y1) / dbu), (x0, y0 + int(y2) / dbu))


def add_segment(table, seg, size):
    """Add a straight segment's length to the bins it crosses."""
    (x1, y1), (x2, y2) = seg
    if x1 == x2:
        a, b = sorted((y1, y2))
        col = int(x1 // size)
        while a < b:
            edge = min(b, (math.floor(a / size) + 1) * size)
            table[(col, int(a // size))] += edge - a
            a = edge
    elif y1 == y2:
        a, b = sorted((x1, x2))
        row = int(y1 // size)
        while a < b:
            edge = min(b, (math.floor(a / size) + 1) * size)
            table[(int(a // size), row)] += edge - a
            a = edge
    else:
        raise CannotRun(f"diagonal wire {seg}")


def track_capacity(tracks, box, size, cols, rows):
    """Track length of each bin: tracks inside it times the bin's side."""
    cap = defaultdict(float)
    for axis, start, count, step in tracks:
        for i in range(count):
            pos = start + i * step
            # X tracks are vertical lines at x = pos, running the die's height
            if axis == "X":
                col = int(pos // size)
                for row in range(rows):
                    lo, hi = max(box[1], row * size), min(box[3], (row + 1) * size)
                    if hi > lo:
                        cap[(col, row)] += hi - lo
            else:
                row = int(pos // size)
                for col in range(cols):
                    lo, hi = max(box[0], col * size), min(box[2], (col + 1) * size)
                    if hi > lo:
                        cap[(col, row)] += hi - lo
    return cap


def layer_pitch(tracks):
    return min(step for _, _, _, step in tracks)


def wire_grid(wires, layer, direction):
    """The pitch of the grid that the router laid a layer's wires on.

    The most common gap between neighbouring wire positions, if at least a
    quarter of the gaps have it; None otherwise.
    """
    axis = 1 if direction == "HORIZONTAL" else 0
    pos = sorted({round(seg[0][axis], 3) for _, _, l, seg in wires
                  if l == layer and seg[0][axis] == seg[1][axis]})
    gaps = defaultdict(int)
    for a, b in zip(pos, pos[1:]):
        gaps[round(b - a, 3)] += 1
    if not gaps:
        return None
    gap, count = max(gaps.items(), key=lambda kv: kv[1])
    return gap if count >= 0.25 * (len(pos) - 1) else None


def preferred(seg, direction):
    (x1, y1), (x2, y2) = seg
    return (y1 == y2) if direction == "HORIZONTAL" else (x1 == x2)


def measure(path, layers, size, directions):
    dbu, box, tracks, wires, special = parse_def(path, layers, directions)
    cols = int(math.ceil(box[2] / size))
    rows = int(math.ceil(box[3] / size))
    result = {}
    for layer in layers:
        used = defaultdict(float)
        count = 0
        wrong_way = 0.0
        for _, _, l, seg in wires:
            if l == layer:
                count += 1
                if preferred(seg, directions[layer]):
                    add_segment(used, seg, size)
                else:
                    wrong_way += abs(seg[1][0] - seg[0][0]) + abs(seg[1][1] - seg[0][1])
        if count == 0:
            raise CannotRun(f"{path}: no routed wire on {layer}")
        cap = track_capacity(tracks[layer], box, size, cols, rows)
        pitch = layer_pitch(tracks[layer])
        # Where the router laid the wires on a finer grid than TRACKS, the
        # tracks are those of its grid.
        grid = wire_grid(wires, layer, directions[layer])
        if grid and grid < pitch - 0.001:
            cap = {key: c * pitch / grid for key, c in cap.items()}
            pitch = grid
        blocked = defaultdict(float)
        for l, width, seg in special:
            if l == layer and preferred(seg, directions[layer]):
                part = defaultdict(float)
                add_segment(part, seg, size)
                for key, length in part.items():
                    blocked[key] += length * (width / pitch + 1)
        share = {}
        for key, c in cap.items():
            free = c - blocked.get(key, 0.0)
            share[key] = used.get(key, 0.0) / free if free > 0 else (math.inf if used.get(key) else 0.0)
        result[layer] = {"share": share, "cols": cols, "rows": rows, "wires": count, "wrong_way": wrong_way,
                         "pitch": pitch, "def_pitch": layer_pitch(tracks[layer]),
                         "used": sum(used.values())}
    return box, wires, result


def group_of(net):
    for name, pattern in GROUPS:
        if pattern.search(net):
            return name
    return OTHER


def net_groups(wires, layer, x_lo, x_hi):
    """Wire length of each net group inside a window of one layer.

    A net that a repeater drives belongs to the group of the net that feeds
    the repeater, and counts under that group's name "through repeaters".
    """
    table = defaultdict(lambda: [set(), 0.0])
    for net, source, l, ((x1, y1), (x2, y2)) in wires:
        if l != layer:
            continue
        a, b = sorted((x1, x2))
        length = min(b, x_hi) - max(a, x_lo) if a != b else (abs(y2 - y1) if x_lo <= a <= x_hi else 0.0)
        if length <= 0:
            continue
        name = group_of(source) + (", through repeaters" if source != net else "")
        entry = table[name]
        entry[0].add(net)
        entry[1] += length
    return table


def write_png(path, maps, size_px=12):
    """Draw each layer's map as a band of coloured bins, one above the other."""
    bands = []
    for layer, data in maps:
        cols, rows, share = data["cols"], data["rows"], data["share"]
        band = []
        for r in range(rows - 1, -1, -1):
            line = []
            for c in range(cols):
                v = share.get((c, r), 0.0)
                line.append(colour(v))
            band.append(line)
        bands.append(band)
    width = max(len(b[0]) for b in bands) * size_px
    gap = [[(255, 255, 255)] * (width // size_px)]
    pixels = []
    for i, band in enumerate(bands):
        if i:
            pixels += gap * 2
        pixels += band
    raw = b""
    for line in pixels:
        row = b"".join(bytes(p) * size_px for p in line)
        row += b"\xff" * (width * 3 - len(row))
        raw += (b"\x00" + row) * size_px
    height = len(pixels) * size_px

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def colour(v):
    """Blue at 0, green at 50%, yellow at 85%, red at 100% and above."""
    stops = ((0.0, (20, 40, 160)), (0.5, (40, 170, 60)), (0.85, (240, 220, 40)), (1.0, (220, 30, 30)))
    if v >= 1.0:
        return stops[-1][1]
    for (a, ca), (b, cb) in zip(stops, stops[1:]):
        if v <= b:
            t = (v - a) / (b - a)
            return tuple(int(ca[i] + t * (cb[i] - ca[i])) for i in range(3))
    return stops[-1][1]


def main(argv=None):
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("def_file")
    ap.add_argument("--lef", required=True, help="technology LEF, for each layer's preferred direction")
    ap.add_argument("--layers", nargs="+", default=["met1", "met2", "met3", "met4"])
    ap.add_argument("--bin", type=float, default=20.0, help="bin side in um (20)")
    ap.add_argument("--aim", type=float, default=0.85, help="share of the tracks aimed at (0.85)")
    ap.add_argument("--check", nargs="*", metavar="LAYER", help="fail if a bin of these layers is above the aim")
    ap.add_argument("--net-groups", nargs=3, metavar=("LAYER", "X_LO", "X_HI"),
                    help="wire of each net group inside x_lo..x_hi um on LAYER")
    ap.add_argument("--png", help="draw the maps, top to bottom in the order of --layers")
    ap.add_argument("--quiet", action="store_true", help="leave the maps out of the output")
    args = ap.parse_args(argv)
    try:
        layers = list(dict.fromkeys(args.layers + (args.check or []) +
                                    ([args.net_groups[0]] if args.net_groups else [])))
        box, wires, result = measure(args.def_file, layers, args.bin, layer_directions(args.lef))
    except (CannotRun, OSError) as err:
        print(f"route_usage: FAIL: {err}")
        return 1
    print(f"route_usage: {args.def_file}, die {box[2]:.2f} x {box[3]:.2f} um, bins of {args.bin:g} um, "
          f"aim {100 * args.aim:.0f}% of the tracks")
    worst = {}
    for layer in args.layers:
        data = result[layer]
        share = data["share"]
        key = max(share, key=lambda k: share[k])
        worst[layer] = share[key]
        over = sum(1 for v in share.values() if v > args.aim)
        print(f"{layer}: {data['used'] / 1000:.1f} mm in the preferred direction, {data['wrong_way'] / 1000:.1f} mm across it, "
              f"tracks every {data['pitch']:.3f} um" + (f" (the routes' grid; TRACKS {data['def_pitch']:.3f})"
                                                      if data['pitch'] != data['def_pitch'] else ""))
        print(f"{layer}: worst bin {100 * share[key]:.1f}% at x {key[0] * args.bin:.0f}-{(key[0] + 1) * args.bin:.0f} "
              f"y {key[1] * args.bin:.0f}-{(key[1] + 1) * args.bin:.0f} um, {over} of {len(share)} bins above the aim")
        if not args.quiet:
            print(f"  map of {layer}, north at the top, tenths of the tracks (# = 100% or more):")
            for r in range(data["rows"] - 1, -1, -1):
                line = "".join("#" if share.get((c, r), 0) >= 1 else str(int(10 * share.get((c, r), 0)))
                               for c in range(data["cols"]))
                print(f"  {r * args.bin:5.0f} {line}")
    if args.net_groups:
        layer, lo, hi = args.net_groups[0], float(args.net_groups[1]), float(args.net_groups[2])
        table = net_groups(wires, layer, lo, hi)
        total = sum(v[1] for v in table.values())
        print(f"net groups on {layer} between x = {lo:g} and {hi:g} um: {total / 1000:.1f} mm of wire")
        for name, (nets, length) in sorted(table.items(), key=lambda kv: -kv[1][1]):
            print(f"  {name:36s} {len(nets):6d} nets {length / 1000:8.2f} mm {100 * length / total:5.1f}%")
    if args.png:
        write_png(args.png, [(layer, result[layer]) for layer in args.layers])
        print(f"route_usage: wrote {args.png}")
    if args.check is not None:
        bad = [layer for layer in args.check if max(result[layer]["share"].values()) > args.aim]
        if bad:
            print("route_usage: FAIL: " + ", ".join(f"{layer} {100 * max(result[layer]['share'].values()):.1f}%" for layer in bad)
                  + f" above the aim of {100 * args.aim:.0f}%")
            return 1
        print(f"route_usage: PASS: every bin of {' '.join(args.check)} at or below {100 * args.aim:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
