`timescale 1ns / 1ps

// Planted memory fault and the findings of the macro probes, shared by the BIST benches
package bist_fault_pkg;
    localparam int MACROS = 8;
    localparam int ROWS = 512;

    // March C- at the pins of every macro: w0, then r0 w1 up, r1 w0 up,
    // r0 w1 down, r1 w0 down, r0. The first and the last element may run
    // either way.
    localparam int OPERATIONS = 10 * ROWS;

    // Fault kinds
    localparam int FAULT_NONE = 0;
    localparam int FAULT_STUCK = 1;
    localparam int FAULT_COUPLING = 2;

    // Fault, set by the bench
    int fault_kind = FAULT_NONE;
    int fault_macro = -1;
    int fault_row = 0;
    int fault_aggressor = 0;
    int fault_bit = 0;
    bit fault_value = 1'b0;

    // Probe findings, from the end of reset
    bit watch_pins = 1'b0;
    int probes = 0;
    bit [MACROS-1:0] probe_seen = '0;
    int probe_errors = 0;
    int gap_errors = 0;
    int sequence_errors = 0;
    int enable_changes [0:MACROS-1];
    int runs_completed [0:MACROS-1];

    // BIST reads of the faulty cell in the current run, and which of them
    // returned a value other than the one last written
    int fault_reads = 0;
    int fault_wrong_reads = 0;
    int fault_first_wrong_read = 0;

    // Reports beyond this many per kind are counted but not printed
    localparam int PRINT_LIMIT = 8;

    function automatic void report_gap(int macro, string message);
        gap_errors++;
        if (gap_errors <= PRINT_LIMIT) begin
            $display("%t  ERROR macro %0d: %s", $realtime, macro, message);
        end
    endfunction

    function automatic void report_sequence(int macro, string message);
        sequence_errors++;
        if (sequence_errors <= PRINT_LIMIT) begin
            $display("%t  ERROR macro %0d: %s", $realtime, macro, message);
        end
    endfunction

    // The counts per macro, at time 0 from the bench, before any macro
    // sees its BIST enable change
    function automatic void clear_macro_counts();
        for (int macro = 0; macro < MACROS; macro++) begin
            enable_changes[macro] = 0;
            runs_completed[macro] = 0;
        end
    endfunction

    function automatic void clear_fault_reads();
        fault_reads = 0;
        fault_wrong_reads = 0;
        fault_first_wrong_read = 0;
    endfunction

    // Fault from +fault=none|stuck|coupling, +fault_macro, +fault_row,
    // +fault_aggressor, +fault_bit and +fault_value. Returns a complaint, or
    // an empty string.
    function automatic string read_fault_plusargs();
        string kind;
        int value;
        kind = "none";
        value = 0;
        void'($value$plusargs("fault=%s", kind));
        void'($value$plusargs("fault_macro=%d", fault_macro));
        void'($value$plusargs("fault_row=%d", fault_row));
        void'($value$plusargs("fault_aggressor=%d", fault_aggressor));
        void'($value$plusargs("fault_bit=%d", fault_bit));
        void'($value$plusargs("fault_value=%d", value));
        fault_value = value != 0;
        if (kind == "none") begin
            fault_kind = FAULT_NONE;
            return "";
        end else if (kind == "stuck") begin
            fault_kind = FAULT_STUCK;
        end else if (kind == "coupling") begin
            fault_kind = FAULT_COUPLING;
        end else begin
            fault_kind = FAULT_NONE;
            return $sformatf("unknown fault %s", kind);
        end
        if (fault_macro < 0 || fault_macro >= MACROS || fault_row < 0 || fault_row >= ROWS || fault_bit < 0
                || fault_bit >= (fault_macro % 2 == 1 ? 16 : 64)) begin
            fault_kind = FAULT_NONE;
            return "fault outside the macros";
        end

        // March C- finds this coupling only in its last element
        if (fault_kind == FAULT_COUPLING && (fault_aggressor < 0 || fault_aggressor >= fault_row)) begin
            fault_kind = FAULT_NONE;
            return "the aggressor row of a coupling fault must lie below the victim";
        end
        return "";
    endfunction

    // What the BIST reads of the faulty cell showed in a run with the fault.
    // Returns a complaint, or an empty string.
    function automatic string fault_reads_problem();
        if (fault_reads != 5) begin
            return $sformatf("the faulty cell was read %0d times, March C- reads every cell 5 times", fault_reads);
        end else if (fault_wrong_reads == 0) begin
            return "no BIST read of the faulty cell returned a wrong value";
        end else if (fault_kind == FAULT_COUPLING && (fault_wrong_reads != 1 || fault_first_wrong_read != 5)) begin
            return "the coupling fault showed in other reads than the last element's";
        end
        return "";
    endfunction

    function automatic string fault_text();
        if (fault_kind == FAULT_STUCK) begin
            return $sformatf("macro %0d row %0d bit %0d stuck at %0d", fault_macro, fault_row, fault_bit, fault_value);
        end else if (fault_kind == FAULT_COUPLING) begin
            return $sformatf("macro %0d bit %0d of row %0d set by a 1-to-0 write of row %0d", fault_macro, fault_bit,
                             fault_row, fault_aggressor);
        end
        return "no fault";
    endfunction
endpackage
