#!/usr/bin/env python3
"""Repeater spacing on the signal layers at the slow corner."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
LAYERS = ("met2", "met3", "met4")
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
REPEATERS = ("buf_2", "buf_4", "buf_6", "buf_8", "buf_12", "buf_16",
             "clkbuf_2", "clkbuf_4", "clkbuf_8", "clkbuf_16",
             "inv_2", "inv_4", "inv_8")
LOGIC_PINS = (("nand2_1", "A"), ("nand2_1", "B"), ("nor2_1", "A"), ("and2_1", "A"), ("a21oi_1", "A1"),
              ("o21ai_1", "A1"), ("xor2_1", "A"), ("mux2_1", "A0"), ("dfxtp_1", "D"))
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


class SpacingError(Exception):
    pass


def progress(message):
    print(f"repeater_spacing: {message}", flush=True)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise SpacingError(f"cannot read the {what} {path}: {error.strerror}") from None


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise SpacingError(f"cannot read '{text}' as a number ({where})") from None
    if not math.isfinite(value):
        raise SpacingError(f"'{text}' is not a finite number ({where})")
    return value


# Extraction rules

def read_rules(path):
    """Tables of the first density model, keyed by (metal number, table name)."""
    lines = read_text(path, "extraction rules").splitlines()
    layer_count = None
    model = 0
    tables = {}
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        fields = line.split()
        if fields[:1] == ["LayerCount"]:
            layer_count = int(number(fields[1] if len(fields) > 1 else "", f"{path}:{index + 1}"))
        elif fields[:1] == ["DensityModel"]:
            model = int(number(fields[1] if len(fields) > 1 else "", f"{path}:{index + 1}"))
        header = re.match(r"Metal\s+(\d+)\s+(.+)$", line)
        following = lines[index + 1].strip() if index + 1 < len(lines) else ""
        dist = re.match(r"DIST\s+count\s+(\S+)\s+width\s+(\S+)$", following)
        if header and dist:
            where = f"{path}:{index + 2}"
            count = int(number(dist.group(1), where))
            width = number(dist.group(2), where)
            rows = []
            index += 2
            while True:
                if index >= len(lines):
                    raise SpacingError(f"{path}: table '{line}' has no END DIST")
                row = lines[index].split()
                if row == ["END", "DIST"]:
                    break
                if len(row) != 4:
                    raise SpacingError(f"{path}:{index + 1}: expected 4 values in table '{line}', found '{lines[index].strip()}'")
                rows.append(tuple(number(value, f"{path}:{index + 1}") for value in row))
                index += 1
            if len(rows) != count:
                raise SpacingError(f"{path}: table '{line}' holds {len(rows)} rows, its header says {count}")
            key = (int(header.group(1)), " ".join(header.group(2).split()))
            if model == 0:
                if key in tables:
                    raise SpacingError(f"{path}: table '{line}' appears twice in density model 0")
                tables[key] = {"width": width, "rows": rows}
        index += 1
    if layer_count is None:
        raise SpacingError(f"{path}: no LayerCount line, not an extraction rules file")
    if not tables:
        raise SpacingError(f"{path}: no DIST tables found")
    return layer_count, tables


def interpolate(rows, spacing, where):
    """Coupling and fringe per side at a neighbour spacing, linear between the table's rows."""
    points = sorted((row[0], row[1], row[2]) for row in rows if row[1] > 0)
    if len(points) < 2:
        raise SpacingError(f"{where}: fewer than two rows with coupling")
    if not points[0][0] - 1e-9 <= spacing <= points[-1][0] + 1e-9:
        raise SpacingError(f"{where}: spacing {spacing:.3f} um lies outside the table ({points[0][0]} to {points[-1][0]} um)")
    for (d0, cc0, fr0), (d1, cc1, fr1) in zip(points, points[1:]):
        if spacing <= d1 + 1e-9:
            share = (spacing - d0) / (d1 - d0)
            return cc0 + share * (cc1 - cc0), fr0 + share * (fr1 - fr0)
    raise SpacingError(f"{where}: spacing {spacing} um not bracketed")


def lone_fringe(rows):
    lone = [row for row in rows if row[1] == 0 and row[0] > 0]
    return lone[-1][2] if lone else None


# Technology LEF

