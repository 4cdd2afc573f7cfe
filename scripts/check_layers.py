#!/usr/bin/env python3
"""Routing layers of signal and clock nets."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TECH_LEF = "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"

# Targets of the specification
SIGNAL_TOP_LAYER = "met4"


class CannotRun(Exception):
    pass


def layer_index(name):
    match = re.fullmatch(r"met(\d)", name)
    if match:
        return int(match.group(1))
    if name == "li1":
        return 0
    raise CannotRun(f"routing layer {name} not known")


def lef_vias(path):
    """Routing layers of each fixed via of a LEF."""
    path = Path(os.path.expandvars(path))
    if not path.is_file():
        raise CannotRun(f"LEF {path} is missing")
    vias, name = {}, None
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if words[:1] == ["VIA"] and len(words) > 1:
            name = words[1]
            vias[name] = set()
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name and words[:1] == ["LAYER"] and len(words) > 1 and not words[1].startswith("via") \
                and not words[1].startswith("mcon"):
            vias[name].add(words[1].rstrip(";"))
    return vias


def def_statements(path, section):
    """Statements of one section of a DEF, as lists of words."""
    inside, buffer = False, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == section and not buffer
                continue
            if words[0] == "END" and words[1:2] == [section] and not buffer:
                return
            buffer.extend(words)
            if buffer[-1] == ";":
                yield buffer
                buffer = []
    if inside:
        raise CannotRun(f"{path}: section {section} does not end")


def read_layout(path, vias):
    """Layers of each net's wires and vias, clock nets, and layers of each signal pin."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"DEF {path} is missing")
    for words in def_statements(path, "VIAS"):
        if words[0] == "-":
            layers = set()
            if "LAYERS" in words:
                at = words.index("LAYERS")
                layers = {words[at + 1], words[at + 3]}
            for at, word in enumerate(words):
                if word in ("RECT", "POLYGON") and words[at - 1] == "+":
                    layers.add(words[at + 1])
            vias[words[1]] = {layer for layer in layers if not layer.startswith(("via", "mcon"))}
    nets, clocks, statements = defaultdict(Counter), set(), 0
    for words in def_statements(path, "NETS"):
        if words[0] != "-":
            continue
        statements += 1
        name = words[1]
        if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
            clocks.add(name)
        layer = None
        for at, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD") and at + 1 < len(words):
                layer = words[at + 1]
                nets[name][layer] += 1
            elif layer and word in vias:
                for via_layer in vias[word]:
                    nets[name][via_layer] += 1
            elif layer and re.fullmatch(r"[A-Za-z]\w*", word) and words[at - 1] == ")" and word not in ("RECT", "MASK", "VIRTUAL"):
                raise CannotRun(f"{path}: via {word} of net {name} is in no LEF or DEF read")
    if not statements:
        raise CannotRun(f"{path} has no NETS")
    pins = {}
    for words in def_statements(path, "PINS"):
        if words[0] == "-" and not ("USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND")):
            pins[words[1]] = {words[at + 1] for at, word in enumerate(words) if word == "LAYER"}
    return nets, clocks, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="*", default=[TECH_LEF], help="LEF files with the vias")
    parser.add_argument("--clock-top-layer", default=SIGNAL_TOP_LAYER, help="highest layer of clock nets")
    args = parser.parse_args()

    failed = 0
    print(f"check_layers: signal nets and pins of {args.def_file} on met1 to {SIGNAL_TOP_LAYER}, "
          f"clock nets up to {args.clock_top_layer}", flush=True)
    try:
        vias = {}
        for lef in args.lef:
            vias.update(lef_vias(lef))
        nets, clocks, pins = read_layout(args.def_file, vias)
        routed = {name: layers for name, layers in nets.items() if layers}
        if not routed:
            raise CannotRun("the layout has no signal wires yet, so there is nothing to check")
        signal_limit = layer_index(SIGNAL_TOP_LAYER)
        clock_limit = layer_index(args.clock_top_layer)
        usage = Counter()
        offenders = []
        for name, layers in routed.items():
            limit = clock_limit if name in clocks else signal_limit
            for layer, count in layers.items():
                usage[layer, name in clocks] += count
                if layer_index(layer) > limit:
                    offenders.append((name, layer, name in clocks))
        for (layer, clock), count in sorted(usage.items(), key=lambda item: (layer_index(item[0][0]), item[0][1])):
            print(f"  {layer:5} {'clock' if clock else 'signal':6} {count:8d} wires and vias")
        print(f"  {len(routed)} routed nets, {len(clocks)} of them clock nets")
        bad_pins = sorted(name for name, layers in pins.items() if any(layer_index(layer) > signal_limit for layer in layers))
        if offenders:
            failed += 1
            print(f"FAIL layers: {len({name for name, layer, clock in offenders})} nets above their top layer: " + ", ".join(
                f"{name} ({'clock' if clock else 'signal'}) on {layer}" for name, layer, clock in offenders[:5]))
        else:
            print(f"PASS layers: signal nets up to {SIGNAL_TOP_LAYER}, clock nets up to {args.clock_top_layer}")
        if bad_pins:
            failed += 1
            print(f"FAIL pins: {len(bad_pins)} signal pins above {SIGNAL_TOP_LAYER}: {', '.join(bad_pins[:5])}")
        else:
            print(f"PASS pins: {len(pins)} signal pins up to {SIGNAL_TOP_LAYER}")
    except (CannotRun, OSError, ValueError, IndexError) as error:
        print(f"FAIL run: the check cannot run: {error}")
        failed += 1
    print(f"check_layers: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
