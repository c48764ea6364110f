`timescale 1ns / 1ps

// BIST of all eight macros, started and read back over SPI, with an optional planted fault
module bist_tb;
    import bist_fault_pkg::*;

    localparam real CLK_PERIOD = 8.511;
    localparam real RX_PERIOD = 10.0;
    localparam real SCK_PERIOD = 100.0;
    localparam real SPI_SETTLE = 10.0;
    localparam real RESET_LENGTH = 100.0;
    localparam real CS_HIGH = 100.0;
    localparam real COMMAND_LATENCY = 400.0;
    localparam int CLEAR_CYCLES = 1024;
    localparam int BIST_CYCLES_LIMIT = 12000;
    localparam int BIST_CYCLES_TIMEOUT = 20000;

    // Registers
    localparam int ID = 8'h00;
    localparam int SCRUB = 8'h02;
    localparam int BIST_CTRL = 8'h0C;
    localparam int BIST_RESULT = 8'h0D;
    localparam logic [15:0] BIST_KEY = 16'hB157;
    localparam logic [15:0] SCRUB_EVERY_CYCLE = 16'h8000;

    localparam logic TEST_MODE_START = 1'b0;

    `include "chip.svh"

    always #(CLK_PERIOD / 2.0) CLK = ~CLK;
    always #(RX_PERIOD / 2.0) RX_CLK = ~RX_CLK;

    int errors = 0;

    function automatic void fail(string message);
        errors++;
        $display("%t  ERROR %s", $realtime, message);
    endfunction

    `include "spi_master.svh"

    // CLK cycles from the end of the start frame to BIST_PASS rising
    bit counting = 0;
    int bist_cycles = 0;
    always @(posedge CLK) begin
        if (counting) bist_cycles++;
    end

    always @(posedge BIST_PASS) begin
        counting = 0;
    end

    initial begin
        logic [15:0] value;
        logic [15:0] result;
        logic [15:0] expected;
        bit done;
        int faulty_macro;
        string complaint;

        // Planted fault, which netlist_sim.sh puts into a copy of the kit's
        // SRAM model with the probes
        clear_macro_counts();
        complaint = read_fault_plusargs();
        if (complaint != "") fail(complaint);
        faulty_macro = fault_kind == FAULT_NONE ? -1 : fault_macro;
        $display("%t  fault: %s", $realtime, fault_text());

        // Reset and start-up clear
        #(RESET_LENGTH);
        RST_N = 1'b1;
        watch_pins = 1'b1;
        #(CS_HIGH);
        expect_register(ID, 16'hFFFF, 16'hDE1C, "chip identifier");
        repeat (CLEAR_CYCLES + 50) @(posedge CLK);
        expect_register(BIST_CTRL, 16'h0003, 16'h0000, "BIST idle after reset");
        expect_register(BIST_RESULT, 16'hFFFF, 16'h0000, "no BIST result after reset");
        if (BIST_PASS !== 1'b0) fail($sformatf("BIST_PASS is %b before any run", BIST_PASS));

        // The scrubber reads in every cycle, so the macros see functional
        // accesses right up to the BIST hold and right after it
        spi_write(SCRUB, SCRUB_EVERY_CYCLE);
        #(COMMAND_LATENCY);

        // Any value but the key is ignored
        spi_write(BIST_CTRL, 16'h1234);
        #(COMMAND_LATENCY);
        expect_register(BIST_CTRL, 16'h0003, 16'h0000, "BIST not started by a wrong key");

        // Start. The register is written after the last data bit, so the count
        // starts with the rising SCK edge that carries it.
        fork
            spi_write(BIST_CTRL, BIST_KEY);
            begin
                repeat (24) @(posedge SPI_SCK);
                counting = 1;
            end
        join
        #(COMMAND_LATENCY);
        expect_register(BIST_CTRL, 16'h0003, 16'h0001, "BIST running");

        // Wait for the pass pin, polling the done bit in case it never comes.
        // An unknown BIST_CTRL ends the wait, since a netlist that has gone
        // unknown simulates slowly and will not recover.
        done = 0;
        while (BIST_PASS !== 1'b1 && bist_cycles < BIST_CYCLES_TIMEOUT && !done) begin
            spi_read(BIST_CTRL, value);
            done = value[1];
            if ($isunknown(value[1:0])) begin
                fail($sformatf("BIST_CTRL reads 0x%04x while BIST runs", value));
                done = 1;
            end
        end
        if (BIST_PASS !== 1'b1 && done) begin
            repeat (16) @(posedge CLK);
        end
        counting = 0;

        // Results per macro
        spi_read(BIST_CTRL, value);
        spi_read(BIST_RESULT, result);
        expected = faulty_macro < 0 ? 16'h00FF : {8'(1 << faulty_macro), ~8'(1 << faulty_macro)};
        $display("%t  BIST_CTRL 0x%04x, BIST_RESULT 0x%04x (expected 0x%04x), BIST_PASS %b", $realtime, value, result,
                 expected, BIST_PASS);
        for (int macro = 0; macro < 8; macro++) begin
            $display("  macro %0d (bank %0d %s): pass %b fail %b", macro, macro / 2,
                     macro % 2 ? "check" : "data", result[macro], result[8 + macro]);
            if (macro != faulty_macro && (result[macro] !== 1'b1 || result[8 + macro] !== 1'b0)) begin
                fail($sformatf("macro %0d did not pass", macro));
            end
            if (macro == faulty_macro && (result[macro] !== 1'b0 || result[8 + macro] !== 1'b1)) begin
                fail($sformatf("macro %0d did not fail with the planted fault", macro));
            end
        end
        if (value[1:0] !== 2'b10) fail($sformatf("BIST_CTRL reads 0x%04x at the end, expected done and not running", value));
        if (BIST_PASS !== (faulty_macro < 0)) begin
            fail($sformatf("BIST_PASS is %b after the run, expected %b", BIST_PASS, faulty_macro < 0));
        end

        // Pins of every macro and the faulty cell
        for (int macro = 0; macro < 8; macro++) begin
            if (runs_completed[macro] != 1 || enable_changes[macro] != 2) begin
                fail($sformatf("macro %0d: %0d complete March C- runs and %0d changes of A_BIST_EN", macro,
                               runs_completed[macro], enable_changes[macro]));
            end
        end
        if (probes != 8 || probe_seen !== 8'hFF || probe_errors != 0) begin
            fail($sformatf("%0d macro probes, macros 0x%02x, %0d probe errors", probes, probe_seen, probe_errors));
        end
        if (gap_errors != 0) fail($sformatf("%0d accesses next to a change of A_BIST_EN", gap_errors));
        if (sequence_errors != 0) fail($sformatf("%0d BIST operations out of March C- order", sequence_errors));
        if (fault_kind != FAULT_NONE) begin
            $display("%t  faulty cell: %0d BIST reads, %0d wrong, first wrong read %0d", $realtime, fault_reads,
                     fault_wrong_reads, fault_first_wrong_read);
            complaint = fault_reads_problem();
            if (complaint != "") fail(complaint);
        end

        if (faulty_macro < 0) begin
            $display("FIGURE bist_cycles %0d", bist_cycles);
            if (bist_cycles >= BIST_CYCLES_LIMIT) fail($sformatf("BIST took %0d CLK cycles, limit %0d", bist_cycles, BIST_CYCLES_LIMIT));
        end
        if (errors != 0) begin
            $display("FAIL bist: %0d errors", errors);
        end else if (faulty_macro < 0) begin
            $display("PASS bist: all eight macros passed in %0d CLK cycles", bist_cycles);
        end else begin
            $display("PASS bist: only macro %0d failed, with %s", faulty_macro, fault_text());
        end
        $finish;
    end
endmodule
