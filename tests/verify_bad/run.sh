#!/bin/sh
# The scan shift and reset checks must pass on the real inputs, and fail on a
# copy of them with one fault planted.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
if [ -z "${VERIFY_BAD_MAKE:-}" ]; then
  echo "verify_bad: VERIFY_BAD_MAKE gives no make command; run it as 'make verify_bad'"
  exit 1
fi
work=${VERIFY_BAD_DIR:-$root/build/verify/verify_bad}
netlist=${PLACED_NETLIST:-$root/build/pnr/results/4_place.v}
report=${SCAN_REPORT:-$root/build/pnr/reports/scan_chains.rpt}
for input in "$netlist" "$report"; do
  if [ ! -f "$input" ]; then
    echo "verify_bad: missing $input"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

run_case() {
  name=$1
  shift
  timeout 1200 $VERIFY_BAD_MAKE VERIFY_DIR="$work/$name" "$@" > "$work/$name.log" 2>&1
}

# The line may stand in the make output or in a log of the case's own folder.
expect_line() {
  if grep -rqF -- "$2" "$work/$1.log" "$work/$1"; then
    passed=$((passed + 1))
  else
    echo "FAIL  $1: no line '$2'"
    tail -5 "$work/$1.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

expect_pass() {
  name=$1
  line=$2
  shift 2
  if run_case "$name" "$@"; then
    echo "ok    $name: the check passed"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: the check failed"
    failed=$((failed + 1))
  fi
  expect_line "$name" "$line"
}

expect_failure() {
  name=$1
  line=$2
  shift 2
  if run_case "$name" "$@"; then
    echo "FAIL  $name: the check passed"
    failed=$((failed + 1))
  else
    echo "ok    $name: the check failed"
    passed=$((passed + 1))
  fi
  expect_line "$name" "$line"
}

planted() {
  if cmp -s "$1" "$2"; then
    echo "FAIL  $3: the fault could not be planted"
    failed=$((failed + 1))
    return 1
  fi
}

# real inputs
expect_pass scan_good "scan_shift: 35 passed, 0 failed" scan_shift
expect_pass xcheck_good "reset_xcheck PASS" reset_xcheck_rtl

# report: one chain a stage longer than stitched
awk '$1 == "chain" && $2 == 5 { $4 = $4 + 1 } { print }' "$report" > "$work/longer.rpt"
if planted "$report" "$work/longer.rpt" scan_report_length; then
  expect_failure scan_report_length "FAIL  chain 5: measured" scan_shift SCAN_REPORT="$work/longer.rpt"
fi

# report: the apb_pclk chain left out
grep -v '^chain 28 ' "$report" > "$work/short.rpt"
if planted "$report" "$work/short.rpt" scan_report_count; then
  expect_failure scan_report_count "FAIL  28 chains in the report, 29 expected" scan_shift SCAN_REPORT="$work/short.rpt"
fi

# report: missing
expect_failure scan_report_missing "FAIL  chain report:" scan_shift SCAN_REPORT="$work/none.rpt"

# netlist: the second flop of chain 5 takes scan_in[5], which bypasses the first
first_output=$(awk '/^ [A-Za-z\\]/ { output = "" }
  /\.QN\(/ { output = $0; sub(/.*\.QN\(/, "", output); sub(/\).*/, "", output) }
  /\.SI\(scan_in\[5\]\)/ { print output; exit }' "$netlist")
pattern=$(printf '%s' "$first_output" | sed 's/[][\.*^$/]/\\&/g')
if [ -n "$first_output" ] && [ "$(grep -cF ".SI($first_output)" "$netlist")" -eq 1 ]; then
  sed "s/\.SI($pattern)/.SI(scan_in[5])/" "$netlist" > "$work/bypass.v"
  if planted "$netlist" "$work/bypass.v" scan_netlist_bypass; then
    expect_failure scan_netlist_bypass "FAIL  chain 5: measured" scan_shift SCAN_NETLIST="$work/bypass.v"
  fi
else
  echo "FAIL  scan_netlist_bypass: no single successor of the first flop of chain 5"
  failed=$((failed + 1))
fi

# rtl: rec_valid's register without its reset
mkdir -p "$work/rtl"
bad_files=""
for file in ${RTL_FILES:-}; do
  cp "$root/$file" "$work/rtl/"
  bad_files="$bad_files $work/rtl/$(basename "$file")"
done
if [ -f "$work/rtl/seq_outfifo.v" ]; then
  sed "/rec_head_valid <= 1'b0;/d" "$root/rtl/seq_outfifo.v" > "$work/rtl/seq_outfifo.v"
  if planted "$root/rtl/seq_outfifo.v" "$work/rtl/seq_outfifo.v" xcheck_no_reset; then
    expect_failure xcheck_no_reset "reset_xcheck unknown in reset" reset_xcheck_rtl \
      XCHECK_RTL_FILES="$bad_files $(ls "$root"/models/*.v | tr '\n' ' ')"
  fi
else
  echo "FAIL  xcheck_no_reset: RTL_FILES names no seq_outfifo.v"
  failed=$((failed + 1))
fi

echo "verify_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
