#!/bin/sh
# The offset collector must pass on good runs and fail on a missing report, an
# unparsable line, a drop over the limit, a missing run and a failed run.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

make_run() {
  dir=$1/x$2_y$3
  mkdir -p "$dir"
  cat > "$dir/ir_floorplan.rpt" <<REPORT
logic_power_mw 66.6
macro_power_mw 3.0
bump_pitch_um 50.0
pad_size_um 16.0
bump_shift_um $2 $3
ir_drop VDD bumps 12 points 240 worst_mv 10.03 worst_pct 1.59 limit_pct 3.0 met
ir_drop VSS bumps 8 points 192 worst_mv 8.59 worst_pct 1.36 limit_pct 3.0 met
REPORT
  echo 0 > "$dir/exit_status"
}

# runs at offsets 0 and 25 in x, 0 in y
make_case() {
  mkdir -p "$work/$1"
  make_run "$work/$1" 0 0
  make_run "$work/$1" 25 0
}

collect() {
  python3 "$root/scripts/ir_offsets.py" "$work/$1" --x 0 25 --y 0 > "$work/$1.log" 2>&1
}

expect_failure() {
  if collect "$1"; then
    echo "FAIL  $1: the collector passed"
    failed=$((failed + 1))
  elif grep -qF -- "$2" "$work/$1.log"; then
    echo "ok    $1: the collector failed"
  else
    echo "FAIL  $1: no line '$2'"
    failed=$((failed + 1))
  fi
}

make_case good
if collect good; then
  echo "ok    good: the collector passed"
else
  echo "FAIL  good: the collector failed on good runs"
  cat "$work/good.log"
  failed=$((failed + 1))
fi

make_case missing_report
rm "$work/missing_report/x25_y0/ir_floorplan.rpt"
expect_failure missing_report "FAIL  x25_y0: ir_floorplan.rpt missing"

make_case unparsed
sed -i 's/^ir_drop VSS bumps 8 points 192 worst_mv/ir_drop VSS bumps 8 points 192 worst_uv/' "$work/unparsed/x0_y0/ir_floorplan.rpt"
expect_failure unparsed "FAIL  x0_y0: ir_floorplan.rpt:7: cannot parse"

make_case over_limit
sed -i 's/worst_mv 8.59 worst_pct 1.36 limit_pct 3.0 met/worst_mv 20.16 worst_pct 3.20 limit_pct 3.0 missed/' "$work/over_limit/x25_y0/ir_floorplan.rpt"
echo 1 > "$work/over_limit/x25_y0/exit_status"
expect_failure over_limit "FAIL  x25_y0: VSS 3.20% over 3.0%"

make_case missing_run
rm -r "$work/missing_run/x0_y0"
expect_failure missing_run "FAIL  x0_y0: run folder missing"

make_case crashed
echo 1 > "$work/crashed/x0_y0/exit_status"
expect_failure crashed "FAIL  x0_y0: run exit 1 does not match the verdicts"

make_case wrong_shift
sed -i 's/^bump_shift_um .*/bump_shift_um 0 10/' "$work/wrong_shift/x0_y0/ir_floorplan.rpt"
expect_failure wrong_shift "FAIL  x0_y0: ir_floorplan.rpt was made with shift 0 10, not 0 0"

exit $failed
