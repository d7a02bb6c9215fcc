# ----------------------------------------------------------------------------
# tb.mk : testbench builds and runs in Verilator
# ----------------------------------------------------------------------------

TB_BUILD      ?= build/tb
TB_JOBS       ?= 4
TB_PERIOD_NS  ?= 6.667
TB_RUN_ARGS   ?=
TB_TIMEOUT_S  ?= 120

# ============================================================================
# Sources
# ============================================================================

KIT_REF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS    := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

RTL_FILES     := rtl/common/dlp_pkg.sv \
                 $(filter-out rtl/common/dlp_pkg.sv,$(wildcard rtl/common/*.sv)) \
                 $(wildcard rtl/part/*.sv) \
                 $(wildcard rtl/top/*.sv)
TB_FILES      := model/dlp_model.sv tb/dlp_tb_pkg.sv tb/dlp_tb.sv
TB_SOURCES    := $(RTL_FILES) $(TB_FILES)

# ============================================================================
# Runs, each with its own seed and +period_ns last
# ============================================================================

# Sign-off allows twelve runs, so later tests join existing runs. The
# test-mode test ends its run and the scan shift test, which powers up in
# test mode, starts its own. A joined run takes its tests' seeds joined the
# same way.
TB_TESTS      := random boundary overflow+idle_steal masks truncation+backlog_bound latency+bursts \
                 skew+run_dry resets apb_resets shift_mode+first_packet \
                 registers+test_mode_reset workload
TB_SEED_random            := 1
TB_SEED_boundary          := 2
TB_SEED_overflow          := 3
TB_SEED_masks             := 4
TB_SEED_truncation        := 5
TB_SEED_latency           := 6
TB_SEED_skew              := 7
TB_SEED_resets            := 8
TB_SEED_apb_resets        := 9
TB_SEED_first_packet      := 10
TB_SEED_registers         := 11
TB_SEED_workload          := 12
TB_SEED_test_mode_reset   := 13
TB_SEED_run_dry           := 14
TB_SEED_shift_mode        := 15
TB_SEED_backlog_bound     := 16
TB_SEED_bursts            := 35
TB_SEED_idle_steal        := 17

tb_empty :=
tb_space := $(tb_empty) $(tb_empty)
tb_seed   = $(subst $(tb_space),+,$(foreach test,$(subst +, ,$(1)),$(TB_SEED_$(test))))

# Finder slot builds run the tests that do not depend on the sustained rate
TB_SLOT_TESTS := random boundary overflow latency skew

# The bench's checks of the clk_core edges shared with clk_link and clk_fe
# read signals inside dut, which sign-off's bench rules refuse, so only the
# builds here define DLP_TB_INTERNAL_CHECKS
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TB_JOBS) \
                   --top-module dlp_tb -DFUNCTIONAL -DDLP_TB_INTERNAL_CHECKS

# ============================================================================
# Verilator build and runs
# ============================================================================

.PHONY: tb-build tb-run tb-slots

$(TB_BUILD)/verilator/Vdlp_tb: $(TB_SOURCES)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -Mdir $(TB_BUILD)/verilator $(TB_SOURCES) $(KIT_MODELS)

tb-build: $(TB_BUILD)/verilator/Vdlp_tb

# Runs are name:seed pairs; a run passes when its last line is BENCH PASS,
# not counting the simulator's own trailer lines, which start with "- ".
# The fifth argument of tb_runs adds run options of the simulator.
TB_RUNS      := $(foreach test,$(TB_TESTS),$(test):$(call tb_seed,$(test)))
TB_SLOT_RUNS := $(foreach test,$(TB_SLOT_TESTS),$(test):$(call tb_seed,$(test)))

define tb_runs
	@mkdir -p $(2)
	@rm -f $(2)/summary.txt
	@for run in $(3); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(2)/$(4)$$test.log; \
	  start=$$(date +%s.%N); \
	  timeout $(TB_TIMEOUT_S) $(1) $(5) $(TB_RUN_ARGS) +test=$$test +seed=$$seed +period_ns=$(TB_PERIOD_NS) > $$log 2>&1 || true; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  seconds=$$(awk "BEGIN { printf \"%.2f\", $$end - $$start }"); \
	  printf '%-26s %-28s %8s s\n' "$(4)$$test" "$$verdict" "$$seconds"; \
	  echo "$(4)$$test $$seconds $$verdict" >> $(2)/summary.txt; \
	done
	@awk '{ total += $$2 } END { printf "total %.2f s\n", total }' $(2)/summary.txt
endef

tb-run: tb-build
	$(call tb_runs,$(TB_BUILD)/verilator/Vdlp_tb,$(TB_BUILD)/runs,$(TB_RUNS),)
	@! grep -v ' BENCH PASS$$' $(TB_BUILD)/runs/summary.txt

# Some tests alone, each with its own seed, for a quick rerun after an RTL
# change. By default the read arbitration, scan shift, backlog bound and burst
# tests.
TB_SELECT     ?= run_dry shift_mode backlog_bound bursts

.PHONY: tb-select

tb-select: tb-build
	$(call tb_runs,$(TB_BUILD)/verilator/Vdlp_tb,$(TB_BUILD)/select,$(foreach test,$(TB_SELECT),$(test):$(call tb_seed,$(test))),)
	@! grep -v ' BENCH PASS$$' $(TB_BUILD)/select/summary.txt

# ============================================================================
# Random start states
# ============================================================================

# Every run again from three random two-state starts and from all ones, as in
# the sign-off's gate-level runs, so that the power-up reset must clear every
# register that the bench can see
TB_START_RANDOM := +verilator+rand+reset+2 +verilator+seed+
TB_START_ONES   := +verilator+rand+reset+1

.PHONY: tb-random-start

tb-random-start: tb-build
	$(call tb_runs,$(TB_BUILD)/verilator/Vdlp_tb,$(TB_BUILD)/starts/1,$(TB_RUNS),start1_,$(TB_START_RANDOM)1)
	$(call tb_runs,$(TB_BUILD)/verilator/Vdlp_tb,$(TB_BUILD)/starts/2,$(TB_RUNS),start2_,$(TB_START_RANDOM)2)
	$(call tb_runs,$(TB_BUILD)/verilator/Vdlp_tb,$(TB_BUILD)/starts/3,$(TB_RUNS),start3_,$(TB_START_RANDOM)3)
	$(call tb_runs,$(TB_BUILD)/verilator/Vdlp_tb,$(TB_BUILD)/starts/ones,$(TB_RUNS),ones_,$(TB_START_ONES))
	@! grep -hv ' BENCH PASS$$' $(TB_BUILD)/starts/*/summary.txt

# ============================================================================
# Finder slot builds
# ============================================================================

$(TB_BUILD)/slots%/Vdlp_tb: $(TB_SOURCES)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -DDLP_FINDER_SLOTS=$* -Mdir $(TB_BUILD)/slots$* $(TB_SOURCES) $(KIT_MODELS)

tb-slots: $(foreach n,1 2 3 4,$(TB_BUILD)/slots$(n)/Vdlp_tb)
	$(call tb_runs,$(TB_BUILD)/slots1/Vdlp_tb,$(TB_BUILD)/slots_runs/1,$(TB_SLOT_RUNS),slots1_)
	$(call tb_runs,$(TB_BUILD)/slots2/Vdlp_tb,$(TB_BUILD)/slots_runs/2,$(TB_SLOT_RUNS),slots2_)
	$(call tb_runs,$(TB_BUILD)/slots3/Vdlp_tb,$(TB_BUILD)/slots_runs/3,$(TB_SLOT_RUNS),slots3_)
	$(call tb_runs,$(TB_BUILD)/slots4/Vdlp_tb,$(TB_BUILD)/slots_runs/4,$(TB_SLOT_RUNS),slots4_)
	@! grep -hv ' BENCH PASS$$' $(TB_BUILD)/slots_runs/*/summary.txt

# ============================================================================
# Bad inputs
# ============================================================================

# The bench built on a copy of the RTL with the patch TB_CASE applied must end
# every run of TB_CASE_TESTS with BENCH FAIL, so a bench check is seen to fail.
# The RTL's assertions are left out, as in the sign-off's mutant runs, so that
# the bench's own checks are the ones that fail.
TB_CASE       ?=
TB_CASE_TESTS ?= random
TB_CASE_DIR   := $(TB_BUILD)/case

.PHONY: tb-case

tb-case:
	@test -f "$(TB_CASE)" || { echo "tb-case: TB_CASE names no patch file"; exit 1; }
	@rm -rf $(TB_CASE_DIR)
	@mkdir -p $(TB_CASE_DIR)
	@cp -r rtl $(TB_CASE_DIR)/rtl
	patch -s -p1 -d $(TB_CASE_DIR) < $(TB_CASE)
	verilator $(VERILATOR_FLAGS) --no-assert -Mdir $(TB_CASE_DIR)/verilator \
	  $(addprefix $(TB_CASE_DIR)/,$(RTL_FILES)) $(TB_FILES) $(KIT_MODELS) > $(TB_CASE_DIR)/build.log 2>&1
	$(call tb_runs,$(TB_CASE_DIR)/verilator/Vdlp_tb,$(TB_CASE_DIR)/runs,$(foreach test,$(TB_CASE_TESTS),$(test):$(call tb_seed,$(test))),)
	@! grep -v ' BENCH FAIL [0-9]* errors$$' $(TB_CASE_DIR)/runs/summary.txt
