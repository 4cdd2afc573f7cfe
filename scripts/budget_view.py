#!/usr/bin/env python3
"""Budgeted timing view of the partition."""

import argparse
import re
import sys
from pathlib import Path

from clock_tree import sdc_files
from flat_figures import CORE_CLOCK, CannotRun
from port_budgets import DELAY, FALSE_PATH, PERIOD, UNCERTAINTY, port_regex

TOKEN = re.compile(r'(\s+|\\\n|/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:])|([^\s{}();:"\\]+)', re.S)
SETUP_TYPES = {"setup_rising", "recovery_rising"}
HOLD_TYPES = {"hold_rising", "removal_rising"}
KEPT_TYPES = {"hold_rising", "removal_rising", "combinational", "combinational_rise", "combinational_fall",
              "rising_edge", "falling_edge", "min_pulse_width", "minimum_period", "min_clock_tree_path",
              "max_clock_tree_path"}
CONSTRAINT_TABLES = {"rise_constraint", "fall_constraint"}
DELAY_TABLES = {"cell_rise", "cell_fall"}
TRANSITION_TABLES = {"rise_transition", "fall_transition"}


class Group:
    def __init__(self, kind, name, parent=None):
        self.kind = kind
        self.name = name
        self.parent = parent
        self.children = []
        self.attributes = {}
        self.tables = {}
        self.end = None

    def where(self):
        names = []
        group = self
        while group is not None and group.kind != "file":
            names.append(f"{group.kind}({group.name})" if group.name else group.kind)
            group = group.parent
        return "/".join(reversed(names))


def tokens(text, path):
    """Tokens of a Liberty file as (kind, text, start, end), without blanks and comments."""
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CannotRun(f"{path}:{line}: Liberty text not understood: {text[position:position + 40]!r}")
        if match.group(2):
            found.append(("string", match.group(2), match.start(), match.end()))
        elif match.group(3):
            found.append((match.group(3), match.group(3), match.start(), match.end()))
        elif match.group(4):
            found.append(("word", match.group(4), match.start(), match.end()))
        position = match.end()
    return found


def parse_liberty(text, path):
    """Groups of a Liberty file; each keeps its simple attributes and the string tokens of its values."""
    items = tokens(text, path)
    root = Group("file", "")
    group = root
    index = 0

    def fail(at, message):
        line = text.count("\n", 0, items[min(at, len(items) - 1)][2]) + 1
        raise CannotRun(f"{path}:{line}: {message}")

    while index < len(items):
        kind, word = items[index][:2]
        if kind == "}":
            if group is root:
                fail(index, "unmatched }")
            group.end = items[index][2]
            group = group.parent
            index += 1
            continue
        if kind != "word":
            fail(index, f"statement starts with {word!r}")
        following = items[index + 1][0] if index + 1 < len(items) else ""
        if following == ":":
            end = index + 2
            while end < len(items) and items[end][0] != ";":
                if items[end][0] in "{}(":
                    fail(index, f"attribute {word} has no ;")
                end += 1
            if end == len(items):
                fail(index, f"attribute {word} has no ;")
            group.attributes[word] = " ".join(item[1].strip('"') for item in items[index + 2:end])
            index = end + 1
        elif following == "(":
            end = index + 2
            while end < len(items) and items[end][0] != ")":
                end += 1
            if end == len(items):
                fail(index, f"{word}( has no )")
            arguments = items[index + 2:end]
            after = items[end + 1][0] if end + 1 < len(items) else ""
            if after == "{":
                name = " ".join(item[1].strip('"') for item in arguments)
                child = Group(word, name, group)
                group.children.append(child)
                group = child
                index = end + 2
            else:
                if word == "values":
                    group.tables[word] = [item for item in arguments if item[0] == "string"]
                index = end + 1 if after != ";" else end + 2
        else:
            fail(index, f"statement {word} not understood")
    if group is not root:
        raise CannotRun(f"{path}: group {group.where()} is not closed")
    return root


