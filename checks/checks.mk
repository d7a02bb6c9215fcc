# -----------------------------------------------------------------------------
# checks.mk : floorplan and routed layout checks with their bad cases
# -----------------------------------------------------------------------------

CHECK_DIR      ?= build/checks
CHECK_CASE_DIR := $(CHECK_DIR)/cases
CHECK_LEVELS   := dlp_part dlp_top
KLAYOUT        ?= klayout
PYTHON         ?= python3
CHECK_LAYOUT    = $(PNR_TOOL) -no_init -no_splash -threads 1 -exit

# Latest layout of a level from placement on
CHECK_STAGES := eco route cts place
check_def     = $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),build/$(1)/$(stage).def)))

# Check commands: $1 script, $2 level, $3 layout, $4 more environment
tcl_check = env LEVEL=$2 DEF=$3 $4 $(CHECK_LAYOUT) checks/$1.tcl
gds_check = $(KLAYOUT) -zz -rd gds=$3 -rd top=$2 -r checks/topmetal2.py

# =============================================================================
# Result handling
# =============================================================================

# Run a check into its log and show its results. A run without a verdict
# fails, whatever its exit status.
define run_check
	@mkdir -p $(dir $2)
	@status=0; $1 > $2 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL)  |^      |^[a-z][a-z ]* check: ' $2 || true; \
	  grep -E 'CHECK (PASS|FAIL)' $2 || { tail -n 5 $2; echo "no verdict, see $2"; status=1; }; \
	  exit $$status
endef

# A good case passes whole
define expect_pass
	@mkdir -p $(dir $2)
	@status=0; $1 > $2 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q 'CHECK PASS' $2; then echo "passes as it should: $2"; \
	  else tail -n 5 $2; echo "should pass: $2"; exit 1; fi
endef

# A level's own layout passes the item that its bad case breaks
define expect_item_pass
	@mkdir -p $(dir $2)
	@$1 > $2 2>&1 || true; \
	  if grep -q '^PASS  $3 ' $2; then echo "passes $3 as it should: $2"; \
	  else tail -n 5 $2; echo "should pass $3: $2"; exit 1; fi
endef

# A bad case fails, and on the named item
define expect_fail
	@mkdir -p $(dir $2)
	@status=0; $1 > $2 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL  $3 ' $2 && grep -q 'CHECK FAIL' $2; then \
	    grep '^FAIL  $3 ' $2; echo "fails as it should: $2"; \
	  else tail -n 5 $2; echo "should fail on $3: $2"; exit 1; fi
endef

# =============================================================================
# Floorplan and scan targets, placed levels
# =============================================================================

.PHONY: check-floorplan check-floorplan-bad $(addprefix check-floorplan-,$(CHECK_LEVELS))

check-floorplan: $(addprefix check-floorplan-,$(CHECK_LEVELS))

$(addprefix check-floorplan-,$(CHECK_LEVELS)): check-floorplan-%:
	@test -n "$(call check_def,$*)" || { echo "$*: no placed layout under build/$*"; exit 1; }
	$(call run_check,$(call tcl_check,floorplan,$*,$(call check_def,$*)),$(CHECK_DIR)/floorplan_$*.log)

