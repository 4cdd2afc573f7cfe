#!/usr/bin/env python3
"""Placed cells by kind and by the stage that added them."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = ("synthesis", "floorplan", "power_grid", "scan", "place", "cts", "route", "port_hold", "final")
STAGE_TITLES = {"power_grid": "power grid", "cts": "CTS", "port_hold": "port hold"}
# Stages that only some levels have: the top's ECO on its routed layout
OPTIONAL_STAGES = {"port_hold"}
CELL_FIELDS = ("stage", "instance", "master", "type", "source", "status", "x", "y", "group", "inputs", "outputs")
NET_FIELDS = ("stage", "net", "type", "ports", "loads", "span", "routed")

KINDS = (
    "logic from synthesis",
    "flip-flops and clock gates",
    "logic rebuilt by setup repair",
    "memory pin drivers",
    "port buffers",
    "register strips",
    "repair buffers (slew, load, fanout)",
    "setup buffers",
    "hold buffers",
    "antenna diodes",
    "antenna repeaters",
    "clock tree",
    "tie cells",
    "macros",
    "well taps",
    "fill",
    "decap",
    "other",
)

# Kinds that sign-off leaves out of its count of placed cells
NOT_PLACED = ("macros", "well taps", "fill", "decap")

# Repeaters and registers of the kit
BUFFER_MASTER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\d+s)_\d+$")
INVERTER_MASTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SEQUENTIAL_MASTER = re.compile(r"__(s?dfx\w*|s?dfr\w*|s?dfs\w*|s?dfb\w*|s?edf\w*|dl\w*|sdl\w*)_\d+$")

# Repeaters that may look idle, and the limits that mark them
DATA_KINDS = ("repair buffers (slew, load, fanout)", "setup buffers", "memory pin drivers", "antenna repeaters")
IDLE_CLASSES = ("buffer pairs back to back", "inverter pairs back to back", "buffers on short nets",
                "repeaters on detours")
SHORT_NET_UM = 20.0
DETOUR_RATIO = 2.0
DETOUR_EXCESS_UM = 100.0


class CannotRun(Exception):
    pass


def title(stage):
    return STAGE_TITLES.get(stage, stage)


def stage_of(path):
    """Stage named by a table's file name, with the level's number prefix taken off."""
    match = re.fullmatch(r"(?:\d+_)?(\w+?)\.cells\.tsv", Path(path).name)
    if not match or match.group(1) not in STAGES[1:]:
        raise CannotRun(f"{path}: the file name names no known stage ({', '.join(STAGES[1:])})")
    return match.group(1)


def plain(name):
    """Instance name without the escapes of the layout database."""
    return name.replace("\\", "")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: {text!r} is not a number") from None


def read_table(path, fields):
    """Rows of one stage table as dicts, each line checked against the header and the file's stage."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    stage = path.name.split(".")[0]
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if tuple(header) != fields:
            raise CannotRun(f"{path}:1: header {' '.join(header)} not understood")
        for line_number, line in enumerate(handle, 2):
            values = line.rstrip("\n").split("\t")
            if len(values) != len(fields) or values[0] != stage or not values[1]:
                raise CannotRun(f"{path}:{line_number}: line not understood: {line[:100].rstrip()}")
            rows.append(dict(zip(fields, values)))
    if not rows:
        raise CannotRun(f"{path} has no rows")
    return rows


def read_stage(path):
    """Cells and nets of one stage database, as the layout session wrote them."""
    stage = stage_of(path)
    cells = {}
    for row in read_table(path, CELL_FIELDS):
        where = f"{path}: {row['instance']}"
        row["x"], row["y"] = number(row["x"], where), number(row["y"], where)
        row["inputs"] = [] if row["inputs"] == "-" else row["inputs"].split(" ")
        row["outputs"] = [] if row["outputs"] == "-" else row["outputs"].split(" ")
        cells[plain(row["instance"])] = row
    nets_path = Path(path).with_name(Path(path).name.replace(".cells.tsv", ".nets.tsv"))
    nets = {}
    for row in read_table(nets_path, NET_FIELDS):
        where = f"{nets_path}: {row['net']}"
        row["ports"] = int(number(row["ports"], where))
        row["loads"] = int(number(row["loads"], where))
        row["span"] = number(row["span"], where)
        row["routed"] = None if row["routed"] == "-" else number(row["routed"], where)
        nets[row["net"]] = row
    return stage, cells, nets


