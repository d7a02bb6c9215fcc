# -----------------------------------------------------------------------------
# eqcheck.mk : equivalence of each level's last netlist with its RTL
# -----------------------------------------------------------------------------

EQ_DIR        ?= build/eqcheck
EQ_THREADS    ?= 4
EQ_WALL_S     ?= 1800
EQ_KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_CELL_LIB   := $(EQ_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQ_SRAM_LIB    = $(EQ_KIT)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib

# Stages of the flow, latest first; the first netlist found is proved
EQ_STAGES     := eco place synth
eq_netlist     = $(firstword $(wildcard $(foreach stage,$(EQ_STAGES),build/$(1)/$(stage).v)))

# ------------------------------------------------------------------ Levels --
EQ_CLOCKS_dlp_part     := clk_core clk_fe
EQ_RESETS_dlp_part     := rst_core_n rst_fe_n
EQ_LIBS_dlp_part       := $(EQ_CELL_LIB) $(call EQ_SRAM_LIB,RM_IHPSG13_2P_256x32_c2_bm_bist)
EQ_BLACKBOXES_dlp_part :=

# The hardened partition stays a box at the top, compared at its pins
EQ_CLOCKS_dlp_top      := clk_core pclk
EQ_RESETS_dlp_top      := rst_n presetn
EQ_LIBS_dlp_top        := $(EQ_CELL_LIB) $(call EQ_SRAM_LIB,RM_IHPSG13_2P_256x16_c2_bm_bist) \
                          $(call EQ_SRAM_LIB,RM_IHPSG13_2P_256x32_c2_bm_bist)
EQ_BLACKBOXES_dlp_top  := dlp_part

# ----------------------------------------------------------------- Targets --
.PHONY: equiv equiv-dlp_part equiv-dlp_top

equiv: equiv-dlp_part equiv-dlp_top

equiv-dlp_part equiv-dlp_top: equiv-%:
	@test -n "$(call eq_netlist,$*)" || { echo "$*: no netlist under build/$*"; exit 1; }
	EQ_CLOCKS="$(EQ_CLOCKS_$*)" EQ_RESETS="$(EQ_RESETS_$*)" EQ_LIBS="$(EQ_LIBS_$*)" EQ_BLACKBOXES="$(EQ_BLACKBOXES_$*)" \
	EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) \
	  tools/eqcheck/prove.sh $* $(call eq_netlist,$*) $(EQ_DIR)/$*

# ---------------------------------------------------------------- Releases --
# Each level's synthesized netlist against the RTL of a release, with library
# clock gates taken as the enables of their registers. The partition's
# function is release 1.0's. The top's is release 1.3's with its lane-enable
# change, which release 2.0 folds into the RTL, the read arbitration of
# release 2.2, the start rule of release 2.3, the start on words in hand and
# rank of release 2.4, the rank floor and release queue of release 2.5 and the
# reads of packets on idle lanes of release 2.6, so its reference is release
# 1.3's RTL with the six patches applied in turn.
EQ_RELEASE          ?= bfb9294
EQ_RELEASE_dlp_part ?= $(EQ_RELEASE)
EQ_RELEASE_dlp_top  ?= 084c235
EQ_PATCH_dlp_top    ?= eco/lane_enable/rtl.patch checks/equiv/read_arbitration.patch checks/equiv/start_hold.patch checks/equiv/start_in_hand.patch checks/equiv/release_queue.patch \
                       checks/equiv/idle_lane_reads.patch

.PHONY: equiv-release equiv-release-dlp_part equiv-release-dlp_top

equiv-release: equiv-release-dlp_part equiv-release-dlp_top

# The synthesized netlists are read as files, never as flow targets, so that
# a proof starts no synthesis
equiv-release-dlp_part equiv-release-dlp_top: equiv-release-%:
	@test -f build/$*/synth.v || { echo "$*: no build/$*/synth.v"; exit 1; }
	EQ_CLOCKS="$(EQ_CLOCKS_$*)" EQ_RESETS="$(EQ_RESETS_$*)" EQ_LIBS="$(EQ_LIBS_$*)" EQ_BLACKBOXES="$(EQ_BLACKBOXES_$*)" \
	EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) \
	  tools/eqcheck/prove_release.sh $* $(EQ_RELEASE_$*) build/$*/synth.v $(EQ_DIR)/release_$* $(EQ_PATCH_$*)

# A partition netlist whose first clock gate never opens must fail
.PHONY: equiv-release-bad

equiv-release-bad:
	@test -f build/dlp_part/synth.v || { echo "dlp_part: no build/dlp_part/synth.v"; exit 1; }
	@mkdir -p $(EQ_DIR)/release_bad
	awk '/sg13g2_slgcp_1/ {gate = 1} gate && /\.GATE\(/ && !done {sub(/\.GATE\([^)]*\)/, ".GATE(1'"'"'b0)"); done = 1} {print}' \
	  build/dlp_part/synth.v > $(EQ_DIR)/release_bad/synth.v
	@grep -q "GATE(1'b0)" $(EQ_DIR)/release_bad/synth.v
	@if EQ_CLOCKS="$(EQ_CLOCKS_dlp_part)" EQ_RESETS="$(EQ_RESETS_dlp_part)" EQ_LIBS="$(EQ_LIBS_dlp_part)" EQ_BLACKBOXES="" \
	    EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) \
	    tools/eqcheck/prove_release.sh dlp_part $(EQ_RELEASE) $(EQ_DIR)/release_bad/synth.v $(EQ_DIR)/release_bad/work; then \
	  echo "equiv-release-bad: a closed gate was proved equal"; exit 1; \
	else echo "equiv-release-bad: failed as expected"; fi

# ----------------------------------------------------------------- Mutants --
# Prover of checks/mutants.mk: a mutated RTL copy against the RTL, from reset
MUTSEQ_WALL_S     ?= 300
MUTSEQ_LIBS       := $(EQ_CELL_LIB) $(call EQ_SRAM_LIB,RM_IHPSG13_2P_256x16_c2_bm_bist) \
                     $(call EQ_SRAM_LIB,RM_IHPSG13_2P_256x32_c2_bm_bist)
MUTSEQ_PROVER     := tools/eqcheck/prove_mutant.sh
MUTSEQ_PROVER_ENV  = EQ_LIBS="$(MUTSEQ_LIBS)" EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(MUTSEQ_WALL_S)
