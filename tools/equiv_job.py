#!/usr/bin/env python3
"""eqcheck job for a layout netlist against the RTL."""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path


def remove_output(text, port):
    """Turn an output port of the netlist's module into a plain wire."""
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, flags=re.S)
    if not header:
        sys.exit(f"equiv_job: no module header in the netlist")
    names = [name for name in header.group(1).split(",") if name.strip() != port]
    if len(names) == len(header.group(1).split(",")):
        sys.exit(f"equiv_job: the netlist has no port {port}")
    text = text[:header.start(1)] + ",".join(names) + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit(f"equiv_job: no output declaration of {port}")
    return text


def tie_box_pin(text, cell, pin):
    """Tie an input pin of every instance of a black box low, as the RTL has it before scan stitching."""
    count = 0

    def tie(match):
        nonlocal count
        body, found = re.subn(rf"\.{re.escape(pin)}\s*\([^()]*\)", f".{pin}(1'b0)", match.group(0))
        count += found
        return body

    text = re.sub(rf"^\s*{re.escape(cell)}\s+\S+\s*\(.*?\);", tie, text, flags=re.S | re.M)
    if not count:
        sys.exit(f"equiv_job: no instance of {cell} with pin {pin}")
    print(f"equiv_job: {count} pins {cell}/{pin} tied low")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path, help="netlist of the last layout stage")
    parser.add_argument("--stages", required=True, type=Path, help="stages folder of synthesis")
    parser.add_argument("--work", required=True, type=Path, help="working folder; the inputs go to its in/")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--tie-box-pin", nargs="*", default=[], help="CELL/PIN of a black box, tied low")
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    # eqcheck refuses a path through a symbolic link, so the folder is taken as it really is
    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    for path in (args.netlist, args.stages):
        if not path.exists():
            sys.exit(f"equiv_job: {path} is missing")

    text = args.netlist.read_text()
    for port in args.remove_port:
        text = remove_output(text, port)
    for entry in args.tie_box_pin:
        cell, pin = entry.split("/")
        text = tie_box_pin(text, cell, pin)
    (inputs / "net.v").write_text(text)
    if (inputs / "stages").exists():
        shutil.rmtree(inputs / "stages")
    shutil.copytree(args.stages, inputs / "stages")

    # Several clocks need the control rule off; crossings are then left to sign-off
    libraries = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if len(args.clock) > 1:
        lines.insert(lines.index("constants: {scan_en: 0}"), "control_rule: off")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"equiv_job: wrote {work / 'job.yaml'} for {args.top}, netlist {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
