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
FINDER_SLOTS  ?= 4
SIGNOFF_HOME  ?= /opt/signoff
OPENROAD      ?= openroad

-include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include tools/sim.mk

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

# The top takes the placed partition as a hardened block
BLACKBOXES_dlp_top := dlp_part
BLOCK_dlp_top      := $(BUILD)/dlp_part
VIEWS_dlp_top      := $(BUILD)/dlp_part/dlp_part.lef \
                      $(BUILD)/dlp_part/dlp_part_slow.lib \
                      $(BUILD)/dlp_part/dlp_part_fast.lib

FLOW_LOAD         := flow/common/settings.tcl flow/common/load.tcl flow/common/util.tcl

# ============================================================================
# Stage signatures
# ============================================================================

# A signature holds the hashes of a stage's inputs, its settings and the tool
# version, and is rewritten only when they change, so a stage reruns on a
# change of content and never on a new date alone
define signature
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $1)'; } > $@.new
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
                       flow/common/report.tcl flow/$1/setup.tcl flow/$1/place.tcl $(VIEWS_$1) FORCE
	$$(call signature,$$(PNR_STAMP))

$(BUILD)/$1/place.odb: $(BUILD)/$1/place.sig
	$$(call run_stage,place,$$(PNR_ENV_$1) $$(PNR_CMD) flow/$1/place.tcl)
	@cat $$(@D)/place.summary.txt

# Views of the placed level, one corner a session, from constraints without
# the driving cells
$(BUILD)/$1/abstract.sig: $(BUILD)/$1/place.odb $(SDC_$1) $(SDC_SHARED) flow/common/settings.tcl \
                          flow/common/util.tcl flow/common/abstract.tcl FORCE
	$$(call signature,$$(PNR_STAMP))

$(BUILD)/$1/$1.lef $(BUILD)/$1/$1_slow.lib $(BUILD)/$1/$1_typ.lib $(BUILD)/$1/$1_fast.lib &: $(BUILD)/$1/abstract.sig
	@grep -v '^ *set_driving_cell' $(SDC_$1) > $$(@D)/abstract.sdc
	$$(call run_stage,abstract_slow,$$(ABSTRACT_ENV_$1) CORNER=slow $$(PNR_CMD) flow/common/abstract.tcl)
	$$(call run_stage,abstract_typ,$$(ABSTRACT_ENV_$1) CORNER=typ $$(PNR_CMD) flow/common/abstract.tcl)
	$$(call run_stage,abstract_fast,$$(ABSTRACT_ENV_$1) CORNER=fast $$(PNR_CMD) flow/common/abstract.tcl)

$(BUILD)/$1/place.png: $(BUILD)/$1/place.odb flow/common/picture.tcl
	@echo "[$1] picture"
	@env QT_QPA_PLATFORM=offscreen BLOCK_LEFS="$(filter %.lef,$(VIEWS_$1))" DEF_FILE=$$(@D)/place.def \
	  PICTURE=$$@ $(OPENROAD) -no_init -exit flow/common/picture.tcl > $$(@D)/picture.log 2>&1

PNR_ENV_$1      = env BUILD_DIR=$(BUILD)/$1 SDC_FILE=$(SDC_$1) BLOCK_DIR=$(BLOCK_$1)
ABSTRACT_ENV_$1 = env BUILD_DIR=$(BUILD)/$1 SDC_FILE=$(BUILD)/$1/abstract.sdc DESIGN=$1

.PHONY: synth-$1 floorplan-$1 pdn-$1 place-$1 abstract-$1 picture-$1
synth-$1:     $(BUILD)/$1/synth.v
floorplan-$1: $(BUILD)/$1/floorplan.odb
pdn-$1:       $(BUILD)/$1/pdn.odb
place-$1:     $(BUILD)/$1/place.odb
abstract-$1:  $(BUILD)/$1/$1.lef
picture-$1:   $(BUILD)/$1/place.png
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ============================================================================
# Flow
# ============================================================================

.PHONY: flow ci-flow pictures finder-slots clean-flow

# The partition goes first, since the top reads its placed views
flow: place-dlp_part abstract-dlp_part place-dlp_top

pictures: picture-dlp_part picture-dlp_top

# Both levels from a clean build, with their pictures and slack summaries
ci-flow:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))
	$(MAKE) flow pictures
	@for level in $(LEVELS); do echo "== $$level"; cat $(BUILD)/$$level/place.summary.txt; done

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
# Continuous integration
# ============================================================================

.PHONY: ci
ci: ci-flow $(CI_TARGETS)
