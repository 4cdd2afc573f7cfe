# ECO of the partition: the upper multiplicity cut
#
# The frozen partition's layout (build/mask_eval/final.odb) stays as make
# builds it. The ECO stage reads it, adds the new registers and logic as a
# gate-level patch, and writes its own layout, views and GDS under
# build/eco/mask_eval. The patched RTL is synthesized only as the reference
# of the equivalence proof.

ECO_BUILD := $(BUILD)/eco/mask_eval
ECO_SRC := $(BUILD)/eco/src
eco_mask_eval_FILES = $(addprefix $(ECO_SRC)/,$(call design_files,mask_eval))

# Synthesis of the patched RTL
$(ECO_BUILD)/synth/inputs.stamp: $(ECO_SRC)/patches.txt FORCE
	@$(STAMP) $@ $(eco_mask_eval_FILES) $(mask_eval_SDC) tools/synth.tcl flow/common/platform.tcl \
	  --text "$(synth_version)"

$(ECO_BUILD)/synth/mask_eval.v: $(ECO_BUILD)/synth/inputs.stamp
	@mkdir -p $(ECO_BUILD)/synth/reports
	SYNTH_TOP=mask_eval SYNTH_FILES="$(eco_mask_eval_FILES)" SYNTH_SDC=constraints/mask_eval.func.sdc \
	SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(ECO_BUILD)/synth/reports SYNTH_THREADS=$(SYNTH_THREADS) \
	$(call synthesize,$(ECO_BUILD)/synth/reports)

eco-mask_eval-synth: $(ECO_BUILD)/synth/mask_eval.v

# ECO layout stage on the frozen layout
$(ECO_BUILD)/eco.stamp: $(BUILD)/mask_eval/final.odb FORCE
	@$(STAMP) $@ $(BUILD)/mask_eval/final.odb flow/mask_eval/eco.tcl flow/mask_eval/settings.tcl flow/mask_eval/plan.tcl flow/mask_eval/fill.tcl \
	  flow/common/platform.tcl $(mask_eval_SDC) --text "$(pnr_version)"

$(ECO_BUILD)/eco.odb $(ECO_BUILD)/eco.def $(ECO_BUILD)/eco.v &: $(ECO_BUILD)/eco.stamp
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	BUILD_DIR=$(ECO_BUILD) FROZEN_DB=$(BUILD)/mask_eval/final.odb \
	$(call place_and_route,flow/mask_eval/eco.tcl,$(ECO_BUILD)/logs/eco.log)
	@grep -E '^eco: ' $(ECO_BUILD)/logs/eco.log

eco-mask_eval: $(ECO_BUILD)/eco.odb

# Abstract and timing views, each corner in a session of its own
# The abstract must keep the frozen outline and pins, which the top and
# its four placed copies of the partition are built on.
ECO_VIEWS := $(ECO_BUILD)/views/mask_eval.lef $(foreach corner,$(CORNERS),$(ECO_BUILD)/views/mask_eval_$(corner).lib)

$(ECO_BUILD)/views.stamp: $(ECO_BUILD)/eco.odb FORCE
	@$(STAMP) $@ $(ECO_BUILD)/eco.odb flow/mask_eval/views.tcl flow/common/platform.tcl $(mask_eval_SDC) \
	  --text "$(pnr_version)"

$(ECO_VIEWS) &: $(ECO_BUILD)/views.stamp
	@mkdir -p $(ECO_BUILD)/views $(ECO_BUILD)/logs
	for corner in $(CORNERS); do \
	  BUILD_DIR=$(ECO_BUILD) VIEWS_FROM=eco VIEW_CORNER=$$corner \
	  $(call place_and_route,flow/mask_eval/views.tcl,$(ECO_BUILD)/logs/views_$$corner.log); \
	done

eco-views: $(ECO_VIEWS) $(MASK_EVAL_LEF)
	$(PYTHON) scripts/compare_abstracts.py --frozen $(MASK_EVAL_LEF) --eco $(ECO_BUILD)/views/mask_eval.lef

# GDS of the ECO layout, made as the frozen partition's
$(ECO_BUILD)/eco.gds: $(ECO_BUILD)/eco.def flow/common/merge_gds.py
	@mkdir -p $(ECO_BUILD)/logs
	klayout -zz -r flow/common/merge_gds.py -rd def=$< -rd out=$@ -rd tech=$(CELL_PLATFORM)/sky130hd.lyt \
	  -rd lefs="$(CELL_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(CELL_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef" \
	  -rd gds=$(CELL_GDS) -rd blocks=mask_eval > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	@grep '^merge_gds: ' $(ECO_BUILD)/logs/gds.log