# One mirrored macro set upright in each level's latest layout
check-floorplan-bad:
	@test -n "$(call check_def,dlp_part)" -a -n "$(call check_def,dlp_top)" || \
	  { echo "check-floorplan-bad: both levels must be placed"; exit 1; }
	@mkdir -p $(CHECK_CASE_DIR)/macro_upright
	$(call expect_item_pass,$(call tcl_check,floorplan,dlp_part,$(call check_def,dlp_part)),$(CHECK_CASE_DIR)/macro_upright/dlp_part_own.log,macros/upper)
	@$(PYTHON) tests/cases/macro_upright/edit.py $(call check_def,dlp_part) $(CHECK_CASE_DIR)/macro_upright/dlp_part.def \
	  RM_IHPSG13_2P_256x32_c2_bm_bist
	$(call expect_fail,$(call tcl_check,floorplan,dlp_part,$(CHECK_CASE_DIR)/macro_upright/dlp_part.def),$(CHECK_CASE_DIR)/macro_upright/dlp_part.log,macros/upper)
	$(call expect_item_pass,$(call tcl_check,floorplan,dlp_top,$(call check_def,dlp_top)),$(CHECK_CASE_DIR)/macro_upright/dlp_top_own.log,macros/fifos)
	@$(PYTHON) tests/cases/macro_upright/edit.py $(call check_def,dlp_top) $(CHECK_CASE_DIR)/macro_upright/dlp_top.def \
	  RM_IHPSG13_2P_256x16_c2_bm_bist
	$(call expect_fail,$(call tcl_check,floorplan,dlp_top,$(CHECK_CASE_DIR)/macro_upright/dlp_top.def),$(CHECK_CASE_DIR)/macro_upright/dlp_top.log,macros/fifos)

# =============================================================================
# Routed layout targets
# =============================================================================

UTILIZATION_CHECKS := $(addprefix check-utilization-,$(CHECK_LEVELS))
HOLD_CHECKS        := $(addprefix check-hold-,$(CHECK_LEVELS))
TOPMETAL2_CHECKS   := $(addprefix check-topmetal2-,$(CHECK_LEVELS))

.PHONY: check-layout check-channels $(UTILIZATION_CHECKS) $(HOLD_CHECKS) $(TOPMETAL2_CHECKS)

check-layout: $(UTILIZATION_CHECKS) check-channels $(HOLD_CHECKS) $(TOPMETAL2_CHECKS)

check_routed = @test -f build/$1/$2 || { echo "$1: no build/$1/$2"; exit 1; }

$(UTILIZATION_CHECKS): check-utilization-%:
	$(call check_routed,$*,eco.def)
	$(call run_check,$(call tcl_check,utilization,$*,build/$*/eco.def),$(CHECK_DIR)/utilization_$*.log)

$(HOLD_CHECKS): check-hold-%:
	$(call check_routed,$*,eco.def)
	$(call run_check,$(call tcl_check,hold_area,$*,build/$*/eco.def),$(CHECK_DIR)/hold_$*.log)

$(TOPMETAL2_CHECKS): check-topmetal2-%:
	$(call check_routed,$*,final.gds)
	$(call run_check,$(call gds_check,,$*,build/$*/final.gds),$(CHECK_DIR)/topmetal2_$*.log)

check-channels:
	$(call check_routed,dlp_top,eco.def)
	$(call run_check,$(call tcl_check,channels,dlp_top,build/dlp_top/eco.def),$(CHECK_DIR)/channels_dlp_top.log)

# =============================================================================
# Bad cases of the routed layout targets
# =============================================================================

.PHONY: check-layout-bad check-utilization-bad check-channels-bad check-hold-bad check-topmetal2-bad

check-layout-bad: check-utilization-bad check-channels-bad check-hold-bad check-topmetal2-bad

# An outline cut by 10%
check-utilization-bad:
	@$(PYTHON) tests/cases/utilization_shrunk/make_case.py $(CHECK_CASE_DIR)/utilization_shrunk
	$(call expect_pass,$(call tcl_check,utilization,dlp_part,$(CHECK_CASE_DIR)/utilization_shrunk/good/eco.def),$(CHECK_CASE_DIR)/utilization_shrunk/good.log)
	$(call expect_fail,$(call tcl_check,utilization,dlp_part,$(CHECK_CASE_DIR)/utilization_shrunk/bad/eco.def),$(CHECK_CASE_DIR)/utilization_shrunk/bad.log,utilization)