def read_netlist(path):
    """Instance names of the synthesized netlist."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"synthesis netlist {path} is missing")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    names = set()
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                names.add(plain(match.group(2)))
    if not names:
        raise CannotRun(f"synthesis netlist {path} has no instances")
    return names


def repeater(master):
    """'buffer', 'inverter' or None."""
    if BUFFER_MASTER.search(master):
        return "buffer"
    if INVERTER_MASTER.search(master):
        return "inverter"
    return None


def memory_loads(cell, loads_of, cells):
    """True where every load of the cell's outputs is a memory pin."""
    loads = [load for net in cell["outputs"] for load in loads_of.get(net, ())]
    return bool(loads) and all(cells[load]["master"].startswith("sky130_sram_") for load in loads)


def named(pattern):
    return lambda cell, name, context: re.match(pattern, name) is not None


def on_master(pattern):
    return lambda cell, name, context: re.search(pattern, cell["master"]) is not None


# Rules in the order in which they are tried, with the kind and the step that
# gives the name. Physical cells and the names of the flow's own steps come
# before the netlist, because repairs keep the name of a cell they resize.
RULES = (
    ("well taps", "TAP_* on a well-tap master (tapcell)",
     lambda cell, name, context: cell["type"] == "CORE_WELLTAP"),
    ("fill", "FILLER_* on a fill master (filler_placement)", on_master(r"__fill_\d+$")),
    ("decap", "FILLER_* on a decap master (filler_placement)", on_master(r"__decap_\d+$")),
    ("macros", "block master, memory or partition",
     lambda cell, name, context: cell["type"] == "BLOCK"),
    ("antenna diodes", "ANTENNA_* on a diode master (repair_antennas)",
     lambda cell, name, context: cell["type"] == "CORE_ANTENNACELL" or name.startswith("ANTENNA_")),
    ("antenna repeaters", "antbuf*, antload* (repair_antennas)", named(r"ant(buf|load)\d+$")),
    ("clock tree", "clkbuf_*, clkload* (clock_tree_synthesis)", named(r"clk(buf_|load)")),
    ("clock tree", "clock_tap_* (strip taps of the clock stage)", named(r"clock_tap_\d+$")),
    ("clock tree", "*_clock_delay* (partition clock pin delay)", named(r"\w+_clock_delay\d*$")),
    ("clock tree", "*_clock_delay*_balance (clock balance of the route stage)", named(r"\w+_clock_delay\d*_balance$")),
    ("hold buffers", "hold* (repair_timing -hold)", named(r"hold\d+$")),
    ("port buffers", "input*, output* (buffer_ports)", named(r"(input|output)\d+$")),
    ("port buffers", "scan_*_buffer (partition scan ports)", named(r"scan_(in|out|en)_buffer\d*$")),
    ("tie cells", "tie master (conb)", on_master(r"__conb_\d+$")),
    ("flip-flops and clock gates", "sequential master, name from the synthesized netlist",
     lambda cell, name, context: name in context["synthesized"] and SEQUENTIAL_MASTER.search(cell["master"])),
    ("logic from synthesis", "name from the synthesized netlist",
     lambda cell, name, context: name in context["synthesized"]),
    ("memory pin drivers", "added repeater whose loads are all memory pins",
     lambda cell, name, context: repeater(cell["master"]) and memory_loads(cell, context["loads_of"], context["cells"])),
    ("repair buffers (slew, load, fanout)", "load_slew*, max_cap*, max_length*, fanout*, wire* (repair_design)",
     named(r"(load_slew|max_cap|max_length|max_fanout|fanout|wire)\d+$")),
    ("setup buffers", "rebuffer*, split* (timing-driven placement, repair_timing -setup)",
     named(r"(rebuffer|split)\d+$")),
    ("logic rebuilt by setup repair", "remap*, clone* (repair_timing -setup)", named(r"(remap|clone)\d+$")),
    ("register strips", "added cell in a register strip, named by no rule above",
     lambda cell, name, context: cell["group"] != "-"),
)


def classify(cells, context):
    """Kind and rule of every instance; an instance that no rule matches is 'other'."""
    kinds = {}
    for name, cell in cells.items():
        kinds[name] = ("other", "no rule")
        for kind, rule, test in RULES:
            if test(cell, name, context):
                kinds[name] = (kind, rule)
                break
    return kinds