eco-gds: $(ECO_BUILD)/eco.gds

# Share of the frozen partition's cells that the ECO changed
ECO_CHANGE_LIMIT := 10

eco-changes: $(ECO_BUILD)/eco.def $(BUILD)/mask_eval/final.def
	$(PYTHON) scripts/eco_changes.py --frozen $(BUILD)/mask_eval/final.def --eco $(ECO_BUILD)/eco.def \
	  --limit $(ECO_CHANGE_LIMIT)

# Equivalence of the ECO layout's netlist to the patched RTL
eco-check-equiv: $(ECO_BUILD)/eco.v $(ECO_BUILD)/synth/mask_eval.v
	@mkdir -p $(EQUIV)/eco_mask_eval/in
	@$(call equiv_reference,mask_eval,$(SLOW_CELL_LIB),,$(EQUIV)/eco_mask_eval/in/ref.v,$(eco_mask_eval_FILES)) \
	  || { cat $(EQUIV)/eco_mask_eval/in/ref.v.log; exit 1; }
	$(equiv_job) --top mask_eval --netlist $(ECO_BUILD)/eco.v --stages $(ECO_BUILD)/synth/reports/stages \
	  --work $(EQUIV)/eco_mask_eval --lib $(SLOW_CELL_LIB) --clock clk --remove-port scan_out
	@echo "equivalence: mask_eval, ECO layout against the patched RTL"
	@$(call equiv_prove,$(EQUIV)/eco_mask_eval); status=$$?; $(call equiv_verdict,$(EQUIV)/eco_mask_eval); \
	  test $$status -eq 0

# Scan shift through the chain of the ECO layout's netlist
eco-check-scan-shift: $(ECO_BUILD)/eco.v
	@mkdir -p $(CHECKS)/scan/eco_mask_eval
	$(PYTHON) scripts/scan_chains.py --netlist $< --top mask_eval --plusargs $(CHECKS)/scan/eco_mask_eval/chains.f
	@printf '%s\n' -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v $< tb/scan_shift_tb.sv \
	  -f $(CHECKS)/scan/eco_mask_eval/chains.f > $(CHECKS)/scan/eco_mask_eval/files.f
	@$(call check_simulation,$(CHECKS)/scan/eco_mask_eval/files.f,scan_shift_tb,$(CHECKS)/scan/eco_mask_eval/simulation.log,\
	  -DSCAN_PARTITION); $(call simulation_result,$(CHECKS)/scan/eco_mask_eval/simulation.log)

# Bad inputs that the ECO checks must fail
# A copy of the ECO layout with every fifth cell moved by one site, an
# abstract with one pin shape shifted, and a netlist with one gate of the
# new compare changed
eco-checks-fail: $(ECO_BUILD)/eco.def $(BUILD)/mask_eval/final.def $(ECO_BUILD)/views/mask_eval.lef eco-check-equiv
	@mkdir -p $(BAD)/eco
	$(PYTHON) tests/cases/eco/damage_eco.py move-cells $(ECO_BUILD)/eco.def $(BAD)/eco/moved.def
	@if $(PYTHON) scripts/eco_changes.py --frozen $(BUILD)/mask_eval/final.def --eco $(BAD)/eco/moved.def \
	  --limit $(ECO_CHANGE_LIMIT) > $(BAD)/eco/changes.txt; then \
	  cat $(BAD)/eco/changes.txt; echo "eco_changes passed a layout with many moved cells"; exit 1; fi
	grep "FAIL" $(BAD)/eco/changes.txt
	$(PYTHON) tests/cases/eco/damage_eco.py shift-pin $(ECO_BUILD)/views/mask_eval.lef $(BAD)/eco/shifted.lef
	@if $(PYTHON) scripts/compare_abstracts.py --frozen $(MASK_EVAL_LEF) --eco $(BAD)/eco/shifted.lef \
	  > $(BAD)/eco/abstract.txt; then \
	  cat $(BAD)/eco/abstract.txt; echo "compare_abstracts passed a shifted pin"; exit 1; fi
	grep "FAIL" $(BAD)/eco/abstract.txt
	$(PYTHON) tests/cases/eco/damage_eco.py swap-gate $(ECO_BUILD)/eco.v $(BAD)/eco/swapped.v
	@mkdir -p $(EQUIV)/eco_mask_eval.damaged/in
	@cp $(EQUIV)/eco_mask_eval/in/ref.v $(EQUIV)/eco_mask_eval/in/ref.v.boxes $(EQUIV)/eco_mask_eval.damaged/in/
	$(equiv_job) --top mask_eval --netlist $(BAD)/eco/swapped.v --stages $(ECO_BUILD)/synth/reports/stages \
	  --work $(EQUIV)/eco_mask_eval.damaged --lib $(SLOW_CELL_LIB) --clock clk --remove-port scan_out
	@if $(call equiv_prove,$(EQUIV)/eco_mask_eval.damaged); then \
	  echo "the proof passed a netlist with a wrong gate"; exit 1; fi
	@$(call equiv_verdict,$(EQUIV)/eco_mask_eval.damaged)
	@echo "the ECO checks failed the damaged layout, abstract and netlist, as they must"

