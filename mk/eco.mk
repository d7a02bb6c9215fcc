# ----------------------------------------------------------------------------
# eco.mk : release 1.3 lane-enable change on a patched copy
# ----------------------------------------------------------------------------

# From release 2.0 the lane-enable change is part of rtl/, tb/ and model/, so
# rtl.patch no longer applies and the Makefile does not include this file.
# The change is built from release 1.3's commit (084c235), which also holds
# its sign-off configuration. The rules stay here, with flow/common/eco_map.py,
# flow/dlp_top/lanes.tcl and eco/lane_enable/, as the steps of the next
# metal-only change. The change's bench cases now patch rtl/ and run in
# ci-tb-cases (mk/ci.mk).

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
# Checks of the changed top
# ============================================================================

# The top after the lane-enable change of release 1.3, with the same targets
LANES_DEF := build/lanes/dlp_top/lanes.def
LANES_GDS := build/lanes/dlp_top/final.gds

.PHONY: check-lanes
check-lanes:
	@test -f $(LANES_DEF) -a -f $(LANES_GDS) || { echo "no $(LANES_DEF) or $(LANES_GDS)"; exit 1; }
	$(call run_check,$(call tcl_check,floorplan,dlp_top,$(LANES_DEF)),$(CHECK_DIR)/floorplan_lanes.log)
	$(call run_check,$(call tcl_check,utilization,dlp_top,$(LANES_DEF)),$(CHECK_DIR)/utilization_lanes.log)
	$(call run_check,$(call tcl_check,hold_area,dlp_top,$(LANES_DEF)),$(CHECK_DIR)/hold_lanes.log)
	$(call run_check,$(call gds_check,,dlp_top,$(LANES_GDS)),$(CHECK_DIR)/topmetal2_lanes.log)

# The top after the lane-enable change of release 1.3, in a folder of its own
.PHONY: check-flat-lanes
check-flat-lanes:
	$(MAKE) --no-print-directory check-flat-dlp_top FLAT_DIR=build/checks/flat_lanes \
	  FLAT_TOP_LAYOUT=build/lanes/dlp_top/lanes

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
