# Kajaani-L0TP build

include tools/flow.mk

.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL ?= mask_eval
BUILD := build
PYTHON ?= python3
STAMP := $(PYTHON) scripts/stamp.py
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SLOW_CORNER := ss_100C_1v60
FAST_CORNER := ff_n40C_1v95

SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB := $(SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF := $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# RTL of a level, from its design description (or LEVEL_FILES on the command line)
design_files = $(or $($(1)_FILES),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null))

# The last layout stage of each level, the one that the views come from,
# and the placed stage that the floorplan check reads
mask_eval_LAST := final
mask_eval_VIEWS_FROM := final
mask_eval_PLACED := place
l0tp_top_LAST := 7_final
l0tp_top_PLACED := 4_place

# What the top takes from the partition and the kit
MASK_EVAL_LEF := $(BUILD)/mask_eval/views/mask_eval.lef
MASK_EVAL_LIB := $(BUILD)/mask_eval/views/mask_eval_$(SLOW_CORNER).lib
l0tp_top_MACRO_LIBS := $(SRAM_LIB) $(MASK_EVAL_LIB)
l0tp_top_MACRO_LEFS := $(SRAM_LEF) $(MASK_EVAL_LEF)
l0tp_top_BLACKBOXES := mask_eval
l0tp_top_NEEDS := $(MASK_EVAL_LEF) $(MASK_EVAL_LIB)
MASK_EVAL_FAST_LIB := $(BUILD)/mask_eval/views/mask_eval_ff_n40C_1v95.lib
MASK_EVAL_GDS := $(BUILD)/mask_eval/final.gds
l0tp_top_ENV := NETLIST=$(BUILD)/l0tp_top/synth/l0tp_top.v MASK_EVAL_LEF=$(MASK_EVAL_LEF) \
  MASK_EVAL_FAST_LIB=$(MASK_EVAL_FAST_LIB)

# The top's stages that repair setup take the partition's budgeted slow view,
# in which each input's setup time leaves the top exactly its port budget.
# The other stages, the hand-off, sign-off and every check take the real one.
MASK_EVAL_BUDGETED_LIB := $(BUILD)/mask_eval/budget/mask_eval_$(SLOW_CORNER).lib
# The stage on the routed layout that keeps the inputs' min budgets takes
# the hold-budgeted views of both corners and the shift-budgeted slow view
# (see below).
l0tp_top_BUDGETED_STAGES := place cts route
l0tp_top_stage_env = MASK_EVAL_LIB=$(if $(filter $(1),$(l0tp_top_BUDGETED_STAGES)),$(MASK_EVAL_BUDGETED_LIB),$(MASK_EVAL_LIB)) \
  $(if $(filter $(1),port_hold),MASK_EVAL_LIB=$(MASK_EVAL_HOLD_BUDGETED_SLOW_LIB) MASK_EVAL_FAST_LIB=$(MASK_EVAL_HOLD_BUDGETED_LIB) \
    MASK_EVAL_SHIFT_LIB=$(MASK_EVAL_SHIFT_BUDGETED_LIB))

# Synthesis of a level
define synth_rules
$(1)_SDC := $$(wildcard constraints/$(1).*.sdc)

$(BUILD)/$(1)/synth/inputs.stamp: $$($(1)_NEEDS) FORCE
	@test -n "$$(call design_files,$(1))" || { echo "no RTL for $(1): designs/$(1).json is missing or has no files"; exit 1; }
	@$$(STAMP) $$@ $$(call design_files,$(1)) $$($(1)_SDC) tools/synth.tcl flow/common/platform.tcl \
	  $$($(1)_MACRO_LIBS) $$($(1)_MACRO_LEFS) --text "$$(synth_version)" --text "$$($(1)_BLACKBOXES)"

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.stamp
	@mkdir -p $(BUILD)/$(1)/synth/reports
	SYNTH_TOP=$(1) SYNTH_FILES="$$(call design_files,$(1))" SYNTH_SDC=constraints/$(1).func.sdc \
	SYNTH_OUTPUT=$$@ SYNTH_REPORTS=$(BUILD)/$(1)/synth/reports SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" SYNTH_MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" $$(call synthesize,$(BUILD)/$(1)/synth/reports)

$(1)-synth: $(BUILD)/$(1)/synth/$(1).v
.PHONY: $(1)-synth
endef

# One layout stage: $(1) level, $(2) script, $(3) database that it writes,
# $(4) database or netlist that it reads, $(5) other inputs
define stage_rules
$(BUILD)/$(1)/$(3).stamp: $(4) FORCE
	@$$(STAMP) $$@ $(4) flow/$(1)/$(2).tcl $$(wildcard flow/$(1)/settings.tcl) flow/common/platform.tcl tools/pnr_hooks.tcl $(5) \
	  --text "$$(pnr_version)"

$(BUILD)/$(1)/$(3).odb $(BUILD)/$(1)/$(3).def &: $(BUILD)/$(1)/$(3).stamp
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	BUILD_DIR=$(BUILD)/$(1) $$($(1)_ENV) $$(call $(1)_stage_env,$(2)) \
	$$(call place_and_route,flow/$(1)/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log)

$(1)-$(2): $(BUILD)/$(1)/$(3).odb
.PHONY: $(1)-$(2)
endef

# Abstract and timing views of a level, each corner in a session of its own
define views_rules
$(1)_VIEWS := $(BUILD)/$(1)/views/$(1).lef \
  $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib $(BUILD)/$(1)/views/$(1)_$(corner).spef)

$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/$$($(1)_VIEWS_FROM).odb FORCE
	@$$(STAMP) $$@ $(BUILD)/$(1)/$$($(1)_VIEWS_FROM).odb flow/$(1)/views.tcl flow/common/platform.tcl tools/pnr_hooks.tcl \
	  $$($(1)_SDC) --text "$$(pnr_version)"

$$($(1)_VIEWS) &: $(BUILD)/$(1)/views.stamp
	@mkdir -p $(BUILD)/$(1)/views $(BUILD)/$(1)/logs
	for corner in $(CORNERS); do \
	  BUILD_DIR=$(BUILD)/$(1) VIEWS_FROM=$$($(1)_VIEWS_FROM) VIEW_CORNER=$$$$corner \
	  $$(call place_and_route,flow/$(1)/views.tcl,$(BUILD)/$(1)/logs/views_$$$$corner.log); \
	done

$(1)-views: $$($(1)_VIEWS)
.PHONY: $(1)-views
endef

# Checks and pictures of a level's last placed or routed layout
define check_rules
$(1)-picture: $(BUILD)/$(1)/$$($(1)_LAST).def
	@mkdir -p runs $(BUILD)/$(1)/logs
	PICTURE_DEF=$$< PICTURE_LEFS="$$($(1)_MACRO_LEFS)" PICTURE_OUT=runs/$(1)_$$($(1)_LAST).png PICTURE_WIRES=$$($(1)_PICTURE_WIRES) \
	$$(call picture,flow/common/picture.tcl,$(BUILD)/$(1)/logs/picture.log)

