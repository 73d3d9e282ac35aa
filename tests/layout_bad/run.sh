#!/bin/sh
# The layout check must fail on each fault of bad.def, on a missing file and
# on a line that it cannot parse.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/layout_bad
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect_failure() {
  name=$1
  shift
  if python3 "$root/scripts/check_layout.py" --settings "$root/flow/settings.tcl" "$@" > "$work/$name.log" 2>&1; then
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

expect_failure faults --floorplan "$cases/bad.def" --placed "$cases/bad.def"
while IFS= read -r line; do
  expect_line faults "$line"
done < "$cases/expected.txt"

expect_failure missing --floorplan "$cases/bad.def" --placed "$work/none.def"
expect_line missing "FAIL  input: ParseError: missing DEF"

sed 's/^TRACKS/TRAKS/' "$cases/bad.def" > "$work/unparsed.def"
expect_failure unparsed --floorplan "$cases/bad.def" --placed "$work/unparsed.def"
expect_line unparsed "unparsed statement TRAKS"

# A die 1.48 times as wide as it is tall, with the rows moved along, breaks
# only the outline's aspect.
awk '/^DIEAREA/ { print "DIEAREA ( 0 0 ) ( 177600 120000 ) ;"; next } { print }' "$cases/bad.def" > "$work/aspect.def"
expect_failure aspect --floorplan "$work/aspect.def" --placed "$cases/bad.def"
expect_line aspect "FAIL  floorplan: die 177.600 x 120.000 um, aspect 1.4800 within 1.495 to 1.505"

echo "layout_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
