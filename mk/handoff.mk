# ----------------------------------------------------------------------------
# handoff.mk : hand-off views of each level and their checks
# ----------------------------------------------------------------------------

HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_WORK      := $(HANDOFF_DIR)/work
HANDOFF_CASE_DIR  := $(HANDOFF_WORK)/cases
HANDOFF_CORNERS   := slow typ fast
HANDOFF_MODES     := func shift

# Worst slacks under the stand-alone constraints must match the level's own
# to a picosecond. Paths to output ports may lose up to the clock's early to
# late spread at the reference register, a credit that no number carries.
HANDOFF_TOLERANCE := 0.001

# The top reads the partition through the partition's hand-off views
HANDOFF_BLOCK_dlp_top := dlp_part

# Layout of each level: its final database
HANDOFF_SRC_dlp_part   := $(BUILD)/dlp_part
HANDOFF_STAGE_dlp_part := eco
HANDOFF_SRC_dlp_top    := $(BUILD)/dlp_top
HANDOFF_STAGE_dlp_top  := eco
handoff_layout          = $(HANDOFF_SRC_$1)/$(HANDOFF_STAGE_$1).$2

# Liberty of a level, mode and corner. Functional views keep their release 1.0 names.
handoff_lib        = $(HANDOFF_DIR)/$1/$1_$(if $(filter shift,$2),shift_)$3.lib
handoff_block_lefs = $(foreach block,$(HANDOFF_BLOCK_$1),$(HANDOFF_DIR)/$(block)/$(block).lef)
handoff_block_libs = $(foreach block,$(HANDOFF_BLOCK_$1),$(call handoff_lib,$(block),$2,$3))

# Run one layout session into its log, with its run time
define handoff_session
	@echo "[handoff $1] $2"
	@mkdir -p $(@D) $(HANDOFF_WORK)/$1
	@start=$$EPOCHREALTIME; \
	if ! $3 > $(HANDOFF_WORK)/$1/$2.log 2>&1; then \
	  tail -n 20 $(HANDOFF_WORK)/$1/$2.log; echo "[handoff $1] $2 failed, see $(HANDOFF_WORK)/$1/$2.log"; exit 1; \
	fi; \
	awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "%-18s %6.1f s\n", "$2", end - start }' \
	  > $(HANDOFF_WORK)/$1/$2.time
endef

# ============================================================================
# Views of one level
# ============================================================================

# The routed layout is read as files and never as a flow target, so that the
# hand-off starts no stage. Its signature reruns the views after a new layout.
define handoff_level_rules
HANDOFF_LAYOUT_$1 := $(call handoff_layout,$1,odb) $(call handoff_layout,$1,def) $(call handoff_layout,$1,v) \
                     $(HANDOFF_SRC_$1)/final.gds

HANDOFF_LIBS_$1   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                       $(call handoff_lib,$1,$(mode),$(corner))))
HANDOFF_VIEWS_$1  := $(addprefix $(HANDOFF_DIR)/$1/,$1.gds $1.lef $1.v $1_power.v \
                       $(foreach corner,$(HANDOFF_CORNERS),$1_$(corner).spef) \
                       $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$1_$(mode)_$(corner).sdc))) \
                     $$(HANDOFF_LIBS_$1)

$(HANDOFF_WORK)/$1/layout.sig: FORCE
	@mkdir -p $$(@D)
	@for file in $$(HANDOFF_LAYOUT_$1); do \
	  test -f $$$$file || { echo "[handoff $1] no $$$$file: the level must be laid out first"; exit 1; }; \
	done
	@sha256sum $$(HANDOFF_LAYOUT_$1) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(HANDOFF_DIR)/$1/$1.gds: $(HANDOFF_WORK)/$1/layout.sig
	@mkdir -p $$(@D)
	cp $(HANDOFF_SRC_$1)/final.gds $$@

$(HANDOFF_DIR)/$1/$1.v: $(HANDOFF_WORK)/$1/layout.sig
	@mkdir -p $$(@D)
	cp $(call handoff_layout,$1,v) $$@

$(HANDOFF_DIR)/$1/$1.lef $(HANDOFF_DIR)/$1/$1_power.v &: $(HANDOFF_WORK)/$1/layout.sig \
    flow/handoff/views.tcl flow/common/settings.tcl
	$$(call handoff_session,$1,views,env LAYOUT_DB=$(call handoff_layout,$1,odb) LEF_FILE=$(HANDOFF_DIR)/$1/$1.lef \
	  NETLIST_FILE=$(HANDOFF_DIR)/$1/$1_power.v $$(PNR_CMD) flow/handoff/views.tcl)

