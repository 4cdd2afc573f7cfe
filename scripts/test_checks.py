"""Own checks seen to pass good inputs and to fail bad ones."""

import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPTS = Path(__file__).resolve().parent
ROOT = SCRIPTS.parent
SCENES = [("func", "ss_100C_1v60"), ("func", "ff_n40C_1v95"), ("shift", "ss_100C_1v60"), ("shift", "ff_n40C_1v95")]
PORTS = ["cand_data[0]", "cand_start", "rst_n", "ring_in_valid", "mask_valid", "ring_out_valid"]


def run(script, *args, cwd=ROOT):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, args)], cwd=cwd,
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def write_scene(folder, mode, corner, clocks="propagated", parasitics="extracted", setup=0.2, hold=0.05,
                unannotated=0, latency=(2.0, 2.3), late_pin=None, arrival=3.0, output_use=3.3):
    """Figures of one flat session: flip-flops of the top and of one partition, a memory, and its ports."""
    folder.mkdir(parents=True, exist_ok=True)
    scene = f"scene\t{mode}_{corner}\t{clocks}\t{parasitics}"
    (folder / "timing.tsv").write_text("\n".join([
        scene, f"unannotated\t{unannotated}\tu_tie/LO",
        f"setup\t{setup}\t{min(setup, 0)}\t{int(setup < 0)}",
        f"hold\t{hold}\t{min(hold, 0)}\t{int(hold < 0)}",
        f"path\tsetup\tu_a/D\t{setup}", f"path\thold\tu_b/D\t{hold}"]) + "\n")
    early, late = latency
    sinks = [f"sink\tu_top_{index}/CLK\tflop\ttop\tclk\t{early}\t{late}" for index in range(3)]
    sinks += [f"sink\tu_mask_eval_0/u_flop_{index}/CLK\tflop\tu_mask_eval_0\tclk\t{early}\t{late}" for index in range(3)]
    sinks.append(f"sink\tu_mem_0.u_macro/clk0\tmemory\ttop\tclk\t{early}\t{late}")
    sinks.append(f"sink\tu_ring/CLK\tflop\ttop\tring_clk\t0.5\t0.6")
    if late_pin:
        sinks.append(f"sink\t{late_pin[0]}\tflop\ttop\tclk\t{late_pin[1]}\t{late_pin[2]}")
    slews = ["slew\tclkbuf_0/X\t0.12", "slew\tu_mask_eval_0/clkbuf_1/X\t0.2"]
    (folder / "clock.tsv").write_text("\n".join([scene] + sinks + slews) + "\n")
    ports = []
    for port in PORTS:
        direction = "output" if port.startswith(("mask", "ring_out")) else "input"
        mean = (early + late) / 2
        period = 9.62 if mode == "func" else 40.0
        value = mean + arrival if direction == "input" else mean + period - 0.3 - output_use
        low = mean + 0.5 if direction == "input" else mean - 0.5
        ports.append(f"port\tu_mask_eval_0\t{port}\t{direction}\ttimed\t{value:.4f}\t{low:.4f}")
    ports.append("port\tu_mask_eval_0\tclk\tinput\tclock")
    ports.append("port\tu_mask_eval_0\tscan_en\tinput\tconstant")
    (folder / "ports.tsv").write_text("\n".join([scene] + ports) + "\n")
    return folder


def all_scenes(base, **changes):
    folders = []
    for mode, corner in SCENES:
        special = changes if (mode, corner) == ("func", "ss_100C_1v60") else {}
        folders.append(write_scene(base / f"{mode}_{corner}", mode, corner, **special))
    return folders


# Flat timing

def test_flat_timing_passes_clean_figures(tmp_path):
    code, text = run("flat_timing.py", *all_scenes(tmp_path))
    assert code == 0, text
    assert "flat timing: PASS" in text


def test_flat_timing_fails_negative_setup(tmp_path):
    code, text = run("flat_timing.py", *all_scenes(tmp_path, setup=-0.05))
    assert code == 1 and "setup misses" in text


def test_flat_timing_fails_negative_hold(tmp_path):
    code, text = run("flat_timing.py", *all_scenes(tmp_path, hold=-0.01))
    assert code == 1 and "hold misses" in text


def test_flat_timing_fails_a_missing_scene(tmp_path):
    code, text = run("flat_timing.py", *all_scenes(tmp_path)[:3])
    assert code == 1 and "no figures for shift at ff_n40C_1v95" in text


def test_flat_timing_fails_unannotated_extracted_nets(tmp_path):
    code, text = run("flat_timing.py", *all_scenes(tmp_path, unannotated=3))
    assert code == 1 and "without parasitics" in text


def test_flat_timing_fails_an_unread_line(tmp_path):
    folders = all_scenes(tmp_path)
    with open(folders[0] / "timing.tsv", "a") as handle:
        handle.write("slack 0.1\n")
    code, text = run("flat_timing.py", *folders)
    assert code == 1 and "not understood" in text


def test_flat_timing_fails_a_missing_folder(tmp_path):
    code, text = run("flat_timing.py", tmp_path / "nothing")
    assert code == 1 and "is missing" in text


# Clock tree

def test_clock_tree_passes_a_balanced_tree(tmp_path):
    code, text = run("clock_tree.py", *all_scenes(tmp_path))
    assert code == 0, text
    assert "clock tree: PASS" in text


def test_clock_tree_fails_a_late_pin(tmp_path):
    code, text = run("clock_tree.py", *all_scenes(tmp_path, latency=(6.5, 6.9), late_pin=("u_late/CLK", 6.9, 7.2)))
    assert code == 1 and "insertion delay 7.200 ns at u_late/CLK" in text


