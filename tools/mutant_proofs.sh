#!/usr/bin/env bash
# Mutant equivalence proofs

set -u -o pipefail

usage() {
    echo "usage: tools/mutant_proofs.sh SLICE_BUILD OUT_DIR OPEN_LIST BUDGET_S NAME.." >&2
    exit 2
}
[ $# -ge 5 ] || usage

slice_build=$1
out_dir=$2
open_list=$3
budget=$4
shift 4

repo=$(pwd)
synth=$(realpath "$slice_build/synth")
kit_libs=$FLOW_HOME/platforms/asap7/lib/NLDM
cell_libs="asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    fakeram7_256x32.lib fakeram_256x128.lib fakeregfile_128x64.lib"

# check the inputs before any proof starts
for tool in gatesyn eqcheck python3; do
    command -v $tool >/dev/null || { echo "mutant proofs: $tool is not on PATH"; exit 1; }
done
[ -f "$synth/msc_slice.v" ] && [ -d "$synth/stages" ] && [ -d "$synth/rtl" ] \
    || { echo "mutant proofs: no synthesized slice in $synth"; exit 1; }
[ -f "$open_list" ] || { echo "mutant proofs: no open list $open_list"; exit 1; }
for name in "$@"; do
    mutant=${name%%:*}
    case $name in *:*) [ "${name#*:}" = functional ] || { echo "mutant proofs: unknown variant in $name"; exit 1; } ;; esac
    [ "$mutant" = base ] || [ -f "tests/mutants/$mutant.patch" ] \
        || { echo "mutant proofs: no patch tests/mutants/$mutant.patch"; exit 1; }
done

mkdir -p "$out_dir"
out_dir=$(realpath "$out_dir")
summary=$out_dir/summary.txt
: > "$summary"
status=0

for name in "$@"; do
    mutant=${name%%:*}
    work=$out_dir/${name/:/-}
    rm -rf "$work"
    mkdir -p "$work/in/lib" "$work/rtl"
    echo "mutant proofs: $name: reference"

    # copy the sources that synthesis read and apply the mutant
    (cd "$synth/rtl" && cp -r rtl "$work/rtl/")
    if [ "$mutant" != base ]; then
        if ! (cd "$work/rtl" && patch -p1 -s < "$repo/tests/mutants/$mutant.patch"); then
            echo "mutant proofs: $name: patch does not apply"
            echo "$name error patch does not apply" >> "$summary"
            status=1
            continue
        fi
    fi
    sources=$(cd "$work/rtl" && echo rtl/msc_pkg.sv $(ls rtl/lib/*.sv rtl/mem/*.sv rtl/slice/*.sv))

    # write the mutant as the golden and copy the netlist of the unchanged slice
    lib_args=""
    for lib in $cell_libs; do
        zcat -f "$kit_libs/$lib" > "$work/in/lib/${lib%.gz}"
        lib_args="$lib_args --lib $kit_libs/$lib"
    done
    if ! (cd "$work/rtl" && gatesyn ref --top msc_slice $lib_args -o "$work/in/ref.v" \
            --findings "$work/in/findings.txt" $sources > "$work/ref.log" 2>&1); then
        echo "mutant proofs: $name: the reference was not written (see $work/ref.log)"
        echo "$name error no reference" >> "$summary"
        status=1
        continue
    fi
    cp "$synth/msc_slice.v" "$work/in/"
    cp -r "$synth/stages" "$work/in/stages"

    # Compare both designs after one reset cycle, with every register free. The macros stay
    # boxes, so their pins are compared and their read data are shared inputs.
    {
        echo "input_paths:"
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
        echo "  - ['in/msc_slice.v', 'in/ref.v.boxes']"
        echo "verilog_design1_top: 'msc_slice'"
        echo "verilog_design2_top: 'msc_slice'"
        echo "liberty_files:"
        for lib in $cell_libs; do echo "  - 'in/lib/${lib%.gz}'"; done
        echo "mode: reset"
        echo "reset: {rst_n: 0}"
        echo "reset_cycles: 1"
        # the functional variant holds MBIST off, as the top does outside a run
        [ "$mutant" = "$name" ] || echo "constants: {mbist_enable: 0}"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock: ['clk']"
        echo "hints: ['in/stages']"
        echo "budget_wall_s: $budget"
        echo "threads: 1"
        echo "report_json: 'report.json'"
        echo "log_file: 'eqcheck.log'"
        echo "trace_vcd: 'difference.vcd'"
    } > "$work/job.yaml"

    echo "mutant proofs: $name: proof, budget $budget s"
    start=$(date +%s)
    (cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
    code=$?
    seconds=$(( $(date +%s) - start ))

    # read the verdict and its reason from the report
    why=$(python3 - "$work/report.json" <<'EOF' 2>/dev/null
import json, sys
report = json.load(open(sys.argv[1]))
reason = report.get("why") or report.get("claim") or ""
print(report.get("verdict", "?"), "|", " ".join(str(reason).split())[:400])
EOF
)
    [ -n "$why" ] || why="? | no report"
    case $code in
        0) outcome=proved ;;
        1) outcome=disproved ;;
        2) outcome=undecided ;;
        *) outcome=error ;;
    esac
    case $outcome in
        proved) [[ "${why%% |*}" == EQUIVALENT* ]] || outcome=error ;;
        disproved) [[ "${why%% |*}" == NOT* ]] || outcome=error ;;
    esac

    listed=no
    grep -q "^$name[[:space:]]" "$open_list" && listed=yes
    if [ $outcome = proved ] && [ $listed = yes ]; then
        verdict="FAIL (proved, so it must leave the open list)"
        status=1
    elif [ $outcome = proved ]; then
        verdict=PASS
    elif [ $outcome != error ] && [ $listed = yes ]; then
        verdict="OPEN (listed)"
    else
        verdict=FAIL
        status=1
    fi
    echo "mutant proofs: $name: $outcome after $seconds s, exit $code: $why"
    echo "mutant proofs: $name: $verdict"
    echo "$name $outcome ${seconds}s exit=$code $verdict: $why" >> "$summary"
done

echo "mutant proofs: summary in $summary"
[ $status = 0 ] && echo "mutant proofs: PASS" || echo "mutant proofs: FAIL"
exit $status
