# ----------------------------------------------------------------------------
# part.mk : partition testbench builds and runs in Verilator
# ----------------------------------------------------------------------------

# Uses KIT_MODELS, TB_BUILD, TB_JOBS and tb_runs from tb/tb.mk

TB_PART_BUILD := $(TB_BUILD)/part

# ============================================================================
# Sources
# ============================================================================

PART_RTL_FILES := rtl/common/dlp_pkg.sv \
                  $(filter-out rtl/common/dlp_pkg.sv,$(wildcard rtl/common/*.sv)) \
                  $(wildcard rtl/part/*.sv)
PART_TB_FILES  := model/dlp_model.sv tb/part/dlp_part_tb_pkg.sv tb/part/dlp_part_tb.sv
PART_SOURCES   := $(PART_RTL_FILES) $(PART_TB_FILES)

# ============================================================================
# Runs, each with its own seed; the seed also sets part_id
# ============================================================================

PART_TESTS          := random boundary lost masks counters reads resets workload
PART_SEED_random    := 1
PART_SEED_boundary  := 2
PART_SEED_lost      := 3
PART_SEED_masks     := 4
PART_SEED_counters  := 5
PART_SEED_reads     := 6
PART_SEED_resets    := 7
PART_SEED_workload  := 8

PART_RUNS := $(foreach test,$(PART_TESTS),$(test):$(PART_SEED_$(test)))

PART_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TB_JOBS) \
                        --top-module dlp_part_tb -DFUNCTIONAL

# ============================================================================
# Verilator build and runs
# ============================================================================

.PHONY: tb-part-build tb-part-run tb-part-case

$(TB_PART_BUILD)/verilator/Vdlp_part_tb: $(PART_SOURCES)
	@mkdir -p $(@D)
	verilator $(PART_VERILATOR_FLAGS) -Mdir $(TB_PART_BUILD)/verilator $(PART_SOURCES) $(KIT_MODELS)

tb-part-build: $(TB_PART_BUILD)/verilator/Vdlp_part_tb

# The runs' summary is a file, so that tb-part-slots takes these runs as its
# FINDER_SLOTS 4 value and does not run them again
$(TB_PART_BUILD)/runs/summary.txt: $(TB_PART_BUILD)/verilator/Vdlp_part_tb
	$(call tb_runs,$<,$(TB_PART_BUILD)/runs,$(PART_RUNS),)

tb-part-run: $(TB_PART_BUILD)/runs/summary.txt
	@! grep -v ' BENCH PASS$$' $<

# ============================================================================
# Bad inputs
# ============================================================================

# As tb-case in tb/tb.mk, for the partition bench: the patch TB_CASE on a
# copy of the RTL must end every run of TB_CASE_TESTS with BENCH FAIL
PART_CASE_DIR := $(TB_PART_BUILD)/case

tb-part-case:
	@test -f "$(TB_CASE)" || { echo "tb-part-case: TB_CASE names no patch file"; exit 1; }
	@rm -rf $(PART_CASE_DIR)
	@mkdir -p $(PART_CASE_DIR)
	@cp -r rtl $(PART_CASE_DIR)/rtl
	patch -s -p1 -d $(PART_CASE_DIR) < $(TB_CASE)
	verilator $(PART_VERILATOR_FLAGS) --no-assert -Mdir $(PART_CASE_DIR)/verilator \
	  $(addprefix $(PART_CASE_DIR)/,$(PART_RTL_FILES)) $(PART_TB_FILES) $(KIT_MODELS) > $(PART_CASE_DIR)/build.log 2>&1
	$(call tb_runs,$(PART_CASE_DIR)/verilator/Vdlp_part_tb,$(PART_CASE_DIR)/runs,$(foreach test,$(TB_CASE_TESTS),$(test):$(PART_SEED_$(test))),)
	@! grep -v ' BENCH FAIL [0-9]* errors$$' $(PART_CASE_DIR)/runs/summary.txt
