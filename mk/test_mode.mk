# ----------------------------------------------------------------------------
# test_mode.mk : domain resets in test mode, on the RTL
# ----------------------------------------------------------------------------

TEST_MODE_DIR   := $(BUILD)/checks/test_mode
TEST_MODE_TB    := checks/sim/test_mode_reset_tb.sv
TEST_MODE_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
                   --top-module test_mode_reset_tb -DFUNCTIONAL
TEST_MODE_CASE  := tests/cases/mutants/part_reset_bypass_inverted.patch

# One run: (folder, RTL files). A run that does not build or prints no
# verdict gives no PASS line, and so fails.
define test_mode_run
	@rm -rf $(1) && mkdir -p $(1)
	verilator $(TEST_MODE_FLAGS) -Mdir $(1)/verilator $(2) $(TEST_MODE_TB) $(KIT_MODELS) > $(1)/build.log 2>&1
	timeout 120 $(1)/verilator/Vtest_mode_reset_tb > $(1)/run.log 2>&1 || true
	@grep -m 5 '^ERROR' $(1)/run.log || true
	@grep '^TEST MODE RESET' $(1)/run.log || true
endef

.PHONY: check-test-mode-reset check-test-mode-reset-bad

check-test-mode-reset:
	$(call test_mode_run,$(TEST_MODE_DIR)/rtl,$(RTL_dlp_top))
	@grep -q '^TEST MODE RESET PASS' $(TEST_MODE_DIR)/rtl/run.log

# The RTL with the partitions' test-mode reset inverted, mutant 12 of the
# top's draw, which the bench's test_mode_reset test also fails at the ports
check-test-mode-reset-bad:
	@rm -rf $(TEST_MODE_DIR)/bad_src && mkdir -p $(TEST_MODE_DIR)/bad_src
	@cp -r rtl $(TEST_MODE_DIR)/bad_src/
	patch -s -p1 -d $(TEST_MODE_DIR)/bad_src < $(TEST_MODE_CASE)
	$(call test_mode_run,$(TEST_MODE_DIR)/bad,$(addprefix $(TEST_MODE_DIR)/bad_src/,$(RTL_dlp_top)))
	@if grep -q '^TEST MODE RESET FAIL' $(TEST_MODE_DIR)/bad/run.log; then \
	  echo "check-test-mode-reset-bad: fails as it should"; \
	else \
	  echo "check-test-mode-reset-bad: the inverted reset bypass was not caught"; exit 1; \
	fi
