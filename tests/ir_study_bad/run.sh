#!/bin/sh
# The study's collector must pass on good runs and fail on a failed or
# unfinished run, an unparsable line, a missing or unexpected alignment, a rail
# without a bump and a drop over the limit. Its alignments must include the
# shifts at which a pad reaches a die edge. A list of sign-off bump maps must
# fail without the centred map, with an alignment that the study did not
# solve, and where no listed map lies near a pick and reads nearly as high.
# A record reading must fail without its report, its ir check or a drop line.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cases=$root/tests/cases/ir_study_bad
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

make_case() {
  for part in 00 01; do
    mkdir -p "$work/$1/part_$part"
    echo 0 > "$work/$1/part_$part/exit_status"
  done
  cp "$cases/good.rpt" "$work/$1/part_00/ir_study.rpt"
  cp "$cases/good2.rpt" "$work/$1/part_01/ir_study.rpt"
}

collect() {
  python3 "$root/scripts/ir_study.py" collect "$work/$1"/part_* --shifts "$cases/shifts.txt" \
    --table "$work/$1/table.txt" --picks-out "$work/$1/picks.txt" > "$work/$1.log" 2>&1
}

expect_failure() {
  if collect "$1"; then
    echo "FAIL  $1: the collector passed"
    failed=$((failed + 1))
  elif grep -qF -- "$2" "$work/$1.log"; then
    echo "ok    $1: the collector failed"
  else
    echo "FAIL  $1: no line '$2'"
    cat "$work/$1.log"
    failed=$((failed + 1))
  fi
}

make_case good
if collect good && grep -qx 'vss_1 25 5 2.314 u_outfifo.u_rec1.u_macro' "$work/good/picks.txt"; then
  echo "ok    good: the collector passed and named the worst alignment"
else
  echo "FAIL  good: the collector failed on good runs or named another alignment"
  cat "$work/good.log"
  failed=$((failed + 1))
fi

make_case crashed
echo 1 > "$work/crashed/part_01/exit_status"
expect_failure crashed "FAIL  part_01: run exit 1"

make_case unfinished
rm "$work/unfinished/part_00/exit_status"
expect_failure unfinished "FAIL  part_00: exit_status missing"

make_case unparsed
sed -i 's/worst_mv 7.15 worst_pct/worst_uv 7.15 worst_pct/' "$work/unparsed/part_00/ir_study.rpt"
expect_failure unparsed "FAIL  part_00: ir_study.rpt:5: cannot parse"

make_case missing
sed -i '/VSS shift 25.000 5.000/d' "$work/missing/part_01/ir_study.rpt"
expect_failure missing "FAIL  no VSS drop at 25 5"

make_case unexpected
sed -i 's/shift 0.000 5.000/shift 0.000 7.500/' "$work/unexpected/part_00/ir_study.rpt"
expect_failure unexpected "FAIL  a drop at 0 7.5, which is not an alignment of the study"

make_case unfed
sed -i 's/^ir_drop VSS shift 0.000 0.000 .*/ir_drop VSS shift 0.000 0.000 bumps 0 points 0 unfed/' "$work/unfed/part_00/ir_study.rpt"
expect_failure unfed "FAIL  part_00: ir_study.rpt:5: a rail has no bump"

make_case over_limit
sed -i 's/worst_mv 16.20 worst_pct 2.314/worst_mv 21.70 worst_pct 3.100/' "$work/over_limit/part_01/ir_study.rpt"
expect_failure over_limit "FAIL  VSS 3.100% over 3.0% at 25 5"

# alignments
python3 "$root/scripts/ir_study.py" shifts "$cases/die.def" --out "$work/shifts.txt" > "$work/shifts.log" 2>&1
if grep -qx '3.17 0' "$work/shifts.txt" && grep -qx '3.22 0' "$work/shifts.txt" && grep -qx '0 21.45' "$work/shifts.txt"; then
  echo "ok    shifts: the die-edge shifts are in"
else
  echo "FAIL  shifts: a die-edge shift is missing"
  failed=$((failed + 1))