$(1)-check-floorplan: $(BUILD)/$(1)/$$(or $$($(1)_PLACED),$$($(1)_LAST)).def
	$(PYTHON) scripts/check_floorplan.py --settings flow/$(1)/settings.tcl --def $$< --lef $$($(1)_MACRO_LEFS)

$(1)-early: $(BUILD)/$(1)/$$($(1)_LAST).def
	signoff run signoff/$(1).toml -j 4 --out $(BUILD)/signoff/$(1).early --early $$<

.PHONY: $(1)-picture $(1)-check-floorplan $(1)-early
endef

# The partition's picture shows its signal wires
mask_eval_PICTURE_WIRES := 1

# Routed wire of the partition per layer against its tracks, with the net
# groups of met3, and the picture of its register groups and rooms
ROUTE_USAGE_AIM := 0.85
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
mask_eval-route-usage: $(BUILD)/mask_eval/final.def
	@mkdir -p runs
	$(PYTHON) scripts/route_usage.py $< --lef $(TECH_LEF) --aim $(ROUTE_USAGE_AIM) --net-groups met3 0 705 \
	  --png runs/mask_eval_route_usage.png

mask_eval-groups-picture: $(BUILD)/mask_eval/place.def
	@mkdir -p runs
	$(PYTHON) scripts/group_picture.py $< --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  --png runs/mask_eval_groups.png

.PHONY: mask_eval-route-usage mask_eval-groups-picture

# Repeater spacing at the slow corner, and the top's repeaters by net group
# and region against what the spacing needs
SLOW_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
SLOW_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
REPEATERS := $(BUILD)/checks/repeaters

$(REPEATERS)/spacing.json: scripts/repeater_spacing.py
	@mkdir -p $(REPEATERS)
	$(PYTHON) scripts/repeater_spacing.py --rules $(SLOW_RULES) --lef $(TECH_LEF) --lib $(SLOW_CELL_LIB) \
	  --out $@ --text $(REPEATERS)/spacing.txt

$(REPEATERS)/%.txt: $(BUILD)/l0tp_top/%.def $(REPEATERS)/spacing.json scripts/repeaters.py scripts/cell_kinds.py
	$(PYTHON) scripts/repeaters.py $< --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  --lef $(SRAM_LEF) --lef $(MASK_EVAL_LEF) --spacing $(REPEATERS)/spacing.json \
	  --text $@ --rst $(REPEATERS)/$*.rst --png $(REPEATERS)/$*.png

l0tp_top-repeaters: $(REPEATERS)/4_place.txt $(REPEATERS)/7_final.txt
	@mkdir -p runs
	cp $(REPEATERS)/7_final.png runs/l0tp_top_repeaters.png

.PHONY: l0tp_top-repeaters

$(foreach level,mask_eval l0tp_top,$(eval $(call synth_rules,$(level))))
$(foreach level,mask_eval l0tp_top,$(eval $(call check_rules,$(level))))
$(eval $(call views_rules,mask_eval))
$(eval $(call stage_rules,mask_eval,floorplan,floorplan,$(BUILD)/mask_eval/synth/mask_eval.v,$(mask_eval_SDC)))
$(eval $(call stage_rules,mask_eval,power_grid,power_grid,$(BUILD)/mask_eval/floorplan.odb))
$(eval $(call stage_rules,mask_eval,scan,scan,$(BUILD)/mask_eval/power_grid.odb))
$(eval $(call stage_rules,mask_eval,place,place,$(BUILD)/mask_eval/scan.odb,$(mask_eval_SDC) flow/mask_eval/plan.tcl))
$(eval $(call stage_rules,mask_eval,cts,cts,$(BUILD)/mask_eval/place.odb,$(mask_eval_SDC)))
$(eval $(call stage_rules,mask_eval,route,route,$(BUILD)/mask_eval/cts.odb,$(mask_eval_SDC) flow/mask_eval/fill.tcl))
$(eval $(call stage_rules,mask_eval,final,final,$(BUILD)/mask_eval/route.odb))

# Partition GDS: the final layout with the kit's cell layouts, and the
# partition's pin shapes drawn on their metal layers for the top's wires
CELL_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

$(BUILD)/mask_eval/final.gds: $(BUILD)/mask_eval/final.def flow/common/merge_gds.py
	klayout -zz -r flow/common/merge_gds.py -rd def=$< -rd out=$@ -rd tech=$(CELL_PLATFORM)/sky130hd.lyt \
	  -rd lefs="$(CELL_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(CELL_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef" \
	  -rd gds=$(CELL_GDS) -rd blocks=mask_eval > $(BUILD)/mask_eval/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/mask_eval/logs/gds.log; exit 1; }
	@grep '^merge_gds: ' $(BUILD)/mask_eval/logs/gds.log

mask_eval-gds: $(BUILD)/mask_eval/final.gds

# Whole sign-off run of the partition, on its final layout
SIGNOFF_JOBS ?= 4
mask_eval-signoff: $(BUILD)/mask_eval/synth/mask_eval.v $(BUILD)/mask_eval/final.def $(BUILD)/mask_eval/final.gds
	signoff run signoff/mask_eval.toml -j $(SIGNOFF_JOBS)

.PHONY: mask_eval-gds mask_eval-signoff

# Budgeted slow view of the partition
# The mean clock insertion of the partition's flip-flops comes from its final
# database, timed with the slow views' extraction and constraints.
MASK_EVAL_INSERTION := $(BUILD)/mask_eval/budget/clock_insertion_$(SLOW_CORNER).tsv

# Keep the ring inputs at their real setup times
# The ring runs from partition to partition, where a raised clock-to-output
# delay at the driver and a raised setup time at the receiver would both count
# against one path. The driver's output budget is the one raised.
BUDGET_KEEP := ring_in_*

$(BUILD)/mask_eval/budget.stamp: $(mask_eval_VIEWS) FORCE
	@$(STAMP) $@ $(BUILD)/mask_eval/$(mask_eval_VIEWS_FROM).odb $(MASK_EVAL_LIB) \
	  $(BUILD)/mask_eval/views/mask_eval_$(SLOW_CORNER).spef flow/mask_eval/clock_insertion.tcl flow/common/platform.tcl \
	  tools/pnr_hooks.tcl scripts/budget_view.py scripts/port_budgets.py scripts/clock_tree.py scripts/flat_figures.py \
	  $(mask_eval_SDC) $(l0tp_top_SDC) --text "$(pnr_version) keep $(BUDGET_KEEP)"

$(MASK_EVAL_INSERTION) $(MASK_EVAL_BUDGETED_LIB) &: $(BUILD)/mask_eval/budget.stamp
	@mkdir -p $(BUILD)/mask_eval/budget $(BUILD)/mask_eval/logs
	BUILD_DIR=$(BUILD)/mask_eval VIEWS_FROM=$(mask_eval_VIEWS_FROM) VIEW_CORNER=$(SLOW_CORNER) \
	INSERTION_OUT=$(MASK_EVAL_INSERTION) \
	$(call place_and_route,flow/mask_eval/clock_insertion.tcl,$(BUILD)/mask_eval/logs/clock_insertion.log)
	@grep '^clock_insertion: ' $(BUILD)/mask_eval/logs/clock_insertion.log
	$(PYTHON) scripts/budget_view.py $(MASK_EVAL_LIB) --insertion $(MASK_EVAL_INSERTION) --corner $(SLOW_CORNER) \
	  $(foreach ports,$(BUDGET_KEEP),--keep '$(ports)') \
	  --partition-sdc constraints/mask_eval.func.sdc --top-sdc constraints/l0tp_top.func.sdc -o $(MASK_EVAL_BUDGETED_LIB)

