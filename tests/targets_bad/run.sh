#!/bin/sh
# The target check must fail on a netlist over the SLVT limit, on a missing
# netlist, on a netlist with no standard cell, and on a banned cell or a
# banned list it cannot read.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

expect_failure() {
  name=$1
  shift
  if python3 "$root/scripts/check_targets.py" "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL  $name: the check passed"
    failed=$((failed + 1))
  else
    echo "ok    $name: the check failed ($(head -1 "$work/$name.log"))"
  fi
}

printf 'module top;\n  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(b));\n  INVx1_ASAP7_75t_SL u2 (.A(b), .Y(c));\n  INVx1_ASAP7_75t_R u3 (.A(c), .Y(d));\nendmodule\n' > "$work/slvt.v"
expect_failure slvt_over_limit --netlist "$work/slvt.v"
expect_failure missing --netlist "$work/none.v"
printf 'module top;\nendmodule\n' > "$work/empty.v"
expect_failure empty --netlist "$work/empty.v"
printf 'module top;\n  INVx1_ASAP7_75t_R u1 (.A(a), .Y(b));\n  AOI221xp5_ASAP7_75t_R u2 (.A1(a), .A2(b), .B1(a), .B2(b), .C(b), .Y(c));\nendmodule\n' > "$work/banned.v"
printf 'cell rule detail\nAOI221xp5_ASAP7_75t_R aoi_oai 5 inputs\n' > "$work/banned.txt"
expect_failure banned_cell --netlist "$work/banned.v" --banned "$work/banned.txt"
printf 'cell rule detail\nnot a cell name\n' > "$work/unreadable.txt"
expect_failure banned_list_unparsed --netlist "$work/banned.v" --banned "$work/unreadable.txt"
expect_failure banned_list_missing --netlist "$work/banned.v" --banned "$work/none.txt"
exit $failed