def read_lef(path):
    layers = {}
    routing = []
    current = None
    in_units = False
    for number_of_line, raw in enumerate(read_text(path, "technology LEF").splitlines(), start=1):
        line = raw.split("#")[0].strip()
        where = f"{path}:{number_of_line}"
        if not line:
            continue
        if line == "UNITS":
            in_units = True
            continue
        if in_units:
            if line == "END UNITS":
                in_units = False
            elif line.startswith("CAPACITANCE") and line.split()[1] != "PICOFARADS":
                raise SpacingError(f"{where}: capacitance unit '{line}' is not picofarads")
            elif line.startswith("RESISTANCE") and line.split()[1] != "OHMS":
                raise SpacingError(f"{where}: resistance unit '{line}' is not ohms")
            continue
        start = re.match(r"LAYER\s+(\S+)$", line)
        if current is None:
            if start:
                current = {"name": start.group(1)}
            continue
        if line == f"END {current['name']}":
            layers[current["name"]] = current
            if current.get("type") == "ROUTING":
                routing.append(current["name"])
            current = None
            continue
        fields = line.rstrip(";").split()
        if fields[0] == "TYPE":
            current["type"] = fields[1]
        elif fields[0] == "DIRECTION":
            current["direction"] = fields[1]
        elif fields[0] == "WIDTH" and len(fields) == 2 and line.endswith(";"):
            current["width"] = number(fields[1], where)
        elif fields[0] == "PITCH":
            current["pitch"] = [number(value, where) for value in fields[1:]]
        elif fields[:2] == ["RESISTANCE", "RPERSQ"]:
            current["rpersq"] = number(fields[2], where)
        elif fields[:2] == ["CAPACITANCE", "CPERSQDIST"]:
            current["cpersqdist"] = number(fields[2], where)
        elif fields[0] == "EDGECAPACITANCE":
            current["edgecap"] = number(fields[1], where)
    if not routing:
        raise SpacingError(f"{path}: no routing layers found")
    return layers, routing


def lef_layer(layers, name, path):
    layer = layers.get(name)
    if layer is None:
        raise SpacingError(f"{path}: layer {name} not found")
    for key in ("direction", "width", "pitch", "rpersq", "cpersqdist", "edgecap"):
        if key not in layer:
            raise SpacingError(f"{path}: layer {name} has no {key.upper()} statement")
    pitches = layer["pitch"]
    if len(pitches) == 2:
        pitch = pitches[0] if layer["direction"] == "VERTICAL" else pitches[1]
    else:
        pitch = pitches[0]
    return layer["width"], pitch


# Layer resistance and capacitance

def context_tables(order, name):
    """Rules table of each context: over the substrate, over the signal layer below, between those below and above."""
    position = order.index(name)
    below = order[position - 1] if position > 0 and order[position - 1] in SIGNAL_LAYERS else None
    above = order[position + 1] if position + 1 < len(order) and order[position + 1] in SIGNAL_LAYERS else None
    tables = {"substrate": ("OVER 0", "over the substrate")}
    tables["below"] = (f"OVER {position}", f"over {below}") if below else tables["substrate"]
    if below and above:
        tables["both"] = (f"OVER {position} UNDER {position + 2}", f"over {below} and under {above}")
    elif above:
        tables["both"] = (f"UNDER {position + 2}", f"under {above}")
    else:
        tables["both"] = tables["below"]
    return tables


