#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from port to port."""

import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

PARTITION = "mask_eval"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf\w+_\d+")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+")


class CannotRun(Exception):
    pass


def name_of(token):
    """A net or instance name without the escape and spaces of Verilog."""
    token = token[1:] if token.startswith("\\") else token
    return re.sub(r"\s+", "", token)


def read_modules(path):
    """Modules of a netlist: ports with directions, instances and assignments."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"netlist {path} is missing")
    tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S))
    modules, module, at = {}, None, 0
    while at < len(tokens):
        statement = []
        while at < len(tokens) and tokens[at] != ";":
            if tokens[at] == "endmodule":
                break
            statement.append(tokens[at])
            at += 1
        closing = at < len(tokens) and tokens[at] == "endmodule"
        at += 1
        if closing:
            if statement:
                raise CannotRun(f"{path}: statement without ';' before endmodule in {module['name']}")
            module = None
            continue
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            module = {"name": name_of(statement[1]), "ports": {}, "instances": {}, "assigns": []}
            modules[module["name"]] = module
        elif module is None:
            raise CannotRun(f"{path}: text outside a module: {' '.join(statement[:6])}")
        elif keyword in ("input", "output", "inout"):
            width = None
            names = statement[1:]
            if names and names[0] == "[":
                close = names.index("]")
                msb, lsb = int(names[1]), int(names[3])
                width = range(min(msb, lsb), max(msb, lsb) + 1)
                names = names[close + 1:]
            for name in (name_of(word) for word in names if word != ","):
                bits = [name] if width is None else [f"{name}[{bit}]" for bit in width]
                for bit in bits:
                    module["ports"][bit] = keyword
        elif keyword in ("wire", "supply0", "supply1"):
            continue
        elif keyword == "assign":
            if len(statement) != 4 or statement[2] != "=":
                raise CannotRun(f"{path}: assignment not understood: {' '.join(statement)}")
            module["assigns"].append((name_of(statement[1]), name_of(statement[3])))
        else:
            module["instances"][name_of(statement[1])] = (keyword, instance_pins(statement, path))
    if not modules:
        raise CannotRun(f"{path} holds no module")
    return modules


def instance_pins(statement, path):
    """Pin to net of an instance statement; a pin on a concatenation or constant gets None."""
    pins, at = {}, 2
    if statement[at] != "(":
        raise CannotRun(f"{path}: instance not understood: {' '.join(statement[:8])}")
    at += 1
    while at < len(statement) and statement[at] != ")":
        if statement[at] == ",":
            at += 1
            continue
        if statement[at] != ".":
            raise CannotRun(f"{path}: connection of {name_of(statement[1])} not understood")
        pin = statement[at + 1]
        depth, start = 0, at + 2
        at = start
        while True:
            depth += {"(": 1, ")": -1}.get(statement[at], 0)
            at += 1
            if depth == 0:
                break
        inside = statement[start + 1:at - 1]
        pins[pin] = name_of(inside[0]) if len(inside) == 1 and not re.match(r"\d", inside[0]) else None
    return pins


class Netlist:
    """Loads and drivers of one module, for tracing scan paths."""

    def __init__(self, module):
        self.module = module
        self.loads = defaultdict(list)
        for instance, (cell, pins) in module["instances"].items():
            for pin, net in pins.items():
                if net is not None:
                    self.loads[net].append((instance, pin))
        for target, source in module["assigns"]:
            self.loads[source].append(("=", target))

    def cell(self, instance):
        return self.module["instances"][instance][0]

    def net(self, instance, pin):
        return self.module["instances"][instance][1].get(pin)

    def next_stages(self, net, inverted, chain_ports):
        """Scan stages and chain output ports reached from a net through buffers, inverters and assignments."""
        found, queue, seen = [], deque([(net, inverted)]), {net}
        while queue:
            current, parity = queue.popleft()
            if current in chain_ports:
                found.append(("port", current, parity))
            for instance, pin in self.loads.get(current, []):
                if instance == "=":
                    after, flip = pin, False
                else:
                    cell = self.cell(instance)
                    if pin == "SCD" and SCAN_FLOP.fullmatch(cell):
                        found.append(("flop", instance, parity))
                        continue
                    if pin == "scan_in" and cell == PARTITION:
                        found.append(("partition", instance, parity))
                        continue
                    if pin == "A" and BUFFER.fullmatch(cell):
                        after, flip = self.net(instance, "X"), False
                    elif pin == "A" and INVERTER.fullmatch(cell):
                        after, flip = self.net(instance, "Y"), True
                    else:
                        continue
                if after is not None and after not in seen:
                    seen.add(after)
                    queue.append((after, parity ^ flip))
        return found


def trace(netlist, scan_in, scan_out, chain_ports, partition_chain=None):
    """Flip-flops, partitions and inversion of the chain from scan_in to scan_out."""
    flops, partitions, inverted, net = 0, [], False, scan_in
    limit = len(netlist.module["instances"]) + 1
    while True:
        found = netlist.next_stages(net, inverted, chain_ports)
        if len(found) != 1:
            where = "the chain stops" if not found else f"the chain forks to {', '.join(name for kind, name, parity in found[:3])}"
            raise CannotRun(f"{scan_in} to {scan_out}: {where} after {flops} flip-flops, at net {net}")
        kind, name, inverted = found[0]
        if kind == "port":
            if name != scan_out:
                raise CannotRun(f"{scan_in} ends at {name}, not {scan_out}")
            return flops, partitions, inverted
        if kind == "flop":
            flops += 1
            net = netlist.net(name, "Q")
        else:
            if partition_chain is None:
                raise CannotRun(f"{scan_in} passes {name}, but no partition netlist was given")
            flops += partition_chain[0]
            inverted ^= partition_chain[1]
            partitions.append(name)
            net = netlist.net(name, "scan_out")
        if net is None or flops > limit:
            raise CannotRun(f"{scan_in} to {scan_out}: the chain has no way on after {name}")


def chain_ports(module):
    """Pairs of scan input and output ports, by bit."""
    inputs = sorted(port for port, direction in module["ports"].items()
                    if direction == "input" and re.fullmatch(r"scan_in(\[\d+\])?", port))
    pairs = [(port, port.replace("scan_in", "scan_out")) for port in inputs]
    for scan_in, scan_out in pairs:
        if module["ports"].get(scan_out) != "output":
            raise CannotRun(f"{module['name']} has {scan_in} but no output {scan_out}")
    if not pairs:
        raise CannotRun(f"{module['name']} has no scan_in port")
    return sorted(pairs, key=lambda pair: int(re.sub(r"\D", "", pair[0]) or 0))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--partition", help="netlist of the partition, for a top that holds it")
    parser.add_argument("--plusargs", type=Path, help="file of plusargs with each chain's length and inversion")
    args = parser.parse_args()

    try:
        print(f"scan_chains: tracing {args.top} in {args.netlist}", flush=True)
        partition_chain = None
        if args.partition:
            module = read_modules(args.partition).get(PARTITION)
            if module is None:
                raise CannotRun(f"{args.partition} has no module {PARTITION}")
            ports = chain_ports(module)
            if len(ports) != 1:
                raise CannotRun(f"{PARTITION} has {len(ports)} chains, not 1")
            partition_chain = trace(Netlist(module), *ports[0], {ports[0][1]})[::2]
            print(f"scan_chains: {PARTITION} chain of {partition_chain[0]} flip-flops"
                  f"{', inverted' if partition_chain[1] else ''}")
        module = read_modules(args.netlist).get(args.top)
        if module is None:
            raise CannotRun(f"{args.netlist} has no module {args.top}")
        netlist = Netlist(module)
        ports = chain_ports(module)
        outputs = {scan_out for scan_in, scan_out in ports}
        lines = []
        for index, (scan_in, scan_out) in enumerate(ports):
            flops, partitions, inverted = trace(netlist, scan_in, scan_out, outputs, partition_chain)
            print(f"scan_chains: chain {index}, {scan_in} to {scan_out}: {flops} flip-flops"
                  + (f" through {', '.join(partitions)}" if partitions else "") + (", inverted" if inverted else ""))
            lines += [f"+chain_length{index}={flops}", f"+chain_invert{index}={int(inverted)}"]
        total = sum(SCAN_FLOP.fullmatch(cell) is not None for cell, pins in module["instances"].values())
        print(f"scan_chains: {len(ports)} chains, {total} scan flip-flops in {args.top} itself")
        if args.plusargs:
            args.plusargs.parent.mkdir(parents=True, exist_ok=True)
            args.plusargs.write_text("\n".join([f"+chains={len(ports)}"] + lines) + "\n")
    except (CannotRun, OSError, ValueError, IndexError, KeyError) as error:
        print(f"scan_chains: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
