#!/bin/sh
# The power split must pass on a small table whose groups add up to the given
# total, and fail on a wrong total, an empty group, a macro outside the macro
# groups, a power it cannot parse, a short row, a wrong header, a missing
# table and limits that give no macro allowance.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

cat > "$work/limits.toml" <<'TOML'
[power]
macro_mw.fakeram_256x64 = 3.6
macro_mw.fakeregfile_128x64 = 3.6
TOML
printf '[power]\nworkload = "x"\n' > "$work/no_allowance.toml"

header='instance	cell	internal_w	switching_w	leakage_w	total_w'
{
  echo "$header"
  echo 'u_literal.u_bank0.u_macro	fakeram_256x64	0.001	0	0	0.001'
  echo 'u_outfifo.u_lit_hi.u_macro	fakeregfile_128x64	0.001	0	0	0.001'
  echo 'u_outfifo.u_rec0.u_macro	fakeregfile_128x64	0.001	0	0	0.001'
  echo 'clkbuf_0_clk	BUFx24_ASAP7_75t_SL	0.002	0	0	0.002'
  echo 'u_trim.g1	NAND2xp5_ASAP7_75t_R	0.001	0	0	0.001'
} > "$work/good.tsv"
# 3 macros at 1 mW + 3.6 mW, 2 mW of clock tree and 1 mW of logic
total=16.8

check() {
  python3 "$root/scripts/power_groups.py" "$2" --limits "${3:-$work/limits.toml}" --total-mw "${4:-$total}" \
    > "$work/$1.log" 2>&1
}

expect_pass() {
  if check "$@"; then
    echo "ok    $1: the split passed"
    passed=$((passed + 1))
  else
    echo "FAIL  $1: the split failed"
    cat "$work/$1.log"
    failed=$((failed + 1))
  fi
}

expect_failure() {
  if check "$@"; then
    echo "FAIL  $1: the split passed"
    cat "$work/$1.log"
    failed=$((failed + 1))
  else
    echo "ok    $1: the split failed: $(tail -n 1 "$work/$1.log")"
    passed=$((passed + 1))
  fi
}

expect_pass good "$work/good.tsv"
expect_failure wrong_total "$work/good.tsv" "$work/limits.toml" 20.0
grep -v 'u_trim' "$work/good.tsv" > "$work/no_logic.tsv"
expect_failure empty_group "$work/no_logic.tsv" "$work/limits.toml" 15.8
sed 's/^u_outfifo.u_rec0.u_macro/u_outfifo.u_spare.u_macro/' "$work/good.tsv" > "$work/stray_macro.tsv"
expect_failure stray_macro "$work/stray_macro.tsv"
sed 's/^\(u_trim.g1.*\)0.001$/\1n\/a/' "$work/good.tsv" > "$work/unparsed.tsv"
expect_failure unparsed_power "$work/unparsed.tsv"
sed 's/^\(u_trim.g1\t[^\t]*\).*/\1/' "$work/good.tsv" > "$work/short.tsv"
expect_failure short_row "$work/short.tsv"
sed '1s/total_w/power_w/' "$work/good.tsv" > "$work/header.tsv"
expect_failure wrong_header "$work/header.tsv"
expect_failure missing_table "$work/none.tsv"
expect_failure no_allowance "$work/good.tsv" "$work/no_allowance.toml"

echo "power_groups_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
