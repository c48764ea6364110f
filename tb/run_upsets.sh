#!/usr/bin/env bash
# Upset-injection runs: the testbench with upset_injector bound in, on the RTL
#
# usage: tb/run_upsets.sh [--replace rtl/FILE=OTHER_FILE]... [--run "+test=NAME +seed=N"]...
# UPSET_BUILD names the build folder (default build/upsets).
set -uo pipefail
cd "$(dirname "$0")/.."

work=${UPSET_BUILD:-build/upsets}
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs=("+test=upset_copy +seed=21" "+test=upset_reset +seed=22" "+test=upset_fifo +seed=23" "+test=upset_credit +seed=24"
      "+test=upset_bist +seed=25" "+test=chain_skew +seed=26")

die() {
    echo "UPSETS FAIL: $*"
    exit 1
}

# Replacements, for the damaged designs in tests/cases, and other runs
declare -A replace=()
chosen=()
while [ $# -gt 0 ]; do
    case "$1" in
        --replace)
            [ $# -ge 2 ] || die "--replace needs rtl/FILE=OTHER_FILE"
            replace[${2%%=*}]=${2#*=}
            shift 2
            ;;
        --run)
            [ $# -ge 2 ] || die "--run needs the plusargs of a run"
            chosen+=("$2")
            shift 2
            ;;
        *)
            die "unknown argument $1"
            ;;
    esac
done
if [ ${#chosen[@]} -gt 0 ]; then
    runs=("${chosen[@]}")
fi

# Sources
command -v verilator > /dev/null || die "verilator not found"
command -v python3 > /dev/null || die "python3 not found"
[ -n "${PDK_ROOT:-}" ] || die "PDK_ROOT is not set"
rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') || die "cannot read design.json"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || die "cannot read design.json"
sources=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
         "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" tb/cell_models.sv)
for file in $rtl; do
    if [ -n "${replace[$file]:-}" ]; then
        echo "replacing $file with ${replace[$file]}"
        sources+=("${replace[$file]}")
        unset "replace[$file]"
    else
        sources+=("$file")
    fi
done
[ ${#replace[@]} -eq 0 ] || die "no RTL file named ${!replace[*]}"
sources+=(tb/delgany_model.sv tb/delgany_tb.sv tb/upset_injector.sv)
for file in "${sources[@]}"; do
    [ -f "$file" ] || die "missing $file"
done

# Build
rm -rf "$work"
mkdir -p "$work"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN -DFUNCTIONAL -DUNIT_DELAY= --top-module delgany_tb \
        --Mdir "$work/obj" -o upset_bench -j 4 "${sources[@]}" > "$work/build.log" 2>&1; then
    die "build failed, see $work/build.log"
fi

# Runs
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
    log="$work/$name.log"
    # shellcheck disable=SC2086
    timeout 300 "$work/obj/upset_bench" $run "+period_ns=$period" > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|ERROR" "$log"; then
        echo "pass $name"
    else
        echo "FAIL $name (exit $status, see $log)"
        grep -m 5 "ERROR\|%Error" "$log"
        failed=$((failed + 1))
    fi
done

if [ $failed -eq 0 ]; then
    echo "UPSETS PASS: ${#runs[@]} runs"
else
    echo "UPSETS FAIL: $failed of ${#runs[@]} runs"
    exit 1
fi
