`timescale 1ns / 1ps

// Read latency from the rx_fifo pop to the tx_fifo push, idle and under load
module read_latency_tb;
    localparam real CLK_PERIOD = 8.511;
    localparam real RX_PERIOD = 10.0;
    localparam real INPUT_DELAY = 2.5;
    localparam real SCK_PERIOD = 100.0;
    localparam real SPI_SETTLE = 10.0;
    localparam real RESET_LENGTH = 100.0;
    localparam real CS_HIGH = 100.0;
    localparam real COMMAND_LATENCY = 400.0;
    localparam int CLEAR_CYCLES = 1024;
    localparam int LATENCY_LIMIT = 8;
    localparam int REQUEST_CREDITS = 8;
    localparam int RESPONSE_CREDITS = 16;
    localparam int IDLE_READS = 32;
    localparam int LOAD_GROUPS = 60;

    localparam int SCRUB = 8'h02;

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

    // Request side of the host. Packets wait in a queue of beats and start
    // only while a request credit is held.
    logic [15:0] beats[$];
    int packet_lengths[$];
    int request_credits = 0;
    int beats_left = 0;

    always @(posedge TX_CLK) begin
        if (RX_CREDIT === 1'b1) request_credits++;
    end

    always @(posedge RX_CLK) begin
        #(INPUT_DELAY);
        if (beats_left == 0 && packet_lengths.size() > 0 && request_credits > 0) begin
            request_credits--;
            beats_left = packet_lengths.pop_front();
        end
        if (beats_left > 0) begin
            RX_VALID = 1'b1;
            RX_DATA = beats.pop_front();
            beats_left--;
        end else begin
            RX_VALID = 1'b0;
            RX_DATA = 16'h0000;
        end
    end

    // Memory as the host expects it; only reads and full-word writes are sent
    logic [63:0] memory[2048];
    logic [10:0] expected_address[$];
    logic [63:0] expected_data[$];
    int reads_sent = 0;

    task automatic send_read(logic [10:0] address);
        beats.push_back(16'h0000);
        beats.push_back({5'b00000, address});
        packet_lengths.push_back(2);
        expected_address.push_back(address);
        expected_data.push_back(memory[address]);
        reads_sent++;
    endtask

    task automatic send_write(logic [10:0] address, logic [63:0] data);
        beats.push_back(16'h80FF);
        beats.push_back({5'b00000, address});
        for (int lane = 0; lane < 4; lane++) begin
            beats.push_back(data[16 * lane +: 16]);
        end
        packet_lengths.push_back(6);
        memory[address] = data;
    endtask

    // Response side: every response is checked and its credit returned
    int credits_to_grant = RESPONSE_CREDITS;
    int responses = 0;
    int response_beat = 0;
    logic [15:0] response[5];

    always @(posedge RX_CLK) begin
        #(INPUT_DELAY);
        if (credits_to_grant > 0) begin
            TX_CREDIT = 1'b1;
            credits_to_grant--;
        end else begin
            TX_CREDIT = 1'b0;
        end
    end

    always @(posedge TX_CLK) begin
        if (TX_VALID === 1'b1) begin
            response[response_beat] = TX_DATA;
            response_beat++;
        end else if (TX_VALID !== 1'b0) begin
            fail($sformatf("TX_VALID is %b", TX_VALID));
        end else if (response_beat != 0) begin
            fail($sformatf("response cut after %0d beats", response_beat));
            response_beat = 0;
        end
        if (response_beat == 5) begin
            check_response();
            response_beat = 0;
            credits_to_grant++;
        end
    end

    task automatic check_response();
        logic [10:0] address;
        logic [63:0] data;
        responses++;
        if (expected_address.size() == 0) begin
            fail("response to no read");
            return;
        end
        address = expected_address.pop_front();
        data = expected_data.pop_front();
        if (response[0] !== {2'b00, 3'b000, address}
            || {response[4], response[3], response[2], response[1]} !== data) begin
            fail($sformatf("response %0d: header 0x%04x data 0x%04x%04x%04x%04x, expected address 0x%03x data 0x%016x",
                           responses, response[0], response[4], response[3], response[2], response[1], address, data));
        end
    endtask

    // Latency: a read popped in cycle 1 and pushed in cycle N takes N cycles.
    // After floorplan the netlist is flat, and the FIFO ports survive only as
    // the nets of u_core that connect them.
`ifdef FLAT_NETLIST
    wire [2:0] pop_copies = {dut.\u_core/rxq_pop[0] , dut.\u_core/rxq_pop[1] , dut.\u_core/rxq_pop[2] };
    wire popped_valid = dut.\u_core/rxq_valid ;
    wire popped_write = dut.\u_core/rxq_word[83] ;
    wire [10:0] popped_address = {
        dut.\u_core/rxq_word[74] ,
        dut.\u_core/rxq_word[73] ,
        dut.\u_core/rxq_word[72] ,
        dut.\u_core/rxq_word[71] ,
        dut.\u_core/rxq_word[70] ,
        dut.\u_core/rxq_word[69] ,
        dut.\u_core/rxq_word[68] ,
        dut.\u_core/rxq_word[67] ,
        dut.\u_core/rxq_word[66] ,
        dut.\u_core/rxq_word[65] ,
        dut.\u_core/rxq_word[64]
    };
    wire push = dut.\u_core/txq_push ;
    wire [10:0] pushed_address = {
        dut.\u_core/txq_word[74] ,
        dut.\u_core/txq_word[73] ,
        dut.\u_core/txq_word[72] ,
        dut.\u_core/txq_word[71] ,
        dut.\u_core/txq_word[70] ,
        dut.\u_core/txq_word[69] ,
        dut.\u_core/txq_word[68] ,
        dut.\u_core/txq_word[67] ,
        dut.\u_core/txq_word[66] ,
        dut.\u_core/txq_word[65] ,
        dut.\u_core/txq_word[64]
    };
