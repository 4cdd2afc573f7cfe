# Tools of the flow
#
# The Makefile names steps, not programs. Every command line of the team's
# four tools stands here, and nowhere else.

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4

synth_version := $(shell gatesyn --version 2>/dev/null)
pnr_version := $(shell laypnr --version 2>/dev/null | head -1)
sim_version := $(shell poppy --version 2>/dev/null)
equiv_version := $(shell eqcheck --version 2>/dev/null)

# Synthesis: gatesyn runs tools/synth.tcl, which reads the SYNTH_* variables.
# $(1) report folder, whose synth.log keeps the whole log
synthesize = gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
  || { tail -30 $(1)/synth.log; exit 1; }; \
  grep -E '^(Note: \[FLOW-04[0-7]\]|Warning|ERROR)' $(1)/synth.log || true

# Place and route: laypnr runs the flow's OpenROAD Tcl, pinned to PNR_THREADS.
# $(1) script, $(2) log
place_and_route = laypnr -exit -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null 2>&1 \
  || { tail -40 $(2); exit 1; }

# Pictures: laypnr draws none, so OpenROAD renders without a display.
# $(1) script, $(2) log
picture = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -log $(2) $(1) > /dev/null 2>&1 \
  || { tail -20 $(2); exit 1; }

# Simulation: poppy in four states. $(1) file list, $(2) top, $(3) seed, $(4) log
simulate = poppy sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }

# Equivalence: eqcheck on a job file. $(1) job, $(2) log
prove = eqcheck --config $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