# The top's GDS around the ECO partition
# The top's layout stays as signed off, and only the partition's layout in
# its four places is the ECO's.
ECO_TOP := $(BUILD)/eco/l0tp_top

$(ECO_TOP)/l0tp_top.gds: $(BUILD)/l0tp_top/7_final.def $(ECO_BUILD)/eco.gds flow/common/merge_gds.py
	@mkdir -p $(ECO_TOP)/logs
	klayout -zz -r flow/common/merge_gds.py -rd def=$< -rd out=$@ -rd tech=$(CELL_PLATFORM)/sky130hd.lyt \
	  -rd lefs="$(CELL_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(CELL_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	  $(BUILD)/l0tp_top/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(BUILD)/l0tp_top/mask_eval.lef" \
	  -rd gds="$(CELL_GDS) $(SRAM_GDS) $(ECO_BUILD)/eco.gds" -rd blocks=mask_eval > $(ECO_TOP)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/gds.log; exit 1; }
	@grep '^merge_gds: ' $(ECO_TOP)/logs/gds.log

eco-l0tp_top-gds: $(ECO_TOP)/l0tp_top.gds

# Whole sign-off runs of the ECO, the partition before the top
mask_eval_eco-signoff: eco-sources $(ECO_BUILD)/synth/mask_eval.v $(ECO_BUILD)/eco.def $(ECO_BUILD)/eco.gds $(ECO_VIEWS)
	signoff run signoff/mask_eval_eco.toml -j $(SIGNOFF_JOBS)

l0tp_top_eco-signoff: eco-sources $(BUILD)/l0tp_top/synth/l0tp_top.v $(BUILD)/l0tp_top/7_final.def $(ECO_TOP)/l0tp_top.gds \
  $(ECO_VIEWS)
	signoff run signoff/l0tp_top_eco.toml -j $(SIGNOFF_JOBS)

# Hand-off views of the ECO: the partition's from the ECO layout, the top's
# own views from its frozen layout around the ECO partition, under
# build/handoff-eco
eco-handoff: $(ECO_BUILD)/eco.odb $(ECO_BUILD)/eco.gds $(ECO_VIEWS) $(ECO_TOP)/l0tp_top.gds
	$(MAKE) --no-print-directory HANDOFF_OUT=$(BUILD)/handoff-eco HANDOFF_PARTITION=$(ECO_BUILD) \
	  HANDOFF_PARTITION_DB=$(ECO_BUILD)/eco.odb HANDOFF_PARTITION_GDS=$(ECO_BUILD)/eco.gds \
	  HANDOFF_TOP_GDS=$(ECO_TOP)/l0tp_top.gds handoff

# Flat timing, clock tree, port budgets and IR split with the ECO partition
eco-checks-flat:
	$(MAKE) CHECKS=$(BUILD)/checks/eco FLAT_TOP=l0tp_top_eco FLAT_PARTITION=mask_eval_eco \
	  check-flat-timing check-clock-tree check-port-budgets check-ir-split

.PHONY: eco-mask_eval-synth eco-mask_eval eco-views eco-gds eco-changes eco-check-equiv eco-check-scan-shift \
  eco-checks-fail eco-l0tp_top-gds mask_eval_eco-signoff l0tp_top_eco-signoff eco-handoff eco-checks-flat
