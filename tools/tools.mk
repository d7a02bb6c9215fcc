# ----------------------------------------------------------------------------
# tools.mk : synthesis and layout tool commands
# ----------------------------------------------------------------------------

THREADS         ?= 8

# Synthesis runs gatesyn's Tcl script, which reads its settings from the
# environment. The run record makes the exit code tell how the run ended.
SYNTH_TOOL      := gatesyn
SYNTH_SCRIPT    := tools/synth.tcl
SYNTH_CMD        = $(SYNTH_TOOL) --run-record $(@D)/synth.run.json $(SYNTH_SCRIPT)
SYNTH_STAMP     := $(shell $(SYNTH_TOOL) --version 2>&1)

# Layout runs laypnr, which takes OpenROAD's command line and Tcl
PNR_TOOL        := laypnr
PNR_CMD          = $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS)
PNR_STAMP       := $(shell $(PNR_TOOL) --version 2>&1)

# Gcell edges that global routing left over their tracks, from its log
ROUTE_OVERFLOW  := tools/route_overflow.sh

# Equivalence job of each level
-include tools/eqcheck/eqcheck.mk

# Difference logic of a metal-only ECO, built from the spare kinds alone
DIFFERENCE_SCRIPT := tools/synth_difference.tcl
DIFFERENCE_CMD     = $(SYNTH_TOOL) --run-record $(@D)/difference.run.json $(DIFFERENCE_SCRIPT)
