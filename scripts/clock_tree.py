#!/usr/bin/env python3
"""Clock insertion delay, skew and clock-path slew through both levels."""

import argparse
import re
import sys
from pathlib import Path

from flat_figures import CORE_CLOCK, CannotRun, folders, missing_scenes, read_clock

# Targets of the specification
INSERTION_LIMIT = 7.0
SKEW_LIMIT = 0.7

PARTITION = re.compile(r"^(u_mask_eval_\d+)/")


def sdc_files(path, seen=None):
    """An SDC file and the SDC files that it sources, in order."""
    seen = [] if seen is None else seen
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    seen.append(path)
    for line in path.read_text().splitlines():
        match = re.match(r"\s*source\s+(\S+\.sdc)\s*$", line)
        if match:
            sdc_files(match.group(1), seen)
    return seen


def clock_path_slew_limits(paths):
    """Limits of set_max_transition -clock_path, as {clock pattern: ns}."""
    limits = {}
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            code = line.split("#", 1)[0]
            if "set_max_transition" not in code or "-clock_path" not in code:
                continue
            match = re.fullmatch(r"\s*set_max_transition\s+((?:-\w+\s+)*)([\d.]+)\s+\[(all_clocks|get_clocks\s+\{?([^}\]]+)\}?)\]\s*",
                                 code)
            if not match or "-data_path" in match.group(1):
                raise CannotRun(f"{path}:{number}: clock-path slew limit not understood: {line.strip()}")
            names = ["*"] if match.group(3) == "all_clocks" else match.group(4).split()
            for name in names:
                limits[name] = min(float(match.group(2)), limits.get(name, float("inf")))
    return limits


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("figures", nargs="+", help="folders of the flat sessions, one for each mode and corner")
    parser.add_argument("--top-sdc", default="constraints/l0tp_top.{mode}.sdc")
    parser.add_argument("--partition-sdc", default="constraints/mask_eval.{mode}.sdc")
    args = parser.parse_args()

    failed = 0
    print(f"clock tree: {CORE_CLOCK} at every flip-flop and memory clock pin of both levels, insertion delay at most "
          f"{INSERTION_LIMIT} ns (late arrival), skew at most {SKEW_LIMIT} ns (spread of the mean of early and late)",
          flush=True)
    print(f"{'mode':6} {'corner':14} {'sinks':>6} {'least':>7} {'mean':>7} {'latest':>7} {'skew':>6} {'slew':>6}  result")
    seen = set()
    try:
        for folder in folders(args.figures):
            scene, sinks, slews = read_clock(folder)
            mode = scene["mode"]
            seen.add((mode, scene["corner"]))
            problems, notes = [], []

            # Insertion delay and skew of the core clock
            lost = [pin for pin, (kind, scope, clock, early, late) in sinks.items() if clock is None]
            if lost:
                problems.append(f"{len(lost)} clock pins see no clock, such as {lost[0]}")
            core = {pin: entry for pin, entry in sinks.items() if entry[2] == CORE_CLOCK}
            if not core:
                raise CannotRun(f"{folder}: no sink of {CORE_CLOCK}")
            if scene["clocks"] != "propagated":
                print(f"{mode:6} {scene['corner']:14} {len(core):6d} {'-':>7} {'-':>7} {'-':>7} {'-':>6} {'-':>6}  FAIL")
                print("  the layouts are timed with ideal clocks, so there is no tree to measure")
                failed += 1
                continue
            middle = {pin: (early + late) / 2 for pin, (kind, scope, clock, early, late) in core.items()}
            latest_pin = max(core, key=lambda pin: core[pin][4])
            latest = core[latest_pin][4]
            earliest_pin = min(middle, key=middle.get)
            skew = max(middle.values()) - middle[earliest_pin]
            if latest > INSERTION_LIMIT:
                over = sum(late > INSERTION_LIMIT for kind, scope, clock, early, late in core.values())
                problems.append(f"insertion delay {latest:.3f} ns at {latest_pin}, {over} pins over {INSERTION_LIMIT} ns")
            if skew > SKEW_LIMIT:
                problems.append(f"skew {skew:.3f} ns, from {earliest_pin} to {max(middle, key=middle.get)}")

            # Mean arrival by level, for the record
            groups = {}
            for pin, (kind, scope, clock, early, late) in core.items():
                key = "memories" if kind == "memory" else scope
                groups.setdefault(key, []).append(middle[pin])
            notes.append("mean arrival: " + ", ".join(
                f"{key} {sum(values) / len(values):.3f}" for key, values in sorted(groups.items())))
            for clock in sorted({entry[2] for entry in sinks.values()} - {CORE_CLOCK, None}):
                times = [late for kind, scope, sink_clock, early, late in sinks.values() if sink_clock == clock]
                notes.append(f"{clock} (not judged): {len(times)} sinks, latest {max(times):.3f} ns")

            # Slew at every pin of the clock network, where the SDC limits it
            top_limits = clock_path_slew_limits(sdc_files(args.top_sdc.format(mode=mode)))
            partition_limits = clock_path_slew_limits(sdc_files(args.partition_sdc.format(mode=mode)))
            worst_slew = max(slews.values()) if slews else 0.0
            if top_limits or partition_limits:
                over = []
                for pin, slew in slews.items():
                    limits = partition_limits if PARTITION.match(pin) else top_limits
                    if limits and slew > min(limits.values()):
                        over.append((slew, pin))
                if over:
                    slew, pin = max(over)
                    problems.append(f"clock-path slew over the SDC's limit at {len(over)} pins, {slew:.3f} ns at {pin}")
                notes.append(f"clock-path slew limits: top {top_limits or 'none'}, partition {partition_limits or 'none'}, "
                             f"{len(slews)} pins read")
            else:
                notes.append(f"the SDC sets no clock-path slew limit; {len(slews)} pins read, not judged")

            result = "FAIL" if problems else "PASS"
            print(f"{mode:6} {scene['corner']:14} {len(core):6d} {min(middle.values()):7.3f} "
                  f"{sum(middle.values()) / len(middle):7.3f} {latest:7.3f} {skew:6.3f} {worst_slew:6.3f}  {result}",
                  flush=True)
            for line in problems:
                print(f"  {line}")
            for line in notes:
                print(f"  note: {line}")
            failed += bool(problems)
        missing = missing_scenes(seen)
        if missing:
            print(f"FAIL scenes: no figures for {', '.join(missing)}")
            failed += 1
    except CannotRun as error:
        print(f"FAIL run: the check cannot run: {error}")
        failed += 1
    print(f"clock tree: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
