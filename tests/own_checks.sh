#!/usr/bin/env bash
# The project's own checks: each passes on the design and fails on a damaged copy
#
#   tests/own_checks.sh          on the detailed placement, as CI runs them
#   tests/own_checks.sh final    also on the routed design and the sign-off outputs
set -uo pipefail
cd "$(dirname "$0")/.."

stage=${1:-placed}
results=build/flow/results/ihp-sg13g2/delgany/base
odb=${CHECK_ODB:-$results/3_place.odb}
final_odb=${FINAL_ODB:-$results/6_final.odb}
final_gds=${FINAL_GDS:-$results/6_final.gds}
netlist=${SYNTH_NETLIST:-$results/1_2_yosys.v}
signoff_out=${SIGNOFF_OUT:-build/signoff/delgany}
work=${CHECK_WORK:-build/own_checks}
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

# A failure that must name its cause
expect_fault() {
    local pattern=$1
    local name=$2
    shift 2
    if "$@" > "$work/$name.log" 2>&1; then
        echo "MISS $name: expected fail, got pass (see $work/$name.log)"
        failed=$((failed + 1))
    elif grep -qE -- "$pattern" "$work/$name.log"; then
        echo "ok   $name (fail as expected)"
        passed=$((passed + 1))
    else
        echo "MISS $name: failed without '$pattern' (see $work/$name.log)"
        failed=$((failed + 1))
    fi
}

openroad=(openroad -no_init -no_splash -exit)

# Pad table against the pad top
expect pass pad_table tclsh flow/pad_table.tcl check rtl/delgany.sv
sed -e '/u_pad_tx_data3 /s/sg13g2_IOPadOut16mA/sg13g2_IOPadOut30mA/' rtl/delgany.sv > "$work/delgany_bad.sv"
expect fail pad_table_bad tclsh flow/pad_table.tcl check "$work/delgany_bad.sv"

# Flip-flop triples behind the voters, and the list's own check on a netlist
# in which one voter of rx_fifo's write pointer is no longer a voter module
voted=$work/voted_registers.tsv
expect pass voted_registers python3 scripts/voted_registers.py "$netlist" "$voted"
sed -e 's/tmr_vote\$delgany\.u_core\.u_rx_fifo\.u_wr_gray_vote/gray_vote$delgany.u_core.u_rx_fifo.u_wr_gray_vote/' "$netlist" > "$work/voters_lost.v"
expect_fault "FAIL 84 voters in .*, 85 in the RTL" voted_registers_lost python3 scripts/voted_registers.py "$work/voters_lost.v" "$work/voters_lost.tsv"
rm -f "$work/voters_lost.v"

# Floorplan targets on the placed database
if [ ! -f "$odb" ]; then
    echo "MISS floorplan: no placed database at $odb"
    failed=$((failed + 1))
else
    expect pass floorplan env CHECK_ODB="$odb" VOTED_REGISTERS="$voted" SCAN_STITCHED=0 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
    expect pass damage env GOOD_ODB="$odb" BAD_ODB="$work/bad.odb" openroad -no_init -no_splash -exit tests/faults/damage_floorplan.tcl
    expect fail floorplan_bad env CHECK_ODB="$work/bad.odb" VOTED_REGISTERS="$voted" SCAN_STITCHED=0 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
fi

# Copy separation: copy 1 of a register moved beside copy 0
if [ -f "$odb" ]; then
    expect pass damage_copies env GOOD_ODB="$odb" BAD_ODB="$work/bad_copies.odb" "${openroad[@]}" tests/faults/damage_copies.tcl
    expect_fault "FAIL copies of u_copy/" floorplan_copies env CHECK_ODB="$work/bad_copies.odb" VOTED_REGISTERS="$voted" SCAN_STITCHED=0 "${openroad[@]}" scripts/check_floorplan.tcl
fi

# Copy keys: without the FIFO pointers' rule, copy_of leaves their 16
# triples unkeyed, and the check must name them; without the list it fails
if [ -f "$odb" ]; then
    sed -e 's/(?:wr|rd)_gray_q/(?:wr|rd)_grey_q/' flow/copies.tcl > "$work/copies_unkeyed.tcl"
    expect_fault "FAIL voted register not keyed as one register's copies 0, 1 and 2: u_core/u_rx_fifo/rd_gray_q" floorplan_unkeyed \
        env CHECK_ODB="$odb" VOTED_REGISTERS="$voted" COPIES_TCL="$work/copies_unkeyed.tcl" SCAN_STITCHED=0 "${openroad[@]}" scripts/check_floorplan.tcl
    expect_fault "FAIL no list of voted registers" floorplan_no_list \
        env CHECK_ODB="$odb" VOTED_REGISTERS="$work/none.tsv" SCAN_STITCHED=0 "${openroad[@]}" scripts/check_floorplan.tcl
