#!/usr/bin/env python3
"""Static IR drop shared out between the top and the partition."""

import argparse
import json
import re
import sys
from pathlib import Path

# Shares of the specification's 3% in all
TOP_SHARE = 2.0
PARTITION_SHARE = 1.0
TOTAL = 3.0


class CannotRun(Exception):
    pass


def read_drops(path):
    """Drop of each supply net, in percent of the supply, from a sign-off report."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}") from None
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CannotRun(f"{path} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(.+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*(-?[\d.]+(?:e-?\d+)?) %", item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise CannotRun(f"{path}: no drop was measured on {match.group(1)}: {item.get('text', '')}")
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise CannotRun(f"{path}: the ir check gives no drop (status {check.get('status')})")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default="build/signoff/l0tp_top/report.json")
    parser.add_argument("--partition", default="build/signoff/mask_eval/report.json")
    args = parser.parse_args()

    failed = 0
    print(f"ir_split: static drop of each level from its sign-off report, top at most {TOP_SHARE}%, partition at most "
          f"{PARTITION_SHARE}%, their sum at most {TOTAL}%", flush=True)
    try:
        levels = {"top": (read_drops(args.top), TOP_SHARE), "partition": (read_drops(args.partition), PARTITION_SHARE)}
        for level, (drops, share) in levels.items():
            for net, drop in sorted(drops.items()):
                ok = drop <= share
                failed += not ok
                print(f"{'PASS' if ok else 'FAIL'} {level} {net}: {drop:.3f}% (share {share}%)")
        top, partition = levels["top"][0], levels["partition"][0]
        shared = sorted(top.keys() & partition.keys())
        for net in shared:
            total = top[net] + partition[net]
            ok = total <= TOTAL
            failed += not ok
            print(f"{'PASS' if ok else 'FAIL'} sum {net}: {top[net]:.3f}% + {partition[net]:.3f}% = {total:.3f}% (at most {TOTAL}%)")
        if not shared:
            # Nets named differently at the two levels: add the worst of each.
            total = max(top.values()) + max(partition.values())
            ok = total <= TOTAL
            failed += not ok
            print(f"{'PASS' if ok else 'FAIL'} sum: worst {max(top.values()):.3f}% + worst {max(partition.values()):.3f}% "
                  f"= {total:.3f}% (at most {TOTAL}%)")
    except CannotRun as error:
        print(f"FAIL run: the check cannot run: {error}")
        failed += 1
    print(f"ir_split: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