# Partitions placed 40 um apart
check-channels-bad:
	@$(PYTHON) tests/cases/channel_wide/make_case.py $(CHECK_CASE_DIR)/channel_wide
	$(call expect_pass,$(call tcl_check,channels,dlp_top,$(CHECK_CASE_DIR)/channel_wide/good/eco.def,BLOCK_DIR=$(CHECK_CASE_DIR)/channel_wide/good),$(CHECK_CASE_DIR)/channel_wide/good.log)
	$(call expect_fail,$(call tcl_check,channels,dlp_top,$(CHECK_CASE_DIR)/channel_wide/bad/eco.def,BLOCK_DIR=$(CHECK_CASE_DIR)/channel_wide/bad),$(CHECK_CASE_DIR)/channel_wide/bad.log,channels/width)

# Hold cells over the budget, a hold buffer missing from the records, and a
# listed cell that the layout no longer holds
check-hold-bad:
	@$(PYTHON) tests/cases/hold_over_budget/make_case.py $(CHECK_CASE_DIR)/hold_over_budget
	$(call expect_pass,$(call tcl_check,hold_area,dlp_part,$(CHECK_CASE_DIR)/hold_over_budget/good/eco.def),$(CHECK_CASE_DIR)/hold_over_budget/good.log)
	$(call expect_fail,$(call tcl_check,hold_area,dlp_part,$(CHECK_CASE_DIR)/hold_over_budget/extra_margin/eco.def),$(CHECK_CASE_DIR)/hold_over_budget/extra_margin.log,hold/area)
	$(call expect_fail,$(call tcl_check,hold_area,dlp_part,$(CHECK_CASE_DIR)/hold_over_budget/unrecorded/eco.def),$(CHECK_CASE_DIR)/hold_over_budget/unrecorded.log,hold/records)
	$(call expect_fail,$(call tcl_check,hold_area,dlp_part,$(CHECK_CASE_DIR)/hold_over_budget/gone/eco.def),$(CHECK_CASE_DIR)/hold_over_budget/gone.log,hold/records)

# A 6 um strap 4 um from another over 60 um
check-topmetal2-bad:
	@$(KLAYOUT) -zz -rd out=$(CHECK_CASE_DIR)/topmetal2_narrow_space -r tests/cases/topmetal2_narrow_space/make_case.py
	$(call expect_pass,$(call gds_check,,dlp_top,$(CHECK_CASE_DIR)/topmetal2_narrow_space/good.gds),$(CHECK_CASE_DIR)/topmetal2_narrow_space/good.log)
	$(call expect_pass,$(call gds_check,,dlp_top,$(CHECK_CASE_DIR)/topmetal2_narrow_space/empty.gds),$(CHECK_CASE_DIR)/topmetal2_narrow_space/empty.log)
	$(call expect_fail,$(call gds_check,,dlp_top,$(CHECK_CASE_DIR)/topmetal2_narrow_space/bad.gds),$(CHECK_CASE_DIR)/topmetal2_narrow_space/bad.log,topmetal2/wide_space)
	$(call expect_fail,$(call gds_check,,dlp_top,$(CHECK_CASE_DIR)/topmetal2_narrow_space/bad_pair.gds),$(CHECK_CASE_DIR)/topmetal2_narrow_space/bad_pair.log,topmetal2/wide_space)

# =============================================================================
# Simulation and flat timing checks
# =============================================================================

include checks/sim.mk
include checks/flat.mk
include checks/view.mk
include checks/mutants.mk

# ============================================================================
# Scan chain order, seen to fail on the order with the band as tie-break
# ============================================================================

.PHONY: check-scan-order check-scan-order-bad

check-scan-order:
	tclsh checks/scan_order.tcl

check-scan-order-bad:
	@if tclsh checks/scan_order.tcl tests/cases/scan_order/position_first.tcl; then \
	  echo "scan order check passed a bad case"; exit 1; \
	else \
	  echo "scan order check fails the bad case, as it must"; \
	fi

# ============================================================================
# Scan hop wire of each level's routed layout, a figure for the run records
# ============================================================================

.PHONY: scan-wire

scan-wire:
	@for level in $(CHECK_LEVELS); do \
	  echo "$$level: $(BUILD)/$$level/route.def"; \
	  $(call tcl_check,scan_wire,$$level,$(BUILD)/$$level/route.def) || exit 1; \
	done
