# ----------------------------------------------------------------------------
# slots.mk : partition testbench at every FINDER_SLOTS value
# ----------------------------------------------------------------------------

# Uses the sources, flags and tb_runs of tb/part.mk and tb/tb.mk. Each value
# runs all eight tests; the summary lists every run that does not pass.

PART_SLOTS_BUILD ?= $(TB_BUILD)/part_slots

.PHONY: tb-part-slots

$(PART_SLOTS_BUILD)/slots%/Vdlp_part_tb: $(PART_SOURCES)
	@mkdir -p $(@D)
	verilator $(PART_VERILATOR_FLAGS) -DDLP_FINDER_SLOTS=$* -Mdir $(@D) $(PART_SOURCES) $(KIT_MODELS) \
	  > $(@D)/build.log 2>&1

tb-part-slots: $(foreach n,1 2 3 4,$(PART_SLOTS_BUILD)/slots$(n)/Vdlp_part_tb)
	$(call tb_runs,$(PART_SLOTS_BUILD)/slots1/Vdlp_part_tb,$(PART_SLOTS_BUILD)/runs/1,$(PART_RUNS),slots1_)
	$(call tb_runs,$(PART_SLOTS_BUILD)/slots2/Vdlp_part_tb,$(PART_SLOTS_BUILD)/runs/2,$(PART_RUNS),slots2_)
	$(call tb_runs,$(PART_SLOTS_BUILD)/slots3/Vdlp_part_tb,$(PART_SLOTS_BUILD)/runs/3,$(PART_RUNS),slots3_)
	$(call tb_runs,$(PART_SLOTS_BUILD)/slots4/Vdlp_part_tb,$(PART_SLOTS_BUILD)/runs/4,$(PART_RUNS),slots4_)
	@cat $(PART_SLOTS_BUILD)/runs/*/summary.txt > $(PART_SLOTS_BUILD)/summary.txt
	@! grep -v ' BENCH PASS$$' $(PART_SLOTS_BUILD)/summary.txt
