#!/bin/sh
# The ECO check must pass on eco.def and fail on each fault planted in a copy
# of it, on a missing file and on a line that it cannot parse.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/eco_bad
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

check() {
  python3 "$root/scripts/check_eco.py" --frozen "$cases/frozen.def" --banned "$cases/banned.txt" \
    --lef-dir "$cases/lef" "$@"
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

# the clean ECO: g1 replaced by two new cells, g2 swapped to an allowed cell,
# and one instance in 40 moved (2.5%)
if check --eco "$cases/eco.def" --netlist "$cases/eco.v" > "$work/clean.log" 2>&1; then
  echo "ok    clean: the check passed"
  passed=$((passed + 1))
else
  echo "FAIL  clean: the check failed"
  cat "$work/clean.log"
  failed=$((failed + 1))
fi

sed 's/^    - g2 AO221x1_ASAP7_75t_R /    - g2 AOI221xp5_ASAP7_75t_R /' "$cases/eco.def" > "$work/banned.def"
expect_failure banned --eco "$work/banned.def"
expect_line banned "FAIL  banned: 1 banned instances in the ECO DEF"

sed 's/ AO221x1_ASAP7_75t_R g2 / AOI221xp5_ASAP7_75t_R g2 /' "$cases/eco.v" > "$work/banned.v"
expect_failure banned_netlist --eco "$cases/eco.def" --netlist "$work/banned.v"
expect_line banned_netlist "FAIL  banned: 1 banned instances in the ECO netlist"

grep -v ' eco_g1_1 ' "$cases/eco.v" > "$work/stale.v"
expect_failure stale_netlist --eco "$cases/eco.def" --netlist "$work/stale.v"
expect_line stale_netlist "only in the DEF: eco_g1_1"

sed 's/^\(    - ram0 fakeram_256x64 + FIXED\) ( 20000 20000 )/\1 ( 20054 20000 )/' "$cases/eco.def" > "$work/macro.def"
expect_failure macro --eco "$work/macro.def"
expect_line macro "FAIL  macros: 1 in the frozen DEF, 1 moved"

sed '/^    - in_a /,/PLACED/ s/+ PLACED ( 42 3000 )/+ PLACED ( 42 3270 )/' "$cases/eco.def" > "$work/pin.def"
expect_failure pin --eco "$work/pin.def"
expect_line pin "FAIL  pins: 4 pins, 0 missing, 0 added, 1 changed"

sed '/^    - out_y /,/PLACED/ s/LAYER M4/LAYER M6/' "$cases/eco.def" > "$work/pin_layer.def"
expect_failure pin_layer --eco "$work/pin_layer.def"
expect_line pin_layer "changed out_y: M4"

sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 50000 40270 ) ;/' "$cases/eco.def" > "$work/die.def"
expect_failure die --eco "$work/die.def"
expect_line die "FAIL  outline: die (0.000 0.000 50.000 40.000) um, ECO (0.000 0.000 50.000 40.270) um"

sed 's/^ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 300/ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 299/' "$cases/eco.def" > "$work/core.def"
expect_failure core --eco "$work/core.def"
expect_line core "FAIL  outline: core"

# a second moved instance takes the share to 5%
sed 's/^\(    - u6 INVx1_ASAP7_75t_R + PLACED\) ( 5616 2160 )/\1 ( 5670 2160 )/' "$cases/eco.def" > "$work/moved.def"
expect_failure moved --eco "$work/moved.def"
expect_line moved "FAIL  changes: 2 of 40 frozen instances (5.00%)"

sed 's/^\(    - u7\) INVx1_ASAP7_75t_R /\1 AO221x1_ASAP7_75t_R /; s/^    - u8 .*//; s/^COMPONENTS 45 ;/COMPONENTS 44 ;/' \
  "$cases/eco.def" > "$work/resized.def"
expect_failure resized --eco "$work/resized.def"
expect_line resized "FAIL  changes: 3 of 40 frozen instances (7.50%)"

# The replacement naming exempts only cells named after a banned instance.
sed 's/^    - u10 INVx1_ASAP7_75t_R /    - eco_u10_0 INVx1_ASAP7_75t_R /' "$cases/eco.def" > "$work/renamed.def"
expect_failure renamed --eco "$work/renamed.def"
expect_line renamed "FAIL  changes: 3 of 40 frozen instances (7.50%)"

expect_failure missing --eco "$work/none.def"
expect_line missing "FAIL  input: ParseError: missing DEF"

expect_failure missing_banned --eco "$cases/eco.def" --banned "$work/none.txt"
expect_line missing_banned "FAIL  input: ParseError: missing banned list"

sed 's/^\(    - u9 INVx1_ASAP7_75t_R\) + PLACED/\1 + PLACD/' "$cases/eco.def" > "$work/unparsed.def"
expect_failure unparsed --eco "$work/unparsed.def"
expect_line unparsed "unparsed component field PLACD"

sed 's/^COMPONENTS 45 ;/COMPONENTS 46 ;/' "$cases/eco.def" > "$work/count.def"
expect_failure count --eco "$work/count.def"
expect_line count "COMPONENTS declares 46 items and holds 45"

sed '/^END DESIGN/d' "$cases/eco.def" > "$work/truncated.def"
expect_failure truncated --eco "$work/truncated.def"
expect_line truncated "no END DESIGN"

echo "eco_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
