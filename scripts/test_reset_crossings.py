"""Reset crossing check on small netlists of its own."""

import json
import os
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
ROOT = SCRIPTS.parent
OPTIONS = ["--clock-gate", "gate_cell:CLK:GCLK", "--macro", "memory_cell:clk0",
           "--synchronizer", "l0tp_sync.stage_1"]


class Sketch:
    """A flattened netlist in the elaborator's JSON form, built net by net."""

    def __init__(self):
        self.next_bit = 2
        self.ports = {}
        self.cells = {}
        self.netnames = {}
        self.constants = 0
        for name in ("clk", "ring_clk", "rst_n", "ring_rst_n", "data_in", "other_in"):
            self.ports[name] = {"direction": "input", "bits": self.net(name)}

    def net(self, name, width=1):
        if name in self.netnames:
            return self.netnames[name]["bits"]
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        self.netnames[name] = {"hide_name": 0, "bits": bits, "attributes": {}}
        return bits

    def cell(self, name, kind, pins, outputs, source="rtl/unit.sv:1.1", parameters=None):
        self.cells[name] = {"hide_name": 0, "type": kind, "parameters": parameters or {},
                            "attributes": {"src": source},
                            "port_directions": {pin: "output" if pin in outputs else "input" for pin in pins},
                            "connections": pins}

    def flop(self, name, data, clock="clk", reset=None, width=1, source="rtl/unit.sv:1.1"):
        pins = {"CLK": self.net(clock), "D": data if isinstance(data, list) else self.net(data, width),
                "Q": self.net(name, width)}
        if reset:
            pins["ARST"] = self.net(reset)
        self.cell(f"$driver${name}", "$adff" if reset else "$dff", pins, ["Q"], source)

    def gate(self, kind, inputs, output):
        pins = {"A": self.net(inputs[0])}
        if len(inputs) > 1:
            pins["B"] = self.net(inputs[1])
        pins["Y"] = self.net(output)
        self.cells[f"$auto${kind}${len(self.cells)}"] = {
            "hide_name": 1, "type": kind, "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"} if len(inputs) > 1
            else {"A": "input", "Y": "output"}, "connections": pins}

    def crossing_reset(self):
        """Both pins clear a reset synchronizer of clk, which clears its own flip-flops."""
        self.gate("$and", ["rst_n", "ring_rst_n"], "either_rst_n")
        self.flop("u_cross.stage_1", ["1"], reset="either_rst_n", source="rtl/l0tp_reset_sync.sv:14.3")
        self.flop("u_cross.stage_2", "u_cross.stage_1", reset="either_rst_n", source="rtl/l0tp_reset_sync.sv:14.3")
        self.gate("$buf", ["u_cross.stage_2"], "cross_rst_n")

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        module = {"attributes": {"top": "1"}, "ports": self.ports, "cells": self.cells, "netnames": self.netnames}
        (folder / "netlist.json").write_text(json.dumps({"modules": {"top": module}}))
        return write_design(folder)


def write_design(folder):
    design = {"top": "top", "clocks": [{"port": "clk"}, {"port": "ring_clk"}],
              "reset": {"port": "rst_n", "active": "low", "sync": False},
              "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": False}]}
    (folder / "design.json").write_text(json.dumps(design))
    return folder


