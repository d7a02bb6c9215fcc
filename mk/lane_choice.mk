# ----------------------------------------------------------------------------
# lane_choice.mk : lane choice against release 1.2 with eight lanes
# ----------------------------------------------------------------------------

# Uses RTL_FILES, TB_SOURCES, TB_RUNS, KIT_MODELS, VERILATOR_FLAGS and tb_runs
# from tb/tb.mk

LANE_CHOICE_BUILD := $(BUILD)/lane_choice
LANE_CHOICE_CHECK := checks/bench/lane_choice_count.sv

.PHONY: lane-choice

# ============================================================================
# Twelve bench runs with the counter bound in
# ============================================================================

# The sign-off's bench may not reach inside the design, so the counter is
# built into a bench of its own here and not into the design's bench files.
# Every run must pass and print its count.
$(LANE_CHOICE_BUILD)/bench/Vdlp_tb: $(TB_SOURCES) $(LANE_CHOICE_CHECK)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -Mdir $(@D) $(TB_SOURCES) $(LANE_CHOICE_CHECK) $(KIT_MODELS) > $(@D)/build.log 2>&1

LANE_CHOICE_FIELDS := s/^- lane choice: \([0-9]*\) of \([0-9]*\) crossings with eight lanes enabled \(from reset\|after a lane was out of service\) found a nearly full writer queue, \([0-9]*\) went otherwise than in release 1.2.*/\1 \2 \4/p

# Each run's counts from reset and after a lane was out of service: nearly
# full, crossings and changed choices
lane-choice: $(LANE_CHOICE_BUILD)/bench/Vdlp_tb
	$(call tb_runs,$<,$(LANE_CHOICE_BUILD)/runs,$(TB_RUNS),)
	@printf "%-14s %-24s %-24s\n" run "from reset" "after a lane was off"
	@for run in $(TB_RUNS); do \
	  test=$${run%%:*}; log=$(LANE_CHOICE_BUILD)/runs/$$test.log; \
	  counts=$$(sed -n '$(LANE_CHOICE_FIELDS)' $$log | tr '\n' ' '); \
	  set -- $$counts; \
	  if [ $$# -ne 6 ]; then echo "$$test: lane choice lines missing or unread"; exit 1; fi; \
	  printf "%-14s %-24s %-24s\n" $$test "$$1 of $$2, $$3 changed" "$$4 of $$5, $$6 changed"; \
	done
	@! grep -v ' BENCH PASS$$' $(LANE_CHOICE_BUILD)/runs/summary.txt