def layer_rc(name, rules, lef, rules_path, lef_path, context):
    layer_count, tables = rules
    layers, order = lef
    missing = [layer for layer in (name,) + LAYERS if layer not in order]
    if missing:
        raise SpacingError(f"{lef_path}: routing layer {missing[0]} not found")
    if len(order) != layer_count:
        raise SpacingError(f"{rules_path} counts {layer_count} routing layers, {lef_path} has {len(order)} ({' '.join(order)})")
    metal = order.index(name) + 1
    width, pitch = lef_layer(layers, name, lef_path)
    spacing = pitch - width

    # Resistance from the spacing-dependent table, in kohm per um
    resover = tables.get((metal, "RESOVER 0"))
    if resover is None or not resover["rows"]:
        raise SpacingError(f"{rules_path}: table 'Metal {metal} RESOVER 0' for {name} not found")
    if abs(resover["width"] - width) > 1e-6:
        raise SpacingError(f"{rules_path}: Metal {metal} is {resover['width']} um wide, {name} in the LEF {width} um")
    row = min(resover["rows"], key=lambda entry: abs(entry[0] - spacing) + abs(entry[1] - spacing))
    r_ohm_per_um = row[3] * 1000

    # Capacitance with neighbours at track pitch
    # The tables hold coupling to one neighbour and fringe to ground for one
    # side of the wire, per um in pF, so a wire with a neighbour on each side
    # takes twice their sum. Their resistance column is half the wire's too.
    choices = context_tables(order, name)
    table_name, label = choices[context]
    table = tables.get((metal, table_name))
    if table is None:
        raise SpacingError(f"{rules_path}: table 'Metal {metal} {table_name}' for {name} not found")
    coupling, fringe = interpolate(table["rows"], spacing, f"{rules_path}: Metal {metal} {table_name}")
    c_ff_per_um = 2 * (coupling + fringe) * 1000
    half_resistance = table["rows"][0][3]

    # Other contexts for comparison
    contexts = {}
    for other_name, other_label in choices.values():
        if (metal, other_name) in tables and other_name != table_name:
            other_coupling, other_fringe = interpolate(tables[(metal, other_name)]["rows"], spacing,
                                                       f"{rules_path}: Metal {metal} {other_name}")
            contexts[f"{other_label} ({other_name})"] = 2 * (other_coupling + other_fringe) * 1000
    lone = lone_fringe(tables[(metal, "OVER 0")]["rows"]) if (metal, "OVER 0") in tables else None

    layer = layers[name]
    return {
        "name": name, "metal": metal, "width_um": width, "pitch_um": pitch, "spacing_um": spacing,
        "direction": layer["direction"].lower(),
        "r_ohm_per_um": r_ohm_per_um, "c_ff_per_um": c_ff_per_um,
        "coupling_ff_per_um": 2 * coupling * 1000, "ground_ff_per_um": 2 * fringe * 1000,
        "resistance_entry": f"Metal {metal} RESOVER 0, row {row[0]:g} {row[1]:g}: {row[3]:g}",
        "context": label,
        "capacitance_entry": (f"Metal {metal} {table_name} ({label}) at {spacing:.3f} um: "
                              f"coupling {coupling:.4g}, fringe {fringe:.4g} per side"),
        "resistance_check_ohm_per_um": 2 * half_resistance * 1000,
        "contexts": contexts,
        "lone_ff_per_um": 2 * lone * 1000 if lone is not None else None,
        "lef_r_ohm_per_um": layer["rpersq"] / width,
        "lef_c_ff_per_um": (layer["cpersqdist"] * width + 2 * layer["edgecap"]) * 1000,
    }


# Liberty

def block_end(text, opening):
    """Index just past the brace that closes the one at opening."""
    depth = 0
    quoted = False
    for position in range(opening, len(text)):
        character = text[position]
        if character == '"':
            quoted = not quoted
        elif quoted:
            continue
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise SpacingError("unbalanced braces in the Liberty file")


def groups(text, kind, name=None):
    """(argument, body) of each group of a kind inside text, or of the one with that argument."""
    argument = re.escape(name) if name else r"[^\"()]*?"
    pattern = re.compile(rf"(?<![\w]){kind}\s*\(\s*\"?({argument})\"?\s*\)\s*\{{")
    found = []
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        end = block_end(text, match.end() - 1)
        found.append((match.group(1), text[match.end():end - 1]))
        position = end


def top_level(body):
    """Body without its nested groups."""
    kept = []
    position = 0
    while True:
        opening = body.find("{", position)
        if opening < 0:
            kept.append(body[position:])
            return "".join(kept)
        kept.append(body[position:opening])
        position = block_end(body, opening)


def attribute(body, name, where, required=True, nested=True):
    match = re.search(rf"(?<![\w]){name}\s*:\s*\"?([^;\"]*)\"?\s*;", top_level(body) if nested else body)
    if match is None:
        if required:
            raise SpacingError(f"{where}: no {name} attribute")
        return None
    return match.group(1).strip()


def values_list(text, where):
    return [number(value, where) for value in text.replace("\\", " ").replace("\n", " ").split(",") if value.strip()]