def test_clock_tree_fails_skew(tmp_path):
    code, text = run("clock_tree.py", *all_scenes(tmp_path, late_pin=("u_late/CLK", 2.9, 3.1)))
    assert code == 1 and "skew 0.850 ns" in text


def test_clock_tree_fails_ideal_clocks(tmp_path):
    code, text = run("clock_tree.py", *all_scenes(tmp_path, clocks="ideal"))
    assert code == 1 and "ideal clocks" in text


def test_clock_tree_fails_a_pin_without_clock(tmp_path):
    folders = all_scenes(tmp_path)
    with open(folders[0] / "clock.tsv", "a") as handle:
        handle.write("sink\tu_lost/CLK\tflop\ttop\tnone\n")
    code, text = run("clock_tree.py", *folders)
    assert code == 1 and "see no clock" in text


def sdc_tree(base, line):
    """Constraint files of both levels, the top's with one extra line."""
    base.mkdir(parents=True, exist_ok=True)
    for mode in ("func", "shift"):
        (base / f"top.{mode}.sdc").write_text(f"create_clock -name clk -period 9.62 [get_ports clk]\n{line}\n")
        (base / f"part.{mode}.sdc").write_text("create_clock -name clk -period 9.62 [get_ports clk]\n")
    return ["--top-sdc", base / "top.{mode}.sdc", "--partition-sdc", base / "part.{mode}.sdc"]


def test_clock_tree_fails_a_slew_over_the_sdc_limit(tmp_path):
    options = sdc_tree(tmp_path / "sdc", "set_max_transition -clock_path 0.1 [get_clocks clk]")
    code, text = run("clock_tree.py", *all_scenes(tmp_path / "figures"), *options)
    assert code == 1 and "clock-path slew over the SDC's limit" in text


def test_clock_tree_passes_slews_under_the_sdc_limit(tmp_path):
    options = sdc_tree(tmp_path / "sdc", "set_max_transition -clock_path 0.25 [get_clocks clk]")
    code, text = run("clock_tree.py", *all_scenes(tmp_path / "figures"), *options)
    assert code == 0, text


def test_clock_tree_fails_an_unread_slew_limit(tmp_path):
    options = sdc_tree(tmp_path / "sdc", "set_max_transition -clock_path $limit [get_clocks clk]")
    code, text = run("clock_tree.py", *all_scenes(tmp_path / "figures"), *options)
    assert code == 1 and "not understood" in text


# Port budgets

def budget_sdc(base, line=""):
    base.mkdir(parents=True, exist_ok=True)
    common = "\n".join([
        "set_input_delay {*}$outside -max 5.5 [get_ports {cand_data[*] cand_start}]",
        "set_input_delay {*}$outside -min 0.0 [get_ports {cand_data[*] cand_start}]",
        "set_input_delay {*}$outside -max 5.0 [get_ports {rst_n ring_in_valid}]",
        "set_input_delay {*}$outside -min 0.0 [get_ports {rst_n ring_in_valid}]",
        "set_output_delay {*}$outside -max 5.5 [get_ports {mask_valid ring_out_valid}]",
        "set_output_delay {*}$outside -min 0.0 [get_ports {mask_valid ring_out_valid}]",
        line])
    (base / "common.sdc").write_text(common + "\n")
    for mode, period in (("func", 9.62), ("shift", 40.0)):
        (base / f"part.{mode}.sdc").write_text("\n".join([
            f"create_clock -name clk -period {period} [get_ports clk]",
            "set_clock_uncertainty -setup 0.3 [get_clocks clk]",
            "set_clock_uncertainty -hold 0.05 [get_clocks clk]",
            f"source {base / 'common.sdc'}"]) + "\n")
    return ["--partition-sdc", base / "part.{mode}.sdc"]


def test_port_budgets_pass_within_budget(tmp_path):
    code, text = run("port_budgets.py", *all_scenes(tmp_path / "figures", output_use=3.3), *budget_sdc(tmp_path / "sdc"))
    assert code == 0, text


def test_port_budgets_fail_a_late_input(tmp_path):
    code, text = run("port_budgets.py", *all_scenes(tmp_path / "figures", arrival=5.2), *budget_sdc(tmp_path / "sdc"))
    assert code == 1 and "rst_n: 1 pins over budget" in text


def test_port_budgets_fail_an_early_required_output(tmp_path):
    code, text = run("port_budgets.py", *all_scenes(tmp_path / "figures", output_use=5.6), *budget_sdc(tmp_path / "sdc"))
    assert code == 1 and "mask_valid: 1 pins over budget" in text


def test_port_budgets_fail_an_unread_delay(tmp_path):
    options = budget_sdc(tmp_path / "sdc", "set_input_delay 2.0 -clock clk [get_ports rst_n]")
    code, text = run("port_budgets.py", *all_scenes(tmp_path / "figures"), *options)
    assert code == 1 and "not understood" in text


# Budgeted timing view

VIEW = """/* written by the test */
library (part_ss_100C_1v60) {
  time_unit : "1ns";
  cell ("part") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("cand_start") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.5");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : SETUP_KIND;
        rise_constraint(template_1) {
 values("1.0,5.0",\\
 "0.5,SETUP_VALUE");
        }
        fall_constraint(scalar) {
          values("0.2");
        }
      }
    }
    bus("cand_data") {
      bus_type : cand_data;
      direction : input;
    pin("cand_data[0]") {
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-1.0");
        }
      }
    }
    pin("cand_data[1]") {
    }
    }
    pin("rst_n") {
      direction : input;
    }
    pin("mask_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("2.5");
        }
      }
    }
  }
}
"""


