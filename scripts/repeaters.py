#!/usr/bin/env python3
"""Repeaters of the top by net group and region."""

import argparse
import json
import math
import re
import statistics
import struct
import sys
import time
import zlib
from collections import Counter, defaultdict
from pathlib import Path

from cell_kinds import RULES, SEQUENTIAL_MASTER, plain, repeater

# Kinds of layout-added cells that are counted, with their column titles
KINDS = (
    ("setup buffers", "Setup"),
    ("repair buffers (slew, load, fanout)", "Slew/load"),
    ("logic rebuilt by setup repair", "Rebuilt"),
    ("hold buffers", "Hold"),
    ("port buffers", "Port"),
    ("antenna repeaters", "Antenna"),
)
COUNTED = {kind for kind, _ in KINDS}
REBUILT = "logic rebuilt by setup repair"

# The kind of a cell follows its name only. The cell report's load rule
# (memory pin drivers) is left out because the net group already shows those
# repeaters, and so are the rules that need the synthesized netlist.
NAME_RULES = [rule for rule in RULES if rule[0] not in (
    "flip-flops and clock gates", "logic from synthesis", "memory pin drivers", "register strips")]

GROUPS = (
    "memory write data and address",
    "memory read data into the builder",
    "candidate beats to the partitions",
    "partition results into the resolver",
    "request stream",
    "ring",
    "scan and test",
    "clocks and resets",
    "the rest",
)
REGIONS = ("ingress strip", "column channels", "row gaps", "builder channel", "partition channel", "resolver strip")

MEMORY_WRITE_PINS = {"din0", "wmask0", "addr0", "csb0", "web0"}
CLOCK_RESET_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "RESET_B", "SET_B", "clk0", "clk1", "clk", "rst_n"}
SCAN_PINS = {"SCD", "SCE"}

# Names of resets, but not words such as first or preset
RESET_NAME = re.compile(r"(?<![a-z])(rst|reset)")
SPACING_KEYS = ("load_ff_per_repeater", "pin_ff", "wire_ff_per_um")

COLOURS = {
    "memory write data and address": (220, 30, 60),
    "memory read data into the builder": (40, 160, 60),
    "candidate beats to the partitions": (0, 110, 210),
    "partition results into the resolver": (245, 130, 20),
    "request stream": (140, 30, 180),
    "ring": (0, 160, 160),
    "scan and test": (230, 40, 220),
    "clocks and resets": (150, 140, 0),
    "the rest": (40, 40, 40),
}


class CannotRun(Exception):
    pass


def bus_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def unit_of(name):
    name = plain(name)
    return name.split(".")[0] if "." in name else "top"


# LEF

def read_lef(path, macros):
    """Class, size and signal pins (direction, use, first shape's centre) of every macro in a LEF."""
    macro = pin = None
    in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if macro is None:
                if key == "MACRO" and len(words) > 1:
                    macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                continue
            if pin is not None:
                if key == "END" and len(words) > 1 and words[1] == pin["name"]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
                elif key == "DIRECTION":
                    pin["direction"] = words[1].rstrip(";")
                elif key == "USE":
                    pin["use"] = words[1].rstrip(";")
                elif key == "RECT" and pin["centre"] is None:
                    numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                    if len(numbers) >= 4:
                        x0, y0, x1, y1 = numbers[-4:]
                        pin["centre"] = ((x0 + x1) / 2, (y0 + y1) / 2)
                continue
            if in_obstruction:
                in_obstruction = not (key == "END" and len(words) == 1)
                continue
            if key == "CLASS":
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif key == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN" and len(words) > 1:
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "centre": None}
            elif key == "OBS":
                in_obstruction = True
            elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                if macro["size"] is None:
                    raise CannotRun(f"{path}: macro {macro['name']} has no SIZE")
                macros[macro["name"]] = macro
                macro = None


