#!/bin/sh
# The window count must pass on a good draw and fail on a missing report, a
# report without a drc result, a failed drc check and a draw without windows.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
python=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# one window of a 20 x 10 um die, shapes in its lower left square
make_draw() {
  mkdir -p "$work/$1/drc"
  "$python" - "$work/$1/drc/window0.gds" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
layer = layout.layer(19, 0)
for x in range(8):
    top.shapes(layer).insert(db.DBox(1 + x, 1, 1.5 + x, 2))
top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 20, 10))
layout.write(sys.argv[1])
PYTHON
  printf '{"checks": {"drc": {"status": "%s", "figures": {"drc_violations": {"value": %s}}}}}\n' "$2" "$3" \
    > "$work/$1/report.json"
}

count() {
  "$python" "$root/scripts/drc_windows.py" "$work/$1" --width 20 --height 10 > "$work/$1.log" 2>&1
}

expect() {
  if count "$1"; then result=pass; else result=fail; fi
  if [ "$result" = "$2" ]; then
    echo "ok    $1: $result"
  else
    echo "FAIL  $1: $result, expected $2"
    sed 's/^/      /' "$work/$1.log"
    failed=$((failed + 1))
  fi
}

make_draw good pass 0
expect good pass

make_draw no_report pass 0
rm "$work/no_report/report.json"
expect no_report fail

make_draw no_result pass 0
echo '{"checks": {}}' > "$work/no_result/report.json"
expect no_result fail

make_draw failed fail 3
expect failed fail

make_draw no_window pass 0
rm "$work/no_window/drc/window0.gds"
expect no_window fail

[ $failed -eq 0 ] || { echo "drc_windows_bad: $failed cases wrong"; exit 1; }
echo "drc_windows_bad: every case as expected"