def numbers(item, where):
    try:
        return [float(field) for field in item[1].strip('"').split(",")]
    except ValueError:
        raise CannotRun(f"{where}: values {item[1][:40]} are not numbers") from None


def shown(value):
    text = f"{value:.5f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def read_top_clock(sdc):
    """Period and setup uncertainty of the core clock in the top's SDC."""
    clock = {}
    for path in sdc_files(sdc):
        for number_, line in enumerate(path.read_text().splitlines(), 1):
            code = line.split("#", 1)[0]
            if re.match(r"\s*create_clock\b", code):
                match = PERIOD.match(code)
                if not match:
                    raise CannotRun(f"{path}:{number_}: clock not understood: {line.strip()}")
                clock[("period", match.group(1))] = float(match.group(2))
            elif re.match(r"\s*set_clock_uncertainty\s+-setup\b", code):
                match = UNCERTAINTY.fullmatch(code)
                if not match:
                    raise CannotRun(f"{path}:{number_}: uncertainty not understood: {line.strip()}")
                for name in match.group(3).strip("{}").split():
                    clock[("setup", name)] = float(match.group(2))
    for key in ("period", "setup"):
        if (key, CORE_CLOCK) not in clock:
            raise CannotRun(f"{sdc} gives {CORE_CLOCK} no {key}")
    return clock[("period", CORE_CLOCK)], clock[("setup", CORE_CLOCK)]


def read_late_derate(sdc):
    """The late cell-delay derate that the top's SDC sets on the whole design."""
    derates = []
    for path in sdc_files(sdc):
        for number_, line in enumerate(path.read_text().splitlines(), 1):
            code = line.split("#", 1)[0]
            if re.match(r"\s*set_timing_derate\b", code) and "-late" in code.split() and "-cell_delay" in code.split():
                match = re.fullmatch(r"\s*set_timing_derate\s+-late\s+-cell_delay\s+([\d.]+)\s*(\S*)\s*", code)
                if not match:
                    raise CannotRun(f"{path}:{number_}: derate not understood: {line.strip()}")
                if not match.group(2):
                    derates.append(float(match.group(1)))
    if len(derates) != 1 or not 1.0 <= derates[0] < 2.0:
        raise CannotRun(f"{sdc} sets {len(derates)} late cell derates on the whole design, not one from 1 to 2")
    return derates[0]


def read_budgets(sdc, direction, bound="max"):
    """Max or min port delays of one direction in the partition's SDC, one entry per port pattern, and its false
    paths."""
    budgets, false_paths = [], []
    for path in sdc_files(sdc):
        for number_, line in enumerate(path.read_text().splitlines(), 1):
            code = line.split("#", 1)[0]
            where = f"{path}:{number_}"
            if re.match(r"\s*set_(input|output)_delay\b", code):
                match = DELAY.fullmatch(code)
                if not match:
                    raise CannotRun(f"{where}: port delay not understood: {line.strip()}")
                if match.group(1) == direction and match.group(2) == bound:
                    for pattern in match.group(4).strip("{}").split():
                        budgets.append((pattern, port_regex(pattern), float(match.group(3)), where))
            elif re.match(r"\s*set_false_path\b", code):
                match = FALSE_PATH.fullmatch(code)
                if not match:
                    raise CannotRun(f"{where}: false path not understood: {line.strip()}")
                if (match.group(1) == "from") == (direction == "input"):
                    false_paths.extend(port_regex(pattern) for pattern in match.group(2).strip("{}").split())
    if not budgets:
        raise CannotRun(f"{sdc} budgets no {direction} on the {bound} side")
    return budgets, false_paths


