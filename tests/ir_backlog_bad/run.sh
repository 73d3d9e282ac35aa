#!/bin/sh
# The backlog power table must give each listed FIFO macro the every-edge
# power of its Liberty clock pins at the clock period, and fail on a macro
# missing from the table, a missing Liberty file, a clock pin without power,
# an unparsable table line and a missing period. The backlog check must pass
# on good runs, with a drop at the limit less the margin, and fail on a drop
# over it, a failed run, an unparsable line and a missing alignment. The
# breakdown must add its layers up to the drop, and fail on a failed run, a
# run of the wrong layer, a missing layer and a base that the table does not
# read.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
study="python3 $root/scripts/ir_study.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0
macros="u_outfifo/u_rec0/u_macro u_outfifo/u_rec1/u_macro"

pass() {
  echo "ok    $1: $2"
}

fail() {
  echo "FAIL  $1: $2"
  cat "$work/$1.log"
  failed=$((failed + 1))
}

# $1 case, $2 expected line; the command follows
expect_failure() {
  name=$1
  line=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    fail "$name" "passed"
  elif grep -qF -- "$line" "$work/$name.log"; then
    pass "$name" "failed"
  else
    fail "$name" "no line '$line'"
  fi
}

# power table
backlog() {
  table=$1
  liberty=$2
  shift 2
  $study backlog --power "$table" --macros $macros --liberty-dir "$liberty" --out "$work/power.tsv" "$@"
}

mkdir -p "$work/lib"
cp "$here/fifo.lib" "$work/lib/fifo.lib"
if backlog "$here/instances.tsv" "$work/lib" --design "$here/design.json" > "$work/good_power.log" 2>&1 \
    && grep -qF 'rclk 1.345 + 1.345 pJ, wclk 1.345 + 1.345 pJ a cycle, 6.459 mW with every edge at 0.833 ns' \
      "$work/good_power.log" \
    && grep -qF 'u_outfifo.u_rec0.u_macro 6.459 mW clocks + 0.139 mW leakage and switching' "$work/good_power.log" \
    && awk -F '\t' '$1 == "u_outfifo.u_rec0.u_macro" && $6 > 0.0065974 && $6 < 0.0065976 { found = 1 }
      $1 == "u_literal.u_bank0.u_macro" && $6 == "0.0018979" { kept = 1 } END { exit !(found && kept) }' \
      "$work/power.tsv"; then
  pass good_power "the clock power was derived and the other rows kept"
else
  fail good_power "wrong clock power or table"
fi
if backlog "$here/instances.tsv" "$work/lib" --period-ns 1.0 > "$work/period.log" 2>&1 \
    && grep -qF '5.380 mW with every edge at 1 ns' "$work/period.log"; then
  pass period "a given period wins"
else
  fail period "the given period was not taken"
fi

grep -v u_rec1 "$here/instances.tsv" > "$work/no_macro.tsv"
expect_failure no_macro "u_outfifo.u_rec1.u_macro is not in" backlog "$work/no_macro.tsv" "$work/lib" --period-ns 1.0
expect_failure no_liberty "fifo.lib: [Errno 2]" backlog "$here/instances.tsv" "$work" --period-ns 1.0
mkdir -p "$work/no_power"
sed '/pin(wclk)/,/^    }$/{/internal_power/,/^        }$/d}' "$here/fifo.lib" > "$work/no_power/fifo.lib"
expect_failure no_clock_power "fifo/wclk is a clock pin without rise and fall power" \
  backlog "$here/instances.tsv" "$work/no_power" --period-ns 1.0
sed 's/\t0.0001289\t0.0003289$/\t0.0001289/' "$here/instances.tsv" > "$work/unparsed.tsv"
expect_failure unparsed_table "unparsed.tsv:3: cannot parse" backlog "$work/unparsed.tsv" "$work/lib" --period-ns 1.0
echo '{"clocks": [{"port": "apb_pclk", "period_ns": 10.0}]}' > "$work/no_clock.json"
expect_failure no_period "gives no period for the clock clk" \
  backlog "$here/instances.tsv" "$work/lib" --design "$work/no_clock.json"

# check on the table
drop_line() {
  mv=$(awk "BEGIN { printf \"%.2f\", $4 * 7 }")
  echo "ir_drop $1 shift $2 $3 bumps 12 points 240 worst_mv $mv worst_pct $4 at u_outfifo.u_rec0.u_macro"
}

