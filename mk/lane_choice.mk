# ----------------------------------------------------------------------------
# lane_choice.mk : lane choice against release 1.2 with eight lanes
# ----------------------------------------------------------------------------

# Uses RTL_FILES, TB_SOURCES, TB_RUNS, KIT_MODELS, VERILATOR_FLAGS and tb_runs
# from tb/tb.mk

LANE_CHOICE_BUILD := $(BUILD)/lane_choice
LANE_CHOICE_CHECK := checks/bench/lane_choice_count.sv
LANE_TRACE_TB     := checks/bench/lane_trace_tb.sv
LANE_TRACE_CASE   ?= tests/cases/lanes/lanes_near_full_ignored.patch
LANE_TRACE_FLAGS  := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TB_JOBS) \
                     --top-module dlp_lane_trace_tb -DFUNCTIONAL

.PHONY: lane-choice lane-trace lane-trace-case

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

# ============================================================================
# Directed trace and its bad input
# ============================================================================

# From reset with every lane in service, the trace must reach a nearly full
# writer queue and change the lane choice, and the counter must agree with
# the queue pointers
$(LANE_CHOICE_BUILD)/trace/Vdlp_lane_trace_tb: $(RTL_FILES) $(LANE_TRACE_TB) $(LANE_CHOICE_CHECK)
	@mkdir -p $(@D)
	verilator $(LANE_TRACE_FLAGS) -Mdir $(@D) $(RTL_FILES) $(LANE_TRACE_TB) $(LANE_CHOICE_CHECK) $(KIT_MODELS) > $(@D)/build.log 2>&1

lane-trace: $(LANE_CHOICE_BUILD)/trace/Vdlp_lane_trace_tb
	$(call tb_runs,$<,$(LANE_CHOICE_BUILD)/trace/runs,trace:1,)
	@grep -h '^FIGURE\|^- lane choice' $(LANE_CHOICE_BUILD)/trace/runs/trace.log
	@! grep -v ' BENCH PASS$$' $(LANE_CHOICE_BUILD)/trace/runs/summary.txt

# With the flag ignored, which is release 1.2's choice at eight lanes, the
# trace must overflow a writer's queue and fail. The RTL's assertions are left
# out, so that the testbench's own checks are the ones that fail.
LANE_TRACE_CASE_DIR := $(LANE_CHOICE_BUILD)/trace_case

lane-trace-case:
	@test -f "$(LANE_TRACE_CASE)" || { echo "lane-trace-case: LANE_TRACE_CASE names no patch file"; exit 1; }
	@rm -rf $(LANE_TRACE_CASE_DIR)
	@mkdir -p $(LANE_TRACE_CASE_DIR)
	@cp -r rtl $(LANE_TRACE_CASE_DIR)/rtl
	patch -s -p1 -d $(LANE_TRACE_CASE_DIR) < $(LANE_TRACE_CASE)
	verilator $(LANE_TRACE_FLAGS) --no-assert -Mdir $(LANE_TRACE_CASE_DIR)/verilator \
	  $(addprefix $(LANE_TRACE_CASE_DIR)/,$(RTL_FILES)) $(LANE_TRACE_TB) $(LANE_CHOICE_CHECK) $(KIT_MODELS) \
	  > $(LANE_TRACE_CASE_DIR)/build.log 2>&1
	$(call tb_runs,$(LANE_TRACE_CASE_DIR)/verilator/Vdlp_lane_trace_tb,$(LANE_TRACE_CASE_DIR)/runs,trace:1,)
	@grep -h '^FIGURE\|^- lane choice' $(LANE_TRACE_CASE_DIR)/runs/trace.log
	@! grep -v ' BENCH FAIL [0-9]* errors$$' $(LANE_TRACE_CASE_DIR)/runs/summary.txt