def budget_view_inputs(base, setup_kind="setup_rising", setup_value="4.0", line=""):
    """A small timing view, the partition's and the top's SDC and a clock insertion of 1.5 ns."""
    base.mkdir(parents=True, exist_ok=True)
    liberty = base / "part_ss_100C_1v60.lib"
    liberty.write_text(VIEW.replace("SETUP_KIND", setup_kind).replace("SETUP_VALUE", setup_value))
    (base / "common.sdc").write_text("\n".join([
        "set_input_delay {*}$outside -max 5.5 [get_ports {cand_data[*]}]",
        "set_input_delay {*}$outside -max 3.5 [get_ports cand_start]",
        "set_input_delay {*}$outside -min 0.0 [get_ports {cand_data[*] cand_start}]",
        "set_input_delay {*}$outside -max 2.3 [get_ports rst_n]",
        "set_output_delay {*}$outside -max 5.6 [get_ports mask_valid]",
        line]) + "\n")
    (base / "part.sdc").write_text("\n".join([
        "create_clock -name clk -period 9.62 [get_ports clk]",
        "set_clock_uncertainty -setup 0.3 [get_clocks clk]",
        f"source {base / 'common.sdc'}"]) + "\n")
    (base / "top.sdc").write_text("\n".join([
        "create_clock -name clk -period 9.62 [get_ports clk]",
        "create_clock -name ring_clk -period 50.0 [get_ports ring_clk]",
        "set_clock_uncertainty -setup 0.3 [get_clocks clk]"]) + "\n")
    (base / "insertion.tsv").write_text("insertion\tclk\tss_100C_1v60\t1.5000\t10\t1.4\t1.6\n")
    return [liberty, "--insertion", base / "insertion.tsv", "--partition-sdc", base / "part.sdc",
            "--top-sdc", base / "top.sdc", "-o", base / "out" / "part_ss_100C_1v60.lib"]


def test_budget_view_raises_setup_to_the_budget(tmp_path):
    code, text = run("budget_view.py", *budget_view_inputs(tmp_path))
    assert code == 0, text
    written = (tmp_path / "out" / "part_ss_100C_1v60.lib").read_text()
    # cand_start: 9.62 - 0.3 - 3.5 - 1.5 = 4.32, with the larger entry kept
    assert 'values("4.32,5.0",\\\n "4.32,4.32");' in written
    assert 'values("4.32");' in written
    # cand_data[0]: 9.62 - 0.3 - 5.5 - 1.5 = 2.32
    assert 'values("2.32");' in written
    # mask_valid, an output: 9.62 - 0.3 - 5.6 + 1.5 = 5.22 in place of 2.5
    assert 'values("0.5");' in written and 'values("5.22");' in written and 'values("2.5");' not in written
    assert "library (part_ss_100C_1v60)" in written and 'cell ("part")' in written
    assert "no setup arc: 2 pins (cand_data[*], rst_n)" in text


def test_budget_view_fails_a_pin_that_the_liberty_lacks(tmp_path):
    inputs = budget_view_inputs(tmp_path, line="set_input_delay {*}$outside -max 3.0 [get_ports ring_in_valid]")
    code, text = run("budget_view.py", *inputs)
    assert code == 1 and "budgets ring_in_valid, which" in text and "lacks as an input pin" in text, text
    assert not (tmp_path / "out" / "part_ss_100C_1v60.lib").exists()


def test_budget_view_keeps_the_ports_that_it_is_told(tmp_path):
    code, text = run("budget_view.py", *budget_view_inputs(tmp_path), "--keep", "mask_valid")
    assert code == 0, text
    written = (tmp_path / "out" / "part_ss_100C_1v60.lib").read_text()
    assert 'values("2.5");' in written and 'values("5.22");' not in written
    assert "kept by --keep: 1 pins (mask_valid)" in text


def test_budget_view_fails_a_kept_pattern_that_matches_nothing(tmp_path):
    code, text = run("budget_view.py", *budget_view_inputs(tmp_path), "--keep", "ring_in_*")
    assert code == 1 and "--keep ring_in_* matches no pin" in text, text


def test_budget_view_fails_an_unread_table(tmp_path):
    code, text = run("budget_view.py", *budget_view_inputs(tmp_path, setup_value="4.0x"))
    assert code == 1 and "are not numbers" in text, text


def test_budget_view_raises_hold_to_the_min_budget(tmp_path):
    code, text = run("budget_view.py", *budget_view_inputs(tmp_path), "--hold", "--hold-extra", "0.05")
    assert code == 0, text
    written = (tmp_path / "out" / "part_ss_100C_1v60.lib").read_text()
    # cand_start: 1.5 + 0.0 + 0.05 = 1.55 in place of 0.5; its setup and the output stay as they are
    assert 'values("1.55");' in written and 'values("0.5");' not in written
    assert 'values("1.0,5.0",\\\n "0.5,4.0");' in written and 'values("2.5");' in written
    assert "Hold of the budgeted inputs" in written
    assert "no hold arc: 2 pins (cand_data[*])" in text and "no budget in the SDC: 1 pins (rst_n)" in text


def test_budget_view_fails_a_negative_hold_extra(tmp_path):
    code, text = run("budget_view.py", *budget_view_inputs(tmp_path), "--hold", "--hold-extra", "-0.1")
    assert code == 1 and "is negative" in text, text
    assert not (tmp_path / "out" / "part_ss_100C_1v60.lib").exists()


