# ----------------------------------------------------------------------------
# sim.mk : scan shift and reset runs of the routed netlists
# ----------------------------------------------------------------------------

-include tools/gatesim.mk

SIM_DIR       ?= build/checks/sim
SIM_TIMEOUT_S ?= 300
SIM_LEVELS    := dlp_part dlp_top

# ============================================================================
# Models and netlists
# ============================================================================

SIM_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS    := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
SIM_SOURCES   := -DFUNCTIONAL $(SIM_MODELS) \
                 $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# A top run reads the partition's netlist for its four blocks
SIM_NETLISTS_dlp_part := build/dlp_part/eco.v
SIM_NETLISTS_dlp_top  := build/dlp_top/eco.v build/dlp_part/eco.v
SIM_REPORTS_dlp_part  := dlp_part=build/dlp_part/scan_chains.txt
SIM_REPORTS_dlp_top   := dlp_top=build/dlp_top/scan_chains.txt dlp_part=build/dlp_part/scan_chains.txt

# Control outputs that no reset run may leave unknown. lane_data counts,
# because it is 0 while lane_valid is low. scan_out is left out, because in
# functional mode it shows the last scan flop, which need not be reset.
SIM_CONTROL_dlp_part  := cnt_valid cnt_lost cnt_crc_valid rd_rvalid cfg_rvalid fe_clk
SIM_CONTROL_dlp_top   := lane_valid lane_clk lane_data fe_clk pready pslverr

# ============================================================================
# One run: (kind, output folder, level, netlists, RTL files if not the level's)
# ============================================================================

sim_bench = $(if $(filter scan,$(1)),scan_tb,xprop_tb)
sim_mode  = $(if $(filter xprop_rtl,$(1)),$(GATESIM_RTL),$(GATESIM_NETLIST))

sim_run = env PYTHON=$(PYTHON) TIMEOUT_S=$(SIM_TIMEOUT_S) MODELS="$(SIM_MODELS)" SIM_FILES="$(SIM_SOURCES)" \
            NETLISTS="$(4)" REPORTS="$(SIM_REPORTS_$(3))" RTL_FILES="$(or $(5),$(RTL_$(3)))" \
            CONTROL="$(SIM_CONTROL_$(3))" \
            SIM_COMMAND="$(call gatesim,$(call sim_mode,$(1)),$(2)/bench.f,$(call sim_bench,$(1)),$(2))" \
            bash checks/sim/run.sh $(1) $(2) $(3)

# ============================================================================
# Scan shift and reset runs of each level
# ============================================================================

.PHONY: check-scan-sim check-xprop check-scan-sim-bad check-xprop-bad

# Every level runs, whatever the one before it gave
check-scan-sim:
	@status=0; \
	$(foreach level,$(SIM_LEVELS),$(call sim_run,scan,$(SIM_DIR)/$(level)/scan,$(level),$(SIM_NETLISTS_$(level))) || status=1;) \
	exit $$status

check-xprop:
	@status=0; \
	$(foreach level,$(SIM_LEVELS),$(call sim_run,xprop,$(SIM_DIR)/$(level)/xprop,$(level),$(SIM_NETLISTS_$(level))) || status=1;) \
	$(foreach level,$(SIM_LEVELS),$(call sim_run,xprop_rtl,$(SIM_DIR)/$(level)/xprop_rtl,$(level),) || status=1;) \
	exit $$status

$(addprefix check-scan-sim-,$(SIM_LEVELS)): check-scan-sim-%:
	@$(call sim_run,scan,$(SIM_DIR)/$*/scan,$*,$(SIM_NETLISTS_$*))

$(addprefix check-xprop-,$(SIM_LEVELS)): check-xprop-%:
	@$(call sim_run,xprop,$(SIM_DIR)/$*/xprop,$*,$(SIM_NETLISTS_$*))

$(addprefix check-xprop-rtl-,$(SIM_LEVELS)): check-xprop-rtl-%:
	@$(call sim_run,xprop_rtl,$(SIM_DIR)/$*/xprop_rtl,$*,)

