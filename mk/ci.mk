# ----------------------------------------------------------------------------
# ci.mk : checks run on every landing
# ----------------------------------------------------------------------------

CI_DIR        ?= $(BUILD)/ci
CI_JOBS       ?= 4
SIGNOFF       ?= signoff

# ============================================================================
# Steps
# ============================================================================

# Each step runs on its own, so one failure still leaves the rest judged.
# The flat timing sessions run CI_JOBS side by side, one thread each.
# The flow goes first, since the later steps read its layouts and netlists.
# A step that runs nothing fails. A project check that fails on a miss
# listed as checks:STEP in signoff/pending counts as open, not failed. Its
# bad case must still fail.
CI_STEPS := ci-flow ci-gate-bad \
            ci-early-dlp_part ci-early-dlp_top \
            check-floorplan check-floorplan-bad \
            check-layout check-layout-bad \
            check-flat test-flat check-view check-view-bad \
            handoff handoff-bad \
            check-scan-sim check-scan-sim-bad \
            check-xprop check-xprop-bad \
            equiv equiv-release equiv-release-bad \
            tb-part-run tb-part-slots tb-random-start ci-tb-cases \
            lost-run lost-case \
            check-mutants-seq check-mutants-seq-bad check-mutants-seq-part check-mutants-seq-part-bad \
            check-test-mode-reset check-test-mode-reset-bad \
            check-store-release check-store-release-bad \
            lane-choice lane-trace lane-trace-case \
            ci-front-dlp_part ci-front-dlp_part_175 ci-front-dlp_top ci-front-dlp_top_175

.PHONY: ci $(filter ci-%,$(CI_STEPS))

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/steps.txt
	@for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  case $$step in check-flat|test-flat) jobs="-j $(CI_JOBS)";; *) jobs="";; esac; \
	  if $(MAKE) --no-print-directory $$jobs $$step > $(CI_DIR)/$$step.log 2>&1 && \
	     ! grep -q "Nothing to be done for '$$step'" $(CI_DIR)/$$step.log; then verdict=PASS; \
	  elif grep -q "^checks:$$step " signoff/pending; then verdict=OPEN; \
	  else verdict=FAIL; fi; \
	  printf "%-4s %-22s %5d s\n" $$verdict $$step $$(( $$(date +%s) - start )) | tee -a $(CI_DIR)/steps.txt; \
	  if [ $$verdict != PASS ]; then tail -n 25 $(CI_DIR)/$$step.log | sed 's/^/    /'; fi; \
	done
	@passed=$$(grep -c '^PASS' $(CI_DIR)/steps.txt || true); \
	open=$$(grep -c '^OPEN' $(CI_DIR)/steps.txt || true); \
	failed=$$(grep -c '^FAIL' $(CI_DIR)/steps.txt || true); \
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
# Sign-off in part: constraints on the placed layouts, then the RTL's
# bench, mutants and coverage
# ============================================================================

ci-early-dlp_part ci-early-dlp_top: ci-early-%:
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/place.def -j $(CI_JOBS) --out $(CI_DIR)/early_$*

# The bench runs at the first clock period of the design description, so the
# 175 MHz configurations run the bench, mutants and coverage at 5.714 ns and
# the 150 MHz ones at 6.667 ns. Neither grade's run stands in for the other's.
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
	$(MAKE) --no-print-directory tb-case TB_BUILD=$(CI_DIR)/tb_release \
	  TB_CASE=tests/cases/release_with_divided_clocks.patch TB_CASE_TESTS="random first_packet" \
	  TB_RUN_ARGS="+verilator+rand+reset+2 +verilator+seed+2"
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
	@if $(MAKE) --no-print-directory tb-case TB_BUILD=$(CI_DIR)/tb_noop \
	     TB_CASE=tests/cases/noop.patch TB_CASE_TESTS=latency > $(CI_DIR)/tb_noop.log 2>&1; then \
	  echo "the case runner passed a harmless patch"; exit 1; \
	else \
	  echo "the case runner fails a harmless patch, as it must"; \
	fi