mask_eval-budget-view: $(MASK_EVAL_BUDGETED_LIB)
.PHONY: mask_eval-budget-view

# Hold-budgeted views of the partition
# Each input's hold time is raised so that the input changes no earlier than
# its min budget plus HOLD_BUDGET_EXTRA after the mean clock arrival at the
# flip-flops, in the fast view and in a copy of the budgeted slow view. The
# top's stage on the routed layout that reads them repairs hold with a margin
# of 0.10 ns, so the inputs aim at 0.20 ns above their min budgets: the
# release's 0.15 ns and 0.05 ns for the routes of the new cells. The min
# budgets come from the shift mode's SDC, which times every input; the
# functional one makes scan_in a false path, and the views, written with it,
# give scan_in no arc, so both copies add a hold arc to it (HOLD_BUDGET_ADD).
# The slow copy carries it too because a timing session takes a corner's
# arcs only where the first library read has them.
MASK_EVAL_FAST_INSERTION := $(BUILD)/mask_eval/budget/clock_insertion_$(FAST_CORNER).tsv
MASK_EVAL_HOLD_BUDGETED_LIB := $(BUILD)/mask_eval/budget/hold/mask_eval_$(FAST_CORNER).lib
MASK_EVAL_HOLD_BUDGETED_SLOW_LIB := $(BUILD)/mask_eval/budget/hold/mask_eval_$(SLOW_CORNER).lib
HOLD_BUDGET_EXTRA := 0.10
HOLD_BUDGET_SDC := constraints/mask_eval.shift.sdc
HOLD_BUDGET_ADD := scan_in
hold_budget_options = --hold --hold-extra $(HOLD_BUDGET_EXTRA) $(foreach ports,$(HOLD_BUDGET_ADD),--add-hold '$(ports)') \
  --partition-sdc $(HOLD_BUDGET_SDC) --top-sdc constraints/l0tp_top.func.sdc

$(BUILD)/mask_eval/hold_budget.stamp: $(mask_eval_VIEWS) $(MASK_EVAL_BUDGETED_LIB) FORCE
	@$(STAMP) $@ $(BUILD)/mask_eval/$(mask_eval_VIEWS_FROM).odb $(MASK_EVAL_FAST_LIB) $(MASK_EVAL_BUDGETED_LIB) \
	  $(MASK_EVAL_INSERTION) $(BUILD)/mask_eval/views/mask_eval_$(FAST_CORNER).spef flow/mask_eval/clock_insertion.tcl \
	  flow/common/platform.tcl tools/pnr_hooks.tcl scripts/budget_view.py scripts/port_budgets.py scripts/clock_tree.py \
	  scripts/flat_figures.py $(mask_eval_SDC) $(l0tp_top_SDC) --text "$(pnr_version) $(hold_budget_options)"

$(MASK_EVAL_FAST_INSERTION) $(MASK_EVAL_HOLD_BUDGETED_LIB) $(MASK_EVAL_HOLD_BUDGETED_SLOW_LIB) &: \
  $(BUILD)/mask_eval/hold_budget.stamp
	@mkdir -p $(BUILD)/mask_eval/budget/hold $(BUILD)/mask_eval/logs
	BUILD_DIR=$(BUILD)/mask_eval VIEWS_FROM=$(mask_eval_VIEWS_FROM) VIEW_CORNER=$(FAST_CORNER) \
	INSERTION_OUT=$(MASK_EVAL_FAST_INSERTION) \
	$(call place_and_route,flow/mask_eval/clock_insertion.tcl,$(BUILD)/mask_eval/logs/clock_insertion_fast.log)
	@grep '^clock_insertion: ' $(BUILD)/mask_eval/logs/clock_insertion_fast.log
	$(PYTHON) scripts/budget_view.py $(MASK_EVAL_FAST_LIB) --insertion $(MASK_EVAL_FAST_INSERTION) --corner $(FAST_CORNER) \
	  $(hold_budget_options) -o $(MASK_EVAL_HOLD_BUDGETED_LIB)
	$(PYTHON) scripts/budget_view.py $(MASK_EVAL_BUDGETED_LIB) --insertion $(MASK_EVAL_INSERTION) --corner $(SLOW_CORNER) \
	  $(hold_budget_options) -o $(MASK_EVAL_HOLD_BUDGETED_SLOW_LIB)

mask_eval-hold-budget-view: $(MASK_EVAL_HOLD_BUDGETED_LIB) $(MASK_EVAL_HOLD_BUDGETED_SLOW_LIB)
.PHONY: mask_eval-hold-budget-view

# Shift-budgeted slow view of the partition
# scan_out has a budget in shift mode alone (14.0 ns of the 40 ns shift
# period), and the functional SDC makes it a false path, so neither copy
# above holds the top to it. This copy of the slow hold-budgeted view, with
# the same arcs, raises only scan_out's clock-to-output delay to that budget,
# from the shift modes' SDCs of both levels. The top's late cell derate
# would multiply the raised delay (27.2 ns, by 1.36 ns), so the copy is
# divided by it. Shift mode's slow scene of the stage on the routed layout
# reads it under a library name of its own.
MASK_EVAL_SHIFT_BUDGETED_LIB := $(BUILD)/mask_eval/budget/shift/mask_eval_$(SLOW_CORNER).lib
SHIFT_BUDGET_PORTS := scan_out
shift_budget_options = $(foreach ports,$(SHIFT_BUDGET_PORTS),--only '$(ports)') --late-derate \
  --library-name mask_eval_$(SLOW_CORNER)_shift --partition-sdc constraints/mask_eval.shift.sdc \
  --top-sdc constraints/l0tp_top.shift.sdc

$(BUILD)/mask_eval/shift_budget.stamp: $(MASK_EVAL_HOLD_BUDGETED_SLOW_LIB) FORCE
	@$(STAMP) $@ $(MASK_EVAL_HOLD_BUDGETED_SLOW_LIB) $(MASK_EVAL_INSERTION) scripts/budget_view.py scripts/port_budgets.py \
	  scripts/clock_tree.py scripts/flat_figures.py $(mask_eval_SDC) $(l0tp_top_SDC) --text "$(shift_budget_options)"

$(MASK_EVAL_SHIFT_BUDGETED_LIB): $(BUILD)/mask_eval/shift_budget.stamp
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/budget_view.py $(MASK_EVAL_HOLD_BUDGETED_SLOW_LIB) --insertion $(MASK_EVAL_INSERTION) \
	  --corner $(SLOW_CORNER) $(shift_budget_options) -o $@