make_study() {
  for part in 00 01; do
    mkdir -p "$work/$1/part_$part"
    echo 0 > "$work/$1/part_$part/exit_status"
    printf 'logic_power_mw 21.90\nmacro_power_mw 71.31\nscaled_layers none\n' > "$work/$1/part_$part/ir_study.rpt"
  done
  { drop_line VDD 0.000 0.000 1.128; drop_line VSS 0.000 0.000 0.924; } >> "$work/$1/part_00/ir_study.rpt"
  { drop_line VDD 25.000 0.000 "$2"; drop_line VSS 25.000 0.000 2.311; } >> "$work/$1/part_01/ir_study.rpt"
  printf '0 0\n25 0\n' > "$work/$1/shifts.txt"
}

collect() {
  $study collect "$work/$1"/part_* --shifts "$work/$1/shifts.txt" --table "$work/$1/table.txt" \
    --picks-out "$work/$1/picks.txt" --limit 3.0 --margin 0.075
}

make_study good 2.900
if collect good > "$work/good.log" 2>&1 && grep -qx 'vdd_1 25 0 2.900 u_outfifo.u_rec0.u_macro' "$work/good/picks.txt" \
    && grep -qF 'VDD worst 2.900% at 25 0, 2.975% with the margin' "$work/good.log"; then
  pass good "the check passed and named the worst alignment"
else
  fail good "the check failed on good runs or named another alignment"
fi
make_study at_limit 2.925
if collect at_limit > "$work/at_limit.log" 2>&1; then
  pass at_limit "a drop at the limit less the margin passed"
else
  fail at_limit "a drop at the limit less the margin failed"
fi
make_study over_limit 2.950
expect_failure over_limit "FAIL  VDD 2.950% + 0.075 over 3% at 25 0" collect over_limit
make_study crashed 2.900
echo 134 > "$work/crashed/part_01/exit_status"
expect_failure crashed "FAIL  part_01: run exit 134" collect crashed
make_study unparsed 2.900
sed -i 's/worst_pct 1.128/worst_pct 1,128/' "$work/unparsed/part_00/ir_study.rpt"
expect_failure unparsed "FAIL  part_00: ir_study.rpt:4: cannot parse" collect unparsed
make_study missing 2.900
sed -i '/VSS shift 25.000/d' "$work/missing/part_01/ir_study.rpt"
expect_failure missing "FAIL  no VSS drop at 25 0" collect missing

# breakdown
# VDD at 25 0 with 20.3 mV at the probe, 15.0 mV of it on M8 and 5.3 on M9
probe_run() {
  mkdir -p "$work/runs/$1"
  echo 0 > "$work/runs/$1/exit_status"
  pct=$(awk "BEGIN { printf \"%.3f\", $3 / 7 }")
  printf 'logic_power_mw 21.90\nmacro_power_mw 71.31\nscaled_layers %s\n' "$2" > "$work/runs/$1/ir_study.rpt"
  echo "ir_drop VDD shift 25.000 0.000 bumps 12 points 240 worst_mv $3 worst_pct $pct at u_outfifo.u_rec0.u_macro probe_mv $3" \
    >> "$work/runs/$1/ir_study.rpt"
}

make_runs() {
  rm -rf "$work/runs"
  probe_run base none 20.3000
  probe_run M8_low "M8 0.9" 18.8000
  probe_run M8_high "M8 1.1" 21.8000
  probe_run M9_low "M9 0.9" 19.7700
  probe_run M9_high "M9 1.1" 20.8300
}

breakdown() {
  $study breakdown "$work/runs" --rail VDD --picks "$work/good/picks.txt" --table "$work/good/table.txt" \
    --layers "$@" --step 0.1 --out "$work/breakdown.txt"
}

make_runs
if breakdown M8 M9 > "$work/good_breakdown.log" 2>&1 && grep -qE '^M8 +15\.000 +2\.143 +73\.9%$' "$work/breakdown.txt" \
    && grep -qE '^sum +20\.300' "$work/breakdown.txt"; then
  pass good_breakdown "the parts add up to the drop"
else
  fail good_breakdown "wrong parts"
fi
echo 1 > "$work/runs/M9_high/exit_status"
expect_failure breakdown_crashed "FAIL  M9_high: run exit 1" breakdown M8 M9
make_runs
sed -i 's/scaled_layers M9 1.1/scaled_layers M8 1.1/' "$work/runs/M9_high/ir_study.rpt"
expect_failure breakdown_layer "FAIL  M9_high: scaled_layers M8 1.1, not M9 1.1" breakdown M8 M9
make_runs
expect_failure breakdown_short "the parts add up to 15.000 mV, not the 20.300 mV drop" breakdown M8
make_runs
sed -i 's/worst_pct 2.900 /worst_pct 2.700 /' "$work/runs/base/ir_study.rpt"
expect_failure breakdown_base "FAIL  base: 2.700% where the table reads 2.900%" breakdown M8 M9

exit $failed
