#!/bin/sh
# The abstract check must pass on the committed abstract against itself and
# against a copy with other obstructions, and fail on each fault planted in a
# copy, on a truncated file, a missing file and a statement it cannot parse.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
reference=$root/views/elaenia_seq.lef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

check() {
  python3 "$root/scripts/check_abstract.py" --reference "$reference" --grade "$1"
}

expect_pass() {
  if check "$2" > "$work/$1.log" 2>&1; then
    echo "ok    $1: the check passed"
    passed=$((passed + 1))
  else
    echo "FAIL  $1: the check failed"
    cat "$work/$1.log"
    failed=$((failed + 1))
  fi
}

expect_failure() {
  if check "$2" > "$work/$1.log" 2>&1; then
    echo "FAIL  $1: the check passed"
    failed=$((failed + 1))
    return 1
  fi
  echo "ok    $1: the check failed"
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

# first signal pin and first output pin of the abstract
first=$(awk '$1 == "PIN" { print $2; exit }' "$reference")
output=$(awk '$1 == "PIN" { pin = $2 } $1 == "DIRECTION" && $2 == "OUTPUT" { print pin; exit }' "$reference")

expect_pass self "$reference"
expect_line self "ok    abstract:"

# obstructions and comments may differ
awk '$1 == "OBS" { obstruction = 1 } obstruction && $1 == "LAYER" && $2 == "M9" { getline; next } { print }
     NR == 1 { print "# another comment" }' "$reference" > "$work/obstruction.lef"
expect_pass obstruction "$work/obstruction.lef"

# the first shape of the first pin moves by one M5 pitch (48 nm)
awk -v pin="$first" '$1 == "PIN" { inside = ($2 == pin) }
     inside && !moved && $1 == "RECT" { printf "        RECT %.3f %s %.3f %s ;\n", $2 + 0.048, $3, $4 + 0.048, $5; moved = 1; next }
     { print }' "$reference" > "$work/moved.lef"
expect_failure moved "$work/moved.lef"
expect_line moved "$first shapes: reference"

awk -v pin="$first" '$1 == "PIN" { inside = ($2 == pin) }
     inside && !changed && $1 == "LAYER" { print "      LAYER " ($2 == "M5" ? "M4" : "M5") " ;"; changed = 1; next }
     { print }' "$reference" > "$work/layer.lef"
expect_failure layer "$work/layer.lef"
expect_line layer "$first shapes: reference"

awk -v pin="$first" '$1 == "PIN" && $2 == pin { skip = 1 } !skip { print } $1 == "END" && $2 == pin { skip = 0 }' \
  "$reference" > "$work/removed.lef"
expect_failure removed "$work/removed.lef"
expect_line removed "$first pin: reference present; grade missing"

awk -v pin="$first" '{ print }
     $1 == "PIN" && $2 == pin { copy = 1 }
     copy { block = block ($2 == pin ? "  " $1 " spare_in" : $0) "\n" }
     copy && $1 == "END" && $2 == pin { copy = 0; printf "%s", block }' \
  "$reference" > "$work/added.lef"
expect_failure added "$work/added.lef"
expect_line added "spare_in pin: reference missing; grade present"

awk '$1 == "PIN" { inside = ($2 == "VDD") } inside && !removed && $1 == "RECT" { removed = 1; next } { print }' \
  "$reference" > "$work/supply.lef"
expect_failure supply "$work/supply.lef"
expect_line supply "VDD shapes: reference"

# one placement site (54 nm) wider
awk '$1 == "SIZE" { printf "  SIZE %.3f BY %s ;\n", $2 + 0.054, $4; next } { print }' "$reference" > "$work/size.lef"
expect_failure size "$work/size.lef"
expect_line size "macro SIZE: reference"

awk -v pin="$output" '$1 == "PIN" { inside = ($2 == pin) }
     inside && $1 == "DIRECTION" { print "    DIRECTION INPUT ;"; next } { print }' "$reference" > "$work/direction.lef"
expect_failure direction "$work/direction.lef"
expect_line direction "$output DIRECTION: reference OUTPUT; grade INPUT"

# every pin moves, so the listing stops at 20
awk '$1 == "RECT" && !obstruction { printf "        RECT %.3f %s %.3f %s ;\n", $2 + 0.048, $3, $4 + 0.048, $5; next }
     $1 == "OBS" { obstruction = 1 } { print }' "$reference" > "$work/shifted.lef"
expect_failure shifted "$work/shifted.lef"
expect_line shifted "more differences"

lines=$(wc -l < "$reference")
head -n $((lines / 2)) "$reference" > "$work/truncated.lef"
expect_failure truncated "$work/truncated.lef"
expect_line truncated "the block is not terminated"

sed '$d' "$reference" > "$work/library.lef"
expect_failure library "$work/library.lef"
expect_line library "no END LIBRARY"

expect_failure missing "$work/none.lef"
expect_line missing "FAIL  input: ParseError: cannot read"

awk -v pin="$first" '{ print } $1 == "PIN" && $2 == pin { print "    ANTENNAGATEAREA 0.01 ;" }' \
  "$reference" > "$work/unparsed.lef"
expect_failure unparsed "$work/unparsed.lef"
expect_line unparsed "unparsed statement ANTENNAGATEAREA in MACRO"

sed 's/USE POWER ;/USE SIGNAL ;/; s/USE GROUND ;/USE SIGNAL ;/' "$reference" > "$work/unpowered.lef"
expect_failure unpowered "$work/unpowered.lef"
expect_line unpowered "has no supply pin"

echo "abstract_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
