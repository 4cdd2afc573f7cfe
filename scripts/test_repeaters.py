"""Repeater report on a small layout of its own."""

import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPTS = Path(__file__).resolve().parent
sys.path.insert(0, str(SCRIPTS))
import repeaters  # noqa: E402

# Cells of 2 x 2 um, a memory of 200 x 100 um turned E in the layout, and a partition of 300 x 150 um
CELLS = {
    "sky130_fd_sc_hd__inv_2": ({"A": "INPUT"}, {"Y": "OUTPUT"}),
    "sky130_fd_sc_hd__buf_2": ({"A": "INPUT"}, {"X": "OUTPUT"}),
    "sky130_fd_sc_hd__clkbuf_4": ({"A": "INPUT"}, {"X": "OUTPUT"}),
    "sky130_fd_sc_hd__nand2_1": ({"A": "INPUT", "B": "INPUT"}, {"Y": "OUTPUT"}),
    "sky130_fd_sc_hd__sdfxtp_1": ({"CLK": "INPUT", "D": "INPUT", "SCD": "INPUT", "SCE": "INPUT"}, {"Q": "OUTPUT"}),
}
BLOCKS = {
    "test_sram": ((200, 100), {"din0[0]": ("INPUT", (10, 0, 11, 1)), "dout1[0]": ("OUTPUT", (150, 99, 151, 100))}),
    "test_partition": ((300, 150), {"cand_data[0]": ("INPUT", (0, 75, 1, 76)),
                                    "mask_hit[0]": ("OUTPUT", (299, 10, 300, 11))}),
}

# Instance, master, place (um) and orientation
COMPONENTS = [
    ("u_mem_0.u_macro", "test_sram", 200, 400, "E"),
    ("u_mem_1.u_macro", "test_sram", 200, 800, "E"),
    ("u_mem_2.u_macro", "test_sram", 500, 400, "E"),
    ("u_mask_eval_0", "test_partition", 1000, 200, "N"),
    ("u_mask_eval_1", "test_partition", 1000, 700, "N"),
    ("u_ingress_0.word_q\\[0\\]", "sky130_fd_sc_hd__sdfxtp_1", 100, 500, "N"),
    ("rebuffer1", "sky130_fd_sc_hd__inv_2", 150, 700, "N"),
    ("rebuffer2", "sky130_fd_sc_hd__inv_2", 250, 700, "FS"),
    ("_100_", "sky130_fd_sc_hd__nand2_1", 700, 500, "N"),
    ("_101_", "sky130_fd_sc_hd__buf_2", 650, 500, "N"),
    ("load_slew1", "sky130_fd_sc_hd__buf_2", 900, 500, "N"),
    ("hold1", "sky130_fd_sc_hd__buf_2", 1400, 300, "N"),
    ("remap1", "sky130_fd_sc_hd__nand2_1", 400, 300, "N"),
    ("clkbuf_0_clk", "sky130_fd_sc_hd__clkbuf_4", 50, 50, "N"),
]
PORTS = [("clk", "INPUT", 20, 0), ("prim0_tvalid", "INPUT", 0, 300), ("req_tdata[0]", "OUTPUT", 2000, 500)]
NETS = {
    "clk": [("PIN", "clk"), ("clkbuf_0_clk", "A")],
    "clk_leaf": [("clkbuf_0_clk", "X"), ("u_ingress_0.word_q\\[0\\]", "CLK")],
    "prim0_tvalid": [("PIN", "prim0_tvalid"), ("_101_", "A"), ("remap1", "A"), ("remap1", "B")],
    "word_d": [("remap1", "Y"), ("u_ingress_0.word_q\\[0\\]", "D")],
    "word_q": [("u_ingress_0.word_q\\[0\\]", "Q"), ("rebuffer1", "A")],
    "net1": [("rebuffer1", "Y"), ("rebuffer2", "A")],
    "net2": [("rebuffer2", "Y"), ("u_mem_0.u_macro", "din0[0]")],
    "valid_buffered": [("_101_", "X"), ("_100_", "A"), ("_100_", "B")],
    "candidate": [("_100_", "Y"), ("load_slew1", "A")],
    "net3": [("load_slew1", "X"), ("u_mask_eval_0", "cand_data[0]"), ("u_mask_eval_1", "cand_data[0]")],
    "hit": [("u_mask_eval_0", "mask_hit[0]"), ("hold1", "A")],
    "req_tdata[0]": [("hold1", "X"), ("PIN", "req_tdata[0]")],
}
SPACING = {"spacing_um": {"horizontal": 50, "vertical": 100}, "load_ff_per_repeater": 120, "pin_ff": 2.5,
           "wire_ff_per_um": 0.2}


