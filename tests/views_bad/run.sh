#!/bin/sh
# The views check must pass on the small views of its case folder and fail on
# each fault planted in a copy of them, on a missing file, on a Liberty file
# that it cannot parse and on a second run that differs.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/views_bad
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# fresh copy of the views, with the netlist, SPEF and power netlist of a run
views() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1"
  cp "$cases"/tiny.lef "$cases"/tiny.v "$cases"/tiny_SS.lib "$cases"/tiny_FF.lib "$work/$1/"
  cp "$cases/tiny.v" "$work/$1/tiny_pg.v"
  for corner in SS FF; do
    printf '*SPEF "IEEE 1481-1998"\n*DESIGN "tiny"\n' > "$work/$1/tiny_$corner.spef"
  done
}

check() {
  python3 "$root/scripts/check_views.py" --name tiny --corners "SS FF" "$@"
}

expect_failure() {
  name=$1
  shift
  if check "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL  $name: the check passed"
    failed=$((failed + 1))
    return 1
  fi
  echo "ok    $name: the check failed"
  passed=$((passed + 1))
}

expect_line() {
  if grep -qF -- "$2" "$work/$1.log"; then
    passed=$((passed + 1))
  else
    echo "FAIL  $1: no line '$2'"
    failed=$((failed + 1))
  fi
}

views clean
views again
if check --dir "$work/clean" --repeat "$work/again" > "$work/clean.log" 2>&1; then
  echo "ok    clean: the check passed"
  passed=$((passed + 1))
else
  echo "FAIL  clean: the check failed"
  cat "$work/clean.log"
  failed=$((failed + 1))
fi

views header
sed -i '1d' "$work/header/tiny.lef"
expect_failure header --dir "$work/header"
expect_line header "FAIL  lef: first line says it is generated: VERSION 5.8"

views pin
sed -i 's/pin("d\[1\]")/pin("d[2]")/' "$work/pin/tiny_FF.lib"
expect_failure pin --dir "$work/pin"
expect_line pin "FAIL  liberty FF: 4 pins match the netlist's ports"

views lef_pin
sed -i 's/DIRECTION OUTPUT ;/DIRECTION INPUT ;/' "$work/lef_pin/tiny.lef"
expect_failure lef_pin --dir "$work/lef_pin"
expect_line lef_pin "FAIL  lef: 4 signal pins match the netlist's 4 ports"

views supply
sed -i 's/USE GROUND ;/USE SIGNAL ;/' "$work/supply/tiny.lef"
expect_failure supply --dir "$work/supply"
expect_line supply "FAIL  lef: supply pins VDD and 2 obstructed layers"

views arcs
sed -i '0,/timing_type : hold_rising;/s//timing_type : hold_falling;/' "$work/arcs/tiny_FF.lib"
expect_failure arcs --dir "$work/arcs"
expect_line arcs "FAIL  liberty FF: the same 5 arcs as SS"

views outputs
sed -i 's/timing_type : rising_edge;/timing_type : min_pulse_width;/' "$work/outputs/tiny_SS.lib"
expect_failure outputs --dir "$work/outputs"
expect_line outputs "FAIL  liberty SS: clock pins, input checks and output arcs present"

views conditions
sed -i 's/nom_voltage : 0.77;/nom_voltage : 0.63;/; s/nom_temperature : 0;/nom_temperature : 100;/' "$work/conditions/tiny_FF.lib"
expect_failure conditions --dir "$work/conditions"
expect_line conditions "FAIL  liberty: each corner has its own conditions"

views missing
rm "$work/missing/tiny_FF.lib"
expect_failure missing --dir "$work/missing"
expect_line missing "FAIL  input: ParseError: missing"

views unparsed
sed -i '$d' "$work/unparsed/tiny_SS.lib"
expect_failure unparsed --dir "$work/unparsed"
expect_line unparsed "groups left open"

views lef_changed
sed -i 's/RECT 9.916 2.988 10 3.012 ;/RECT 9.916 3.276 10 3.3 ;/' "$work/lef_changed/tiny.lef"
expect_failure lef_changed --dir "$work/lef_changed" --repeat "$work/clean"
expect_line lef_changed "FAIL  repeat: the abstract is byte-identical"

# 22 against 23 differs by 4.3%, beyond both 1% and 0.5 ps
views drift
sed -i '0,/values("20,22,25")/s//values("20,23,25")/' "$work/drift/tiny_SS.lib"
expect_failure drift --dir "$work/drift" --repeat "$work/clean"
expect_line drift "FAIL  repeat: SS model differs, largest relative difference 4.348%, 1 figures beyond 1% and 0.5"

# 25 against 25.2 stays within 1%
views close
sed -i '0,/values("20,22,25")/s//values("20,22,25.2")/' "$work/close/tiny_SS.lib"
if check --dir "$work/close" --repeat "$work/clean" > "$work/close.log" 2>&1; then
  echo "ok    close: the check passed"
  passed=$((passed + 1))
else
  echo "FAIL  close: the check failed"
  failed=$((failed + 1))
fi

echo "views_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