mask_eval-shift-budget-view: $(MASK_EVAL_SHIFT_BUDGETED_LIB)
.PHONY: mask_eval-shift-budget-view

TOP_INPUTS := flow/l0tp_top/views.tcl flow/l0tp_top/repair.tcl $(l0tp_top_NEEDS)
$(eval $(call stage_rules,l0tp_top,floorplan,1_floorplan,$(BUILD)/l0tp_top/synth/l0tp_top.v,$(TOP_INPUTS) $(l0tp_top_SDC)))
$(eval $(call stage_rules,l0tp_top,power_grid,2_power_grid,$(BUILD)/l0tp_top/1_floorplan.odb,$(TOP_INPUTS)))
$(eval $(call stage_rules,l0tp_top,scan,3_scan,$(BUILD)/l0tp_top/2_power_grid.odb,$(TOP_INPUTS)))
$(eval $(call stage_rules,l0tp_top,place,4_place,$(BUILD)/l0tp_top/3_scan.odb,\
  $(TOP_INPUTS) $(MASK_EVAL_BUDGETED_LIB) $(l0tp_top_SDC)))
TOP_TIMED_INPUTS := $(TOP_INPUTS) $(MASK_EVAL_FAST_LIB) $(l0tp_top_SDC)
$(eval $(call stage_rules,l0tp_top,cts,5_cts,$(BUILD)/l0tp_top/4_place.odb,$(TOP_TIMED_INPUTS) $(MASK_EVAL_BUDGETED_LIB)))
$(eval $(call stage_rules,l0tp_top,route,6_route,$(BUILD)/l0tp_top/5_cts.odb,$(TOP_TIMED_INPUTS) $(MASK_EVAL_BUDGETED_LIB)))
$(eval $(call stage_rules,l0tp_top,port_hold,6_port_hold,$(BUILD)/l0tp_top/6_route.odb,\
  $(TOP_TIMED_INPUTS) $(MASK_EVAL_HOLD_BUDGETED_SLOW_LIB) $(MASK_EVAL_HOLD_BUDGETED_LIB) $(MASK_EVAL_SHIFT_BUDGETED_LIB)))
$(eval $(call stage_rules,l0tp_top,final,7_final,$(BUILD)/l0tp_top/6_port_hold.odb,$(TOP_TIMED_INPUTS)))

# Make the budgeted view before the stages that read it
$(foreach stage,4_place 5_cts 6_route,$(BUILD)/l0tp_top/$(stage).stamp): $(MASK_EVAL_BUDGETED_LIB)
$(BUILD)/l0tp_top/6_port_hold.stamp: $(MASK_EVAL_HOLD_BUDGETED_LIB) $(MASK_EVAL_HOLD_BUDGETED_SLOW_LIB) \
  $(MASK_EVAL_SHIFT_BUDGETED_LIB)

# Top GDS: the final layout with the kit's cells, the memories and the
# partition, whose pin shapes are drawn on their metal layers
SRAM_GDS := $(SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

$(BUILD)/l0tp_top/l0tp_top.gds: $(BUILD)/l0tp_top/7_final.def $(MASK_EVAL_GDS) flow/common/merge_gds.py
	klayout -zz -r flow/common/merge_gds.py -rd def=$< -rd out=$@ -rd tech=$(CELL_PLATFORM)/sky130hd.lyt \
	  -rd lefs="$(CELL_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(CELL_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	  $(BUILD)/l0tp_top/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(BUILD)/l0tp_top/mask_eval.lef" \
	  -rd gds="$(CELL_GDS) $(SRAM_GDS) $(MASK_EVAL_GDS)" -rd blocks=mask_eval > $(BUILD)/l0tp_top/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/l0tp_top/logs/gds.log; exit 1; }
	@grep '^merge_gds: ' $(BUILD)/l0tp_top/logs/gds.log

l0tp_top-gds: $(BUILD)/l0tp_top/l0tp_top.gds

# Whole sign-off run of the top, on its final layout; the partition's run
# comes first
l0tp_top-signoff: $(BUILD)/l0tp_top/synth/l0tp_top.v $(BUILD)/l0tp_top/7_final.def $(BUILD)/l0tp_top/l0tp_top.gds
	signoff run signoff/l0tp_top.toml -j $(SIGNOFF_JOBS)

.PHONY: l0tp_top-gds l0tp_top-signoff

# Power grid picture of the top, memory and partition straps on met4 and met5
l0tp_top-grid-picture: $(BUILD)/l0tp_top/2_power_grid.def
	@mkdir -p runs $(BUILD)/l0tp_top/logs
	PICTURE_DEF=$< PICTURE_LEFS="$(BUILD)/l0tp_top/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(MASK_EVAL_LEF)" \
	PICTURE_OUT=runs/l0tp_top_power_grid.png $(call picture,flow/l0tp_top/grid_picture.tcl,$(BUILD)/l0tp_top/logs/grid_picture.log)
.PHONY: l0tp_top-grid-picture

# Floorplan check seen to fail: a copy of the placed partition with one
# candidate pin moved to the east edge and the scan chain cut
check-floorplan-fails: $(BUILD)/mask_eval/$(mask_eval_LAST).def
	@mkdir -p $(BUILD)/mask_eval/checks
	$(PYTHON) tests/cases/floorplan/damage_def.py $< $(BUILD)/mask_eval/checks/damaged.def
	if $(PYTHON) scripts/check_floorplan.py --settings flow/mask_eval/settings.tcl \
	  --def $(BUILD)/mask_eval/checks/damaged.def > $(BUILD)/mask_eval/checks/damaged.txt; then \
	  echo "check_floorplan passed a damaged layout"; exit 1; fi
	grep -q "FAIL pins" $(BUILD)/mask_eval/checks/damaged.txt
	grep -q "FAIL scan" $(BUILD)/mask_eval/checks/damaged.txt
	@echo "check_floorplan failed the damaged layout, as it must"

# Stages of the level named by LEVEL
synth floorplan power_grid scan place cts route final gds views picture check-floorplan early:
	$(MAKE) $(LEVEL)-$@

clean-%:
	rm -rf $(BUILD)/$*

FORCE:
.PHONY: FORCE synth floorplan power_grid scan place cts route final gds views picture check-floorplan early \
  check-floorplan-fails

# Hand-off views of both levels
#
# Each level's folder under HANDOFF_OUT receives its GDS, abstract, timing
# model and parasitics per corner, netlist and constraints per mode, and
# MANIFEST.txt lists them with the commit that they were built from. The
# partition's abstract, models and parasitics are the ones that the top was
# built with. HANDOFF_PARTITION and HANDOFF_TOP name the build folders that
# the views come from, so that a changed partition and the top that holds it
# can be handed off beside the frozen design.
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_PARTITION ?= $(BUILD)/mask_eval
HANDOFF_TOP ?= $(BUILD)/l0tp_top
HANDOFF_PARTITION_DB ?= $(HANDOFF_PARTITION)/final.odb
HANDOFF_TOP_DB ?= $(HANDOFF_TOP)/7_final.odb
HANDOFF_PARTITION_GDS ?= $(HANDOFF_PARTITION)/final.gds
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP)/l0tp_top.gds
MODES := func shift

