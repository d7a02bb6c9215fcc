# -----------------------------------------------------------------------------
# flat.mk : flat timing and clock tree across the hierarchy
# -----------------------------------------------------------------------------

FLAT_DIR        ?= build/checks/flat
FLAT_MODES      := func shift
FLAT_CORNERS    := slow fast
FLAT_RC_CORNERS := slow typ fast
FLAT_SESSIONS   := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_BLOCKS     := u_part0 u_part1 u_part2 u_part3
FLAT_PART_DIR   := $(FLAT_DIR)/dlp_part
FLAT_TOP_DIR    := $(FLAT_DIR)/dlp_top
FLAT_JOIN_DIR   := $(FLAT_TOP_DIR)/joined

# Static pattern rules, so that a joined file is never taken for an
# extraction of the top when the top's own file is not there yet
FLAT_PART_SPEFS := $(foreach corner,$(FLAT_RC_CORNERS),$(FLAT_PART_DIR)/$(corner).spef)
FLAT_TOP_SPEFS  := $(foreach corner,$(FLAT_RC_CORNERS),$(FLAT_TOP_DIR)/$(corner).spef)
FLAT_JOIN_SPEFS := $(foreach corner,$(FLAT_CORNERS),$(FLAT_JOIN_DIR)/$(corner).spef)
FLAT_PART_NETLISTS := build/dlp_part/eco.v
# The top's layout, the base's or that of a metal-only change on it
FLAT_TOP_LAYOUT ?= build/dlp_top/eco
FLAT_TOP_NETLISTS  := build/dlp_part/eco.v $(FLAT_TOP_LAYOUT).v

# One thread a session, so that make -j 4 runs four sessions side by side
FLAT_THREADS    ?= 1
FLAT_JOBS       ?= 4

# Worst path through each partition input, which only the comparison with
# sign-off reads. It adds about a quarter of an hour to a functional session
# of the top, so only that comparison's own sessions search for it.
FLAT_PIN_SLACKS ?= 0

# Both levels are timed in OpenROAD, whose timer sign-off runs, since the
# layout tool's timer picks another register for the port budgets' mean
# clock arrival. OpenROAD leaves a net that crosses a partition pin without
# parasitics when each partition's file is read into its instance, so the
# top reads one file that joins them at the partition pins.
FLAT_CMD        = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# Clock tree limits of Rolleston-DLP Specification, section 9
FLAT_LIMITS     := --skew-partition 0.5 --skew-block 0.8 \
                   --insertion-partition 2.7 --insertion-block 5.1 --insertion-to-partition 2.4

flat_mode   = $(word 1,$(subst _, ,$1))
flat_corner = $(word 2,$(subst _, ,$1))

.PHONY: check-flat check-flat-dlp_part check-flat-dlp_top flat-spef test-flat compare-flat flat-checks

# Sign-off times each level alone, the top on the partition's views. This
# check times the partition alone and the top flat, with every partition
# copy's netlist and wires, each corner on its own parasitics.
check-flat: check-flat-dlp_part check-flat-dlp_top

# The check and its bad inputs in one make, which builds their shared
# parasitics once and runs FLAT_JOBS sessions side by side
flat-checks:
	$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) check-flat test-flat

# =============================================================================
# Parasitics of each routed level, once a corner
# =============================================================================

# Extracted in OpenROAD with the kit's pattern rules and the capacitance of
# each corner, as sign-off extracts them. The typical files are not timed
# here. The partition's files are those that the flow wrote for its views
# from the same routed layout, byte for byte but the date line, so they are
# copied and not extracted again. They are read as files, never as a flow
# target.
flat-spef: $(foreach level,dlp_part dlp_top,$(foreach corner,$(FLAT_RC_CORNERS),$(FLAT_DIR)/$(level)/$(corner).spef))

$(FLAT_PART_SPEFS): $(FLAT_PART_DIR)/%.spef: build/dlp_part/abstract_%.spef
	@mkdir -p $(@D)
	@echo "[flat] parasitics of dlp_part, $*, from the partition's views"
	@cp $< $@.part && mv $@.part $@

# The block view is no prerequisite, since it is a flow target and a check
# must never start the flow
$(FLAT_TOP_SPEFS): $(FLAT_TOP_DIR)/%.spef: $(FLAT_TOP_LAYOUT).def checks/flat_spef.tcl flow/common/settings.tcl
	@mkdir -p $(@D)
	@echo "[flat] parasitics of dlp_top, $*"
	@env CORNER=$* DEF_FILE=$< SPEF_FILE=$@ BLOCK_LEFS=build/dlp_part/dlp_part.lef \
	  $(PNR_CMD) checks/flat_spef.tcl > $(@D)/spef_$*.log 2>&1 || { tail -n 20 $(@D)/spef_$*.log; exit 1; }