def test_budget_view_adds_a_hold_arc_where_told(tmp_path):
    inputs = budget_view_inputs(tmp_path, line="set_input_delay {*}$outside -min 0.0 [get_ports rst_n]")
    code, text = run("budget_view.py", *inputs, "--hold", "--hold-extra", "0.05", "--add-hold", "rst_n")
    assert code == 0, text
    written = (tmp_path / "out" / "part_ss_100C_1v60.lib").read_text()
    pin = written.split('pin("rst_n")', 1)[1].split('pin("mask_valid")', 1)[0]
    assert "timing_type : hold_rising;" in pin and pin.count('values("1.55");') == 2, pin
    assert "hold arc added by --add-hold: 1 pins (rst_n)" in text


def test_budget_view_fails_an_added_arc_without_hold(tmp_path):
    code, text = run("budget_view.py", *budget_view_inputs(tmp_path), "--add-hold", "rst_n")
    assert code == 1 and "--add-hold needs --hold" in text, text
    code, text = run("budget_view.py", *budget_view_inputs(tmp_path), "--hold", "--add-hold", "scan_in")
    assert code == 1 and "--add-hold scan_in matches no input pin" in text, text


def test_budget_view_raises_only_the_named_ports_against_the_derate(tmp_path):
    inputs = budget_view_inputs(tmp_path)
    top = tmp_path / "top.sdc"
    top.write_text(top.read_text() + "set_timing_derate -late -cell_delay 1.05\n"
                   "set_timing_derate -late -cell_delay 2.00 $memory_cells\n")
    code, text = run("budget_view.py", *inputs, "--only", "mask_valid", "--late-derate",
                     "--library-name", "part_ss_100C_1v60_shift")
    assert code == 0, text
    written = (tmp_path / "out" / "part_ss_100C_1v60.lib").read_text()
    # mask_valid: (9.62 - 0.3 - 5.6 + 1.5) / 1.05 = 4.97143; the inputs keep their setup
    assert 'values("4.97143");' in written and 'values("2.5");' not in written
    assert 'values("1.0,5.0",\\\n "0.5,4.0");' in written and 'values("4.32");' not in written
    assert "library (part_ss_100C_1v60_shift)" in written and "library (part_ss_100C_1v60)" not in written
    assert "not named by --only: 4 pins (cand_data[*], cand_start, rst_n)" in text, text


def test_budget_view_fails_a_bad_only_pattern_derate_or_name(tmp_path):
    code, text = run("budget_view.py", *budget_view_inputs(tmp_path), "--only", "ring_out_*")
    assert code == 1 and "--only ring_out_* matches no pin" in text, text
    code, text = run("budget_view.py", *budget_view_inputs(tmp_path), "--late-derate")
    assert code == 1 and "sets 0 late cell derates on the whole design" in text, text
    code, text = run("budget_view.py", *budget_view_inputs(tmp_path), "--hold", "--late-derate")
    assert code == 1 and "--late-derate is of the max side" in text, text
    code, text = run("budget_view.py", *budget_view_inputs(tmp_path), "--library-name", "a b")
    assert code == 1 and "is not a plain name" in text, text
    assert not (tmp_path / "out" / "part_ss_100C_1v60.lib").exists()


def test_budget_view_reads_an_uncertainty_of_several_clocks(tmp_path):
    inputs = budget_view_inputs(tmp_path)
    top = tmp_path / "top.sdc"
    top.write_text(top.read_text().replace("[get_clocks clk]", "[get_clocks {clk ring_clk}]"))
    code, text = run("budget_view.py", *inputs)
    assert code == 0 and "setup uncertainty 0.3 ns" in text, text


def test_budget_view_fails_an_arc_that_the_budgets_do_not_cover(tmp_path):
    code, text = run("budget_view.py", *budget_view_inputs(tmp_path, setup_kind="setup_falling"))
    assert code == 1 and "setup_falling, which the budgets do not cover" in text, text


# Routing layers

def layers_def(path, wires):
    path.write_text("\n".join([
        "VERSION 5.8 ;", "DESIGN d ;", "UNITS DISTANCE MICRONS 1000 ;",
        "PINS 1 ;", "- a + NET a + DIRECTION INPUT + USE SIGNAL", "  + LAYER met3 ( -100 -100 ) ( 100 100 )",
        "  + PLACED ( 0 5000 ) E ;", "END PINS",
        f"NETS {len(wires)} ;"] + wires + ["END NETS", "END DESIGN"]) + "\n")
    return path


SIGNAL = "- a ( PIN a ) ( u1 A ) + USE SIGNAL + ROUTED met2 ( 0 0 ) ( 0 5000 ) M2M3_PR NEW met3 ( 0 5000 ) ( 900 * ) ;"
CLOCK_MET5 = "- clk ( u1 CLK ) + USE CLOCK + ROUTED met4 ( 0 0 ) ( 0 5000 ) M4M5_PR NEW met5 ( 0 5000 ) ( 9000 * ) ;"
SIGNAL_MET5 = "- b ( u1 B ) + USE SIGNAL + ROUTED met4 ( 0 0 ) ( 0 5000 ) M4M5_PR NEW met5 ( 0 5000 ) ( 9000 * ) ;"


def test_layers_pass_a_clock_trunk_on_met5(tmp_path):
    code, text = run("check_layers.py", "--def", layers_def(tmp_path / "a.def", [SIGNAL, CLOCK_MET5]),
                     "--clock-top-layer", "met5")
    assert code == 0, text


