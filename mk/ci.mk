# ----------------------------------------------------------------------------
# ci.mk : checks run on every landing
# ----------------------------------------------------------------------------

CI_DIR        ?= $(BUILD)/ci
CI_JOBS       ?= 4
SIGNOFF       ?= signoff
CI_START      ?= $(shell date +%s)

# ============================================================================
# Lanes
# ============================================================================

# The steps run in five lanes, each a chain of steps taken in order, so that
# the threads in use stay fixed whatever a step's run time. During the flow
# its 8 threads and the RTL lanes' 4 and 3 make 15. Once the flow ends, its
# threads go to two lanes of 4 that read the layouts and netlists and then
# take the shorter RTL steps, so that all lanes end near the same time.
CI_LANES        := FLOW RTL BENCH LEVELS LAYOUT

CI_LANE_FLOW    := ci-flow

CI_LANE_RTL     := ci-front-dlp_top_175 check-mutants-seq ci-front-dlp_part_175 check-mutants-seq-part \
                   check-mutants-seq-bad check-mutants-seq-part-bad

CI_LANE_BENCH   := ci-gate-bad ci-listed-bad check-scan-order check-scan-order-bad ci-tb-cases

CI_LANE_LEVELS  := ci-early-dlp_top ci-early-dlp_part equiv equiv-release equiv-release-bad \
                   check-test-mode-reset check-test-mode-reset-bad tb-part-run tb-part-slots \
                   tb-random-start lost-case lost-dry-case lane-choice lane-trace lane-trace-case \
                   check-store-release check-store-release-bad

CI_LANE_LAYOUT  := check-floorplan check-floorplan-bad check-layout check-layout-bad \
                   check-view check-view-bad check-scan-sim check-scan-sim-bad \
                   check-xprop check-xprop-bad lost-run

# Lanes that wait for the flow's layouts and netlists
CI_AFTER_FLOW   := LEVELS LAYOUT

# Options of each lane's steps. Proofs and sign-off runs keep 4 threads in
# every lane, since a proof's budget is in seconds and a thread fewer could
# leave it undecided. The layout lane runs one-thread sessions four at a time.
CI_OPTIONS_FLOW   := -j 1 THREADS=8
CI_OPTIONS_RTL    := -j 1 CI_JOBS=4 EQ_THREADS=4 TB_JOBS=4
CI_OPTIONS_BENCH  := -j 1 TB_JOBS=3
CI_OPTIONS_LEVELS := -j 1 CI_JOBS=4 EQ_THREADS=4 TB_JOBS=4
CI_OPTIONS_LAYOUT := -j 4 TB_JOBS=4

# Scan and reset simulations take 3 threads each, so they run one at a time
CI_OPTIONS_check-scan-sim     := -j 1
CI_OPTIONS_check-scan-sim-bad := -j 1
CI_OPTIONS_check-xprop        := -j 1
CI_OPTIONS_check-xprop-bad    := -j 1

CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

$(foreach lane,$(CI_LANES),$(foreach step,$(CI_LANE_$(lane)),$(eval CI_LANE_OF_$(step) := $(lane))))
ci_options = $(or $(CI_OPTIONS_$1),$(CI_OPTIONS_$(CI_LANE_OF_$1)))

# ============================================================================
# Steps
# ============================================================================

