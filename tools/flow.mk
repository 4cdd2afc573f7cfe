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

# Place and route: laypnr runs the flow's OpenROAD Tcl, pinned to PNR_THREADS,
# with the hooks of pnr_hooks.tcl. $(1) script, $(2) log
place_and_route = PNR_HOOKS=tools/pnr_hooks.tcl laypnr -exit -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null 2>&1 \
  || { tail -40 $(2); exit 1; }

# Pictures: laypnr draws none, so OpenROAD renders without a display.
# $(1) script, $(2) log
picture = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -log $(2) $(1) > /dev/null 2>&1 \
  || { tail -20 $(2); exit 1; }

# Simulation: poppy in four states. $(1) file list, $(2) top, $(3) seed, $(4) log
simulate = poppy sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }

# Equivalence: eqcheck on a job file. $(1) job, $(2) log
prove = eqcheck --config $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# Checks of the layouts: the place-and-route tool as a timing engine, the
# simulator on gate-level netlists and the equivalence checker, each on at most
# CHECK_THREADS threads. Each variable is one plain command; the Makefile shows
# its progress lines and judges its exit code.
CHECK_THREADS ?= 2

# A Tcl session. $(1) script, $(2) log
check_session = laypnr -exit -no_splash -threads $(CHECK_THREADS) $(1) > $(2) 2>&1

# A four-state simulation with the kit's cell models in their functional form.
# $(1) file list, $(2) top, $(3) log, $(4) more options
check_simulation = poppy sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  --threads $(CHECK_THREADS) $(4) > $(3) 2>&1

# The RTL as the reference of an equivalence proof, without its scan outputs.
# $(1) top, $(2) Liberty files, $(3) black boxes, $(4) output, $(5) sources
equiv_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --blackbox ,$(3)) --remove-port scan_out \
  --findings $(4).findings -o $(4) $(5) > $(4).log 2>&1

# The job file of a proof. Its options stand in tools/equiv_job.py.
equiv_job = $(PYTHON) tools/equiv_job.py --threads $(CHECK_THREADS)

# A proof in its own folder, which must be a real path. $(1) folder
equiv_prove = (cd $(1) && eqcheck --config job.yaml > eqcheck.out 2>&1)
equiv_verdict = grep -E 'Verdict|Found difference' $(1)/eqcheck.out