# Each corner's parasitics, extracted as the flow's settings give them
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$1/$1_$(corner).spef): $(HANDOFF_DIR)/$1/$1_%.spef: \
    $(HANDOFF_WORK)/$1/layout.sig flow/handoff/spef.tcl flow/common/settings.tcl $(call handoff_block_lefs,$1)
	$$(call handoff_session,$1,spef_$$*,env CORNER=$$* LAYOUT_DB=$(call handoff_layout,$1,odb) SPEF_FILE=$$@ \
	  BLOCK_LEFS="$(call handoff_block_lefs,$1)" \
	  $$(PNR_CMD) flow/handoff/spef.tcl)
endef

# Timing view of one mode and corner, from that mode's stand-alone constraints
define handoff_liberty_rules
$(call handoff_lib,$1,$2,$3): $(HANDOFF_WORK)/$1/layout.sig $(HANDOFF_DIR)/$1/$1_$2_$3.sdc \
    $(HANDOFF_DIR)/$1/$1_$3.spef $(call handoff_block_libs,$1,$2,$3) flow/handoff/liberty.tcl flow/common/settings.tcl \
    flow/common/timing_view.tcl flow/common/view_checks.py
	@mkdir -p $(HANDOFF_WORK)/$1
	@grep -v '^ *set_driving_cell' $(HANDOFF_DIR)/$1/$1_$2_$3.sdc > $(HANDOFF_WORK)/$1/liberty_$2_$3.sdc
	$$(call handoff_session,$1,liberty_$2_$3,env DESIGN=$1 CORNER=$3 LAYOUT_DB=$(call handoff_layout,$1,odb) \
	  SPEF_FILE=$(HANDOFF_DIR)/$1/$1_$3.spef SDC_FILE=$(HANDOFF_WORK)/$1/liberty_$2_$3.sdc LIB_FILE=$$@ \
	  BLOCK_LIBS="$(call handoff_block_libs,$1,$2,$3)" $$(PNR_CMD) flow/handoff/liberty.tcl)
endef

# Stand-alone constraints of one mode and corner, the worst slacks under the
# level's own constraints, and a fresh session under the new file alone. A
# level's blocks are read through their views of the same mode.
define handoff_mode_rules
HANDOFF_ENV_$1_$2_$3 = env DESIGN=$1 CORNER=$3 NETLIST=$(HANDOFF_DIR)/$1/$1.v SPEF_FILE=$(HANDOFF_DIR)/$1/$1_$3.spef \
                       BLOCK_LEFS="$(call handoff_block_lefs,$1)" BLOCK_LIBS="$(call handoff_block_libs,$1,$2,$3)"

$(HANDOFF_DIR)/$1/$1_$2_$3.sdc $(HANDOFF_WORK)/$1/original_$2_$3.txt &: $(HANDOFF_DIR)/$1/$1.v \
    $(HANDOFF_DIR)/$1/$1_$3.spef constraints/$1/$2.sdc $(SDC_SHARED) $(call handoff_block_lefs,$1) \
    $(call handoff_block_libs,$1,$2,$3) flow/handoff/constraints.tcl flow/handoff/read_netlist.tcl flow/common/settings.tcl
	$$(call handoff_session,$1,sdc_$2_$3,$$(HANDOFF_ENV_$1_$2_$3) MODE=$2 SDC_FILE=constraints/$1/$2.sdc \
	  OUT_SDC=$(HANDOFF_DIR)/$1/$1_$2_$3.sdc RESULT_FILE=$(HANDOFF_WORK)/$1/original_$2_$3.txt TARGET=handoff \
	  $$(PNR_CMD) flow/handoff/constraints.tcl)

$(HANDOFF_WORK)/$1/handoff_$2_$3.txt: $(HANDOFF_DIR)/$1/$1_$2_$3.sdc $(HANDOFF_DIR)/$1/$1.v \
    $(HANDOFF_DIR)/$1/$1_$3.spef $(call handoff_block_lefs,$1) $(call handoff_block_libs,$1,$2,$3) \
    flow/handoff/timing.tcl flow/handoff/read_netlist.tcl
	$$(call handoff_session,$1,timing_$2_$3,$$(HANDOFF_ENV_$1_$2_$3) MODE=$2 SDC_FILE=$(HANDOFF_DIR)/$1/$1_$2_$3.sdc \
	  RESULT_FILE=$$@ $$(PNR_CMD) flow/handoff/timing.tcl)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level_rules,$(level))) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_mode_rules,$(level),$(mode),$(corner))) \
    $(eval $(call handoff_liberty_rules,$(level),$(mode),$(corner))))))

HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(HANDOFF_VIEWS_$(level)))

# ============================================================================
# Checks of the views
# ============================================================================

# Views of a level against each other: $1 level, $2 views folder
handoff_check = $(PYTHON) flow/handoff/check_views.py --level $1 --lef $2/$1.lef --netlist $2/$1.v \
  --power-netlist $2/$1_power.v --liberty $(foreach corner,$(HANDOFF_CORNERS),$2/$1_$(corner).lib) \
  --shift-liberty $(foreach corner,$(HANDOFF_CORNERS),$2/$1_shift_$(corner).lib) \
  --func-sdc constraints/$1/func.sdc --shift-sdc constraints/$1/shift.sdc \
  --def $(call handoff_layout,$1,def) --gds $2/$1.gds --config signoff/$1.toml

# Worst slacks under both constraints: $1 level, $2 sessions folder, $3 more options
handoff_compare = $(PYTHON) flow/handoff/compare_timing.py --level $1 --dir $2 \
  --tolerance $(HANDOFF_TOLERANCE) $3

.PHONY: handoff handoff-views $(foreach level,$(LEVELS),handoff-check-$(level) handoff-timing-$(level))

handoff-views: $(HANDOFF_VIEWS)

define handoff_check_rules
handoff-check-$1: $(HANDOFF_WORK)/$1/layout.sig flow/handoff/check_views.py $(HANDOFF_VIEWS_$1)
	$$(call run_check,$$(call handoff_check,$1,$(HANDOFF_DIR)/$1),$(HANDOFF_WORK)/$1/check.log)

handoff-timing-$1: flow/handoff/compare_timing.py $(foreach session,original handoff,$(foreach mode,$(HANDOFF_MODES),\
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$1/$(session)_$(mode)_$(corner).txt)))
	$$(call run_check,$$(call handoff_compare,$1,$(HANDOFF_WORK)/$1),$(HANDOFF_WORK)/$1/timing.log)
	@sed -n '/^Worst slack/,/CHECK/{/CHECK/!p}' $(HANDOFF_WORK)/$1/timing.log
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_check_rules,$(level))))

