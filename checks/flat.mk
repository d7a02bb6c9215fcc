# -----------------------------------------------------------------------------
# flat.mk : flat timing and clock tree across the hierarchy
# -----------------------------------------------------------------------------

FLAT_DIR      ?= build/checks/flat
FLAT_MODES    := func shift
FLAT_CORNERS  := slow fast
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_BLOCKS   := u_part0 u_part1 u_part2 u_part3
FLAT_PART_DIR := $(FLAT_DIR)/dlp_part
FLAT_TOP_DIR  := $(FLAT_DIR)/dlp_top

# One thread a session, so that make -j 4 runs the four sessions side by side
FLAT_THREADS  ?= 1

# Clock tree limits of Rolleston-DLP Specification, section 9
FLAT_LIMITS   := --skew-partition 0.5 --skew-block 0.8 \
                 --insertion-partition 2.7 --insertion-block 5.1 --insertion-to-partition 2.4

flat_mode   = $(word 1,$(subst _, ,$1))
flat_corner = $(word 2,$(subst _, ,$1))

.PHONY: check-flat check-flat-dlp_top test-flat

# Sign-off times each level alone, the top on the partition's views. This
# check reads the top flat, with every partition copy's netlist and wires.
check-flat: check-flat-dlp_top

# =============================================================================
# Parasitics of each routed level
# =============================================================================

$(FLAT_PART_DIR)/eco.spef: build/dlp_part/eco.def checks/flat_spef.tcl
	@mkdir -p $(@D)
	@echo "[flat] parasitics of dlp_part"
	@env DEF_FILE=$< SPEF_FILE=$@ BLOCK_LEFS= $(PNR_CMD) checks/flat_spef.tcl > $(@D)/spef.log 2>&1 || \
	  { tail -n 20 $(@D)/spef.log; exit 1; }

# The block view is no prerequisite, since it is a flow target and a check
# must never start the flow
$(FLAT_TOP_DIR)/eco.spef: build/dlp_top/eco.def checks/flat_spef.tcl
	@mkdir -p $(@D)
	@echo "[flat] parasitics of dlp_top"
	@env DEF_FILE=$< SPEF_FILE=$@ BLOCK_LEFS=build/dlp_part/dlp_part.lef \
	  $(PNR_CMD) checks/flat_spef.tcl > $(@D)/spef.log 2>&1 || { tail -n 20 $(@D)/spef.log; exit 1; }

$(FLAT_DIR)/%.spef: THREADS = $(FLAT_THREADS)
$(FLAT_DIR)/%.txt:  THREADS = $(FLAT_THREADS)

# =============================================================================
# Sessions, one mode and corner each
# =============================================================================

# Run one session: output, design, netlists, top parasitics, block
# parasitics, constraints folder and an extra constraints file
define flat_session
	@mkdir -p $(dir $1)
	@echo "[flat] $2 $(notdir $(basename $1))"
	@env CORNER=$(call flat_corner,$(notdir $(basename $1))) MODE=$(call flat_mode,$(notdir $(basename $1))) \
	  DESIGN=$2 NETLISTS="$3" SPEF_FILE=$4 BLOCK_SPEFS="$5" \
	  SDC_FILE=$6/$(call flat_mode,$(notdir $(basename $1))).sdc EXTRA_SDC="$7" OUT_FILE=$1 \
	  $(PNR_CMD) checks/flat_timing.tcl > $(basename $1).log 2>&1 || \
	  { tail -n 20 $(basename $1).log; echo "[flat] session failed, see $(basename $1).log"; exit 1; }
endef

FLAT_TOP_NETLISTS := build/dlp_part/eco.v build/dlp_top/eco.v
FLAT_TOP_SPEFS     = $(foreach block,$(FLAT_BLOCKS),$(block) $(FLAT_PART_DIR)/eco.spef)
FLAT_TOP_INPUTS   := $(FLAT_TOP_NETLISTS) $(FLAT_TOP_DIR)/eco.spef $(FLAT_PART_DIR)/eco.spef \
                     checks/flat_timing.tcl $(wildcard constraints/dlp_top/*.sdc)

$(addprefix $(FLAT_TOP_DIR)/,$(addsuffix .txt,$(FLAT_SESSIONS))): $(FLAT_TOP_DIR)/%.txt: $(FLAT_TOP_INPUTS)
	$(call flat_session,$@,dlp_top,$(FLAT_TOP_NETLISTS),$(FLAT_TOP_DIR)/eco.spef,$(FLAT_TOP_SPEFS),constraints/dlp_top,)

# =============================================================================
# Reports
# =============================================================================

check-flat-dlp_top: $(addprefix $(FLAT_TOP_DIR)/,$(addsuffix .txt,$(FLAT_SESSIONS))) checks/flat_report.py
	@$(PYTHON) checks/flat_report.py --level dlp_top --dir $(FLAT_TOP_DIR) --blocks $(FLAT_BLOCKS) \
	  $(FLAT_LIMITS) --output $(FLAT_TOP_DIR)/flat.rpt

# =============================================================================
# Bad inputs
# =============================================================================

# Each case runs the flat top in the functional mode at the slow corner with
# the constraints file of its folder read after the top's own, and passes
# only where the report fails with the expected line
FLAT_CASES    := short_period unmatched skew slew
FLAT_CASE_DIR := $(FLAT_DIR)/cases

expect_short_period := FAIL setup func slow
expect_unmatched    := FAIL constraints func slow
expect_skew         := FAIL skew clk_fe in u_part2 func slow
expect_slew         := FAIL clock slew func slow

.PHONY: $(addprefix test-flat-,$(FLAT_CASES) missing)

test-flat: $(addprefix test-flat-,$(FLAT_CASES) missing)

$(FLAT_CASE_DIR)/%/func_slow.txt: tests/cases/flat_%/extra.sdc $(FLAT_TOP_INPUTS)
	$(call flat_session,$@,dlp_top,$(FLAT_TOP_NETLISTS),$(FLAT_TOP_DIR)/eco.spef,$(FLAT_TOP_SPEFS),constraints/dlp_top,$<)

$(addprefix test-flat-,$(FLAT_CASES)): test-flat-%: $(FLAT_CASE_DIR)/%/func_slow.txt checks/flat_report.py
	@if $(PYTHON) checks/flat_report.py --level dlp_top --dir $(FLAT_CASE_DIR)/$* --modes func --corners slow \
	    --blocks $(FLAT_BLOCKS) $(FLAT_LIMITS) --output $(FLAT_CASE_DIR)/$*/flat.rpt > /dev/null; then \
	  echo "test-flat-$*: the check passed on a bad input"; exit 1; \
	fi
	@grep -F "$(expect_$*)" $(FLAT_CASE_DIR)/$*/flat.rpt || \
	  { echo "test-flat-$*: no line '$(expect_$*)' in $(FLAT_CASE_DIR)/$*/flat.rpt"; exit 1; }
	@echo "test-flat-$*: fails as expected"

# A session that never ran counts as a failure
test-flat-missing: checks/flat_report.py
	@rm -rf $(FLAT_CASE_DIR)/missing
	@if $(PYTHON) checks/flat_report.py --level dlp_top --dir $(FLAT_CASE_DIR)/missing --blocks $(FLAT_BLOCKS) \
	    $(FLAT_LIMITS) --output $(FLAT_CASE_DIR)/missing/flat.rpt > /dev/null; then \
	  echo "test-flat-missing: the check passed without its sessions"; exit 1; \
	fi
	@grep -F "FAIL session func slow ended" $(FLAT_CASE_DIR)/missing/flat.rpt
	@echo "test-flat-missing: fails as expected"
