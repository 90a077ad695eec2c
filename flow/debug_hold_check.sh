#!/usr/bin/env bash
# Usage: flow/debug_hold_check.sh RUN_DIR DESIGN
# Times fast-corner hold from dbg_clk registers to array inputs on RUN_DIR's
# database after the tree, with the flow SDC, with the flow SDC held in the
# functional mode by case analysis, and with the debug-mode SDC. It also shows
# that the debug-mode SDC leaves no path from one array to another, and that
# the functional mode does have such paths.
set -euo pipefail

run=${1:?usage: debug_hold_check.sh RUN_DIR DESIGN}
design=${2:?usage: debug_hold_check.sh RUN_DIR DESIGN}
repo=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
odb=$run/results/4_cts.odb
constraints=$repo/tests/cases/core/constraints
report=$run/reports/debug_hold_check.txt

if [ ! -f "$odb" ]; then
  echo "debug_hold_check.sh: $odb is missing" >&2
  exit 2
fi
libs=$(make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$repo/flow/$design/config.mk" print-FAST_LIB_FILES \
  | sed -n 's/^FAST_LIB_FILES: *//p')
if [ -z "$libs" ]; then
  echo "debug_hold_check.sh: no fast-corner Liberty from the flow configuration" >&2
  exit 2
fi

check() {
  local name=$1 sdc=$2 case=$3 arrays=$4
  ODB=$odb SDC=$sdc CASE=$case ARRAYS=$arrays LIBS=$libs PLATFORM_DIR=$flow_home/platforms/asap7 \
    openroad -exit -no_init "$repo/flow/debug_hold_check.tcl" > "$run/reports/debug_hold_$name.log" 2>&1
}

mkdir -p "$run/reports"
: > "$report"
failed=0
for entry in "flow:$constraints/core.sdc:::pass" "flow_functional:$constraints/core.sdc:0::fail" \
  "debug_mode:$constraints/${design}_debug.sdc:::pass" "debug_array_paths:$constraints/${design}_debug.sdc::1:pass" \
  "flow_array_paths:$constraints/core.sdc:0:1:fail"; do
  IFS=: read -r name sdc case arrays expected <<< "$entry"
  if check "$name" "$sdc" "$case" "$arrays"; then result=pass; else result=fail; fi
  summary=$(grep -E '^(hold paths|paths from|worst hold slack|FAIL)' "$run/reports/debug_hold_$name.log" | tr '\n' ' ' || true)
  echo "$name: $result (expected $expected) $summary" | tee -a "$report"
  if [ "$result" != "$expected" ]; then failed=1; fi
done
exit $failed