def loads_by_net(cells):
    loads = defaultdict(list)
    for name, cell in cells.items():
        for net in cell["inputs"]:
            loads[net].append(name)
    return loads


def drivers_by_net(cells):
    return {net: name for name, cell in cells.items() for net in cell["outputs"]}


def placed(cell):
    """True for a cell that sign-off counts as placed: no tap, fill, decap or macro."""
    return cell["type"] not in ("CORE_WELLTAP", "CORE_SPACER", "BLOCK") \
        and not re.search(r"__(fill|decap)_\d+$", cell["master"])


def chain_links(cells, nets, loads_of):
    """Repeaters whose one output net has one load, another repeater of the same sense, and no port."""
    links = []
    for name, cell in cells.items():
        sense = repeater(cell["master"])
        if not sense or len(cell["outputs"]) != 1:
            continue
        net = cell["outputs"][0]
        loads = loads_of.get(net, [])
        if len(loads) != 1 or nets.get(net, {}).get("ports", 0):
            continue
        if repeater(cells[loads[0]]["master"]) == sense:
            links.append((name, loads[0], sense))
    return links


def longest_chains(links):
    """Runs of chain links, longest first, each as a list of instance names."""
    following = {first: second for first, second, _ in links}
    chains = []
    for start in set(following) - set(following.values()):
        chain = [start]
        while chain[-1] in following and len(chain) <= len(following):
            chain.append(following[chain[-1]])
        chains.append(chain)
    return sorted(chains, key=len, reverse=True)


def wire(net):
    """Routed length of a net, or its span before routing."""
    return net["routed"] if net["routed"] is not None else net["span"]


def idle_repeaters(cells, nets, kinds, loads_of, drivers, links):
    """Data-path repeaters that look idle in a layout, by class, each as (instance, detail)."""
    classes = {label: [] for label in IDLE_CLASSES}
    data = {name for name, cell in cells.items() if kinds[name][0] in DATA_KINDS and repeater(cell["master"])
            and len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1
            and cell["inputs"][0] in nets and cell["outputs"][0] in nets}

    # Pairs of repeaters back to back
    for first, second, sense in sorted(links):
        link = nets[cells[first]["outputs"][0]]
        if first in data and wire(link) < SHORT_NET_UM:
            classes[f"{sense} pairs back to back"].append(
                (first, f"{cells[first]['master']} into {second} ({cells[second]['master']}) over {wire(link):.1f} um"))

    for name in sorted(data):
        cell = cells[name]
        net_in, net_out = nets[cell["inputs"][0]], nets[cell["outputs"][0]]
        loads = loads_of.get(net_out["net"], [])
        sole = loads_of.get(net_in["net"], []) == [name] and not net_in["ports"]
        if len(loads) != 1 or net_out["ports"] or not sole:
            continue

        # Buffers between a near driver and a near load
        if repeater(cell["master"]) == "buffer" and wire(net_in) < SHORT_NET_UM and wire(net_out) < SHORT_NET_UM:
            classes["buffers on short nets"].append(
                (name, f"{cell['master']}, {wire(net_in):.1f} um in, {wire(net_out):.1f} um out"))

        # Wire through the repeater against the way from its driver to its load
        driver = drivers.get(net_in["net"])
        if driver is None or "BLOCK" in (cells[driver]["type"], cells[loads[0]]["type"]):
            continue
        direct = abs(cells[driver]["x"] - cells[loads[0]]["x"]) + abs(cells[driver]["y"] - cells[loads[0]]["y"])
        length = wire(net_in) + wire(net_out)
        if length > DETOUR_RATIO * direct and length - direct > DETOUR_EXCESS_UM:
            classes["repeaters on detours"].append(
                (name, f"{cell['master']}, {length:.0f} um of wire for {direct:.0f} um from {driver} to {loads[0]}"))
    return classes


