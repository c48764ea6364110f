#!/usr/bin/env bash
# Each script of sim/ must fail, for the right reason, on a damaged netlist or database
#
#   tests/sim_faults.sh SYNTH_NETLIST FINAL_ODB FINAL_NETLIST BUILD
#
# SYNTH_NETLIST must keep the hierarchy (the flow's 1_2_yosys.v), since the
# latency bench probes the FIFO ports. FINAL_ODB and FINAL_NETLIST must hold
# the stitched chains.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 4 ]; then
    echo "usage: $0 SYNTH_NETLIST FINAL_ODB FINAL_NETLIST BUILD" >&2
    exit 2
fi
synth=$1
odb=$2
final=$3
work=$4/faults
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Expect a failing run whose log names the fault
expect_fail() {
    local name=$1
    local pattern=$2
    shift 2
    if "$@" > "$work/$name.log" 2>&1; then
        echo "MISS $name: passed on a damaged input (see $work/$name.log)"
        failed=$((failed + 1))
    elif ! grep -Eq "$pattern" "$work/$name.log"; then
        echo "MISS $name: failed, but without '$pattern' (see $work/$name.log)"
        failed=$((failed + 1))
    else
        echo "ok   $name: $(grep -Em1 "$pattern" "$work/$name.log" | sed -e 's/^ *[0-9]* *//')"
        passed=$((passed + 1))
    fi
}

damage() {
    tclsh tests/faults/damage_netlist.tcl "$@" > /dev/null
}

# Good chains, for the names and lengths that the damage needs
if ! SCAN_ODB=$odb SCAN_OUT=$work/good openroad -no_init -no_splash -exit sim/scan_chains.tcl > "$work/good.log" 2>&1; then
    echo "MISS scan_chains on $odb does not pass (see $work/good.log)"
    exit 1
fi
flop=$(awk '$1 == "chain" && $2 == 3 && $3 == "flop" { count++; if (count == 200) { print $4; exit } }' "$work/good/scan_chains.txt")
mux=$(awk '$1 == "chain" && $2 == 7 && $3 == "mux" { print $4 }' "$work/good/scan_chains.txt")
if [ -z "$flop" ] || [ -z "$mux" ]; then
    echo "MISS no flip-flop 200 on chain 3 or no test mux on chain 7 in $work/good/scan_chains.txt"
    exit 1
fi

# Chain tracer: a flip-flop without scan input, a test mux without select
GOOD_ODB=$odb BAD_ODB=$work/no_scan_input.odb BREAK_PIN="$flop/SCD" \
    openroad -no_init -no_splash -exit tests/faults/break_chain.tcl > "$work/break_scd.log" 2>&1
expect_fail scan_chains_scd "chain 3: broken" \
    env SCAN_ODB="$work/no_scan_input.odb" SCAN_OUT="$work/no_scan_input" openroad -no_init -no_splash -exit sim/scan_chains.tcl
GOOD_ODB=$odb BAD_ODB=$work/no_mux_select.odb BREAK_PIN="$mux/S" \
    openroad -no_init -no_splash -exit tests/faults/break_chain.tcl > "$work/break_mux.log" 2>&1
expect_fail scan_chains_mux "chain 7: broken" \
    env SCAN_ODB="$work/no_mux_select.odb" SCAN_OUT="$work/no_mux_select" openroad -no_init -no_splash -exit sim/scan_chains.tcl

# Scan shift: the same flip-flop without scan input in the netlist
damage "$final" "$work/no_scan_input.v" disconnect "${flop//\\/}" SCD
expect_fail scan_shift "chain 3: " \
    sim/netlist_sim.sh scan_shift "$work/no_scan_input.v" "$work/scan_shift" "+chains=$work/good/scan_lengths.txt"

# Outputs after reset: IRQ pad left floating
damage "$synth" "$work/floating_irq.v" disconnect u_pad_irq c2p
expect_fail reset_outputs "IRQ is z" \
    sim/netlist_sim.sh reset_outputs "$work/floating_irq.v" "$work/reset_outputs"

# BIST: one check macro cut off from its BIST port
damage "$synth" "$work/no_bist_enable.v" disconnect u_check A_BIST_EN
expect_fail bist "macro [0-9] did not pass" \
    sim/netlist_sim.sh bist "$work/no_bist_enable.v" "$work/bist"

# BIST fault bench on the RTL, with bist_ctrl's expected read value one
# cycle late. A sed script that no longer matches leaves the copy unchanged.
bist_fault_bench() {
    local case_file=$1
    local obj=$2
    shift 2
    local sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    local sources=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
                   "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" tb/cell_models.sv)
    local file
    for file in $(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'); do
        if [ "$file" = rtl/bist_ctrl.sv ]; then
            sources+=("$case_file")
        else
            sources+=("$file")
        fi
    done
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module bist_fault_tb -I. --Mdir "$obj" \
        -o bench -j 2 "${sources[@]}" tb/bist_fault_pkg.sv tb/bist_fault_probe.sv tb/bist_fault_tb.sv \
        > "$obj.build.log" 2>&1 || { echo "build failed (see $obj.build.log)"; return 1; }
    "$obj/bench" "$@" | tee "$obj.run.log"
    [ "$(grep -v '^- ' "$obj.run.log" | tail -n 1)" = "BENCH PASS" ]
}

sed -f tests/cases/bist_expect_late.sed rtl/bist_ctrl.sv > "$work/bist_expect_late.sv"
if cmp -s rtl/bist_ctrl.sv "$work/bist_expect_late.sv"; then
    echo "MISS bist_expect_late: tests/cases/bist_expect_late.sed no longer changes rtl/bist_ctrl.sv"
    failed=$((failed + 1))
else
    expect_fail bist_expect_late "macro [0-9] \(bank [0-9] (data|check)\): pass 0 fail 1, expected pass 1" \
        bist_fault_bench "$work/bist_expect_late.sv" "$work/bist_expect_late" +fault=none +period_ns=8.511
fi

# Read latency: the tx_fifo push two cycles late
damage "$synth" "$work/late_push.v" delay u_tx_fifo push wr_clk 2
expect_fail read_latency "took (9|1[0-9]) cycles from pop to push" \
    sim/netlist_sim.sh read_latency "$work/late_push.v" "$work/read_latency"

echo "fault cases: $passed failed as expected, $failed missed"
[ "$failed" -eq 0 ]
