#!/bin/bash
# ----------------------------------------------------------------------------
# route_overflow.sh : gcell edges over their free tracks, from a route log
# ----------------------------------------------------------------------------
#
# route_overflow.sh LOG > OUT
#
# Prints the largest count of gcell edges that laypnr's global router left
# with more wires than free tracks (GRT-9014), or 0 when it reported none.
# A missing log or one without a finished global route fails.

set -euo pipefail
log=$1

if [[ ! -s $log ]]; then
  echo "route_overflow.sh: no log $log" >&2
  exit 1
fi
if ! grep -q 'global_route: wall' "$log"; then
  echo "route_overflow.sh: $log holds no finished global route" >&2
  exit 1
fi

grep -o 'GRT-9014\] [0-9]* gcell edges' "$log" | awk '{print $2}' | sort -n | tail -1 | grep . || echo 0
