#!/bin/sh
# -----------------------------------------------------------------------------
# prove_mutant.sh : sequential check of a mutated RTL copy
# -----------------------------------------------------------------------------
# Usage: prove_mutant.sh MODULE GOLDEN_DIR MUTANT_DIR WORK_DIR, with
# MUTSEQ_CLOCKS, MUTSEQ_RESETS, MUTSEQ_HELD, MUTSEQ_MODELS and MUTSEQ_BOXES
# set by checks/mutants/check_mutants.sh, and EQ_LIBS, EQ_THREADS and
# EQ_WALL_S by eqcheck.mk. The exit status is eqcheck's.

set -eu

module=$1
golden=$(realpath "$2")
mutant=$(realpath "$3")
work=$4

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below
mkdir -p "$work/in"
work=$(realpath "$work")
root=$(pwd)
rm -rf "$work/in"/* "$work/report.json" "$work/eqcheck.log" "$work/trace.vcd"

files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
        "$golden/designs/dlp_top.json")
mutant_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
        "$mutant/designs/dlp_top.json")

# Macros with a memory model in MUTSEQ_MODELS lose their library view
models=""
modelled=""
for model in $MUTSEQ_MODELS; do
  models="$models $(realpath "$model")"
  modelled="$modelled $(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$model")"
done
lib_flags=""
lib_list=""
for lib in $EQ_LIBS; do
  skip=no
  for name in $modelled; do
    case $(basename "$lib") in "$name"_*) skip=yes ;; esac
  done
  [ $skip = yes ] && continue
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

box_flags=""
for module_box in $MUTSEQ_BOXES; do
  box_flags="$box_flags --blackbox $module_box"
done

clock_list=""
for clock in $MUTSEQ_CLOCKS; do
  clock_list="$clock_list${clock_list:+, }'$clock'"
done
reset_list=""
for reset in $MUTSEQ_RESETS; do
  reset_list="$reset_list${reset_list:+, }$reset: 0"
done
held_list=""
for port in $MUTSEQ_HELD; do
  held_list="$held_list${held_list:+, }$port: 0"
done

# Exit 1 means a difference, so a step that fails before the proof ends
# with eqcheck's status for a refused input instead
refused() {
  tail -n 5 "$1"
  echo "$module: $2 failed, see $1"
  exit 4
}

# Reference from the golden copy, word cells as read
(cd "$golden" && gatesyn ref --top "$module" $lib_flags $box_flags \
   --findings "$work/in/findings.txt" -o "$work/in/ref.v" $files $models) \
  > "$work/ref.log" 2>&1 || refused "$work/ref.log" "the reference"

# The mutant is read the same way and lowered to Yosys's gate cells without
# optimisation. A candidate may hold no x, so its x bits (shifter lanes out of
# range, a case without a default) are tied to 0. The reference's x bits must
# then match 0 and 1 alike, so no difference can hide there.
(cd "$mutant" && gatesyn ref --top "$module" $lib_flags $box_flags \
   --findings "$work/mutant_findings.txt" --json "$work/mutant.json" \
   -o "$work/mutant_ref.v" $mutant_files $models) \
  > "$work/mutant_ref.log" 2>&1 || refused "$work/mutant_ref.log" "the mutant's reference"
yosys -q -p "read_json $work/mutant.json; techmap; setundef -zero; opt_clean; \
             write_verilog -noattr -noexpr $work/in/net.v" \
  > "$work/lower.log" 2>&1 || refused "$work/lower.log" "the mutant's gate netlist"
rm -f "$work/mutant.json"

# Job: both designs start in reset and every output is compared from then
# on, with later resets free. Scan is held off, so the claim is for the
# functional mode. An edge that meets the release of a reset does not load,
# since recovery and removal keep the release away from the edge.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$module'"
  echo "verilog_design2_top: '$module'"
  echo "liberty_files: [$lib_list]"
  echo "mode: reset"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "fine_cells: both"
  echo "clock: [$clock_list]"
  echo "reset: {$reset_list}"
  echo "reset_cycles: 2"
  if [ -n "$held_list" ]; then
    echo "constants: {$held_list}"
  fi
  echo "race: hold"
  echo "control_rule: off"
  echo "threads: $EQ_THREADS"
  echo "budget_wall_s: $EQ_WALL_S"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "trace_vcd: 'trace.vcd'"
} > "$work/job.yaml"

# EQCHECK_VERBOSE, which eqcheck's help does not list, adds the search's
# progress to run.log, among it the frames that its settle rounds checked
cd "$work"
status=0
EQCHECK_VERBOSE=1 eqcheck --config job.yaml > run.log 2>&1 || status=$?
cd "$root"
grep "Verdict" "$work/run.log" | tail -n 1 || tail -n 5 "$work/run.log"

# Where the search stopped, for checks/mutants/check_mutants.sh
frames=$(sed -n 's/^settle round [0-9]*: \([0-9]*\) frames, no plain difference$/\1/p' "$work/run.log" |
         sort -n | tail -n 1)
echo "frames: ${frames:-none}"
if [ -f "$work/report.json" ]; then
  python3 - "$work/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
wall = report.get("resources", {}).get("wall_s")
budget = report.get("budgets", {}).get("wall_s")
print(f"stop: {wall:.0f} s of {budget} s" if wall is not None else "stop: none")
print(report.get("why", ""))
PY
else
  echo "stop: none"
fi
exit $status