# DEF

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
PORT = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)")
PORT_DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\w+)")
PORT_USE = re.compile(r"\+\s+USE\s+(\w+)")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, say):
    """Units, die, placed components, ports and the pins of every net, read in one pass."""
    design = {"name": "", "dbu": None, "die": None, "cells": {}, "ports": {}, "nets": {}}
    sections = set()
    section = None
    statement = ""
    header = False
    pins = None
    with open(path) as handle:
        for line in handle:
            stripped = line.lstrip()
            if section == "NETS":
                if stripped.startswith("- "):
                    parts = stripped.split(None, 2)
                    net = parts[1]
                    pins = design["nets"].setdefault(net, [])
                    text = parts[2] if len(parts) > 2 else ""
                    header = True
                elif header:
                    text = stripped
                else:
                    if stripped.startswith("END NETS"):
                        section = None
                    continue

                # Pins stand before the first property or the end of the statement
                ends = [position for position in (text.find("+"), text.find(";")) if position >= 0]
                end = min(ends) if ends else len(text)
                found = NET_PIN.findall(text[:end])
                if len(found) != text[:end].count("("):
                    raise CannotRun(f"{path}: pins of net {net} not understood: {text[:end].strip()[:100]}")
                for instance, pin in found:
                    pins.append((None if instance == "PIN" else instance, pin))
                header = not ends
                continue
            if section in ("COMPONENTS", "PINS"):
                if stripped.startswith("END " + section):
                    section = None
                    continue
                statement = stripped if stripped.startswith("- ") else statement + " " + stripped
                if ";" not in stripped:
                    continue
                if section == "COMPONENTS":
                    match = COMPONENT.match(statement)
                    if not match:
                        raise CannotRun(f"{path}: component not understood: {statement[:100]}")
                    place = PLACEMENT.search(statement)
                    position = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
                    design["cells"][match.group(1)] = (match.group(2), position)
                else:
                    match = PORT.match(statement)
                    if not match:
                        raise CannotRun(f"{path}: pin not understood: {statement[:100]}")
                    use = PORT_USE.search(statement)
                    if not (use and use.group(1) in ("POWER", "GROUND")):
                        direction = PORT_DIRECTION.search(statement)
                        place = PLACEMENT.search(statement)
                        design["ports"][match.group(1)] = (direction.group(1) if direction else "",
                                                           (int(place.group(1)), int(place.group(2)))
                                                           if place else None)
                statement = ""
                continue
            if line.startswith("DESIGN "):
                design["name"] = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                section = line.split()[0]
                sections.add(section)
                say(f"reading {section} of {path}")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in sections:
            raise CannotRun(f"{path}: no {needed} section")
    if design["dbu"] is None or design["die"] is None:
        raise CannotRun(f"{path}: no UNITS or DIEAREA")
    if not design["cells"] or not design["nets"]:
        raise CannotRun(f"{path}: COMPONENTS or NETS is empty")
    return design


# Geometry

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def placed_point(size, orientation, point):
    """A point of a macro's own frame in the placed frame, relative to the placed lower left corner."""
    turn = ORIENTATIONS.get(orientation)
    if turn is None:
        raise CannotRun(f"orientation {orientation} not understood")
    width, height = size
    corners = [turn(x, y) for x, y in ((0, 0), (width, 0), (0, height), (width, height))]
    x, y = turn(*point)
    return x - min(c[0] for c in corners), y - min(c[1] for c in corners)


