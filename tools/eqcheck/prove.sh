#!/bin/sh
# -----------------------------------------------------------------------------
# prove.sh : prove a level's last netlist equal to its RTL
# -----------------------------------------------------------------------------
# Usage: prove.sh LEVEL NETLIST WORK_DIR, with EQ_CLOCKS, EQ_RESETS, EQ_LIBS,
# EQ_BLACKBOXES, EQ_THREADS and EQ_WALL_S set by eqcheck.mk

set -eu

level=$1
netlist=$2
work=$3

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below
mkdir -p "$work/in"
work=$(realpath "$work")
root=$(pwd)
rm -rf "$work/in"/* "$work/report.json" "$work/eqcheck.log"

files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
        "designs/$level.json")

# Scan is stitched in the layout, so past synthesis the reference and the
# netlist both lose scan_out and the proof holds scan_en at 0
case $(basename "$netlist") in
  synth.v) stitched=no ;;
  *)       stitched=yes ;;
esac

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

# Reference
if [ $stitched = yes ]; then
  gatesyn ref --top "$level" $lib_flags $box_flags --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $files
  python3 tools/eqcheck/drop_ports.py "$netlist" "$work/in/net.v" scan_out
else
  gatesyn ref --top "$level" $lib_flags $box_flags \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $files
  cp "$netlist" "$work/in/net.v"
fi

# Inner stages of synthesis guide the search
hints=""
if [ -d "$(dirname "$netlist")/synth_stages" ]; then
  cp -r "$(dirname "$netlist")/synth_stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# Job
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
  echo "clock: [$clock_list]"
  echo "reset: {$reset_list}"
  echo "reset_cycles: 2"
  echo "control_rule: off"
  if [ $stitched = yes ]; then
    echo "constants: {scan_en: 0}"
  fi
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
echo "$level: eqcheck on $netlist exited $status"
exit $status
