"""Flat timing figures."""

import re
from pathlib import Path

CORE_CLOCK = "clk"
MODES = ("func", "shift")
CORNERS = {"ss_100C_1v60": "slow", "ff_n40C_1v95": "fast"}


class CannotRun(Exception):
    pass


def read_rows(path, kinds):
    """Rows of a figures file as lists of fields, checked against the known row kinds and their lengths."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        lengths = kinds.get(fields[0])
        if lengths is None or len(fields) not in lengths:
            raise CannotRun(f"{path}:{number}: line not understood: {line[:80]}")
        rows.append(fields)
    if not rows or rows[0][0] != "scene":
        raise CannotRun(f"{path} has no scene line")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: {text!r} is not a number") from None


def scene_of(rows, path):
    """Mode, corner, clocks and parasitics named by the scene line."""
    fields = rows[0]
    match = re.fullmatch(r"(func|shift)_(\w+)", fields[1])
    if not match or len(fields) < 4:
        raise CannotRun(f"{path}: scene line {' '.join(fields)} not understood")
    return {"mode": match.group(1), "corner": match.group(2), "clocks": fields[2], "parasitics": fields[3]}


def read_clock(folder):
    """Scene, sinks as {pin: (kind, scope, clock, early, late)} with None for no arrival, and clock pin slews."""
    path = Path(folder) / "clock.tsv"
    rows = read_rows(path, {"scene": (4,), "sink": (5, 7), "slew": (3,)})
    scene = scene_of(rows, path)
    sinks, slews = {}, {}
    for fields in rows[1:]:
        if fields[0] == "sink" and len(fields) == 5:
            if fields[4] != "none":
                raise CannotRun(f"{path}: sink line of {fields[1]} not understood")
            sinks[fields[1]] = (fields[2], fields[3], None, None, None)
        elif fields[0] == "sink":
            sinks[fields[1]] = (fields[2], fields[3], fields[4], number(fields[5], path), number(fields[6], path))
        elif fields[0] == "slew":
            slews[fields[1]] = number(fields[2], path)
    if not sinks:
        raise CannotRun(f"{path} lists no clock sinks")
    return scene, sinks, slews


def mean_arrivals(sinks, clock=CORE_CLOCK):
    """Mean of early and late latency over the flip-flops of each scope, for one clock."""
    totals = {}
    for kind, scope, sink_clock, early, late in sinks.values():
        if kind != "flop" or sink_clock != clock:
            continue
        total, count = totals.get(scope, (0.0, 0))
        totals[scope] = (total + (early + late) / 2, count + 1)
    return {scope: total / count for scope, (total, count) in totals.items()}


def folders(names):
    found = [Path(name) for name in names]
    if not found:
        raise CannotRun("no figures folders given")
    return found


def missing_scenes(seen):
    """Modes and corners of the specification that have no figures among those seen."""
    return [f"{mode} at {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in seen]