fi

# TopMetal2 spacing on small drawn layouts
for variant in good bad; do
    expect pass "topmetal2_draw_$variant" "$PYTHON_EXE" tests/faults/topmetal2_layout.py "$variant" "$work/topmetal2_$variant.gds"
done
expect pass topmetal2 "$PYTHON_EXE" scripts/check_topmetal2.py "$work/topmetal2_good.gds"
expect_fault "FIGURE tm2_wide_space_violations 2" topmetal2_bad "$PYTHON_EXE" scripts/check_topmetal2.py "$work/topmetal2_bad.gds"

# IR drop and current density on small sign-off outputs over the real grid
if [ -f "$odb" ]; then
    for variant in good metal via feed place drop; do
        expect pass "supply_case_$variant" env GOOD_ODB="$odb" CASE_OUT="$work/supply_$variant" CASE_VARIANT="$variant" \
            "${openroad[@]}" tests/faults/supply_case.tcl
    done
    supply() {
        env CHECK_ODB="$odb" SIGNOFF_OUT="$work/supply_$1" CHECK_CONFIG="$work/supply_$1/power.toml" "${openroad[@]}" scripts/check_supply.tcl
    }
    expect pass supply supply good
    expect_fault "FAIL VDD: Metal1 0.44 um wide" supply_metal supply metal
    expect_fault "FAIL VDD: Via1 array" supply_via supply via
    expect_fault "FAIL VDD feed.*through the straps" supply_feed supply feed
    expect_fault "lies on no ring of VDD" supply_place supply place
    expect_fault "FAIL VDD drops 60.0 mV" supply_drop supply drop
    expect_fault "ir/VDD.current.csv is missing" supply_missing env CHECK_ODB="$odb" SIGNOFF_OUT="$work/no_signoff" "${openroad[@]}" scripts/check_supply.tcl
fi

# SRAM paths without the sign-off parasitics
expect_fault "parasitics/slow_1p08V_125C.spef is missing" sram_missing \
    env CHECK_MODE=func CHECK_ODB="$odb" SIGNOFF_OUT="$work/no_signoff" "${openroad[@]}" scripts/check_sram_paths.tcl

# Clock slew without the sign-off parasitics
expect_fault "parasitics/typ_1p20V_25C.spef is missing" clock_slew_missing \
    env CHECK_MODE=func CHECK_CORNER=typ_1p20V_25C CHECK_ODB="$odb" SIGNOFF_OUT="$work/no_signoff" "${openroad[@]}" scripts/check_clock_slew.tcl

