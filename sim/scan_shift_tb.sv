`timescale 1ns / 1ps

// Scan shift through all 16 chains at 25 MHz. Chain i must deliver the
// pattern on RX_DATA[i] at TX_DATA[i] exactly as many cycles later as
// sim/scan_chains.tcl traced for it (+chains=scan_lengths.txt).
module scan_shift_tb;
    localparam real CLK_PERIOD = 40.0;
    localparam real INPUT_TIME = 10.0;
    localparam real STROBE_TIME = 35.0;
    localparam real RESET_LENGTH = 100.0;
    localparam int CHAINS = 16;
    localparam int PATTERN_LENGTH = 64;
    localparam int MAX_CYCLES = 2048;

    localparam logic TEST_MODE_START = 1'b1;

    `include "chip.svh"

    int errors = 0;
    int lengths[CHAINS];
    int flop_counts[CHAINS];
    bit inverting[CHAINS];
    logic pattern[CHAINS][MAX_CYCLES];
    logic observed[CHAINS][MAX_CYCLES];

    function automatic void fail(string message);
        errors++;
        $display("%t  ERROR %s", $realtime, message);
    endfunction

    // Chain lengths from the tracer
    task automatic read_lengths();
        string path;
        string line;
        int handle;
        int chain;
        int flops;
        int latches;
        int inversions;
        int cycles;
        int found[CHAINS];
        if (!$value$plusargs("chains=%s", path)) begin
            fail("no +chains=FILE given");
            return;
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("cannot open %s", path));
            return;
        end
        foreach (found[index]) found[index] = 0;
        while ($fgets(line, handle) > 0) begin
            if (line.len() == 0 || line.substr(0, 0) == "#") continue;
            if ($sscanf(line, "%d %d %d %d %d", chain, flops, latches, inversions, cycles) != 5
                || chain < 0 || chain >= CHAINS || cycles < 1 || cycles + PATTERN_LENGTH > MAX_CYCLES) begin
                fail($sformatf("%s: cannot read line '%s'", path, line));
                continue;
            end
            lengths[chain] = cycles;
            flop_counts[chain] = flops;
            inverting[chain] = inversions[0];
            found[chain]++;
        end
        $fclose(handle);
        foreach (found[index]) begin
            if (found[index] != 1) fail($sformatf("%s lists chain %0d %0d times", path, index, found[index]));
        end
    endtask

    // Each chain gets its own stretch of a 16-bit LFSR sequence, which never
    // repeats within a run, so a chain one flip-flop short or long shows.
    task automatic make_patterns();
        logic [15:0] lfsr;
        lfsr = 16'hACE1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int ones;
            ones = 0;
            for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
                lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
                pattern[chain][cycle] = lfsr[0];
                if (cycle < PATTERN_LENGTH) ones += lfsr[0];
            end
            if (ones == 0 || ones == PATTERN_LENGTH) fail($sformatf("pattern of chain %0d is constant", chain));
        end
    endtask

    // Delay at which chain's output matches its input, or -1
    function automatic int matching_delay(int chain, int cycles);
        int delay;
        int cycle;
        for (delay = 1; delay < cycles - PATTERN_LENGTH / 2; delay++) begin
            cycle = delay;
            while (cycle < cycles && observed[chain][cycle] === (pattern[chain][cycle - delay] ^ inverting[chain])) begin
                cycle++;
            end
            if (cycle == cycles) return delay;
        end
        return -1;
    endfunction

    initial begin
        int cycles;
        int longest;

        read_lengths();
        make_patterns();
        if (errors > 0) begin
            $display("FAIL scan_shift: %0d errors before the shift", errors);
            $finish;
        end
        longest = 0;
        foreach (lengths[chain]) if (lengths[chain] > longest) longest = lengths[chain];
        cycles = longest + PATTERN_LENGTH;

        // Test mode reset, then shift. Rising CLK edges fall on multiples of
        // the period; the pads change 10 ns after one and are strobed 5 ns
        // before the next.
        #(RESET_LENGTH);
        RST_N = 1'b1;
        SCAN_EN = 1'b1;
        #(CLK_PERIOD);
        fork
            forever begin
                #(CLK_PERIOD / 2.0);
                CLK = ~CLK;
            end
        join_none
        #(CLK_PERIOD / 2.0);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            #(INPUT_TIME);
            for (int chain = 0; chain < CHAINS; chain++) begin
                RX_DATA[chain] = pattern[chain][cycle];
            end
            #(STROBE_TIME - INPUT_TIME);
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][cycle] = TX_DATA[chain];
            end
            #(CLK_PERIOD - STROBE_TIME);
        end

        // Bit n of the pattern must show at the strobe of cycle n + length
        for (int chain = 0; chain < CHAINS; chain++) begin
            int wrong;
            int first_wrong;
            wrong = 0;
            first_wrong = -1;
            for (int cycle = lengths[chain]; cycle < cycles; cycle++) begin
                if (observed[chain][cycle] !== (pattern[chain][cycle - lengths[chain]] ^ inverting[chain])) begin
                    if (first_wrong < 0) first_wrong = cycle;
                    wrong++;
                end
            end
            if (wrong > 0) begin
                int delay;
                string arrival;
                delay = matching_delay(chain, cycles);
                arrival = "matches no delay";
                if (delay >= 0) arrival = $sformatf("arrives after %0d cycles", delay);
                fail($sformatf("chain %0d: %0d of %0d bits wrong from cycle %0d on (TX_DATA[%0d] %b there); traced %0d, data %s",
                               chain, wrong, cycles - lengths[chain], first_wrong, chain, observed[chain][first_wrong],
                               lengths[chain], arrival));
            end else begin
                $display("  chain %0d: %0d flip-flops, %0d cycles, %0d bits through", chain, flop_counts[chain],
                         lengths[chain], cycles - lengths[chain]);
            end
        end

        $display("FIGURE scan_shift_cycles %0d", cycles);
        if (errors == 0) begin
            $display("PASS scan_shift: all %0d chains shift at 25 MHz with their traced lengths", CHAINS);
        end else begin
            $display("FAIL scan_shift: %0d errors", errors);
        end
        $finish;
    end
endmodule
