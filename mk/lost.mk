# ----------------------------------------------------------------------------
# lost.mk : ring slot hold runs of the top
# ----------------------------------------------------------------------------

LOST_BUILD     ?= build/lost
LOST_CROSSINGS ?= 20000
LOST_SEEDS     ?= 1 2 3 4 5 6 7 8 9 10
LOST_TIMEOUT_S ?= 300
LOST_CASE      ?= tests/cases/lost_half_rate_arbiter.patch

# Up to 14 clusters a crossing from reset, then loads above the rate
LOST_TESTS     := single skew split mixed after_burst port overload random_overload full

# Every lane stays in service, so the lane choice counter is bound in too
LOST_SOURCES   := $(RTL_FILES) tb/dlp_lost_tb.sv checks/bench/lane_choice_count.sv
LOST_FLAGS     := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TB_JOBS) \
                  --top-module dlp_lost_tb -DFUNCTIONAL

.PHONY: lost-run lost-case lost-dry-case

$(LOST_BUILD)/verilator/Vdlp_lost_tb: $(LOST_SOURCES)
	@mkdir -p $(@D)
	verilator $(LOST_FLAGS) -Mdir $(@D) $(LOST_SOURCES) $(KIT_MODELS) > $(LOST_BUILD)/build.log 2>&1

# ============================================================================
# Runs
# ============================================================================

# Every run must end in BENCH PASS: no crossing flagged lost, no LOST
# increment, and every ring slot released within 255 cycles of its claim.
# The table lists the worst hold and the longest refusal of each test, and
# the crossings that found a nearly full writer queue.
define lost_runs
	@mkdir -p $(2)
	@rm -f $(2)/summary.txt
	@for test in $(LOST_TESTS); do \
	  for seed in $(LOST_SEEDS); do \
	    log=$(2)/$$test.$$seed.log; \
	    timeout $(LOST_TIMEOUT_S) $(1) +test=$$test +seed=$$seed +crossings=$(LOST_CROSSINGS) > $$log 2>&1 || true; \
	    verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	    hold=$$(awk '/FIGURE worst_slot_hold_cycles/ { print $$3 }' $$log); \
	    refusal=$$(awk '/FIGURE worst_refusal_cycles/ { print $$3 }' $$log); \
	    near=$$(awk '/^- lane choice: .* from reset / { print $$4 }' $$log); \
	    echo "$$test $$seed $${hold:--} $${refusal:--} $${near:--} $$verdict" >> $(2)/summary.txt; \
	  done; \
	done
	@printf "%-16s %5s %12s %14s %10s %7s\n" test runs "worst hold" "worst refusal" "near full" failed
	@awk '{ if (!($$1 in hold) || $$3 > hold[$$1]) hold[$$1] = $$3; \
	        if (!($$1 in refusal) || $$4 > refusal[$$1]) refusal[$$1] = $$4; \
	        near[$$1] = ($$5 == "-" || near[$$1] == "-") ? "-" : near[$$1] + $$5; \
	        if ($$0 !~ / BENCH PASS$$/) failed[$$1]++; runs[$$1]++ } \
	      END { for (t in runs) printf "%-16s %5d %12s %14s %10s %7d\n", t, runs[t], hold[t], refusal[t], near[t], failed[t] }' \
	  $(2)/summary.txt | sort
endef

lost-run: $(LOST_BUILD)/verilator/Vdlp_lost_tb
	$(call lost_runs,$<,$(LOST_BUILD)/runs)
	@! grep -v ' BENCH PASS$$' $(LOST_BUILD)/runs/summary.txt
	@! awk '$$5 == "-" { print "lost-run: no lane choice count in", $$1, $$2; found = 1 } END { exit !found }' $(LOST_BUILD)/runs/summary.txt

# ============================================================================
# Bad input
# ============================================================================

# An arbiter that grants at most every other cycle cannot keep up with four
# reads a crossing at one port, so every sustained test must lose crossings.
LOST_CASE_DIR := $(LOST_BUILD)/case

lost-case: LOST_TESTS := single after_burst
lost-case: LOST_SEEDS := 1
lost-case:
	@test -f "$(LOST_CASE)" || { echo "lost-case: LOST_CASE names no patch file"; exit 1; }
	@rm -rf $(LOST_CASE_DIR)
	@mkdir -p $(LOST_CASE_DIR)
	@cp -r rtl $(LOST_CASE_DIR)/rtl
	patch -s -p1 -d $(LOST_CASE_DIR) < $(LOST_CASE)
	verilator $(LOST_FLAGS) --no-assert -Mdir $(LOST_CASE_DIR)/verilator \
	  $(addprefix $(LOST_CASE_DIR)/,$(RTL_FILES)) tb/dlp_lost_tb.sv $(KIT_MODELS) > $(LOST_CASE_DIR)/build.log 2>&1
	$(call lost_runs,$(LOST_CASE_DIR)/verilator/Vdlp_lost_tb,$(LOST_CASE_DIR)/runs)
	@! grep -v ' BENCH FAIL [0-9]* errors$$' $(LOST_CASE_DIR)/runs/summary.txt

# A writer that publishes a packet's header before its first cluster word
# lets packets run dry while no crossing is lost, so the lane monitor alone
# must fail these runs
lost-dry-case:
	$(MAKE) --no-print-directory lost-case LOST_CASE=tests/cases/start_on_header.patch LOST_BUILD=$(LOST_BUILD)/dry