# Each partition copy's wires joined to the top's at its partition pins,
# with a map of the cell pins on the partitions' port nets
$(FLAT_JOIN_SPEFS): $(FLAT_JOIN_DIR)/%.spef: $(FLAT_TOP_DIR)/%.spef $(FLAT_PART_DIR)/%.spef $(FLAT_TOP_NETLISTS) \
                    checks/flat_spef_join.py
	@mkdir -p $(@D)
	@echo "[flat] joined parasitics of dlp_top, $*"
	@$(PYTHON) checks/flat_spef_join.py --top $< $(foreach block,$(FLAT_BLOCKS),--block $(block) $(FLAT_PART_DIR)/$*.spef) \
	  --master dlp_part --netlists $(FLAT_TOP_NETLISTS) --output $@.part --pins $(basename $@).pins \
	  > $(@D)/join_$*.log 2>&1 || { tail -n 20 $(@D)/join_$*.log; exit 1; }
	@mv $@.part $@

$(FLAT_DIR)/%.spef: THREADS = $(FLAT_THREADS)
$(FLAT_DIR)/%.txt:  THREADS = $(FLAT_THREADS)

# =============================================================================
# Sessions, one mode and corner each
# =============================================================================

# Session command: output, design, netlists, parasitics, block instances
# with their parasitics, constraints folder and an extra constraints file.
# With block instances the parasitics are the joined file, beside its pin map.
flat_command = env CORNER=$(call flat_corner,$(notdir $(basename $1))) MODE=$(call flat_mode,$(notdir $(basename $1))) \
  DESIGN=$2 NETLISTS="$3" SPEF_FILE=$4 BLOCK_SPEFS="$5" $(if $5,BOUNDARY_FILE=$(basename $4).pins) \
  SDC_FILE=$6/$(call flat_mode,$(notdir $(basename $1))).sdc EXTRA_SDC="$7" OUT_FILE=$1 PIN_SLACKS=$(FLAT_PIN_SLACKS) \
  $(FLAT_CMD) checks/flat_timing.tcl > $(basename $1).log 2>&1

define flat_session
	@mkdir -p $(dir $1)
	@echo "[flat] $2 $(notdir $(basename $1))"
	@$(call flat_command,$1,$2,$3,$4,$5,$6,$7) || \
	  { tail -n 20 $(basename $1).log; echo "[flat] session failed, see $(basename $1).log"; exit 1; }
endef

flat_block_spefs    = $(foreach block,$(FLAT_BLOCKS),$(block) $(FLAT_PART_DIR)/$1.spef)

define flat_level_sessions
$(FLAT_PART_DIR)/$1.txt: $(FLAT_PART_NETLISTS) $(FLAT_PART_DIR)/$(call flat_corner,$1).spef checks/flat_timing.tcl \
                         constraints/dlp_part/$(call flat_mode,$1).sdc
	$$(call flat_session,$$@,dlp_part,$(FLAT_PART_NETLISTS),$(FLAT_PART_DIR)/$(call flat_corner,$1).spef,,constraints/dlp_part,)

$(FLAT_TOP_DIR)/$1.txt: $(FLAT_TOP_NETLISTS) $(FLAT_JOIN_DIR)/$(call flat_corner,$1).spef checks/flat_timing.tcl \
                        constraints/dlp_top/$(call flat_mode,$1).sdc
	$$(call flat_session,$$@,dlp_top,$(FLAT_TOP_NETLISTS),$(FLAT_JOIN_DIR)/$(call flat_corner,$1).spef,$(call flat_block_spefs,$(call flat_corner,$1)),constraints/dlp_top,)
endef

$(foreach session,$(FLAT_SESSIONS),$(eval $(call flat_level_sessions,$(session))))

# =============================================================================
# Reports
# =============================================================================

check-flat-dlp_part: $(addprefix $(FLAT_PART_DIR)/,$(addsuffix .txt,$(FLAT_SESSIONS))) checks/flat_report.py
	@$(PYTHON) checks/flat_report.py --level dlp_part --dir $(FLAT_PART_DIR) $(FLAT_LIMITS) \
	  --output $(FLAT_PART_DIR)/flat.rpt --paths $(FLAT_PART_DIR)/paths.rpt

check-flat-dlp_top: $(addprefix $(FLAT_TOP_DIR)/,$(addsuffix .txt,$(FLAT_SESSIONS))) checks/flat_report.py
	@$(PYTHON) checks/flat_report.py --level dlp_top --dir $(FLAT_TOP_DIR) --blocks $(FLAT_BLOCKS) \
	  $(FLAT_LIMITS) --output $(FLAT_TOP_DIR)/flat.rpt --paths $(FLAT_TOP_DIR)/paths.rpt

