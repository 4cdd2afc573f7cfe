# ECO sources
#
# The frozen RTL, testbench, model and cases stay as committed, so that make
# still rebuilds the frozen database. The ECO works on a copy of them in
# ECO_SRC: every eco/*.patch is applied to it in name order, and the cases are
# generated again there by the patched model. designs/*_eco.json name the files
# of this copy.

ECO_SRC := $(BUILD)/eco/src
ECO_FOLDERS := rtl tb model tests doc
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# Stamp the committed folders by their tree ids, and the patches by content
$(BUILD)/eco/sources.stamp: FORCE
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	@trees=$$(git rev-parse $(addprefix HEAD:,$(ECO_FOLDERS))) || { echo "eco: $(ECO_FOLDERS) not found in git"; exit 1; }; \
	$(STAMP) $@ $(ECO_PATCHES) eco.mk --text "$$(echo $$trees)"

# Copy the committed folders, patch them and generate the cases. A copy that
# fails to build is removed, so that no later stage reads a stale one.
$(ECO_SRC)/patches.txt: $(BUILD)/eco/sources.stamp
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	git archive --format=tar HEAD $(ECO_FOLDERS) | tar -x -C $(ECO_SRC).new
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SRC).new -i $(CURDIR)/$$patch || exit 1; \
	done
	cd $(ECO_SRC).new && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py
	sha256sum $(ECO_PATCHES) > $(ECO_SRC).new/patches.txt
	mv $(ECO_SRC).new $(ECO_SRC)
	@echo "eco: $(ECO_SRC) holds the committed $(ECO_FOLDERS) with $(words $(ECO_PATCHES)) patches"

eco-sources: $(ECO_SRC)/patches.txt

# Test the patched model and its cases
eco-model: eco-sources
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

# Run the bench of each level on the patched sources
eco-function-%: eco-sources
	signoff run signoff/$*_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*_eco-function

eco-function: eco-function-mask_eval eco-function-l0tp_top

# Run the partition's unit testbench on the patched sources
eco-unit: eco-sources
	@mkdir -p $(CHECKS)/eco_unit
	@$(call unit_files,$(ECO_SRC)/,$(ECO_SRC)/tb/unit/mask_eval_tb.sv,$(CHECKS)/eco_unit/mask_eval.f)
	@echo "unit: mask_eval_tb on the patched sources"
	@$(call check_simulation,$(CHECKS)/eco_unit/mask_eval.f,mask_eval_tb,$(CHECKS)/eco_unit/mask_eval.log,); \
	$(call unit_result,$(CHECKS)/eco_unit/mask_eval.log)

.PHONY: eco-sources eco-model eco-function eco-unit