def read_table(group, where, templates):
    template_name, body = group
    template = templates.get(template_name)
    index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"\s*\)", body)
    index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"\s*\)", body)
    values = re.search(r"values\s*\(([^)]*)\)", body)
    if not (index_1 and index_2 and values):
        raise SpacingError(f"{where}: table needs index_1, index_2 and values")
    first = values_list(index_1.group(1), where)
    second = values_list(index_2.group(1), where)
    rows = [values_list(row, where) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        raise SpacingError(f"{where}: table values do not match its indices")
    variables = template or ("input_net_transition", "total_output_net_capacitance")
    if variables == ("total_output_net_capacitance", "input_net_transition"):
        first, second = second, first
        rows = [list(column) for column in zip(*rows)]
    elif variables != ("input_net_transition", "total_output_net_capacitance"):
        raise SpacingError(f"{where}: table template varies {variables}, not input slew and load")
    return {"slews": first, "loads": second, "values": rows}


def read_liberty(path, repeaters, logic):
    text = read_text(path, "Liberty file")
    where = path

    # Name, units and slew thresholds
    header = re.search(r"library\s*\(\s*\"?([^\"()]+)\"?\s*\)", text)
    if header is None:
        raise SpacingError(f"{where}: no library group")
    corner = header.group(1).strip().removeprefix(PREFIX)
    time_unit = attribute(text, "time_unit", where, nested=False)
    time_scale = {"1ns": 1.0, "1ps": 1e-3}.get(time_unit)
    load_unit = re.search(r"capacitive_load_unit\s*\(\s*([^,]+),\s*\"?(\w+)\"?\s*\)", text)
    if time_scale is None or load_unit is None:
        raise SpacingError(f"{where}: time or load unit missing or not ns/ps ({time_unit})")
    load_scale = number(load_unit.group(1), where) * {"pf": 1000.0, "ff": 1.0}.get(load_unit.group(2).lower(), math.nan)
    if not math.isfinite(load_scale):
        raise SpacingError(f"{where}: load unit {load_unit.group(2)} is not pf or ff")
    factors = []
    for direction in ("rise", "fall"):
        lower, upper = (number(attribute(text, f"slew_{edge}_threshold_pct_{direction}", where, nested=False), where) / 100
                        for edge in ("lower", "upper"))
        if not 0 <= lower < upper < 1:
            raise SpacingError(f"{where}: slew thresholds {lower} and {upper} of {direction} are not usable")
        factors.append(math.log((1 - lower) / (1 - upper)))
    wire_slew_factor = max(factors)
    derate = attribute(text, "slew_derate_from_library", where, required=False, nested=False)
    if derate is not None and abs(number(derate, where) - 1) > 1e-9:
        raise SpacingError(f"{where}: slew_derate_from_library {derate} is not supported")

    # Table templates
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        variable_1 = attribute(body, "variable_1", f"{where}: template {name}", required=False)
        variable_2 = attribute(body, "variable_2", f"{where}: template {name}", required=False)
        templates[name] = (variable_1, variable_2)

    # Cells, with the timing of the repeaters only
    library = {}
    for cell in list(repeaters) + list(logic):
        full = PREFIX + cell
        found = groups(text, "cell", full)
        if not found:
            raise SpacingError(f"{where}: cell {full} not found")
        cell_where = f"{where}: {full}"
        pins = {}
        for pin, body in groups(found[0][1], "pin"):
            pin_where = f"{cell_where}/{pin}"
            direction = attribute(body, "direction", pin_where)
            entry = {"direction": direction}
            if direction == "input":
                entry["capacitance_ff"] = number(attribute(body, "capacitance", pin_where), pin_where) * load_scale
            elif direction == "output" and cell in repeaters:
                entry["max_capacitance_ff"] = number(attribute(body, "max_capacitance", pin_where), pin_where) * load_scale
                entry["arcs"] = {}
                for _, timing in groups(body, "timing"):
                    related = attribute(timing, "related_pin", pin_where)
                    tables = {}
                    for kind in TABLES:
                        found_tables = groups(timing, kind)
                        if found_tables:
                            tables[kind] = read_table(found_tables[0], f"{pin_where} {kind}", templates)
                    entry["arcs"][related] = tables
            pins[pin] = entry
        library[cell] = pins
    return corner, library, time_scale, load_scale, wire_slew_factor


def lookup(table, slew, load_pf):
    """Bilinear interpolation, straight-line extrapolation beyond the indices."""
    def weights(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        position = 0
        while position < len(axis) - 2 and value > axis[position + 1]:
            position += 1
        share = (value - axis[position]) / (axis[position + 1] - axis[position])
        return position, position + 1, share

    i0, i1, u = weights(table["slews"], slew)
    j0, j1, v = weights(table["loads"], load_pf)
    rows = table["values"]
    low = rows[i0][j0] + v * (rows[i0][j1] - rows[i0][j0])
    high = rows[i1][j0] + v * (rows[i1][j1] - rows[i1][j0])
    return low + u * (high - low)


class Repeater:
    def __init__(self, name, pins, time_scale, load_scale, input_slew):
        inputs = [pin for pin, entry in pins.items() if entry["direction"] == "input"]
        outputs = [pin for pin, entry in pins.items() if entry["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            raise SpacingError(f"{PREFIX}{name}: expected one input and one output pin, found {inputs} and {outputs}")
        self.name = name
        self.input_ff = pins[inputs[0]]["capacitance_ff"]
        output = pins[outputs[0]]
        self.max_capacitance_ff = output["max_capacitance_ff"]
        arc = output["arcs"].get(inputs[0])
        if arc is None or any(kind not in arc for kind in TABLES):
            raise SpacingError(f"{PREFIX}{name}: arc {inputs[0]} to {outputs[0]} lacks one of {', '.join(TABLES)}")
        self.arc = arc
        self.time_scale = time_scale
        self.load_scale = load_scale

        # Fit delay against load up to the pin's limit
        fits = []
        for kind in ("cell_rise", "cell_fall"):
            table = arc[kind]
            loads = [load for load in table["loads"] if load * load_scale <= self.max_capacitance_ff * (1 + 1e-6)]
            if len(loads) < 2:
                raise SpacingError(f"{PREFIX}{name} {kind}: fewer than two loads below max_capacitance")
            delays = [self.delay(kind, input_slew, load * load_scale) for load in loads]
            loads_ff = [load * load_scale for load in loads]
            mean_load = sum(loads_ff) / len(loads_ff)
            mean_delay = sum(delays) / len(delays)
            slope = (sum((x - mean_load) * (y - mean_delay) for x, y in zip(loads_ff, delays))
                     / sum((x - mean_load) ** 2 for x in loads_ff))
            fits.append((slope, mean_delay - slope * mean_load))
        self.delay_slope_ohm = sum(fit[0] for fit in fits) / 2 * 1e6
        self.intrinsic_ns = sum(fit[1] for fit in fits) / 2
        self.drive_ohm = self.delay_slope_ohm / math.log(2)
        if self.delay_slope_ohm <= 0 or self.intrinsic_ns <= 0:
            raise SpacingError(f"{PREFIX}{name}: delay fit gives slope {self.delay_slope_ohm:.1f} ohm, "
                               f"intercept {self.intrinsic_ns:.3f} ns")
        self.self_ff = self.intrinsic_ns / (self.delay_slope_ohm * 1e-6)

    def delay(self, kind, slew_ns, load_ff):
        return lookup(self.arc[kind], slew_ns / self.time_scale, load_ff / self.load_scale) * self.time_scale

    def transition(self, slew_ns, load_ff):
        return max(self.delay("rise_transition", slew_ns, load_ff), self.delay("fall_transition", slew_ns, load_ff))


# Wire model

def far_slew(repeater, layer, length, slew_ns, factor):
    """Driver slew at the lumped load and the wire's own RC slew, added in quadrature."""
    r, c = layer["r_ohm_per_um"], layer["c_ff_per_um"]
    driver = repeater.transition(slew_ns, c * length + repeater.input_ff)
    wire = factor * r * length * (c * length / 2 + repeater.input_ff) * 1e-6
    return math.hypot(driver, wire)


def bisect(function, upper_start, what):
    lower, upper = 0.0, upper_start
    while function(upper) < 0:
        upper *= 2
        if upper > 1e7:
            raise SpacingError(f"{what}: no solution below {upper:g}")
    for _ in range(100):
        middle = (lower + upper) / 2
        if function(middle) < 0:
            lower = middle
        else:
            upper = middle
    return (lower + upper) / 2


def slew_limited(repeater, layer, limit, factor):
    what = f"{repeater.name} on {layer['name']} at {limit} ns"
    if far_slew(repeater, layer, 0.0, limit, factor) >= limit:
        raise SpacingError(f"{what}: the slew at its own input load already reaches the limit")
    length = bisect(lambda value: far_slew(repeater, layer, value, limit, factor) - limit, 100.0, what)
    by_load = (repeater.max_capacitance_ff - repeater.input_ff) / layer["c_ff_per_um"]
    return (length, "slew") if length <= by_load else (by_load, "max_capacitance")


def stage_delay(repeater, layer, length):
    r, c = layer["r_ohm_per_um"], layer["c_ff_per_um"]
    wire = math.log(2) * r * length * (c * length / 2 + repeater.input_ff)
    return repeater.intrinsic_ns + (repeater.delay_slope_ohm * (c * length + repeater.input_ff) + wire) * 1e-6


def delay_optimal(repeater, layer):
    r, c = layer["r_ohm_per_um"], layer["c_ff_per_um"]
    return math.sqrt(2 * repeater.drive_ohm * (repeater.input_ff + repeater.self_ff) / (r * c))


def max_load(repeater, aim):
    load = bisect(lambda value: repeater.transition(aim, value) - aim, 10.0, f"{repeater.name} load at {aim} ns")
    return min(load, repeater.max_capacitance_ff), load


# Report

def table(lines, header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        lines.append("  ".join(str(item).rjust(width) for item, width in zip(row, widths)))
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", required=True, help="extraction rules of the slow corner")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--lib", required=True, help="slow corner Liberty file")
    parser.add_argument("--out", required=True, help="JSON file to write")
    parser.add_argument("--text", help="text file for the report as well")
    parser.add_argument("--slew-limit", type=float, default=0.5, help="SDC max transition, ns")
    parser.add_argument("--slew-margin", type=float, default=30.0, help="routed repair margin, percent")
    parser.add_argument("--repeater", default="inv_8", choices=REPEATERS, help="repeater whose spacing is used")
    parser.add_argument("--context", default="below", choices=("substrate", "below", "both"),
                        help="what lies under and over the wire: the substrate, the signal layer below, "
                             "or the signal layers below and above")
    args = parser.parse_args()
    aim = round(args.slew_limit * (1 - args.slew_margin / 100), 6)
    lines = []

    try:
        progress(f"reading rules {args.rules}")
        rules = read_rules(args.rules)
        progress(f"reading LEF {args.lef}")
        lef = read_lef(args.lef)
        layers = {name: layer_rc(name, rules, lef, args.rules, args.lef, args.context) for name in LAYERS}

        progress(f"reading Liberty {args.lib}")
        logic_cells = sorted({cell for cell, _ in LOGIC_PINS})
        corner, library, time_scale, load_scale, factor = read_liberty(args.lib, REPEATERS, logic_cells)

        # Drive each repeater with the slew it must deliver, as in a chain of equal stages
        repeaters = {name: Repeater(name, library[name], time_scale, load_scale, aim) for name in REPEATERS}
        repeaters_at_limit = {name: Repeater(name, library[name], time_scale, load_scale, args.slew_limit)
                              for name in REPEATERS}

        # Typical logic input
        logic = []
        for cell, pin in LOGIC_PINS:
            entry = library[cell].get(pin)
            if entry is None or "capacitance_ff" not in entry:
                raise SpacingError(f"{args.lib}: input {PREFIX}{cell}/{pin} not found")
            logic.append((cell, pin, entry["capacitance_ff"]))
        pin_ff = sorted(value for _, _, value in logic)[len(logic) // 2]

        progress("computing lengths")
        results = []
        for name in REPEATERS:
            repeater = repeaters[name]
            load, slew_load = max_load(repeater, aim)
            for layer_name in LAYERS:
                layer = layers[layer_name]
                length, limited_by = slew_limited(repeater, layer, aim, factor)
                length_at_limit, _ = slew_limited(repeaters_at_limit[name], layer, args.slew_limit, factor)
                optimum = delay_optimal(repeater, layer)
                results.append({
                    "cell": name, "layer": layer_name,
                    "drive_ohm": round(repeater.drive_ohm, 1), "input_ff": round(repeater.input_ff, 3),
                    "slew_limited_um": round(length, 1), "delay_optimal_um": round(optimum, 1),
                    "ps_per_mm": round(stage_delay(repeater, layer, optimum) / optimum * 1e6, 1),
                    "max_load_ff": round(load, 2),
                    "limited_by": limited_by,
                    "slew_limited_um_at_limit": round(length_at_limit, 1),
                    "ps_per_mm_at_slew_limited": round(stage_delay(repeater, layer, length) / length * 1e6, 1),
                    "slew_at_delay_optimal_ns": round(far_slew(repeater, layer, optimum, aim, factor), 3),
                    "slew_load_ff": round(slew_load, 2),
                    "intrinsic_ns": round(repeater.intrinsic_ns, 4),
                    "max_capacitance_ff": round(repeater.max_capacitance_ff, 2),
                })
    except SpacingError as error:
        print(f"repeater_spacing: error: {error}", file=sys.stderr)
        return 1

    # Chosen spacing
    by_key = {(entry["cell"], entry["layer"]): entry for entry in results}
    vertical_layer = min(("met2", "met4"), key=lambda name: by_key[(args.repeater, name)]["slew_limited_um"])
    horizontal = by_key[(args.repeater, "met3")]["slew_limited_um"]
    vertical = by_key[(args.repeater, vertical_layer)]["slew_limited_um"]
    chosen = by_key[(args.repeater, "met3")]
    rule = (f"slew-limited length of {args.repeater} at {aim} ns: met3 for horizontal distance, "
            f"the shorter of met2 and met4 ({vertical_layer}) for vertical distance")

    # Print the derivation
    lines.append(f"Extraction rules: {args.rules}")
    lines.append(f"Technology LEF: {args.lef}")
    lines.append(f"Liberty: {args.lib} ({corner})")
    lines.append("")
    lines.append("Layers at minimum width, neighbours at track pitch on both sides, quiet neighbours counted as ground")
    table(lines, ["layer", "width", "pitch", "spacing", "r ohm/um", "ground fF/um", "coupling fF/um", "c fF/um",
                  "LEF r", "LEF c", "lone c"],
          [[name, f"{layer['width_um']:g}", f"{layer['pitch_um']:g}", f"{layer['spacing_um']:.3f}",
            f"{layer['r_ohm_per_um']:.4f}", f"{layer['ground_ff_per_um']:.4f}", f"{layer['coupling_ff_per_um']:.4f}",
            f"{layer['c_ff_per_um']:.4f}", f"{layer['lef_r_ohm_per_um']:.4f}", f"{layer['lef_c_ff_per_um']:.4f}",
            f"{layer['lone_ff_per_um']:.4f}" if layer["lone_ff_per_um"] is not None else "-"]
           for name, layer in layers.items()])
    for name, layer in layers.items():
        lines.append(f"{name}: r from {layer['resistance_entry']} kohm/um; "
                     f"twice the table's per-side resistance gives {layer['resistance_check_ohm_per_um']:.4f} ohm/um")
        lines.append(f"{name}: c from {layer['capacitance_entry']} pF/um")
        for label, value in layer["contexts"].items():
            lines.append(f"{name}: c {label} instead, same neighbours: {value:.4f} fF/um")
        if abs(layer["resistance_check_ohm_per_um"] - layer["r_ohm_per_um"]) > 0.01 * layer["r_ohm_per_um"]:
            lines.append(f"{name}: warning: RESOVER and the capacitance table disagree on resistance")
    lines.append("LEF r is RPERSQ / width, LEF c is CPERSQDIST * width + 2 * EDGECAPACITANCE (ground only, no coupling);")
    lines.append("lone c is a wire over the substrate without neighbours, from the last row of OVER 0")
    lines.append("")

    lines.append(f"Repeaters at input slew {aim} ns: delay = intrinsic + slope * load, least squares over the table's loads "
                 "up to max_capacitance, rise and fall averaged; drive = slope / ln 2, self = intrinsic / slope")
    table(lines, ["cell", "input fF", "max cap fF", "slope ohm", "drive ohm", "intrinsic ns", "self fF", "load at aim fF"],
          [[name, f"{rep.input_ff:.2f}", f"{rep.max_capacitance_ff:.1f}", f"{rep.delay_slope_ohm:.0f}",
            f"{rep.drive_ohm:.0f}", f"{rep.intrinsic_ns:.3f}", f"{rep.self_ff:.1f}",
            f"{by_key[(name, 'met3')]['slew_load_ff']:.1f}"]
           for name, rep in repeaters.items()])

    lines.append(f"Wire slew: slew = sqrt(transition(load)^2 + ({factor:.3f} * r * L * (c * L / 2 + C_in))^2), "
                 f"the factor being ln((1 - lower) / (1 - upper)) of the library's slew thresholds")
    lines.append("Delay-optimal length: L = sqrt(2 * drive * (C_in + C_self) / (r * c)); "
                 "stage delay = intrinsic + slope * (c * L + C_in) + ln 2 * r * L * (c * L / 2 + C_in)")
    table(lines, ["cell", "layer", f"L at {aim} ns um", f"L at {args.slew_limit} ns um", "limited by", "optimal um",
                  "ps/mm optimal", "ps/mm at L", "slew at optimal ns", "max load fF"],
          [[entry["cell"], entry["layer"], f"{entry['slew_limited_um']:.0f}", f"{entry['slew_limited_um_at_limit']:.0f}",
            entry["limited_by"], f"{entry['delay_optimal_um']:.0f}", f"{entry['ps_per_mm']:.0f}",
            f"{entry['ps_per_mm_at_slew_limited']:.0f}", f"{entry['slew_at_delay_optimal_ns']:.3f}",
            f"{entry['max_load_ff']:.1f}"] for entry in results])

    lines.append(f"Logic input capacitance: median of {', '.join(f'{cell}/{pin} {value:.2f}' for cell, pin, value in logic)} fF"
                 f" = {pin_ff:.2f} fF")
    lines.append(f"Rule: {rule}")
    lines.append(f"Spacing: horizontal {horizontal:.0f} um, vertical {vertical:.0f} um; "
                 f"load per repeater {chosen['max_load_ff']:.1f} fF")

    # Write the results
    wire_horizontal = layers["met3"]["c_ff_per_um"]
    wire_vertical = layers[vertical_layer]["c_ff_per_um"]
    result = {
        "generated_by": "scripts/repeater_spacing.py",
        "corner": corner, "rules": args.rules, "lef": args.lef, "lib": args.lib,
        "slew_limit_ns": args.slew_limit, "slew_aim_ns": aim,
        "context": args.context,
        "layers": {name: {key: round(layer[key], 5) for key in ("r_ohm_per_um", "c_ff_per_um", "width_um", "pitch_um",
                                                                 "ground_ff_per_um", "coupling_ff_per_um",
                                                                 "lef_r_ohm_per_um", "lef_c_ff_per_um")}
                   for name, layer in layers.items()},
        "repeaters": results,
        "repeater": args.repeater, "rule": rule, "vertical_layer": vertical_layer,
        "spacing_um": {"horizontal": horizontal, "vertical": vertical},
        "load_ff_per_repeater": chosen["max_load_ff"],
        "pin_ff": round(pin_ff, 3),
        "pin_ff_cells": [f"{cell}/{pin}" for cell, pin, _ in logic],
        "wire_ff_per_um": round(max(wire_horizontal, wire_vertical), 5),
        "wire_ff_per_um_horizontal": round(wire_horizontal, 5),
        "wire_ff_per_um_vertical": round(wire_vertical, 5),
    }
    numbers = [horizontal, vertical, result["load_ff_per_repeater"], result["pin_ff"], result["wire_ff_per_um"]]
    numbers += [value for layer in result["layers"].values() for value in layer.values()]
    if not all(math.isfinite(value) and value > 0 for value in numbers):
        print("repeater_spacing: error: a result is zero, negative or not finite", file=sys.stderr)
        return 1
    report = "\n".join(lines) + "\n"
    print(report, end="")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(result, indent=2) + "\n")
    progress(f"wrote {out}")
    if args.text:
        Path(args.text).write_text(report)
        progress(f"wrote {args.text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