# The routed design and the sign-off outputs
if [ "$stage" = final ]; then
    # Clock slew in every mode at every corner, three one-thread sessions at a time
    sessions=0
    for mode in func bist shift; do
        for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
            name=clock_slew_${mode}_$corner
            ( env CHECK_MODE="$mode" CHECK_CORNER="$corner" CHECK_ODB="$final_odb" SIGNOFF_OUT="$signoff_out" \
                openroad -no_init -no_splash -threads 1 -exit scripts/check_clock_slew.tcl > "$work/${name}_run.log" 2>&1
              echo $? > "$work/$name.rc" ) &
            sessions=$((sessions + 1))
            if [ $((sessions % 3)) -eq 0 ]; then
                wait
            fi
        done
    done
    wait
    for mode in func bist shift; do
        for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
            name=clock_slew_${mode}_$corner
            expect pass "$name" sh -c 'grep -v "^\[" "$1"; exit "$(cat "$2" 2>/dev/null || echo 1)"' sh "$work/${name}_run.log" "$work/$name.rc"
        done
    done
    # The same on an extraction whose bank 0 data macro nets carry 100 times their capacitance
    mkdir -p "$work/slew_signoff/parasitics"
    expect pass damage_spef_typ "$PYTHON_EXE" tests/faults/damage_spef.py "$signoff_out/parasitics/typ_1p20V_25C.spef" \
        "$work/slew_signoff/parasitics/typ_1p20V_25C.spef" u_core/u_bank0/u_data
    expect_fault "FAIL [0-9]+ macro clock pins over 476 ps in func at typ_1p20V_25C, worst .* at u_core/u_bank0/u_data/A" clock_slew_bad \
        env CHECK_MODE=func CHECK_CORNER=typ_1p20V_25C CHECK_ODB="$final_odb" SIGNOFF_OUT="$work/slew_signoff" \
        "${openroad[@]}" scripts/check_clock_slew.tcl
    rm -rf "$work/slew_signoff"

    expect pass floorplan_final env CHECK_ODB="$final_odb" VOTED_REGISTERS="$voted" "${openroad[@]}" scripts/check_floorplan.tcl
    for mode in func bist; do
        expect pass "sram_$mode" env CHECK_MODE="$mode" CHECK_ODB="$final_odb" SIGNOFF_OUT="$signoff_out" "${openroad[@]}" scripts/check_sram_paths.tcl
    done
    expect pass supply_final env CHECK_ODB="$final_odb" SIGNOFF_OUT="$signoff_out" "${openroad[@]}" scripts/check_supply.tcl
    expect pass topmetal2_final "$PYTHON_EXE" scripts/check_topmetal2.py "$final_gds"

    # Signal layers on the final DEF, and on four damaged copies of it
    final_def=${FINAL_DEF:-$results/6_final.def}
    tech_lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
    expect pass signal_layers python3 scripts/check_signal_layers.py "$final_def" "$tech_lef" --keep-out-blockage
    declare -A layer_faults=(
        [toplayer]="FAIL net .* uses TopMetal1"
        [topvia]="FAIL net .* uses TopMetal1, TopVia1"
        [dropped]="FAIL cannot check: NETS: .* statements, the header says"
        [portwire]="FAIL special net .* is neither a supply nor a port's join"
        [square]="FAIL net .* has wiring in the blocked square"
    )
    for variant in toplayer topvia dropped portwire square; do
        expect pass "def_damage_$variant" python3 tests/faults/damage_def.py "$final_def" "$work/bad_$variant.def" "$variant"
        expect_fault "${layer_faults[$variant]}" "signal_layers_$variant" python3 scripts/check_signal_layers.py "$work/bad_$variant.def" "$tech_lef" --keep-out-blockage
        rm -f "$work/bad_$variant.def"
    done

    # GDS finishing on a missing input and with a bond pad moved into the seal ring
    flow_gds=${FLOW_GDS:-$results/6_final.gds}
    expect fail finish_gds_missing "$PYTHON_EXE" scripts/finish_gds.py "$work/none.gds" "$work/none_out.gds"
    expect pass gds_damage "$PYTHON_EXE" tests/faults/damage_gds.py "$flow_gds" "$work/bad.gds"
    expect fail finish_gds_bad "$PYTHON_EXE" scripts/finish_gds.py "$work/bad.gds" "$work/bad_out.gds"

    mkdir -p "$work/slow_signoff/parasitics"
    expect pass damage_spef "$PYTHON_EXE" tests/faults/damage_spef.py "$signoff_out/parasitics/slow_1p08V_125C.spef" \
        "$work/slow_signoff/parasitics/slow_1p08V_125C.spef" u_core/u_bank0/u_data
    expect_fault "FAIL SRAM" sram_slow env CHECK_MODE=func CHECK_ODB="$final_odb" SIGNOFF_OUT="$work/slow_signoff" \
        "${openroad[@]}" scripts/check_sram_paths.tcl

    # Bond pads of the routed database against a pad list with one centre moved by 1 um
    sed -e '/^27,south,/s/,1152\.00,105\.00,/,1153.00,105.00,/' doc/pads.csv > "$work/pads_moved.csv"
    expect_fault "bond pad of u_pad_tx_clk at 1152000 105000, the list says 1153000 105000" views_bond_pads \
        env VIEW_ODB="$final_odb" VIEW_CORNER=slow_1p08V_125C VIEW_OUT="$work/views_bond" VIEW_PADS="$work/pads_moved.csv" \
        "${openroad[@]}" scripts/write_views.tcl
    rm -rf "$work/views_bond"

    # Hand-off views from an extraction whose typical corner is empty
    views_bad=$work/views_bad
    if [ ! -f "$final_odb" ] || [ ! -f "$final_gds" ] || [ ! -f "$signoff_out/parasitics/slow_1p08V_125C.spef" ]; then
        echo "MISS views_empty_spef: no routed database, GDS or sign-off parasitics"
        failed=$((failed + 1))
    else
        mkdir -p "$views_bad/parasitics"
        for corner in slow_1p08V_125C fast_1p32V_m40C; do
            cp "$signoff_out/parasitics/$corner.spef" "$views_bad/parasitics/"
        done
        : > "$views_bad/parasitics/typ_1p20V_25C.spef"
        expect_fault "FAIL views: .*/spef/delgany_typ_1p20V_25C.spef is empty" views_empty_spef \
            make --no-print-directory views VIEW_ODB="$final_odb" VIEW_GDS="$final_gds" \
            VIEW_EXTRACTION="$views_bad" VIEWS="$views_bad/views"
        rm -rf "$views_bad"
    fi
fi

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
