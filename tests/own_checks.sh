#!/usr/bin/env bash
# The project's own checks: each passes on the design and fails on a damaged copy
set -uo pipefail
cd "$(dirname "$0")/.."

odb=${CHECK_ODB:-build/flow/results/ihp-sg13g2/delgany/base/3_3_place_gp.odb}
work=build/own_checks
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

expect() {
    local want=$1
    local name=$2
    shift 2
    if "$@" > "$work/$name.log" 2>&1; then
        got=pass
    else
        got=fail
    fi
    if [ "$got" = "$want" ]; then
        echo "ok   $name ($got as expected)"
        passed=$((passed + 1))
    else
        echo "MISS $name: expected $want, got $got (see $work/$name.log)"
        failed=$((failed + 1))
    fi
}

# Pad table against the pad top
expect pass pad_table tclsh flow/pad_table.tcl check rtl/delgany.sv
sed -e '/u_pad_tx_data3 /s/sg13g2_IOPadOut16mA/sg13g2_IOPadOut30mA/' rtl/delgany.sv > "$work/delgany_bad.sv"
expect fail pad_table_bad tclsh flow/pad_table.tcl check "$work/delgany_bad.sv"

# Floorplan targets on the placed database
if [ ! -f "$odb" ]; then
    echo "MISS floorplan: no placed database at $odb"
    failed=$((failed + 1))
else
    expect pass floorplan env CHECK_ODB="$odb" SCAN_STITCHED=0 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
    expect pass damage env GOOD_ODB="$odb" BAD_ODB="$work/bad.odb" openroad -no_init -no_splash -exit tests/faults/damage_floorplan.tcl
    expect fail floorplan_bad env CHECK_ODB="$work/bad.odb" SCAN_STITCHED=0 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
fi

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
