#!/usr/bin/env python3
"""Outline and pin geometry of two abstracts of a block, compared."""

import argparse
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def read_abstract(path):
    """The first macro of a LEF as its size, class and pins with their port shapes."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    lines = [line.split("#", 1)[0].strip() for line in path.read_text().splitlines()]
    macro = {"name": None, "size": None, "class": None, "origin": None, "foreign": None, "pins": {}}
    pin = None
    layer = None
    in_port = False
    for line in lines:
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro["name"] is not None:
                break
            macro["name"] = words[1]
        elif macro["name"] is None:
            continue
        elif words[0] == "PIN" and pin is None:
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": None, "shapes": set()}
        elif pin is not None and words[:2] == ["END", pin]:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            macro["pins"][pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            macro["pins"][pin]["use"] = words[1]
        elif pin is not None and words[0] == "PORT":
            in_port = True
            layer = None
        elif pin is not None and in_port and words == ["END"]:
            in_port = False
        elif pin is not None and in_port and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and in_port and words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise CannotRun(f"{path}: pin {pin} has a shape without a layer")
            numbers = tuple(round(float(value), 4) for value in words[1:])
            macro["pins"][pin]["shapes"].add((layer, words[0], numbers))
        elif pin is None and words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif pin is None and words[0] == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif pin is None and words[0] == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif pin is None and words[0] == "FOREIGN":
            macro["foreign"] = " ".join(words[1:])
    if macro["name"] is None:
        raise CannotRun(f"{path} has no MACRO")
    if macro["size"] is None:
        raise CannotRun(f"{path}: macro {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise CannotRun(f"{path}: macro {macro['name']} has no pins")
    return macro


def compare(frozen, eco, labels=("frozen", "ECO's")):
    """Differences in outline and pins, as lines of text."""
    faults = []
    for key in ("name", "size", "class", "origin", "foreign"):
        if frozen[key] != eco[key]:
            faults.append(f"{key}: {frozen[key]} in the {labels[0]} abstract, {eco[key]} in the {labels[1]}")
    for name in sorted(set(frozen["pins"]) - set(eco["pins"])):
        faults.append(f"pin {name} is missing from the {labels[1]} abstract")
    for name in sorted(set(eco["pins"]) - set(frozen["pins"])):
        faults.append(f"pin {name} is new in the {labels[1]} abstract")
    for name in sorted(set(frozen["pins"]) & set(eco["pins"])):
        before = frozen["pins"][name]
        after = eco["pins"][name]
        for key in ("direction", "use"):
            if before[key] != after[key]:
                faults.append(f"pin {name}: {key} {before[key]} became {after[key]}")
        for shape in sorted(before["shapes"] - after["shapes"]):
            faults.append(f"pin {name}: shape {shape[1]} {' '.join(map(str, shape[2]))} on {shape[0]} is gone")
        for shape in sorted(after["shapes"] - before["shapes"]):
            faults.append(f"pin {name}: shape {shape[1]} {' '.join(map(str, shape[2]))} on {shape[0]} is new")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="LEF abstract of the frozen block")
    parser.add_argument("--eco", required=True, help="LEF abstract of the changed block")
    parser.add_argument("--labels", nargs=2, default=["frozen", "ECO's"], metavar=("FROZEN", "CHANGED"),
                        help="how the messages name the two abstracts (frozen, ECO's)")
    args = parser.parse_args()

    try:
        print(f"compare_abstracts: reading {args.frozen} and {args.eco}", flush=True)
        frozen = read_abstract(args.frozen)
        eco = read_abstract(args.eco)
    except CannotRun as error:
        print(f"compare_abstracts: FAIL, cannot run: {error}")
        return 2

    shapes = sum(len(pin["shapes"]) for pin in frozen["pins"].values())
    print(f"compare_abstracts: {frozen['name']}, size {frozen['size'][0]} by {frozen['size'][1]} um, "
          f"{len(frozen['pins'])} pins with {shapes} port shapes; obstructions and antenna figures are not compared")
    faults = compare(frozen, eco, args.labels)
    for fault in faults[:40]:
        print(f"compare_abstracts: {fault}")
    if len(faults) > 40:
        print(f"compare_abstracts: ... and {len(faults) - 40} more")
    if faults:
        print(f"compare_abstracts: FAIL, {len(faults)} differences in outline or pins")
        return 1
    print("compare_abstracts: PASS, outline, pins and port shapes are the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