# Checksums are written once every check has passed
handoff: $(foreach level,$(LEVELS),handoff-check-$(level) handoff-timing-$(level))
	@cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)) > SHA256SUMS.part
	@mv -f $(HANDOFF_DIR)/SHA256SUMS.part $(HANDOFF_DIR)/SHA256SUMS
	@echo "[handoff] $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR), checksums in $(HANDOFF_DIR)/SHA256SUMS"
	@cat $(foreach level,$(LEVELS),$(HANDOFF_WORK)/$(level)/*.time) | \
	  awk '{ total += $$2 } END { printf "[handoff] %d sessions, %.0f s in all\n", NR, total }'

# ============================================================================
# Bad inputs of the checks
# ============================================================================

.PHONY: handoff-bad handoff-check-bad handoff-timing-bad

handoff-bad: handoff-check-bad handoff-timing-bad

# Partition views with one fault each
HANDOFF_VIEW_CASES := $(HANDOFF_CASE_DIR)/views
handoff_case        = $(call handoff_check,dlp_part,$(HANDOFF_VIEW_CASES)/$1)

handoff-check-bad: $(HANDOFF_VIEWS_dlp_part) tests/cases/handoff_views/make_case.py flow/handoff/check_views.py
	@$(PYTHON) tests/cases/handoff_views/make_case.py --level dlp_part --views $(HANDOFF_DIR)/dlp_part \
	  --out $(HANDOFF_VIEW_CASES)
	$(call expect_pass,$(call handoff_case,good),$(HANDOFF_VIEW_CASES)/good.log)
	$(call expect_fail,$(call handoff_case,pin_direction),$(HANDOFF_VIEW_CASES)/pin_direction.log,pins/netlist)
	$(call expect_fail,$(call handoff_case,pin_direction),$(HANDOFF_VIEW_CASES)/pin_liberty.log,pins/liberty/slow)
	$(call expect_fail,$(call handoff_case,no_supply),$(HANDOFF_VIEW_CASES)/no_supply.log,pins/supply)
	$(call expect_fail,$(call handoff_case,no_supply),$(HANDOFF_VIEW_CASES)/no_supply_cells.log,netlists)
	$(call expect_fail,$(call handoff_case,outline),$(HANDOFF_VIEW_CASES)/outline.log,outline)
	$(call expect_fail,$(call handoff_case,no_arcs),$(HANDOFF_VIEW_CASES)/no_arcs.log,arcs/typ)
	$(call expect_fail,$(call handoff_case,shift_clock),$(HANDOFF_VIEW_CASES)/shift_clock.log,clocks/shift_slow)
	$(call expect_fail,$(call handoff_case,no_shift_arcs),$(HANDOFF_VIEW_CASES)/no_shift_arcs.log,arcs/shift_fast)
	$(call expect_fail,$(call handoff_case,no_gds),$(HANDOFF_VIEW_CASES)/no_gds.log,views)

# Input budgets resolved 0.3 ns late, a comparison without its sessions, and
# the top's shift timing read through the partition's functional views
HANDOFF_SDC_CASE     := $(HANDOFF_CASE_DIR)/sdc_offset
HANDOFF_EMPTY_CASE   := $(HANDOFF_CASE_DIR)/no_sessions
HANDOFF_MODE_CASE    := $(HANDOFF_CASE_DIR)/shift_block_views
handoff_slow_compare  = $(call handoff_compare,dlp_part,$1,--modes func --corners slow)
handoff_mode_compare  = $(call handoff_compare,dlp_top,$1,--modes shift --corners slow)

handoff-timing-bad: $(HANDOFF_WORK)/dlp_part/original_func_slow.txt $(HANDOFF_WORK)/dlp_top/original_shift_slow.txt \
    $(call handoff_block_libs,dlp_top,func,slow) tests/cases/handoff_sdc_offset/make_case.py \
    flow/handoff/timing.tcl flow/handoff/compare_timing.py
	@$(PYTHON) tests/cases/handoff_sdc_offset/make_case.py --sdc $(HANDOFF_DIR)/dlp_part/dlp_part_func_slow.sdc \
	  --original $(HANDOFF_WORK)/dlp_part/original_func_slow.txt --out $(HANDOFF_SDC_CASE)
	@$(HANDOFF_ENV_dlp_part_func_slow) MODE=func SDC_FILE=$(HANDOFF_SDC_CASE)/dlp_part_func_slow.sdc \
	  RESULT_FILE=$(HANDOFF_SDC_CASE)/handoff_func_slow.txt $(PNR_CMD) flow/handoff/timing.tcl \
	  > $(HANDOFF_SDC_CASE)/timing.log 2>&1 || { tail -n 20 $(HANDOFF_SDC_CASE)/timing.log; exit 1; }
	$(call expect_fail,$(call handoff_slow_compare,$(HANDOFF_SDC_CASE)),$(HANDOFF_SDC_CASE)/compare.log,timing/func_slow)
	@rm -rf $(HANDOFF_EMPTY_CASE) && mkdir -p $(HANDOFF_EMPTY_CASE)
	$(call expect_fail,$(call handoff_slow_compare,$(HANDOFF_EMPTY_CASE)),$(HANDOFF_EMPTY_CASE)/compare.log,timing/func_slow)
	@rm -rf $(HANDOFF_MODE_CASE) && mkdir -p $(HANDOFF_MODE_CASE)
	@cp $(HANDOFF_WORK)/dlp_top/original_shift_slow.txt $(HANDOFF_MODE_CASE)/
	@$(HANDOFF_ENV_dlp_top_func_slow) MODE=shift SDC_FILE=$(HANDOFF_DIR)/dlp_top/dlp_top_shift_slow.sdc \
	  RESULT_FILE=$(HANDOFF_MODE_CASE)/handoff_shift_slow.txt $(PNR_CMD) flow/handoff/timing.tcl \
	  > $(HANDOFF_MODE_CASE)/timing.log 2>&1 || { tail -n 20 $(HANDOFF_MODE_CASE)/timing.log; exit 1; }
	$(call expect_fail,$(call handoff_mode_compare,$(HANDOFF_MODE_CASE)),$(HANDOFF_MODE_CASE)/compare.log,timing/shift_slow)
