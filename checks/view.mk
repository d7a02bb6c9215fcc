# -----------------------------------------------------------------------------
# view.mk : the partition view's port checks against its own timing
# -----------------------------------------------------------------------------

VIEW_BUILD    ?= $(BUILD)
VIEW_DIR      ?= build/checks/view
VIEW_CORNERS  := slow typ fast
VIEW_LEVEL    := dlp_part
VIEW_INPUTS    = $(VIEW_BUILD)/$(VIEW_LEVEL)
VIEW_CASE_DIR := $(VIEW_DIR)/cases

# Timed in OpenROAD, whose timer sign-off runs, on the parasitics and
# constraints that the view was written from. The view step is no
# prerequisite, since a check must never start the flow.
VIEW_CMD       = $(OPENROAD) -no_init -no_splash -exit -threads 1

.PHONY: check-view check-view-bad

# One session a corner
$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(corner).txt): $(VIEW_DIR)/%.txt: $(VIEW_INPUTS)/abstract_%.spef \
    $(VIEW_INPUTS)/abstract.sdc checks/view_margins.tcl
	@mkdir -p $(@D)
	@echo "[view] port check margins of $(VIEW_LEVEL), $*"
	@env CORNER=$* DESIGN=$(VIEW_LEVEL) NETLIST=$(VIEW_INPUTS)/eco.v SPEF_FILE=$(VIEW_INPUTS)/abstract_$*.spef \
	  SDC_FILE=$(VIEW_INPUTS)/abstract.sdc OUT_FILE=$@ $(VIEW_CMD) checks/view_margins.tcl > $(basename $@).log 2>&1 || \
	  { tail -n 20 $(basename $@).log; echo "[view] session failed, see $(basename $@).log"; exit 1; }

# Compare command: corners, margins folder and the views' path up to the corner
view_compare = $(PYTHON) checks/view_compare.py --level $(VIEW_LEVEL) \
  $(foreach corner,$1,--corner $(corner) $2/$(corner).txt $3_$(corner).lib)

check-view: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(corner).txt) checks/view_compare.py
	$(call run_check,$(call view_compare,$(VIEW_CORNERS),$(VIEW_DIR),$(VIEW_INPUTS)/$(VIEW_LEVEL)),$(VIEW_DIR)/view.rpt)

# =============================================================================
# Bad inputs
# =============================================================================

# The view written with every arc plain, as the level above derates only
# its delays, and the check without its margins file
$(VIEW_CASE_DIR)/plain/$(VIEW_LEVEL)_slow.lib: tests/cases/view_plain/write_view.tcl
	@mkdir -p $(@D)
	@env BUILD_DIR=$(VIEW_INPUTS) CORNER=slow LIB_FILE=$@ $(PNR_TOOL) -no_init -no_splash -exit -threads 1 \
	  tests/cases/view_plain/write_view.tcl > $(@D)/write_view.log 2>&1 || { tail -n 20 $(@D)/write_view.log; exit 1; }

check-view-bad: $(VIEW_DIR)/slow.txt $(VIEW_CASE_DIR)/plain/$(VIEW_LEVEL)_slow.lib checks/view_compare.py
	$(call expect_fail,$(call view_compare,slow,$(VIEW_DIR),$(VIEW_CASE_DIR)/plain/$(VIEW_LEVEL)),$(VIEW_CASE_DIR)/plain.log,gating setup slow)
	$(call expect_fail,$(call view_compare,slow,$(VIEW_CASE_DIR)/missing,$(VIEW_INPUTS)/$(VIEW_LEVEL)),$(VIEW_CASE_DIR)/missing.log,view slow)