class Layout:
    """Cells, ports and nets of the DEF with their LEF masters, in microns."""

    def __init__(self, design, macros):
        self.name = design["name"]
        dbu = design["dbu"]
        self.die = tuple(value / dbu for value in design["die"])
        self.macros = macros
        self.cells = {}
        missing = Counter()
        for name, (master, position) in design["cells"].items():
            if master not in macros:
                missing[master] += 1
                continue
            if position is None:
                self.cells[name] = (master, None, None, None)
            else:
                self.cells[name] = (master, position[0] / dbu, position[1] / dbu, position[2])
        if missing:
            raise CannotRun("masters missing from the LEFs: " + ", ".join(
                f"{master} ({count} instances)" for master, count in missing.most_common()))
        self.ports = {name: (direction, None if place is None else (place[0] / dbu, place[1] / dbu))
                      for name, (direction, place) in design["ports"].items()}

        # Drivers and loads of every net, by the LEF and port directions
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for net, net_pins in design["nets"].items():
            for instance, pin in net_pins:
                if instance is None:
                    if pin not in self.ports:
                        raise CannotRun(f"net {net}: port {pin} is not in PINS")
                    direction = self.ports[pin][0]
                    if not direction:
                        raise CannotRun(f"port {pin} has no direction")
                    (self.drivers if direction == "INPUT" else self.loads)[net].append((None, pin))
                    continue
                if instance not in self.cells:
                    raise CannotRun(f"net {net}: instance {instance} is not in COMPONENTS")
                master = self.cells[instance][0]
                lef_pin = macros[master]["pins"].get(pin)
                if lef_pin is None:
                    raise CannotRun(f"net {net}: {instance} ({master}) has no pin {pin} in the LEFs")
                if lef_pin["use"] in ("POWER", "GROUND"):
                    continue
                if not lef_pin["direction"]:
                    raise CannotRun(f"pin {pin} of {master} has no DIRECTION in the LEFs")
                if lef_pin["direction"].startswith("OUTPUT"):
                    self.drivers[net].append((instance, pin))
                    self.outputs[instance].append(net)
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append((pin, net))
        self.nets = list(design["nets"])

    def master(self, instance):
        return self.macros[self.cells[instance][0]]

    def is_block(self, instance):
        return self.master(instance)["class"] == "BLOCK"

    def centre(self, instance):
        master, x, y, orientation = self.cells[instance]
        if x is None:
            raise CannotRun(f"{instance} is not placed")
        width, height = self.macros[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def point(self, pin):
        """Place of a pin: a port's place, a macro pin's shape, or a cell's centre."""
        instance, name = pin
        if instance is None:
            place = self.ports[name][1]
            if place is None:
                raise CannotRun(f"port {name} is not placed")
            return place
        master, x, y, orientation = self.cells[instance]
        macro = self.macros[master]
        centre = macro["pins"][name]["centre"] if macro["class"] == "BLOCK" else None
        if centre is None:
            return self.centre(instance)
        dx, dy = placed_point(macro["size"], orientation, centre)
        return x + dx, y + dy

    def box(self, instance):
        master, x, y, orientation = self.cells[instance]
        width, height = self.macros[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height


# Regions

def find_blocks(layout):
    """Memories (blocks with dout1 pins) and partitions (blocks with cand_data pins)."""
    memories, partitions = [], []
    for name, (master, x, _, _) in layout.cells.items():
        macro = layout.macros[master]
        if macro["class"] != "BLOCK":
            continue
        if x is None:
            raise CannotRun(f"block {name} is not placed")
        bases = {bus_base(pin) for pin in macro["pins"]}
        if "dout1" in bases:
            memories.append(name)
        elif "cand_data" in bases:
            partitions.append(name)
    if not memories:
        raise CannotRun("no memory (a block with dout1 pins) is placed")
    if not partitions:
        raise CannotRun("no partition (a block with cand_data pins) is placed")
    return sorted(memories), sorted(partitions)


def find_regions(layout, memories, partitions):
    """Boxes of each region, from the memory columns, the partition column and the die."""
    die_x0, die_y0, die_x1, die_y1 = layout.die

    # Group the memories into columns by overlapping x ranges
    columns = []
    for box in sorted(layout.box(name) for name in memories):
        if columns and box[0] < columns[-1]["x1"]:
            columns[-1]["boxes"].append(box)
            columns[-1]["x0"] = min(columns[-1]["x0"], box[0])
            columns[-1]["x1"] = max(columns[-1]["x1"], box[2])
        else:
            columns.append({"x0": box[0], "x1": box[2], "boxes": [box]})
    part_boxes = sorted((layout.box(name) for name in partitions), key=lambda box: box[1])
    part_x0 = min(box[0] for box in part_boxes)
    part_x1 = max(box[2] for box in part_boxes)
    if columns[-1]["x1"] > part_x0:
        raise CannotRun(f"the memory field (east edge {columns[-1]['x1']:.2f}) overlaps the partition column "
                        f"(west edge {part_x0:.2f})")

    regions = {region: [] for region in REGIONS}
    regions["ingress strip"].append((die_x0, die_y0, columns[0]["x0"], die_y1))
    for west, east in zip(columns, columns[1:]):
        regions["column channels"].append((west["x1"], die_y0, east["x0"], die_y1))
    for column in columns:
        rows = sorted(column["boxes"], key=lambda box: box[1])
        edges = [die_y0] + [y for box in rows for y in (box[1], box[3])] + [die_y1]
        for low, high in zip(edges[0::2], edges[1::2]):
            if high > low:
                regions["row gaps"].append((column["x0"], low, column["x1"], high))
    regions["builder channel"].append((columns[-1]["x1"], die_y0, part_x0, die_y1))
    edges = [die_y0] + [y for box in part_boxes for y in (box[1], box[3])] + [die_y1]
    for low, high in zip(edges[0::2], edges[1::2]):
        if high > low:
            regions["partition channel"].append((part_x0, low, part_x1, high))
    regions["resolver strip"].append((part_x1, die_y0, die_x1, die_y1))

    # Bands of x, west to east, that decide a point's region
    bands = [(columns[0]["x0"], "ingress strip")]
    for index, column in enumerate(columns):
        bands.append((column["x1"], "row gaps"))
        if index + 1 < len(columns):
            bands.append((columns[index + 1]["x0"], "column channels"))
    bands += [(part_x0, "builder channel"), (part_x1, "partition channel"), (math.inf, "resolver strip")]
    return regions, bands


def region_of(bands, point):
    for east, region in bands:
        if point[0] < east:
            return region
    return bands[-1][1]


# Trees

def classify(layout):
    """Kind of every layout-added cell that is counted, by name as the cell report does."""
    kinds = {}
    for name, (master, _, _, _) in layout.cells.items():
        cell = {"type": layout.macros[master]["class"].replace(" ", "_"), "master": master}
        for kind, _, test in NAME_RULES:
            if test(cell, name, None):
                if kind in COUNTED and (kind == REBUILT or repeater(master)):
                    kinds[name] = kind
                break
    return kinds


def trace_trees(layout, kinds):
    """Trees from each root driver through the layout's buffers and inverters to the loads."""
    series = {name for name in kinds if repeater(layout.cells[name][0])}
    for name in series:
        if len(layout.outputs[name]) > 1 or len(layout.inputs[name]) > 1:
            raise CannotRun(f"repeater {name} has more than one input or output net")
    trees = []
    seen = set()
    rooted = set()
    for net in layout.nets:
        drivers = layout.drivers.get(net, [])
        root = drivers[0] if drivers else None
        if root is not None and root[0] in series:
            continue
        owner = root[0] if root is not None and root[0] in kinds and root[0] not in rooted else None
        if owner is None and not any(instance in series for instance, _ in layout.loads.get(net, [])):
            continue
        members, leaves = [], []
        stack = [net]
        while stack:
            current = stack.pop()
            for instance, pin in layout.loads.get(current, []):
                if instance in series:
                    if instance in seen:
                        raise CannotRun(f"repeater {instance} is reached twice (a loop through {current})")
                    seen.add(instance)
                    members.append(instance)
                    stack.extend(layout.outputs[instance])
                elif instance is None or layout.master(instance)["class"] != "CORE ANTENNACELL":
                    leaves.append((instance, pin))
        cells = list(members)
        if owner is not None:
            rooted.add(owner)
            cells.append(owner)
        trees.append({"net": net, "root": root, "drivers": len(drivers), "members": members, "cells": cells,
                      "leaves": leaves})
    return trees


def group_of(layout, tree, memories, partitions, named_register):
    """Net group of a tree, first rule that holds, with the way that it was found."""
    root, leaves = tree["root"], tree["leaves"]
    ends = ([root] if root else []) + leaves

    def port(pin, pattern):
        return pin[0] is None and re.match(pattern, pin[1])

    def block_pin(pin, blocks, bases):
        return pin[0] in blocks and bus_base(pin[1]) in bases

    def block_prefix(pin, blocks, prefix):
        return pin[0] in blocks and pin[1].startswith(prefix)

    # A register counts by its data pins only, because the scan enable and
    # reset trees reach every register of the unit too
    def register(pin, prefix):
        return pin[0] is not None and pin[1] not in SCAN_PINS | CLOCK_RESET_PINS and named_register(pin[0]) \
            and plain(pin[0]).startswith(prefix)

    if any(block_pin(pin, memories, MEMORY_WRITE_PINS) for pin in leaves):
        return GROUPS[0], "load on a memory write pin"
    if root and block_pin(root, memories, {"dout1"}):
        return GROUPS[1], "driven by a memory's dout1"
    if any(block_pin(pin, partitions, {"cand_data", "cand_start"}) for pin in leaves):
        return GROUPS[2], "load on a partition's cand_data or cand_start"
    if root and block_pin(root, partitions, {"mask_hit", "mask_valid"}):
        return GROUPS[3], "driven by a partition's mask_hit or mask_valid"
    if any(port(pin, r"req_") for pin in ends):
        return GROUPS[4], "req_* port"
    if any(register(pin, "u_req_output.") for pin in ends):
        return GROUPS[4], "u_req_output register"
    if any(port(pin, r"ring_") for pin in ends):
        return GROUPS[5], "ring_* port"
    if any(block_prefix(pin, partitions, "ring_") for pin in ends):
        return GROUPS[5], "partition ring pin"
    if any(register(pin, "u_ring_if.") for pin in ends):
        return GROUPS[5], "u_ring_if register"
    if any(port(pin, r"scan_") for pin in ends):
        return GROUPS[6], "scan_* port"
    if any(block_prefix(pin, partitions, "scan_") for pin in ends):
        return GROUPS[6], "partition scan pin"
    if leaves and all(pin[0] is not None and pin[1] in SCAN_PINS for pin in leaves):
        return GROUPS[6], "every load a SCD or SCE pin"
    if any(pin[0] is None and (RESET_NAME.search(pin[1]) or re.search(r"(?<![a-z])clk", pin[1])) for pin in ends):
        return GROUPS[7], "clock or reset port"
    if root and root[0] is not None and RESET_NAME.search(plain(root[0])):
        return GROUPS[7], "root cell named for a reset"
    if RESET_NAME.search(plain(tree["net"])):
        return GROUPS[7], "net named for a reset"
    if leaves and all(pin[1] in CLOCK_RESET_PINS or (pin[0] is not None and RESET_NAME.search(plain(pin[0])))
                      for pin in leaves):
        return GROUPS[7], "every load a clock, set or reset pin, or a reset register"
    return GROUPS[8], "none of the above"


def nearest_unit(layout, tree, named_register, limit=200):
    """RTL unit of the nearest named register behind the root, else the commonest among the loads."""
    root = tree["root"]
    if root is not None and root[0] is not None:
        queue = [root[0]]
        visited = {root[0]}
        while queue and len(visited) <= limit:
            instance = queue.pop(0)
            if named_register(instance):
                return unit_of(instance)
            if layout.is_block(instance):
                return unit_of(instance)
            for _, net in layout.inputs.get(instance, []):
                for driver, _ in layout.drivers.get(net, []):
                    if driver is not None and driver not in visited:
                        visited.add(driver)
                        queue.append(driver)
    units = Counter(unit_of(instance) for instance, _ in tree["leaves"]
                    if instance is not None and named_register(instance))
    if units:
        return units.most_common(1)[0][0]
    if root is not None and root[0] is None:
        return "input ports"
    return "unknown"


def chain_repeaters(layout, tree, series):
    """Repeaters of a tree whose loads, through the repeaters after them, are all SCD pins."""
    only_chain = {}
    for member in reversed(tree["members"]):
        loads = [(instance, pin) for net in layout.outputs[member] for instance, pin in layout.loads.get(net, [])
                 if instance is None or layout.master(instance)["class"] != "CORE ANTENNACELL"]
        only_chain[member] = bool(loads) and all(
            only_chain.get(instance, False) if instance in series else pin == "SCD" for instance, pin in loads)
    return sum(only_chain.values())


def measure(layout, tree, spacing):
    """Span, half perimeter and the repeaters that distance and load need."""
    points = [layout.point(pin) for pin in tree["leaves"]]
    if tree["root"] is not None:
        source = layout.point(tree["root"])
    elif tree["members"]:
        source = layout.centre(tree["members"][0])
    else:
        source = points[0] if points else (0.0, 0.0)
    horizontal, vertical = spacing["horizontal"], spacing["vertical"]
    span = 0.0
    by_distance = 0
    for x, y in points:
        dx, dy = abs(x - source[0]), abs(y - source[1])
        span = max(span, dx + dy)
        by_distance = max(by_distance, math.ceil(dx / horizontal + dy / vertical - 1e-9) - 1)
    xs = [source[0]] + [x for x, _ in points]
    ys = [source[1]] + [y for _, y in points]
    hpwl = (max(xs) - min(xs)) + (max(ys) - min(ys))
    load = len(points) * spacing["pin_ff"] + hpwl * spacing["wire_ff_per_um"]
    by_load = max(0, math.ceil(load / spacing["load_ff_per_repeater"] - 1e-9) - 1)
    return {"source": source, "span": span, "hpwl": hpwl, "by_distance": max(0, by_distance), "by_load": by_load,
            "needed": max(by_distance, by_load, 0)}


def read_spacing(path):
    try:
        data = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CannotRun(f"spacing file {path}: {error}") from None
    if not isinstance(data, dict):
        raise CannotRun(f"spacing file {path}: not a JSON object")
    spacing = {}
    distance = data.get("spacing_um")
    if not isinstance(distance, dict):
        raise CannotRun(f"spacing file {path}: no spacing_um object")
    for key in ("horizontal", "vertical"):
        value = distance.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or value <= 0:
            raise CannotRun(f"spacing file {path}: spacing_um.{key} missing or not a positive number")
        spacing[key] = float(value)
    for key in SPACING_KEYS:
        value = data.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or value < 0 \
                or (key == "load_ff_per_repeater" and value == 0):
            raise CannotRun(f"spacing file {path}: {key} missing or not a valid number")
        spacing[key] = float(value)
    spacing["note"] = data.get("note", "")
    return spacing


# Tables

COLUMNS = ["Trees"] + [title for _, title in KINDS] + ["Total", "In series", "Needed", "Excess", "Median span (um)",
                                                        "Largest span (um)"]


def row_values(trees, cells):
    """Figures of one row: the trees that have their home there and the cells that stand there."""
    kinds = Counter(kind for kind, _ in cells)
    spans = [tree["measure"]["span"] for tree in trees]
    in_series = sum(1 for _, is_series in cells if is_series)
    needed = sum(tree["measure"]["needed"] for tree in trees)
    values = [len(trees)] + [kinds[kind] for kind, _ in KINDS] + [len(cells), in_series, needed, in_series - needed]
    values.append(f"{statistics.median(spans):.0f}" if spans else "-")
    values.append(f"{max(spans):.0f}" if spans else "-")
    return values


def build_table(trees, kinds, series, region_of_cell):
    """Rows by group and region, with group subtotals, region totals and the grand total."""
    trees_at = defaultdict(list)
    cells_at = defaultdict(list)
    for tree in trees:
        trees_at[(tree["group"], tree["home"])].append(tree)
        for cell in tree["cells"]:
            cells_at[(tree["group"], region_of_cell[cell])].append((kinds[cell], cell in series))
    rows = []
    for group in GROUPS:
        keys = [(group, region) for region in REGIONS if trees_at.get((group, region)) or cells_at.get((group, region))]
        if not keys:
            continue
        for key in keys:
            rows.append((group, key[1], row_values(trees_at[key], cells_at[key])))
        rows.append((group, "all regions", row_values([t for key in keys for t in trees_at[key]],
                                                      [c for key in keys for c in cells_at[key]])))
    for region in REGIONS:
        keys = [(group, region) for group in GROUPS]
        group_trees = [t for key in keys for t in trees_at.get(key, [])]
        group_cells = [c for key in keys for c in cells_at.get(key, [])]
        if group_trees or group_cells:
            rows.append(("all groups", region, row_values(group_trees, group_cells)))
    rows.append(("all groups", "all regions", row_values(trees, [c for cells in cells_at.values() for c in cells])))
    return rows


def text_table(rows):
    width_group = max(len(row[0]) for row in rows) + 2
    width_region = max(len(row[1]) for row in rows) + 2
    widths = [max(len(title), 6) + 2 for title in COLUMNS]
    lines = [f"{'Group':<{width_group}}{'Region':<{width_region}}"
             + "".join(f"{title:>{width}}" for title, width in zip(COLUMNS, widths))]
    previous = None
    for group, region, values in rows:
        if previous is not None and group != previous:
            lines.append("")
        previous = group
        cells = [f"{value:,}" if isinstance(value, int) else value for value in values]
        lines.append(f"{group:<{width_group}}{region:<{width_region}}"
                     + "".join(f"{cell:>{width}}" for cell, width in zip(cells, widths)))
    return lines


def rst_list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        cells = [f"{value:,}" if isinstance(value, int) else str(value) for value in row]
        cells = [cell if cell not in ("", "-") else "\\-" for cell in cells]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return lines


# Picture

FONT = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", "a": "00000e010f110f", "b": "1010161911111e",
    "c": "00000e1010110e", "d": "01010d1311110f", "e": "00000e111f100e", "f": "0609081c080808",
    "g": "000f11110f010e", "h": "10101619111111", "i": "04000c0404040e", "j": "0200060202120c",
    "k": "10101214181412", "l": "0c04040404040e", "m": "00001a15151111", "n": "00001619111111",
    "o": "00000e1111110e", "p": "00001e111e1010", "q": "00000d130f0101", "r": "00001619101010",
    "s": "00000e100e011e", "t": "08081c08080906", "u": "0000111111130d", "v": "00001111110a04",
    "w": "0000111115150a", "x": "0000110a040a11", "y": "000011110f010e",
    "z": "00001f0204081f", " ": "00000000000000", "_": "0000000000001f", ".": "00000000000c0c",
    ",": "000000000c0408", "-": "0000001f000000", "/": "00010204081000", "(": "02040808080402",
    ")": "08040202020408", ":": "000c0c000c0c00", "*": "0004150e150400", "=": "00001f001f0000",
}

DESCENDERS = {"g": 1, "j": 1, "p": 1, "q": 1, "y": 1}


class Picture:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.rows = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

    def fill(self, x0, y0, x1, y1, rgb):
        """Fill pixels from (x0, y0) to (x1, y1), y counted from the top."""
        pixel = bytes(rgb)
        x0, x1 = max(0, int(x0)), min(self.width - 1, int(x1))
        if x1 < x0:
            return
        span = pixel * (x1 - x0 + 1)
        for y in range(max(0, int(y0)), min(self.height - 1, int(y1)) + 1):
            self.rows[y][3 * x0:3 * x1 + 3] = span

    def outline(self, x0, y0, x1, y1, rgb):
        self.fill(x0, y0, x1, y0, rgb)
        self.fill(x0, y1, x1, y1, rgb)
        self.fill(x0, y0, x0, y1, rgb)
        self.fill(x1, y0, x1, y1, rgb)

    def text(self, x, y, text, rgb=(0, 0, 0), size=2):
        for character in text.lower():
            glyph = FONT.get(character, "1f11111111111f")
            top = y + DESCENDERS.get(character, 0) * size
            for row in range(7):
                bits = int(glyph[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * size, top + row * size, x + column * size + size - 1,
                                  top + row * size + size - 1, rgb)
            x += 6 * size

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0))
        png += chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b"")
        Path(path).write_bytes(png)


