`timescale 1ns / 1ps

// No output pad may be unknown or floating once RST_N has been released
module reset_outputs_tb;
    localparam real CLK_PERIOD = 8.511;
    localparam real RX_PERIOD = 10.0;
    localparam real RESET_LENGTH = 100.0;
    localparam int CLEAR_CYCLES = 1024;
    localparam real SCK_PERIOD = 100.0;
    localparam real SPI_SETTLE = 10.0;
    localparam real CS_HIGH = 100.0;
    localparam int REGISTERS = 16;

    // We stay past the start-up clear, so that the credit grants that end it
    // are checked as well.
    localparam int CHECK_CYCLES = CLEAR_CYCLES + 300;
    localparam int OUTPUTS = 22;

    localparam logic TEST_MODE_START = 1'b0;

    `include "chip.svh"

    always #(CLK_PERIOD / 2.0) CLK = ~CLK;
    always #(RX_PERIOD / 2.0) RX_CLK = ~RX_CLK;

    wire [OUTPUTS - 1:0] outputs = {RX_CREDIT, TX_CLK, TX_VALID, TX_DATA, SPI_MISO, IRQ, BIST_PASS};
    string names[OUTPUTS] = '{"RX_CREDIT", "TX_CLK", "TX_VALID",
                         "TX_DATA[15]", "TX_DATA[14]", "TX_DATA[13]", "TX_DATA[12]",
                         "TX_DATA[11]", "TX_DATA[10]", "TX_DATA[9]", "TX_DATA[8]",
                         "TX_DATA[7]", "TX_DATA[6]", "TX_DATA[5]", "TX_DATA[4]",
                         "TX_DATA[3]", "TX_DATA[2]", "TX_DATA[1]", "TX_DATA[0]",
                         "SPI_MISO", "IRQ", "BIST_PASS"};

    bit checking = 0;
    int samples = 0;
    int errors = 0;
    int credits = 0;
    logic [OUTPUTS - 1:0] unknown_seen = '0;

    task automatic sample(string when);
        samples++;
        for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
            logic value;
            value = outputs[OUTPUTS - 1 - bit_index];
            if (value !== 1'b0 && value !== 1'b1 && !unknown_seen[OUTPUTS - 1 - bit_index]) begin
                unknown_seen[OUTPUTS - 1 - bit_index] = 1'b1;
                errors++;
                $display("%t  ERROR %s is %b %s", $realtime, names[bit_index], value, when);
            end
        end
    endtask

    // Every clock edge and every change of an output is a sample
    always @(posedge CLK or negedge CLK) begin
        if (checking) sample("at a CLK edge");
    end

    always @(posedge RX_CLK or negedge RX_CLK) begin
        if (checking) sample("at an RX_CLK edge");
    end

    always @(outputs) begin
        if (checking) sample("after a change");
    end

    function automatic void fail(string message);
        errors++;
        $display("%t  ERROR %s", $realtime, message);
    endfunction

    `include "spi_master.svh"

    // The host samples RX_CREDIT on TX_CLK rising
    always @(posedge TX_CLK) begin
        if (checking && RX_CREDIT === 1'b1) credits++;
    end

    initial begin
        #(RESET_LENGTH);
        RST_N = 1'b1;
        checking = 1;
        $display("%t  RST_N released after %0.1f ns", $realtime, RESET_LENGTH);
        sample("at the release");
        repeat (CHECK_CYCLES) @(posedge CLK);

        // Every register read once, so that SPI_MISO carries each bit
        for (int address = 0; address < REGISTERS; address++) begin
            logic [15:0] value;
            int errors_before;
            errors_before = errors;
            spi_read(address, value);
            if (errors != errors_before) begin
                $display("%t  register 0x%02x reads %b", $realtime, 8'(address), value);
            end
        end
        checking = 0;
        $display("FIGURE reset_output_samples %0d", samples);
        $display("FIGURE reset_credits_granted %0d", credits);
        if (credits != 8) fail($sformatf("%0d request credits granted after the start-up clear, expected 8", credits));
        if (errors == 0) begin
            $display("PASS reset_outputs: no output unknown from the release of RST_N through %0d CLK cycles and a read of every register", CHECK_CYCLES);
        end else begin
            $display("FAIL reset_outputs: %0d errors", errors);
        end
        $finish;
    end
endmodule
