#!/usr/bin/env bash
# Memory stack self-test
#
# Usage: stack_selftest.sh FLOORPLAN_ODB WORK_DIR
set -uo pipefail

scripts=$(cd "$(dirname "$0")" && pwd)
floorplan=$1
work=$2
mkdir -p "$work"

# Copy the floorplan so that no case can touch the flow's results
if [ ! -f "$floorplan" ]; then
  echo "FAIL  no floorplan database at $floorplan"
  exit 1
fi
echo "Stack self-test on a copy of $floorplan"
cp "$floorplan" "$work/floorplan.odb"

failed=0
run_case() {
  local name=$1 expected=$2 log=$work/$1.log status
  STACK_ODB=$work/floorplan.odb STACK_CASE=$name FLOW_DIR=$(dirname "$scripts") \
    openroad -no_init -no_splash -exit "$scripts/stack_break.tcl" > "$log" 2>&1
  status=$?
  if [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -q '^Memory columns placed' "$log"; then
      echo "PASS  $name: $(grep '^Lanes:' "$log")"
      return
    fi
  elif [ $status -ne 0 ] && grep -q "ERROR $expected" "$log"; then
    echo "PASS  $name stops: $(grep -h "ERROR $expected" "$log" | sed 's/^\[ERROR [^]]*\] //')"
    return
  fi
  echo "FAIL  $name: expected $expected, exit $status, see $log"
  tail -n 3 "$log" | sed 's/^/        /'
  failed=$((failed + 1))
}

run_case intact pass
run_case three_high FLW-0905
run_case below_bank FLW-0903
run_case seventeen_lanes FLW-0905

if [ $failed -gt 0 ]; then
  echo "Stack self-test: $failed of 4 cases wrong"
  exit 1
fi
echo "Stack self-test: 4 of 4 cases as expected"
