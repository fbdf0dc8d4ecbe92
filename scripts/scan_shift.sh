#!/bin/bash
# Scan shift simulation
set -euo pipefail

usage="usage: scan_shift.sh [--top NAME] [--limit FLOPS] [--chain IN:OUT]... [--block MODULE]... [--out DIR] NETLIST..."
root=$(cd "$(dirname "$0")/.." && pwd)
top=msc_slice
limit=1600
out=""
chains=()
blocks=()
netlists=()
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    --chain) chains+=("$2"); shift 2 ;;
    --block) blocks+=("$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "scan: FAIL unknown option $1"; echo "$usage"; exit 2 ;;
    *) netlists+=("$1"); shift ;;
  esac
done
[ ${#netlists[@]} -gt 0 ] || { echo "$usage"; exit 2; }
[ ${#chains[@]} -gt 0 ] || chains=(scan_in:scan_out)
out=${out:-$root/build/checks/scan/$top}

fail() {
  echo "scan: FAIL $*"
  exit 2
}

for tool in yosys verilator python3; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
for netlist in "${netlists[@]}"; do
  [ -r "$netlist" ] || fail "cannot read netlist $netlist"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
rm -rf "$out"
mkdir -p "$out"

# Build cell models from the kit's slow-corner Liberty
echo "scan: ${SECONDS}s building cell models"
python3 "$root/scripts/scan_netlist.py" models --flow-home "$FLOW_HOME" \
  --gate-model "$root/sim/cells/ICGx1_ASAP7_75t_R.v" --out "$out/models" || fail "no cell models"
mapfile -t cell_libs < "$out/models/cells.list"
macro_libs=()
macro_models=()
for macro in fakeram7_256x32 fakeram_256x128 fakeregfile_128x64; do
  [ -r "$lib_dir/$macro.lib" ] || fail "no Liberty file $lib_dir/$macro.lib"
  [ -r "$root/sim/macros/$macro.v" ] || fail "no model sim/macros/$macro.v"
  macro_libs+=("$lib_dir/$macro.lib")
  macro_models+=("$root/sim/macros/$macro.v")
done

# Flatten the netlist
echo "scan: ${SECONDS}s flattening ${netlists[*]}"
{
  for lib in "${cell_libs[@]}" "${macro_libs[@]}"; do echo "read_liberty -lib $lib"; done
  for netlist in "${netlists[@]}"; do echo "read_verilog $netlist"; done
  echo "hierarchy -top $top"
  echo "flatten"
  echo "write_json $out/netlist.json"
} > "$out/flatten.ys"
yosys -q -l "$out/flatten.log" -s "$out/flatten.ys" > /dev/null 2>&1 ||
  { tail -n 5 "$out/flatten.log"; fail "the netlist could not be read"; }

# Trace the chains from their ports
echo "scan: ${SECONDS}s tracing ${chains[*]}"
chain_args=()
for chain in "${chains[@]}"; do chain_args+=(--chain "$chain"); done
trace_status=0
python3 "$root/scripts/scan_netlist.py" trace --json "$out/netlist.json" --top "$top" --limit "$limit" \
  $(printf -- '--liberty %s ' "${cell_libs[@]}") "${chain_args[@]}" --output "$out/chains.json" || trace_status=$?
[ $trace_status -le 1 ] || exit 2

# Write and build the bench
python3 "$root/scripts/scan_netlist.py" bench --json "$out/netlist.json" --top "$top" --chains "$out/chains.json" \
  --clock clk --clock pclk --hold scan_en=1 --hold test_mode=1 --hold rst_n=1 --hold presetn=1 \
  --output "$out/scan_shift_tb.sv" || exit 2
echo "scan: ${SECONDS}s compiling the bench"

# Build each repeated block once, as the top holds eight copies of the slice
block_args=()
if [ ${#blocks[@]} -gt 0 ]; then
  { echo '`verilator_config'; printf 'hier_block -module "%s"\n' "${blocks[@]}"; } > "$out/blocks.vlt"
  block_args=(--hierarchical "$out/blocks.vlt")
fi
timeout 600 verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift_tb "${block_args[@]}" \
  "$out/scan_shift_tb.sv" "$out/models/cells.v" "$out/models/gates.v" "$out/models/physical.v" "${macro_models[@]}" "${netlists[@]}" \
  > "$out/build.log" 2>&1 || { tail -n 15 "$out/build.log"; fail "the bench did not build"; }

# Shift from a random start
echo "scan: ${SECONDS}s shifting"
timeout 300 "$out/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$out/sim.log" 2>&1 ||
  { tail -n 15 "$out/sim.log"; fail "the simulation did not finish"; }
grep '^scan:' "$out/sim.log" || true
compare_status=0
python3 "$root/scripts/scan_netlist.py" compare --chains "$out/chains.json" --log "$out/sim.log" || compare_status=$?

if [ $trace_status -ne 0 ] || [ $compare_status -ne 0 ]; then
  echo "scan: FAIL $top (logs in $out)"
  exit 1
fi
echo "scan: PASS $top in ${SECONDS}s"
