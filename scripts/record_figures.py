#!/usr/bin/env python3
"""Write a sign-off run's main figures into runs/signoff.csv.

Sign-off's record check compares each whole run's main figures with the
rows of runs/signoff.csv under the run's name. This script replaces the rows
of each given run (its report.json) with the figures of that run: the ones
that the file already holds for that name, or, for a name that it does not
hold yet, the figures of the list below that the report has. Rows of other
names stay as they are. A report that is missing, unread, or lacks one of
the figures stops the script with an error, and the file is left as it was.
"""

import argparse
import csv
import json
import sys
from pathlib import Path

MAIN_FIGURES = ("bench_candidate_interval_cycles", "bench_input_stall_cycles", "bench_latency_max_cycles",
                "cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints", "exceptions",
                "hold_slack_ns", "period_ns", "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints",
                "wire_length_um")


def main(argv=None):
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("reports", nargs="+", help="report.json of whole sign-off runs")
    ap.add_argument("--csv", default="runs/signoff.csv")
    args = ap.parse_args(argv)
    path = Path(args.csv)
    try:
        rows = list(csv.DictReader(path.open())) if path.exists() else []
        for report_path in args.reports:
            report = json.loads(Path(report_path).read_text())
            name, figures = report["name"], report["figures"]
            wanted = [row["figure"] for row in rows if row["name"] == name] or list(MAIN_FIGURES)
            missing = [figure for figure in wanted if figure not in figures]
            if missing:
                raise ValueError(f"{report_path} lacks {', '.join(missing)}")
            rows = [row for row in rows if row["name"] != name]
            rows += [{"name": name, "figure": figure, "value": f"{figures[figure]:.6g}"} for figure in wanted]
            print(f"record_figures: {name}: {len(wanted)} figures from {report_path} "
                  f"(verdict {report.get('verdict')})")
    except (OSError, KeyError, ValueError) as err:
        print(f"record_figures: FAIL: {err}")
        return 1
    rows.sort(key=lambda row: (row["name"], row["figure"]))
    with path.open("w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
