# ----------------------------------------------------------------------------
# store_release.mk : ring slot freed while a lost crossing counts
# ----------------------------------------------------------------------------

# Uses KIT_MODELS and TB_JOBS from tb/tb.mk

STORE_RELEASE_DIR   := $(BUILD)/checks/store_release
STORE_RELEASE_TB    := checks/bench/store_release_tb.sv
STORE_RELEASE_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TB_JOBS) \
                       --top-module store_release_tb -DFUNCTIONAL
STORE_RELEASE_CASE  := tests/cases/mutants/slot6_claim_strobe_high.patch

# One run: (folder, RTL files). A run that does not build or prints no
# verdict gives no PASS line, and so fails.
define store_release_run
	@rm -rf $(1) && mkdir -p $(1)
	verilator $(STORE_RELEASE_FLAGS) -Mdir $(1)/verilator $(2) $(STORE_RELEASE_TB) $(KIT_MODELS) > $(1)/build.log 2>&1
	timeout 120 $(1)/verilator/Vstore_release_tb > $(1)/run.log 2>&1 || true
	@grep -m 5 '^ERROR' $(1)/run.log || true
	@grep '^STORE RELEASE' $(1)/run.log || true
endef

.PHONY: check-store-release check-store-release-bad

check-store-release:
	$(call store_release_run,$(STORE_RELEASE_DIR)/rtl,$(RTL_dlp_part))
	@grep -q '^STORE RELEASE PASS' $(STORE_RELEASE_DIR)/rtl/run.log

# Ring slot 6 claimed without the count strobe, as partition mutant 29
check-store-release-bad:
	@rm -rf $(STORE_RELEASE_DIR)/bad_src && mkdir -p $(STORE_RELEASE_DIR)/bad_src
	@cp -r rtl $(STORE_RELEASE_DIR)/bad_src/
	patch -s -p1 -d $(STORE_RELEASE_DIR)/bad_src < $(STORE_RELEASE_CASE)
	$(call store_release_run,$(STORE_RELEASE_DIR)/bad,$(addprefix $(STORE_RELEASE_DIR)/bad_src/,$(RTL_dlp_part)))
	@if grep -q '^STORE RELEASE FAIL' $(STORE_RELEASE_DIR)/bad/run.log; then \
	  echo "check-store-release-bad: fails as it should"; \
	else \
	  echo "check-store-release-bad: ring slot 6 claimed without the strobe was not caught"; exit 1; \
	fi
