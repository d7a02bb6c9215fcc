# -----------------------------------------------------------------------------
# mutants.mk : sequential proofs of surviving mutants
# -----------------------------------------------------------------------------

MUTSEQ_DIR      ?= build/mutants
MUTSEQ_LIST     ?= tests/cases/mutants/top_survivors.txt
MUTSEQ_BAD_LIST ?= tests/cases/mutants/caught.txt
MUTSEQ_PATCHES  ?= tests/cases/mutants
MUTSEQ_MODULES  ?= checks/mutants/modules.txt
MUTSEQ_ECO      ?=
MUTSEQ_ONLY     ?=

# Run one list into its own folder: $1 list, $2 folder, $3 mutants to take
mutseq_run = env $(MUTSEQ_PROVER_ENV) MUTSEQ_PROVER=$(MUTSEQ_PROVER) MUTSEQ_MODULES=$(MUTSEQ_MODULES) \
             MUTSEQ_PATCHES=$(MUTSEQ_PATCHES) MUTSEQ_ECO="$(MUTSEQ_ECO)" MUTSEQ_ONLY="$3" \
             checks/mutants/check_mutants.sh $1 $2

.PHONY: check-mutants-seq check-mutants-seq-bad

# Each listed mutant against the RTL, with the ECO patches on both copies.
# A difference, an undecided proof or a mutant that cannot be checked fails.
check-mutants-seq:
	@test -n "$(MUTSEQ_PROVER)" || { echo "check-mutants-seq: no prover is set"; exit 1; }
	$(call mutseq_run,$(MUTSEQ_LIST),$(MUTSEQ_DIR)/$(basename $(notdir $(MUTSEQ_LIST))),$(MUTSEQ_ONLY))

# A caught mutant must be shown to differ
check-mutants-seq-bad:
	@test -n "$(MUTSEQ_PROVER)" || { echo "$@: no prover is set"; exit 1; }
	@mkdir -p $(MUTSEQ_DIR)
	@out=$(MUTSEQ_DIR)/$(basename $(notdir $(MUTSEQ_BAD_LIST))); \
	if $(call mutseq_run,$(MUTSEQ_BAD_LIST),$$out,) > $$out.log 2>&1; then \
	  cat $$out/table.txt; echo "$@: a mutant that changes an output passed"; exit 1; \
	elif grep -q '^mutants: 0 proved, [1-9][0-9]* differ ([^)]*), 0 undecided, 0 not run$$' $$out/table.txt; then \
	  cat $$out/table.txt; echo "$@: fails as it should"; \
	else \
	  tail -n 5 $$out.log; echo "$@: no difference shown"; exit 1; \
	fi

# ------------------------------------------------------------- Partition --
# The partition's survivors inside dlp_part_store_env, whose store takes the
# probe of its busy bits on both copies
MUTSEQ_PART_LIST   ?= tests/cases/mutants/part_survivors.txt
MUTSEQ_PART_CAUGHT ?= tests/cases/mutants/part_caught.txt
MUTSEQ_PART_PROBE  := checks/mutants/dlp_part_store_probe.patch

.PHONY: check-mutants-seq-part check-mutants-seq-part-bad

check-mutants-seq-part:
	$(MAKE) --no-print-directory check-mutants-seq MUTSEQ_LIST=$(MUTSEQ_PART_LIST) \
	  MUTSEQ_ECO="$(MUTSEQ_PART_PROBE) $(MUTSEQ_ECO)"

check-mutants-seq-part-bad:
	$(MAKE) --no-print-directory check-mutants-seq-bad MUTSEQ_BAD_LIST=$(MUTSEQ_PART_CAUGHT) \
	  MUTSEQ_ECO="$(MUTSEQ_PART_PROBE) $(MUTSEQ_ECO)"

# ----------------------------------------------------------------- Draw --
MUTSEQ_DRAW_CONFIG ?= signoff/dlp_top.toml
MUTSEQ_DRAW_DIR    ?= $(MUTSEQ_DIR)/draw_$(basename $(notdir $(MUTSEQ_DRAW_CONFIG)))
MUTSEQ_DRAW_LIST   ?= tests/cases/mutants/top_draw.txt
MUTSEQ_DRAW_JOBS   ?= 4
SIGNOFF            ?= signoff

.PHONY: mutants-draw mutants-draw-list check-mutants-draw check-mutants-draw-bad mutants-rerun

# The sign-off's own mutant check, whose draw both lists follow
mutants-draw:
	$(SIGNOFF) run $(MUTSEQ_DRAW_CONFIG) --only mutants -j $(MUTSEQ_DRAW_JOBS) --out $(MUTSEQ_DRAW_DIR)

mutants-draw-list:
	$(PYTHON) checks/mutants/draw_survivors.py $(MUTSEQ_DRAW_DIR) --config $(MUTSEQ_DRAW_CONFIG) \
	  --write $(MUTSEQ_DRAW_LIST)

# The survivors of the last draw, with the sign-off's text and version, must
# be those of the committed list, each must have a patch, and the bad case's
# mutant must be caught
check-mutants-draw:
	$(PYTHON) checks/mutants/draw_survivors.py $(MUTSEQ_DRAW_DIR) --check $(MUTSEQ_DRAW_LIST) \
	  --proofs $(MUTSEQ_LIST) --caught $(MUTSEQ_BAD_LIST)

# A list that lacks one survivor of the draw must fail
check-mutants-draw-bad:
	@mkdir -p $(MUTSEQ_DIR)
	@awk '!/^#/ && NF && !done {done = 1; next} {print}' $(MUTSEQ_DRAW_LIST) > $(MUTSEQ_DIR)/draw_bad.txt
	@out=$(MUTSEQ_DIR)/draw_bad.log; \
	if $(PYTHON) checks/mutants/draw_survivors.py $(MUTSEQ_DRAW_DIR) --check $(MUTSEQ_DIR)/draw_bad.txt \
	     --proofs $(MUTSEQ_LIST) > $$out 2>&1; then \
	  cat $$out; echo "$@: a list without a drawn survivor passed"; exit 1; \
	elif grep -q '^drawn, not in ' $$out; then \
	  cat $$out; echo "$@: fails as it should"; \
	else \
	  cat $$out; echo "$@: no missing survivor shown"; exit 1; \
	fi

# Draw, lists and proofs again after an RTL change. Every step runs, and a
# failed one fails the whole.
mutants-rerun:
	@failed=""; \
	for step in mutants-draw check-mutants-draw check-mutants-draw-bad check-mutants-seq \
	            check-mutants-seq-bad; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	test -z "$$failed" || { echo "mutants-rerun: failed:$$failed"; exit 1; }
