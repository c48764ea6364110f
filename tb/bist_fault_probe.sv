`timescale 1ns / 1ps

// Pin watch and planted fault for one macro, placed inside the kit's SRAM model
module bist_fault_probe #(
    parameter int WIDTH = 64,
    parameter int ADDR_WIDTH = 9
) (
    input logic                  core_clock,
    input logic                  macro_clock,
    input logic                  memory_enable,
    input logic                  write_enable,
    input logic                  read_enable,
    input logic [ADDR_WIDTH-1:0] row,
    input logic [WIDTH-1:0]      write_data,
    input logic [WIDTH-1:0]      bit_mask,
    input logic                  bist_enable_pin,
    input logic                  men_pin,
    input logic                  bist_men_pin
);
    import bist_fault_pkg::*;

    int macro = -1;

    // Macro number: 2b for the data macro of bank b, 2b+1 for its check
    // macro. The macro instances are named differently in the RTL, the
    // flattened mutant build and the final netlist, so the probe sits inside
    // the model (by bind, or in a patched copy for Icarus), finds the bank
    // in its own path and reaches the array by the model's name.
    initial begin
        string path;
        int bank;
        path = $sformatf("%m");
        bank = -1;
        for (int position = 0; position + 6 < path.len(); position++) begin
            for (int digit = 0; digit < 4; digit++) begin
                if (path.substr(position, position + 6) == $sformatf("u_bank%0d", digit)) bank = digit;
            end
        end
        probes++;
        if (bank < 0 || bank > 3 || (WIDTH != 64 && WIDTH != 16)) begin
            probe_errors++;
            $display("ERROR probe %s: no bank number in the path, or a macro of %0d bits", path, WIDTH);
        end else begin
            macro = 2 * bank + (WIDTH == 16 ? 1 : 0);
            if (probe_seen[macro]) begin
                probe_errors++;
                $display("ERROR probe %s: macro %0d has a probe already", path, macro);
            end
            probe_seen[macro] = 1'b1;
        end
    end

    // March C- position
    int operation = 0;
    bit first_up = 1'b1;
    bit last_up = 1'b1;

    task automatic expected_operation(input int index, output bit write, output int expected_row, output bit value);
        int element;
        int step;
        if (index < ROWS) begin
            write = 1'b1;
            value = 1'b0;
            expected_row = first_up ? index : ROWS - 1 - index;
        end else if (index < 9 * ROWS) begin
            element = 1 + (index - ROWS) / (2 * ROWS);
            step = (index - ROWS) % (2 * ROWS);
            write = step % 2 == 1;
            value = write ? element % 2 == 1 : element % 2 == 0;
            expected_row = element <= 2 ? step / 2 : ROWS - 1 - step / 2;
        end else begin
            write = 1'b0;
            value = 1'b0;
            expected_row = last_up ? index - 9 * ROWS : ROWS - 1 - (index - 9 * ROWS);
        end
    endtask

    // BIST operations against March C-
    always @(posedge macro_clock) begin
        bit write;
        int expected_row;
        bit value;
        if (macro >= 0 && watch_pins && bist_enable_pin === 1'b1 && memory_enable !== 1'b0
                && (write_enable !== 1'b0 || read_enable !== 1'b0)) begin
            // The first and last elements set their own direction
            if (operation == 0) first_up = row !== ADDR_WIDTH'(ROWS - 1);
            if (operation == 9 * ROWS) last_up = row !== ADDR_WIDTH'(ROWS - 1);
            if (operation >= OPERATIONS) begin
                report_sequence(macro, $sformatf("BIST operation %0d, beyond the %0d of March C-", operation + 1,
                                                 OPERATIONS));
            end else begin
                expected_operation(operation, write, expected_row, value);
                if (memory_enable !== 1'b1 || write_enable !== write || read_enable !== !write
                        || row !== ADDR_WIDTH'(expected_row)) begin
                    report_sequence(macro, $sformatf(
                        "BIST operation %0d is MEN %b WEN %b REN %b row %0d, expected a %s of row %0d",
                        operation, memory_enable, write_enable, read_enable, row, write ? "write" : "read",
                        expected_row));
                end else if (write && (bit_mask !== '1 || write_data !== {WIDTH{value}})) begin
                    report_sequence(macro, $sformatf(
                        "BIST write %0d of row %0d has data 0x%0h under mask 0x%0h, expected all %0d",
                        operation, row, write_data, bit_mask, value));
                end
            end
            operation++;
        end
    end

    // The datasheet allows no read or write at the edge before a change of
    // A_BIST_EN, at the edge that takes the new value and at the next one,
    // and asks for A_MEN and A_BIST_MEN low there. We watch every CLK edge,
    // since the macro clock is gated.
    logic enable_before = 1'bx;
    bit quiet_before = 1'b0;
    bit quiet_due = 1'b0;

    always @(posedge core_clock) begin
        logic enable_now;
        bit quiet_now;
        enable_now = bist_enable_pin;
        quiet_now = men_pin === 1'b0 && bist_men_pin === 1'b0;
        if (macro >= 0 && watch_pins) begin
            if (quiet_due && !quiet_now) begin
                report_gap(macro, $sformatf("A_MEN %b A_BIST_MEN %b at the second edge after A_BIST_EN changed",
                                            men_pin, bist_men_pin));
            end
            quiet_due = 1'b0;
            if ((enable_before === 1'b0 || enable_before === 1'b1) && enable_now !== 1'b0 && enable_now !== 1'b1) begin
                report_gap(macro, $sformatf("A_BIST_EN is %b", enable_now));
            end else if ((enable_before === 1'b0 || enable_before === 1'b1) && enable_now !== enable_before) begin
                enable_changes[macro]++;
                if (!quiet_before) begin
                    report_gap(macro, $sformatf("an access at the edge before A_BIST_EN changed to %b", enable_now));
                end
                if (!quiet_now) begin
                    report_gap(macro, $sformatf("A_MEN %b A_BIST_MEN %b at the edge where A_BIST_EN changed to %b",
                                                men_pin, bist_men_pin, enable_now));
                end
                quiet_due = 1'b1;
                if (enable_now === 1'b0) begin
                    if (operation == OPERATIONS) begin
                        runs_completed[macro]++;
                    end else begin
                        report_sequence(macro, $sformatf("BIST left after %0d operations, expected %0d", operation,
                                                         OPERATIONS));
                    end
                end
                operation = 0;
            end
        end
        enable_before = enable_now;
        quiet_before = quiet_now;
    end

    // Planted fault
    // A stuck cell is set again after every edge. A coupling fault is
    // triggered at the edge of a write that takes the aggressor cell from 1
    // to 0 (the array still holds the old word then) and lands on the victim
    // at the falling edge, before any read can see it.
    logic stored_value = 1'bx;
    bit coupled_due = 1'b0;

    function automatic bit fault_here();
        return fault_kind != FAULT_NONE && macro >= 0 && macro == fault_macro;
    endfunction

    always @(posedge macro_clock) begin
        if (fault_here() && memory_enable === 1'b1) begin
            if (fault_kind == FAULT_COUPLING && write_enable === 1'b1 && row == ADDR_WIDTH'(fault_aggressor)
                    && bit_mask[fault_bit] === 1'b1 && write_data[fault_bit] === 1'b0
                    && SRAM_1P_behavioral_bm_bist.memory[fault_aggressor][fault_bit] === 1'b1) begin
                coupled_due = 1'b1;
            end
            if (row == ADDR_WIDTH'(fault_row)) begin
                if (write_enable === 1'b1) begin
                    if (bit_mask[fault_bit] === 1'b1) stored_value = write_data[fault_bit];
                end else if (read_enable === 1'b1 && bist_enable_pin === 1'b1) begin
                    fault_reads++;
                    if (SRAM_1P_behavioral_bm_bist.memory[fault_row][fault_bit] !== stored_value) begin
                        fault_wrong_reads++;
                        if (fault_first_wrong_read == 0) fault_first_wrong_read = fault_reads;
                    end
                end
            end
        end
    end

    always @(negedge macro_clock) begin
        if (fault_here()) begin
            if (fault_kind == FAULT_STUCK) begin
                SRAM_1P_behavioral_bm_bist.memory[fault_row][fault_bit] = fault_value;
            end else if (coupled_due) begin
                SRAM_1P_behavioral_bm_bist.memory[fault_row][fault_bit] = 1'b1;
            end
        end
        coupled_due = 1'b0;
    end
endmodule