PARTITION_OUT := $(HANDOFF_OUT)/mask_eval
TOP_OUT := $(HANDOFF_OUT)/l0tp_top
PARTITION_VIEWS := mask_eval.lef $(foreach corner,$(CORNERS),mask_eval_$(corner).lib mask_eval_$(corner).spef)
PARTITION_WRITTEN := mask_eval.v $(foreach mode,$(MODES),mask_eval.$(mode).sdc)
TOP_VIEWS := l0tp_top.lef l0tp_top.v l0tp_top.pg.v $(foreach corner,$(CORNERS),l0tp_top_$(corner).lib l0tp_top_$(corner).spef)
TOP_SDC := $(foreach mode,$(MODES),l0tp_top.$(mode).sdc)
HANDOFF_FILES := $(addprefix mask_eval/,mask_eval.gds $(PARTITION_VIEWS) $(PARTITION_WRITTEN)) \
  $(addprefix l0tp_top/,l0tp_top.gds $(TOP_VIEWS) $(TOP_SDC))

# Copy the layouts and the partition's views
$(PARTITION_OUT)/mask_eval.gds: $(HANDOFF_PARTITION_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(TOP_OUT)/l0tp_top.gds: $(HANDOFF_TOP_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(PARTITION_OUT)/,$(PARTITION_VIEWS)): $(PARTITION_OUT)/%: $(HANDOFF_PARTITION)/views/%
	@mkdir -p $(@D)
	cp $< $@

# Partition netlist and constraints, one session per mode
$(addprefix $(PARTITION_OUT)/,$(PARTITION_WRITTEN)) &: $(HANDOFF_PARTITION_DB) \
  $(PARTITION_OUT)/mask_eval_$(SLOW_CORNER).spef $(PARTITION_OUT)/mask_eval_$(FAST_CORNER).spef \
  flow/mask_eval/handoff.tcl flow/mask_eval/settings.tcl flow/common/platform.tcl $(mask_eval_SDC) scripts/handoff.py
	@mkdir -p $(HANDOFF_PARTITION)/logs
	for mode in $(MODES); do \
	  HANDOFF_DB=$(HANDOFF_PARTITION_DB) HANDOFF_OUT=$(PARTITION_OUT) HANDOFF_MODE=$$mode \
	  $(call place_and_route,flow/mask_eval/handoff.tcl,$(HANDOFF_PARTITION)/logs/handoff_$$mode.log); \
	done
	$(PYTHON) scripts/handoff.py sdc $(foreach mode,$(MODES),$(PARTITION_OUT)/mask_eval.$(mode).sdc)

# Top abstract, netlists, timing models and parasitics, one session per corner
$(addprefix $(TOP_OUT)/,$(TOP_VIEWS)) &: $(HANDOFF_TOP_DB) $(foreach corner,$(CORNERS),$(PARTITION_OUT)/mask_eval_$(corner).lib) \
  flow/l0tp_top/handoff.tcl flow/l0tp_top/settings.tcl flow/common/platform.tcl $(l0tp_top_SDC)
	@mkdir -p $(HANDOFF_TOP)/logs
	for corner in $(CORNERS); do \
	  BUILD_DIR=$(HANDOFF_TOP) HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_OUT=$(TOP_OUT) HANDOFF_CORNER=$$corner \
	  MASK_EVAL_LIB=$(PARTITION_OUT)/mask_eval_$$corner.lib \
	  $(call place_and_route,flow/l0tp_top/handoff.tcl,$(HANDOFF_TOP)/logs/handoff_$$corner.log); \
	done

# Top constraints, one session per mode
$(addprefix $(TOP_OUT)/,$(TOP_SDC)) &: $(HANDOFF_TOP_DB) \
  $(TOP_OUT)/l0tp_top_$(SLOW_CORNER).spef $(TOP_OUT)/l0tp_top_$(FAST_CORNER).spef \
  $(PARTITION_OUT)/mask_eval_$(SLOW_CORNER).lib $(PARTITION_OUT)/mask_eval_$(FAST_CORNER).lib \
  flow/l0tp_top/handoff.tcl flow/l0tp_top/settings.tcl flow/common/platform.tcl $(l0tp_top_SDC) scripts/handoff.py
	for mode in $(MODES); do \
	  BUILD_DIR=$(HANDOFF_TOP) HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_OUT=$(TOP_OUT) HANDOFF_MODE=$$mode \
	  MASK_EVAL_LIB=$(PARTITION_OUT)/mask_eval_$(SLOW_CORNER).lib MASK_EVAL_FAST_LIB=$(PARTITION_OUT)/mask_eval_$(FAST_CORNER).lib \
	  $(call place_and_route,flow/l0tp_top/handoff.tcl,$(HANDOFF_TOP)/logs/handoff_$$mode.log); \
	done
	$(PYTHON) scripts/handoff.py sdc $(addprefix $(TOP_OUT)/,$(TOP_SDC))

# Check every view and write the manifest
handoff: $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_FILES))
	$(PYTHON) scripts/handoff.py manifest --out $(HANDOFF_OUT) $(HANDOFF_FILES)

.PHONY: handoff

# Own checks of the layouts
#
# Each check prints what it reads and judges, and fails on a figure over its
# limit or on anything that keeps it from running. The checks read the layouts
# as they stand and never rebuild them. Flat timing, the clock tree and the
# port budgets read the netlists and parasitics that sign-off extracted into
# SIGNOFF_OUT (FLAT_FROM=signoff). Before sign-off has run, FLAT_FROM=layout
# times an export of each level's last layout with parasitics estimated from
# the placement, and ideal clocks unless FLAT_CLOCKS=propagated.

