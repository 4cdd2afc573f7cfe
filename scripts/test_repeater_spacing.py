"""Repeater spacing from small made-up rules, LEF and Liberty."""

import json
import math
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent / "repeater_spacing.py"
REPEATERS = ("buf_2", "buf_4", "buf_6", "buf_8", "buf_12", "buf_16", "clkbuf_2", "clkbuf_4", "clkbuf_8", "clkbuf_16",
             "inv_2", "inv_4", "inv_8")
LOGIC = {"nand2_1": {"A": 0.0021, "B": 0.0022}, "nor2_1": {"A": 0.0023}, "and2_1": {"A": 0.0014},
         "a21oi_1": {"A1": 0.0024}, "o21ai_1": {"A1": 0.0025}, "xor2_1": {"A": 0.0044}, "mux2_1": {"A0": 0.0015},
         "dfxtp_1": {"D": 0.0016, "CLK": 0.0018}}

# Layers: LEF width and pitch, rules metal number, resistance (kohm/um) and
# the per-side coupling and fringe (pF/um) at the track spacing
LAYERS = {
    "met1": ("HORIZONTAL", 0.14, 0.34, 1, 0.0016, 0.6e-4, 0.3e-4),
    "met2": ("VERTICAL", 0.14, 0.46, 2, 0.0016, 0.7e-4, 0.4e-4),
    "met3": ("HORIZONTAL", 0.3, 0.70, 3, 0.0002, 1.0e-4, 0.5e-4),
    "met4": ("VERTICAL", 0.3, 0.90, 4, 0.0002, 0.7e-4, 0.45e-4),
}


def rules_table(metal, name, width, rows):
    lines = [f"Metal {metal} {name}", f"DIST count {len(rows)} width {width}"]
    lines += [" ".join(str(value) for value in row) for row in rows]
    return lines + ["END DIST", ""]


def write_rules(path, drop_table=None, bad_value=None):
    lines = ["Extraction Rules for OpenRCX", "", "DIAGMODEL ON", "", "LayerCount 4", "DensityRate 1  0", "",
             "DensityModel 0", ""]
    for layer, (_, width, pitch, metal, resistance, coupling, fringe) in LAYERS.items():
        spacing = round(pitch - width, 3)
        lines += [f"Metal {metal} RESOVER", f"WIDTH Table 1 entries:  {width}", ""]
        lines += rules_table(metal, "RESOVER 0", width, [(0, 0, 0, resistance), (spacing, spacing, 0, resistance)])
        below = [f"OVER {metal - 1}"] if metal > 1 else []
        both = [f"OVER {metal - 1} UNDER {metal + 1}"] if 1 < metal < 4 else []
        for name in ["OVER 0"] + below + both:
            if (metal, name) == drop_table:
                continue
            # The chosen table holds the figures, the others twice as much
            scale = 1 if name == f"OVER {metal - 1}" else 2
            rows = [(spacing - 0.1, (coupling + 0.2e-4) * scale, (fringe - 0.1e-4) * scale, resistance / 2),
                    (spacing + 0.1, (coupling - 0.2e-4) * scale, (fringe + 0.1e-4) * scale, resistance / 2),
                    (2.0, 0, 0.9e-4, resistance / 2)]
            lines += rules_table(metal, name, width, [tuple(round(value, 9) for value in row) for row in rows])
    lines.append("END DensityModel 0")
    text = "\n".join(lines) + "\n"
    if bad_value:
        text = text.replace("DIST count 3 width 0.3\n0.3 ", f"DIST count 3 width 0.3\n{bad_value} ", 1)
    path.write_text(text)


def write_lef(path, drop_layer=None):
    lines = ["VERSION 5.7 ;", "UNITS", "  CAPACITANCE PICOFARADS 1 ;", "  RESISTANCE OHMS 1 ;", "END UNITS", ""]
    for layer, (direction, width, pitch, *_rest) in LAYERS.items():
        if layer == drop_layer:
            continue
        lines += [f"LAYER {layer}", "  TYPE ROUTING ;", f"  DIRECTION {direction} ;", f"  PITCH {pitch} ;",
                  f"  WIDTH {width} ;  # min width", "  SPACINGTABLE", "     PARALLELRUNLENGTH 0",
                  f"     WIDTH 0 {width} ;", "  EDGECAPACITANCE 40E-6 ;", "  CAPACITANCE CPERSQDIST 10E-6 ;",
                  "  RESISTANCE RPERSQ 0.1 ;", f"END {layer}", ""]
        lines += [f"LAYER via_{layer}", "  TYPE CUT ;", "  WIDTH 0.15 ;", f"END via_{layer}", ""]
    path.write_text("\n".join(lines) + "\nEND LIBRARY\n")


def table(kind, values):
    return (f'        {kind} ("delay_2_2") {{\n'
            '          index_1("0.1, 1.0");\n'
            '          index_2("0.0, 0.2");\n'
            f'          values("{values}", \\\n                 "{values}");\n'
            '        }\n')


