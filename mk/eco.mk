# ----------------------------------------------------------------------------
# eco.mk : release 1.3 lane-enable change on a patched copy
# ----------------------------------------------------------------------------

LANES_PATCHES := eco/lane_enable/rtl.patch $(wildcard eco/lane_enable/bench.patch)
LANES_DIR     := $(BUILD)/lanes
LANES_SRC     := $(LANES_DIR)/src
LANES_BASE    := $(shell find rtl tb model -type f 2>/dev/null | sort)

# ============================================================================
# Patched sources
# ============================================================================

# The base's rtl/, tb/ and model/ stay as they are; the change lives in a copy
.PHONY: lanes-src
lanes-src: $(LANES_SRC)/applied.txt

$(LANES_SRC)/applied.txt: $(LANES_PATCHES) $(LANES_BASE)
	@rm -rf $(LANES_SRC)
	@mkdir -p $(LANES_SRC)
	@cp -r rtl tb model $(LANES_SRC)/
	@for patch in $(LANES_PATCHES); do \
	  patch -p1 -s -d $(LANES_SRC) < $$patch || exit 1; \
	  echo "$$patch $$(sha256sum < $$patch | cut -c1-16)" >> $@.new; \
	done
	@mv $@.new $@
	@echo "[lanes] sources patched: $$(cut -d' ' -f1 $@ | tr '\n' ' ')"

# ============================================================================
# Changed RTL and its difference
# ============================================================================

LANES_TOP       := $(LANES_DIR)/dlp_top
LANES_RTL        = $(patsubst %,$(LANES_SRC)/%,$(RTL_dlp_top))
LANES_KINDS     := sg13g2_dfrbp_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_inv_1 \
                   sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_buf_2
LANES_REPEATERS := sg13g2_buf_8 sg13g2_buf_2

# The changed RTL synthesized as the base was, for the equivalence proof
$(LANES_TOP)/synth.sig: $(LANES_SRC)/applied.txt $(SDC_dlp_top) $(SDC_SHARED) $(SYNTH_SCRIPT) \
                        flow/common/settings.tcl $(filter %_slow.lib,$(VIEWS_dlp_top)) FORCE
	$(call signature,$(FINDER_SLOTS) $(BLACKBOXES_dlp_top) $(SYNTH_STAMP) $(shell cat $(LANES_SRC)/applied.txt 2>/dev/null))

$(LANES_TOP)/synth.v: $(LANES_TOP)/synth.sig
	$(call run_stage,synth,env DESIGN=dlp_top OUT_DIR=$(@D) THREADS=$(THREADS) \
	  RTL_FILES="$(LANES_RTL)" DEFINES="DLP_FINDER_SLOTS=$(FINDER_SLOTS)" \
	  BLACKBOXES="$(BLACKBOXES_dlp_top)" BLOCK_LIBS="$(filter %_slow.lib,$(VIEWS_dlp_top))" \
	  SDC_FILE=$(SDC_dlp_top) SDC_HELPER_DIR=$(SIGNOFF_HOME) $(SYNTH_CMD))

# Only what the base lacks, from the spare kinds
$(LANES_TOP)/difference.v: eco/lane_enable/difference.v $(DIFFERENCE_SCRIPT) flow/common/settings.tcl mk/eco.mk
	@mkdir -p $(@D)
	$(call run_stage,difference,env DESIGN=lanes_difference OUT_DIR=$(@D) THREADS=$(THREADS) \
	  RTL_FILES=eco/lane_enable/difference.v SPARE_KINDS="$(LANES_KINDS)" $(DIFFERENCE_CMD))

# ============================================================================
# Mapping onto the spares
# ============================================================================

LANES_MAP = $(PYTHON) flow/common/eco_map.py --lef $(KIT_LEFS) $(filter %.lef,$(VIEWS_dlp_top)) \
              --difference $(LANES_TOP)/difference.v --cuts eco/lane_enable/cuts.txt \
              --repeaters $(LANES_REPEATERS)

# Trial on the base with its clock tree, before it is frozen
.PHONY: lanes-trial
LANES_TRIAL_STAGE ?= cts
lanes-trial: $(LANES_TOP)/difference.v $(BUILD)/dlp_top/$(LANES_TRIAL_STAGE).def flow/common/eco_map.py eco/lane_enable/cuts.txt
	$(LANES_MAP) --def $(BUILD)/dlp_top/$(LANES_TRIAL_STAGE).def --trial --report $(LANES_TOP)/trial.txt
	@sed -n '1,/^repeated wires/p' $(LANES_TOP)/trial.txt

# The edits on the base's final database, from which its GDS is written
$(LANES_TOP)/edits.tcl: $(LANES_TOP)/difference.v $(BUILD)/dlp_top/eco.def flow/common/eco_map.py eco/lane_enable/cuts.txt
	$(LANES_MAP) --def $(BUILD)/dlp_top/eco.def --edits $@ --report $(LANES_TOP)/map.txt

