# ----------------------------------------------------------------------------
# gatesim.mk : simulator commands for the scan and reset runs
# ----------------------------------------------------------------------------

GATESIM_TOOL    := poppy
GATESIM_THREADS ?= 3

# Four-state runs from unknown values. The netlists carry no timescale of
# their own. The kit's specify blocks hold only zero delays, so a routed
# netlist runs with them switched off.
GATESIM_COMMON  := $(GATESIM_TOOL) sim --timescale 1ns/1ps --threads $(GATESIM_THREADS) \
                   --build-threads $(GATESIM_THREADS) --seed 1
GATESIM_NETLIST := $(GATESIM_COMMON) -nospecify
GATESIM_RTL     := $(GATESIM_COMMON)

# Run a bench: (options, file list, bench module, include folder)
gatesim = $(1) -f $(2) --top $(3) -I $(4)
