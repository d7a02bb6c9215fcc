#!/bin/sh
# -----------------------------------------------------------------------------
# prove_release.sh : prove a synthesized netlist equal to a release's RTL
# -----------------------------------------------------------------------------
# Usage: prove_release.sh LEVEL COMMIT NETLIST WORK_DIR [PATCH...], with EQ_CLOCKS,
# EQ_RESETS, EQ_LIBS, EQ_BLACKBOXES, EQ_THREADS and EQ_WALL_S set by eqcheck.mk

set -eu

level=$1
commit=$2
netlist=$3
work=$4
shift 4

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below
mkdir -p "$work/in" "$work/release"
work=$(realpath "$work")
root=$(pwd)
rm -rf "$work/in"/* "$work/release"/* "$work/report.json" "$work/eqcheck.log"

# The release's sources, as that commit holds them
git archive "$commit" rtl designs | tar -x -C "$work/release"
# Late changes to the release's RTL, in order
for patch_file in "$@"; do
  patch -s -p1 -d "$work/release" < "$root/$patch_file"
done
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
        "$work/release/designs/$level.json")

lib_flags=""
lib_list=""
for lib in $EQ_LIBS; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done
box_flags=""
for module in $EQ_BLACKBOXES; do
  box_flags="$box_flags --blackbox $module"
done
clock_list=""
for clock in $EQ_CLOCKS; do
  clock_list="$clock_list${clock_list:+, }'$clock'"
done
reset_list=""
for reset in $EQ_RESETS; do
  reset_list="$reset_list${reset_list:+, }$reset: 0"
done

# Reference from the release, candidate from the current synthesis
(cd "$work/release" && gatesyn ref --top "$level" $lib_flags $box_flags \
   --findings "$work/in/findings.txt" -o "$work/in/ref.v" $files)
cp "$netlist" "$work/in/net.v"
hints=""
if [ -d "$(dirname "$netlist")/synth_stages" ]; then
  cp -r "$(dirname "$netlist")/synth_stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# Job: the library clock gates of the candidate stand for the enables that
# the release's registers hold with. A gated register loads on every edge
# that its gate passes, so two conditions of the functional mode are held.
# scan_en is 0, since it opens every gate, and in shift the stitched flops
# take scan data in any case. An edge that meets the release of a reset does
# not load, since recovery and removal keep the release away from the edge,
# while the gate, open in reset, would pass it.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$lib_list]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock_gates: as_enables"
  echo "clock: [$clock_list]"
  echo "reset: {$reset_list}"
  echo "reset_cycles: 2"
  echo "constants: {scan_en: 0}"
  echo "race: hold"
  echo "control_rule: off"
  echo "$hints"
  echo "threads: $EQ_THREADS"
  echo "budget_wall_s: $EQ_WALL_S"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
cd "$root"
grep "Verdict" "$work/run.log" || tail -5 "$work/run.log"
echo "$level: eqcheck of $netlist against the RTL of $commit exited $status"
exit $status