def test_layers_fail_a_signal_on_met5(tmp_path):
    code, text = run("check_layers.py", "--def", layers_def(tmp_path / "a.def", [SIGNAL, SIGNAL_MET5]),
                     "--clock-top-layer", "met5")
    assert code == 1 and "b (signal) on met5" in text


def test_layers_fail_a_clock_on_met5_in_the_partition(tmp_path):
    code, text = run("check_layers.py", "--def", layers_def(tmp_path / "a.def", [SIGNAL, CLOCK_MET5]))
    assert code == 1 and "clk (clock) on met5" in text


def test_layers_fail_an_unrouted_layout(tmp_path):
    code, text = run("check_layers.py", "--def", layers_def(tmp_path / "a.def", ["- a ( PIN a ) ( u1 A ) ;"]))
    assert code == 1 and "no signal wires" in text


# IR drop split

def ir_report(path, drops):
    items = [{"name": f"drop/{net}", "status": "pass", "text": f"{value:.5g} % (at most 5), 1 mV at u1 (0, 0)"}
             for net, value in drops.items()]
    path.write_text(json.dumps({"checks": {"ir": {"status": "pass", "items": items}}, "not_run": []}))
    return path


def test_ir_split_passes_within_shares(tmp_path):
    code, text = run("ir_split.py", "--top", ir_report(tmp_path / "top.json", {"VDD": 1.5, "VSS": 1.2}),
                     "--partition", ir_report(tmp_path / "part.json", {"VDD": 0.8, "VSS": 0.6}))
    assert code == 0, text


def test_ir_split_fails_a_partition_over_its_share(tmp_path):
    code, text = run("ir_split.py", "--top", ir_report(tmp_path / "top.json", {"VDD": 1.0, "VSS": 1.0}),
                     "--partition", ir_report(tmp_path / "part.json", {"VDD": 1.2, "VSS": 0.6}))
    assert code == 1 and "FAIL partition VDD" in text


def test_ir_split_fails_a_sum_over_three_percent(tmp_path):
    code, text = run("ir_split.py", "--top", ir_report(tmp_path / "top.json", {"VDD": 2.0}),
                     "--partition", ir_report(tmp_path / "part.json", {"VDD": 1.0}))
    assert code == 0, text
    code, text = run("ir_split.py", "--top", ir_report(tmp_path / "top.json", {"VDD": 2.0}),
                     "--partition", ir_report(tmp_path / "part.json", {"VDD": 1.01}))
    assert code == 1 and "FAIL sum VDD" in text


def test_ir_split_fails_a_report_without_ir(tmp_path):
    report = tmp_path / "top.json"
    report.write_text(json.dumps({"checks": {}, "not_run": ["ir"]}))
    code, text = run("ir_split.py", "--top", report, "--partition", ir_report(tmp_path / "part.json", {"VDD": 0.5}))
    assert code == 1 and "has no ir check" in text


# Scan chain tracing

NETLIST = """module part (clk, scan_in, scan_out);
 input clk;
 input scan_in;
 output scan_out;
 sky130_fd_sc_hd__sdfxtp_1 f1 (.CLK(clk), .D(d1), .SCD(scan_in), .SCE(se), .Q(q1));
 sky130_fd_sc_hd__buf_2 b1 (.A(q1), .X(n1));
 sky130_fd_sc_hd__sdfxtp_1 f2 (.CLK(clk), .D(q1), .SCD(n1), .SCE(se), .Q(q2));
 sky130_fd_sc_hd__inv_2 i1 (.A(q2), .Y(n2));
 sky130_fd_sc_hd__sdfxtp_1 \\f3$x  (.CLK(clk), .D(q2), .SCD(n2), .SCE(se), .Q(q3));
 sky130_fd_sc_hd__bufinv_8 i2 (.A(q3), .Y(n4));
 sky130_fd_sc_hd__sdfxtp_1 f4 (.CLK(clk), .D(q3), .SCD(n4), .SCE(se), .Q(q4));
 sky130_fd_sc_hd__nand2_1 g1 (.A(q4), .B(q1), .Y(n3));
 assign scan_out = q4;
endmodule
"""


def test_scan_chains_trace_a_chain(tmp_path):
    netlist = tmp_path / "part.v"
    netlist.write_text(NETLIST)
    code, text = run("scan_chains.py", "--netlist", netlist, "--top", "part", "--plusargs", tmp_path / "chains.f")
    assert code == 0, text
    assert (tmp_path / "chains.f").read_text().split() == ["+chains=1", "+chain_length0=4", "+chain_invert0=0"]


def test_scan_chains_fail_a_cut_chain(tmp_path):
    netlist = tmp_path / "part.v"
    netlist.write_text(NETLIST.replace(".SCD(n1)", ".SCD(1'b0)"))
    code, text = run("scan_chains.py", "--netlist", netlist, "--top", "part")
    assert code == 1 and "the chain stops after 1 flip-flops" in text


# Hand-off views

def handoff_folder(base, sdc_line=""):
    (base / "part").mkdir(parents=True)
    (base / "part" / "part.lef").write_text("MACRO part\nEND part\n")
    (base / "part" / "part.func.sdc").write_text("create_clock -name clk -period 9.62 [get_ports {clk}]\n"
                                                 "set_input_delay 5.5 -clock [get_clocks {clk}] [get_ports {a}]\n"
                                                 + sdc_line)
    return ["--out", base, "part/part.lef", "part/part.func.sdc"]


