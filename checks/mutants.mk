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
	elif grep -q '^mutants: 0 proved, [1-9][0-9]* differ, 0 undecided, 0 not run$$' $$out/table.txt; then \
	  cat $$out/table.txt; echo "$@: fails as it should"; \
	else \
	  tail -n 5 $$out.log; echo "$@: no difference shown"; exit 1; \
	fi