# Each step runs in a make of its own, so one failure still leaves the rest
# judged, and a step's recipe here always ends well, so that the next step in
# its lane starts. A step that runs nothing fails. A project check listed as
# checks:STEP in signoff/pending counts as open only when it fails with the
# result line that its row quotes, and any other result of a listed step
# fails, a pass included. Its bad case must still fail.
define ci_step_rule
.PHONY: ci-step-$1
ci-step-$1:
	@mkdir -p $$(CI_DIR)
	@start=$$$$(date +%s); status=0; \
	$$(MAKE) --no-print-directory $$(call ci_options,$1) $1 > $$(CI_DIR)/$1.log 2>&1 || status=$$$$?; \
	if grep -q "Nothing to be done for '$1'" $$(CI_DIR)/$1.log; then verdict=FAIL; \
	else verdict=$$$$($$(PYTHON) checks/listed_result.py --pending signoff/pending --step $1 \
	  --log $$(CI_DIR)/$1.log --status $$$$status 2>> $$(CI_DIR)/$1.log) || true; fi; \
	case $$$$verdict in PASS|OPEN) ;; *) verdict=FAIL ;; esac; \
	line=$$$$(printf "%-4s %-26s %5d s  from %5d s" $$$$verdict $1 $$$$(( $$$$(date +%s) - start )) \
	  $$$$(( start - $$(CI_START) ))); \
	echo "$$$$line" >> $$(CI_DIR)/steps.txt; \
	{ echo "$$$$line"; if [ $$$$verdict != PASS ]; then tail -n 25 $$(CI_DIR)/$1.log | sed 's/^/    /'; fi; } \
	  > $$(CI_DIR)/$1.verdict; \
	cat $$(CI_DIR)/$1.verdict
endef

$(foreach step,$(CI_STEPS),$(eval $(call ci_step_rule,$(step))))

# Each step waits for the one before it in its lane
ci_chain = $(if $(word 2,$1),$(eval ci-step-$(word 2,$1): | ci-step-$(word 1,$1))$(call ci_chain,$(wordlist 2,$(words $1),$1)))
$(foreach lane,$(CI_LANES),$(call ci_chain,$(CI_LANE_$(lane))))
$(foreach lane,$(CI_AFTER_FLOW),$(eval ci-step-$(firstword $(CI_LANE_$(lane))): | ci-step-ci-flow))

.PHONY: ci $(filter ci-%,$(CI_STEPS))

