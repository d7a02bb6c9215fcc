# ----------------------------------------------------------------------------
# slots.mk : partition testbench at every FINDER_SLOTS value
# ----------------------------------------------------------------------------

# Uses the sources, flags and tb_runs of tb/part.mk and tb/tb.mk. Each value
# runs all eight tests; the summary lists every run that does not pass. The
# value 4 is the RTL's default, so its runs are those of tb-part-run, and
# every run of that build must say so.

PART_SLOTS_BUILD ?= $(TB_BUILD)/part_slots
PART_SLOTS_OWN   := 1 2 3

.PHONY: tb-part-slots

$(PART_SLOTS_BUILD)/slots%/Vdlp_part_tb: $(PART_SOURCES)
	@mkdir -p $(@D)
	verilator $(PART_VERILATOR_FLAGS) -DDLP_FINDER_SLOTS=$* -Mdir $(@D) $(PART_SOURCES) $(KIT_MODELS) \
	  > $(@D)/build.log 2>&1

tb-part-slots: $(foreach n,$(PART_SLOTS_OWN),$(PART_SLOTS_BUILD)/slots$(n)/Vdlp_part_tb) $(TB_PART_BUILD)/runs/summary.txt
	$(call tb_runs,$(PART_SLOTS_BUILD)/slots1/Vdlp_part_tb,$(PART_SLOTS_BUILD)/runs/1,$(PART_RUNS),slots1_)
	$(call tb_runs,$(PART_SLOTS_BUILD)/slots2/Vdlp_part_tb,$(PART_SLOTS_BUILD)/runs/2,$(PART_RUNS),slots2_)
	$(call tb_runs,$(PART_SLOTS_BUILD)/slots3/Vdlp_part_tb,$(PART_SLOTS_BUILD)/runs/3,$(PART_RUNS),slots3_)
	@for test in $(PART_TESTS); do \
	  grep -q 'FINDER_SLOTS 4$$' $(TB_PART_BUILD)/runs/$$test.log || \
	    { echo "tb-part-slots: $(TB_PART_BUILD)/runs/$$test.log is not a FINDER_SLOTS 4 run"; exit 1; }; \
	done
	@mkdir -p $(PART_SLOTS_BUILD)/runs/4
	@sed 's/^/slots4_/' $(TB_PART_BUILD)/runs/summary.txt > $(PART_SLOTS_BUILD)/runs/4/summary.txt
	@cat $(PART_SLOTS_BUILD)/runs/4/summary.txt
	@cat $(foreach n,1 2 3 4,$(PART_SLOTS_BUILD)/runs/$(n)/summary.txt) > $(PART_SLOTS_BUILD)/summary.txt
	@! grep -v ' BENCH PASS$$' $(PART_SLOTS_BUILD)/summary.txt
