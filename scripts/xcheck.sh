#!/bin/bash
# Unknown outputs after reset
set -euo pipefail

usage="usage: xcheck.sh [--wrapper FILE] [--out DIR] [NETLIST...]"
root=$(cd "$(dirname "$0")/.." && pwd)
wrapper=""
out=""
netlists=()
while [ $# -gt 0 ]; do
  case "$1" in
    --wrapper) wrapper=$(realpath -m "$2"); shift 2 ;;
    --out) out=$(realpath -m "$2"); shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "xcheck: FAIL unknown option $1"; echo "$usage"; exit 2 ;;
    *) netlists+=("$(realpath -m "$1")"); shift ;;
  esac
done

fail() {
  echo "xcheck: FAIL $*"
  exit 2
}

# The simulator command comes from the tool include, through make
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set (run through make xcheck, or set it to the simulator command)"
read -r -a simulator <<< "$SIMULATOR"
command -v "${simulator[0]}" >/dev/null || fail "simulator ${simulator[0]} is not on PATH"
bench=$root/tests/xcheck/msc_top_xcheck_tb.sv
[ -r "$bench" ] || fail "cannot read $bench"

if [ ${#netlists[@]} -gt 0 ]; then
  name=netlist
else
  name=rtl
fi
[ -z "$wrapper" ] || name=$(basename "$wrapper" .sv)
out=${out:-$root/build/checks/xcheck/$name}
rm -rf "$out"
mkdir -p "$out"
files=$out/files.f

# List the sources, RTL from the design description or the netlists with cell models
if [ ${#netlists[@]} -gt 0 ]; then
  echo "xcheck: netlists ${netlists[*]}"
  for netlist in "${netlists[@]}"; do
    [ -r "$netlist" ] || fail "cannot read netlist $netlist"
  done
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  python3 "$root/scripts/scan_netlist.py" models --flow-home "$FLOW_HOME" \
    --gate-model "$root/sim/cells/ICGx1_ASAP7_75t_R.v" --out "$out/models" || fail "no cell models"
  {
    echo "$out/models/cells.v"
    echo "$out/models/gates.v"
    echo "$out/models/physical.v"
    printf '%s\n' "${netlists[@]}"
  } > "$files"
else
  echo "xcheck: RTL from designs/msc_top.json"
  python3 - "$root" > "$files" <<'EOF' || fail "cannot read designs/msc_top.json"
import json, os, sys
root = sys.argv[1]
with open(os.path.join(root, "designs/msc_top.json")) as handle:
    design = json.load(handle)
for folder in design.get("inc") or []:
    print(f"+incdir+{os.path.join(root, folder)}")
for name in design["files"]:
    print(os.path.join(root, name))
EOF
  echo "$root/sim/cells/ICGx1_ASAP7_75t_R.v" >> "$files"
fi
for macro in fakeram7_256x32 fakeram_256x128 fakeregfile_128x64; do
  echo "$root/sim/macros/$macro.v" >> "$files"
done
if [ -n "$wrapper" ]; then
  [ -r "$wrapper" ] || fail "cannot read wrapper $wrapper"
  echo "$wrapper" >> "$files"
  echo "+define+XCHECK_DUT=$(basename "$wrapper" .sv)" >> "$files"
fi
echo "$bench" >> "$files"
while read -r line; do
  case "$line" in
    +*) ;;
    *) [ -r "$line" ] || fail "cannot read $line" ;;
  esac
done < "$files"

# Run both resets at their minimum length, then watch the outputs
echo "xcheck: simulating ($(grep -c -v '^+' "$files") files)"
status=0
(cd "$out" && timeout 300 "${simulator[@]}" -f "$files" --top msc_top_xcheck_tb) > "$out/sim.log" 2>&1 || status=$?
grep -E '^xcheck:' "$out/sim.log" || true
if [ $status -eq 124 ]; then
  fail "the simulation timed out (log $out/sim.log)"
fi
if grep -q '^xcheck: PASS' "$out/sim.log" && [ $status -eq 0 ]; then
  echo "xcheck: PASS $name"
  exit 0
fi
if ! grep -q '^xcheck: ' "$out/sim.log"; then
  tail -n 20 "$out/sim.log"
  fail "the bench did not run (exit $status, log $out/sim.log)"
fi
echo "xcheck: FAIL $name (exit $status, log $out/sim.log)"
exit 1
