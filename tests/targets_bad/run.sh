#!/bin/sh
# The target check must fail on a netlist over the SLVT limit, on a missing
# netlist and on a netlist with no standard cell.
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
exit $failed
