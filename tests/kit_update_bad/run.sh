#!/bin/sh
# The kit update must fail, and leave no kit behind, on each broken copy of
# the platform below. Each case links the installed platform file by file and
# replaces one file with a damaged copy. The last case must pass.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=${KIT_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

if [ ! -d "$kit/lib/NLDM" ]; then
  echo "FAIL  no platform at $kit"
  exit 1
fi

platform() {
  rm -rf "$work/platform" "$work/out" "$work/out.partial"
  cp -rs "$kit" "$work/platform"
}

damage() {
  target="$work/platform/$1"
  shift
  rm -f "$target"
  case "$target" in
    *.gz) zcat "$kit/${target#$work/platform/}" | "$@" | gzip -1 > "$target" ;;
    *) "$@" < "$kit/${target#$work/platform/}" > "$target" ;;
  esac
}

expect_failure() {
  name=$1
  message=$2
  if python3 "$root/eco/kit_update.py" "$work/out" --platform "${3:-$work/platform}" > "$work/$name.log" 2>&1; then
    echo "FAIL  $name: the update passed"
    failed=$((failed + 1))
  elif ! grep -q "$message" "$work/$name.log"; then
    echo "FAIL  $name: failed for another reason: $(tail -1 "$work/$name.log")"
    failed=$((failed + 1))
  elif [ -e "$work/out" ] || [ -e "$work/out.partial" ]; then
    echo "FAIL  $name: a kit was left behind"
    failed=$((failed + 1))
  else
    echo "ok    $name: $(tail -1 "$work/$name.log")"
  fi
}

lib=lib/NLDM

expect_failure no_platform "no platform at" "$work/none"

platform
rm "$work/platform/$lib/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz"
expect_failure missing_liberty "no OA SLVT TT Liberty"

platform
damage "$lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz" \
  sed 's/function : "(!A1 \* !B1 \* !C) + (!A1 \* !B2 \* !C)/function : "(!A1 * !B1 * !C) + (!A1 * !B2 * !X)/'
expect_failure unknown_pin "which is no input pin"

platform
damage "$lib/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz" sed '0,/function : "(A \* B)"/s//function : "(A * B"/'
expect_failure broken_function "unbalanced parentheses\|ends early\|cannot parse"

platform
damage "$lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz" sed '0,/^  cell (/{/^  cell (/d}'
expect_failure unbalanced_groups "closing brace with no open group\|groups left open"

platform
damage "$lib/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz" \
  sed 's/function : "(!A1 \* !A2) + (!B1 \* !B2)"/function : "(!A1 * !A2 * !B1)"/'
expect_failure corners_differ "differs between"

platform
damage rcx_patterns.rules sed '0,/^DIST count 12 width 0.018/s//DIST count 13 width 0.018/'
expect_failure rc_rows "table holds"

platform
damage rcx_patterns.rules sed '/^0.018 8.71921e-05 1.88692e-05 0.0148563$/s/8.71921e-05/8.7x/'
expect_failure rc_number "not a number"

platform
damage setRC.tcl grep -v "layer M4 "
expect_failure rc_script_layer "no set_layer_rc capacitance for M4"

platform
damage setRC.tcl grep -v "set_wire_rc -clock"
expect_failure rc_script_wire "expected set_wire_rc for signal and clock"

platform
damage lef/asap7_tech_1x_201209.lef sed 's/^LAYER M3$/LAYER M3X/'
expect_failure tech_lef "has no LAYER M3"

platform
mkdir "$work/out"
if python3 "$root/eco/kit_update.py" "$work/out" --platform "$work/platform" > "$work/exists.log" 2>&1; then
  echo "FAIL  exists: the update wrote into a folder that exists"
  failed=$((failed + 1))
elif ! grep -q "exists, give a new folder" "$work/exists.log"; then
  echo "FAIL  exists: failed for another reason: $(tail -1 "$work/exists.log")"
  failed=$((failed + 1))
else
  echo "ok    exists: $(tail -1 "$work/exists.log")"
fi
rmdir "$work/out"

# The ban goes by function: an AOI221 under another name is still banned.
platform
for corner in SS TT FF; do
  damage "$lib/asap7sc7p5t_AO_RVT_${corner}_nldm_211120.lib.gz" sed 's/AOI221xp5_ASAP7_75t_R/RENAMEDxp5_ASAP7_75t_R/g'
done
if ! python3 "$root/eco/kit_update.py" "$work/out" --platform "$work/platform" > "$work/renamed.log" 2>&1; then
  echo "FAIL  renamed: the update failed: $(tail -1 "$work/renamed.log")"
  failed=$((failed + 1))
elif ! grep -q "^RENAMEDxp5_ASAP7_75t_R aoi_oai " "$work/out/banned.txt"; then
  echo "FAIL  renamed: RENAMEDxp5_ASAP7_75t_R is not banned"
  failed=$((failed + 1))
else
  echo "ok    renamed: $(grep "^RENAMEDxp5_ASAP7_75t_R " "$work/out/banned.txt")"
fi

exit $failed