def check(folder, *extra):
    result = subprocess.run([sys.executable, str(SCRIPTS / "reset_crossings.py"), folder / "netlist.json",
                             "--design", folder / "design.json", *OPTIONS, *extra],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def hazard_sketch():
    """A flip-flop of the crossing reset feeds one of the core reset through a gate."""
    sketch = Sketch()
    sketch.crossing_reset()
    sketch.flop("request_ack", "data_in", reset="cross_rst_n")
    sketch.flop("state", "state_next", reset="rst_n")
    sketch.gate("$and", ["request_ack", "data_in"], "state_next")
    return sketch


def test_reset_crossings_pass_a_single_reset(tmp_path):
    sketch = Sketch()
    sketch.flop("count", "data_in", reset="rst_n")
    sketch.flop("state", "state_next", reset="rst_n")
    sketch.gate("$xor", ["count", "state"], "state_next")
    code, text = check(sketch.write(tmp_path))
    assert code == 0, text
    assert "0 hazards" in text and "PASS" in text


def test_reset_crossings_fail_a_source_of_another_reset(tmp_path):
    code, text = check(hazard_sketch().write(tmp_path))
    assert code == 1, text
    assert "asserted by {ring_rst_n, rst_n}: cross_rst_n (1 registers)" in text
    row = next(line.split() for line in text.splitlines() if line.strip().startswith("hazard"))
    assert row == ["hazard", "clk", "request_ack", "{ring_rst_n,", "rst_n}", "state", "{rst_n}"]


def test_reset_crossings_pass_a_source_whose_reset_the_destination_shares(tmp_path):
    sketch = Sketch()
    sketch.crossing_reset()
    sketch.flop("state", "data_in", reset="rst_n")
    sketch.flop("request_ack", "ack_next", reset="cross_rst_n")
    sketch.gate("$not", ["state"], "ack_next")
    code, text = check(sketch.write(tmp_path))
    assert code == 0, text


def test_reset_crossings_fail_a_destination_without_reset_fed_by_two_resets(tmp_path):
    sketch = hazard_sketch()
    sketch.flop("shift", "shift_next", width=1)
    sketch.gate("$or", ["request_ack", "state"], "shift_next")
    code, text = check(sketch.write(tmp_path))
    assert code == 1
    rows = [line.split()[2:4] for line in text.splitlines() if line.strip().startswith("hazard, mixed")]
    assert sorted(rows) == [["clk", "request_ack"], ["clk", "state"]]


def test_reset_crossings_pass_a_destination_without_reset_fed_by_one_reset(tmp_path):
    sketch = Sketch()
    sketch.flop("state", "data_in", reset="rst_n")
    sketch.flop("count", "other_in", reset="rst_n")
    sketch.flop("shift", "shift_next")
    sketch.gate("$and", ["state", "count"], "shift_next")
    code, text = check(sketch.write(tmp_path))
    assert code == 0, text


def test_reset_crossings_allow_a_synchronizer_first_stage(tmp_path):
    sketch = Sketch()
    sketch.crossing_reset()
    sketch.flop("u_up.stage_1", "cross_rst_n", reset="rst_n", source="rtl/l0tp_sync.sv:13.3")
    code, text = check(sketch.write(tmp_path))
    assert code == 0, text
    assert "allowed, synchronizer" in text and "u_up.stage_1" in text
    assert "0 hazards, 1 crossings allowed" in text


def test_reset_crossings_flag_a_second_stage(tmp_path):
    sketch = Sketch()
    sketch.crossing_reset()
    sketch.flop("u_up.stage_2", "cross_rst_n", reset="rst_n", source="rtl/l0tp_sync.sv:13.3")
    code, text = check(sketch.write(tmp_path))
    assert code == 1 and "1 hazards" in text


def test_reset_crossings_leave_other_clocks_alone(tmp_path):
    sketch = Sketch()
    sketch.crossing_reset()
    sketch.flop("busy", "busy_next", clock="ring_clk", reset="ring_rst_n")
    sketch.gate("$and", ["u_cross.stage_2", "data_in"], "busy_next")
    code, text = check(sketch.write(tmp_path))
    assert code == 0, text
    assert "0 crossings" in text


def test_reset_crossings_trace_a_gated_clock(tmp_path):
    sketch = hazard_sketch()
    sketch.cell("u_gate", "gate_cell", {"CLK": sketch.net("clk"), "GATE": sketch.net("data_in"), "GCLK":
                                        sketch.net("gated_clk")}, ["GCLK"])
    sketch.flop("mask", "mask_next", clock="gated_clk", reset="rst_n")
    sketch.gate("$not", ["request_ack"], "mask_next")
    code, text = check(sketch.write(tmp_path))
    assert code == 1
    assert any(line.split()[2:3] == ["request_ack"] and "mask" in line for line in text.splitlines())


def test_reset_crossings_take_a_macro_output_as_a_source_without_reset(tmp_path):
    sketch = Sketch()
    sketch.crossing_reset()
    sketch.cell("u_memory", "memory_cell", {"clk0": sketch.net("clk"), "din0": sketch.net("u_cross.stage_2"),
                                            "dout0": sketch.net("read_data")}, ["dout0"])
    sketch.flop("word", "read_data", reset="rst_n")
    code, text = check(sketch.write(tmp_path))
    assert code == 0, text


def test_reset_crossings_fail_an_untraced_clock(tmp_path):
    sketch = Sketch()
    sketch.flop("state", "data_in", clock="other_in", reset="rst_n")
    code, text = check(sketch.write(tmp_path))
    assert code == 1 and "clock cannot be traced" in text and "other_in" in text
    assert "FAIL, the check cannot run" in text


def test_reset_crossings_fail_a_clock_from_logic(tmp_path):
    sketch = Sketch()
    sketch.gate("$and", ["clk", "data_in"], "mixed_clk")
    sketch.flop("state", "data_in", clock="mixed_clk", reset="rst_n")
    code, text = check(sketch.write(tmp_path))
    assert code == 1 and "is driven by $and" in text


def test_reset_crossings_fail_a_reset_from_a_data_input(tmp_path):
    sketch = Sketch()
    sketch.gate("$and", ["rst_n", "data_in"], "soft_rst_n")
    sketch.flop("state", "other_in", reset="soft_rst_n")
    code, text = check(sketch.write(tmp_path))
    assert code == 1 and "reaches input data_in, which is no reset of the design" in text


def test_reset_crossings_fail_an_unknown_cell(tmp_path):
    sketch = hazard_sketch()
    sketch.cell("u_latch", "$dlatch", {"EN": sketch.net("clk"), "D": sketch.net("data_in"),
                                       "Q": sketch.net("held")}, ["Q"])
    code, text = check(sketch.write(tmp_path))
    assert code == 1 and "$dlatch" in text and "cannot run" in text


def test_reset_crossings_fail_a_combinational_loop(tmp_path):
    sketch = Sketch()
    sketch.gate("$and", ["loop_b", "data_in"], "loop_a")
    sketch.gate("$or", ["loop_a", "other_in"], "loop_b")
    sketch.flop("state", "loop_a", reset="rst_n")
    code, text = check(sketch.write(tmp_path))
    assert code == 1 and "combinational loop" in text


def test_reset_crossings_fail_an_unread_netlist(tmp_path):
    folder = Sketch().write(tmp_path)
    (folder / "netlist.json").write_text('{"modules": {"top": ')
    code, text = check(folder)
    assert code == 1 and "is not JSON" in text
    (folder / "netlist.json").unlink()
    code, text = check(folder)
    assert code == 1 and "is missing" in text


def test_reset_crossings_elaborate_and_flag_the_rtl(tmp_path):
    """The elaboration script on two small modules, with the test input held at 0."""
    (tmp_path / "l0tp_sync.sv").write_text("""
module l0tp_sync (input logic clk, input logic rst_n, input logic async_in, output logic sync_out);
  logic stage_1;
  logic stage_2;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= async_in;
      stage_2 <= stage_1;
    end
  end
  assign sync_out = stage_2;
endmodule
""")
    (tmp_path / "top.sv").write_text("""
module top (input logic clk, input logic ring_clk, input logic rst_n, input logic ring_rst_n,
            input logic scan_mode, input logic data_in, output logic state);
  logic either_rst_n;
  logic cross_rst_n;
  logic request_sync;
  assign either_rst_n = rst_n & ring_rst_n;
  assign cross_rst_n = scan_mode ? rst_n : either_rst_n;
  l0tp_sync u_request_sync (.clk(clk), .rst_n(cross_rst_n), .async_in(data_in), .sync_out(request_sync));
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 1'b0;
    end else if (request_sync) begin
      state <= !state;
    end
  end
endmodule
""")
    netlist = tmp_path / "netlist.json"
    environment = dict(os.environ, RESET_CROSSINGS_TOP="top", RESET_CROSSINGS_TIES="scan_mode",
                       RESET_CROSSINGS_FILES=f"{tmp_path / 'l0tp_sync.sv'} {tmp_path / 'top.sv'}",
                       RESET_CROSSINGS_OUTPUT=str(netlist))
    result = subprocess.run(["yosys", "-c", str(SCRIPTS / "reset_crossings.tcl")], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr
    assert "reset_crossings: scan_mode held at 0" in result.stdout
    code, text = check(write_design(tmp_path))
    assert code == 1, text
    assert "asserted by {ring_rst_n, rst_n}: cross_rst_n (2 registers)" in text
    rows = [line.split() for line in text.splitlines() if line.strip().startswith("hazard")]
    assert [row[2] for row in rows] == ["u_request_sync.stage_2"] and rows[0][5] == "state"