def test_handoff_lists_every_view(tmp_path):
    code, text = run("handoff.py", "manifest", *handoff_folder(tmp_path))
    assert code == 0, text
    lines = (tmp_path / "MANIFEST.txt").read_text().splitlines()
    assert lines[0].startswith("commit ") and len(lines[0].split()[1]) >= 40
    assert lines[2].split()[0] == str((tmp_path / "part" / "part.func.sdc").stat().st_size)
    assert [line.split()[2] for line in lines[2:]] == ["part/part.func.sdc", "part/part.lef"]


def test_handoff_fails_a_missing_view(tmp_path):
    code, text = run("handoff.py", "manifest", *handoff_folder(tmp_path), "part/part.v")
    assert code == 1 and "part/part.v is missing" in text
    assert not (tmp_path / "MANIFEST.txt").exists()


def test_handoff_fails_an_empty_view(tmp_path):
    options = handoff_folder(tmp_path)
    (tmp_path / "part" / "part.lef").write_text("")
    code, text = run("handoff.py", "manifest", *options)
    assert code == 1 and "part/part.lef is empty" in text


def test_handoff_fails_a_file_that_is_not_a_view(tmp_path):
    options = handoff_folder(tmp_path)
    (tmp_path / "part" / "old.lib").write_text("library (old) {}\n")
    code, text = run("handoff.py", "manifest", *options)
    assert code == 1 and "part/old.lib is in the folder but not among the views" in text


@pytest.mark.parametrize("line, fault", [("source /opt/signoff/sdc.tcl\n", "sources a file"),
                                         ("if {1} { source helper.tcl }\n", "sources a file"),
                                         ("set_input_delay 1 -clock clk [get_ports b] ;# /opt/x\n", "names a path")])
def test_handoff_fails_an_sdc_that_does_not_stand_alone(tmp_path, line, fault):
    options = handoff_folder(tmp_path, line)
    code, text = run("handoff.py", "sdc", tmp_path / "part" / "part.func.sdc")
    assert code == 1 and fault in text
    code, text = run("handoff.py", "manifest", *options)
    assert code == 1 and fault in text


@pytest.mark.parametrize("script", ["flat_timing.py", "clock_tree.py", "port_budgets.py", "ir_split.py",
                                    "check_layers.py", "scan_chains.py", "cell_kinds.py", "handoff.py",
                                    "budget_view.py", "route_usage.py", "group_picture.py"])
def test_scripts_fail_without_inputs(tmp_path, script):
    arguments = {"flat_timing.py": [tmp_path / "none"], "clock_tree.py": [tmp_path / "none"],
                 "port_budgets.py": [tmp_path / "none"],
                 "ir_split.py": ["--top", tmp_path / "a.json", "--partition", tmp_path / "b.json"],
                 "check_layers.py": ["--def", tmp_path / "a.def"],
                 "scan_chains.py": ["--netlist", tmp_path / "a.v", "--top", "a"],
                 "cell_kinds.py": ["--netlist", tmp_path / "a.v", tmp_path / "1_floorplan.cells.tsv"],
                 "handoff.py": ["sdc", tmp_path / "a.sdc"],
                 "budget_view.py": [tmp_path / "a.lib", "--insertion", tmp_path / "a.tsv", "-o", tmp_path / "b.lib"],
                 "route_usage.py": [tmp_path / "a.def", "--lef", tmp_path / "a.lef"],
                 "group_picture.py": [tmp_path / "a.def", "--lef", tmp_path / "a.lef", "--png", tmp_path / "a.png"]}[script]
    code, text = run(script, *arguments)
    assert code == 1, text


# Cells by kind

CELL_HEADER = "stage\tinstance\tmaster\ttype\tsource\tstatus\tx\ty\tgroup\tinputs\toutputs"
NET_HEADER = "stage\tnet\ttype\tports\tloads\tspan\trouted"
KIND_NETLIST = """module top (a, y);
 input a;
 output y;
 sky130_fd_sc_hd__sdfxtp_1 \\u_reg.q$_DFF_P_  (.CLK(clk), .D(a), .Q(n1));
 sky130_fd_sc_hd__nand2_1 _1_ (.A(n1), .B(a), .Y(n2));
endmodule
"""


def write_stage(folder, stage, cells, nets):
    """One stage's tables: cells as (name, master, type, inputs, outputs), nets as (name, loads, span, routed)."""
    folder.mkdir(parents=True, exist_ok=True)
    rows = [CELL_HEADER] + [f"{stage}\t{name}\t{master}\t{kind}\tNONE\tPLACED\t1.0\t2.0\t-\t{inputs}\t{outputs}"
                            for name, master, kind, inputs, outputs in cells]
    (folder / f"{stage}.cells.tsv").write_text("\n".join(rows) + "\n")
    rows = [NET_HEADER] + [f"{stage}\t{name}\tSIGNAL\t0\t{loads}\t{span}\t{routed}" for name, loads, span, routed in nets]
    (folder / f"{stage}.nets.tsv").write_text("\n".join(rows) + "\n")
    return folder / f"{stage}.cells.tsv"


