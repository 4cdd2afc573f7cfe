#!/usr/bin/env python3
"""Floorplan and scan check of a placed or routed layout."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

KIT_LEFS = [
    "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef",
    "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
]

# Targets of the specification that hold whatever the settings say
START_UTILIZATION = 0.60
SIGNAL_TOP_LAYER = "met4"

DEF_ORIENT = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
TURNED = {"W", "E", "FW", "FE"}


class CannotRun(Exception):
    pass


# Settings

def tcl_words(text):
    """Split Tcl text into words, keeping braced groups whole."""
    words, i = [], 0
    while i < len(text):
        char = text[i]
        if char.isspace():
            i += 1
        elif char == "{":
            depth, start = 1, i + 1
            i += 1
            while i < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[i], 0)
                i += 1
            if depth:
                raise CannotRun("unbalanced braces in settings")
            words.append(text[start:i - 1])
        elif char == '"':
            end = text.index('"', i + 1)
            words.append(text[i + 1:end])
            i = end + 1
        else:
            start = i
            while i < len(text) and not text[i].isspace():
                i += 1
            words.append(text[start:i])
    return words


def read_settings(path):
    text = Path(path).read_text()
    settings = {}
    statement, depth = "", 0
    for line in text.splitlines():
        if not statement and (not line.strip() or line.lstrip().startswith("#")):
            continue
        statement += line + "\n"
        depth += line.count("{") - line.count("}")
        if depth > 0:
            continue
        words = tcl_words(statement)
        statement = ""
        if len(words) != 3 or words[0] != "set":
            raise CannotRun(f"settings line not understood: {' '.join(words)}")
        settings[words[1]] = words[2]
    if statement:
        raise CannotRun("settings end inside braces")
    return settings


# LEF

def read_lefs(paths):
    macros = {}
    for path in paths:
        path = os.path.expandvars(path)
        if not Path(path).is_file():
            raise CannotRun(f"LEF {path} is missing")
        name = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                macros[name]["pins"][pin]["use"] = words[1]
    return macros


# DEF

def def_statements(path):
    """Yield (section, words) for each statement of a DEF."""
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if not buffer and words[0] == "END" and len(words) > 1:
                section = None
                continue
            if not buffer and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "ROWS"):
                section = words[0]
                continue
            buffer.extend(words)
            if buffer[-1] == ";":
                yield section, buffer
                buffer = []


def read_def(path):
    if not Path(path).is_file():
        raise CannotRun(f"DEF {path} is missing")
    design = {"name": "", "units": 0, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "net_layers": set(), "special_layers": defaultdict(set), "blockages": []}
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = points[0::2], points[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                design["rows"].append(words)
        elif section == "COMPONENTS" and words[0] == "-":
            status = next((word for word in words if word in ("PLACED", "FIXED", "COVER")), None)
            entry = {"master": words[2], "status": status, "at": None, "orient": "N"}
            if status:
                at = words.index(status)
                entry["at"] = (int(words[at + 2]), int(words[at + 3]))
                entry["orient"] = words[at + 5]
            design["components"][words[1]] = entry
        elif section == "PINS" and words[0] == "-":
            entry = {"net": None, "direction": "", "layers": [], "at": None, "use": "SIGNAL"}
            for index, word in enumerate(words):
                if word == "NET":
                    entry["net"] = words[index + 1]
                elif word == "DIRECTION":
                    entry["direction"] = words[index + 1]
                elif word == "USE":
                    entry["use"] = words[index + 1]
                elif word == "LAYER":
                    entry["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED") and entry["at"] is None:
                    entry["at"] = (int(words[index + 2]), int(words[index + 3]))
            design["pins"].setdefault(words[1], entry)
        elif section == "NETS" and words[0] == "-":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][words[1]] = connections
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                    design["net_layers"].add(words[position + 1])
        elif section == "SPECIALNETS" and words[0] == "-":
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                    design["special_layers"][words[1]].add(words[position + 1])
        elif section == "BLOCKAGES" and words[0] == "-":
            design["blockages"].append(words)
    if design["die"] is None or not design["units"]:
        raise CannotRun("the DEF has no DIEAREA or UNITS")
    if not design["components"] or not design["pins"]:
        raise CannotRun("the DEF has no COMPONENTS or PINS")
    return design


# Checks

class Report:
    def __init__(self, quiet):
        self.passed = 0
        self.failed = 0
        self.quiet = quiet

    def item(self, ok, name, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        if not self.quiet or not ok:
            print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def footprint(design, macros, name):
    component = design["components"][name]
    master = macros.get(component["master"])
    if master is None:
        raise CannotRun(f"no LEF for {component['master']}")
    width, height = master["size"]
    if component["orient"] in TURNED:
        width, height = height, width
    units = design["units"]
    x, y = component["at"]
    return (x / units, y / units, x / units + width, y / units + height)


def layer_index(name):
    match = re.fullmatch(r"met(\d)", name)
    if match:
        return int(match.group(1))
    return {"li1": 0}.get(name, -1)


def check_outline(design, macros, settings, report):
    units = design["units"]
    llx, lly, urx, ury = (value / units for value in design["die"])
    width, height = urx - llx, ury - lly
    if "aspect_range" in settings:
        low, high = (float(value) for value in settings["aspect_range"].split())
        ratio = width / height
        report.item(low <= ratio <= high, "outline",
                    f"die {width:.2f} x {height:.2f} um, width over height {ratio:.2f} (target {low} to {high})")
    if "core_utilization" in settings:
        start = float(settings["core_utilization"])
        report.item(abs(start - START_UTILIZATION) < 1e-6, "start_utilization",
                    f"the floorplan sizes the core at {start:.0%} (target {START_UTILIZATION:.0%})")

    rows = design["rows"]
    if not rows:
        raise CannotRun("the DEF has no ROWS")
    site_width = macros.get("unithd", {}).get("size", (0.46, 2.72))[0] or 0.46
    core_area = 0.0
    for row in rows:
        count_x = int(row[row.index("DO") + 1])
        count_y = int(row[row.index("BY") + 1])
        step = int(row[row.index("STEP") + 1]) / units if "STEP" in row else site_width
        core_area += count_x * count_y * step * 2.72
    unplaced = [name for name, component in design["components"].items() if component["at"] is None]
    report.item(not unplaced, "placed", f"{len(design['components']) - len(unplaced)} of "
                f"{len(design['components'])} instances placed" + (f", {unplaced[0]} is not" if unplaced else ""))
    cell_area = macro_area = 0.0
    for name, component in design["components"].items():
        if component["at"] is None:
            continue
        master = macros.get(component["master"])
        if master is None:
            raise CannotRun(f"no LEF for {component['master']}")
        if master["class"].startswith("CORE") and "SPACER" not in master["class"]:
            cell_area += master["size"][0] * master["size"][1]
        elif master["class"].startswith("BLOCK"):
            macro_area += master["size"][0] * master["size"][1]
    utilization = (cell_area + macro_area) / (core_area + macro_area) if core_area else 0.0
    limit = float(settings.get("place_utilization_max", "1.0"))
    report.item(0 < utilization <= limit, "utilization",
                f"{utilization:.1%} of the core (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
                f"rows {core_area:.0f} um2; at most {limit:.0%})")


def check_pins(design, settings, report):
    units = design["units"]
    llx, lly, urx, ury = (value / units for value in design["die"])
    sides = {"west": "pins_west", "east": "pins_east", "south": "pins_south", "north": "pins_north"}
    wanted = {side: settings.get(key, "").split() for side, key in sides.items()}
    if not any(wanted.values()):
        raise CannotRun("the settings name no pin sides")
    wrong, loose, counts = [], [], defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = next((side for side, patterns in wanted.items()
                     if any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in patterns)), None)
        if side is None:
            loose.append(name)
            continue
        if pin["at"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["at"][0] / units, pin["at"][1] / units
        distance = {"west": x - llx, "east": urx - x, "south": y - lly, "north": ury - y}
        actual = min(distance, key=distance.get)
        if actual != side or distance[actual] > 2.0:
            wrong.append(f"{name} on the {actual} edge, not the {side}")
        counts[side] += 1
    report.item(not loose, "pins:named", f"{len(loose)} ports have no side in the settings"
                + (f" ({', '.join(loose[:4])})" if loose else ""))
    summary = ", ".join(f"{counts[side]} {side}" for side in sides)
    report.item(not wrong, "pins", f"{summary}" + (f"; {len(wrong)} misplaced: {'; '.join(wrong[:4])}" if wrong else ""))


def check_macros(design, macros, settings, report):
    blocks = [name for name, component in design["components"].items()
              if macros[component["master"]]["class"].startswith("BLOCK")]
    orientation = tcl_words(settings.get("macro_orientation", ""))
    rules = dict(zip(orientation[0::2], (value.split() for value in orientation[1::2])))
    bad = []
    for name in blocks:
        component = design["components"][name]
        allowed = next((value for pattern, value in rules.items()
                        if fnmatch.fnmatchcase(component["master"], pattern)), None)
        if allowed is None:
            continue
        actual = DEF_ORIENT.get(component["orient"], component["orient"])
        if actual not in allowed:
            bad.append(f"{name} is {actual}, not {' or '.join(allowed)}")
    if not blocks:
        report.item(not rules, "macros", "no macros in the layout" + (", but the settings name orientations" if rules else ""))
    else:
        report.item(not bad, "macros", f"{len(blocks)} macros" + (f"; {'; '.join(bad[:4])}" if bad else ", orientations as set"))

    halo = float(settings.get("macro_halo", "0") or 0)
    if not blocks or halo <= 0:
        return
    boxes = [footprint(design, macros, name) for name in blocks]
    intruders = []
    for name, component in design["components"].items():
        master = macros[component["master"]]
        if component["at"] is None or not master["class"].startswith("CORE"):
            continue
        llx, lly, urx, ury = footprint(design, macros, name)
        for box_llx, box_lly, box_urx, box_ury in boxes:
            if (llx < box_urx + halo and urx > box_llx - halo and lly < box_ury + halo and ury > box_lly - halo):
                intruders.append(name)
                break
    report.item(not intruders, "keep-outs", f"{len(intruders)} cells within {halo} um of a macro"
                + (f" ({', '.join(intruders[:4])})" if intruders else ""))


def check_layers(design, settings, report):
    low, high = settings.get("signal_layers", "").split() or (None, None)
    if low is None:
        raise CannotRun("the settings give no signal_layers")
    report.item(layer_index(high) <= layer_index(SIGNAL_TOP_LAYER), "layers:settings",
                f"signals on {low} to {high} (target up to {SIGNAL_TOP_LAYER})")
    allowed = range(layer_index(low), layer_index(high) + 1)
    pin_layers = {layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND") for layer in pin["layers"]}
    wires = {layer for layer in design["net_layers"] if layer_index(layer) >= 0}
    outside = sorted(layer for layer in pin_layers | wires if layer_index(layer) not in allowed)
    routed = "routed" if wires else "not routed yet"
    report.item(not outside, "layers", f"signal pins on {', '.join(sorted(pin_layers))}, wires {routed}"
                + (f"; outside {low} to {high}: {', '.join(outside)}" if outside else ""))
    if "supply_layers" in settings:
        supply_low, supply_high = settings["supply_layers"].split()
        span = range(layer_index(supply_low), layer_index(supply_high) + 1)
        supply = {layer for layers in design["special_layers"].values() for layer in layers}
        outside = sorted(layer for layer in supply if layer_index(layer) not in span)
        report.item(supply and not outside, "layers:supply", f"supply wires on {', '.join(sorted(supply)) or 'nothing'}"
                    + (f"; outside {supply_low} to {supply_high}" if outside else ""))


def check_scan(design, macros, settings, report):
    chains = [chain.split() for chain in tcl_words(settings.get("scan_chains", ""))]
    if not chains:
        raise CannotRun("the settings name no scan chains")
    enable = settings.get("scan_enable", "")

    pin_net = {}
    loads = defaultdict(list)
    driver = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                port = design["pins"].get(pin, {})
                if port.get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            master = macros[design["components"][inst]["master"]]
            direction = master["pins"].get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def signal_pins(inst, direction):
        master = macros[design["components"][inst]["master"]]
        return [pin for pin, info in master["pins"].items()
                if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]

    def passes(inst):
        return len(signal_pins(inst, "INPUT")) == 1 and len(signal_pins(inst, "OUTPUT")) == 1

    def is_scan_flop(inst):
        return "SCD" in macros[design["components"][inst]["master"]]["pins"]

    def is_scan_block(inst):
        master = macros[design["components"][inst]["master"]]
        return master["class"].startswith("BLOCK") and {"scan_in", "scan_out"} <= master["pins"].keys()

    def reached(net):
        """Scan flip-flops and blocks, and output ports, reached from net through buffers and inverters."""
        found, ports, queue, seen = [], [], deque([net]), {net}
        while queue:
            current = queue.popleft()
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                        ports.append(pin)
                elif (pin == "SCD" and is_scan_flop(inst)) or (pin == "scan_in" and is_scan_block(inst)):
                    found.append(inst)
                elif (inst, pin) in loads_index and passes(inst):
                    after = pin_net.get((inst, signal_pins(inst, "OUTPUT")[0]))
                    if after and after not in seen:
                        seen.add(after)
                        queue.append(after)
        return found, ports

    loads_index = {(inst, pin) for pins in loads.values() for inst, pin in pins}

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"), pin_net.get((inst, "clk")))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            master = design["components"][source]["master"]
            if "clkp" in master:
                net = pin_net.get((source, "CLK"))
            elif passes(source):
                net = pin_net.get((source, signal_pins(source, "INPUT")[0]))
            else:
                return source
        return None

    flops = sorted(name for name in design["components"] if is_scan_flop(name))
    blocks = {name for name in design["components"] if is_scan_block(name)}
    plain = sorted(name for name, component in design["components"].items()
                   if not is_scan_flop(name) and "CLK" in macros[component["master"]]["pins"]
                   and re.search(r"__(df|edf|dl[rx])", component["master"]))
    report.item(flops and not plain, "scan:flops", f"{len(flops)} scan flip-flops, {len(plain)} without scan"
                + (f" ({', '.join(plain[:4])})" if plain else ""))

    chained = set()
    for scan_in, scan_out in chains:
        if scan_in not in design["pins"] or scan_out not in design["pins"]:
            report.item(False, "scan", f"chain {scan_in} to {scan_out}: port missing")
            continue
        net = design["pins"][scan_in]["net"]
        order, fault, ended = [], None, False
        while net is not None and len(order) <= len(flops) + len(blocks):
            found, ports = reached(net)
            if len(found) == 1 and scan_out not in ports:
                stage = found[0]
                if stage in chained or stage in order:
                    fault = f"{stage} is stitched twice"
                    break
                order.append(stage)
                net = pin_net.get((stage, "scan_out" if stage in blocks else "Q"))
                continue
            if not found and scan_out in ports:
                ended = True
            elif not found:
                fault = f"the chain stops after {order[-1] if order else scan_in}"
            else:
                fault = f"the chain forks after {order[-1] if order else scan_in}"
            break
        chained.update(order)
        domains = {clock_root(stage) for stage in order}
        ok = ended and fault is None and len(domains) == 1 and None not in domains
        through = [stage for stage in order if stage in blocks]
        detail = f"{scan_in} to {scan_out}: {len(order) - len(through)} flip-flops"
        if through:
            detail += f" and the chain of {', '.join(through)}"
        if fault:
            detail += f"; {fault}"
        detail += f"; clock {', '.join(sorted(str(domain) for domain in domains))}"
        report.item(ok, "scan", detail)

    left = [flop for flop in flops if flop not in chained]
    report.item(not left, "scan:all", f"{len(flops) - len(left)} of {len(flops)} scan flip-flops on a chain"
                + (f" ({', '.join(left[:4])} not)" if left else ""))

    if enable:
        port_net = design["pins"].get(enable, {}).get("net")
        missing = []
        for flop in flops:
            net = pin_net.get((flop, "SCE"))
            for _ in range(64):
                if net is None or net == port_net or net not in driver:
                    break
                source, pin = driver[net]
                net = pin_net.get((source, signal_pins(source, "INPUT")[0])) if source != "PIN" and passes(source) else None
            if net != port_net:
                missing.append(flop)
        fanout = len(loads.get(port_net, []))
        report.item(port_net and not missing, "scan:enable",
                    f"{enable} reaches {len(flops) - len(missing)} of {len(flops)} shift enables, "
                    f"{fanout} loads on the port's own net")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", required=True, help="flow/LEVEL/settings.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of macros and partitions")
    parser.add_argument("--quiet", action="store_true", help="print failures only")
    args = parser.parse_args()

    report = Report(args.quiet)
    try:
        print(f"check_floorplan: reading {args.settings} and {args.def_file}", flush=True)
        settings = read_settings(args.settings)
        macros = read_lefs(KIT_LEFS + args.lef)
        design = read_def(args.def_file)
        print(f"check_floorplan: {design['name']}, {len(design['components'])} instances, "
              f"{len(design['pins'])} pins", flush=True)
        check_outline(design, macros, settings, report)
        check_pins(design, settings, report)
        check_macros(design, macros, settings, report)
        check_layers(design, settings, report)
        check_scan(design, macros, settings, report)
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        report.item(False, "run", f"the check cannot run: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