def write_lef(path, blocks=True):
    lines = ["VERSION 5.8 ;"]
    for name, (inputs, outputs) in CELLS.items():
        lines += [f"MACRO {name}", "  CLASS CORE ;", "  SIZE 2 BY 2 ;"]
        for pin, direction in {**inputs, **outputs}.items():
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    PORT", "      LAYER li1 ;",
                      "        RECT 0.5 0.5 0.7 0.7 ;", "    END", f"  END {pin}"]
        lines += ["  PIN VPWR", "    DIRECTION INOUT ;", "    USE POWER ;", "  END VPWR", f"END {name}"]
    for name, ((width, height), pins) in BLOCKS.items() if blocks else ():
        lines += [f"MACRO {name}", "  CLASS BLOCK ;", f"  SIZE {width} BY {height} ;"]
        for pin, (direction, rect) in pins.items():
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    PORT", "      LAYER met3 ;",
                      "        RECT " + " ".join(map(str, rect)) + " ;", "    END", f"  END {pin}"]
        lines += ["  OBS", "    LAYER met1 ;", "      RECT 0 0 1 1 ;", "  END", f"END {name}"]
    path.write_text("\n".join(lines + ["END LIBRARY"]) + "\n")
    return path


def write_def(path, components=COMPONENTS, nets=NETS, with_nets=True, with_components=True):
    lines = ["VERSION 5.8 ;", "DESIGN l0tp_top ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 2000000 1500000 ) ;"]
    if with_components:
        lines.append(f"COMPONENTS {len(components)} ;")
        for name, master, x, y, orientation in components:
            lines.append(f"    - {name} {master} + PLACED ( {x * 1000} {y * 1000} ) {orientation} ;")
        lines.append("END COMPONENTS")
    lines.append(f"PINS {len(PORTS)} ;")
    for name, direction, x, y in PORTS:
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT", "        + LAYER met2 ( -70 -70 ) ( 70 70 )",
                  f"        + PLACED ( {x * 1000} {y * 1000} ) N ;"]
    lines.append("END PINS")
    if with_nets:
        lines.append(f"NETS {len(nets)} ;")
        for name, pins in nets.items():
            # Break the pin list over two lines, as the layout tool does for long nets
            head = " ".join(f"( {instance} {pin} )" for instance, pin in pins[:2])
            tail = " ".join(f"( {instance} {pin} )" for instance, pin in pins[2:])
            lines += [f"    - {name} {head}", f"      {tail} + USE SIGNAL",
                      "      + ROUTED met1 ( 0 0 ) ( 1000 * )", "      NEW met2 ( 1000 0 ) ( * 1000 ) ;"]
        lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")
    return path


@pytest.fixture
def case(tmp_path):
    lef = write_lef(tmp_path / "cells.lef")
    spacing = tmp_path / "spacing.json"
    spacing.write_text(json.dumps(SPACING))
    return tmp_path, lef, spacing