def kind_level(tmp_path, extra=()):
    """A netlist and the tables of four stages: a register and a gate from synthesis, a tap, and a setup buffer."""
    netlist = tmp_path / "top.v"
    netlist.write_text(KIND_NETLIST)
    synthesized = [("u_reg.q$_DFF_P_", "sky130_fd_sc_hd__sdfxtp_1", "CORE", "a", "n1"),
                   ("_1_", "sky130_fd_sc_hd__nand2_1", "CORE", "n1 a", "n2"),
                   ("TAP_1", "sky130_fd_sc_hd__tapvpwrvgnd_1", "CORE_WELLTAP", "-", "-")]
    nets = [("n1", 1, 5.0, "-"), ("n2", 0, 0.0, "-"), ("a", 2, 3.0, "-")]
    tables = [write_stage(tmp_path / "tables", stage, synthesized, nets)
              for stage in ("1_floorplan", "2_power_grid", "3_scan")]
    placed = synthesized + [("rebuffer7", "sky130_fd_sc_hd__buf_2", "CORE", "n2", "n3")] + list(extra)
    tables.append(write_stage(tmp_path / "tables", "4_place", placed, nets + [("n3", 0, 4.0, "-")]))
    return netlist, tables


def test_cell_kinds_counts_a_level(tmp_path):
    netlist, tables = kind_level(tmp_path)
    code, text = run("cell_kinds.py", "--netlist", netlist, *tables, "--rst", tmp_path / "kinds.rst")
    assert code == 0, text
    assert "As placed: 3 cells, that is all 4 instances less 0 macros, 1 well taps, 0 fill, 0 decap." in text
    assert "setup buffers                                   0           0           0           0           1" in text
    assert "list-table" in (tmp_path / "kinds.rst").read_text()


def test_cell_kinds_lists_an_unknown_cell(tmp_path):
    netlist, tables = kind_level(tmp_path, [("mystery9", "sky130_fd_sc_hd__and2_1", "CORE", "a", "n4")])
    code, text = run("cell_kinds.py", "--netlist", netlist, *tables)
    assert code == 0, text
    assert "Cells that no rule matched: 1" in text and "mystery9 (sky130_fd_sc_hd__and2_1, added by place)" in text


def test_cell_kinds_fails_a_missing_stage(tmp_path):
    netlist, tables = kind_level(tmp_path)
    code, text = run("cell_kinds.py", "--netlist", netlist, tables[0], tables[3])
    assert code == 1 and "no table of power_grid, scan, which comes before place" in text, text


def test_cell_kinds_fails_an_unknown_stage(tmp_path):
    netlist, tables = kind_level(tmp_path)
    stray = write_stage(tmp_path / "tables", "8_signoff", [], [])
    code, text = run("cell_kinds.py", "--netlist", netlist, *tables, stray)
    assert code == 1 and "names no known stage" in text, text


def test_cell_kinds_fails_a_damaged_line(tmp_path):
    netlist, tables = kind_level(tmp_path)
    tables[3].write_text(tables[3].read_text().replace("\tPLACED\t1.0\t2.0\t-\tn2\tn3", "\tPLACED\t1.0"))
    code, text = run("cell_kinds.py", "--netlist", netlist, *tables)
    assert code == 1 and "4_place.cells.tsv:5: line not understood" in text, text


def test_cell_kinds_fails_a_missing_net_table(tmp_path):
    netlist, tables = kind_level(tmp_path)
    (tmp_path / "tables" / "4_place.nets.tsv").unlink()
    code, text = run("cell_kinds.py", "--netlist", netlist, *tables)
    assert code == 1 and "4_place.nets.tsv is missing" in text, text


# Routed wire per bin against its tracks
USAGE_LEF = """LAYER met1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END met1
LAYER met2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END met2
"""


def write_usage_def(path, wires, routes=True, extra=""):
    """A 40 x 40 um die, tracks every 1 um on met1 (Y) and met2 (X), and one net per wire."""
    nets = []
    for index, (layer, x1, y1, x2, y2) in enumerate(wires):
        route = f"\n  + ROUTED {layer} ( {x1} {y1} ) ( {x2} {y2} )" if routes else ""
        nets.append(f"- n{index} ( u{index} A ) ( u{index} Y ){route} ;")
    path.write_text("\n".join([
        "VERSION 5.8 ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 40000 ) ;",
        "TRACKS X 500 DO 40 STEP 1000 LAYER met1 ;", "TRACKS Y 500 DO 40 STEP 1000 LAYER met1 ;",
        "TRACKS X 500 DO 40 STEP 1000 LAYER met2 ;", "TRACKS Y 500 DO 40 STEP 1000 LAYER met2 ;",
        "COMPONENTS 1 ;", "- u0 sky130_fd_sc_hd__inv_1 + PLACED ( 1000 1000 ) N ;", "END COMPONENTS",
        "SPECIALNETS 1 ;", "- VDD + ROUTED met1 480 ( 0 30500 ) ( 40000 30500 ) ;", "END SPECIALNETS",
        f"NETS {len(nets)} ;", *nets, extra, "END NETS", "END DESIGN"]) + "\n")
    return path


def usage(tmp_path, wires, *args, layers=("met1", "met2"), **kwargs):
    (tmp_path / "tech.lef").write_text(USAGE_LEF)
    def_file = write_usage_def(tmp_path / "routed.def", wires, **kwargs)
    return run("route_usage.py", def_file, "--lef", tmp_path / "tech.lef", "--layers", *layers,
               "--bin", 20, *args)


def test_route_usage_passes_a_light_layer(tmp_path):
    # five of the bin's twenty tracks, full length: 25%
    wires = [("met2", 500 + 1000 * i, 0, 500 + 1000 * i, 20000) for i in range(5)]
    code, out = usage(tmp_path, wires, "--check", "met2", layers=["met2"])
    assert code == 0, out
    assert "met2: worst bin 25.0% at x 0-20 y 0-20 um" in out


def test_route_usage_fails_a_bin_over_the_aim(tmp_path):
    wires = [("met2", 500 + 1000 * i, 0, 500 + 1000 * i, 20000) for i in range(18)]
    code, out = usage(tmp_path, wires, "--check", "met2", layers=["met2"])
    assert code == 1
    assert "met2 90.0% above the aim of 85%" in out


