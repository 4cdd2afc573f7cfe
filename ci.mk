# Continuous integration
#
# make -j 4 --output-sync=target ci runs every step below. The bench and the
# mutants run beside the flow, which takes both levels through detailed routing
# and the GDS.

CI_OUT := $(BUILD)/signoff/ci
CI_JOBS ?= 3

ci: ci-tests ci-function ci-early ci-layout ci-checks
	@echo "ci: every step passed"

# Test the model, the check scripts and the units
ci-tests:
	$(PYTHON) -m pytest -q -p no:cacheprovider model scripts/test_checks.py scripts/test_repeaters.py scripts/test_repeater_spacing.py \
	  scripts/test_reset_crossings.py
	$(MAKE) unit

# Run the bench, coverage and mutants of each level
ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/$*-function

ci-function: ci-function-mask_eval ci-function-l0tp_top

# Build both levels through detailed routing and the GDS
ci-flow:
	$(MAKE) mask_eval-final
	$(MAKE) l0tp_top-final

# Hold the placed layouts' constraints and taps to the limits
ci-early: ci-flow
	signoff run signoff/mask_eval.toml --early $(BUILD)/mask_eval/place.def -j $(CI_JOBS) --out $(CI_OUT)/mask_eval-early
	signoff run signoff/l0tp_top.toml --early $(BUILD)/l0tp_top/4_place.def -j $(CI_JOBS) --out $(CI_OUT)/l0tp_top-early

# Judge the routed layouts: an illegal macro, an unconnected supply, an unrouted
# net, a router violation or a negative slack fails here unless signoff/pending
# lists it
CI_LAYOUT_CHECKS := placement,macros,grid,routing,antenna,sdc,constrained,exceptions,slack

ci-layout: ci-flow
	signoff run signoff/mask_eval.toml --only $(CI_LAYOUT_CHECKS) -j $(CI_JOBS) --out $(CI_OUT)/mask_eval-layout
	signoff run signoff/l0tp_top.toml --only $(CI_LAYOUT_CHECKS) -j $(CI_JOBS) --out $(CI_OUT)/l0tp_top-layout

# Run the project's own checks of the floorplan, scan, layers, equivalence and
# reset crossings
ci-checks: ci-flow
	$(MAKE) mask_eval-check-floorplan l0tp_top-check-floorplan check-floorplan-fails
	$(MAKE) check-layers check-xprop check-equiv check-reset-crossings

.PHONY: ci ci-tests ci-function ci-flow ci-early ci-layout ci-checks