def run(def_path, lef, spacing, *more):
    command = [sys.executable, str(SCRIPTS / "repeaters.py"), str(def_path), "--lef", str(lef),
               "--spacing", str(spacing), *map(str, more)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def tree_by_root(result, instance):
    return next(tree for tree in result["trees"] if tree["root"] and tree["root"][0] == instance)


def test_groups_regions_spans(case):
    folder, lef, spacing = case
    print("tracing the small layout", flush=True)
    result = repeaters.analyse(str(write_def(folder / "good.def")), [str(lef)],
                               repeaters.read_spacing(spacing), lambda message: None)

    # Register to memory din0 through two inverters; din0 lands at (200.5, 589.5) on the turned memory
    write = tree_by_root(result, "u_ingress_0.word_q\\[0\\]")
    assert write["group"] == "memory write data and address"
    assert write["members"] == ["rebuffer1", "rebuffer2"]
    assert write["measure"]["span"] == pytest.approx(188.0)
    assert write["measure"]["by_distance"] == 2
    assert write["measure"]["by_load"] == 0
    assert write["home"] == "ingress strip"
    assert result["region_of_cell"]["rebuffer2"] == "row gaps"

    # Gate to both partitions' candidate pins through one repair buffer
    candidate = tree_by_root(result, "_100_")
    assert candidate["group"] == "candidate beats to the partitions"
    assert candidate["measure"]["span"] == pytest.approx(574.0)
    assert candidate["measure"]["hpwl"] == pytest.approx(799.5)
    assert candidate["measure"]["needed"] == 8
    assert candidate["home"] == "builder channel"

    # Partition result to a request port: the earlier group wins
    hit = tree_by_root(result, "u_mask_eval_0")
    assert hit["group"] == "partition results into the resolver"
    assert hit["home"] == "resolver strip"

    # Rebuilt gate without repeaters, in a column channel
    rebuilt = tree_by_root(result, "remap1")
    assert rebuilt["group"] == "the rest"
    assert rebuilt["cells"] == ["remap1"] and rebuilt["members"] == []
    assert rebuilt["home"] == "column channels"
    assert rebuilt["unit"] == "u_ingress_0"

    # Totals, with the clock tree and the synthesis buffer left out
    assert sorted(result["kinds"]) == ["hold1", "load_slew1", "rebuffer1", "rebuffer2", "remap1"]
    assert result["series"] == {"hold1", "load_slew1", "rebuffer1", "rebuffer2"}
    total = result["rows"][-1]
    assert total[:2] == ("all groups", "all regions")
    assert total[2][:9] == [4, 2, 1, 1, 1, 0, 0, 5, 4]


def test_command_writes_reports(case):
    folder, lef, spacing = case
    print("running the command on the small layout", flush=True)
    code, output = run(write_def(folder / "good.def"), lef, spacing, "--text", folder / "out.txt",
                       "--rst", folder / "out.rst", "--png", folder / "out.png")
    assert code == 0, output
    text = (folder / "out.txt").read_text()
    assert "Cells found: 5 (setup 2, slew/load 1, rebuilt 1, hold 1, port 0, antenna 0)" in text
    assert "column channels      (  300.00,     0.00) (  500.00,  1500.00)" in text
    row = next(line for line in text.splitlines()
               if line.startswith("memory write data and address") and "all regions" in line)
    assert row.split()[-13:] == ["1", "2", "0", "0", "0", "0", "0", "2", "2", "2", "0", "188", "188"]
    assert ".. list-table:: Layout-added repeaters by net group and region" in (folder / "out.rst").read_text()
    assert (folder / "out.png").read_bytes().startswith(b"\x89PNG\r\n\x1a\n")


def bad_case(folder, lef, spacing, expected, **changes):
    code, output = run(write_def(folder / "bad.def", **changes), lef, spacing)
    assert code != 0, output
    assert expected in output, output
    assert "Group" not in output


def test_fails_without_nets(case):
    folder, lef, spacing = case
    bad_case(folder, lef, spacing, "no NETS section", with_nets=False)


def test_fails_without_components(case):
    folder, lef, spacing = case
    bad_case(folder, lef, spacing, "no COMPONENTS section", with_components=False)


def test_fails_on_unknown_master(case):
    folder, lef, spacing = case
    bad_case(folder, lef, spacing, "masters missing from the LEFs: sky130_fd_sc_hd__nosuch_1",
             components=COMPONENTS + [("rebuffer9", "sky130_fd_sc_hd__nosuch_1", 300, 300, "N")])


def test_fails_on_missing_block_lef(case):
    folder, _, spacing = case
    code, output = run(write_def(folder / "bad.def"), write_lef(folder / "cells_only.lef", blocks=False), spacing)
    assert code != 0 and "masters missing from the LEFs: test_sram" in output, output


def test_fails_on_unknown_pin(case):
    folder, lef, spacing = case
    nets = dict(NETS, net1=[("rebuffer1", "Z"), ("rebuffer2", "A")])
    bad_case(folder, lef, spacing, "has no pin Z", nets=nets)


def test_fails_when_counts_do_not_add_up(case):
    folder, lef, spacing = case
    components = COMPONENTS + [("rebuffer3", "sky130_fd_sc_hd__inv_2", 300, 300, "N")]
    nets = dict(NETS, stray=[("rebuffer3", "Y")])
    bad_case(folder, lef, spacing, "counts do not add up", components=components, nets=nets)


def test_fails_without_repeaters(case):
    folder, lef, spacing = case
    components = [component for component in COMPONENTS
                  if not component[0].startswith(("rebuffer", "load_slew", "hold", "remap"))]
    nets = {name: [pin for pin in pins if not pin[0].startswith(("rebuffer", "load_slew", "hold", "remap"))]
            for name, pins in NETS.items()}
    bad_case(folder, lef, spacing, "no repeater or rebuilt cell", components=components, nets=nets)


@pytest.mark.parametrize("key", ["pin_ff", "wire_ff_per_um", "load_ff_per_repeater", "spacing_um"])
def test_fails_on_spacing_without_key(case, key):
    folder, lef, spacing = case
    data = dict(SPACING)
    del data[key]
    spacing.write_text(json.dumps(data))
    code, output = run(write_def(folder / "good.def"), lef, spacing)
    assert code != 0 and key in output, output


def test_fails_on_spacing_without_vertical(case):
    folder, lef, spacing = case
    spacing.write_text(json.dumps(dict(SPACING, spacing_um={"horizontal": 1500})))
    code, output = run(write_def(folder / "good.def"), lef, spacing)
    assert code != 0 and "spacing_um.vertical" in output, output