# ============================================================================
# Faulty netlists, each of which must fail its check
# ============================================================================

SIM_SCAN_CASES  := part_swap part_lockup part_held top_held part_capture top_apb
SIM_XPROP_CASES := part_no_reset top_no_reset rtl_no_reset

sim_case_level    = $(if $(filter top_% rtl_%,$(1)),dlp_top,dlp_part)
sim_case_netlists = $(SIM_DIR)/bad/$(1)/eco.v $(if $(filter top_%,$(1)),$(wordlist 2,9,$(SIM_NETLISTS_dlp_top)))
sim_case_kind     = $(if $(filter rtl_%,$(2)),xprop_rtl,$(1))
sim_case_input    = $(if $(filter rtl_%,$(1)),$(SIM_RTL_CASE)/dlp_link_side.sv,$(SIM_DIR)/bad/$(1)/eco.v)

$(SIM_DIR)/bad/%/eco.v: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) tests/cases/sim_bad_netlists.py $* $(firstword $(SIM_NETLISTS_$(call sim_case_level,$*))) $@ \
	  --models $(SIM_MODELS) --blocks $(wordlist 2,9,$(SIM_NETLISTS_$(call sim_case_level,$*)))

# The RTL case runs the top's RTL with a patched link side
SIM_RTL_CASE := $(SIM_DIR)/bad/rtl_no_reset
SIM_RTL_BAD   = $(patsubst rtl/top/dlp_link_side.sv,$(SIM_RTL_CASE)/dlp_link_side.sv,$(RTL_dlp_top))

$(SIM_RTL_CASE)/dlp_link_side.sv: rtl/top/dlp_link_side.sv tests/cases/sim_rtl_no_reset.sed FORCE
	@mkdir -p $(@D)
	@sed -f tests/cases/sim_rtl_no_reset.sed $< > $@
	@! cmp -s $< $@ || { echo "rtl_no_reset: the patch no longer changes $<"; exit 1; }

# What each faulty netlist must bring up in its logs
SIM_EXPECT_part_swap     := scan_out[0]: fed from scan_in[1]
SIM_EXPECT_part_lockup   := is not gated by the clock of
SIM_EXPECT_part_held     := scan_out[1]: bit
SIM_EXPECT_top_held      := scan_out[3]: bit
SIM_EXPECT_part_capture  := scan_out[0]: bit
SIM_EXPECT_top_apb       := scan_out[0]: bit
SIM_EXPECT_part_no_reset := unknown: cnt_crc_valid
SIM_EXPECT_top_no_reset  := unknown: lane_valid[0]
SIM_EXPECT_rtl_no_reset  := unknown: lane_valid[0]

# A case passes here when its check fails on the fault that it carries
define sim_bad_case
.PHONY: check-$(1)-bad-$(2)
check-$(1)-bad-$(2): $(call sim_case_input,$(2))
	@if $$(call sim_run,$(3),$(SIM_DIR)/bad/$(2)/$(3),$(call sim_case_level,$(2)),$(call sim_case_netlists,$(2)),$$(SIM_RTL_BAD)); then \
	  echo "$(2): the check passed a faulty netlist"; exit 1; \
	fi
	@grep -qF "$(SIM_EXPECT_$(2))" $(SIM_DIR)/bad/$(2)/$(3)/*.log || \
	  { echo "$(2): the check failed, but not on its fault ($(SIM_EXPECT_$(2)))"; exit 1; }
	@echo "$(2): failed as it must"
endef

$(foreach case,$(SIM_SCAN_CASES),$(eval $(call sim_bad_case,scan-sim,$(case),scan)))
$(foreach case,$(SIM_XPROP_CASES),$(eval $(call sim_bad_case,xprop,$(case),$(call sim_case_kind,xprop,$(case)))))

check-scan-sim-bad: $(addprefix check-scan-sim-bad-,$(SIM_SCAN_CASES))

check-xprop-bad: $(addprefix check-xprop-bad-,$(SIM_XPROP_CASES))
