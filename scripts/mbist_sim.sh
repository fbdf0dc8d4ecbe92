#!/bin/bash
# MBIST runs on the netlists
set -euo pipefail

usage="usage: mbist_sim.sh [--out DIR] [--runs 'clean 0 1 ...'] [--expect MACRO=NUMBER]... [--name MACRO=PATH]...
       [--limit CYCLES] [--timeout SECONDS] TOP_NETLIST SLICE_NETLIST"
root=$(cd "$(dirname "$0")/.." && pwd)
out=""
runs="clean $(seq -s ' ' 0 47)"
limit=16000
timeout_seconds=300
declare -A expect_override=()
declare -A name_override=()
netlists=()
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$(realpath -m "$2"); shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    --expect) expect_override[${2%%=*}]=${2#*=}; shift 2 ;;
    --name) name_override[${2%%=*}]=${2#*=}; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    --timeout) timeout_seconds=$2; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "mbist: FAIL unknown option $1"; echo "$usage"; exit 2 ;;
    *) netlists+=("$(realpath -m "$1")"); shift ;;
  esac
done

fail() {
  echo "mbist: FAIL $*"
  exit 2
}

[ ${#netlists[@]} -eq 2 ] || { echo "$usage"; exit 2; }
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set (run through make mbist-sim, or set it to the simulator command)"
read -r -a simulator <<< "$SIMULATOR"
command -v "${simulator[0]}" >/dev/null || fail "simulator ${simulator[0]} is not on PATH"
for netlist in "${netlists[@]}"; do
  [ -r "$netlist" ] || fail "cannot read netlist $netlist"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
bench=$root/tests/mbist/msc_top_mbist_tb.sv
[ -r "$bench" ] || fail "cannot read $bench"
out=${out:-$root/build/checks/mbist}
rm -rf "$out"
mkdir -p "$out/logs"

# Macro k of slice s is number 6s + k in the result registers
macro_names=(u_pipeline.u_tag_way0 u_pipeline.u_tag_way1 u_pipeline.u_sector_way0 u_pipeline.u_sector_way1
  u_buffer.u_line_low u_buffer.u_line_high)
macro_path() {
  echo "dut.u_slice_$(($1 / 6)).${macro_names[$(($1 % 6))]}.u_macro"
}
fault_path() {
  echo "${name_override[$1]:-$(macro_path "$1")}"
}

# List the cell models, netlists, macro models and bench
echo "mbist: netlists ${netlists[*]}"
python3 "$root/scripts/scan_netlist.py" models --flow-home "$FLOW_HOME" \
  --gate-model "$root/sim/cells/ICGx1_ASAP7_75t_R.v" --out "$out/models" || fail "no cell models"
files=$out/files.f
{
  echo "$out/models/cells.v"
  echo "$out/models/gates.v"
  echo "$out/models/physical.v"
  printf '%s\n' "${netlists[@]}"
  for macro in fakeram7_256x32 fakeram_256x128 fakeregfile_128x64; do
    echo "$root/sim/macros/$macro.v"
  done
  echo "$bench"
} > "$files"
while read -r line; do
  [ -r "$line" ] || fail "cannot read $line"
done < "$files"

# Judge one run from its exit code and log, where the fault landed first
judge() {
  local log=$1 status=$2 macro=$3 expected=$4
  local verdict stuck first_error
  if [ "$status" -eq 124 ]; then
    echo "timed out after ${timeout_seconds} s"
    return
  fi
  verdict=$(grep -E '^mbist: (PASS|FAIL)' "$log" | tail -n 1 || true)
  stuck=$(grep -c 'read bit 0 stuck at 0' "$log" || true)
  if [ "$macro" = clean ] && [ "$stuck" -ne 0 ]; then
    echo "$stuck macros faulted in the clean run"
  elif [ "$macro" != clean ] && [ "$stuck" -ne 1 ]; then
    echo "the fault reached $stuck macros, not one"
  elif [ "$macro" != clean ] && ! grep 'read bit 0 stuck at 0' "$log" | grep -q -F "$(macro_path "$macro")"; then
    echo "the fault reached $(grep 'read bit 0 stuck at 0' "$log" | cut -d: -f1), not $(macro_path "$macro")"
  elif [ -z "$verdict" ]; then
    echo "no verdict (exit $status)"
  elif [[ $verdict == "mbist: FAIL"* ]] || [ "$status" -ne 0 ]; then
    first_error=$(grep -m 1 '^mbist: ERROR' "$log" | sed 's/^mbist: ERROR //' || true)
    echo "${verdict#mbist: }${first_error:+, first: $first_error} (exit $status)"
  elif [ "$macro" = clean ] && [[ $verdict != "mbist: PASS all 48 macros passed"* ]]; then
    echo "unexpected verdict: $verdict"
  elif [ "$macro" != clean ] && [[ $verdict != "mbist: PASS macro $expected alone failed"* ]]; then
    echo "unexpected verdict: $verdict"
  else
    echo PASS
  fi
}

# Run each case, the clean run and one fault a macro
count=$(wc -w <<< "$runs")
[ "$count" -gt 0 ] || fail "no runs given"
passed=0
failed=0
misses=""
index=0
results=$out/results.tsv
printf 'run\tfault\texpected\tcycles\tresult\tseconds\tverdict\n' > "$results"
for macro in $runs; do
  index=$((index + 1))
  plusargs=("+mbist_limit=$limit")
  if [ "$macro" = clean ]; then
    expected=none
    name=clean
  else
    [[ $macro =~ ^[0-9]+$ ]] && [ "$macro" -lt 48 ] || fail "no macro $macro"
    expected=${expect_override[$macro]:-$macro}
    name=macro_$macro
    plusargs+=("+mbist_stuck=$(fault_path "$macro")" "+mbist_expect=$expected")
  fi
  log=$out/logs/$name.log
  started=$SECONDS
  status=0
  (cd "$out" && timeout "$timeout_seconds" "${simulator[@]}" -f "$files" --top msc_top_mbist_tb "${plusargs[@]}") \
    > "$log" 2>&1 < /dev/null || status=$?
  verdict=$(judge "$log" "$status" "$macro" "$expected")
  cycles=$(sed -n 's/^FIGURE mbist_cycles //p' "$log" | tail -n 1)
  result=$(sed -n 's/^mbist: MBIST_RESULT1 0x\([0-9a-fA-F]*\), MBIST_RESULT0 0x\([0-9a-fA-F]*\).*/\1_\2/p' "$log" | tail -n 1)
  fault=$([ "$macro" = clean ] && echo none || fault_path "$macro")
  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "$fault" "$expected" "${cycles:--}" "${result:--}" \
    "$((SECONDS - started))" "$verdict" >> "$results"
  printf 'mbist: run %d of %d, %-9s %-48s %s cycles, results %s, %d s: %s\n' "$index" "$count" "$name" \
    "$fault" "${cycles:--}" "${result:--}" "$((SECONDS - started))" "$verdict"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    misses="$misses $name"
  fi
done

echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "mbist: FAIL$misses (logs in $out/logs)"
  exit 1
fi
echo "mbist: PASS $count runs in ${SECONDS}s"
