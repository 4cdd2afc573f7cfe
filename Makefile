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

SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB := $(SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF := $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# RTL of a level, from its design description (or LEVEL_FILES on the command line)
design_files = $(or $($(1)_FILES),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null))

# The last layout stage of each level, and the one that the views come from
mask_eval_LAST := place
mask_eval_VIEWS_FROM := place
l0tp_top_LAST := 4_place

# What the top takes from the partition and the kit
MASK_EVAL_LEF := $(BUILD)/mask_eval/views/mask_eval.lef
MASK_EVAL_LIB := $(BUILD)/mask_eval/views/mask_eval_$(SLOW_CORNER).lib
l0tp_top_MACRO_LIBS := $(SRAM_LIB) $(MASK_EVAL_LIB)
l0tp_top_MACRO_LEFS := $(SRAM_LEF) $(MASK_EVAL_LEF)
l0tp_top_BLACKBOXES := mask_eval
l0tp_top_NEEDS := $(MASK_EVAL_LEF) $(MASK_EVAL_LIB)
l0tp_top_ENV := NETLIST=$(BUILD)/l0tp_top/synth/l0tp_top.v MASK_EVAL_LEF=$(MASK_EVAL_LEF) MASK_EVAL_LIB=$(MASK_EVAL_LIB)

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
	@$$(STAMP) $$@ $(4) flow/$(1)/$(2).tcl $$(wildcard flow/$(1)/settings.tcl) flow/common/platform.tcl $(5) \
	  --text "$$(pnr_version)"

$(BUILD)/$(1)/$(3).odb $(BUILD)/$(1)/$(3).def &: $(BUILD)/$(1)/$(3).stamp
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	BUILD_DIR=$(BUILD)/$(1) $$($(1)_ENV) $$(call place_and_route,flow/$(1)/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log)

$(1)-$(2): $(BUILD)/$(1)/$(3).odb
.PHONY: $(1)-$(2)
endef

# Abstract and timing views of a level, each corner in a session of its own
define views_rules
$(1)_VIEWS := $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)

$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/$$($(1)_VIEWS_FROM).odb FORCE
	@$$(STAMP) $$@ $(BUILD)/$(1)/$$($(1)_VIEWS_FROM).odb flow/$(1)/views.tcl flow/common/platform.tcl \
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
	PICTURE_DEF=$$< PICTURE_LEFS="$$($(1)_MACRO_LEFS)" PICTURE_OUT=runs/$(1)_$$($(1)_LAST).png \
	$$(call picture,flow/common/picture.tcl,$(BUILD)/$(1)/logs/picture.log)

$(1)-check-floorplan: $(BUILD)/$(1)/$$($(1)_LAST).def
	$(PYTHON) scripts/check_floorplan.py --settings flow/$(1)/settings.tcl --def $$< --lef $$($(1)_MACRO_LEFS)

$(1)-early: $(BUILD)/$(1)/$$($(1)_LAST).def
	signoff run signoff/$(1).toml -j 4 --out $(BUILD)/signoff/$(1).early --early $$<

.PHONY: $(1)-picture $(1)-check-floorplan $(1)-early
endef

$(foreach level,mask_eval l0tp_top,$(eval $(call synth_rules,$(level))))
$(foreach level,mask_eval l0tp_top,$(eval $(call check_rules,$(level))))
$(eval $(call views_rules,mask_eval))
$(eval $(call stage_rules,mask_eval,floorplan,floorplan,$(BUILD)/mask_eval/synth/mask_eval.v,$(mask_eval_SDC)))
$(eval $(call stage_rules,mask_eval,power_grid,power_grid,$(BUILD)/mask_eval/floorplan.odb))
$(eval $(call stage_rules,mask_eval,scan,scan,$(BUILD)/mask_eval/power_grid.odb))
$(eval $(call stage_rules,mask_eval,place,place,$(BUILD)/mask_eval/scan.odb,$(mask_eval_SDC)))

TOP_INPUTS := flow/l0tp_top/views.tcl $(l0tp_top_NEEDS)
$(eval $(call stage_rules,l0tp_top,floorplan,1_floorplan,$(BUILD)/l0tp_top/synth/l0tp_top.v,$(TOP_INPUTS) $(l0tp_top_SDC)))
$(eval $(call stage_rules,l0tp_top,power_grid,2_power_grid,$(BUILD)/l0tp_top/1_floorplan.odb,$(TOP_INPUTS)))
$(eval $(call stage_rules,l0tp_top,scan,3_scan,$(BUILD)/l0tp_top/2_power_grid.odb,$(TOP_INPUTS)))
$(eval $(call stage_rules,l0tp_top,place,4_place,$(BUILD)/l0tp_top/3_scan.odb,$(TOP_INPUTS) $(l0tp_top_SDC)))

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
synth floorplan power_grid scan place views picture check-floorplan early:
	$(MAKE) $(LEVEL)-$@

clean-%:
	rm -rf $(BUILD)/$*

FORCE:
.PHONY: FORCE synth floorplan power_grid scan place views picture check-floorplan early check-floorplan-fails