`else
    wire [2:0] pop_copies = {dut.u_core.u_rx_fifo.pop_a, dut.u_core.u_rx_fifo.pop_b, dut.u_core.u_rx_fifo.pop_c};
    wire popped_valid = dut.u_core.u_rx_fifo.rd_valid;
    wire popped_write = dut.u_core.u_rx_fifo.rd_word[83];
    wire [10:0] popped_address = dut.u_core.u_rx_fifo.rd_word[74:64];
    wire push = dut.u_core.u_tx_fifo.push;
    wire [10:0] pushed_address = dut.u_core.u_tx_fifo.push_word[74:64];
`endif
    wire pop = (pop_copies[0] & pop_copies[1]) | (pop_copies[0] & pop_copies[2]) | (pop_copies[1] & pop_copies[2]);

    int cycle = 0;
    int pop_cycles[$];
    logic [10:0] pop_addresses[$];
    int latency_max = 0;
    int latency_count[16];
    int measured = 0;
    bit loaded = 0;
    int idle_max = 0;
    int load_max = 0;

    always @(posedge CLK) begin
        cycle++;
        if (RST_N === 1'b1) begin
            if ((pop !== 1'b0 && pop !== 1'b1) || (push !== 1'b0 && push !== 1'b1)) begin
                fail($sformatf("rx_fifo pop %b or tx_fifo push %b unknown", pop, push));
            end
            if (pop === 1'b1 && popped_valid === 1'b1 && popped_write === 1'b0) begin
                pop_cycles.push_back(cycle);
                pop_addresses.push_back(popped_address);
            end
            if (push === 1'b1) begin
                measure_push();
            end
        end
    end

    task automatic measure_push();
        int latency;
        logic [10:0] address;
        if (pop_cycles.size() == 0) begin
            fail("tx_fifo push with no read popped");
            return;
        end
        latency = cycle - pop_cycles.pop_front() + 1;
        address = pop_addresses.pop_front();
        if (pushed_address !== address) begin
            fail($sformatf("tx_fifo push for address 0x%03x, oldest popped read is 0x%03x", pushed_address, address));
        end
        measured++;
        latency_count[latency > 15 ? 15 : latency]++;
        if (latency > latency_max) latency_max = latency;
        if (!loaded && latency > idle_max) idle_max = latency;
        if (loaded && latency > load_max) load_max = latency;
        if (latency > LATENCY_LIMIT) begin
            fail($sformatf("read of 0x%03x took %0d cycles from pop to push", address, latency));
        end
    endtask

    task automatic wait_responses(int limit_cycles);
        int waited;
        waited = 0;
        while (responses < reads_sent && waited < limit_cycles) begin
            @(posedge CLK);
            waited++;
        end
        if (responses < reads_sent) begin
            fail($sformatf("%0d of %0d reads answered", responses, reads_sent));
        end
    endtask

    initial begin
        int seed;
        logic [10:0] address;
        seed = 7;
        void'($value$plusargs("seed=%d", seed));
        for (int word = 0; word < 2048; word++) begin
            memory[word] = 64'h0;
        end
        void'($urandom(seed));

        #(RESET_LENGTH);
        RST_N = 1'b1;
        repeat (CLEAR_CYCLES + 100) @(posedge CLK);
        if (request_credits != REQUEST_CREDITS) begin
            fail($sformatf("%0d request credits after the start-up clear, expected %0d", request_credits, REQUEST_CREDITS));
        end

        // Idle: one read at a time, every bank, scrubber at its reset rate
        for (int read = 0; read < IDLE_READS; read++) begin
            address = read < 8 ? 11'(read) : 11'($urandom);
            send_read(address);
            wait_responses(200);
            repeat (20) @(posedge CLK);
        end

        // Load: reads and full-word writes in the ratio 2:1, both links at
        // full rate, scrubber reading every cycle
        spi_write(SCRUB, 16'h8000);
        #(COMMAND_LATENCY);
        loaded = 1;
        for (int group = 0; group < LOAD_GROUPS; group++) begin
            address = 11'($urandom);
            send_write(address, {$urandom, $urandom});
            send_read(group % 3 == 0 ? address : 11'($urandom));
            send_read(11'($urandom));
        end
        wait_responses(20000);
        repeat (50) @(posedge CLK);

        if (pop_cycles.size() != 0) fail($sformatf("%0d popped reads never pushed", pop_cycles.size()));
        if (measured != reads_sent) fail($sformatf("%0d latencies measured for %0d reads", measured, reads_sent));
        for (int latency = 0; latency < 16; latency++) begin
            if (latency_count[latency] > 0) $display("  %0d cycles: %0d reads", latency, latency_count[latency]);
        end
        $display("  at most %0d cycles idle and %0d under load", idle_max, load_max);
        $display("FIGURE read_latency_cycles %0d", latency_max);
        if (errors == 0) begin
            $display("PASS read_latency: %0d reads, at most %0d cycles from rx_fifo pop to tx_fifo push", measured, latency_max);
        end else begin
            $display("FAIL read_latency: %0d errors", errors);
        end
        $finish;
    end
endmodule
