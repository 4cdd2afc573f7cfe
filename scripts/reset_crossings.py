#!/usr/bin/env python3
"""Reset domain crossings of an elaborated netlist."""

import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

ASYNC_PINS = {"ARST", "ALOAD", "AD", "SET", "CLR"}
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre"}

# Cells whose output bit i reads input bits i only
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}

# Cells whose every output bit may read every input bit
WHOLE = {"$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$neg", "$eq", "$ne", "$eqx",
         "$nex", "$lt", "$le", "$gt", "$ge", "$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or",
         "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
         "$alu", "$lcu", "$fa", "$macc", "$lut", "$sop", "$concat", "$slice",
         "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_", "$_ORNOT_",
         "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_"}

CLOCK_BUFFERS = {"$buf", "$pos", "$not", "$_BUF_", "$_NOT_"}


class CannotRun(Exception):
    pass


def resets_text(resets):
    return "{" + ", ".join(sorted(resets)) + "}" if resets else "none"


def index_text(indices):
    """Bit indices as a Verilog range or a list of them."""
    indices = sorted(indices)
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"[{indices[0]}]" if len(indices) == 1 else f"[{indices[-1]}:{indices[0]}]"
    return "[" + ",".join(str(index) for index in reversed(indices)) + "]"


class Netlist:
    def __init__(self, path, design, clock_gates, macros, synchronizers):
        self.design = design
        self.clock_gates = clock_gates
        self.macros = macros
        self.synchronizers = synchronizers
        try:
            data = json.loads(Path(path).read_text())
        except FileNotFoundError:
            raise CannotRun(f"netlist {path} is missing")
        except (json.JSONDecodeError, UnicodeDecodeError) as error:
            raise CannotRun(f"netlist {path} is not JSON: {error}")
        module = data.get("modules", {}).get(design["top"]) if isinstance(data, dict) else None
        if not isinstance(module, dict):
            raise CannotRun(f"netlist {path} has no module {design['top']}")
        try:
            self.read(module)
        except (KeyError, TypeError, ValueError, IndexError) as error:
            raise CannotRun(f"netlist {path} not understood: {type(error).__name__} {error}")

    # Netlist tables

    def read(self, module):
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.names = defaultdict(list)
        for name, net in self.netnames.items():
            if net.get("hide_name"):
                continue
            offset = net.get("offset", 0)
            width = len(net["bits"])
            for position, bit in enumerate(net["bits"]):
                index = offset + (width - 1 - position if net.get("upto") else position)
                self.names[bit].append((name, index, width))

        self.drivers = {}
        self.ports = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.drive(bit, ("port", name, index))
                    self.ports[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction != "input":
                    for index, bit in enumerate(cell["connections"][pin]):
                        self.drive(bit, ("cell", name, pin, index))

        self.kinds = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in FLOPS:
                self.kinds[name] = "flop"
            elif kind in self.clock_gates:
                self.kinds[name] = "clock gate"
            elif kind in self.macros:
                self.kinds[name] = "macro"
            elif kind in BITWISE or kind in WHOLE or kind in ("$mux", "$bwmux", "$pmux", "$bmux", "$demux"):
                self.kinds[name] = "logic"
            else:
                raise CannotRun(f"cell {name} of type {kind} is neither logic, a flip-flop, a clock gate nor a macro")
        self.memo = {}
        self.whole_memo = {}

    def drive(self, bit, driver):
        if isinstance(bit, str):
            return
        if bit in self.drivers:
            raise CannotRun(f"net bit {bit} ({self.bit_name(bit)}) has two drivers")
        self.drivers[bit] = driver

    def bit_name(self, bit):
        """A net bit by its name nearest the top."""
        if isinstance(bit, str):
            return f"1'b{bit}"
        names = self.names.get(bit)
        if not names:
            return f"net {bit}"
        name, index, width = min(names, key=lambda entry: (entry[0].count("."), entry[0]))
        return name if width == 1 else f"{name}[{index}]"

    def register_name(self, cell_name, bits):
        """The register that a cell's outputs form, by the variable that the cell was elaborated from."""
        base = None
        if cell_name.startswith("$driver$"):
            base = cell_name[len("$driver$"):]
        elif cell_name.startswith("$memory\\"):
            base = cell_name[len("$memory\\"):].rsplit("$", 1)[0]
            if base not in self.netnames:
                return base
        if base not in self.netnames:
            counts = defaultdict(int)
            for bit in bits:
                for name, _, _ in self.names.get(bit, []):
                    counts[name] += 1
            if not counts:
                return cell_name
            base = min(counts, key=lambda name: (-counts[name], -name.count("."), name))
        wanted = set(bits)
        net = self.netnames[base]
        offset = net.get("offset", 0)
        width = len(net["bits"])
        indices = [offset + (width - 1 - position if net.get("upto") else position)
                   for position, bit in enumerate(net["bits"]) if bit in wanted]
        if not indices or len(indices) == width:
            return base
        return base + index_text(indices)

    # Input bits that a logic output bit reads

    def reads(self, cell_name, pin, index):
        cell = self.cells[cell_name]
        kind = cell["type"]
        pins = cell["connections"]
        parameters = cell.get("parameters", {})

        def signed(name):
            return int(str(parameters.get(name, "0")), 2)

        def extended(name, at):
            bits = pins.get(name, [])
            if at < len(bits):
                return [bits[at]]
            return [bits[-1]] if bits and signed(f"{name}_SIGNED") else []

        if kind in BITWISE:
            return extended("A", index) + extended("B", index)
        if kind == "$mux":
            return [pins["A"][index], pins["B"][index]] + pins["S"]
        if kind == "$bwmux":
            return [pins["A"][index], pins["B"][index], pins["S"][index]]
        if kind == "$pmux":
            width = len(pins["Y"])
            return [pins["A"][index]] + pins["B"][index::width] + pins["S"]
        if kind == "$bmux":
            width = len(pins["Y"])
            return pins["A"][index::width] + pins["S"]
        if kind == "$demux":
            width = len(pins["A"])
            return [pins["A"][index % width]] + pins["S"]
        return [bit for name, bits in pins.items() if cell["port_directions"][name] == "input" for bit in bits]

    # Flip-flops and macros that reach a bit through logic alone

    def start(self, bit):
        """Sources of a bit that no logic drives: a flip-flop, a macro or nothing."""
        driver = self.drivers.get(bit)
        if driver is None or driver[0] == "port":
            return frozenset()
        return frozenset([driver[1]])

    def logic_reads(self, bit):
        driver = self.drivers.get(bit) if not isinstance(bit, str) else None
        if driver is None or driver[0] != "cell" or self.kinds[driver[1]] != "logic":
            return None
        return self.reads(driver[1], driver[2], driver[3])

    def sources(self, root):
        memo = self.memo
        if root in memo:
            return memo[root]
        stack = [root]
        open_bits = set()
        while stack:
            bit = stack[-1]
            if bit in memo:
                stack.pop()
                continue
            reads = self.logic_reads(bit)
            if reads is None:
                memo[bit] = frozenset() if isinstance(bit, str) else self.start(bit)
                stack.pop()
                continue
            if bit not in open_bits:
                open_bits.add(bit)
                for read in reads:
                    if read in open_bits:
                        raise CannotRun(f"combinational loop through {self.bit_name(read)}")
                    if read not in memo:
                        stack.append(read)
                continue
            driver = self.drivers[bit]
            whole = self.cells[driver[1]]["type"] in WHOLE
            if whole and driver[1] in self.whole_memo:
                found = self.whole_memo[driver[1]]
            else:
                found = frozenset().union(*(memo[read] for read in reads))
                if whole:
                    self.whole_memo[driver[1]] = found
            memo[bit] = found
            open_bits.discard(bit)
            stack.pop()
        return memo[root]

    # Clock root of a clock pin, through buffers, inverters and clock gates

    def clock_root(self, bit):
        seen = []
        while True:
            seen.append(bit)
            driver = self.drivers.get(bit) if not isinstance(bit, str) else None
            if driver is None:
                return None, f"clock net {self.bit_name(bit)} has no driver"
            if driver[0] == "port":
                if driver[1] not in self.design["clocks"]:
                    return None, f"clock net comes from input {driver[1]}, which is no clock of the design"
                return driver[1], None
            cell = self.cells[driver[1]]
            if cell["type"] in CLOCK_BUFFERS:
                bit = cell["connections"]["A"][driver[3] if len(cell["connections"]["A"]) > 1 else 0]
            elif cell["type"] in self.clock_gates and driver[2] == self.clock_gates[cell["type"]][1]:
                bit = cell["connections"][self.clock_gates[cell["type"]][0]][0]
            else:
                return None, f"clock net {self.bit_name(bit)} is driven by {cell['type']} {driver[1]}"
            if len(seen) > 1000:
                return None, f"clock net {self.bit_name(bit)} loops"

    # Reset inputs whose assertion reaches a bit, through logic and flip-flops

    def assertion_set(self, root):
        resets = set()
        problems = []
        seen = {root}
        queue = [root]
        while queue:
            bit = queue.pop()
            if isinstance(bit, str):
                continue
            driver = self.drivers.get(bit)
            if driver is None:
                problems.append(f"{self.bit_name(bit)} has no driver")
                continue
            if driver[0] == "port":
                if driver[1] in self.design["resets"]:
                    resets.add(driver[1])
                else:
                    problems.append(f"it reaches input {self.ports[bit]}, which is no reset of the design")
                continue
            kind = self.kinds[driver[1]]
            cell = self.cells[driver[1]]
            if kind == "logic":
                reads = self.reads(driver[1], driver[2], driver[3])
            elif kind == "flop":
                reads = [bit for pin, bits in cell["connections"].items()
                         if cell["port_directions"][pin] == "input" and pin != "CLK"
                         for bit in (bits if len(bits) == 1 else [bits[driver[3]]])]
            else:
                problems.append(f"it reaches the output {driver[2]} of {kind} {driver[1]}")
                continue
            for read in reads:
                if read not in seen:
                    seen.add(read)
                    queue.append(read)
        if not resets and not problems:
            problems.append("it reaches no reset input")
        return frozenset(resets), problems


class Register:
    def __init__(self, name, kind, cell_name):
        self.name = name
        self.kind = kind
        self.cell = cell_name
        self.clock = None
        self.resets = frozenset()
        self.reset_nets = []
        self.reads = []
        self.synchronizer = False
        self.width = 0


def build(netlist):
    """Registers of the netlist with their clock root, reset assertion set and the bits that they read."""
    registers = {}
    problems = []
    reset_cache = {}
    for cell_name, kind in netlist.kinds.items():
        if kind == "logic":
            continue
        cell = netlist.cells[cell_name]
        pins = cell["connections"]
        directions = cell["port_directions"]
        outputs = [bit for pin, bits in pins.items() if directions[pin] != "input" for bit in bits]
        name = netlist.register_name(cell_name, outputs) if kind == "flop" else cell_name
        register = Register(name, kind, cell_name)
        register.width = len(outputs)
        registers[cell_name] = register

        # find the clock pins
        if kind == "flop":
            clock_pins = ["CLK"]
        elif kind == "clock gate":
            clock_pins = [netlist.clock_gates[cell["type"]][0]]
        else:
            clock_pins = netlist.macros[cell["type"]]
        roots = set()
        for pin in clock_pins:
            if pin not in pins:
                problems.append(f"{register.name}: {cell['type']} has no clock pin {pin}")
                continue
            root, problem = netlist.clock_root(pins[pin][0])
            if problem:
                problems.append(f"{register.name}: clock cannot be traced: {problem}")
            else:
                roots.add(root)
        if len(roots) > 1:
            problems.append(f"{register.name}: clock pins on {', '.join(sorted(roots))} at once")
        register.clock = roots.pop() if len(roots) == 1 else None

        # trace the asynchronous reset
        async_bits = [bit for pin, bits in pins.items() if kind == "flop" and pin in ASYNC_PINS for bit in bits]
        async_bits = [bit for bit in dict.fromkeys(async_bits) if not isinstance(bit, str)]
        resets = set()
        for bit in async_bits:
            if bit not in reset_cache:
                reset_cache[bit] = netlist.assertion_set(bit)
            found, trouble = reset_cache[bit]
            for problem in trouble:
                problems.append(f"{register.name}: reset {netlist.bit_name(bit)} cannot be traced: {problem}")
            resets |= found
        register.resets = frozenset(resets)
        register.reset_nets = [netlist.bit_name(bit) for bit in async_bits]

        # bits read through the data, enable and synchronous reset pins
        skipped = set(clock_pins) | ASYNC_PINS
        register.reads = [bit for pin, bits in pins.items()
                          if directions[pin] == "input" and pin not in skipped for bit in bits]
        module = Path(cell.get("attributes", {}).get("src", "").split(":")[0]).stem
        stage = register.name.split("[")[0].rsplit(".", 1)[-1]
        register.synchronizer = kind == "flop" and (module, stage) in netlist.synchronizers
    return registers, problems


def crossings(netlist, registers):
    """Pairs of source and destination registers across reset domains, with their verdict."""
    found = []
    for destination in registers.values():
        sources = set()
        for bit in destination.reads:
            sources |= netlist.sources(bit)
        sources = [registers[name] for name in sources
                   if registers[name].clock == destination.clock and registers[name].resets]
        if destination.resets:
            crossing = [source for source in sources if source.resets - destination.resets]
            verdict = "hazard"
        else:
            crossing = sources if len({source.resets for source in sources}) > 1 else []
            verdict = "hazard, mixed"
        for source in crossing:
            found.append((source, destination, "allowed, synchronizer" if destination.synchronizer else verdict))
    return sorted(found, key=lambda row: (row[2].startswith("allowed"), row[1].clock, row[1].name, row[0].name))


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def read_design(path):
    try:
        description = json.loads(Path(path).read_text())
        resets = [description["reset"]] + description.get("more_resets", [])
        return {"top": description["top"],
                "clocks": [clock["port"] for clock in description["clocks"]],
                "resets": [reset["port"] for reset in resets if reset.get("sync") is False]}
    except FileNotFoundError:
        raise CannotRun(f"design description {path} is missing")
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise CannotRun(f"design description {path} not understood: {type(error).__name__} {error}")


def pairs(values, what, parts):
    found = {}
    for value in values:
        fields = value.split(":")
        if len(fields) != parts or not all(fields):
            raise CannotRun(f"{what} {value} not understood")
        found[fields[0]] = fields[1:]
    return found


def main():
    parser = argparse.ArgumentParser(description="Reset domain crossings of an elaborated netlist.")
    parser.add_argument("netlist", help="JSON netlist, flattened, with its test inputs held")
    parser.add_argument("--design", required=True, help="design description with the top, clocks and resets")
    parser.add_argument("--clock-gate", action="append", default=[], metavar="CELL:CLOCK:GATED",
                        help="clock gate cell, its clock input and its gated clock output")
    parser.add_argument("--macro", action="append", default=[], metavar="CELL:CLOCK[,CLOCK]",
                        help="macro cell and its clock pins")
    parser.add_argument("--synchronizer", action="append", default=[], metavar="MODULE.REGISTER",
                        help="first stage of a synchronizer, where a crossing is resolved")
    arguments = parser.parse_args()

    try:
        design = read_design(arguments.design)
        clock_gates = pairs(arguments.clock_gate, "clock gate", 3)
        macros = {cell: pins[0].split(",") for cell, pins in pairs(arguments.macro, "macro", 2).items()}
        synchronizers = set()
        for value in arguments.synchronizer:
            if value.count(".") != 1:
                raise CannotRun(f"synchronizer {value} not understood")
            synchronizers.add(tuple(value.split(".")))
        print(f"reset_crossings: top {design['top']}, clocks {', '.join(design['clocks'])}, "
              f"asynchronous resets {', '.join(design['resets'])}")
        if not design["resets"]:
            raise CannotRun("the design description names no asynchronous reset")

        netlist = Netlist(arguments.netlist, design, clock_gates, macros, synchronizers)
        print(f"reset_crossings: read {arguments.netlist}: {len(netlist.cells)} cells")
        registers, problems = build(netlist)

        # registers by clock and by reset
        for clock in design["clocks"]:
            clocked = [register for register in registers.values() if register.clock == clock]
            flops = [register for register in clocked if register.kind == "flop"]
            print(f"reset_crossings: clock {clock}: {len(flops)} registers of {sum(flop.width for flop in flops)} "
                  f"flip-flops, {sum(register.kind == 'clock gate' for register in clocked)} clock gates, "
                  f"{sum(register.kind == 'macro' for register in clocked)} macros")
        by_reset = defaultdict(lambda: defaultdict(int))
        for register in registers.values():
            if register.kind == "flop":
                by_reset[register.resets][", ".join(register.reset_nets)] += 1
        for resets in sorted(by_reset, key=lambda resets: (len(resets), sorted(resets))):
            nets = ", ".join(f"{net or 'no reset'} ({count} registers)" for net, count in sorted(by_reset[resets].items()))
            print(f"reset_crossings: asserted by {resets_text(resets)}: {nets}")

        for problem in problems:
            print(f"reset_crossings: {problem}")
        if problems:
            raise CannotRun(f"{len(problems)} clocks or resets cannot be traced")

        rows = crossings(netlist, registers)
    except CannotRun as error:
        print(f"reset_crossings: {error}")
        print("reset_crossings: FAIL, the check cannot run")
        return 1

    print(f"reset_crossings: {len(rows)} crossings between reset domains in one clock domain")
    if rows:
        lines = [("verdict", "clock", "source", "asserted by", "destination", "asserted by")]
        lines += [(verdict, destination.clock, source.name, resets_text(source.resets), destination.name,
                   resets_text(destination.resets)) for source, destination, verdict in rows]
        print("\n".join(table(lines)))
    hazards = sum(not verdict.startswith("allowed") for _, _, verdict in rows)
    allowed = len(rows) - hazards
    print(f"reset_crossings: {hazards} hazards, {allowed} crossings allowed at the first stage of a synchronizer")
    print("reset_crossings: " + ("FAIL" if hazards else "PASS"))
    return 1 if hazards else 0


if __name__ == "__main__":
    sys.exit(main())
