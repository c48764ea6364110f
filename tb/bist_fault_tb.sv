`timescale 1ns / 1ps

// BIST with a planted memory fault, judged over SPI, on BIST_PASS and at the macro pins
module bist_fault_tb;
    import bist_fault_pkg::*;

    // Board timing
    localparam real RX_PERIOD = 10.0;
    localparam real SCK_PERIOD = 100.0;
    localparam real SPI_SETTLE = 10.0;
    localparam real RESET_LENGTH = 100.0;
    localparam real CS_HIGH = 100.0;
    localparam real COMMAND_LATENCY = 400.0;
    localparam int CLEAR_CYCLES = 1024;
    localparam int BIST_CYCLES_TIMEOUT = 20000;
    localparam real WATCHDOG_NS = 500000.0;

    // Registers
    localparam int ID = 8'h00;
    localparam int SCRUB = 8'h02;
    localparam int BIST_CTRL = 8'h0C;
    localparam int BIST_RESULT = 8'h0D;
    localparam logic [15:0] BIST_KEY = 16'hB157;
    localparam logic [15:0] SCRUB_EVERY_CYCLE = 16'h8000;

    localparam logic TEST_MODE_START = 1'b0;

    `include "sim/chip.svh"

    real clk_period = 8.511;
    int errors = 0;
    longint cycle = 0;

    function automatic void fail(string message);
        errors++;
        $display("%t  ERROR %s", $realtime, message);
    endfunction

    `include "sim/spi_master.svh"

    // One probe in every macro model
    bind SRAM_1P_behavioral_bm_bist bist_fault_probe #(
        .WIDTH     (P_DATA_WIDTH),
        .ADDR_WIDTH(P_ADDR_WIDTH)
    ) u_bist_fault_probe (
        .core_clock     (bist_fault_tb.CLK),
        .macro_clock    (CLK_MUX),
        .memory_enable  (MEN_MUX),
        .write_enable   (WEN_MUX),
        .read_enable    (REN_MUX),
        .row            (ADDR_MUX),
        .write_data     (DIN_MUX),
        .bit_mask       (BM_MUX),
        .bist_enable_pin(A_BIST_EN),
        .men_pin        (A_MEN),
        .bist_men_pin   (A_BIST_MEN)
    );

    // Clocks
    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        forever #(clk_period / 2.0) CLK = ~CLK;
    end

    always #(RX_PERIOD / 2.0) RX_CLK = ~RX_CLK;

    always @(posedge CLK) cycle++;

    // BIST_PASS held between the end of a run and the next start
    bit pass_held = 1'b0;
    logic pass_held_value = 1'b0;

    always @(BIST_PASS) begin
        if (pass_held && BIST_PASS !== pass_held_value) begin
            fail($sformatf("BIST_PASS changed to %b between runs", BIST_PASS));
        end
    end

    // One BIST run, from the keyed write to the result
    task automatic run_bist(int run, int faulty_macro);
        logic [15:0] value;
        logic [15:0] result;
        logic [15:0] expected;
        logic pass_before;
        longint start;
        bit done;

        clear_fault_reads();
        pass_held = 1'b0;
        spi_write(BIST_CTRL, BIST_KEY);
        #(COMMAND_LATENCY);
        if (BIST_PASS !== 1'b0) fail($sformatf("BIST_PASS is %b after the start of run %0d", BIST_PASS, run));
        expect_register(BIST_CTRL, 16'h0003, 16'h0001, "BIST running");

        // Poll the done bit. A frame that reads running began before the
        // end of the run, so the pin must have been low at its start.
        start = cycle;
        done = 1'b0;
        while (!done && cycle - start < BIST_CYCLES_TIMEOUT) begin
            pass_before = BIST_PASS;
            spi_read(BIST_CTRL, value);
            done = value[1];
            if (!done && pass_before !== 1'b0) fail($sformatf("BIST_PASS is %b while BIST runs", pass_before));
        end
        if (!done) begin
            fail($sformatf("run %0d not done after %0d cycles", run, BIST_CYCLES_TIMEOUT));
            return;
        end
        $display("%t  run %0d done, polled after %0d cycles", $realtime, run, cycle - start);

        // Results
        if (value[0] !== 1'b0) fail($sformatf("BIST_CTRL reads 0x%04x at the end, expected done and not running", value));
        if (BIST_PASS !== (faulty_macro < 0)) begin
            fail($sformatf("BIST_PASS is %b after run %0d, expected %b", BIST_PASS, run, faulty_macro < 0));
        end
        pass_held_value = BIST_PASS;
        pass_held = 1'b1;
        spi_read(BIST_RESULT, result);
        expected = faulty_macro < 0 ? 16'h00FF : {8'(1 << faulty_macro), ~8'(1 << faulty_macro)};
        $display("%t  BIST_RESULT 0x%04x, expected 0x%04x, BIST_PASS %b", $realtime, result, expected, BIST_PASS);
        for (int macro = 0; macro < MACROS; macro++) begin
            string kind;
            kind = macro % 2 == 1 ? "check" : "data";
            if (result[macro] !== expected[macro] || result[8 + macro] !== expected[8 + macro]) begin
                fail($sformatf("macro %0d (bank %0d %s): pass %b fail %b, expected pass %b fail %b", macro, macro / 2,
                               kind, result[macro], result[8 + macro], expected[macro], expected[8 + macro]));
            end
        end
        expect_register(BIST_CTRL, 16'h0003, 16'h0002, "BIST done");

        // Pins of every macro
        for (int macro = 0; macro < MACROS; macro++) begin
            if (runs_completed[macro] != run || enable_changes[macro] != 2 * run) begin
                fail($sformatf("macro %0d: %0d complete March C- runs and %0d changes of A_BIST_EN after run %0d",
                               macro, runs_completed[macro], enable_changes[macro], run));
            end
        end
    endtask

    // Watchdog
    initial begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: still running after %0.0f ns", WATCHDOG_NS));
        $display("BENCH FAIL");
        $finish;
    end

    // Runs
    initial begin
        int faulty_macro;
        string complaint;

        clear_macro_counts();
        complaint = read_fault_plusargs();
        if (complaint != "") fail(complaint);
        $display("%t  fault: %s", $realtime, fault_text());
        faulty_macro = fault_kind == FAULT_NONE ? -1 : fault_macro;

        // Reset and start-up clear. RST_N starts high for a moment, so that
        // the start state is in place before the reset is asserted. The pins
        // are watched from the end of reset.
        RST_N = 1'b1;
        #(1.0);
        RST_N = 1'b0;

        // One SCK cycle inside the reset, with SPI_CS_N high. In a two-state
        // run from a random start the SPI frame reset can be low from time 0
        // and never fall, so without it the SCK flip-flops would keep their
        // start values into the first frame. The reset level clears them on
        // silicon.
        fork
            begin
                #(20.0);
                SPI_SCK = 1'b1;
                #(SCK_PERIOD / 2.0);
                SPI_SCK = 1'b0;
            end
        join_none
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
        // accesses right up to the BIST hold and right after it.
        spi_write(SCRUB, SCRUB_EVERY_CYCLE);
        #(COMMAND_LATENCY);

        // A run with the fault, then one without it, which must pass again
        run_bist(1, faulty_macro);
        if (fault_kind != FAULT_NONE) begin
            $display("%t  faulty cell: %0d BIST reads, %0d wrong, first wrong read %0d", $realtime, fault_reads,
                     fault_wrong_reads, fault_first_wrong_read);
            complaint = fault_reads_problem();
            if (complaint != "") fail(complaint);
            fault_kind = FAULT_NONE;
            $display("%t  fault removed", $realtime);
        end
        repeat (200) @(posedge CLK);
        run_bist(2, -1);
        repeat (200) @(posedge CLK);

        // Probes and pins
        if (probes != MACROS || probe_seen !== '1 || probe_errors != 0) begin
            fail($sformatf("%0d macro probes, macros 0x%02x, %0d probe errors", probes, probe_seen, probe_errors));
        end
        if (gap_errors != 0) fail($sformatf("%0d accesses next to a change of A_BIST_EN", gap_errors));
        if (sequence_errors != 0) fail($sformatf("%0d BIST operations out of March C- order", sequence_errors));

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end
endmodule
