#!/bin/bash
# -----------------------------------------------------------------------------
# check_mutants.sh : prove listed mutants against the RTL from reset
# -----------------------------------------------------------------------------
# Usage: check_mutants.sh LIST OUT_DIR, with MUTSEQ_PROVER, MUTSEQ_MODULES,
# MUTSEQ_PATCHES, MUTSEQ_ECO and MUTSEQ_ONLY set by checks/mutants.mk

set -uo pipefail

list=$1
out=$2

mkdir -p "$out"
table=$out/table.txt
printf '%-7s %-16s %-10s %7s %7s %7s  %s\n' mutant module verdict time_s stop_s frames patch > "$table"

# Mutant numbers by result
proved=""
differ=""
undecided=""
failed=""

# Module facts: clocks, resets and the inputs held at 0
module_field() {
  awk -v module="$1" -v field="$2" '!/^#/ && $1 == module {print $field}' "$MUTSEQ_MODULES" | tr ',' ' '
}

while read -r number module patch memories boxes; do
  case $number in ''|'#'*) continue ;; esac
  if [ -n "$MUTSEQ_ONLY" ] && ! [[ " $MUTSEQ_ONLY " == *" $number "* ]]; then
    continue
  fi
  work=$out/$number
  rm -rf "$work"
  mkdir -p "$work/golden" "$work/mutant"
  start=$(date +%s)

  # Both copies take the ECO patches, the mutant copy its own patch on top
  verdict=""
  for copy in golden mutant; do
    cp -r rtl designs "$work/$copy/"
    for eco in $MUTSEQ_ECO; do
      patch -s -p1 --forward --batch -d "$work/$copy" < "$eco" >> "$work/patch.log" 2>&1 || verdict=no_eco
    done
  done
  if [ -z "$verdict" ]; then
    patch -s -p1 --forward --batch -d "$work/mutant" < "$MUTSEQ_PATCHES/$patch" >> "$work/patch.log" 2>&1 ||
      verdict=no_patch
  fi

  # Memories named in the list are modelled, other macros stay boxes, and
  # so do the modules named under boxes
  models=""
  for size in ${memories//,/ }; do
    [ "$size" = - ] || models="$models checks/mutants/sram_${size}_model.sv"
  done

  # A module that the RTL does not hold, such as a wrapper that keeps the
  # inputs to the interface's rules, comes from its own file here
  if [ -f "checks/mutants/$module.sv" ]; then
    models="$models checks/mutants/$module.sv"
  fi

  export MUTSEQ_CLOCKS="$(module_field "$module" 2)"
  export MUTSEQ_RESETS="$(module_field "$module" 3)"
  export MUTSEQ_HELD="$(module_field "$module" 4 | sed 's/^-$//')"
  export MUTSEQ_MODELS="$models"
  export MUTSEQ_BOXES="$(echo "${boxes:--}" | tr ',' ' ' | sed 's/^-$//')"

  log=$work/patch.log
  if [ -z "$verdict" ]; then
    log=$work/prove.log
    status=0
    $MUTSEQ_PROVER "$module" "$work/golden" "$work/mutant" "$work/proof" > "$log" 2>&1 || status=$?
    case $status in
      0) verdict=proved ;;
      1) verdict=differs ;;
      2) verdict=undecided ;;
      *) verdict=error ;;
    esac
  fi
  seconds=$(( $(date +%s) - start ))

  # The prover's stop time, and for an undecided proof the frames from
  # reset that it ran without a difference
  stop=$(sed -n 's/^stop: \([0-9]*\) s of .*/\1/p' "$log" | tail -n 1)
  frames=""
  if [ "$verdict" = undecided ]; then
    frames=$(sed -n 's/^frames: \([0-9]*\)$/\1/p' "$log" | tail -n 1)
  fi
  printf '%-7s %-16s %-10s %7d %7s %7s  %s\n' "$number" "$module" "$verdict" "$seconds" \
    "${stop:--}" "${frames:--}" "$patch" | tee -a "$table"
  if [ "$verdict" != proved ]; then
    tail -n 1 "$log" 2>/dev/null | sed 's/^/        /' | tee -a "$table"
  fi
  case $verdict in
    proved)    proved="$proved $number" ;;
    differs)   differ="$differ $number" ;;
    undecided) undecided="$undecided $number" ;;
    *)         failed="$failed $number" ;;
  esac
done < "$list"

# Summary, each count followed by its mutants, for example
# "mutants: 3 proved (0 21 30), 0 differ, 2 undecided (22 27), 0 not run"
summary() {
  local result=$1
  set -- $2
  if [ $# -eq 0 ]; then echo "0 $result"; else echo "$# $result ($*)"; fi
}
echo "mutants: $(summary proved "$proved"), $(summary differ "$differ")," \
     "$(summary undecided "$undecided"), $(summary "not run" "$failed")" | tee -a "$table"

# A difference, an undecided proof or a mutant that could not be checked
# fails the check
[ -z "$differ" ] && [ -z "$failed" ] && [ -z "$undecided" ] && [ -n "$proved" ]