def grid(counts, rows, columns, total=True):
    """Lines of a text table with a total column and, if asked, a total row."""
    width = max(len(row) for row in list(rows) + ["total"]) + 2
    lines = [" " * width + "".join(f"{title(column):>12}" for column in columns) + f"{'total':>12}"]
    totals = Counter()
    for row in rows:
        values = [counts.get((row, column), 0) for column in columns]
        totals.update(dict(zip(columns, values)))
        lines.append(f"{row:<{width}}" + "".join(f"{value:>12,}" for value in values) + f"{sum(values):>12,}")
    if total:
        lines.append(f"{'total':<{width}}" + "".join(f"{totals[column]:>12,}" for column in columns)
                     + f"{sum(totals.values()):>12,}")
    return lines


def rst_table(caption, counts, rows, columns, heading, total=True, compact=False):
    """The same figures as a list-table, blank where a count is zero, without empty rows and columns if compact."""
    if compact:
        rows = [row for row in rows if any(counts.get((row, column)) for column in columns)]
        columns = [column for column in columns if any(counts.get((row, column)) for row in rows)]
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", "   :stub-columns: 1", "", f"   * - {heading}"]
    lines += [f"     - {title(column)[0].upper()}{title(column)[1:]}" for column in columns]
    lines.append("     - Total")
    totals = Counter()
    for row in list(rows) + (["total"] if total else []):
        values = [totals[column] if row == "total" else counts.get((row, column), 0) for column in columns]
        if row != "total":
            totals.update(dict(zip(columns, values)))
        lines.append(f"   * - {row[0].upper()}{row[1:]}")
        lines += [f"     - {value:,}" if value else "     -" for value in values]
        lines.append(f"     - {sum(values):,}")
    return lines