# The whole wall time goes last in steps.txt. A step without a line there
# never ran, and fails.
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/steps.txt $(CI_DIR)/*.verdict
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(words $(CI_LANES)) CI_START=$$start $(addprefix ci-step-,$(CI_STEPS)) || true; \
	for step in $(CI_STEPS); do \
	  grep -q "^[A-Z]* *$$step " $(CI_DIR)/steps.txt 2>/dev/null || \
	    printf "%-4s %-26s   not run\n" FAIL $$step | tee -a $(CI_DIR)/steps.txt; \
	done; \
	passed=$$(grep -c '^PASS' $(CI_DIR)/steps.txt || true); \
	open=$$(grep -c '^OPEN' $(CI_DIR)/steps.txt || true); \
	failed=$$(grep -c '^FAIL' $(CI_DIR)/steps.txt || true); \
	echo "ci: wall time $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/steps.txt; \
	echo "ci: $$passed passed, $$open open as listed in signoff/pending, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Gate on the routed reports, seen to fail on a bad case
# ============================================================================

ci-gate-bad:
	@if $(PYTHON) flow/common/gate.py --pending /dev/null --level dlp_part=tests/cases/gate_bad/dlp_part \
	     --stage eco; then \
	  echo "routing gate passed a bad case"; exit 1; \
	else \
	  echo "routing gate fails the bad case, as it must"; \
	fi

# ============================================================================
# Rule for listed steps, seen to fail on a bad case
# ============================================================================

# Each case gives a pending list, a log of check-mutants-seq and its exit
# status. Only the log that repeats its row's result is open.
LISTED_CASES := tests/cases/listed_result

ci-listed-bad:
	@mkdir -p $(CI_DIR)
	@failed=0; \
	while read -r pending log status expected reason; do \
	  case $$pending in ''|'#'*) continue ;; esac; \
	  verdict=$$($(PYTHON) checks/listed_result.py --pending $(LISTED_CASES)/$$pending \
	    --step check-mutants-seq --log $(LISTED_CASES)/$$log --status $$status \
	    2> $(CI_DIR)/listed_bad.txt) || true; \
	  sed 's/^/    /' $(CI_DIR)/listed_bad.txt; \
	  if [ "$$verdict" = "$$expected" ] && grep -qF "$$reason" $(CI_DIR)/listed_bad.txt; then \
	    echo "$$pending, $$log, status $$status: $$verdict, as it must"; \
	  else \
	    echo "$$pending, $$log, status $$status: $$verdict, where $$expected ($$reason) is expected"; \
	    failed=1; \
	  fi; \
	done < $(LISTED_CASES)/cases.txt; \
	test $$failed -eq 0

# ============================================================================
# Sign-off in part: constraints on the placed layouts, then the RTL's
# bench, mutants and coverage
# ============================================================================

ci-early-dlp_part ci-early-dlp_top: ci-early-%:
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/place.def -j $(CI_JOBS) --out $(CI_DIR)/early_$*

# The bench runs at the first clock period of the design description, so the
# 175 MHz configurations run the bench, mutants and coverage at 5.714 ns and
# the 150 MHz ones at 6.667 ns. Neither grade's run stands in for the other's.
# CI runs those of the 175 MHz grade, which the flow builds. make signoff runs
# both grades' configurations in full, the 150 MHz bench, mutants and
# coverage with them.
ci-front-dlp_part ci-front-dlp_part_175 ci-front-dlp_top ci-front-dlp_top_175: ci-front-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) \
	  --out $(CI_DIR)/front_$*

# ============================================================================
# Bench checks that once let mutants through, the checks of the lane enables
# and of test mode, each seen to fail on the RTL patched as a wrong version
# would be, and the case runner seen to fail on a harmless patch
# ============================================================================

ci-tb-cases:
	$(MAKE) --no-print-directory tb-case TB_BUILD=$(CI_DIR)/tb_prdata \
	  TB_CASE=tests/cases/prdata_cleared_in_arm.patch TB_CASE_TESTS=registers
	$(MAKE) --no-print-directory tb-case TB_BUILD=$(CI_DIR)/tb_queue_total \
	  TB_CASE=tests/cases/queue_total_bit_every_push.patch TB_CASE_TESTS=skew
	$(MAKE) --no-print-directory tb-case TB_BUILD=$(CI_DIR)/tb_truncate_limit \
	  TB_CASE=tests/cases/truncate_above_limit.patch TB_CASE_TESTS=truncation
	$(MAKE) --no-print-directory tb-case TB_BUILD=$(CI_DIR)/tb_truncated_write \
	  TB_CASE=tests/cases/truncated_increment_wins.patch TB_CASE_TESTS=registers
	$(MAKE) --no-print-directory tb-case TB_BUILD=$(CI_DIR)/tb_overflow_write \
	  TB_CASE=tests/cases/part_overflow_increment_wins.patch TB_CASE_TESTS=registers
	$(MAKE) --no-print-directory tb-case TB_BUILD=$(CI_DIR)/tb_lost_kept \
	  TB_CASE=tests/cases/lost_kept_over_reset.patch TB_CASE_TESTS=apb_resets
	$(MAKE) --no-print-directory tb-case TB_BUILD=$(CI_DIR)/tb_reset_bypass \
	  TB_CASE=tests/cases/mutants/part_reset_bypass_inverted.patch TB_CASE_TESTS=test_mode_reset
	@for case in $(basename $(notdir $(wildcard tests/cases/test_mode/*.patch))); do \
	  $(MAKE) --no-print-directory tb-case TB_BUILD=$(CI_DIR)/tb_test_mode_$$case \
	    TB_CASE=tests/cases/test_mode/$$case.patch TB_CASE_TESTS=test_mode_reset || exit 1; \
	done
	$(MAKE) --no-print-directory tb-part-case TB_BUILD=$(CI_DIR)/tb_part_busy \
	  TB_CASE=tests/cases/part_busy_set_in_count_window.patch TB_CASE_TESTS=lost
	$(MAKE) --no-print-directory tb-part-case TB_BUILD=$(CI_DIR)/tb_part_release \
	  TB_CASE=tests/cases/part_release_before_busy_check.patch TB_CASE_TESTS=lost
	$(MAKE) --no-print-directory tb-part-case TB_BUILD=$(CI_DIR)/tb_part_mask \
	  TB_CASE=tests/cases/part_mask_write_bypass.patch TB_CASE_TESTS=masks
	$(MAKE) --no-print-directory tb-part-case TB_BUILD=$(CI_DIR)/tb_part_overflow \
	  TB_CASE=tests/cases/part_overflow_increment_wins.patch TB_CASE_TESTS=counters
	$(MAKE) --no-print-directory tb-part-case TB_BUILD=$(CI_DIR)/tb_part_masked_gate \
	  TB_CASE=tests/cases/part_masked_gate_open.patch TB_CASE_TESTS=masks
	$(MAKE) --no-print-directory tb-case TB_BUILD=$(CI_DIR)/tb_masked_gate \
	  TB_CASE=tests/cases/part_masked_gate_open.patch TB_CASE_TESTS=masks
	$(MAKE) --no-print-directory tb-case TB_BUILD=$(CI_DIR)/tb_lanes_near_full_ignored \
	  TB_CASE=tests/cases/lanes/lanes_near_full_ignored.patch TB_CASE_TESTS=truncation
	$(MAKE) --no-print-directory tb-case TB_BUILD=$(CI_DIR)/tb_lanes_near_full_at_eight \
	  TB_CASE=tests/cases/lanes/lanes_near_full_at_eight.patch TB_CASE_TESTS=truncation
	$(MAKE) --no-print-directory tb-case TB_BUILD=$(CI_DIR)/tb_lanes_disabled_lane_chosen \
	  TB_CASE=tests/cases/lanes/lanes_disabled_lane_chosen.patch TB_CASE_TESTS=skew
	$(MAKE) --no-print-directory tb-case TB_BUILD=$(CI_DIR)/tb_lanes_near_full_as_disabled \
	  TB_CASE=tests/cases/lanes/lanes_near_full_as_disabled.patch TB_CASE_TESTS=random
	$(MAKE) --no-print-directory tb-case TB_BUILD=$(CI_DIR)/tb_lanes_zero_write_accepted \
	  TB_CASE=tests/cases/lanes/lanes_zero_write_accepted.patch TB_CASE_TESTS=registers
	$(MAKE) --no-print-directory tb-case TB_BUILD=$(CI_DIR)/tb_lanes_enable_late \
	  TB_CASE=tests/cases/lanes/lanes_enable_late.patch TB_CASE_TESTS=random
	$(MAKE) --no-print-directory tb-case TB_BUILD=$(CI_DIR)/tb_idle_unmarked \
	  TB_CASE=tests/cases/idle_reads_unmarked.patch TB_CASE_TESTS=latency
	$(MAKE) --no-print-directory tb-case TB_BUILD=$(CI_DIR)/tb_idle_all_marked \
	  TB_CASE=tests/cases/idle_reads_all_marked.patch TB_CASE_TESTS=skew
	$(MAKE) --no-print-directory tb-case TB_BUILD=$(CI_DIR)/tb_divider_nonblocking \
	  TB_CASE=tests/cases/divider_nonblocking.patch TB_CASE_TESTS=random
	@if $(MAKE) --no-print-directory tb-case TB_BUILD=$(CI_DIR)/tb_noop \
	     TB_CASE=tests/cases/noop.patch TB_CASE_TESTS=latency > $(CI_DIR)/tb_noop.log 2>&1; then \
	  echo "the case runner passed a harmless patch"; exit 1; \
	else \
	  echo "the case runner fails a harmless patch, as it must"; \
	fi