# The top's worst paths of each class against the timing reports of a
# sign-off run on the same layouts at the same grade, from sessions of their
# own that also give the worst path through each partition input
FLAT_SIGNOFF_TIMING ?= $(BUILD)/signoff/dlp_top$(if $(filter 175,$(DLP_GRADE)),_175)/timing
COMPARE_FLAT_DIR    ?= build/checks/flat_compare

compare-flat: checks/flat_compare.py
	$(MAKE) --no-print-directory FLAT_DIR=$(COMPARE_FLAT_DIR) FLAT_PIN_SLACKS=1 \
	  $(addprefix $(COMPARE_FLAT_DIR)/dlp_top/,$(addsuffix .txt,$(FLAT_SESSIONS)))
	@$(PYTHON) checks/flat_compare.py --flat-dir $(COMPARE_FLAT_DIR)/dlp_top --signoff-dir $(FLAT_SIGNOFF_TIMING) \
	  --blocks $(FLAT_BLOCKS) --output $(COMPARE_FLAT_DIR)/dlp_top/signoff.rpt

# =============================================================================
# Bad inputs
# =============================================================================

# Each case runs one level in the functional mode at the slow corner with the
# constraints file of its folder read after the level's own, and passes only
# where the report fails with the expected line, and with the listed pin line
# where one is given
FLAT_TOP_CASES  := short_period unmatched skew slew divider_slew
FLAT_PART_CASES := part_slew gate_slew
FLAT_CASES      := $(FLAT_TOP_CASES) $(FLAT_PART_CASES) wrong_spef
FLAT_CASE_DIR   := $(FLAT_DIR)/cases

expect_short_period := FAIL setup func slow
expect_unmatched    := FAIL constraints func slow
expect_skew         := FAIL skew clk_fe in u_part2 func slow
expect_slew         := FAIL clock slew func slow:
detail_slew         := against clk_core 0.05,
expect_divider_slew := FAIL clock slew func slow:
detail_divider_slew := u_crg.clk_fe_div$$_DFF_PN0_/Q (divider) 2.000 ns
expect_part_slew    := FAIL clock slew func slow:
detail_part_slew    := /A_CLK (macro) 0.900 ns
expect_gate_slew    := FAIL clock slew func slow:
detail_gate_slew    := 0.900 ns, limit 0.25
expect_wrong_spef   := FAIL parasitics func slow:
detail_wrong_spef   := dlp_part $(FLAT_PART_DIR)/fast.spef

level_of_case = $(if $(filter $1,$(FLAT_TOP_CASES)),dlp_top,dlp_part)
blocks_of_case = $(if $(filter $1,$(FLAT_TOP_CASES)),--blocks $(FLAT_BLOCKS))

.PHONY: $(addprefix test-flat-,$(FLAT_CASES) missing missing_spef sdc_error)

test-flat: $(addprefix test-flat-,$(FLAT_CASES) missing missing_spef sdc_error)

$(addprefix $(FLAT_CASE_DIR)/,$(addsuffix /func_slow.txt,$(FLAT_TOP_CASES))): \
$(FLAT_CASE_DIR)/%/func_slow.txt: tests/cases/flat_%/extra.sdc $(FLAT_TOP_NETLISTS) $(FLAT_JOIN_DIR)/slow.spef \
                                  checks/flat_timing.tcl constraints/dlp_top/func.sdc
	$(call flat_session,$@,dlp_top,$(FLAT_TOP_NETLISTS),$(FLAT_JOIN_DIR)/slow.spef,$(call flat_block_spefs,slow),constraints/dlp_top,$<)

$(addprefix $(FLAT_CASE_DIR)/,$(addsuffix /func_slow.txt,$(FLAT_PART_CASES))): \
$(FLAT_CASE_DIR)/%/func_slow.txt: tests/cases/flat_%/extra.sdc $(FLAT_PART_NETLISTS) $(FLAT_PART_DIR)/slow.spef \
                                  checks/flat_timing.tcl constraints/dlp_part/func.sdc
	$(call flat_session,$@,dlp_part,$(FLAT_PART_NETLISTS),$(FLAT_PART_DIR)/slow.spef,,constraints/dlp_part,$<)

# The partition at the slow corner on the fast corner's parasitics
$(FLAT_CASE_DIR)/wrong_spef/func_slow.txt: $(FLAT_PART_NETLISTS) $(FLAT_PART_DIR)/fast.spef checks/flat_timing.tcl \
                                           constraints/dlp_part/func.sdc
	$(call flat_session,$@,dlp_part,$(FLAT_PART_NETLISTS),$(FLAT_PART_DIR)/fast.spef,,constraints/dlp_part,)

