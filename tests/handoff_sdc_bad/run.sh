#!/bin/sh
# The hand-off constraint check must pass on the small block of its case
# folder and fail on each fault planted in a copy of its written constraints,
# on a missing SPEF, on a timer that crashes and on a report line that it
# cannot parse.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/handoff_sdc_bad
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# fresh hand-off folder with the netlist, the SPEF of each corner and the written constraints
handoff() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1"
  cp "$cases/tiny.v" "$cases/tiny_func.sdc" "$work/$1/"
  for corner in SS FF; do
    cp "$cases/tiny.spef" "$work/$1/tiny_$corner.spef"
  done
}

check() {
  python3 "$root/scripts/check_handoff_sdc.py" --name tiny --committed "$cases/constraints" --modes func \
    --corners "SS FF" --liberty "$cases/tiny_%CORNER%.lib" --jobs 2 "$@"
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

handoff clean
if check --dir "$work/clean" > "$work/clean.log" 2>&1; then
  echo "ok    clean: the check passed"
  passed=$((passed + 1))
else
  echo "FAIL  clean: the check failed"
  cat "$work/clean.log"
  failed=$((failed + 1))
fi
expect_line clean "func SS: written and committed agree within 1 ps"
if [ -f "$work/clean/sdc_summary.txt" ]; then
  passed=$((passed + 1))
else
  echo "FAIL  clean: no sdc_summary.txt"
  failed=$((failed + 1))
fi

# still computes its budgets through the sign-off procedures
handoff sourced
sed -i 's|^# reference registers$|source /opt/signoff/sdc.tcl\nset core [at_mean_arrival clk]|' "$work/sourced/tiny_func.sdc"
sed -i 's|-clock clk -reference_pin \[get_pins {r0/CLK}\]|{*}$core|' "$work/sourced/tiny_func.sdc"
expect_failure sourced --dir "$work/sourced"
expect_line sourced "FAIL  tiny_func.sdc: no source or other Tcl file and process command"

handoff nothing
echo 'set_load 4 [get_ports no_such_port]' >> "$work/nothing/tiny_func.sdc"
expect_failure nothing --dir "$work/nothing"
expect_line nothing "FAIL  func SS written: no warning or error while reading the constraints"

handoff outside
echo 'read_sdc ../extra.sdc' >> "$work/outside/tiny_func.sdc"
touch "$work/extra.sdc"
expect_failure outside --dir "$work/outside"
expect_line outside "FAIL  tiny_func.sdc: no file outside the hand-off folder"

handoff unconstrained
sed -i '/set_output_delay/d' "$work/unconstrained/tiny_func.sdc"
expect_failure unconstrained --dir "$work/unconstrained"
expect_line unconstrained "FAIL  func FF written: 1 unconstrained endpoints"

# 5 ps more output budget than the committed constraints give
handoff budget
sed -i 's/-max 200 \[get_ports q\]/-max 205 [get_ports q]/' "$work/budget/tiny_func.sdc"
expect_failure budget --dir "$work/budget"
expect_line budget "FAIL  func SS: written and committed agree within 1 ps, setup 5.000 ps apart"

handoff missing
rm "$work/missing/tiny_FF.spef"
expect_failure missing --dir "$work/missing"
expect_line missing "FAIL  func FF written: session ran to its end"

# a timer that dies after the first marker
handoff crash
printf '#!/bin/sh\necho "check_sdc: read begin"\nkill -SEGV $$\n' > "$work/crash.sh"
chmod +x "$work/crash.sh"
expect_failure crash --dir "$work/crash" --sta "$work/crash.sh"
expect_line crash "FAIL  func SS written: session ran to its end (exit -11)"

# a slack line that no longer reads as a number
handoff unparsed
printf '#!/bin/sh\nsta "$@" | sed "s/^check_sdc: slack setup /check_sdc: slack setup x/"\n' > "$work/unparsed.sh"
chmod +x "$work/unparsed.sh"
expect_failure unparsed --dir "$work/unparsed" --sta "$work/unparsed.sh"
expect_line unparsed "FAIL  func SS written: every report line parsed"

echo "handoff_sdc_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
