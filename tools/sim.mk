# ----------------------------------------------------------------------------
# sim.mk : testbench runs in the Poppy simulator
# ----------------------------------------------------------------------------

# Uses KIT_MODELS, TB_SOURCES, TB_RUNS, TB_BUILD and TB_PERIOD_NS from tb/tb.mk

POPPY         ?= poppy
POPPY_THREADS ?= 4
POPPY_BUILD   := $(TB_BUILD)/poppy

POPPY_RANDOM_STARTS := 1 2 3
POPPY_RESET_RUNS    := $(filter resets:% apb_resets:% shift_mode+first_packet:%,$(TB_RUNS))

.PHONY: sim-bench sim-bench-random-start

$(POPPY_BUILD)/files.f: $(TB_SOURCES) tb/tb.mk tools/sim.mk
	@mkdir -p $(POPPY_BUILD)
	@printf '%s\n' -DFUNCTIONAL $(KIT_MODELS) $(TB_SOURCES) > $@

# Four-state runs; a run passes when its last line is BENCH PASS. A joined
# run gives the simulator its first seed.
sim-bench: $(POPPY_BUILD)/files.f
	@rm -f $(POPPY_BUILD)/summary.txt
	@for run in $(TB_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(POPPY_BUILD)/$$test.log; \
	  start=$$(date +%s.%N); \
	  timeout $(TB_TIMEOUT_S) $(POPPY) sim -f $(POPPY_BUILD)/files.f --top dlp_tb --threads $(POPPY_THREADS) --seed $${seed%%+*} \
	    +test=$$test +seed=$$seed +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^\s*$$' $$log | tail -n 1); \
	  seconds=$$(awk "BEGIN { printf \"%.2f\", $$end - $$start }"); \
	  printf '%-22s %-28s %8s s\n' "$$test" "$$verdict" "$$seconds"; \
	  echo "$$test $$seconds $$verdict" >> $(POPPY_BUILD)/summary.txt; \
	done
	@awk '{ total += $$2 } END { printf "total %.2f s\n", total }' $(POPPY_BUILD)/summary.txt
	@! grep -v ' BENCH PASS$$' $(POPPY_BUILD)/summary.txt

# The reset runs again with dlp_top starting from random two-state values
sim-bench-random-start: $(POPPY_BUILD)/files.f
	@rm -f $(POPPY_BUILD)/random_start_summary.txt
	@for start in $(POPPY_RANDOM_STARTS); do \
	  for run in $(POPPY_RESET_RUNS); do \
	    test=$${run%%:*}; seed=$${run##*:}; log=$(POPPY_BUILD)/$${test}_start$$start.log; \
	    timeout $(TB_TIMEOUT_S) $(POPPY) sim -f $(POPPY_BUILD)/files.f --top dlp_tb --threads $(POPPY_THREADS) \
	      --seed $${seed%%+*} --two-state=random:$$start --two-state-module dlp_top --two-state-no-assert \
	      +test=$$test +seed=$$seed +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	    verdict=$$(grep -v '^\s*$$' $$log | tail -n 1); \
	    printf '%-26s %s\n' "$${test}_start$$start" "$$verdict"; \
	    echo "$${test}_start$$start $$verdict" >> $(POPPY_BUILD)/random_start_summary.txt; \
	  done; \
	done
	@! grep -v ' BENCH PASS$$' $(POPPY_BUILD)/random_start_summary.txt