def report(synthesized, stages, say, compact=False):
    """Write the report through say, and return the list-tables."""
    last = max(stages, key=STAGES.index)
    present = [stage for stage in STAGES[1:STAGES.index(last) + 1] if stage in stages or stage not in OPTIONAL_STAGES]
    missing = [stage for stage in present if stage not in stages]
    if missing:
        raise CannotRun(f"no table of {', '.join(missing)}, which comes before {last}")
    cells, nets = stages[last]
    columns = ["synthesis"] + present

    # Find the stage that added each instance
    added = {}
    for name in cells:
        if name in synthesized:
            added[name] = "synthesis"
        else:
            added[name] = next(stage for stage in present if name in stages[stage][0])

    # Classify the last stage's instances
    loads_of = loads_by_net(cells)
    drivers = drivers_by_net(cells)
    kinds = classify(cells, {"synthesized": synthesized, "loads_of": loads_of, "cells": cells})
    counts = Counter((kinds[name][0], added[name]) for name in cells)
    say(f"Instances of the {last} layout ({len(cells):,}) by kind and by the stage that added them")
    say()
    for line in grid(counts, KINDS, columns):
        say(line)
    aside = Counter(kinds[name][0] for name in cells if kinds[name][0] in NOT_PLACED)
    say()
    say(f"As placed: {sum(1 for cell in cells.values() if placed(cell)):,} cells, that is all {len(cells):,} instances "
        "less " + ", ".join(f"{aside[kind]:,} {kind}" for kind in NOT_PLACED) + ".")
    held = Counter(kinds[name][0] for name, cell in cells.items() if cell["group"] != "-")
    say("Held in register strips: " + (", ".join(f"{count:,} {kind}" for kind, count in held.most_common())
                                      or "none") + ".")
    idle_outputs = Counter(kinds[name][0] for name, cell in cells.items() if placed(cell) and cell["outputs"]
                           and not any(loads_of.get(net) or nets.get(net, {}).get("ports") for net in cell["outputs"]))
    idle_outputs.update(kinds[name][0] for name, cell in cells.items()
                        if placed(cell) and repeater(cell["master"]) and not cell["outputs"])
    say("Cells whose outputs reach no load: " + (", ".join(f"{count:,} {kind}" for kind, count in
                                                            idle_outputs.most_common()) or "none") + ".")

    # Rules that matched
    say()
    say("Rules that matched")
    rule_counts = Counter(kinds.values())
    for kind in KINDS:
        for (rule_kind, rule), count in sorted(rule_counts.items()):
            if rule_kind == kind:
                say(f"  {kind:<38} {count:>9,}  {rule}")
            if rule_kind == kind == "memory pin drivers":
                prefixes = Counter(re.sub(r"\d+$", "*", name) for name in cells if kinds[name][0] == kind)
                say(f"  {'':<38} {'':>9}  by name: " + ", ".join(f"{prefix} {count:,}"
                                                                for prefix, count in prefixes.most_common()))

    # Cells present, added and removed at each stage
    say()
    say("Cells as placed after each stage (taps, fill, decap and macros aside)")
    first = stages[present[0]][0]
    previous = {name for name in synthesized if name not in first or placed(first[name])}
    for stage in present:
        stage_cells = stages[stage][0]
        counted = {name for name, cell in stage_cells.items() if placed(cell)}
        say(f"  {title(stage):<12} {len(counted):>9,} cells, {len(counted - previous):>7,} added, "
            f"{len(previous - counted):>7,} removed")
        previous = counted

    # Repeaters in series
    say()
    say("Repeater chains (a repeater whose only load is a repeater of the same sense) in each stage's database")
    for stage in present:
        stage_cells, stage_nets = stages[stage]
        senses = Counter(sense for _, _, sense in chain_links(stage_cells, stage_nets, loads_by_net(stage_cells)))
        say(f"  {title(stage):<12} {senses['buffer']:>7,} buffer to buffer, {senses['inverter']:>7,} inverter to inverter")
    links = chain_links(cells, nets, loads_of)
    chain_counts = Counter((f"{kinds[first][0]}, {sense}", added[first]) for first, _, sense in links)
    say(f"Repeater chains of the {last} layout, by the kind and stage of the driving repeater")
    for line in grid(chain_counts, sorted({row for row, _ in chain_counts}), columns):
        say("  " + line)
    say("  longest: " + ("; ".join(f"{len(chain)} from {chain[0]}" for chain in longest_chains(links)[:3]) or "none"))

    # Repeaters that look idle
    classes = idle_repeaters(cells, nets, kinds, loads_of, drivers, links)
    idle_counts = Counter((label, added[name]) for label, members in classes.items() for name, _ in members)
    union = {name for members in classes.values() for name, _ in members}
    say()
    say(f"Data-path repeaters that look idle in the {last} layout, {len(union):,} in all (a repeater may stand in "
        "two classes), by the stage that added them")
    for line in grid(idle_counts, IDLE_CLASSES, columns, total=False):
        say("  " + line)
    for label in IDLE_CLASSES:
        by_kind = Counter(kinds[name][0] for name, _ in classes[label])
        say(f"  {label}: " + (", ".join(f"{count:,} {kind}" for kind, count in by_kind.most_common()) or "none"))
        for name, detail in classes[label][:4]:
            say(f"    {name}: {detail}")

    # Cells that no rule matched
    others = sorted(name for name in cells if kinds[name][0] == "other")
    say()
    say(f"Cells that no rule matched: {len(others):,}")
    for name in others:
        say(f"  {name} ({cells[name]['master']}, added by {title(added[name])})")

    return rst_table("Placed cells by kind and by the stage that added them", counts, KINDS, columns, "Kind",
                     compact=compact) \
        + [""] + rst_table("Data-path repeaters that look idle, by the stage that added them", idle_counts,
                           IDLE_CLASSES, columns, "Class", total=False, compact=compact)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", help="STAGE.cells.tsv of each stage, with STAGE.nets.tsv beside it")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the level")
    parser.add_argument("--text", help="write the report here as well")
    parser.add_argument("--rst", help="write the tables here as reStructuredText list-tables")
    parser.add_argument("--compact", action="store_true", help="leave empty rows and columns out of the list-tables")
    args = parser.parse_args()

    lines = []

    def say(line=""):
        print(line, flush=True)
        lines.append(line)

    failed = False
    try:
        print(f"cell_kinds: reading {args.netlist}", flush=True)
        synthesized = read_netlist(args.netlist)
        stages = {}
        for path in args.tables:
            print(f"cell_kinds: reading {path}", flush=True)
            stage, cells, nets = read_stage(path)
            if stage in stages:
                raise CannotRun(f"{path}: a second table of {stage}")
            stages[stage] = (cells, nets)
        tables = report(synthesized, stages, say, args.compact)
        if args.text:
            Path(args.text).write_text("\n".join(lines) + "\n")
            print(f"cell_kinds: wrote {args.text}")
        if args.rst:
            Path(args.rst).write_text("\n".join(tables) + "\n")
            print(f"cell_kinds: wrote {args.rst}")
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f"FAIL run: the report cannot be made: {error}")
        failed = True
    print(f"cell_kinds: {'FAIL' if failed else 'done'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