$(addprefix test-flat-,$(FLAT_CASES)): test-flat-%: $(FLAT_CASE_DIR)/%/func_slow.txt checks/flat_report.py
	@if $(PYTHON) checks/flat_report.py --level $(call level_of_case,$*) --dir $(FLAT_CASE_DIR)/$* \
	    --modes func --corners slow $(call blocks_of_case,$*) $(FLAT_LIMITS) \
	    --output $(FLAT_CASE_DIR)/$*/flat.rpt --paths $(FLAT_CASE_DIR)/$*/paths.rpt > /dev/null; then \
	  echo "test-flat-$*: the check passed on a bad input"; exit 1; \
	fi
	@grep -F "$(expect_$*)" $(FLAT_CASE_DIR)/$*/flat.rpt || \
	  { echo "test-flat-$*: no line '$(expect_$*)' in $(FLAT_CASE_DIR)/$*/flat.rpt"; exit 1; }
	@test -z '$(detail_$*)' || grep -F '$(detail_$*)' $(FLAT_CASE_DIR)/$*/flat.rpt || \
	  { echo "test-flat-$*: no line with '$(detail_$*)' in $(FLAT_CASE_DIR)/$*/flat.rpt"; exit 1; }
	@echo "test-flat-$*: fails as expected"

# Sessions that never ran count as failures, at both levels
test-flat-missing: checks/flat_report.py
	@rm -rf $(FLAT_CASE_DIR)/missing
	@for level in dlp_part dlp_top; do \
	  blocks=; [ $$level = dlp_top ] && blocks="--blocks $(FLAT_BLOCKS)"; \
	  if $(PYTHON) checks/flat_report.py --level $$level --dir $(FLAT_CASE_DIR)/missing/$$level $$blocks $(FLAT_LIMITS) \
	      --output $(FLAT_CASE_DIR)/missing/$$level/flat.rpt --paths $(FLAT_CASE_DIR)/missing/$$level/paths.rpt \
	      > /dev/null; then \
	    echo "test-flat-missing: the check passed without the sessions of $$level"; exit 1; \
	  fi; \
	  grep -F "FAIL session func slow ended" $(FLAT_CASE_DIR)/missing/$$level/flat.rpt || exit 1; \
	done
	@echo "test-flat-missing: fails as expected"

# A session whose parasitics file is missing ends without a record
test-flat-missing_spef: THREADS = $(FLAT_THREADS)
test-flat-missing_spef: checks/flat_timing.tcl
	@rm -rf $(FLAT_CASE_DIR)/missing_spef
	@mkdir -p $(FLAT_CASE_DIR)/missing_spef
	@if $(call flat_command,$(FLAT_CASE_DIR)/missing_spef/func_slow.txt,dlp_part,$(FLAT_PART_NETLISTS),$(FLAT_CASE_DIR)/missing_spef/slow.spef,,constraints/dlp_part,); then \
	  echo "test-flat-missing_spef: the session ended without its parasitics"; exit 1; \
	fi
	@test ! -e $(FLAT_CASE_DIR)/missing_spef/func_slow.txt || \
	  { echo "test-flat-missing_spef: the session left its records"; exit 1; }
	@grep -F "missing input $(FLAT_CASE_DIR)/missing_spef/slow.spef" $(FLAT_CASE_DIR)/missing_spef/func_slow.log || \
	  { echo "test-flat-missing_spef: no message on the missing file"; exit 1; }
	@echo "test-flat-missing_spef: fails as expected"

# A constraints file that stops on an error ends the session without a record
test-flat-sdc_error: THREADS = $(FLAT_THREADS)
test-flat-sdc_error: checks/flat_timing.tcl tests/cases/flat_sdc_error/extra.sdc $(FLAT_PART_DIR)/slow.spef
	@rm -rf $(FLAT_CASE_DIR)/sdc_error
	@mkdir -p $(FLAT_CASE_DIR)/sdc_error
	@if $(call flat_command,$(FLAT_CASE_DIR)/sdc_error/func_slow.txt,dlp_part,$(FLAT_PART_NETLISTS),$(FLAT_PART_DIR)/slow.spef,,constraints/dlp_part,tests/cases/flat_sdc_error/extra.sdc); then \
	  echo "test-flat-sdc_error: the session ended on constraints read in part"; exit 1; \
	fi
	@test ! -e $(FLAT_CASE_DIR)/sdc_error/func_slow.txt || \
	  { echo "test-flat-sdc_error: the session left its records"; exit 1; }
	@grep -F "constraints not read in full" $(FLAT_CASE_DIR)/sdc_error/func_slow.log || \
	  { echo "test-flat-sdc_error: no message on the constraints error"; exit 1; }
	@echo "test-flat-sdc_error: fails as expected"
