#!/usr/bin/env python3
"""Flat setup and hold across both levels."""

import argparse
import sys
from pathlib import Path

from flat_figures import CORNERS, CannotRun, folders, missing_scenes, number, read_rows, scene_of


def read_timing(folder):
    path = Path(folder) / "timing.tsv"
    rows = read_rows(path, {"scene": (4,), "unannotated": (3,), "setup": (4,), "hold": (4,), "path": (4,)})
    scene = scene_of(rows, path)
    figures = {"paths": {"setup": [], "hold": []}}
    for fields in rows[1:]:
        if fields[0] == "unannotated":
            figures["unannotated"] = (int(number(fields[1], path)), fields[2])
        elif fields[0] in ("setup", "hold"):
            figures[fields[0]] = (number(fields[1], path), number(fields[2], path), int(number(fields[3], path)))
        elif fields[0] == "path":
            figures["paths"][fields[1]].append((number(fields[3], path), fields[2]))
    for key in ("unannotated", "setup", "hold"):
        if key not in figures:
            raise CannotRun(f"{path} has no {key} line")
    return scene, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("figures", nargs="+", help="folders of the flat sessions, one for each mode and corner")
    args = parser.parse_args()

    failed = 0
    seen = set()
    print("flat timing: worst slack (ns), total negative slack (ns) and failing endpoints of the flat netlist", flush=True)
    print(f"{'mode':6} {'corner':14} {'role':5} {'setup':>8} {'tns':>9} {'ends':>5} {'hold':>8} {'tns':>9} {'ends':>5}  result")
    try:
        for folder in folders(args.figures):
            scene, figures = read_timing(folder)
            seen.add((scene["mode"], scene["corner"]))
            problems = []
            for check in ("setup", "hold"):
                worst, total, count = figures[check]
                if worst < 0 or count > 0:
                    problems.append(f"{check} misses on {count} endpoints")
            unannotated, first = figures["unannotated"]
            if unannotated and scene["parasitics"] == "extracted":
                problems.append(f"{unannotated} loaded nets without parasitics, such as the one of {first}")
            setup, hold = figures["setup"], figures["hold"]
            result = "FAIL" if problems else "PASS"
            print(f"{scene['mode']:6} {scene['corner']:14} {CORNERS.get(scene['corner'], '?'):5} "
                  f"{setup[0]:8.3f} {setup[1]:9.3f} {setup[2]:5d} {hold[0]:8.3f} {hold[1]:9.3f} {hold[2]:5d}  {result}",
                  flush=True)
            for problem in problems:
                print(f"  {problem}")
            for check in ("setup", "hold"):
                for slack, pin in sorted(figures["paths"][check])[:3 if problems else 1]:
                    print(f"  worst {check} {slack:.3f} ns at {pin}")
            if scene["clocks"] == "ideal" or scene["parasitics"] == "estimated":
                print(f"  note: clocks {scene['clocks']}, parasitics {scene['parasitics']} from the placement")
            if unannotated and scene["parasitics"] == "estimated":
                print(f"  note: {unannotated} loaded nets have no estimate, such as the one of {first}")
            failed += bool(problems)
        missing = missing_scenes(seen)
        if missing:
            print(f"FAIL scenes: no figures for {', '.join(missing)}")
            failed += 1
    except CannotRun as error:
        print(f"FAIL run: the check cannot run: {error}")
        failed += 1
    print(f"flat timing: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