def test_route_usage_takes_the_supply_off_the_tracks(tmp_path):
    # the strap at y 30.5 takes 1.48 of the twenty met1 tracks of the bins above y 20
    wires = [("met1", 0, 20500 + 1000 * i, 20000, 20500 + 1000 * i) for i in range(17)]
    code, out = usage(tmp_path, wires, "--check", "met1", layers=["met1"])
    assert code == 1, out
    assert "met1: worst bin 91.8% at x 0-20 y 20-40 um" in out


def test_route_usage_counts_wrong_way_wire_apart(tmp_path):
    wires = [("met1", 500, 0, 500, 20000)] + [("met2", 500, 0, 500, 20000)]
    code, out = usage(tmp_path, wires)
    assert code == 0, out
    assert "met1: worst bin 0.0%" in out and "met2: worst bin 5.0%" in out


def test_route_usage_fails_an_unrouted_layer(tmp_path):
    code, out = usage(tmp_path, [("met2", 500, 0, 500, 20000)], routes=False)
    assert code == 1
    assert "FAIL: " in out and "no routed wire on met1" in out


def test_route_usage_fails_an_unread_route(tmp_path):
    code, out = usage(tmp_path, [("met2", 500, 0, 500, 20000)],
                      extra="- bad ( u0 A ) + ROUTED met1 ( 500 500 ) ( 900 500 ) odd words here ;")
    assert code == 1
    assert "cannot read the route of bad" in out


def test_route_usage_fails_a_layer_without_direction(tmp_path):
    (tmp_path / "tech.lef").write_text(USAGE_LEF.replace("  DIRECTION VERTICAL ;\n", ""))
    def_file = write_usage_def(tmp_path / "routed.def", [("met2", 500, 0, 500, 20000)])
    code, out = run("route_usage.py", def_file, "--lef", tmp_path / "tech.lef", "--layers", "met2")
    assert code == 1
    assert "no direction for met2" in out


def test_route_usage_groups_nets_through_repeaters(tmp_path):
    (tmp_path / "tech.lef").write_text(USAGE_LEF)
    def_file = tmp_path / "routed.def"
    def_file.write_text("\n".join([
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 40000 ) ;",
        "TRACKS Y 500 DO 40 STEP 1000 LAYER met1 ;",
        "COMPONENTS 2 ;", "- u_r sky130_fd_sc_hd__dfxtp_1 + PLACED ( 0 0 ) N ;",
        "- rep1 sky130_fd_sc_hd__buf_2 + PLACED ( 0 0 ) N ;", "END COMPONENTS",
        "SPECIALNETS 0 ;", "END SPECIALNETS", "NETS 2 ;",
        "- u_input.neighbor_offset_q\\[3\\] ( u_r Q ) ( rep1 A ) + ROUTED met1 ( 0 500 ) ( 10000 500 ) ;",
        "- net7 ( rep1 X ) ( u_x B ) + ROUTED met1 ( 10000 500 ) ( 30000 500 ) ;",
        "END NETS"]) + "\n")
    code, out = run("route_usage.py", def_file, "--lef", tmp_path / "tech.lef", "--layers", "met1",
                    "--net-groups", "met1", 0, 40)
    assert code == 0, out
    assert "neighbor offset                           1 nets     0.01 mm" in out
    assert "neighbor offset, through repeaters        1 nets     0.02 mm" in out


# Picture of the partition's register groups
def test_group_picture_draws_the_groups(tmp_path):
    lef = tmp_path / "cells.lef"
    lef.write_text("MACRO sky130_fd_sc_hd__sdfxtp_1\n  SIZE 9.66 BY 2.72 ;\nEND sky130_fd_sc_hd__sdfxtp_1\n"
                   "MACRO sky130_fd_sc_hd__inv_1\n  SIZE 1.38 BY 2.72 ;\nEND sky130_fd_sc_hd__inv_1\n")
    def_file = tmp_path / "placed.def"
    def_file.write_text("\n".join([
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 50000 20000 ) ;", "COMPONENTS 3 ;",
        "- u_regs.g_mask\\[1\\].g_detector\\[5\\].u_ids.value\\[3\\]$_SDFF_PPN_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1000 1000 ) N ;",
        "- u_input.ids_bin_q\\[40\\]$_DFFE_PP_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 20000 1000 ) N ;",
        "- _123_ sky130_fd_sc_hd__inv_1 + PLACED ( 30000 1000 ) N ;", "END COMPONENTS", "END DESIGN"]) + "\n")
    code, out = run("group_picture.py", def_file, "--lef", lef, "--png", tmp_path / "groups.png")
    assert code == 0, out
    assert "input detector 2 1, tile detector 5 1" in out
    assert (tmp_path / "groups.png").read_bytes().startswith(b"\x89PNG")


def test_group_picture_fails_a_def_without_cells(tmp_path):
    lef = tmp_path / "cells.lef"
    lef.write_text("MACRO sky130_fd_sc_hd__inv_1\n  SIZE 1.38 BY 2.72 ;\nEND sky130_fd_sc_hd__inv_1\n")
    def_file = tmp_path / "placed.def"
    def_file.write_text("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 50000 20000 ) ;\nCOMPONENTS 0 ;\nEND COMPONENTS\n")
    code, out = run("group_picture.py", def_file, "--lef", lef, "--png", tmp_path / "groups.png")
    assert code == 1
    assert "FAIL: no placed cells" in out