fi
sed '/DIEAREA/d' "$cases/die.def" > "$work/nodie.def"
if python3 "$root/scripts/ir_study.py" shifts "$work/nodie.def" --out "$work/nodie.txt" > "$work/nodie.log" 2>&1; then
  echo "FAIL  no_die: the alignments were written without a die"
  failed=$((failed + 1))
else
  echo "ok    no_die: the alignments need a die"
fi

# list of sign-off bump maps
listed() {
  printf '%s\n' "$2" | tr '|' '\n' > "$work/$1.list"
  python3 "$root/scripts/ir_study.py" listed --list "$work/$1.list" --table "$cases/near_table.txt" \
    --picks "$cases/near_picks.txt" > "$work/$1.log" 2>&1
}

expect_listed_failure() {
  if listed "$1" "$2"; then
    echo "FAIL  $1: the list passed"
    failed=$((failed + 1))
  elif grep -qF -- "$3" "$work/$1.log"; then
    echo "ok    $1: the list failed"
  else
    echo "FAIL  $1: no line '$3'"
    cat "$work/$1.log"
    failed=$((failed + 1))
  fi
}

for case in "listed_exact|centred 0 0|vdd_1 3.12 20|vss_1 28.12 46.4" "listed_near|centred 0 0|vdd_1 3.17 20|vss_1 28.12 46.4"; do
  name=${case%%|*}
  if listed "$name" "${case#*|}"; then
    echo "ok    $name: the list passed"
  else
    echo "FAIL  $name: the list failed"
    cat "$work/$name.log"
    failed=$((failed + 1))
  fi
done
expect_listed_failure listed_low "centred 0 0|vdd_1 3.12 21.5|vss_1 28.12 46.4" \
  "FAIL  no listed map within 2.5 um of the VDD pick at 3.12 20 (2.879%) reads within 0.01 points of it"
expect_listed_failure listed_missing "centred 0 0|vdd_1 3.12 20" \
  "FAIL  no listed map within 2.5 um of the VSS pick at 28.12 46.4"
expect_listed_failure listed_no_centred "vdd_1 3.12 20|vss_1 28.12 46.4" "FAIL  the list has no map 'centred 0 0'"
expect_listed_failure listed_unknown "centred 0 0|vdd_1 3.12 20|vss_1 28.12 46.4|vss_2 28.12 45" \
  "FAIL  vss_2 at 28.12 45 is not an alignment of the study"

# figures of a record reading
record() {
  python3 "$root/scripts/ir_study.py" record --report "$2" --label "$1" > "$work/$1.log" 2>&1
}

if record record_good "$cases/record.json" && grep -qF 'power 96.9 mW (macros 74.4), VDD 2.94% (20.6 mV' "$work/record_good.log"; then
  echo "ok    record_good: the figures were read"
else
  echo "FAIL  record_good: the figures were not read"
  cat "$work/record_good.log"
  failed=$((failed + 1))
fi
sed 's#drop/VSS#drop/GND#' "$cases/record.json" > "$work/record_rail.json"
sed 's#"checks": {#"checks": {"power": {}, "none": {#; s#"ir": {#"old_ir": {#' "$cases/record.json" > "$work/record_no_ir.json"
sed 's#2.9413 %#2.9413 percent#' "$cases/record.json" > "$work/record_unparsed.json"
for case in "record_missing|$work/none.json|not found" "record_rail|$work/record_rail.json|cannot parse drop/VSS" \
    "record_no_ir|$work/record_no_ir.json|no ir check" "record_unparsed|$work/record_unparsed.json|cannot parse drop/VDD"; do
  name=${case%%|*}
  rest=${case#*|}
  if record "$name" "${rest%%|*}"; then
    echo "FAIL  $name: the record passed"
    failed=$((failed + 1))
  elif grep -qF -- "${rest#*|}" "$work/$name.log"; then
    echo "ok    $name: the record failed"
  else
    echo "FAIL  $name: no line '${rest#*|}'"
    cat "$work/$name.log"
    failed=$((failed + 1))
  fi
done

exit $failed