CHECKS := $(BUILD)/checks
EQUIV = $(if $(realpath $(BUILD)),$(realpath $(BUILD))/checks/equiv,$(error $(BUILD) is missing))
SIGNOFF_OUT ?= $(BUILD)/signoff
FLAT_FROM ?= signoff
FLAT_TOP ?= l0tp_top
FLAT_PARTITION ?= mask_eval
FLAT_CORNERS := ss_100C_1v60 ff_n40C_1v95
FLAT_SCENES := $(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_FOLDERS := $(addprefix $(CHECKS)/flat/,$(FLAT_SCENES))
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
SLOW_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(SLOW_CORNER).lib

ifeq ($(FLAT_FROM),signoff)
flat_netlist = $(SIGNOFF_OUT)/$(1)/layout/final.v
flat_spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef
FLAT_PARASITICS := extracted
FLAT_CLOCKS := propagated
FLAT_NEEDS :=
else ifeq ($(FLAT_FROM),layout)
flat_netlist = $(CHECKS)/$(1)/layout/final.v
flat_spef = $(CHECKS)/$(1)/parasitics/estimate.spef
FLAT_PARASITICS := estimated
FLAT_CLOCKS ?= ideal
FLAT_NEEDS := mask_eval-export l0tp_top-export
else
$(error FLAT_FROM is $(FLAT_FROM), not signoff or layout)
endif

# Show a session's progress lines and fail with it. $(1) log
session_result = status=$$?; grep -E '^[a-z_]+: ' $(1) | grep -v '^generated-by'; \
  test $$status -eq 0 || { tail -5 $(1); exit 1; }
simulation_result = status=$$?; grep -E '(xprop|scan_shift): ' $(1); test $$status -eq 0

# Netlist and estimated parasitics of a level's last layout
define export_rules
$(1)-export:
	@mkdir -p $(CHECKS)/$(1)
	@EXPORT_DB=$(BUILD)/$(1)/$$($(1)_LAST).odb EXPORT_OUT=$(CHECKS)/$(1) \
	$$(call check_session,scripts/export_layout.tcl,$(CHECKS)/$(1)/export.log); \
	$$(call session_result,$(CHECKS)/$(1)/export.log)

.PHONY: $(1)-export
endef

# Flat timing session of one mode and corner
define flat_rules
flat-$(1): $(FLAT_NEEDS)
	@mkdir -p $(CHECKS)/flat/$(1)
	@rm -f $(CHECKS)/flat/$(1)/*.tsv
	@FLAT_MODE=$(word 1,$(subst _, ,$(1))) FLAT_CORNER=$(patsubst func_%,%,$(patsubst shift_%,%,$(1))) \
	FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_OUT=$(CHECKS)/flat/$(1) \
	FLAT_TOP_NETLIST=$$(call flat_netlist,$(FLAT_TOP)) FLAT_PARTITION_NETLIST=$$(call flat_netlist,$(FLAT_PARTITION)) \
	FLAT_TOP_SPEF=$$(call flat_spef,$(FLAT_TOP),$(patsubst func_%,%,$(patsubst shift_%,%,$(1)))) \
	FLAT_PARTITION_SPEF=$$(call flat_spef,$(FLAT_PARTITION),$(patsubst func_%,%,$(patsubst shift_%,%,$(1)))) \
	$$(call check_session,scripts/flat_session.tcl,$(CHECKS)/flat/$(1)/session.log); \
	$$(call session_result,$(CHECKS)/flat/$(1)/session.log)

.PHONY: flat-$(1)
endef

# Scan shift through every chain of a level's last layout
# $(1) level, $(2) netlists, $(3) more tracing options, $(4) simulation options
define scan_rules
check-scan-shift-$(1): $(1)-export $(if $(filter l0tp_top,$(1)),mask_eval-export)
	@mkdir -p $(CHECKS)/scan/$(1)
	$(PYTHON) scripts/scan_chains.py --netlist $(CHECKS)/$(1)/layout/final.v --top $(1) $(3) \
	  --plusargs $(CHECKS)/scan/$(1)/chains.f
	@printf '%s\n' -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v $(2) tb/scan_shift_tb.sv \
	  -f $(CHECKS)/scan/$(1)/chains.f > $(CHECKS)/scan/$(1)/files.f
	@$$(call check_simulation,$(CHECKS)/scan/$(1)/files.f,scan_shift_tb,$(CHECKS)/scan/$(1)/simulation.log,$(4)); \
	$$(call simulation_result,$(CHECKS)/scan/$(1)/simulation.log)

.PHONY: check-scan-shift-$(1)
endef

# Equivalence of a level's last layout netlist to its RTL
# $(1) level, $(2) Liberty files, $(3) black boxes, $(4) clocks, $(5) more job options
define equiv_rules
check-equiv-$(1): $(1)-export
	@mkdir -p $$(EQUIV)/$(1)/in
	@$$(call equiv_reference,$(1),$(2),$(3),$$(EQUIV)/$(1)/in/ref.v,$$(call design_files,$(1))) \
	  || { cat $$(EQUIV)/$(1)/in/ref.v.log; exit 1; }
	$$(equiv_job) --top $(1) --netlist $(CHECKS)/$(1)/layout/final.v --stages $(BUILD)/$(1)/synth/reports/stages \
	  --work $$(EQUIV)/$(1) --lib $(2) --clock $(4) --remove-port scan_out $(5)
	@echo "equivalence: $(1), $$($(1)_LAST) layout against the RTL"
	@$$(call equiv_prove,$$(EQUIV)/$(1)); status=$$$$?; $$(call equiv_verdict,$$(EQUIV)/$(1)); test $$$$status -eq 0

.PHONY: check-equiv-$(1)
endef

$(foreach level,mask_eval l0tp_top,$(eval $(call export_rules,$(level))))
$(foreach scene,$(FLAT_SCENES),$(eval $(call flat_rules,$(scene))))
$(eval $(call scan_rules,mask_eval,$(CHECKS)/mask_eval/layout/final.v,,-DSCAN_PARTITION))
$(eval $(call scan_rules,l0tp_top,$(SRAM_MODEL) $(CHECKS)/mask_eval/layout/final.v $(CHECKS)/l0tp_top/layout/final.v,\
  --partition $(CHECKS)/mask_eval/layout/final.v,))
$(eval $(call equiv_rules,mask_eval,$(SLOW_CELL_LIB),,clk,))
$(eval $(call equiv_rules,l0tp_top,$(SLOW_CELL_LIB) $(SRAM_LIB),mask_eval,clk ring_clk,--tie-box-pin mask_eval/scan_in))

# Flat timing, clock tree and port budgets across both levels
flat-figures: $(addprefix flat-,$(FLAT_SCENES))

check-flat-timing: flat-figures
	$(PYTHON) scripts/flat_timing.py $(FLAT_FOLDERS)

check-clock-tree: flat-figures
	$(PYTHON) scripts/clock_tree.py $(FLAT_FOLDERS)

check-port-budgets: flat-figures
	$(PYTHON) scripts/port_budgets.py $(FLAT_FOLDERS)

# Routing layers of both levels; the top's clock nets may use met5
check-layers:
	$(PYTHON) scripts/check_layers.py --def $(BUILD)/l0tp_top/$(l0tp_top_LAST).def --clock-top-layer met5
	$(PYTHON) scripts/check_layers.py --def $(BUILD)/mask_eval/$(mask_eval_LAST).def

# IR drop of both levels from their sign-off reports
check-ir-split:
	$(PYTHON) scripts/ir_split.py --top $(SIGNOFF_OUT)/$(FLAT_TOP)/report.json \
	  --partition $(SIGNOFF_OUT)/$(FLAT_PARTITION)/report.json

# Placed cells of a level by kind and by the stage that added them
# The place-and-route tool holds one database per session, so each stage
# database is read in a session of its own. $(1) level, $(2) report stem,
# $(3) more options of the report
l0tp_top_STAGES := 1_floorplan 2_power_grid 3_scan 4_place 5_cts 6_route 6_port_hold 7_final
mask_eval_STAGES := floorplan power_grid scan place cts route final

define cell_kinds_rules
cell-kinds-$(1):
	@mkdir -p $(CHECKS)/cell_kinds/$(1)
	@for stage in $$($(1)_STAGES); do \
	  CELL_KINDS_DB=$(BUILD)/$(1)/$$$$stage.odb CELL_KINDS_OUT=$(CHECKS)/cell_kinds/$(1) \
	  $$(call check_session,scripts/cell_kinds.tcl,$(CHECKS)/cell_kinds/$(1)/$$$$stage.log); \
	  $$(call session_result,$(CHECKS)/cell_kinds/$(1)/$$$$stage.log); \
	done
	$(PYTHON) scripts/cell_kinds.py --netlist $(BUILD)/$(1)/synth/$(1).v --text $(2).txt --rst $(2).rst $(3) \
	  $$(foreach stage,$$($(1)_STAGES),$(CHECKS)/cell_kinds/$(1)/$$(stage).cells.tsv)

.PHONY: cell-kinds-$(1)
endef

$(eval $(call cell_kinds_rules,l0tp_top,$(CHECKS)/cell_kinds))
$(eval $(call cell_kinds_rules,mask_eval,$(CHECKS)/cell_kinds_mask_eval,--compact))

cell-kinds: cell-kinds-l0tp_top
.PHONY: cell-kinds

# Unknown control outputs after reset, in the top's RTL
$(CHECKS)/xprop/files.f: FORCE
	@mkdir -p $(CHECKS)/xprop
	@printf '%s\n' $(call design_files,l0tp_top) -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	  $(SRAM_MODEL) tb/xprop_tb.sv > $@

check-xprop: $(CHECKS)/xprop/files.f
	@$(call check_simulation,$<,xprop_tb,$(CHECKS)/xprop/simulation.log,); \
	$(call simulation_result,$(CHECKS)/xprop/simulation.log)

# Reset domain crossings in the top's RTL
# The RTL is elaborated and flattened with the test inputs held at their
# functional value, and the check fails on a flip-flop that one reset clears
# while it feeds, through logic, a flip-flop of its clock that the reset leaves
# running. The partitions are flattened into the top, so that their registers
# and the top's registers around them are seen together.
RESET_CROSSINGS := $(CHECKS)/reset_crossings
RESET_CROSSINGS_TIES := scan_mode scan_en scan_in
RESET_CROSSINGS_OPTIONS := --design designs/l0tp_top.json --clock-gate sky130_fd_sc_hd__sdlclkp_1:CLK:GCLK \
  --macro sky130_sram_2kbyte_1rw1r_32x512_8:clk0,clk1 --synchronizer l0tp_sync.stage_1 \
  --synchronizer l0tp_reset_sync.stage_1

# Elaborate the top for the check. $(1) sources, $(2) netlist
reset_crossings_netlist = RESET_CROSSINGS_TOP=l0tp_top RESET_CROSSINGS_FILES="$(1)" \
  RESET_CROSSINGS_LIBS="$(SLOW_CELL_LIB) $(SRAM_LIB)" RESET_CROSSINGS_TIES="$(RESET_CROSSINGS_TIES)" \
  RESET_CROSSINGS_OUTPUT=$(2) yosys -c scripts/reset_crossings.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }; \
  grep '^reset_crossings: ' $(2).log

# Judge a netlist and keep the report. $(1) netlist, $(2) report
reset_crossings_report = $(PYTHON) scripts/reset_crossings.py $(1) $(RESET_CROSSINGS_OPTIONS) > $(2); \
  status=$$?; cat $(2); test $$status -eq 0

check-reset-crossings:
	@mkdir -p $(RESET_CROSSINGS)
	@$(call reset_crossings_netlist,$(call design_files,l0tp_top),$(RESET_CROSSINGS)/l0tp_top.json)
	@$(call reset_crossings_report,$(RESET_CROSSINGS)/l0tp_top.json,$(RESET_CROSSINGS)/report.txt)

.PHONY: check-reset-crossings

# Unit testbenches of the partition, the resolver and the ring interface
# Each runs in four states on the whole RTL and passes on its own PASS line
# with no error line.
UNIT_BENCHES := mask_eval req_resolver ring_if
unit_files = printf '%s\n' $(addprefix $(1),$(call design_files,l0tp_top)) -v $(CELL_MODELS)/primitives.v \
  -v $(CELL_MODELS)/sky130_fd_sc_hd.v $(2) > $(3)
unit_result = status=$$?; grep -E 'PASS|FAIL|ERROR' $(1) | tail -3; \
  test $$status -eq 0 && grep -qE '(^| )PASS$$' $(1) && ! grep -qE 'FAIL|ERROR' $(1)

unit-%: FORCE
	@mkdir -p $(CHECKS)/unit
	@$(call unit_files,,tb/unit/$*_tb.sv,$(CHECKS)/unit/$*.f)
	@echo "unit: $*_tb"
	@$(call check_simulation,$(CHECKS)/unit/$*.f,$*_tb,$(CHECKS)/unit/$*.log,); \
	$(call unit_result,$(CHECKS)/unit/$*.log)

unit: $(addprefix unit-,$(UNIT_BENCHES))

.PHONY: unit

check-scan-shift: check-scan-shift-mask_eval check-scan-shift-l0tp_top
check-equiv: check-equiv-mask_eval check-equiv-l0tp_top

checks: check-flat-timing check-clock-tree check-port-budgets check-layers check-ir-split check-xprop check-scan-shift \
  check-equiv check-reset-crossings

.PHONY: flat-figures check-flat-timing check-clock-tree check-port-budgets check-layers check-ir-split check-xprop \
  check-scan-shift check-equiv checks

# Bad inputs that each check must fail
BAD := $(CHECKS)/bad

check-scripts-fail:
	$(PYTHON) -m pytest -q scripts/test_checks.py scripts/test_repeaters.py scripts/test_repeater_spacing.py \
	  scripts/test_reset_crossings.py

# The flat session without the top's parasitics
check-flat-fails: mask_eval-export l0tp_top-export
	@mkdir -p $(BAD)/flat
	@if FLAT_MODE=func FLAT_CORNER=$(SLOW_CORNER) FLAT_CLOCKS=ideal FLAT_PARASITICS=extracted FLAT_OUT=$(BAD)/flat \
	  FLAT_TOP_NETLIST=$(CHECKS)/l0tp_top/layout/final.v FLAT_PARTITION_NETLIST=$(CHECKS)/mask_eval/layout/final.v \
	  FLAT_TOP_SPEF=$(BAD)/flat/missing.spef FLAT_PARTITION_SPEF=$(CHECKS)/mask_eval/parasitics/estimate.spef \
	  $(call check_session,scripts/flat_session.tcl,$(BAD)/flat/session.log); then \
	  echo "the flat session ran without the top's parasitics"; exit 1; fi
	grep "missing.spef (FLAT_TOP_SPEF) is missing" $(BAD)/flat/session.log
	@echo "the flat session failed without the top's parasitics, as it must"

# The unknown-value run with the resets never asserted
check-xprop-fails: $(CHECKS)/xprop/files.f
	@mkdir -p $(BAD)
	@if $(call check_simulation,$<,xprop_tb,$(BAD)/xprop.log,+skip_reset); then \
	  echo "the unknown-value run passed without a reset"; exit 1; fi
	grep -m 3 "is unknown" $(BAD)/xprop.log
	@echo "the unknown-value run failed without a reset, as it must"

# The partition's chain cut in the middle, and its shift run told a length one too long
check-scan-shift-fails: check-scan-shift-mask_eval
	@mkdir -p $(BAD)/scan
	$(PYTHON) tests/cases/checks/damage_netlist.py cut-scan $(CHECKS)/mask_eval/layout/final.v $(BAD)/scan/cut.v
	@if $(PYTHON) scripts/scan_chains.py --netlist $(BAD)/scan/cut.v --top mask_eval > $(BAD)/scan/trace.log; then \
	  echo "the chain tracer passed a cut chain"; exit 1; fi
	grep "the chain stops" $(BAD)/scan/trace.log
	@awk -F= '/^\+chain_length0=/ { print $$1 "=" $$2 + 1; next } { print }' $(CHECKS)/scan/mask_eval/chains.f \
	  > $(BAD)/scan/chains.f
	@sed 's|$(CHECKS)/scan/mask_eval/chains.f|$(BAD)/scan/chains.f|' $(CHECKS)/scan/mask_eval/files.f > $(BAD)/scan/files.f
	@if $(call check_simulation,$(BAD)/scan/files.f,scan_shift_tb,$(BAD)/scan/simulation.log,-DSCAN_PARTITION); then \
	  echo "the shift run passed with a wrong chain length"; exit 1; fi
	grep "chain 0 FAIL" $(BAD)/scan/simulation.log
	@echo "the scan checks failed the cut chain and the wrong length, as they must"

# The partition's netlist with the drivers of two output bits swapped
check-equiv-fails: mask_eval-export
	@mkdir -p $(EQUIV)/mask_eval.damaged/in
	$(PYTHON) tests/cases/checks/damage_netlist.py swap-outputs $(CHECKS)/mask_eval/layout/final.v $(BAD)/mask_eval.v
	@$(call equiv_reference,mask_eval,$(SLOW_CELL_LIB),,$(EQUIV)/mask_eval.damaged/in/ref.v,$(call design_files,mask_eval))
	$(equiv_job) --top mask_eval --netlist $(BAD)/mask_eval.v --stages $(BUILD)/mask_eval/synth/reports/stages \
	  --work $(EQUIV)/mask_eval.damaged --lib $(SLOW_CELL_LIB) --clock clk --remove-port scan_out
	@if $(call equiv_prove,$(EQUIV)/mask_eval.damaged); then echo "the proof passed a damaged netlist"; exit 1; fi
	@$(call equiv_verdict,$(EQUIV)/mask_eval.damaged)
	@echo "the equivalence check failed the damaged netlist, as it must"

# The top's RTL with the request and response synchronizers of the ring
# interface put back on the crossing reset
BAD_CROSSINGS := $(BAD)/reset_crossings
check-reset-crossings-fails:
	@mkdir -p $(BAD_CROSSINGS)
	$(PYTHON) tests/cases/checks/damage_rtl.py rtl $(BAD_CROSSINGS)/rtl
	@$(call reset_crossings_netlist,$(addprefix $(BAD_CROSSINGS)/,$(call design_files,l0tp_top)),$(BAD_CROSSINGS)/l0tp_top.json)
	@if $(PYTHON) scripts/reset_crossings.py $(BAD_CROSSINGS)/l0tp_top.json $(RESET_CROSSINGS_OPTIONS) \
	  > $(BAD_CROSSINGS)/report.txt; then \
	  cat $(BAD_CROSSINGS)/report.txt; echo "the reset crossing check passed a damaged RTL"; exit 1; fi
	grep -E '^ +hazard +clk +u_ring_if.u_request_sync.stage_2 ' $(BAD_CROSSINGS)/report.txt
	grep -E '^ +hazard +ring_clk +u_ring_if.u_response_sync.stage_2 ' $(BAD_CROSSINGS)/report.txt
	@echo "the reset crossing check failed the damaged RTL, as it must"

checks-fail: check-scripts-fail check-flat-fails check-xprop-fails check-scan-shift-fails check-equiv-fails eco-checks-fail \
  check-reset-crossings-fails

.PHONY: check-scripts-fail check-flat-fails check-xprop-fails check-scan-shift-fails check-equiv-fails checks-fail \
  check-reset-crossings-fails

# Sign-off of every level from a clean checkout
#
# Each level is built to GDS and judged by a whole sign-off run, the partition
# before the top, and then every own check runs. A failed step does not stop
# the next one. The run fails unless every level gives SIGNOFF PASS and every
# check passes, and the verdicts file lists each step.
SIGNOFF_LEVELS := mask_eval l0tp_top mask_eval_eco l0tp_top_eco
SIGNOFF_CHECKS := mask_eval-check-floorplan l0tp_top-check-floorplan check-flat-timing check-clock-tree \
  check-port-budgets check-layers check-ir-split check-xprop check-reset-crossings check-scan-shift check-equiv unit \
  check-abstract-release eco-unit eco-views eco-changes eco-check-equiv eco-check-scan-shift eco-checks-flat
VERDICTS := $(BUILD)/signoff/verdicts.txt
signed_off = $(PYTHON) -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
  $(SIGNOFF_OUT)/$(1)/report.json

signoff:
	@mkdir -p $(BUILD)/signoff
	@: > $(VERDICTS)
	@for level in $(SIGNOFF_LEVELS); do \
	  echo "signoff: $$level"; \
	  if $(MAKE) --no-print-directory $$level-signoff && $(call signed_off,$$level); then \
	    echo "$$level: SIGNOFF PASS" >> $(VERDICTS); \
	  else \
	    echo "$$level: not signed off" >> $(VERDICTS); \
	  fi; \
	done
	@for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then echo "$$check: pass" >> $(VERDICTS); \
	  else echo "$$check: FAIL" >> $(VERDICTS); fi; \
	done
	@echo "signoff: verdicts"
	@cat $(VERDICTS)
	@! grep -qv -e ': SIGNOFF PASS$$' -e ': pass$$' $(VERDICTS)

.PHONY: signoff

# Abstract of the partition against release 1.0's
# Its outline, pins, pin layers and shapes stay as release 1.0 froze them,
# since the top's floorplan and the four places of the partition are built
# on them. Release 1.0's partition is built from its commit in a folder of
# its own under the build folder.
RELEASE_1_0 := 0dece60
RELEASE_1_0_DIR := $(BUILD)/release-1.0
RELEASE_1_0_LEF := $(RELEASE_1_0_DIR)/src/build/mask_eval/views/mask_eval.lef

$(RELEASE_1_0_LEF):
	rm -rf $(RELEASE_1_0_DIR) && mkdir -p $(RELEASE_1_0_DIR)/src
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_DIR)/src
	$(MAKE) --no-print-directory -C $(RELEASE_1_0_DIR)/src mask_eval-views

check-abstract-release: $(RELEASE_1_0_LEF) $(MASK_EVAL_LEF)
	$(PYTHON) scripts/compare_abstracts.py --frozen $(RELEASE_1_0_LEF) --eco $(MASK_EVAL_LEF) \
	  --labels "release 1.0's" "present"

.PHONY: check-abstract-release

# ECO copy of the sources, and the ECO of the partition
include eco.mk
include eco_flow.mk

# Continuous integration
include ci.mk