def write_liberty(path, drop_cell=None):
    parts = ['library ("test_ss") {', '  time_unit : "1ns";', '  capacitive_load_unit(1.0, "pf");',
             '  slew_lower_threshold_pct_rise : 20.0;', '  slew_lower_threshold_pct_fall : 20.0;',
             '  slew_upper_threshold_pct_rise : 80.0;', '  slew_upper_threshold_pct_fall : 80.0;',
             '  slew_derate_from_library : 1.0;',
             '  lu_table_template ("delay_2_2") {', '    variable_1 : "input_net_transition";',
             '    variable_2 : "total_output_net_capacitance";', '    index_1("1, 2");', '    index_2("1, 2");', '  }']

    # Every repeater: 5 fF input, delay 0.1 ns + 1 ns/pF, transition 0.05 ns + 1.5 ns/pF
    for cell in REPEATERS:
        if cell == drop_cell:
            continue
        output = "Y" if cell.startswith("inv") else "X"
        parts.append(f'  cell ("sky130_fd_sc_hd__{cell}") {{\n'
                     '    pg_pin ("VGND") { pg_type : "primary_ground"; }\n'
                     '    pin ("A") { capacitance : 0.005; direction : "input"; rise_capacitance : 0.0052; }\n'
                     f'    pin ("{output}") {{\n'
                     '      direction : "output";\n'
                     '      max_capacitance : 0.5;\n'
                     '      timing () {\n'
                     '        related_pin : "A";\n'
                     + table("cell_rise", "0.1, 0.3") + table("cell_fall", "0.1, 0.3")
                     + table("rise_transition", "0.05, 0.35") + table("fall_transition", "0.05, 0.35")
                     + '      }\n    }\n  }')
    for cell, pins in LOGIC.items():
        if cell == drop_cell:
            continue
        text = "".join(f'    pin ("{pin}") {{ direction : "input"; capacitance : {value}; }}\n' for pin, value in pins.items())
        parts.append(f'  cell ("sky130_fd_sc_hd__{cell}") {{\n{text}    pin ("Z") {{ direction : "output"; }}\n  }}')
    path.write_text("\n".join(parts) + "\n}\n")


def run(folder, **changes):
    rules, lef, lib, out = folder / "rules", folder / "tech.lef", folder / "cells.lib", folder / "out" / "spacing.json"
    write_rules(rules, changes.get("drop_table"), changes.get("bad_value"))
    write_lef(lef, changes.get("drop_layer"))
    write_liberty(lib, changes.get("drop_cell"))
    if changes.get("missing_rules"):
        rules.unlink()
    result = subprocess.run([sys.executable, str(SCRIPT), "--rules", rules, "--lef", lef, "--lib", lib, "--out", out,
                             "--text", folder / "spacing.txt"], capture_output=True, text=True, timeout=120)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr, out


def test_good_case(tmp_path):
    code, output, out = run(tmp_path)
    assert code == 0, output
    result = json.loads(out.read_text())
    for key in ("corner", "rules", "slew_limit_ns", "slew_aim_ns", "layers", "repeaters", "spacing_um",
                "load_ff_per_repeater", "pin_ff", "wire_ff_per_um"):
        assert key in result
    assert result["corner"] == "test_ss"
    assert result["slew_aim_ns"] == pytest.approx(0.35)

    # Layers: r = 1000 * RESOVER, c = 2000 * (coupling + fringe), over the layer below
    layers = result["layers"]
    assert layers["met2"]["r_ohm_per_um"] == pytest.approx(1.6)
    assert layers["met2"]["c_ff_per_um"] == pytest.approx(0.22)
    assert layers["met3"]["r_ohm_per_um"] == pytest.approx(0.2)
    assert layers["met3"]["c_ff_per_um"] == pytest.approx(0.30)
    assert layers["met4"]["c_ff_per_um"] == pytest.approx(0.23)
    assert layers["met3"]["pitch_um"] == pytest.approx(0.70)

    # Drive: slope 1 ns/pF is 1000 ohm, over ln 2; load at 0.35 ns is (0.35 - 0.05) / 1.5 pF
    entry = next(item for item in result["repeaters"] if item["cell"] == "inv_8" and item["layer"] == "met3")
    assert entry["drive_ohm"] == pytest.approx(1000 / math.log(2), rel=1e-3)
    assert entry["input_ff"] == pytest.approx(5.0)
    assert entry["max_load_ff"] == pytest.approx(200.0, rel=1e-3)
    assert result["load_ff_per_repeater"] == pytest.approx(200.0, rel=1e-3)

    # Delay-optimal: sqrt(2 * 1442.7 * (5 + 100) / (0.2 * 0.3)) = 2247 um
    assert entry["delay_optimal_um"] == pytest.approx(2247.1, rel=1e-3)

    # Slew-limited: 0.35 = hypot(0.05 + 0.0015 * (0.3 L + 5), ln 4 * 0.2 L (0.15 L + 5) 1e-6) at L = 648.9 um,
    # just short of the 650 um that the lumped load alone allows
    assert entry["slew_limited_um"] == pytest.approx(648.9, abs=0.2)
    assert result["spacing_um"]["horizontal"] == pytest.approx(648.9, abs=0.2)
    assert result["spacing_um"]["vertical"] == pytest.approx(775.9, abs=0.2)
    assert result["wire_ff_per_um"] == pytest.approx(0.30)

    # Median of the nine logic inputs
    assert result["pin_ff"] == pytest.approx(2.2)
    assert (tmp_path / "spacing.txt").read_text().startswith("Extraction rules:")


@pytest.mark.parametrize("change, message", [
    ({"drop_layer": "met4"}, "routing layer met4 not found"),
    ({"bad_value": "0.3x"}, "cannot read '0.3x'"),
    ({"drop_cell": "inv_8"}, "sky130_fd_sc_hd__inv_8 not found"),
    ({"drop_cell": "nand2_1"}, "sky130_fd_sc_hd__nand2_1 not found"),
    ({"drop_table": (3, "OVER 2")}, "Metal 3 OVER 2"),
    ({"missing_rules": True}, "cannot read the extraction rules"),
])
def test_bad_input_fails(tmp_path, change, message):
    code, output, out = run(tmp_path, **change)
    assert code != 0
    assert message in output
    assert not out.exists()
