#!/bin/sh
# The flow's checks must pass on the placed design as it is, and stop on each
# fault that a case plants in it.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/flow_bad
if [ -z "${FLOW_BAD_RUN:-}" ]; then
  echo "flow_bad: FLOW_BAD_RUN gives no router command; run it as 'make check_flow_bad'"
  exit 1
fi
FLOW_BAD_DB=${FLOW_BAD_DB:-$root/build/pnr/results/4_place.odb}
if [ ! -f "$FLOW_BAD_DB" ]; then
  echo "flow_bad: missing $FLOW_BAD_DB"
  exit 1
fi
FUNC_SDC=${FUNC_SDC:-$root/constraints/func.sdc}
export FLOW_BAD_DB FUNC_SDC
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

run_case() {
  name=$1
  FLOW_BAD_SDC=$2 FLOW_BAD_FAULT=$3 timeout 300 \
    sh -c "$FLOW_BAD_RUN" flow_bad "$cases/case.tcl" "$work/$name.run.log" > "$work/$name.log" 2>&1
}

expect_line() {
  if grep -qF -- "$2" "$work/$1.log"; then
    passed=$((passed + 1))
  else
    echo "FAIL  $1: no line '$2'"
    tail -5 "$work/$1.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

expect_pass() {
  if run_case "$1" "" ""; then
    echo "ok    $1: the checks passed"
    passed=$((passed + 1))
  else
    echo "FAIL  $1: the checks failed"
    failed=$((failed + 1))
  fi
  expect_line "$1" "$2"
}

expect_failure() {
  if run_case "$1" "$2" "$3"; then
    echo "FAIL  $1: the checks passed"
    failed=$((failed + 1))
  else
    echo "ok    $1: the checks failed"
    passed=$((passed + 1))
  fi
  expect_line "$1" "$4"
}

expect_pass clean "flow_bad: every check passed"
expect_failure unmatched "$cases/unmatched.sdc" "" "constraints: unmatched.sdc did not read cleanly"
expect_failure missing_sdc "$work/none.sdc" "" "constraints: cannot read $work/none.sdc"
expect_failure unconstrained "$cases/unconstrained.sdc" "" "constraints: check_setup is not clean in func mode"
expect_failure macro_unfixed "" "$cases/macro_unfixed.tcl" "is PLACED, not fixed"
expect_failure macro_outside "" "$cases/macro_outside.tcl" "lies outside the core"
expect_failure macro_off_grid "" "$cases/macro_off_grid.tcl" "is off the macro grid"
expect_failure macro_overlap "" "$cases/macro_overlap.tcl" "overlaps"
expect_failure supply_pin "" "$cases/supply_pin.tcl" "is on no net, not VDD"
expect_failure supply_grid "" "$cases/supply_grid.tcl" "supplies: the grid of VSS is not in one piece"

echo "flow_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