def draw(layout, trees, regions, memories, partitions, caption, path, pixels_wide=1200):
    """Die outline, regions, macros, other cells as pale dots and repeaters coloured by net group."""
    die_x0, die_y0, die_x1, die_y1 = layout.die
    scale = pixels_wide / (die_x1 - die_x0)
    legend_width = 600
    height = int((die_y1 - die_y0) * scale) + 20
    picture = Picture(pixels_wide + 20 + legend_width, max(height, 360))

    def at(x, y):
        return 10 + (x - die_x0) * scale, height - 10 - (y - die_y0) * scale

    # Draw the other cells as pale dots
    for name, (master, x, _, _) in layout.cells.items():
        macro = layout.macros[master]
        if x is None or macro["class"] in ("BLOCK", "CORE SPACER", "CORE WELLTAP") \
                or re.search(r"__(fill|decap)_\d+$", master):
            continue
        px, py = at(*layout.centre(name))
        picture.fill(px, py, px, py, (205, 205, 205))

    # Draw the region boxes, the die and the macros with their names
    for boxes in regions.values():
        for x0, y0, x1, y1 in boxes:
            left, top = at(x0, y1)
            right, bottom = at(x1, y0)
            picture.outline(left, top, right, bottom, (170, 195, 235))
    left, top = at(die_x0, die_y1)
    right, bottom = at(die_x1, die_y0)
    picture.outline(left, top, right, bottom, (0, 0, 0))
    for name in memories + partitions:
        x0, y0, x1, y1 = layout.box(name)
        left, top = at(x0, y1)
        right, bottom = at(x1, y0)
        picture.fill(left, top, right, bottom, (185, 185, 185))
        picture.outline(left, top, right, bottom, (100, 100, 100))
        label = plain(name).replace(".u_macro", "")
        picture.text((left + right) / 2 - 6 * len(label), (top + bottom) / 2 - 7, label)

    # Draw the repeaters, the rest first so that the named groups stay on top
    counts = Counter()
    for group in reversed(GROUPS):
        for tree in trees:
            if tree["group"] != group:
                continue
            for cell in tree["cells"]:
                px, py = at(*layout.centre(cell))
                picture.fill(px - 1, py - 1, px + 1, py + 1, COLOURS[group])
                counts[group] += 1

    # Draw the legend
    x = pixels_wide + 30
    y = 20
    for line in caption:
        picture.text(x, y, line[:38])
        y += 20
    y += 10
    for group in GROUPS:
        picture.fill(x, y, x + 13, y + 13, COLOURS[group])
        picture.text(x + 22, y, f"{group} ({counts[group]:,})")
        y += 24
    picture.fill(x + 5, y + 5, x + 6, y + 6, (205, 205, 205))
    picture.text(x + 22, y, "other cells")
    y += 24
    picture.fill(x, y, x + 13, y + 13, (185, 185, 185))
    picture.text(x + 22, y, "memories and partitions")
    y += 24
    picture.outline(x, y, x + 13, y + 13, (170, 195, 235))
    picture.text(x + 22, y, "regions")
    picture.write(path)


