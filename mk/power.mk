# ----------------------------------------------------------------------------
# power.mk : power figures and register load rates
# ----------------------------------------------------------------------------

# The sign-off runs of both levels on the same routed run
POWER_SIGNOFF_PART ?= $(BUILD)/signoff/dlp_part
POWER_SIGNOFF_TOP  ?= $(BUILD)/signoff/dlp_top
POWER_LIBERTY      ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_FIGURES      := doc/power_figures.rst

.PHONY: power-figures power-figures-bad

# The figures name the run, so it must be given
power-figures:
	@test -n "$(RUN)" || { echo "power-figures: name the run, as in make power-figures RUN=r20"; exit 1; }
	$(PYTHON) doc/power.py --run $(RUN) --target "make power-figures" \
	  --signoff-part $(POWER_SIGNOFF_PART) --signoff-top $(POWER_SIGNOFF_TOP) \
	  --liberty $(POWER_LIBERTY) --output $(POWER_FIGURES)

# ============================================================================
# Bad inputs
# ============================================================================

# A garbled row and a missing table must each stop the generator with its
# own message, and never leave a figures file behind
POWER_BAD := $(BUILD)/power_bad

define power_bad_case
	@rm -rf $(POWER_BAD)/$(1) && mkdir -p $(POWER_BAD)/$(1)/power
	@ln -s $(abspath $(POWER_SIGNOFF_PART))/report.json $(POWER_BAD)/$(1)/report.json
	@ln -s $(abspath $(POWER_SIGNOFF_PART))/layout $(POWER_BAD)/$(1)/layout
	@ln -s $(abspath $(POWER_SIGNOFF_PART))/power/mode.sdc $(POWER_BAD)/$(1)/power/mode.sdc
	$(2)
	@if $(PYTHON) doc/power.py --run bad --signoff-part $(POWER_BAD)/$(1) \
	     --signoff-top $(POWER_SIGNOFF_TOP) --liberty $(POWER_LIBERTY) \
	     --output $(POWER_BAD)/$(1)/figures.rst > $(POWER_BAD)/$(1)/run.log 2>&1; then \
	  echo "power-figures took a $(1) table"; exit 1; \
	elif grep -q '$(3)' $(POWER_BAD)/$(1)/run.log && test ! -e $(POWER_BAD)/$(1)/figures.rst; then \
	  cat $(POWER_BAD)/$(1)/run.log; echo "power-figures stops on a $(1) table, as it must"; \
	else \
	  cat $(POWER_BAD)/$(1)/run.log; echo "power-figures stopped for another reason"; exit 1; \
	fi
endef

power-figures-bad:
	$(call power_bad_case,garbled,@awk 'NR == 100 { sub(/\t[^\t]*$$/, "") } { print }' \
	  $(POWER_SIGNOFF_PART)/power/instances.tsv > $(POWER_BAD)/garbled/power/instances.tsv,columns. not 6)
	$(call power_bad_case,missing,@true,missing input .*instances.tsv)

# ============================================================================
# Load rates
# ============================================================================

# The benches of tb/ are built again with the gate monitor bound into every
# clock gate, and each runs the workload of its sign-off power run
POWER_SIM     := $(BUILD)/power
POWER_MONITOR := checks/power/gate_monitor.sv

.PHONY: power-rates

$(POWER_SIM)/top/Vdlp_tb: $(TB_SOURCES) $(POWER_MONITOR)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -Mdir $(@D) $(TB_SOURCES) $(POWER_MONITOR) $(KIT_MODELS) > $(@D)/build.log 2>&1

$(POWER_SIM)/part/Vdlp_part_tb: $(PART_SOURCES) $(POWER_MONITOR)
	@mkdir -p $(@D)
	verilator $(PART_VERILATOR_FLAGS) -Mdir $(@D) $(PART_SOURCES) $(POWER_MONITOR) $(KIT_MODELS) > $(@D)/build.log 2>&1

# A run whose bench does not pass, or that leaves no gate line, gives no rates
define power_rate_run
	@rm -f $(2)/rates.txt
	timeout $(TB_TIMEOUT_S) $(1) +test=workload +seed=$(3) +period_ns=$(TB_PERIOD_NS) \
	  +gate_rates=$(2)/rates.txt > $(2)/workload.log 2>&1 || true
	@verdict=$$(grep -v '^- ' $(2)/workload.log | tail -n 1); \
	 echo "$(2): $$verdict"; \
	 test "$$verdict" = "BENCH PASS" || { echo "power-rates: the workload run failed"; exit 1; }
	@test -s $(2)/rates.txt || { echo "power-rates: no clock gate reported from $(2)"; exit 1; }
	@echo "$(2)/rates.txt: $$(wc -l < $(2)/rates.txt) gates"
endef

power-rates: $(POWER_SIM)/top/Vdlp_tb $(POWER_SIM)/part/Vdlp_part_tb
	$(call power_rate_run,$(POWER_SIM)/part/Vdlp_part_tb,$(POWER_SIM)/part,$(PART_SEED_workload))
	$(call power_rate_run,$(POWER_SIM)/top/Vdlp_tb,$(POWER_SIM)/top,$(TB_SEED_workload))

# ============================================================================
# Expected saving
# ============================================================================

POWER_NETLIST_PART ?= $(BUILD)/dlp_part/synth.v
POWER_NETLIST_TOP  ?= $(BUILD)/dlp_top/synth.v
POWER_GATES        := doc/power_gates.rst
POWER_GATES_ARGS    = --signoff-part $(POWER_SIGNOFF_PART) --signoff-top $(POWER_SIGNOFF_TOP) \
                      --netlist-part $(POWER_NETLIST_PART) --netlist-top $(POWER_NETLIST_TOP) \
                      --liberty $(POWER_LIBERTY)

.PHONY: power-gates power-gates-bad

power-gates: power-rates
	@test -n "$(RUN)" || { echo "power-gates: name the run, as in make power-gates RUN=r20"; exit 1; }
	$(PYTHON) doc/power_gates.py --run $(RUN) --target "make power-gates" $(POWER_GATES_ARGS) \
	  --rates-part $(POWER_SIM)/part/rates.txt --rates-top $(POWER_SIM)/top/rates.txt \
	  --output $(POWER_GATES)

# A gate of the netlist without a load rate must stop the generator
power-gates-bad:
	@rm -rf $(POWER_BAD)/rates && mkdir -p $(POWER_BAD)/rates
	@sed 1d $(POWER_SIM)/part/rates.txt > $(POWER_BAD)/rates/part.txt
	@if $(PYTHON) doc/power_gates.py --run bad $(POWER_GATES_ARGS) \
	     --rates-part $(POWER_BAD)/rates/part.txt --rates-top $(POWER_SIM)/top/rates.txt \
	     --output $(POWER_BAD)/rates/gates.rst > $(POWER_BAD)/rates/run.log 2>&1; then \
	  echo "power-gates took a rates file that misses a gate"; exit 1; \
	elif grep -q 'have no load rate' $(POWER_BAD)/rates/run.log && test ! -e $(POWER_BAD)/rates/gates.rst; then \
	  cat $(POWER_BAD)/rates/run.log; echo "power-gates stops on a gate without a load rate, as it must"; \
	else \
	  cat $(POWER_BAD)/rates/run.log; echo "power-gates stopped for another reason"; exit 1; \
	fi
