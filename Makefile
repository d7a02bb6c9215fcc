# ----------------------------------------------------------------------------
# Makefile : Rolleston-DLP synthesis, layout and checks
# ----------------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := flow

export PDK_ROOT    ?= /opt/pdk
export FLOW_HOME   ?= /opt/orfs/flow

# Synthesis reads a constraints file only below DESIGN_HOME, so shared pieces
# under constraints/ stay readable
export DESIGN_HOME := $(CURDIR)

BUILD         := build

# Speed grade that the layouts are built for (Rolleston-DLP Specification,
# section 16); the constraints read it, and each sign-off mode names its own
export DLP_GRADE ?= 175
FINDER_SLOTS  ?= 4
SIGNOFF_HOME  ?= /opt/signoff
OPENROAD      ?= openroad

-include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include mk/lost.mk
-include mk/lane_choice.mk
-include mk/test_mode.mk
-include mk/store_release.mk
-include tb/part.mk
-include mk/slots.mk
-include tools/sim.mk
-include mk/ci.mk
-include mk/datasheet.mk
-include mk/power.mk

# ============================================================================
# Sources
# ============================================================================

LEVELS            := dlp_part dlp_top

RTL_COMMON        := rtl/common/dlp_pkg.sv \
                     $(filter-out rtl/common/dlp_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_dlp_part      := $(RTL_COMMON) $(sort $(wildcard rtl/part/*.sv))
RTL_dlp_top       := $(RTL_dlp_part) $(sort $(wildcard rtl/top/*.sv))

SDC_SHARED        := $(wildcard constraints/*.sdc constraints/*.tcl)
SDC_dlp_part      := constraints/dlp_part/func.sdc
SDC_dlp_top       := constraints/dlp_top/func.sdc

# The top takes the routed partition as a hardened block
BLACKBOXES_dlp_top := dlp_part
BLOCK_dlp_top      := $(BUILD)/dlp_part
VIEWS_dlp_top      := $(BUILD)/dlp_part/dlp_part.lef \
                      $(BUILD)/dlp_part/dlp_part_slow.lib \
                      $(BUILD)/dlp_part/dlp_part_fast.lib

FLOW_LOAD         := flow/common/settings.tcl flow/common/load.tcl flow/common/util.tcl

# Kit views that the GDS merge reads
KIT_REF           := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR      := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LEFS          := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                     $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                     $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
KIT_GDS           := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                     $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
                     $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds
GDS_dlp_part      := $(KIT_GDS)
GDS_dlp_top       := $(KIT_GDS) $(BUILD)/dlp_part/final.gds
KLAYOUT           ?= klayout
PYTHON            ?= python3

# ============================================================================
# Stage signatures
# ============================================================================

# A signature holds the hashes of a stage's inputs, its settings and the tool
# version, and is rewritten only when they change, so a stage reruns on a
# change of content and never on a new date alone
define signature
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $1) grade $(DLP_GRADE)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Run one stage, with its log and run time in the level's build folder
define run_stage
	@echo "[$(notdir $(@D))] $1"
	@start=$$(date +%s); \
	if ! $2 > $(@D)/$1.log 2>&1; then \
	  tail -n 30 $(@D)/$1.log; echo "[$(notdir $(@D))] $1 failed, see $(@D)/$1.log"; exit 1; \
	fi; \
	echo "$1 $$(( $$(date +%s) - start )) s" >> $(@D)/times.txt
endef

FORCE:

# ============================================================================
# Stages of one level
# ============================================================================

define level_rules
$(BUILD)/$1/synth.sig: $(RTL_$1) $(SDC_$1) $(SDC_SHARED) $(SYNTH_SCRIPT) flow/common/settings.tcl \
                       $(filter %_slow.lib,$(VIEWS_$1)) FORCE
	$$(call signature,$(FINDER_SLOTS) $(BLACKBOXES_$1) $$(SYNTH_STAMP))

$(BUILD)/$1/synth.v: $(BUILD)/$1/synth.sig
	$$(call run_stage,synth,env DESIGN=$1 OUT_DIR=$$(@D) THREADS=$$(THREADS) \
	  RTL_FILES="$(RTL_$1)" DEFINES="DLP_FINDER_SLOTS=$(FINDER_SLOTS)" \
	  BLACKBOXES="$(BLACKBOXES_$1)" BLOCK_LIBS="$(filter %_slow.lib,$(VIEWS_$1))" \
	  SDC_FILE=$(SDC_$1) SDC_HELPER_DIR=$(SIGNOFF_HOME) $$(SYNTH_CMD))

$(BUILD)/$1/floorplan.sig: $(BUILD)/$1/synth.v $(SDC_$1) $(SDC_SHARED) $(FLOW_LOAD) flow/common/scan.tcl \
                           flow/common/tracks.tcl flow/$1/setup.tcl flow/$1/floorplan.tcl $(VIEWS_$1) FORCE
	$$(call signature,$$(PNR_STAMP))

$(BUILD)/$1/floorplan.odb: $(BUILD)/$1/floorplan.sig
	$$(call run_stage,floorplan,$$(PNR_ENV_$1) $$(PNR_CMD) flow/$1/floorplan.tcl)

$(BUILD)/$1/pdn.sig: $(BUILD)/$1/floorplan.odb $(SDC_$1) $(SDC_SHARED) $(FLOW_LOAD) \
                     flow/$1/setup.tcl flow/$1/pdn.tcl $(VIEWS_$1) FORCE
	$$(call signature,$$(PNR_STAMP))

$(BUILD)/$1/pdn.odb: $(BUILD)/$1/pdn.sig
	$$(call run_stage,pdn,$$(PNR_ENV_$1) $$(PNR_CMD) flow/$1/pdn.tcl)

$(BUILD)/$1/place.sig: $(BUILD)/$1/pdn.odb $(SDC_$1) $(SDC_SHARED) $(FLOW_LOAD) flow/common/scan.tcl \
                       flow/common/report.tcl flow/common/clock.tcl flow/common/spares.tcl \
                       flow/$1/setup.tcl flow/$1/place.tcl \
                       $(VIEWS_$1) FORCE
	$$(call signature,$$(PNR_STAMP))

$(BUILD)/$1/place.odb: $(BUILD)/$1/place.sig
	$$(call run_stage,place,$$(PNR_ENV_$1) $$(PNR_CMD) flow/$1/place.tcl)
	@cat $$(@D)/place.summary.txt

$(BUILD)/$1/cts.sig: $(BUILD)/$1/place.odb $(SDC_$1) $(SDC_SHARED) $(FLOW_LOAD) flow/common/report.tcl \
                     flow/common/clock.tcl flow/common/repair.tcl flow/$1/setup.tcl flow/$1/clock.tcl \
                     $(wildcard constraints/$1/*.sdc) $(VIEWS_$1) FORCE
	$$(call signature,$$(PNR_STAMP))

$(BUILD)/$1/cts.odb: $(BUILD)/$1/cts.sig
	$$(call run_stage,clock,$$(PNR_ENV_$1) $$(PNR_CMD) flow/$1/clock.tcl)
	@cat $$(@D)/clock.summary.txt
	$$(call run_stage,cts,$$(PNR_ENV_$1) $$(PNR_CMD) flow/common/repair.tcl)
	@tail -n 20 $$(@D)/cts.summary.txt

$(BUILD)/$1/groute.odb: $(BUILD)/$1/cts.odb flow/common/groute.tcl flow/$1/setup.tcl
	$$(call run_stage,groute,$$(PNR_ENV_$1) $$(PNR_CMD) flow/common/groute.tcl)
	@$$(ROUTE_OVERFLOW) $$(@D)/groute.log > $$(@D)/groute.overflow.txt
	@echo "[$1] gcell edges over their tracks: $$$$(cat $$(@D)/groute.overflow.txt)"

# Detailed routing starts only from a global route without overflow
$(BUILD)/$1/route.odb: $(BUILD)/$1/groute.odb flow/common/droute.tcl flow/$1/setup.tcl
	@test "$$$$(cat $$(@D)/groute.overflow.txt)" = 0 || \
	  { echo "[$1] global route overflows, see $$(@D)/groute.congestion.rpt"; exit 1; }
	$$(call run_stage,route,$$(PNR_ENV_$1) $$(PNR_CMD) flow/common/droute.tcl)
	@cat $$(@D)/route.checks.txt

$(BUILD)/$1/eco.odb: $(BUILD)/$1/route.odb flow/common/eco.tcl flow/$1/eco.tcl
	$$(call run_stage,eco,$$(PNR_ENV_$1) $$(PNR_CMD) flow/$1/eco.tcl)
	@tail -n 20 $$(@D)/eco.summary.txt

$(BUILD)/$1/final.gds: $(BUILD)/$1/eco.odb flow/common/gds.py $(filter %.gds,$(GDS_$1))
	$$(call run_stage,gds,$(KLAYOUT) -zz -rd def=$$(@D)/eco.def -rd out=$$@ -rd top=$1 \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(KIT_LEFS) $(filter %.lef,$(VIEWS_$1))" \
	  -rd cells="$(GDS_$1)" -r flow/common/gds.py)

# Views of the routed level, one corner a session, from constraints without
# the driving cells
$(BUILD)/$1/$1.lef $(BUILD)/$1/$1_slow.lib $(BUILD)/$1/$1_typ.lib $(BUILD)/$1/$1_fast.lib &: \
    $(BUILD)/$1/eco.odb $(SDC_$1) flow/common/abstract.tcl flow/common/timing_view.tcl flow/common/view_checks.py
	@grep -v '^ *set_driving_cell' $(SDC_$1) > $$(@D)/abstract.sdc
	$$(call run_stage,abstract_slow,$$(ABSTRACT_ENV_$1) CORNER=slow $$(PNR_CMD) flow/common/abstract.tcl)
	$$(call run_stage,abstract_typ,$$(ABSTRACT_ENV_$1) CORNER=typ $$(PNR_CMD) flow/common/abstract.tcl)
	$$(call run_stage,abstract_fast,$$(ABSTRACT_ENV_$1) CORNER=fast $$(PNR_CMD) flow/common/abstract.tcl)

$(BUILD)/$1/place.png: $(BUILD)/$1/place.odb flow/common/picture.tcl
	@echo "[$1] picture"
	@env QT_QPA_PLATFORM=offscreen BLOCK_LEFS="$(filter %.lef,$(VIEWS_$1))" DEF_FILE=$$(@D)/place.def \
	  PICTURE=$$@ $(OPENROAD) -no_init -exit flow/common/picture.tcl > $$(@D)/picture.log 2>&1

$(BUILD)/$1/route.png: $(BUILD)/$1/eco.odb flow/common/picture.tcl
	@echo "[$1] routed picture"
	@env QT_QPA_PLATFORM=offscreen BLOCK_LEFS="$(filter %.lef,$(VIEWS_$1))" DEF_FILE=$$(@D)/eco.def \
	  PICTURE=$$@ $(OPENROAD) -no_init -exit flow/common/picture.tcl > $$(@D)/route_picture.log 2>&1

# Setup slack histogram and failing endpoints by unit of a saved stage
$(BUILD)/$1/%.slack.txt: $(BUILD)/$1/%.odb flow/common/slack_profile.tcl
	@$$(PNR_ENV_$1) STAGE=$$* $$(PNR_CMD) flow/common/slack_profile.tcl > $$(@D)/$$*.slack.log 2>&1 || \
	  { tail -n 20 $$(@D)/$$*.slack.log; exit 1; }
	@cat $$@

PNR_ENV_$1      = env DESIGN=$1 BUILD_DIR=$(BUILD)/$1 SDC_FILE=$(SDC_$1) BLOCK_DIR=$(BLOCK_$1)
ABSTRACT_ENV_$1 = env BUILD_DIR=$(BUILD)/$1 SDC_FILE=$(BUILD)/$1/abstract.sdc DESIGN=$1 INPUT_DB=eco

.PHONY: synth-$1 floorplan-$1 pdn-$1 place-$1 cts-$1 groute-$1 route-$1 eco-$1 gds-$1 views-$1 \
        picture-$1 layout-$1
synth-$1:     $(BUILD)/$1/synth.v
floorplan-$1: $(BUILD)/$1/floorplan.odb
pdn-$1:       $(BUILD)/$1/pdn.odb
place-$1:     $(BUILD)/$1/place.odb
cts-$1:       $(BUILD)/$1/cts.odb
groute-$1:    $(BUILD)/$1/groute.odb
route-$1:     $(BUILD)/$1/route.odb
eco-$1:       $(BUILD)/$1/eco.odb
gds-$1:       $(BUILD)/$1/final.gds
views-$1:     $(BUILD)/$1/$1.lef
picture-$1:   $(BUILD)/$1/place.png $(BUILD)/$1/route.png
layout-$1:    gds-$1
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ============================================================================
# Flow
# ============================================================================

.PHONY: flow layout ci-flow pictures finder-slots clean-flow

# The partition goes first, since the top is built on its routed views
flow: layout

layout: gds-dlp_part views-dlp_part gds-dlp_top

pictures: picture-dlp_part picture-dlp_top

# Both levels from a clean build through detailed routing and GDS, then the
# gate on the routed results. Items listed in signoff/pending are let through.
ci-flow:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))
	$(MAKE) eco-dlp_part views-dlp_part eco-dlp_top gds-dlp_part gds-dlp_top pictures
	$(PYTHON) flow/common/gate.py --pending signoff/pending \
	  $(foreach level,$(LEVELS),--level $(level)=$(BUILD)/$(level)) --stage eco

# Logic cells of the partition at each FINDER_SLOTS value, first synthesis
SLOTS_DIR := $(BUILD)/dlp_part/finder_slots
finder-slots: $(foreach slots,1 2 3 4,$(SLOTS_DIR)/$(slots)/synth.v)
	@printf "%-13s %8s %8s %10s %14s\n" FINDER_SLOTS logic buffers registers logic_area_um2 > $(SLOTS_DIR)/cells.txt
	@for slots in 1 2 3 4; do \
	  awk -v slots=$$slots '{value[$$1] = $$2} END {printf "%-13s %8s %8s %10s %14s\n", slots, \
	    value["logic"], value["buffers"], value["registers"], value["logic_area_um2"]}' \
	    $(SLOTS_DIR)/$$slots/cells.txt >> $(SLOTS_DIR)/cells.txt; \
	done
	@cat $(SLOTS_DIR)/cells.txt

.PRECIOUS: $(SLOTS_DIR)/%/synth.sig
$(SLOTS_DIR)/%/synth.sig: $(RTL_dlp_part) $(SDC_dlp_part) $(SDC_SHARED) $(SYNTH_SCRIPT) flow/common/settings.tcl FORCE
	$(call signature,$* $(SYNTH_STAMP))

$(SLOTS_DIR)/%/synth.v: $(SLOTS_DIR)/%/synth.sig
	$(call run_stage,synth,env DESIGN=dlp_part OUT_DIR=$(@D) THREADS=$(THREADS) \
	  RTL_FILES="$(RTL_dlp_part)" DEFINES="DLP_FINDER_SLOTS=$*" BLACKBOXES="" BLOCK_LIBS="" \
	  SDC_FILE=$(SDC_dlp_part) SDC_HELPER_DIR=$(SIGNOFF_HOME) $(SYNTH_CMD))

clean-flow:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

# ============================================================================
# Hand-off views
# ============================================================================

-include mk/handoff.mk

# ============================================================================
# Sign-off
# ============================================================================

# Every level from its RTL to GDS, the sign-off command on each configuration
# (partitions first), then the project's own checks of what the command does
# not measure, with the bad inputs of those that CI leaves out. One layout of
# each level is judged against the limits of both speed grades.
SIGNOFF_JOBS    ?= 8
# --record writes the runs' figures to runs/signoff.csv, --release applies the
# release bars
SIGNOFF_FLAGS   ?=
SIGNOFF_CONFIGS := dlp_part dlp_part_175 dlp_top dlp_top_175
SIGNOFF_CHECKS  ?= check-floorplan check-layout flat-checks check-view check-scan-sim check-xprop equiv \
                   handoff handoff-bad

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_CONFIGS))

signoff: layout
	$(MAKE) -k --no-print-directory $(addprefix signoff-,$(SIGNOFF_CONFIGS)) $(SIGNOFF_CHECKS)

$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*

-include checks/checks.mk