# Report

def analyse(def_file, lefs, spacing, progress):
    """Trees, groups, regions and the table of one DEF."""
    macros = {}
    for lef in lefs:
        progress(f"reading {lef}")
        try:
            read_lef(lef, macros)
        except OSError as error:
            raise CannotRun(f"LEF {lef}: {error}") from None
    try:
        design = read_def(def_file, progress)
    except OSError as error:
        raise CannotRun(f"DEF {def_file}: {error}") from None
    progress(f"{len(design['cells']):,} components, {len(design['ports']):,} ports, "
             f"{len(design['nets']):,} nets read")
    layout = Layout(design, macros)
    memories, partitions = find_blocks(layout)
    regions, bands = find_regions(layout, memories, partitions)

    # Find and trace the repeaters
    kinds = classify(layout)
    if not kinds:
        raise CannotRun(f"{def_file}: no repeater or rebuilt cell added by the layout")
    series = {name for name in kinds if repeater(layout.cells[name][0])}
    progress(f"{len(kinds):,} layout cells counted, {len(series):,} of them buffers or inverters; tracing")
    trees = trace_trees(layout, kinds)
    assigned = Counter(cell for tree in trees for cell in tree["cells"])
    unassigned = sorted(set(kinds) - set(assigned))
    twice = sorted(cell for cell, count in assigned.items() if count > 1)
    if unassigned or twice:
        raise CannotRun(f"counts do not add up: {len(unassigned)} counted cells in no tree "
                        f"({', '.join(unassigned[:5])}), {len(twice)} in two trees ({', '.join(twice[:5])})")

    # Give each tree its group, home region and figures
    def named_register(instance):
        return SEQUENTIAL_MASTER.search(layout.cells[instance][0]) is not None \
            and not re.fullmatch(r"_\d+_", plain(instance))

    region_of_cell = {cell: region_of(bands, layout.centre(cell)) for cell in kinds}
    trees = [tree for tree in trees if tree["cells"]]
    ways = Counter()
    for tree in trees:
        tree["group"], way = group_of(layout, tree, set(memories), set(partitions), named_register)
        ways[(tree["group"], way)] += 1
        tree["measure"] = measure(layout, tree, spacing)
        homes = Counter(region_of_cell[cell] for cell in tree["cells"])
        tree["home"] = max(REGIONS, key=lambda region: (homes[region], -REGIONS.index(region)))
        if tree["group"] == GROUPS[-1]:
            tree["unit"] = nearest_unit(layout, tree, named_register)
    progress(f"{len(trees):,} trees measured")

    # Check the totals against the cells found
    rows = build_table(trees, kinds, series, region_of_cell)
    total = rows[-1][2]
    by_kind = Counter(kinds.values())
    if total[COLUMNS.index("Total")] != len(kinds) or total[COLUMNS.index("In series")] != len(series) \
            or any(total[COLUMNS.index(title)] != by_kind[kind] for kind, title in KINDS) \
            or sum(values[COLUMNS.index("Total")] for group, region, values in rows
                   if group != "all groups" and region != "all regions") != len(kinds):
        raise CannotRun(f"counts do not add up: the table holds {total[COLUMNS.index('Total')]:,} cells, "
                        f"{len(kinds):,} were found")
    if not total[0]:
        raise CannotRun("no tree holds a counted cell")
    return {"layout": layout, "memories": memories, "partitions": partitions, "regions": regions, "kinds": kinds,
            "series": series, "trees": trees, "ways": ways, "rows": rows, "region_of_cell": region_of_cell}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="placed or routed DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="cell, memory and partition LEFs")
    parser.add_argument("--spacing", required=True, help="JSON with spacing_um, load_ff_per_repeater, pin_ff and "
                                                          "wire_ff_per_um")
    parser.add_argument("--text", help="write the report here")
    parser.add_argument("--rst", help="write the tables here as reStructuredText")
    parser.add_argument("--png", help="write the picture here")
    args = parser.parse_args(argv)
    start = time.monotonic()

    def progress(message):
        print(f"repeaters: {message} ({time.monotonic() - start:.1f} s)", flush=True)

    lines = []

    def say(line=""):
        print(line, flush=True)
        lines.append(line)

    try:
        spacing = read_spacing(args.spacing)
        result = analyse(args.def_file, args.lef, spacing, progress)
        layout, kinds, series, trees, rows = (result[key] for key in ("layout", "kinds", "series", "trees", "rows"))
        memories, partitions, regions, ways = (result[key] for key in ("memories", "partitions", "regions", "ways"))
        by_kind = Counter(kinds.values())

        # Report
        say(f"Repeaters of {args.def_file} (design {layout.name}), made by scripts/repeaters.py")
        say(f"Spacing from {args.spacing}: {spacing['horizontal']:g} um horizontal, {spacing['vertical']:g} um "
            f"vertical, {spacing['load_ff_per_repeater']:g} fF a repeater, {spacing['pin_ff']:g} fF a pin, "
            f"{spacing['wire_ff_per_um']:g} fF/um of wire" + (f" ({spacing['note']})" if spacing["note"] else ""))
        say(f"Memories: {len(memories)}, partitions: {len(partitions)}")
        say()
        say("Region boxes (um, lower left and upper right)")
        box_rows = []
        for region in REGIONS:
            for x0, y0, x1, y1 in regions[region]:
                say(f"  {region:<20} ({x0:8.2f}, {y0:8.2f}) ({x1:8.2f}, {y1:8.2f})")
                box_rows.append([region, f"({x0:.2f}, {y0:.2f})", f"({x1:.2f}, {y1:.2f})"])
        say()
        say(f"Cells found: {len(kinds):,} (" + ", ".join(f"{title.lower()} {by_kind[kind]:,}"
                                                          for kind, title in KINDS)
            + f"), {len(series):,} of them buffers or inverters in series, in {len(trees):,} trees")
        say("A tree's home is the region of most of its counted cells. Trees, needed count and spans are given "
            "in the home region, and cells in the region where they stand, so excess (in series less needed) "
            "is exact only in the rows for all regions.")
        say()
        for line in text_table(rows):
            say(line)

        say()
        say("How the trees were grouped")
        for group in GROUPS:
            for (way_group, way), count in sorted(ways.items()):
                if way_group == group:
                    say(f"  {group:<38} {count:>7,}  {way}")
        multiple = sum(1 for tree in trees if tree["drivers"] > 1)
        undriven = sum(1 for tree in trees if tree["root"] is None)
        say(f"Trees with more than one driver: {multiple:,}, without a driver: {undriven:,}")
        shared = [tree for tree in trees if tree["group"] == GROUPS[-1]
                  and any(pin[1] == "SCD" for pin in tree["leaves"])]
        chain_only = sum(chain_repeaters(layout, tree, series) for tree in shared)
        say(f"Trees of the rest that also feed a SCD pin (a scan chain shared with data): {len(shared):,} trees, "
            f"{sum(len(tree['cells']) for tree in shared):,} cells, of which {chain_only:,} repeaters feed SCD "
            "pins only")

        rest = [tree for tree in trees if tree["group"] == GROUPS[-1]]
        unit_rows = []
        if rest:
            say()
            say("The rest by RTL unit of the nearest named register (behind the root, else among the loads)")
            units = defaultdict(list)
            for tree in rest:
                units[tree["unit"]].append(tree)
            for unit, members in sorted(units.items(), key=lambda item: -sum(len(t["cells"]) for t in item[1])):
                cells = sum(len(tree["cells"]) for tree in members)
                in_series = sum(1 for tree in members for cell in tree["cells"] if cell in series)
                needed = sum(tree["measure"]["needed"] for tree in members)
                unit_rows.append([unit, len(members), cells, in_series, needed, in_series - needed])
                say(f"  {unit:<24} {len(members):>7,} trees {cells:>7,} cells {in_series:>7,} in series "
                    f"{needed:>6,} needed {in_series - needed:>7,} excess")

        say()
        say("Trees with the largest excess")
        worst = sorted(trees, key=lambda tree: -(sum(1 for c in tree["cells"] if c in series)
                                                 - tree["measure"]["needed"]))[:12]
        for tree in worst:
            root = tree["root"]
            root_name = "none" if root is None else (f"port {root[1]}" if root[0] is None
                                                     else f"{plain(root[0])}/{root[1]}")
            in_series = sum(1 for c in tree["cells"] if c in series)
            say(f"  {root_name:<48} {tree['group']:<36} {in_series:>4} in series, "
                f"{len(tree['leaves']):>4} loads, span {tree['measure']['span']:7.0f} um, "
                f"needed {tree['measure']['needed']}")

        if args.text:
            Path(args.text).write_text("\n".join(lines) + "\n")
            progress(f"wrote {args.text}")
        if args.rst:
            note = f" ({spacing['note']})" if spacing["note"] else ""
            rst = [f".. Made by scripts/repeaters.py from {Path(args.def_file).name} (design {layout.name}) with "
                   f"the spacing of {Path(args.spacing).name}{note}.", ""]
            rst += rst_list_table("Layout-added repeaters by net group and region", ["Group", "Region"] + COLUMNS,
                                  [[group, region] + values for group, region, values in rows])
            rst += [""] + rst_list_table("Region boxes (um)", ["Region", "Lower left", "Upper right"], box_rows)
            if unit_rows:
                rst += [""] + rst_list_table("The rest by RTL unit of the nearest named register",
                                             ["Unit", "Trees", "Cells", "In series", "Needed", "Excess"], unit_rows)
            Path(args.rst).write_text("\n".join(rst) + "\n")
            progress(f"wrote {args.rst}")
        if args.png:
            caption = [layout.name, Path(args.def_file).name, f"{len(kinds):,} layout-added cells"]
            draw(layout, trees, regions, memories, partitions, caption, args.png)
            progress(f"wrote {args.png}")
    except CannotRun as error:
        print(f"repeaters: FAIL: {error}", flush=True)
        return 1
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
