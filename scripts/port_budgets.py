#!/usr/bin/env python3
"""Partition port budgets against the top's flat context."""

import argparse
import re
import sys
from pathlib import Path

from flat_figures import CORE_CLOCK, CannotRun, folders, mean_arrivals, missing_scenes, number, read_clock, read_rows, \
    scene_of
from clock_tree import sdc_files

DELAY = re.compile(r"\s*set_(input|output)_delay\s+(?:\{\*\}\$\w+\s+)?(?:-clock\s+\S+\s+)?-(max|min)\s+([\d.]+)\s+"
                   r"\[get_ports\s+(\{[^}]*\}|\S+?)\]\s*")
FALSE_PATH = re.compile(r"\s*set_false_path\s+-(from|to)\s+\[get_ports\s+(\{[^}]*\}|\S+?)\]\s*")
PERIOD = re.compile(r"\s*create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+")
UNCERTAINTY = re.compile(r"\s*set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s+\[get_clocks\s+(\{[^}]*\}|\S+?)\]\s*")


def port_regex(patterns):
    """A regular expression for SDC port patterns, in which only * and ? are wild."""
    parts = []
    for pattern in patterns.strip("{}").split():
        parts.append("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))
    return re.compile("|".join(f"(?:{part})" for part in parts) + r"\Z")


def read_budgets(sdc):
    """Port budgets, false paths, period and uncertainty of the partition's SDC of one mode."""
    budgets = {"input": [], "output": []}
    false_paths = {"input": [], "output": []}
    clock = {}
    for path in sdc_files(sdc):
        for number_, line in enumerate(path.read_text().splitlines(), 1):
            code = line.split("#", 1)[0]
            where = f"{path}:{number_}"
            if re.match(r"\s*set_(input|output)_delay\b", code):
                match = DELAY.fullmatch(code)
                if not match:
                    raise CannotRun(f"{where}: port delay not understood: {line.strip()}")
                budgets[match.group(1)].append((port_regex(match.group(4)), match.group(2), float(match.group(3))))
            elif re.match(r"\s*set_false_path\b", code):
                match = FALSE_PATH.fullmatch(code)
                if not match:
                    raise CannotRun(f"{where}: false path not understood: {line.strip()}")
                false_paths["input" if match.group(1) == "from" else "output"].append(port_regex(match.group(2)))
            elif re.match(r"\s*create_clock\b", code):
                match = PERIOD.match(code)
                if not match:
                    raise CannotRun(f"{where}: clock not understood: {line.strip()}")
                clock[("period", match.group(1))] = float(match.group(2))
            elif re.match(r"\s*set_clock_uncertainty\b", code):
                match = UNCERTAINTY.fullmatch(code)
                if not match:
                    raise CannotRun(f"{where}: uncertainty not understood: {line.strip()}")
                for name in match.group(3).strip("{}").split():
                    clock[(match.group(1), name)] = float(match.group(2))
    for key in ("period", "setup", "hold"):
        if (key, CORE_CLOCK) not in clock:
            raise CannotRun(f"{sdc} gives {CORE_CLOCK} no {key}")
    return budgets, false_paths, {key: clock[(key, CORE_CLOCK)] for key in ("period", "setup", "hold")}


def budget_of(budgets, direction, port):
    """The last max and min budget of the SDC that names the port, as the timer would take them."""
    found = {}
    for pattern, side, value in budgets[direction]:
        if pattern.match(port):
            found[side] = value
    return found.get("max"), found.get("min")


def read_ports(folder):
    path = Path(folder) / "ports.tsv"
    rows = read_rows(path, {"scene": (4,), "port": (5, 7)})
    ports = []
    for fields in rows[1:]:
        times = (None, None)
        if fields[4] == "timed":
            if len(fields) != 7:
                raise CannotRun(f"{path}: timed port {fields[1]}/{fields[2]} has no times")
            times = tuple(None if text == "none" else number(text, path) for text in fields[5:7])
        ports.append((fields[1], fields[2], fields[3], fields[4], times))
    return scene_of(rows, path), ports


def group_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("figures", nargs="+", help="folders of the flat sessions, one for each mode and corner")
    parser.add_argument("--partition-sdc", default="constraints/mask_eval.{mode}.sdc")
    parser.add_argument("--instances", action="store_true", help="also print each instance's use of each port group")
    args = parser.parse_args()

    failed = 0
    seen = set()
    print("port budgets: the top's use of each partition port against the partition's SDC, counted from the mean clock "
          "arrival at the instance's own flip-flops", flush=True)
    print("  an input uses its arrival; an output uses the period less setup uncertainty less its required time (max), "
          "or hold uncertainty less its hold required time (min)")
    try:
        for folder in folders(args.figures):
            scene, ports = read_ports(folder)
            clock_scene, sinks, slews = read_clock(folder)
            if clock_scene != scene:
                raise CannotRun(f"{folder}: clock and port figures come from different sessions")
            mode = scene["mode"]
            seen.add((mode, scene["corner"]))
            budgets, false_paths, clock = read_budgets(args.partition_sdc.format(mode=mode))
            # Ideal clocks reach every register at time 0, whatever the raw arrivals at the clock pins read
            means = mean_arrivals(sinks)
            if scene["clocks"] != "propagated":
                means = {scope: 0.0 for scope in means}
            print(f"{mode} at {scene['corner']}: period {clock['period']} ns, clocks {scene['clocks']}, "
                  f"mean arrival {', '.join(f'{scope} {mean:.3f}' for scope, mean in sorted(means.items()))}", flush=True)
            print(f"  {'ports':22} {'kind':6} {'max':>6} {'used':>7} {'min':>6} {'used':>7}  {'worst instance':15} result")

            groups, skipped, problems, places = {}, {}, [], {}
            for instance, port, direction, status, times in ports:
                if status in ("clock", "constant", "unconnected", "undriven", "unloaded"):
                    skipped.setdefault(status, set()).add(group_name(port))
                    continue
                if any(pattern.match(port) for pattern in false_paths[direction]):
                    skipped.setdefault("false path in the partition", set()).add(group_name(port))
                    continue
                maximum, minimum = budget_of(budgets, direction, port)
                if maximum is None and minimum is None:
                    problems.append(f"{instance}/{port} has no budget in the partition's SDC")
                    continue
                if instance not in means:
                    raise CannotRun(f"{folder}: no flip-flop of {instance} on {CORE_CLOCK}")
                mean = means[instance]
                late, early = times
                if direction == "input":
                    used_max = None if late is None else late - mean
                    used_min = None if early is None else early - mean
                else:
                    used_max = None if late is None else clock["period"] - clock["setup"] - (late - mean)
                    used_min = None if early is None else mean + clock["hold"] - early
                if used_max is None and used_min is None:
                    skipped.setdefault("untimed at the top", set()).add(group_name(port))
                    continue
                place = places.setdefault((group_name(port), instance), [None, None])
                if used_max is not None and (place[0] is None or used_max > place[0]):
                    place[0] = used_max
                if used_min is not None and (place[1] is None or used_min < place[1]):
                    place[1] = used_min
                entry = groups.setdefault(group_name(port), {"direction": direction, "max": maximum, "min": minimum,
                                                              "used_max": None, "used_min": None, "where": "", "over": 0})
                over = False
                if used_max is not None and maximum is not None:
                    over |= used_max > maximum
                    if entry["used_max"] is None or used_max > entry["used_max"]:
                        entry["used_max"] = used_max
                        entry["where"] = instance
                if used_min is not None and minimum is not None:
                    over |= used_min < minimum
                    if entry["used_min"] is None or used_min < entry["used_min"]:
                        entry["used_min"] = used_min
                entry["over"] += over

            def shown(value):
                return f"{value:7.3f}" if value is not None else f"{'-':>7}"

            for name, entry in sorted(groups.items()):
                result = "FAIL" if entry["over"] else "PASS"
                print(f"  {name:22} {entry['direction']:6} {entry['max'] if entry['max'] is not None else '-':>6} "
                      f"{shown(entry['used_max'])} {entry['min'] if entry['min'] is not None else '-':>6} "
                      f"{shown(entry['used_min'])}  {entry['where']:15} {result}", flush=True)
                if entry["over"]:
                    problems.append(f"{name}: {entry['over']} pins over budget")
            if args.instances:
                print(f"  {'ports':22} {'instance':15} {'used max':>9} {'used min':>9}")
                for (name, instance), (used_max, used_min) in sorted(places.items()):
                    print(f"  {name:22} {instance:15} {shown(used_max):>9} {shown(used_min):>9}")
            for status, names in sorted(skipped.items()):
                print(f"  note: not judged, {status}: {', '.join(sorted(names))}")
            if scene["clocks"] != "propagated":
                print("  note: clocks are ideal, so every mean arrival is 0")
            for problem in problems:
                print(f"  FAIL {problem}")
            failed += bool(problems)
        missing = missing_scenes(seen)
        if missing:
            print(f"FAIL scenes: no figures for {', '.join(missing)}")
            failed += 1
    except CannotRun as error:
        print(f"FAIL run: the check cannot run: {error}")
        failed += 1
    print(f"port budgets: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