# ============================================================================
# Layout
# ============================================================================

$(LANES_TOP)/lanes.odb: $(LANES_TOP)/edits.tcl $(BUILD)/dlp_top/eco.odb flow/dlp_top/lanes.tcl \
                        flow/dlp_top/setup.tcl $(FLOW_LOAD) $(VIEWS_dlp_top)
	@cp $(BUILD)/dlp_top/eco.odb $(@D)/base.odb
	$(call run_stage,lanes,env DESIGN=dlp_top BUILD_DIR=$(@D) SDC_FILE=$(SDC_dlp_top) BLOCK_DIR=$(BLOCK_dlp_top) \
	  EDITS=$(LANES_TOP)/edits.tcl BASE_DIR=$(BUILD)/dlp_top $(PNR_CMD) flow/dlp_top/lanes.tcl)
	@$(ROUTE_OVERFLOW) $(@D)/lanes.log > $(@D)/groute.overflow.txt
	@cat $(@D)/lanes.checks.txt

$(LANES_TOP)/final.gds: $(LANES_TOP)/lanes.odb flow/common/gds.py $(filter %.gds,$(GDS_dlp_top))
	$(call run_stage,gds,$(KLAYOUT) -zz -rd def=$(@D)/lanes.def -rd out=$@ -rd top=dlp_top \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(KIT_LEFS) $(filter %.lef,$(VIEWS_dlp_top))" \
	  -rd cells="$(GDS_dlp_top)" -r flow/common/gds.py)

.PHONY: lanes-synth lanes-layout lanes
lanes-synth:  $(LANES_TOP)/synth.v
lanes-layout: $(LANES_TOP)/final.gds
lanes:        lanes-synth lanes-layout

# ============================================================================
# Sign-off and change list
# ============================================================================

.PHONY: signoff-dlp_top_lanes
signoff-dlp_top_lanes:
	signoff run signoff/dlp_top_lanes.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dlp_top_lanes

# Layers whose shapes differ from the base's GDS
$(LANES_TOP)/masks.txt: $(LANES_TOP)/final.gds $(BUILD)/dlp_top/final.gds flow/handoff/mask_layers.py
	$(KLAYOUT) -zz -rd base_gds=$(BUILD)/dlp_top/final.gds -rd changed_gds=$(LANES_TOP)/final.gds \
	  -rd out=$@ -r flow/handoff/mask_layers.py

# The change list goes with the hand-off views. Its frozen figures come from
# a run of the sign-off command's frozen check alone, in a folder of its own.
$(LANES_TOP)/frozen/report.json: $(LANES_TOP)/lanes.odb $(BUILD)/dlp_top/eco.odb signoff/dlp_top_lanes.toml
	signoff run signoff/dlp_top_lanes.toml --only frozen --out $(LANES_TOP)/frozen > $(LANES_TOP)/frozen.log 2>&1 || \
	  { tail -n 10 $(LANES_TOP)/frozen.log; exit 1; }
	@grep -q '^PASS  frozen' $(LANES_TOP)/frozen.log || { tail -n 10 $(LANES_TOP)/frozen.log; exit 1; }

$(HANDOFF_DIR)/dlp_top/change_list.txt: $(LANES_TOP)/masks.txt $(LANES_TOP)/lanes.odb flow/handoff/change_list.py \
                                        $(LANES_TOP)/frozen/report.json
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff/change_list.py --map $(LANES_TOP)/map.txt --nets $(LANES_TOP)/lanes.nets.txt \
	  --hold $(LANES_TOP)/lanes.hold.txt --diodes $(LANES_TOP)/lanes.diodes.txt --masks $(LANES_TOP)/masks.txt \
	  --signoff $(LANES_TOP)/frozen/report.json --out $@

handoff: $(HANDOFF_DIR)/dlp_top/change_list.txt

# ============================================================================
# Bench cases on the changed sources
# ============================================================================

# The changed bench built on the changed RTL with the patch LANES_CASE
# applied as well must end every run of LANES_CASE_TESTS with BENCH FAIL.
# The RTL's assertions are left out, as in tb-case.
LANES_CASE       ?=
LANES_CASE_TESTS ?= random
LANES_CASE_DIR   := $(LANES_DIR)/case

.PHONY: tb-lanes-case tb-lanes-cases
tb-lanes-case: $(LANES_SRC)/applied.txt
	@test -f "$(LANES_CASE)" || { echo "tb-lanes-case: LANES_CASE names no patch file"; exit 1; }
	@rm -rf $(LANES_CASE_DIR)
	@mkdir -p $(LANES_CASE_DIR)
	@cp -r $(LANES_SRC)/rtl $(LANES_SRC)/tb $(LANES_SRC)/model $(LANES_CASE_DIR)/
	patch -s -p1 -d $(LANES_CASE_DIR) < $(LANES_CASE)
	verilator $(VERILATOR_FLAGS) --no-assert -Mdir $(LANES_CASE_DIR)/verilator \
	  $(addprefix $(LANES_CASE_DIR)/,$(RTL_FILES) $(TB_FILES)) $(KIT_MODELS) > $(LANES_CASE_DIR)/build.log 2>&1
	$(call tb_runs,$(LANES_CASE_DIR)/verilator/Vdlp_tb,$(LANES_CASE_DIR)/runs,$(foreach test,$(LANES_CASE_TESTS),$(test):$(TB_SEED_$(test))),)
	@! grep -v ' BENCH FAIL [0-9]* errors$$' $(LANES_CASE_DIR)/runs/summary.txt

# Each review case of the lane-enable change, seen to fail
tb-lanes-cases:
	$(MAKE) --no-print-directory tb-lanes-case LANES_DIR=$(LANES_DIR)/near_full_ignored \
	  LANES_SRC=$(LANES_SRC) LANES_CASE=tests/cases/lanes/lanes_near_full_ignored.patch LANES_CASE_TESTS=truncation
	$(MAKE) --no-print-directory tb-lanes-case LANES_DIR=$(LANES_DIR)/near_full_at_eight \
	  LANES_SRC=$(LANES_SRC) LANES_CASE=tests/cases/lanes/lanes_near_full_at_eight.patch LANES_CASE_TESTS=truncation
	$(MAKE) --no-print-directory tb-lanes-case LANES_DIR=$(LANES_DIR)/disabled_lane_chosen \
	  LANES_SRC=$(LANES_SRC) LANES_CASE=tests/cases/lanes/lanes_disabled_lane_chosen.patch LANES_CASE_TESTS=skew
	$(MAKE) --no-print-directory tb-lanes-case LANES_DIR=$(LANES_DIR)/near_full_as_disabled \
	  LANES_SRC=$(LANES_SRC) LANES_CASE=tests/cases/lanes/lanes_near_full_as_disabled.patch LANES_CASE_TESTS=random
	$(MAKE) --no-print-directory tb-lanes-case LANES_DIR=$(LANES_DIR)/zero_write_accepted \
	  LANES_SRC=$(LANES_SRC) LANES_CASE=tests/cases/lanes/lanes_zero_write_accepted.patch LANES_CASE_TESTS=registers
	$(MAKE) --no-print-directory tb-lanes-case LANES_DIR=$(LANES_DIR)/enable_late \
	  LANES_SRC=$(LANES_SRC) LANES_CASE=tests/cases/lanes/lanes_enable_late.patch LANES_CASE_TESTS=random

# The ECO's front sign-off checks read the changed copy
ci-front-dlp_top_lanes: $(LANES_SRC)/applied.txt

# ============================================================================
# Pictures
# ============================================================================

# The base top with its spares, and the ECO's top with the spares it took and
# its nets. Marks need ImageMagick's magick.
$(LANES_TOP)/route.png: $(LANES_TOP)/lanes.odb flow/common/picture.tcl
	@echo "[lanes] routed picture"
	@env QT_QPA_PLATFORM=offscreen BLOCK_LEFS="$(filter %.lef,$(VIEWS_dlp_top))" DEF_FILE=$(LANES_TOP)/lanes.def \
	  PICTURE=$@ $(OPENROAD) -no_init -exit flow/common/picture.tcl > $(LANES_TOP)/route_picture.log 2>&1

$(LANES_TOP)/base_spares.png: $(BUILD)/dlp_top/route.png flow/common/picture_marks.py
	$(PYTHON) flow/common/picture_marks.py --def $(BUILD)/dlp_top/eco.def --picture $< --out $@

$(LANES_TOP)/lanes_marked.png: $(LANES_TOP)/route.png $(LANES_TOP)/map.txt flow/common/picture_marks.py
	@grep -E '^eco_lanes|_repeat_[0-9]+$$' $(LANES_TOP)/lanes.nets.txt > $(LANES_TOP)/lanes.new_nets.txt
	$(PYTHON) flow/common/picture_marks.py --def $(LANES_TOP)/lanes.def --picture $< --out $@ \
	  --used $(LANES_TOP)/map.txt --nets $(LANES_TOP)/lanes.new_nets.txt

# The band of the marked ECO top, the lower 42% of the die, and the
# partition with its spares
$(LANES_TOP)/lanes_band.png: $(LANES_TOP)/lanes_marked.png
	magick $< -gravity south -crop 100%x42%+0+0 +repage $@

$(BUILD)/dlp_part/spares.png: $(BUILD)/dlp_part/route.png flow/common/picture_marks.py
	$(PYTHON) flow/common/picture_marks.py --def $(BUILD)/dlp_part/eco.def --picture $< --out $@

.PHONY: picture-lanes
picture-lanes: $(LANES_TOP)/base_spares.png $(LANES_TOP)/lanes_marked.png $(LANES_TOP)/lanes_band.png \
               $(BUILD)/dlp_part/spares.png
