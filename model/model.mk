# ----------------------------------------------------------------------------
# model.mk : ring and lane writer protocol model checks
# ----------------------------------------------------------------------------

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

.PHONY: model model-messages model-pipeline model-starve-case model-oldest-first model-fifo-level
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# Each verifier takes every thread that it is given, so the runs go one by one.
.NOTPARALLEL: model

model: model-messages model-pipeline model-starve-case model-oldest-first model-fifo-level

# ============================================================================
# Model sources
# ============================================================================

$(MODEL_BUILD)/messages.m: $(MODEL_DIR)/murphi/dlp_messages.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/pipeline.m: $(MODEL_DIR)/murphi/dlp_pipeline.m
	mkdir -p $(@D)
	cp $< $@

# The starvation case needs three lanes and four rows, so it runs on fixed inputs.
$(MODEL_BUILD)/starve-case.m: $(MODEL_DIR)/murphi/dlp_pipeline.m
	mkdir -p $(@D)
	sed -e 's/^\(  LANES  *\): 2;/\1: 3;/' \
	    -e 's/^\(  MAX_ROWS  *\): 2;/\1: 4;/' \
	    -e 's/^\(  INPUTS  *\): ANY_COUNTS;/\1: STARVE_CASE;/' $< > $@
	grep -q '^  LANES  *: 3;' $@
	grep -q '^  MAX_ROWS  *: 4;' $@
	grep -q '^  INPUTS  *: STARVE_CASE;' $@

$(MODEL_BUILD)/oldest-first.m: $(MODEL_BUILD)/starve-case.m
	sed -e 's/^\(  ARBITRATION  *\): RUNWAY;/\1: OLDEST_FIRST;/' $< > $@
	grep -q '^  ARBITRATION  *: OLDEST_FIRST;' $@

$(MODEL_BUILD)/fifo-level.m: $(MODEL_BUILD)/starve-case.m
	sed -e 's/^\(  ARBITRATION  *\): RUNWAY;/\1: FIFO_LEVEL;/' $< > $@
	grep -q '^  ARBITRATION  *: FIFO_LEVEL;' $@

# ============================================================================
# Verifiers
# ============================================================================

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ============================================================================
# Runs
# ============================================================================

# A run passes only on exit status 0 with the verifier's own pass line. The
# status is caught, since the Makefile's shell stops at the first failure.
model-messages model-pipeline model-starve-case: model-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -h 'states, ' $(MODEL_BUILD)/$*.log || true; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -h -A2 'error trace for' $(MODEL_BUILD)/$*.log || true; \
	  echo "model $* FAILED (status $$status, log $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi
	@echo "model $* passed"

# Oldest-first arbitration and the FIFO level rule of release 2.1 must each
# show a lane underrun in the starvation case.
model-oldest-first model-fifo-level: model-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*, underrun expected"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -h 'states, ' $(MODEL_BUILD)/$*.log || true; \
	if [ $$status -ne 1 ] || ! grep -A2 'error trace for' $(MODEL_BUILD)/$*.log | grep -q 'lane underrun inside a packet'; then \
	  echo "model $* FAILED: underrun not found (status $$status, log $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi
	@echo "model $* found the underrun, as expected"