def read_insertion(path, corner):
    """Mean clock insertion of the partition's flip-flops, as the clock insertion session wrote it."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    lines = path.read_text().splitlines()
    fields = lines[0].split("\t") if len(lines) == 1 else []
    if len(fields) != 7 or fields[0] != "insertion":
        raise CannotRun(f"{path}: insertion line not understood")
    if fields[1] != CORE_CLOCK or fields[2] != corner:
        raise CannotRun(f"{path} gives {fields[1]} at {fields[2]}, not {CORE_CLOCK} at {corner}")
    try:
        mean, count = float(fields[3]), int(fields[4])
    except ValueError:
        raise CannotRun(f"{path}: insertion line not understood") from None
    if count <= 0 or not 0.0 < mean < 10.0:
        raise CannotRun(f"{path}: mean {mean} ns over {count} flip-flops is not an insertion delay")
    return mean, count


def cell_pins(library, path):
    """The one cell of a timing view and its pins as {name: (group, direction, is_clock)}."""
    libraries = [group for group in library.children if group.kind == "library"]
    if len(libraries) != 1:
        raise CannotRun(f"{path} holds {len(libraries)} libraries, not one")
    cells = [group for group in libraries[0].children if group.kind == "cell"]
    if len(cells) != 1:
        raise CannotRun(f"{path} holds {len(cells)} cells, not one")
    pins = {}
    for group in cells[0].children:
        members = [group] if group.kind == "pin" else []
        if group.kind == "bus":
            if any(child.kind == "timing" for child in group.children):
                raise CannotRun(f"{path}: {group.where()} has timing arcs of its own")
            members = [child for child in group.children if child.kind == "pin"]
        for pin in members:
            direction = pin.attributes.get("direction", group.attributes.get("direction"))
            if direction is None:
                raise CannotRun(f"{path}: {pin.where()} has no direction")
            pins[pin.name] = (pin, direction, pin.attributes.get("clock") == "true")
    return libraries[0], cells[0], pins


def constraint_arcs(pin, clock_pin, path, edited, kept):
    """Constraint arcs of the edited kinds of an input pin. Every other arc must be of a kind that is kept as it is."""
    arcs = []
    for timing in (child for child in pin.children if child.kind == "timing"):
        kind = timing.attributes.get("timing_type", "combinational")
        if kind in edited:
            if timing.attributes.get("related_pin") != clock_pin:
                raise CannotRun(f"{path}: {timing.where()} {kind} is related to "
                                f"{timing.attributes.get('related_pin')}, not {clock_pin}")
            tables = [child for child in timing.children if child.kind in CONSTRAINT_TABLES]
            others = [child.kind for child in timing.children if child.kind not in CONSTRAINT_TABLES]
            if not tables or others:
                raise CannotRun(f"{path}: {timing.where()} {kind} has tables {[t.kind for t in tables] + others}")
            for table in tables:
                if not table.tables.get("values"):
                    raise CannotRun(f"{path}: {table.where()} has no values")
            arcs.append((timing, tables))
        elif kind not in kept:
            raise CannotRun(f"{path}: {timing.where()} has the arc type {kind}, which the budgets do not cover")
    return arcs


def setup_arcs(pin, clock_pin, path):
    """Setup and recovery arcs of an input pin."""
    return constraint_arcs(pin, clock_pin, path, SETUP_TYPES, KEPT_TYPES)


def hold_arcs(pin, clock_pin, path):
    """Hold and removal arcs of an input pin."""
    return constraint_arcs(pin, clock_pin, path, HOLD_TYPES, (KEPT_TYPES - HOLD_TYPES) | SETUP_TYPES)


def output_arcs(pin, clock_pin, path):
    """Clock-to-output arcs of an output pin, with their delay tables."""
    arcs = []
    for timing in (child for child in pin.children if child.kind == "timing"):
        kind = timing.attributes.get("timing_type", "combinational")
        if kind == "rising_edge" and timing.attributes.get("related_pin") == clock_pin:
            tables = [child for child in timing.children if child.kind in DELAY_TABLES]
            others = [child.kind for child in timing.children if child.kind not in DELAY_TABLES | TRANSITION_TABLES]
            if not tables or others:
                raise CannotRun(f"{path}: {timing.where()} {kind} has tables {[t.kind for t in tables] + others}")
            for table in tables:
                if not table.tables.get("values"):
                    raise CannotRun(f"{path}: {table.where()} has no values")
            arcs.append((timing, tables))
        elif kind not in KEPT_TYPES:
            raise CannotRun(f"{path}: {timing.where()} has the arc type {kind}, which the budgets do not cover")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty", type=Path, help="the partition's timing view of the corner")
    parser.add_argument("--insertion", required=True, type=Path, help="mean clock insertion of the partition")
    parser.add_argument("--partition-sdc", default="constraints/mask_eval.func.sdc")
    parser.add_argument("--top-sdc", default="constraints/l0tp_top.func.sdc")
    parser.add_argument("--corner", default="ss_100C_1v60")
    parser.add_argument("--keep", action="append", default=[], metavar="PORTS",
                        help="SDC port pattern whose arcs stay as they are (repeatable)")
    parser.add_argument("--hold", action="store_true",
                        help="raise the inputs' hold times to their min budgets, in place of setup and clock to output")
    parser.add_argument("--hold-extra", type=float, default=0.0, metavar="NS",
                        help="added to each input's min budget on the hold side")
    parser.add_argument("--add-hold", action="append", default=[], metavar="PORTS",
                        help="SDC port pattern of inputs that get a hold arc at their target where the view has none "
                             "(with --hold; repeatable)")
    parser.add_argument("--late-derate", action="store_true",
                        help="divide the raised clock-to-output delays by the top's late cell derate, which the "
                             "top's timer multiplies them by")
    parser.add_argument("--only", action="append", default=[], metavar="PORTS",
                        help="SDC port pattern of the only ports whose arcs are raised (repeatable)")
    parser.add_argument("--library-name", metavar="NAME",
                        help="name of the written library, where the copy must stand beside another of the corner")
    parser.add_argument("-o", "--output", required=True, type=Path)
    args = parser.parse_args()
    kept = [port_regex(pattern) for pattern in args.keep]
    added = [port_regex(pattern) for pattern in args.add_hold]
    only = [port_regex(pattern) for pattern in args.only]

    try:
        if not args.liberty.is_file():
            raise CannotRun(f"{args.liberty} is missing")
        text = args.liberty.read_text()
        library, cell, pins = cell_pins(parse_liberty(text, args.liberty), args.liberty)
        if not library.name.endswith(f"_{args.corner}"):
            raise CannotRun(f"{args.liberty}: library {library.name} is not of the corner {args.corner}")
        clocks = [name for name, (_, _, is_clock) in pins.items() if is_clock]
        if clocks != [CORE_CLOCK]:
            raise CannotRun(f"{args.liberty}: clock pins {clocks}, not {CORE_CLOCK} alone")
        print(f"budget_view: read {args.liberty}, library {library.name}, cell {cell.name}, {len(pins)} pins",
              flush=True)

        for pattern, regex in zip(args.keep, kept):
            if not any(regex.match(name) for name in pins):
                raise CannotRun(f"--keep {pattern} matches no pin of {args.liberty}")
        if args.add_hold and not args.hold:
            raise CannotRun("--add-hold needs --hold")
        for pattern, regex in zip(args.add_hold, added):
            if not any(regex.match(name) and direction == "input" for name, (_, direction, _) in pins.items()):
                raise CannotRun(f"--add-hold {pattern} matches no input pin of {args.liberty}")
        for pattern, regex in zip(args.only, only):
            if not any(regex.match(name) for name, (_, _, is_clock) in pins.items() if not is_clock):
                raise CannotRun(f"--only {pattern} matches no pin of {args.liberty}")
        if args.late_derate and args.hold:
            raise CannotRun("--late-derate is of the max side and --hold of the min side")
        if args.library_name is not None and not re.fullmatch(r"\w+", args.library_name):
            raise CannotRun(f"--library-name {args.library_name} is not a plain name")

        period, uncertainty = read_top_clock(args.top_sdc)
        insertion, flops = read_insertion(args.insertion, args.corner)
        print(f"budget_view: period {period} ns and setup uncertainty {uncertainty} ns from {args.top_sdc}")
        print(f"budget_view: mean clock insertion {insertion:.4f} ns over {flops} flip-flops from {args.insertion}")

        # An input's setup time leaves the top its budget before the pin, and
        # an output's clock-to-output delay leaves it its budget after the pin,
        # both counted from the mean clock arrival at the flip-flops. On the
        # hold side an input's hold time keeps its earliest change at least
        # its min budget after that arrival.
        if args.hold:
            if args.hold_extra < 0.0:
                raise CannotRun(f"--hold-extra {args.hold_extra} is negative")
            print(f"budget_view: hold side, {args.hold_extra} ns added to each min budget")
            sides = {"input": (hold_arcs, lambda budget: insertion + budget + args.hold_extra, "hold")}
            bound = "min"
        else:
            derate = read_late_derate(args.top_sdc) if args.late_derate else 1.0
            if args.late_derate:
                print(f"budget_view: clock-to-output delays divided by the late cell derate {derate} of {args.top_sdc}")
            sides = {
                "input": (setup_arcs, lambda budget: period - uncertainty - budget - insertion, "setup"),
                "output": (output_arcs, lambda budget: (period - uncertainty - budget + insertion) / derate,
                           "clock to output"),
            }
            bound = "max"
        edits = []
        targets = {}
        for side, (arcs_of, target_of, what) in sides.items():
            budgets, false_paths = read_budgets(args.partition_sdc, side, bound)
            print(f"budget_view: {len(budgets)} {side} budgets from {args.partition_sdc}, raising {what}")

            # Every port that the SDC budgets must be a pin of the view
            ports = {name: pin for name, (pin, direction, is_clock) in pins.items()
                     if direction == side and not is_clock}
            for pattern, regex, value, where in budgets:
                if not any(regex.match(name) for name in ports):
                    raise CannotRun(f"{where} budgets {pattern}, which {args.liberty} lacks as an {side} pin")

            rows = {}
            notes = {}
            added_pins = []
            for name, pin in sorted(ports.items()):
                matches = [(pattern, value) for pattern, regex, value, _ in budgets if regex.match(name)]
                if not matches:
                    notes.setdefault("no budget in the SDC", []).append(name)
                    continue
                if any(regex.match(name) for regex in false_paths):
                    notes.setdefault("false path in the SDC", []).append(name)
                    continue
                if any(regex.match(name) for regex in kept):
                    notes.setdefault("kept by --keep", []).append(name)
                    continue
                if only and not any(regex.match(name) for regex in only):
                    notes.setdefault("not named by --only", []).append(name)
                    continue
                pattern, budget = matches[-1]
                arcs = arcs_of(pin, CORE_CLOCK, args.liberty)
                row = rows.setdefault(pattern, {"budget": budget, "pins": 0, "timed": 0, "raised": 0, "entries": 0,
                                                "largest": 0.0, "lowest": None})
                row["pins"] += 1
                if not arcs and any(regex.match(name) for regex in added):
                    # A hold arc of a constant table at the target, before the
                    # pin's closing brace
                    target = target_of(budget)
                    value = shown(target)
                    arc = (f'  timing() {{\n        related_pin : "{CORE_CLOCK}";\n        timing_type : hold_rising;\n'
                           f'        rise_constraint(scalar) {{\n          values("{value}");\n        }}\n'
                           f'        fall_constraint(scalar) {{\n          values("{value}");\n        }}\n      }}\n    ')
                    edits.append((pin.end, pin.end, arc))
                    row["timed"] += 1
                    row["raised"] += 1
                    row["entries"] += 2
                    row["target"] = target
                    targets[(side, name)] = target
                    added_pins.append(name)
                    continue
                if not arcs:
                    notes.setdefault(f"no {what} arc", []).append(name)
                    continue
                row["timed"] += 1
                target = target_of(budget)
                row["target"] = target
                targets[(side, name)] = target
                raised = 0
                for timing, tables in arcs:
                    for table in tables:
                        for item in table.tables["values"]:
                            values = numbers(item, f"{args.liberty}: {table.where()}")
                            lowest = min(values)
                            row["lowest"] = lowest if row["lowest"] is None else min(row["lowest"], lowest)
                            if lowest >= target:
                                continue
                            raised += sum(value < target for value in values)
                            row["largest"] = max(row["largest"], target - lowest)
                            fields = [shown(target) if value < target else field
                                      for value, field in zip(values, item[1].strip('"').split(","))]
                            edits.append((item[2], item[3], '"' + ",".join(fields) + '"'))
                row["raised"] += bool(raised)
                row["entries"] += raised

            print(f"  {'ports':18} {'budget':>6} {'target':>7} {'pins':>5} {'timed':>5} {'raised':>6} {'entries':>7} "
                  f"{'lowest':>8} {'largest raise':>13}")
            for pattern, row in rows.items():
                target = f"{row['target']:7.3f}" if "target" in row else f"{'-':>7}"
                lowest = f"{row['lowest']:8.3f}" if row["lowest"] is not None else f"{'-':>8}"
                print(f"  {pattern:18} {row['budget']:6.2f} {target} {row['pins']:5d} {row['timed']:5d} "
                      f"{row['raised']:6d} {row['entries']:7d} {lowest} {row['largest']:13.3f}", flush=True)
            for note, names in sorted(notes.items()):
                groups = sorted({re.sub(r"\[\d+\]$", "[*]", name) for name in names})
                print(f"  note: left as they are, {note}: {len(names)} pins ({', '.join(groups)})")
            if added_pins:
                print(f"  note: hold arc added by --add-hold: {len(added_pins)} pins ({', '.join(added_pins)})")
        if not edits:
            print("  note: every arc already leaves the top its budget, so the copy equals the real view")

        # Write the copy
        pieces = []
        position = 0
        for start, end, replacement in sorted(edits):
            pieces.append(text[position:start])
            pieces.append(replacement)
            position = end
        pieces.append(text[position:])
        budgeted = "".join(pieces)
        first, rest = budgeted.split("\n", 1)
        if args.hold:
            what = f"Hold of the budgeted inputs raised to the partition's min port budgets and {args.hold_extra} ns"
        else:
            what = ("Setup of the budgeted inputs and clock-to-output delay of the budgeted outputs raised "
                    "to the partition's port budgets")
            if args.late_derate:
                what += ", outputs divided by the top's late cell derate"
        if args.only:
            what += f" (only {' '.join(args.only)}, budgets of {args.partition_sdc})"
        budgeted = f"{first}\n/* {what}, for the top's repairs only. */\n{rest}"
        if args.library_name is not None:
            header = re.compile(r"\blibrary\s*\(\s*" + re.escape(library.name) + r"\s*\)")
            if len(header.findall(budgeted)) != 1:
                raise CannotRun(f"{args.liberty}: the library's header is not found once")
            budgeted = header.sub(f"library ({args.library_name})", budgeted, count=1)

        # Read the copy back and check its pins and raised arcs
        _, _, written = cell_pins(parse_liberty(budgeted, args.output), args.output)
        if sorted(written) != sorted(pins):
            raise CannotRun(f"{args.output}: the pins differ from those of {args.liberty}")
        for (side, name), target in targets.items():
            arcs = sides[side][0](written[name][0], CORE_CLOCK, args.output)
            if not arcs:
                raise CannotRun(f"{args.output}: {name} has no {side} arc after the edits")
            for timing, tables in arcs:
                for table in tables:
                    for item in table.tables["values"]:
                        if min(numbers(item, f"{args.output}: {table.where()}")) < round(target, 5) - 1e-9:
                            raise CannotRun(f"{args.output}: {table.where()} is still under its budgeted value")
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(budgeted)
        print(f"budget_view: wrote {args.output}, {len(edits)} tables raised")
    except CannotRun as error:
        print(f"budget_view: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
