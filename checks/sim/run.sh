#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh : one scan shift or reset run and its verdict
# -----------------------------------------------------------------------------
# run.sh scan|xprop|xprop_rtl OUT_DIR TOP, with the inputs that checks/sim.mk
# passes in the environment

set -uo pipefail

kind=$1
out=$2
top=$3
here=$(dirname "$0")

mkdir -p "$out"
rm -f "$out"/result.txt "$out"/*.svh "$out"/*.log "$out"/*.txt
start=$(date +%s.%N)
problems=""

# The shift run and the RTL have no netlist registers to list
empty_register_list() {
  {
    echo "// Written by checks/sim/run.sh for a run without a register list"
    echo "function automatic int unknown_registers();"
    echo "  return 0;"
    echo "endfunction"
    echo "localparam int CHECKED_REGISTERS = 0;"
  } > "$out/control_registers.svh"
}

# ============================================================================
# Netlist analysis
# ============================================================================

netlist_args=()
for file in $NETLISTS; do
  netlist_args+=(--netlist "$file")
done

case $kind in
  scan)
    bench=scan_tb
    report_args=()
    for report in $REPORTS; do
      report_args+=(--flow-report "$report")
    done
    if ! $PYTHON "$here/scan_chains.py" "${netlist_args[@]}" --models $MODELS --top "$top" "${report_args[@]}" \
         --report "$out/chains.txt" --header "$out/scan_lengths.svh" > "$out/chains.log" 2>&1; then
      problems="chain trace"
    fi
    empty_register_list
    sources="$SIM_FILES $NETLISTS"
    ;;
  xprop)
    bench=xprop_tb
    if ! $PYTHON "$here/control_cones.py" "${netlist_args[@]}" --models $MODELS --top "$top" \
         --control $CONTROL \
         --report "$out/cones.txt" --include "$out/control_registers.svh" > "$out/cones.log" 2>&1; then
      problems="control cones"
    fi
    sources="$SIM_FILES $NETLISTS"
    ;;
  xprop_rtl)
    bench=xprop_tb
    empty_register_list
    sources="$SIM_FILES $RTL_FILES"
    ;;
  *)
    echo "run.sh: unknown run $kind" >&2
    exit 2
    ;;
esac

# ============================================================================
# Simulation
# ============================================================================

printf '%s\n' $sources "$here/${top}_harness.sv" "$here/$bench.sv" > "$out/bench.f"
status=0
timeout "$TIMEOUT_S" $SIM_COMMAND > "$out/bench.log" 2>&1 || status=$?
verdict=$(grep -E '^(SCAN|XPROP) (PASS|FAIL)' "$out/bench.log" | tail -n 1)
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')

if [ "$status" -eq 124 ]; then
  problems="${problems:+$problems, }time-out after $TIMEOUT_S s"
elif [ "$status" -ne 0 ] || [[ $verdict != *" PASS"* ]]; then
  problems="${problems:+$problems, }simulation (exit $status)"
fi

# ============================================================================
# Verdict
# ============================================================================

if [ "$kind" = scan ]; then
  sed -n '/^ *chain  *traced/,/^SCAN /p' "$out/bench.log" | grep -v '^SCAN '
else
  grep -E '^(traffic|note): ' "$out/bench.log"
fi
if [ -z "$problems" ]; then
  result="PASS ${verdict#* PASS }"
else
  result="FAIL $problems"
  grep -h '^FAIL ' "$out/chains.log" "$out/cones.log" 2>/dev/null | head -n 5
  grep -E 'unknown|expected|ERROR|error' "$out/bench.log" | grep -v '^note: ' | head -n 8
fi
printf '%-9s %-10s %s (%s s)\n' "$top" "$kind" "$result" "$seconds" | tee "$out/result.txt"
[ -z "$problems" ]
