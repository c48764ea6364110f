`timescale 1ns / 1ps

// Top-level testbench of Delgany-MC. It plays the host on both links and
// the SPI master, and checks every response and register against the
// reference model in delgany_model. Each run is chosen by +test=NAME.
module delgany_tb;
    import delgany_model::*;

    // Board timing
    localparam real RX_PERIOD = 10.0;
    localparam real SCK_PERIOD = 100.0;
    localparam real INPUT_DELAY = 2.5;
    localparam real SPI_SETTLE = 10.0;
    localparam real RESET_MIN = 100.0;
    localparam real CS_HIGH_MIN = 100.0;
    localparam real LINK_RESET_MIN = 3200.0;
    localparam int CLEAR_CYCLES = 1024;
    localparam int BIST_CYCLES_MAX = 12000;

    // A copy rejoins on the next clock, so one upset gives a disagreement of
    // a cycle or two, and a little more where it passes down a pipeline
    localparam int UPSET_COUNT_MAX = 16;
    localparam int UPSET_RESPONSES_MIN = 20;

    // We allow an SPI command this long to take effect in the core. The
    // specification gives no figure. The path is a toggle, a two-flop
    // synchronizer and a register, about 0.1 us.
    localparam real COMMAND_LATENCY = 400.0;

    // Traffic kinds
    localparam int TRAFFIC_WORKLOAD = 0;
    localparam int TRAFFIC_SEQUENTIAL = 1;
    localparam int TRAFFIC_RANDOM = 2;
    localparam int TRAFFIC_BIST = 3;
    localparam int TRAFFIC_READS = 4;

    // Events that split the model into worlds
    localparam int EVENT_BIST = 1;
    localparam int EVENT_LINK_RESET = 2;

    // Run settings
    string test_name = "";
    int seed = 1;
    real clk_period = 8.511;
    int errors = 0;
    real watchdog_ns = 1.0e6;

    // Pins
    logic CLK = 1'b0;
    logic RX_CLK = 1'b0;
    logic RX_VALID = 1'b0;
    logic [15:0] RX_DATA = 16'h0000;
    logic TX_CREDIT = 1'b0;
    logic RST_N = 1'b1;
    logic SPI_SCK = 1'b0;
    logic SPI_CS_N = 1'b1;
    logic SPI_MOSI = 1'b0;
    logic SCAN_EN = 1'b0;
    logic TEST_MODE = 1'b0;
    wire RX_CREDIT;
    wire TX_CLK;
    wire TX_VALID;
    wire [15:0] TX_DATA;
    wire SPI_MISO;
    wire IRQ;
    wire BIST_PASS;

    delgany dut (
        .RX_CLK   (RX_CLK),
        .RX_VALID (RX_VALID),
        .RX_DATA  (RX_DATA),
        .RX_CREDIT(RX_CREDIT),
        .TX_CLK   (TX_CLK),
        .TX_VALID (TX_VALID),
        .TX_DATA  (TX_DATA),
        .TX_CREDIT(TX_CREDIT),
        .CLK      (CLK),
        .RST_N    (RST_N),
        .SPI_SCK  (SPI_SCK),
        .SPI_CS_N (SPI_CS_N),
        .SPI_MOSI (SPI_MOSI),
        .SPI_MISO (SPI_MISO),
        .IRQ      (IRQ),
        .BIST_PASS(BIST_PASS),
        .SCAN_EN  (SCAN_EN),
        .TEST_MODE(TEST_MODE)
    );

    // Clock counts
    longint clk_cycles = 0;
    longint rx_cycles = 0;

    // Model state
    memory_world worlds[$];
    bit world_alive[$];
    expected_response expected[$];
    register_file registers = new();
    int template_world = -1;
    int window_kind = 0;
    int generation_counter = 0;
    int request_index = 0;
    int responses_received = 0;
    bit compare_data = 1;

    // Host request side
    request_t send_queue[$];
    bit sender_enable = 1;
    int request_credits = 0;
    int credits_received = 0;
    logic [15:0] packet_beats[6];
    int packet_length = 0;
    int packet_position = 0;
    int beat_gap_percent = 0;
    int start_delay_max = 0;
    int start_wait = 0;
    bit noise_fields = 1;
    bit idle_noise = 0;
    bit link_junk = 0;
    bit awaiting_first_credit = 1;
    realtime first_credit_time = 0;
    realtime credit_earliest = 0;
    realtime reset_rise_time = 0;
    realtime reset_fall_time = -1.0;

    // Response credits
    int tx_credit_owed = 0;
    int chip_response_credits = 0;
    bit tx_credit_hold = 0;
    bit tx_credit_return = 1;
    int tx_buffer = 8;
    int tx_return_delay_max = 0;
    longint credit_returns[$];

    // Steady-window counts
    bit measure = 0;
    longint measure_cycles = 0;
    longint measure_rx_beats = 0;
    longint measure_tx_beats = 0;

    // Host response side
    bit monitor_enable = 0;
    bit quiet_expected = 0;
    bit cut_allowed = 0;
    logic [15:0] response_beats[5];
    int response_position = 0;

    // Status pins
    int bist_pass_expected = 0;
    bit bist_pass_reported = 0;
    realtime bist_pass_rise_time = 0;

    // SPI master
    realtime cs_rise_time = 0;
    realtime frame_start_time = 0;

    // Registers
    int last_scrub_passes = 0;
    int bist_state = 0;

    // Words that fill the transmit FIFO while reads are held
    int filler_base = 1024;

    // Traffic generator
    bit generator_run = 0;
    bit generator_done = 1;
    int sequential_address = 0;
    int random_base = 0;
    int random_span = 2048;
    int random_write_percent = 33;
    int bist_p_base = 0;
    int bist_q_next = 0;

    // Pin drivers. Every input of the chip is written by a process of the
    // module itself. Verilator does not carry a value that a class method
    // writes into a pin through the chip's continuous assignments (the
    // clock and pad cells), so the actions below set these variables and
    // the processes copy them.
    bit clocks_started = 0;
    real core_clock_offset = 0.0;
    real link_clock_offset = 0.0;
    logic reset_drive = 1'b1;
    logic sck_drive = 1'b0;
    logic cs_drive = 1'b1;
    logic mosi_drive = 1'b0;
    logic test_mode_drive = 1'b0;
    logic scan_enable_drive = 1'b0;

    // In test mode the link runs on CLK, and so does the host
    wire host_clock = TEST_MODE ? CLK : RX_CLK;

    // A test-mode reset can stop CLK while it is low
    bit core_clock_hold = 0;

    initial begin
        wait (clocks_started);
        #(core_clock_offset);
        forever begin
            #(clk_period / 2.0);
            CLK = ~CLK;
            while (core_clock_hold && !CLK) begin
                #(1.0);
            end
        end
    end

    initial begin
        wait (clocks_started);
        #(link_clock_offset);
        forever begin
            #(RX_PERIOD / 2.0);
            RX_CLK = ~RX_CLK;
        end
    end

    // The copies wait on edges, because Verilator takes a process that
    // waits on levels for logic and skips it for writes from a class.
    always @(posedge reset_drive or negedge reset_drive) begin
        RST_N = reset_drive;
    end

    always @(posedge sck_drive or negedge sck_drive) begin
        SPI_SCK = sck_drive;
    end

    always @(posedge cs_drive or negedge cs_drive) begin
        SPI_CS_N = cs_drive;
    end

    always @(posedge mosi_drive or negedge mosi_drive) begin
        SPI_MOSI = mosi_drive;
    end

    always @(posedge test_mode_drive or negedge test_mode_drive) begin
        TEST_MODE = test_mode_drive;
    end

    always @(posedge scan_enable_drive or negedge scan_enable_drive) begin
        SCAN_EN = scan_enable_drive;
    end

    // Noise on the link inputs stops at once
    always @(negedge link_junk) begin
        RX_VALID = 1'b0;
        TX_CREDIT = 1'b0;
    end

    // Bench actions. They live in a class so that the simulator builds
    // each once, instead of copying it into every place that calls it.
    class bench_actions;

        // ------------------------------------------------------------------
        // Errors and the end of a run

        function automatic void fail(string message);
            errors++;
            $display("%t  ERROR %s", $realtime, message);
            if (errors >= 20) begin
                $display("%t  stopping after %0d errors", $realtime, errors);
                $display("BENCH FAIL");
                $finish;
            end
        endfunction

        function automatic void note(string message);
            $display("%t  %s", $realtime, message);
        endfunction

        task automatic delay_until(realtime moment);
            if (moment < $realtime) begin
                fail($sformatf("bench: a delay ends %0.1f ns in the past", $realtime - moment));
            end else begin
                #(moment - $realtime);
            end
        endtask

        // A class method is not woken by a level change, only by a clock
        // edge, so the start of a frame is found on the next CLK edge. Every
        // action timed from it lies at least 100 ns into the frame. The
        // bench's own chip select is read, since the pin follows it a delta
        // cycle later.
        task automatic wait_frame_start();
            while (cs_drive !== 1'b0) begin
                @(posedge CLK);
            end
        endtask

        task automatic run_watchdog();
            #(watchdog_ns);
            fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
            $display("BENCH FAIL");
            $finish;
        endtask

        // ------------------------------------------------------------------
        // Model worlds

        function automatic void reset_model();
            memory_world world;
            worlds.delete();
            world_alive.delete();
            expected.delete();
            world = new();
            worlds.push_back(world);
            world_alive.push_back(1);
            template_world = -1;
            registers.reset();
        endfunction

        function automatic int alive_worlds();
            int count;
            count = 0;
            foreach (world_alive[w]) begin
                if (world_alive[w]) begin
                    count++;
                end
            end
            return count;
        endfunction

        function automatic int first_alive();
            foreach (world_alive[w]) begin
                if (world_alive[w]) begin
                    return w;
                end
            end
            return 0;
        endfunction

        // Keep only the worlds that still agree with what was seen
        function automatic void compact_worlds();
            memory_world kept[$];
            int map[$];
            expected_response entry;
            expected_response narrowed;
            if (template_world >= 0) begin
                return;
            end
            foreach (worlds[w]) begin
                if (world_alive[w]) begin
                    kept.push_back(worlds[w]);
                    map.push_back(w);
                end
            end
            if (kept.size() == worlds.size()) begin
                return;
            end
            foreach (expected[i]) begin
                entry = expected[i];
                narrowed = new();
                narrowed.address = entry.address;
                narrowed.index = entry.index;
                foreach (map[k]) begin
                    narrowed.data.push_back(entry.data[map[k]]);
                    narrowed.status.push_back(entry.status[map[k]]);
                    narrowed.either.push_back(entry.either[map[k]]);
                    narrowed.answered.push_back(entry.answered[map[k]]);
                    narrowed.generation.push_back(entry.generation[map[k]]);
                end
                expected[i] = narrowed;
            end
            worlds = kept;
            world_alive.delete();
            foreach (worlds[w]) begin
                world_alive.push_back(1);
            end
        endfunction

        function automatic void apply_event(memory_world world);
            if (window_kind == EVENT_BIST) begin
                generation_counter++;
                world.bist(generation_counter);
            end else begin
                world.dropping = 1;
            end
        endfunction

        // From here on, the event may fall before any request that follows
        function automatic void open_window(int kind);
            compact_worlds();
            if (alive_worlds() != 1) begin
                fail("bench: an event window opened while several worlds are alive");
            end
            window_kind = kind;
            template_world = first_alive();
        endfunction

        // The event has happened by now
        function automatic void close_window();
            if (template_world < 0) begin
                return;
            end
            apply_event(worlds[template_world]);
            if (window_kind == EVENT_LINK_RESET) begin
                foreach (worlds[w]) begin
                    worlds[w].dropping = 0;
                end
            end
            template_world = -1;
            note($sformatf("event window closed with %0d worlds, %0d still possible", worlds.size(), alive_worlds()));
            compact_worlds();
        endfunction

        function automatic void apply_request(request_t request);
            expected_response entry;
            memory_world twin;
            if (template_world >= 0) begin
                twin = worlds[template_world].copy();
                apply_event(twin);
                worlds.push_back(twin);
                world_alive.push_back(world_alive[template_world]);
                foreach (expected[i]) begin
                    expected[i].extend(template_world);
                end
            end
            request_index++;
            generation_counter++;
            if (request.write) begin
                foreach (worlds[w]) begin
                    if (world_alive[w]) begin
                        worlds[w].host_write(request.address, request.enables, request.data, generation_counter);
                    end
                end
            end else begin
                entry = new();
                entry.address = request.address;
                entry.index = request_index;
                foreach (worlds[w]) begin
                    entry.add_world(worlds[w]);
                end
                expected.push_back(entry);
            end
        endfunction

        function automatic bit response_matches(expected_response entry, int w, response_t response);
            if (!compare_data) begin
                return entry.answered[w] && response.address == entry.address;
            end
            if (!entry.answered[w] || response.address != entry.address || response.data != entry.data[w]) begin
                return 0;
            end
            if (response.status == entry.status[w]) begin
                // Once a scrub write-back has been seen, the word stays clean
                return !(response.status == STATUS_CORRECTED && worlds[w].clean_seen[entry.address] == entry.generation[w]);
            end
            return entry.either[w] && response.status == STATUS_CLEAN;
        endfunction

        function automatic void check_response(logic [15:0] beats[5]);
            response_t response;
            expected_response entry;
            bit alive_before[$];
            int agreeing;
            int shown;
            string alternative;
            response = parse_response(beats);
            responses_received++;
            if (response.zero != 3'b000) begin
                fail($sformatf("response header %04h has bits 13:11 set", beats[0]));
            end
            if (expected.size() == 0) begin
                fail($sformatf("response for %03h (status %b) with no read outstanding", response.address, response.status));
                return;
            end
            entry = expected.pop_front();
            alive_before = world_alive;
            agreeing = 0;
            shown = first_alive();
            foreach (worlds[w]) begin
                if (world_alive[w]) begin
                    if (response_matches(entry, w, response)) begin
                        agreeing++;
                    end else begin
                        world_alive[w] = 0;
                    end
                end
            end
            if (agreeing == 0) begin
                world_alive = alive_before;
                alternative = entry.either[shown] ? " or 00" : "";
                if (!entry.answered[shown]) begin
                    fail($sformatf("read %0d of %03h was answered (status %b, address %03h, data %016h) though it should be discarded",
                                   entry.index, entry.address, response.status, response.address, response.data));
                end else begin
                    fail($sformatf("read %0d of %03h: got status %b address %03h data %016h, expected status %b%0s address %03h data %016h",
                                   entry.index, entry.address, response.status, response.address, response.data,
                                   entry.status[shown], alternative, entry.address, entry.data[shown]));
                end
            end
            foreach (worlds[w]) begin
                if (world_alive[w] && compare_data) begin
                    if (response.status == STATUS_CORRECTED) begin
                        worlds[w].count_corrected(1, 1);
                    end
                    if (response.status == STATUS_UNCORRECTABLE) begin
                        worlds[w].count_uncorrectable(1, 1, 0);
                    end
                    if (entry.either[w] && response.status == STATUS_CLEAN) begin
                        worlds[w].clean_seen[entry.address] = entry.generation[w];
                    end
                end
            end
            compact_worlds();
        endfunction

        // ------------------------------------------------------------------
        // Host link

        function automatic void start_packet(request_t request);
            logic [15:0] noise[3];
            foreach (noise[i]) begin
                noise[i] = noise_fields ? 16'($urandom) : 16'h0000;
            end
            if (!request.no_credit) begin
                request_credits--;
                apply_request(request);
            end
            packet_length = request_beats(request, noise, packet_beats);
            packet_position = 0;
            start_wait = start_delay_max > 0 ? $urandom_range(0, start_delay_max) : 0;
        endfunction

        function automatic void receive_credit();
            if ($realtime < credit_earliest) begin
                fail($sformatf("request credit %0.0f ns after RST_N rose, before the start-up clear can have finished",
                               $realtime - reset_rise_time));
            end
            request_credits++;
            credits_received++;
            if (request_credits > REQUEST_CREDITS) begin
                fail($sformatf("the chip has granted %0d request credits outstanding", request_credits));
            end
            if (awaiting_first_credit) begin
                awaiting_first_credit = 0;
                first_credit_time = $realtime;
                tx_credit_owed += tx_buffer;
            end
        endfunction

        // Everything sent and not yet answered is lost
        function automatic void forget_link();
            send_queue.delete();
            packet_position = 0;
            packet_length = 0;
            request_credits = 0;
            chip_response_credits = 0;
            tx_credit_owed = 0;
            credit_returns.delete();
            response_position = 0;
            expected.delete();
            awaiting_first_credit = 1;
        endfunction

        // ------------------------------------------------------------------
        // Resets

        task automatic pulse_reset(real low_time, bit junk);
            reset_drive = 1'b0;
            reset_fall_time = $realtime;
            forget_link();
            reset_model();
            quiet_expected = 1;
            bist_pass_expected = 0;
            link_junk = junk;
            #(low_time - 2.0 * INPUT_DELAY);
            link_junk = 0;
            #(2.0 * INPUT_DELAY);
            reset_drive = 1'b1;
            reset_rise_time = $realtime;
            // The clear may start at the first CLK edge after the release, so
            // one period of the bound is left for that edge's phase.
            credit_earliest = $realtime + (CLEAR_CYCLES - 1) * clk_period;
            quiet_expected = 0;
        endtask

        task automatic power_up();
            reset_model();
            #(20.0);
            fork
                begin
                    #(50.0);
                    monitor_enable = 1;
                end
            join_none

            // One SCK cycle inside the first reset. In a two-state run from a
            // random start the SPI frame reset can be low from time 0 and
            // never fall, and SCK is idle outside frames, so without it the
            // SCK flip-flops would keep their start values. The reset level
            // clears them on silicon.
            fork
                begin
                    #(40.0);
                    sck_drive = 1'b1;
                    #(SCK_PERIOD / 2.0);
                    sck_drive = 1'b0;
                end
            join_none
            pulse_reset(200.0, 0);
        endtask

        task automatic wait_credits();
            realtime deadline;
            deadline = $realtime + 2.0 * CLEAR_CYCLES * clk_period + 5000.0;
            while ((awaiting_first_credit || request_credits < REQUEST_CREDITS) && $realtime < deadline) begin
                @(posedge RX_CLK);
            end
            if (awaiting_first_credit || request_credits < REQUEST_CREDITS) begin
                fail($sformatf("only %0d of %0d request credits granted", request_credits, REQUEST_CREDITS));
            end
        endtask

        // ------------------------------------------------------------------
        // SPI master

        task automatic spi_frame(input bit write, input int address, input logic [15:0] value, output logic [15:0] read_value,
                                 input int cut_after, input int extra_bits, input bit ignored);
            logic [31:0] stream;
            logic miso;
            int length;
            int total;
            realtime earliest;
            length = write ? 24 : 32;
            total = cut_after > 0 ? cut_after : length + extra_bits;
            earliest = (cs_rise_time > reset_rise_time ? cs_rise_time : reset_rise_time) + CS_HIGH_MIN;
            if ($realtime < earliest) begin
                #(earliest - $realtime);
            end
            if (write) begin
                stream = {8'h00, 1'b1, 7'(address), value};
            end else begin
                stream = {1'b0, 7'(address), 24'($urandom)};
            end
            read_value = 16'h0000;
            frame_start_time = $realtime;
            cs_drive = 1'b0;
            mosi_drive = stream[length - 1];
            for (int position = 0; position < total; position++) begin
                #((position == 0 ? SCK_PERIOD / 2.0 : SCK_PERIOD / 2.0 - SPI_SETTLE) - 1.0);
                miso = SPI_MISO;
                #(1.0);
                sck_drive = 1'b1;
                if (!write && !ignored && position >= 16 && position < 32) begin
                    read_value = {read_value[14:0], miso};
                    if ($isunknown(miso)) begin
                        fail("SPI_MISO unknown in a data bit");
                    end
                end else if (miso !== 1'b0) begin
                    fail($sformatf("SPI_MISO is %b at SCK edge %0d, outside the data bits", miso, position + 1));
                end
                #(SCK_PERIOD / 2.0);
                sck_drive = 1'b0;
                #(SPI_SETTLE);
                if (position + 1 < total) begin
                    mosi_drive = position + 1 < length ? stream[length - 2 - position] : 1'($urandom);
                end
            end
            cs_drive = 1'b1;
            mosi_drive = 1'b0;
            cs_rise_time = $realtime;
        endtask

        task automatic spi_write(int address, logic [15:0] value);
            logic [15:0] unused;
            spi_frame(1, address, value, unused, 0, 0, 0);
        endtask

        task automatic spi_read(int address, output logic [15:0] value);
            spi_frame(0, address, 16'h0000, value, 0, 0, 0);
        endtask

        // ------------------------------------------------------------------
        // Registers

        function automatic void note_register_write(int address, logic [15:0] value);
            registers.write(address, value);
            case (address)
                REG_SCRUB: begin
                    foreach (worlds[w]) begin
                        worlds[w].enable_scrub(value[15]);
                    end
                end
                REG_STATUS: begin
                    foreach (worlds[w]) begin
                        if (value[1]) begin
                            worlds[w].clear_sticky(1);
                        end
                        if (value[2]) begin
                            worlds[w].clear_sticky(0);
                        end
                    end
                end
                REG_CORRECTED: begin
                    foreach (worlds[w]) begin
                        worlds[w].clear_counter(1);
                    end
                end
                REG_UNCORRECTABLE: begin
                    foreach (worlds[w]) begin
                        worlds[w].clear_counter(0);
                    end
                end
                REG_SCRUB_PASSES: last_scrub_passes = 0;
                REG_INJECT: begin
                    foreach (worlds[w]) begin
                        worlds[w].set_injection(value);
                    end
                end
                default: ;
            endcase
        endfunction

        task automatic csr_write(int address, logic [15:0] value);
            // A scrubber that is being enabled may already run during the frame
            if (address == REG_SCRUB && value[15]) begin
                foreach (worlds[w]) begin
                    worlds[w].enable_scrub(1);
                end
            end
            spi_write(address, value);
            note_register_write(address, value);
        endtask

        function automatic int sticky_expectation(bit corrected);
            // 0 clear, 1 set, 2 either
            int open_high;
            bit open_unbounded;
            event_count sticky;
            bit may_be_set;
            bit must_be_set;
            may_be_set = 0;
            must_be_set = 1;
            foreach (worlds[w]) begin
                if (world_alive[w]) begin
                    worlds[w].open_counts(open_high, open_unbounded);
                    sticky = corrected ? worlds[w].corrected_sticky : worlds[w].uncorrectable_sticky;
                    if (!(sticky.low_valid && sticky.low > 0)) begin
                        must_be_set = 0;
                    end
                    if (sticky.high > 0 || sticky.unbounded || (corrected ? open_high > 0 : open_unbounded)) begin
                        may_be_set = 1;
                    end
                end
            end
            return must_be_set ? 1 : (may_be_set ? 2 : 0);
        endfunction

        function automatic bit counter_allows(int address, int value);
            int open_high;
            bit open_unbounded;
            foreach (worlds[w]) begin
                if (world_alive[w]) begin
                    worlds[w].open_counts(open_high, open_unbounded);
                    if (address == REG_CORRECTED && worlds[w].corrected_count.allows(value, open_high, 0)) begin
                        return 1;
                    end
                    if (address == REG_UNCORRECTABLE && worlds[w].uncorrectable_count.allows(value, 0, open_unbounded)) begin
                        return 1;
                    end
                end
            end
            return 0;
        endfunction

        function automatic void check_status_bits(logic [15:0] value, realtime read_start);
            int expectation;
            // Start-up clear finished
            if (!awaiting_first_credit && first_credit_time > reset_rise_time && first_credit_time < read_start) begin
                if (!value[0]) begin
                    fail("STATUS.init done is 0 after the first request credit");
                end
            end else if (read_start + 32 * SCK_PERIOD < reset_rise_time + CLEAR_CYCLES * clk_period) begin
                if (value[0]) begin
                    fail("STATUS.init done is 1 before the start-up clear can have finished");
                end
            end
            expectation = sticky_expectation(1);
            if (expectation != 2 && value[1] != 1'(expectation)) begin
                fail($sformatf("STATUS.corrected is %b, expected %0d", value[1], expectation));
            end
            expectation = sticky_expectation(0);
            if (expectation != 2 && value[2] != 1'(expectation)) begin
                fail($sformatf("STATUS.uncorrectable is %b, expected %0d", value[2], expectation));
            end
            if (value[3]) begin
                fail("STATUS.parity is set");
            end
            if (value[4]) begin
                fail("STATUS.disagreement is set");
            end
        endfunction

        function automatic void check_register(int address, logic [15:0] value, realtime read_start);
            logic [15:0] mask;
            logic [15:0] wanted;
            string name;
            mask = defined_bits(address);
            name = $sformatf("register %02h", address);
            case (address)
                REG_ID: wanted = CHIP_ID;
                REG_CTRL: wanted = registers.ctrl;
                REG_SCRUB: wanted = registers.scrub;
                REG_SCRATCH: wanted = registers.scratch;
                REG_INJECT: wanted = {worlds[first_alive()].inject_arm, registers.inject_bit1, 1'b0, registers.inject_bit0};
                REG_BIST_RESULT: wanted = registers.bist_passed ? 16'h00FF : 16'h0000;
                REG_BIST_CTRL: begin
                    wanted = bist_state == 1 ? 16'h0001 : (bist_state == 2 ? 16'h0002 : 16'h0000);
                    if (bist_state == 3) begin
                        mask = 16'h0000;
                    end
                end
                REG_STATUS: begin
                    check_status_bits(value, read_start);
                    return;
                end
                REG_CORRECTED, REG_UNCORRECTABLE: begin
                    if (!counter_allows(address, value)) begin
                        fail($sformatf("%s counter reads %0d, outside the model's bounds", name, value));
                    end
                    return;
                end
                REG_PARITY, REG_DISAGREE_QUEUE, REG_DISAGREE_SCHED, REG_DISAGREE_DECODE, REG_DISAGREE_SINGLE: wanted = 16'h0000;
                REG_SCRUB_PASSES: begin
                    if (value < last_scrub_passes) begin
                        fail($sformatf("SCRUB_PASSES went back from %0d to %0d", last_scrub_passes, value));
                    end
                    last_scrub_passes = value;
                    return;
                end
                default: wanted = 16'h0000;
            endcase
            if ((value & mask) != (wanted & mask)) begin
                fail($sformatf("%s reads %04h, expected %04h (bits %04h)", name, value, wanted, mask));
            end
        endfunction

        task automatic csr_check(int address);
            logic [15:0] value;
            realtime read_start;
            read_start = $realtime;
            spi_read(address, value);
            check_register(address, value, read_start);
        endtask

        task automatic csr_read(int address, output logic [15:0] value);
            realtime read_start;
            read_start = $realtime;
            spi_read(address, value);
            check_register(address, value, read_start);
        endtask

        // IRQ must equal the enabled sticky bits
        task automatic check_irq(string where);
            logic [15:0] status;
            bit wanted;
            csr_read(REG_STATUS, status);
            wanted = |(status[4:1] & registers.ctrl[4:1]);
            #(COMMAND_LATENCY);
            if (IRQ !== wanted) begin
                fail($sformatf("%s: IRQ is %b with STATUS %04h and CTRL %04h", where, IRQ, status, registers.ctrl));
            end
        endtask

        // ------------------------------------------------------------------
        // Requests

        function automatic logic [63:0] random_word();
            return {32'($urandom), 32'($urandom)};
        endfunction

        function automatic request_t read_request(int address);
            request_t request;
            request.write = 0;
            request.enables = 8'h00;
            request.address = 11'(address);
            request.data = '0;
            request.no_credit = 0;
            return request;
        endfunction

        function automatic request_t write_request(int address, logic [7:0] enables, logic [63:0] data);
            request_t request;
            request.write = 1;
            request.enables = enables;
            request.address = 11'(address);
            request.data = data;
            request.no_credit = 0;
            return request;
        endfunction

        function automatic void send_read(int address);
            send_queue.push_back(read_request(address));
        endfunction

        function automatic void send_write(int address, logic [7:0] enables, logic [63:0] data);
            send_queue.push_back(write_request(address, enables, data));
        endfunction

        function automatic logic [7:0] partial_enables();
            logic [7:0] enables;
            case ($urandom_range(0, 5))
                0: enables = 8'h00;
                1: enables = 8'h01 << $urandom_range(0, 7);
                2: enables = 8'h0F;
                3: enables = 8'hF0;
                default: enables = 8'($urandom);
            endcase
            return enables == 8'hFF ? 8'h7F : enables;
        endfunction

        task automatic wait_sent();
            while (send_queue.size() > 0 || packet_position < packet_length) begin
                @(posedge RX_CLK);
            end
        endtask

        // All requests answered, every credit back and the queue drained
        task automatic wait_idle();
            realtime deadline;
            wait_sent();
            deadline = $realtime + 100000.0;
            while ((expected.size() > 0 || request_credits < REQUEST_CREDITS || response_position != 0) && $realtime < deadline) begin
                @(posedge RX_CLK);
            end
            if (expected.size() > 0 || request_credits < REQUEST_CREDITS) begin
                fail($sformatf("link not idle: %0d reads unanswered, %0d request credits held", expected.size(), request_credits));
            end
            repeat (150) @(posedge CLK);
        endtask

        // The link reset takes effect once the last data bit is in, and may
        // cut a response from then on
        task automatic set_link_reset();
            fork
                begin
                    wait_frame_start();
                    delay_until(frame_start_time + 23.5 * SCK_PERIOD - 1.0);
                    cut_allowed = 1;
                end
            join_none
            spi_write(REG_CTRL, registers.ctrl | 16'h0001);
            registers.write(REG_CTRL, registers.ctrl | 16'h0001);
        endtask

        // The link leaves reset once the last data bit of the clearing
        // write is in, a little before SPI_CS_N rises
        task automatic clear_link_reset();
            fork
                begin
                    wait_frame_start();
                    delay_until(frame_start_time + 23.5 * SCK_PERIOD - 1.0);
                    quiet_expected = 0;
                end
            join_none
            spi_write(REG_CTRL, registers.ctrl & ~16'h0001);
            registers.write(REG_CTRL, registers.ctrl & ~16'h0001);
        endtask

        // Read every word on which the possible worlds differ
        task automatic resolve_worlds();
            int differing;
            wait_idle();
            compact_worlds();
            if (worlds.size() <= 1) begin
                return;
            end
            differing = 0;
            for (int address = 0; address < WORDS; address++) begin
                for (int w = 1; w < worlds.size(); w++) begin
                    if (worlds[w].code[address] != worlds[0].code[address]) begin
                        send_read(address);
                        differing++;
                        break;
                    end
                end
            end
            wait_idle();
            note($sformatf("%0d words read to tell %0d worlds apart, %0d left", differing, worlds.size(), alive_worlds()));
            resolve_worlds_quietly();
        endtask

        // Worlds that no read can tell apart are the same to the host
        function automatic void resolve_worlds_quietly();
            int kept;
            compact_worlds();
            if (template_world >= 0 || expected.size() > 0 || worlds.size() <= 1) begin
                return;
            end
            kept = first_alive();
            foreach (world_alive[w]) begin
                world_alive[w] = w == kept;
            end
            compact_worlds();
        endfunction

        task automatic block_reads();
            int count;
            tx_credit_hold = 1;
            repeat (4) @(posedge RX_CLK);
            count = chip_response_credits + 9;
            for (int i = 0; i < count; i++) begin
                send_read(filler_base + (i % 64) * 4 + $urandom_range(0, 3));
            end
            wait_sent();
            repeat (300) @(posedge CLK);
        endtask

        task automatic release_reads();
            tx_credit_hold = 0;
        endtask

        // ------------------------------------------------------------------
        // Traffic generator

        function automatic int random_address();
            return (random_base + $urandom_range(0, random_span - 1)) % WORDS;
        endfunction

        function automatic void push_group(int kind);
            request_t group[$];
            request_t swap;
            int other;
            case (kind)
                TRAFFIC_WORKLOAD: begin
                    group.push_back(read_request($urandom_range(0, WORDS - 1)));
                    group.push_back(read_request($urandom_range(0, WORDS - 1)));
                    group.push_back(write_request($urandom_range(0, WORDS - 1),
                                                  $urandom_range(0, 2) == 0 ? partial_enables() : 8'hFF, random_word()));
                    for (int i = 2; i > 0; i--) begin
                        other = $urandom_range(0, i);
                        swap = group[i];
                        group[i] = group[other];
                        group[other] = swap;
                    end
                end
                TRAFFIC_SEQUENTIAL: begin
                    group.push_back(read_request(sequential_address));
                    group.push_back(write_request((sequential_address + 1) % WORDS,
                                                  $urandom_range(0, 3) == 0 ? partial_enables() : 8'hFF, random_word()));
                    group.push_back(read_request((sequential_address + 2) % WORDS));
                    sequential_address = (sequential_address + 3) % WORDS;
                end
                TRAFFIC_RANDOM: begin
                    if ($urandom_range(0, 99) < random_write_percent) begin
                        group.push_back(write_request(random_address(),
                                                      $urandom_range(0, 1) == 0 ? partial_enables() : 8'hFF, random_word()));
                    end else begin
                        group.push_back(read_request(random_address()));
                    end
                end
                TRAFFIC_BIST: begin
                    group.push_back(read_request(bist_p_base + $urandom_range(0, 63)));
                    group.push_back(read_request($urandom_range(0, 2) == 0 ? $urandom_range(0, WORDS - 1)
                                                                           : 512 + $urandom_range(0, 255)));
                    group.push_back(write_request(512 + bist_q_next, $urandom_range(0, 2) == 0 ? partial_enables() : 8'hFF,
                                                  random_word()));
                    bist_q_next = (bist_q_next + 1) % 256;
                end
                default: begin
                    group.push_back(read_request(random_address()));
                end
            endcase
            foreach (group[i]) begin
                send_queue.push_back(group[i]);
            end
        endfunction

        task automatic generate_traffic(int kind);
            generator_done = 0;
            while (generator_run) begin
                if (send_queue.size() < 6) begin
                    push_group(kind);
                end
                @(posedge RX_CLK);
            end
            generator_done = 1;
        endtask

        task automatic start_traffic(int kind);
            generator_run = 1;
            generator_done = 0;
            fork
                generate_traffic(kind);
            join_none
            #0;
        endtask

        task automatic stop_traffic();
            generator_run = 0;
            while (!generator_done) begin
                @(posedge RX_CLK);
            end
        endtask

        // ------------------------------------------------------------------
        // Common checks

        task automatic final_checks();
            wait_idle();
            if (expected.size() != 0) begin
                fail($sformatf("%0d reads never answered", expected.size()));
            end
            csr_check(REG_STATUS);
            csr_check(REG_CORRECTED);
            csr_check(REG_UNCORRECTABLE);
            if (IRQ !== 1'b0 && !(|registers.ctrl[4:1])) begin
                fail("IRQ is high with every interrupt disabled");
            end
        endtask

        task automatic finish_run();
            note($sformatf("%0d requests, %0d responses, %0d CLK cycles", request_index, responses_received, clk_cycles));
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL: %0d errors", errors);
            end
            $finish;
        endtask

        // ------------------------------------------------------------------
        // Model self-test

        task automatic check_model();
            logic [63:0] data;
            logic [79:0] codeword;
            logic [79:0] damaged;
            int nibble;
            decoded_t decoded;
            for (int trial = 0; trial < 40; trial++) begin
                data = random_word();
                codeword = rs_code::encode(data);
                decoded = rs_code::decode(codeword);
                if (decoded.status != STATUS_CLEAN) begin
                    fail($sformatf("model: codeword of %016h does not decode clean", data));
                end
                nibble = $urandom_range(0, 19);
                damaged = codeword;
                damaged[4 * nibble +: 4] = damaged[4 * nibble +: 4] ^ 4'($urandom_range(1, 15));
                decoded = rs_code::decode(damaged);
                if (decoded.status != STATUS_CORRECTED || decoded.codeword != codeword) begin
                    fail($sformatf("model: a nibble error in the codeword of %016h is not corrected", data));
                end
            end
            if (rs_code::encode(64'h0) != 80'h0) begin
                fail("model: the all-zero word does not give the all-zero codeword");
            end
        endtask

        // ------------------------------------------------------------------
        // Run: workload

        task automatic test_workload();
            realtime window_start;
            realtime window_end;
            longint busy;
            int rate;
            noise_fields = 0;
            power_up();
            csr_write(REG_SCRUB, 16'h8000);
            wait_credits();
            start_traffic(TRAFFIC_WORKLOAD);
            #(4000.0);
            window_start = $realtime;
            measure = 1;
            #(26000.0);
            measure = 0;
            window_end = $realtime;
            stop_traffic();
            wait_idle();
            busy = measure_rx_beats < measure_tx_beats ? measure_rx_beats : measure_tx_beats;
            rate = int'(busy * 100 / measure_cycles);
            note($sformatf("steady window %0d RX_CLK cycles: %0d request beats, %0d response beats",
                           measure_cycles, measure_rx_beats, measure_tx_beats));
            $display("FIGURE link_rate_pct %0d", rate);
            $display("FIGURE workload_start_ns %0d", longint'(window_start));
            $display("FIGURE workload_end_ns %0d", longint'(window_end));
            if (rate < 99) begin
                note($sformatf("link rate %0d%% is below the 99%% goal", rate));
            end
            csr_check(REG_SCRUB_PASSES);
            final_checks();
        endtask

        // ------------------------------------------------------------------
        // Run: ordering

        task automatic test_ordering();
            int word;
            int lanes[$];
            power_up();
            wait_credits();

            // R2: a read that waits for a byte write holds the younger read
            for (int round = 0; round < 4; round++) begin
                word = 'h010 + 64 * round;
                send_write(word, 8'h01 << round, random_word());
                send_read(word);
                send_read(word + 'h011 + round);
            end
            wait_idle();

            // R3: one word filled byte by byte at full rate
            for (int round = 0; round < 6; round++) begin
                word = 'h100 + 5 * round;
                if (round >= 3) begin
                    send_write(word, 8'hFF, random_word());
                end
                lanes.delete();
                for (int lane = 0; lane < 8; lane++) begin
                    lanes.push_back(lane);
                end
                lanes.shuffle();
                foreach (lanes[i]) begin
                    send_write(word, 8'h01 << lanes[i], random_word());
                    if (round % 2 == 1 && i % 3 == 2) begin
                        send_read(word);
                    end
                end
                send_read(word);
            end
            // Two words filled together
            for (int lane = 0; lane < 8; lane++) begin
                send_write('h180, 8'h01 << lane, random_word());
                send_write('h181, 8'h80 >> lane, random_word());
            end
            send_read('h180);
            send_read('h181);
            wait_idle();

            // Read after write, write after write
            for (int round = 0; round < 8; round++) begin
                word = 'h200 + round;
                send_write(word, 8'hFF, random_word());
                send_read(word);
                send_write(word, partial_enables(), random_word());
                send_read(word);
                send_write(word, partial_enables(), random_word());
                send_write(word, 8'hFF, random_word());
                send_write(word, partial_enables(), random_word());
                send_read(word);
            end
            wait_idle();

            // Write after read while the read waits for a response credit
            for (int round = 0; round < 3; round++) begin
                word = 'h300 + round;
                send_write(word, 8'hFF, random_word());
                wait_idle();
                block_reads();
                send_read(word);
                send_write(word, 8'hFF, random_word());
                send_write(word, 8'h3C, random_word());
                send_read(word);
                wait_sent();
                #(2000.0);
                release_reads();
                wait_idle();
            end
            // The read's response is already in the transmit FIFO
            word = 'h310;
            tx_credit_hold = 1;
            repeat (4) @(posedge RX_CLK);
            for (int i = 0; i < chip_response_credits; i++) begin
                send_read(filler_base + i);
            end
            send_read(word);
            send_write(word, 8'hFF, random_word());
            send_write(word, 8'hC3, random_word());
            send_read(word);
            wait_sent();
            #(2000.0);
            release_reads();
            wait_idle();

            // Merges behind a waiting read
            block_reads();
            for (int i = 0; i < 10; i++) begin
                send_write('h320 + (i % 2), partial_enables(), random_word());
            end
            send_read('h320);
            send_read('h321);
            wait_sent();
            #(2000.0);
            release_reads();
            wait_idle();

            // A write never merges past a younger read of its word
            block_reads();
            for (int i = 0; i < 3; i++) begin
                send_write('h330, partial_enables(), random_word());
                send_read('h330);
            end
            send_write('h330, 8'hFF, random_word());
            send_read('h330);
            wait_sent();
            #(2000.0);
            release_reads();
            wait_idle();

            // No byte enables
            for (int round = 0; round < 4; round++) begin
                word = 'h340 + round;
                send_write(word, 8'hFF, random_word());
                send_write(word, 8'h00, random_word());
                send_read(word);
                send_write(word, 8'h00, random_word());
                send_write(word, 8'h10, random_word());
                send_write(word, 8'h00, random_word());
                send_read(word);
            end
            wait_idle();

            // Random collisions on a few words, with response credits coming and going
            random_base = 'h400;
            random_span = 6;
            random_write_percent = 50;
            start_delay_max = 1;
            beat_gap_percent = 5;
            start_traffic(TRAFFIC_RANDOM);
            for (int round = 0; round < 6; round++) begin
                #(1000.0 + $urandom_range(0, 1000));
                tx_credit_hold = 1;
                #(300.0 + $urandom_range(0, 1500));
                tx_credit_hold = 0;
            end
            stop_traffic();
            final_checks();
        endtask

        // ------------------------------------------------------------------
        // Run: ecc

        // Store a word through the injection register
        task automatic inject_write(int address, logic [7:0] enables, logic [63:0] data, int bit0, int bit1);
            wait_idle();
            csr_write(REG_INJECT, {1'b1, 7'(bit1), 1'b0, 7'(bit0)});
            #(COMMAND_LATENCY);
            send_write(address, enables, data);
            wait_idle();
        endtask

        // Two nibbles of one code that give an uncorrectable word
        function automatic void uncorrectable_pair(logic [63:0] data, output int bit0, output int bit1);
            logic [79:0] codeword;
            decoded_t decoded;
            codeword = rs_code::encode(data);
            for (int first = 0; first < 80; first++) begin
                for (int second = first + 8; second < 80; second += 8) begin
                    codeword = rs_code::encode(data);
                    codeword[first] = ~codeword[first];
                    codeword[second] = ~codeword[second];
                    decoded = rs_code::decode(codeword);
                    if (decoded.status == STATUS_UNCORRECTABLE && $urandom_range(0, 9) == 0) begin
                        bit0 = first;
                        bit1 = second;
                        return;
                    end
                end
            end
            bit0 = 0;
            bit1 = 8;
        endfunction

        // A pair that the code corrects wrongly, if there is one
        function automatic bit miscorrected_pair(logic [63:0] data, output int bit0, output int bit1);
            logic [79:0] codeword;
            decoded_t decoded;
            for (int first = 0; first < 80; first++) begin
                for (int second = first + 8; second < 80; second += 8) begin
                    codeword = rs_code::encode(data);
                    codeword[first] = ~codeword[first];
                    codeword[second] = ~codeword[second];
                    decoded = rs_code::decode(codeword);
                    if (decoded.status == STATUS_CORRECTED && decoded.codeword != rs_code::encode(data)) begin
                        bit0 = first;
                        bit1 = second;
                        return 1;
                    end
                end
            end
            return 0;
        endfunction

        task automatic test_ecc();
            int bit0;
            int bit1;
            int word;
            int correctable[$];
            logic [63:0] data;
            power_up();
            csr_write(REG_SCRUB, 16'h0000);
            #(COMMAND_LATENCY);
            wait_credits();

            // Correctable: data and check nibbles of both codes, and one bit in each code
            inject_write('h021, 8'hFF, random_word(), 0, 1);
            inject_write('h042, 8'hFF, random_word(), 20, 23);
            inject_write('h063, 8'hFF, random_word(), 64, 66);
            inject_write('h081, 8'hFF, random_word(), 77, 79);
            inject_write('h0A2, 8'hFF, random_word(), 70, 127);
            inject_write('h0C3, 8'hFF, random_word(), 60, 9);
            inject_write('h0E0, 8'hFF, random_word(), 127, 43);
            correctable = '{'h021, 'h042, 'h063, 'h081, 'h0A2, 'h0C3, 'h0E0};
            foreach (correctable[i]) begin
                send_read(correctable[i]);
                send_read(correctable[i]);
            end
            wait_idle();
            csr_check(REG_INJECT);
            csr_check(REG_CORRECTED);
            csr_check(REG_UNCORRECTABLE);

            // An error at every symbol of both codes, in the south banks, with
            // varied values. A copy that decodes differently shows as a
            // disagreement.
            for (int k = 0; k < 20; k++) begin
                word = 'h1E2 + 4 * k + k % 2;
                bit0 = rs_code::symbol_bit(k % 2, k / 2) + k % 3;
                bit1 = bit0 + 1 + (k / 2) % (3 - k % 3);
                inject_write(word, 8'hFF, random_word(), bit0, bit1);
                send_read(word);
                send_write(word, 8'hFF, random_word());
            end
            wait_idle();

            // Partial writes correct the word they rewrite
            inject_write('h102, 8'hFF, random_word(), 33, 34);
            send_write('h102, 8'h0F, random_word());
            send_read('h102);
            inject_write('h123, 8'hFF, random_word(), 72, 73);
            send_write('h123, 8'h00, random_word());
            send_read('h123);
            wait_idle();

            // Uncorrectable words, and partial writes to them
            data = random_word();
            uncorrectable_pair(data, bit0, bit1);
            inject_write('h141, 8'hFF, data, bit0, bit1);
            send_read('h141);
            send_write('h141, 8'h0F, random_word());
            send_read('h141);
            send_write('h141, 8'h00, random_word());
            send_read('h141);
            send_write('h141, 8'hF0, random_word());
            send_read('h141);
            send_write('h141, 8'hFF, random_word());
            send_read('h141);
            data = random_word();
            uncorrectable_pair(data, bit0, bit1);
            inject_write('h163, 8'hFF, data, bit0, bit1);
            send_write('h163, 8'h80, random_word());
            send_read('h163);
            wait_idle();
            csr_check(REG_CORRECTED);
            csr_check(REG_UNCORRECTABLE);

            // A partial write that carries an injection onto a poisoned word
            inject_write('h163, 8'h01, random_word(), 5, 127);
            send_read('h163);
            // Errors that leave one syndrome zero, in the south banks. Bit 1
            // of symbol p and bit 0 of symbol p + 1 give S0 = 3 and S1 = 0,
            // and the same bit in two symbols gives S0 = 0 and S1 nonzero.
            for (int code = 0; code < 2; code++) begin
                word = 'h1A2 + code;
                bit0 = rs_code::symbol_bit(code, 3 + 2 * code) + 1;
                bit1 = rs_code::symbol_bit(code, 4 + 2 * code);
                inject_write(word, 8'hFF, random_word(), bit0, bit1);
                send_read(word);
                word = 'h1C2 + code;
                bit0 = rs_code::symbol_bit(code, 1 + 3 * code) + 2;
                bit1 = rs_code::symbol_bit(code, 8 - code) + 2;
                inject_write(word, 8'hFF, random_word(), bit0, bit1);
                send_read(word);
            end
            wait_idle();
            send_write('h1A2, 8'hFF, random_word());
            send_write('h1A3, 8'hFF, random_word());
            send_write('h1C2, 8'hFF, random_word());
            send_write('h1C3, 8'hFF, random_word());
            // A wrong correction, which the code cannot tell from a right one
            data = random_word();
            if (miscorrected_pair(data, bit0, bit1)) begin
                inject_write('h182, 8'hFF, data, bit0, bit1);
                send_read('h182);
            end
            wait_idle();
            csr_check(REG_CORRECTED);
            csr_check(REG_UNCORRECTABLE);
            csr_check(REG_INJECT);

            // CORRECTED past 1,023, from one correctable word read again and again
            inject_write('h7F5, 8'hFF, random_word(), 49, 50);
            for (int i = 0; i < 1100; i++) begin
                send_read('h7F5);
            end
            wait_idle();
            csr_check(REG_CORRECTED);

            // Scrub write-back: clean the uncorrectable words, leave correctable ones spread apart
            send_write('h141, 8'hFF, random_word());
            send_write('h163, 8'hFF, random_word());
            send_write('h182, 8'hFF, random_word());
            for (int i = 0; i < 6; i++) begin
                word = 'h200 + 160 * i + $urandom_range(0, 3);
                inject_write(word, 8'hFF, random_word(), 4 * $urandom_range(0, 19) + 1, 127);
                correctable.push_back(word);
            end
            wait_idle();
            csr_write(REG_CORRECTED, 16'h0000);
            csr_write(REG_UNCORRECTABLE, 16'h0000);
            csr_write(REG_SCRUB_PASSES, 16'h0000);
            csr_write(REG_SCRUB, 16'h8000);
            wait_scrub_passes(2, 120000.0);
            csr_write(REG_SCRUB, 16'h0000);
            #(COMMAND_LATENCY);
            check_scrubbed_count();
            foreach (correctable[i]) begin
                send_read(correctable[i]);
            end
            wait_idle();
            csr_check(REG_CORRECTED);
            csr_check(REG_UNCORRECTABLE);
            final_checks();
        endtask

        task automatic wait_scrub_passes(int passes, real timeout);
            logic [15:0] value;
            realtime deadline;
            deadline = $realtime + timeout;
            value = 16'h0000;
            while (value < passes && $realtime < deadline) begin
                csr_read(REG_SCRUB_PASSES, value);
            end
            if (value < passes) begin
                fail($sformatf("SCRUB_PASSES reached only %0d in %0.0f ns", value, timeout));
            end
        endtask

        // Two full passes count every correctable word once and write it back
        task automatic check_scrubbed_count();
            logic [15:0] value;
            int stored_errors;
            decoded_t decoded;
            stored_errors = 0;
            spi_read(REG_CORRECTED, value);
            for (int address = 0; address < WORDS; address++) begin
                decoded = rs_code::decode(worlds[0].code[address]);
                if (decoded.status == STATUS_CORRECTED) begin
                    stored_errors++;
                    worlds[0].code[address] = decoded.codeword;
                end
            end
            worlds[0].count_corrected(stored_errors, stored_errors);
            if (value != stored_errors) begin
                fail($sformatf("CORRECTED is %0d after two scrub passes over %0d correctable words", value, stored_errors));
            end
        endtask

        // ------------------------------------------------------------------
        // Run: credits

        task automatic test_credits();
            int responses_start;
            power_up();
            wait_credits();
            for (int i = 0; i < 64; i++) begin
                send_write(filler_base + i, 8'hFF, random_word());
            end
            wait_idle();

            // R5: a burst of reads with response credits withheld, then released
            tx_credit_hold = 1;
            repeat (4) @(posedge RX_CLK);
            for (int i = 0; i < 48; i++) begin
                send_read(filler_base + $urandom_range(0, 63));
            end
            #(6000.0);
            if (request_credits != 0) begin
                fail($sformatf("%0d request credits held while the chip is full", request_credits));
            end

            // The receive FIFO is full, so packets sent without a credit are dropped
            send_queue.push_front(write_request(filler_base + 3, 8'hFF, random_word()));
            send_queue[0].no_credit = 1;
            send_queue.push_front(read_request(filler_base + 5));
            send_queue[0].no_credit = 1;
            #(3000.0);
            responses_start = responses_received;
            for (int i = 0; i < 6; i++) begin
                tx_credit_hold = 0;
                repeat ($urandom_range(1, 3)) @(posedge RX_CLK);
                tx_credit_hold = 1;
                #(200.0 + $urandom_range(0, 400));
            end
            tx_credit_hold = 0;
            wait_idle();
            send_read(filler_base + 3);
            send_read(filler_base + 5);
            wait_idle();

            // Up to 31 response credits outstanding, then no more responses than credits
            tx_credit_return = 0;
            tx_credit_owed = RESPONSE_CREDITS_MAX - chip_response_credits;
            #(1000.0);
            if (chip_response_credits != RESPONSE_CREDITS_MAX) begin
                fail("bench: could not grant 31 response credits");
            end
            responses_start = responses_received;
            for (int i = 0; i < 40; i++) begin
                send_read(filler_base + $urandom_range(0, 63));
            end
            wait_sent();
            #(5000.0);
            if (responses_received - responses_start != RESPONSE_CREDITS_MAX) begin
                fail($sformatf("%0d responses for 31 credits", responses_received - responses_start));
            end
            tx_credit_owed = 9;
            wait_idle();

            // Random gaps, slow credit returns and reads alone
            tx_credit_return = 1;
            tx_buffer = 2;
            tx_credit_owed = tx_buffer;
            beat_gap_percent = 20;
            start_delay_max = 1;
            tx_return_delay_max = 6;
            random_span = 2048;
            start_traffic(TRAFFIC_READS);
            #(8000.0);
            stop_traffic();
            final_checks();
        endtask

        // ------------------------------------------------------------------
        // Run: resets

        // The host stops sending and then sets the link reset. Reads not yet
        // answered are lost, and so may be any request still in the receive FIFO.
        task automatic link_reset_in_traffic(real extra_length);
            fork
                begin
                    wait_frame_start();
                    delay_until(frame_start_time + 21 * SCK_PERIOD);
                    sender_enable = 0;
                    stop_traffic();
                end
            join_none
            open_window(EVENT_LINK_RESET);
            set_link_reset();
            close_window();
            #(COMMAND_LATENCY);
            quiet_expected = 1;
            cut_allowed = 0;
            link_junk = 1;
            #(LINK_RESET_MIN - COMMAND_LATENCY - (24 * SCK_PERIOD + SPI_SETTLE) + extra_length);
            link_junk = 0;
            forget_link();
            sender_enable = 1;
            send_read($urandom_range(0, WORDS - 1));
            clear_link_reset();
        endtask

        task automatic switch_mode(bit test_mode);
            monitor_enable = 0;
            reset_drive = 1'b0;
            reset_fall_time = $realtime;
            forget_link();
            reset_model();
            #(RESET_MIN / 2.0);
            test_mode_drive = test_mode;
            #(RESET_MIN / 2.0);
            monitor_enable = 1;
            reset_drive = 1'b1;
            reset_rise_time = $realtime;
            credit_earliest = $realtime + (CLEAR_CYCLES - 1) * clk_period;
        endtask

        // RST_N in test mode with CLK stopped, then a read frame clocked by
        // CLK from the release of RST_N, with SPI_CS_N held low. The
        // specification does not say whether the chip takes such a frame, so
        // both outcomes pass: taken, SPI_MISO carries the register from the
        // CLK edge after the sixteenth bit on, else it stays low.
        task automatic test_mode_frame(int address, logic [15:0] wanted);
            logic [31:0] stream;
            logic [39:0] seen;
            logic [39:0] taken;
            stream = {1'b0, 7'(address), 24'h000000};
            taken = {16'h0000, wanted, 8'h00};
            seen = '0;
            if ($realtime < cs_rise_time + CS_HIGH_MIN) begin
                #(cs_rise_time + CS_HIGH_MIN - $realtime);
            end
            core_clock_hold = 1;
            @(negedge CLK);
            cs_drive = 1'b0;
            mosi_drive = stream[31];
            pulse_reset(RESET_MIN, 0);
            #(INPUT_DELAY);
            core_clock_hold = 0;
            for (int position = 0; position < 40; position++) begin
                @(negedge CLK);
                seen = {seen[38:0], SPI_MISO};
                mosi_drive = position < 31 ? stream[30 - position] : 1'b0;
            end
            cs_drive = 1'b1;
            mosi_drive = 1'b0;
            cs_rise_time = $realtime;
            if ($isunknown(seen)) begin
                fail($sformatf("test mode: SPI_MISO %b in a read of register %02h", seen, address));
            end else if (seen == taken && wanted != 16'h0000) begin
                note($sformatf("test mode: the frame after RST_N read register %02h as %04h", address, wanted));
            end else if (seen != 40'h0) begin
                fail($sformatf("test mode: SPI_MISO %010h in a read of register %02h, expected %010h or 0",
                               seen, address, taken));
            end
        endtask

        // Reads return the capture bypass in test mode (the scan path around
        // the macros), so their data is not compared
        task automatic test_mode_phase();
            int first_request;
            int extra_reads;
            switch_mode(1);
            compare_data = 0;
            first_request = request_index;
            wait_credits();
            random_base = 0;
            random_span = 64;
            random_write_percent = 40;
            start_traffic(TRAFFIC_RANDOM);
            #(3000.0);
            stop_traffic();
            wait_sent();

            // The receive FIFO's pointers end in their second lap, so that
            // their top bits are set when the reset below lands
            extra_reads = (12 - (request_index - first_request) % 16 + 16) % 16;
            for (int i = 0; i < extra_reads; i++) begin
                send_read(random_address());
            end
            wait_idle();

            // RST_N reaches every flip-flop directly, so after a reset with
            // CLK stopped no voter sees its copies differ. A copy still held
            // in reset counts in its own unit's counter, so each is read.
            test_mode_frame(REG_DISAGREE_SINGLE, 16'h0000);
            test_mode_frame(REG_DISAGREE_QUEUE, 16'h0000);
            test_mode_frame(REG_DISAGREE_SCHED, 16'h0000);
            test_mode_frame(REG_DISAGREE_DECODE, 16'h0000);
            test_mode_frame(REG_ID, CHIP_ID);
            send_read(random_address());
            wait_credits();
            wait_idle();

            switch_mode(0);
            compare_data = 1;
            wait_credits();
        endtask

        task automatic test_resets();
            int word;
            int offset;
            int cut;
            logic [15:0] unused;
            power_up();
            wait_credits();

            // RST_N alone, at each cycle of a request or response crossing between the clocks
            for (int round = 0; round < 6; round++) begin
                csr_write(REG_SCRATCH, 16'hA500 + round);
                random_base = 0;
                random_span = 2048;
                random_write_percent = 40;
                start_traffic(TRAFFIC_RANDOM);
                #(2000.0 + $urandom_range(0, 2000));
                stop_traffic();
                word = $urandom_range(0, WORDS - 1);
                if (round % 2 == 0) begin
                    send_write(word, 8'hFF, random_word());
                end else begin
                    send_read(word);
                end
                wait_sent();
                offset = round % 2 == 0 ? round : 6 + 2 * round;
                repeat (offset) @(posedge RX_CLK);
                #($urandom_range(0, 9) * 1.0);
                pulse_reset(RESET_MIN, 1);
                send_read(word);
                send_write(word, 8'h0F, random_word());
                send_read(word);
                csr_check(REG_SCRATCH);
                csr_check(REG_STATUS);
                wait_credits();
                wait_idle();
            end

            // The link reset alone, in traffic
            for (int round = 0; round < 2; round++) begin
                random_write_percent = 33;
                start_traffic(TRAFFIC_RANDOM);
                #(3000.0 + $urandom_range(0, 3000));
                link_reset_in_traffic(round * 1000.0);
                csr_check(REG_CTRL);
                wait_credits();
                start_traffic(TRAFFIC_RANDOM);
                #(2000.0);
                stop_traffic();
                resolve_worlds();
            end

            // SPI_CS_N alone: a write cut short in traffic writes nothing
            start_traffic(TRAFFIC_RANDOM);
            for (int round = 0; round < 3; round++) begin
                spi_frame(1, REG_SCRATCH, 16'h5A5A ^ 16'(round), unused, 9 + 7 * round, 0, 0);
                csr_check(REG_SCRATCH);
            end
            stop_traffic();
            wait_idle();

            // R8: SCAN_EN glitches with TEST_MODE low change nothing, and no
            // voter sees its copies differ
            start_traffic(TRAFFIC_RANDOM);
            for (int round = 0; round < 20; round++) begin
                #($urandom_range(50, 400) * 1.0);
                scan_enable_drive = 1'b1;
                #($urandom_range(1, 30) * 1.0);
                scan_enable_drive = 1'b0;
            end
            stop_traffic();
            wait_idle();
            for (int address = REG_PARITY; address <= REG_DISAGREE_SINGLE; address++) begin
                csr_check(address);
            end
            csr_check(REG_STATUS);

            // Test mode: the link on CLK and RST_N straight to every
            // flip-flop. The mode changes only while RST_N is low.
            test_mode_phase();

            // Every reset together at its minimum length, from a random start:
            // RST_N falls as SPI_CS_N cuts a frame, while the link reset is set
            for (int round = 0; round < 2; round++) begin
                random_write_percent = 33;
                start_traffic(TRAFFIC_RANDOM);
                #(2000.0 + $urandom_range(0, 2000));
                fork
                    begin
                        wait_frame_start();
                        delay_until(frame_start_time + 21 * SCK_PERIOD);
                        sender_enable = 0;
                        stop_traffic();
                    end
                join_none
                set_link_reset();
                cut = $urandom_range(1, 31);
                fork
                    spi_frame(0, REG_SCRATCH, 16'h0000, unused, cut, 0, 1);
                    begin
                        wait_frame_start();
                        delay_until(frame_start_time + cut * SCK_PERIOD + SPI_SETTLE);
                        pulse_reset(RESET_MIN, 1);
                    end
                join
                cut_allowed = 0;
                sender_enable = 1;
                send_read($urandom_range(0, WORDS - 1));
                csr_check(REG_CTRL);
                csr_check(REG_SCRATCH);
                wait_credits();
                wait_idle();
            end
            final_checks();
        endtask

        // ------------------------------------------------------------------
        // Run: link_reset

        task automatic test_link_reset();
            int words[$];
            int stale_count;
            logic [15:0] value;
            power_up();
            wait_credits();
            for (int i = 0; i < 32; i++) begin
                words.push_back(filler_base + i);
                send_write(filler_base + i, 8'hFF, random_word());
            end
            wait_idle();
            for (int round = 0; round < 5; round++) begin
                // Reads wait for response credits while the host holds every request credit
                tx_credit_hold = 1;
                repeat (4) @(posedge RX_CLK);
                // The transmit FIFO takes 8 reads and the queue (QUEUE_DEPTH 4)
                // one or two more with both writes, so every request leaves the
                // receive FIFO and the host gets all its request credits back.
                stale_count = chip_response_credits + 9 + (round % 2);
                for (int i = 0; i < stale_count; i++) begin
                    send_read(words[$urandom_range(0, 31)]);
                end
                send_write('h010 + round, 8'hFF, random_word());
                send_write('h020 + round, 8'h0F << round, random_word());
                wait_sent();
                while (request_credits < REQUEST_CREDITS) begin
                    @(posedge RX_CLK);
                end
                #(2000.0);

                // Link reset of the minimum length. From the second round on,
                // response credits come back just before it lands, so that
                // reads are in flight in every stage when it does.
                if (round > 0) begin
                    fork
                        begin
                            wait_frame_start();
                            delay_until(frame_start_time + 23.5 * SCK_PERIOD - 40.0 * round - 60.0);
                            tx_credit_hold = 0;
                        end
                    join_none
                end
                set_link_reset();
                #(COMMAND_LATENCY);
                quiet_expected = 1;
                cut_allowed = 0;
                link_junk = 1;
                csr_check(REG_CTRL);
                link_junk = 0;
                forget_link();
                tx_credit_hold = 0;
                send_read('h030 + round);
                send_read('h010 + round);
                send_read('h020 + round);
                clear_link_reset();
                wait_credits();
                wait_idle();
            end
            csr_check(REG_CTRL);
            final_checks();
        endtask

        // ------------------------------------------------------------------
        // Run: spi

        task automatic test_spi();
            logic [15:0] value;
            logic [15:0] patterns[4];
            logic [63:0] data;
            int bit0;
            int bit1;
            power_up();

            // R6: the first frame after RST_N
            csr_check(REG_ID);
            csr_write(REG_SCRATCH, 16'h1234);
            csr_check(REG_STATUS);

            // Reset values, and unlisted addresses
            for (int address = 0; address < 16; address++) begin
                csr_check(address);
            end
            csr_check('h10);
            csr_check('h7F);
            wait_credits();
            csr_check(REG_STATUS);

            // Read-write registers
            patterns = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
            foreach (patterns[i]) begin
                csr_write(REG_SCRATCH, patterns[i]);
                csr_check(REG_SCRATCH);
            end
            csr_write(REG_CTRL, 16'hFFE0 | 16'h001E);
            csr_check(REG_CTRL);
            csr_write(REG_CTRL, 16'h0000);
            csr_check(REG_CTRL);
            csr_write(REG_SCRUB, 16'h7ABC);
            csr_check(REG_SCRUB);
            csr_write(REG_SCRUB, 16'h8F01);
            csr_check(REG_SCRUB);
            csr_write(REG_SCRUB, 16'h0000);
            csr_write(REG_INJECT, 16'h7F7F);
            csr_check(REG_INJECT);
            csr_write(REG_INJECT, 16'h4D13);
            csr_check(REG_INJECT);
            csr_write(REG_INJECT, 16'h7F7F);

            // Read-only registers ignore writes, and counters clear on any write
            csr_write(REG_ID, 16'h0000);
            csr_check(REG_ID);
            csr_write(REG_BIST_RESULT, 16'hFFFF);
            csr_check(REG_BIST_RESULT);
            csr_write(REG_BIST_CTRL, 16'hB156);
            csr_check(REG_BIST_CTRL);
            csr_write(REG_BIST_CTRL, 16'hFFFF);
            csr_check(REG_BIST_CTRL);
            for (int address = REG_PARITY; address <= REG_SCRUB_PASSES; address++) begin
                csr_write(address, 16'hFFFF);
                csr_check(address);
            end
            csr_write('h33, 16'hFFFF);
            csr_check('h33);

            // W1C status bits and counter clear, after a corrected and an uncorrectable read
            csr_write(REG_INJECT, 16'hFF40);
            #(COMMAND_LATENCY);
            send_write('h052, 8'hFF, random_word());
            wait_idle();
            data = random_word();
            uncorrectable_pair(data, bit0, bit1);
            csr_write(REG_INJECT, {1'b1, 7'(bit1), 1'b0, 7'(bit0)});
            #(COMMAND_LATENCY);
            send_write('h053, 8'hFF, data);
            wait_idle();
            send_read('h052);
            send_read('h053);
            wait_idle();
            csr_check(REG_STATUS);
            csr_check(REG_CORRECTED);
            csr_check(REG_UNCORRECTABLE);
            csr_write(REG_STATUS, 16'h0001);
            csr_check(REG_STATUS);
            csr_write(REG_STATUS, 16'h0002);
            csr_check(REG_STATUS);
            csr_write(REG_STATUS, 16'hFFFC);
            csr_check(REG_STATUS);
            csr_write(REG_CORRECTED, 16'h0000);
            csr_check(REG_CORRECTED);
            csr_check(REG_UNCORRECTABLE);
            csr_write(REG_UNCORRECTABLE, 16'h8000);
            csr_check(REG_UNCORRECTABLE);

            // SPI_CS_N rises right after a write: one write only. Reading
            // every register again shows that no read wrote one.
            csr_write(REG_SCRATCH, 16'hC0DE);
            for (int address = 0; address < 16; address++) begin
                csr_check(address);
            end
            for (int address = REG_CTRL; address <= REG_STATUS; address++) begin
                csr_check(address);
            end
            csr_check(REG_INJECT);
            csr_check(REG_SCRATCH);

            // Bits after a write are ignored, and a frame cut short writes nothing
            spi_frame(1, REG_SCRATCH, 16'h0F0F, value, 0, 8, 0);
            registers.write(REG_SCRATCH, 16'h0F0F);
            csr_check(REG_SCRATCH);
            spi_frame(0, REG_SCRATCH, 16'h0000, value, 0, 8, 0);
            check_register(REG_SCRATCH, value, $realtime);
            foreach (patterns[i]) begin
                spi_frame(1, REG_SCRATCH, patterns[i] ^ 16'h1111, value, 4 + 6 * i + (i == 3 ? 1 : 0), 0, 0);
                csr_check(REG_SCRATCH);
            end
            spi_frame(1, REG_CTRL, 16'h0001, value, 23, 0, 0);
            csr_check(REG_CTRL);

            // RST_N while a frame runs: the rest of that frame is ignored
            for (int round = 0; round < 3; round++) begin
                csr_write(REG_SCRATCH, 16'h7700 + round);
                fork
                    spi_frame(round == 1 ? 0 : 1, REG_SCRATCH, 16'h3300 + 16'(round), value, 0, 0, 1);
                    begin
                        wait_frame_start();
                        delay_until(frame_start_time + (4 + 8 * round) * SCK_PERIOD + 20.0);
                        pulse_reset(RESET_MIN, 0);
                    end
                join
                csr_check(REG_SCRATCH);
                csr_check(REG_ID);
            end
            wait_credits();
            csr_check(REG_STATUS);
            final_checks();
        endtask

        // ------------------------------------------------------------------
        // Run: bist

        task automatic test_bist();
            logic [15:0] value;
            realtime start_time;
            realtime deadline;
            int cycles;
            power_up();
            wait_credits();
            bist_p_base = 64;
            for (int i = 0; i < 64; i++) begin
                send_write(bist_p_base + i, 8'hFF, random_word());
            end
            wait_idle();

            // R10: BIST starts under full traffic
            noise_fields = 0;
            start_traffic(TRAFFIC_BIST);
            #(3000.0);
            // Requests sent well before the frame ends reach the banks before
            // BIST starts, because with credits flowing at most about 20 requests
            // wait in the chip, which takes under 1.5 us to drain.
            fork
                begin
                    wait_frame_start();
                    delay_until(frame_start_time + 24 * SCK_PERIOD - 1500.0);
                    open_window(EVENT_BIST);
                end
            join_none
            spi_write(REG_BIST_CTRL, BIST_KEY);
            start_time = $realtime;
            bist_state = 3;
            bist_pass_expected = 2;
            #(1000.0);
            close_window();

            // A second start while BIST runs is ignored
            spi_write(REG_BIST_CTRL, BIST_KEY);
            deadline = start_time + BIST_CYCLES_MAX * clk_period;
            while (BIST_PASS !== 1'b1 && $realtime < deadline) begin
                @(posedge CLK);
            end
            if (BIST_PASS !== 1'b1) begin
                fail("BIST_PASS did not rise within 12,000 CLK cycles");
            end
            cycles = int'((bist_pass_rise_time - start_time) / clk_period);
            $display("FIGURE bist_cycles %0d", cycles);
            registers.bist_ran = 1;
            registers.bist_passed = 1;
            bist_pass_expected = 1;
            bist_state = 2;
            csr_check(REG_BIST_CTRL);
            csr_check(REG_BIST_RESULT);
            #(4000.0);
            stop_traffic();
            wait_idle();

            // Every word that traffic did not write afterwards holds zero
            for (int address = 0; address < WORDS; address++) begin
                send_read(address);
            end
            wait_idle();
            csr_check(REG_BIST_RESULT);
            final_checks();
            pulse_reset(RESET_MIN, 0);
            bist_state = 0;
            csr_check(REG_BIST_RESULT);
            csr_check(REG_BIST_CTRL);
        endtask

        // ------------------------------------------------------------------
        // Run: scrub

        task automatic test_scrub();
            logic [15:0] passes_before;
            logic [15:0] passes_after;
            power_up();
            csr_write(REG_SCRUB, 16'h8000);
            wait_credits();

            // R4: no error in the first full pass passes_after power-up
            wait_scrub_passes(1, 60000.0);
            for (int address = REG_CORRECTED; address <= REG_DISAGREE_SINGLE; address++) begin
                csr_check(address);
            end
            csr_check(REG_STATUS);

            // R1: sequential traffic with the scrubber at its highest rate
            csr_read(REG_SCRUB_PASSES, passes_before);
            start_traffic(TRAFFIC_SEQUENTIAL);
            #(40000.0);
            stop_traffic();
            wait_idle();
            csr_read(REG_SCRUB_PASSES, passes_after);
            if (passes_after <= passes_before) begin
                fail($sformatf("no scrub pass completed under sequential traffic (%0d, then %0d)", passes_before, passes_after));
            end
            for (int address = REG_CORRECTED; address <= REG_SCRUB_PASSES; address++) begin
                csr_check(address);
            end

            // A disabled scrubber completes no pass
            csr_write(REG_SCRUB, 16'h0FFF);
            csr_write(REG_SCRUB_PASSES, 16'h0000);
            csr_read(REG_SCRUB_PASSES, passes_before);
            #(25000.0);
            csr_read(REG_SCRUB_PASSES, passes_after);
            if (passes_after != 0 || passes_before != 0) begin
                fail($sformatf("SCRUB_PASSES counts %0d with the scrubber off", passes_after));
            end
            final_checks();
        endtask

        // ------------------------------------------------------------------
        // Run: random

        task automatic test_random();
            int word;
            int injected[$];
            bit spaced;
            power_up();
            wait_credits();
            random_span = $urandom_range(0, 1) == 0 ? $urandom_range(4, 32) : 2048;
            random_base = $urandom_range(0, WORDS - 1);
            random_write_percent = $urandom_range(20, 60);
            beat_gap_percent = $urandom_range(0, 15);
            start_delay_max = $urandom_range(0, 1);
            idle_noise = 1;
            tx_buffer = $urandom_range(2, 12);
            tx_return_delay_max = $urandom_range(0, 4);
            note($sformatf("random: %0d words from %03h, %0d%% writes, %0d%% gaps, %0d response credits",
                           random_span, random_base, random_write_percent, beat_gap_percent, tx_buffer));
            csr_write(REG_SCRUB, {1'b1, 3'b000, 12'($urandom_range(0, 1) == 0 ? 0 : $urandom_range(0, 40))});
            for (int round = 0; round < 8; round++) begin
                start_traffic(TRAFFIC_RANDOM);
                #(2000.0 + $urandom_range(0, 2000));
                if ($urandom_range(0, 2) == 0) begin
                    tx_credit_hold = 1;
                    #($urandom_range(200, 2000) * 1.0);
                    tx_credit_hold = 0;
                end
                stop_traffic();

                // A correctable error away from every other one
                spaced = 0;
                for (int attempt = 0; attempt < 20 && !spaced; attempt++) begin
                    word = random_address();
                    spaced = 1;
                    foreach (injected[i]) begin
                        if (word >= injected[i] - 8 && word <= injected[i] + 8) begin
                            spaced = 0;
                        end
                    end
                end
                if (spaced) begin
                    injected.push_back(word);
                    inject_write(word, $urandom_range(0, 1) ? 8'hFF : partial_enables(), random_word(),
                                 $urandom_range(0, 79), 127);
                end
            end
            start_traffic(TRAFFIC_RANDOM);
            #(4000.0);
            stop_traffic();
            final_checks();
        endtask

        // ------------------------------------------------------------------
        // Run: irq

        task automatic test_irq();
            logic [15:0] value;
            int bit0;
            int bit1;
            logic [63:0] data;
            power_up();
            csr_write(REG_SCRUB, 16'h0000);
            wait_credits();
            check_irq("after reset");

            // Corrected read: STATUS bit 1, IRQ only when enabled
            inject_write('h072, 8'hFF, random_word(), 12, 13);
            send_read('h072);
            wait_idle();
            check_irq("corrected read, interrupt disabled");
            csr_write(REG_CTRL, registers.ctrl | 16'h0002);
            check_irq("corrected read, interrupt enabled");
            csr_write(REG_STATUS, 16'h0002);
            check_irq("corrected bit cleared");

            // Uncorrectable found by a partial write alone
            data = random_word();
            uncorrectable_pair(data, bit0, bit1);
            inject_write('h093, 8'hFF, data, bit0, bit1);
            check_irq("uncorrectable word stored, not read");
            send_write('h093, 8'h01, random_word());
            wait_idle();
            check_irq("uncorrectable read of a partial write");
            csr_write(REG_CTRL, registers.ctrl & ~16'h0004);
            check_irq("uncorrectable interrupt disabled");
            csr_write(REG_CTRL, registers.ctrl | 16'h001C);
            check_irq("every interrupt enabled");
            csr_write(REG_STATUS, 16'h001E);
            check_irq("every bit cleared");
            send_read('h093);
            wait_idle();
            check_irq("uncorrectable host read");
            send_write('h093, 8'hFF, random_word());
            csr_write(REG_STATUS, 16'h0004);
            check_irq("cleared after a full write");

            // The scrubber alone sets STATUS bit 1
            inject_write('h0B1, 8'hFF, random_word(), 66, 127);
            check_irq("correctable word stored, scrubber off");
            csr_write(REG_SCRUB_PASSES, 16'h0000);
            csr_write(REG_SCRUB, 16'h8000);
            wait_scrub_passes(2, 80000.0);
            csr_write(REG_SCRUB, 16'h0000);
            #(COMMAND_LATENCY);
            csr_read(REG_STATUS, value);
            if (!value[1]) begin
                fail("STATUS.corrected not set by a scrub write-back");
            end
            check_irq("after the scrub write-back");
            send_read('h0B1);
            wait_idle();
            csr_write(REG_STATUS, 16'h0006);
            check_irq("all cleared");
            final_checks();
        endtask

        // ------------------------------------------------------------------
        // Upset runs. They need the injector, which only the upset build
        // binds in (tb/run_upsets.sh).

        // The injector flips the site just after the next edge of its clock,
        // or for a decoder's read capture the next edge at which it holds a
        // read
        task automatic request_upset(int site, int copy, int position);
            realtime deadline;
            upset_site = site;
            upset_copy = copy;
            upset_bit = position;
            upset_requests++;
            deadline = $realtime + 2000.0;
            while (upset_answers != upset_requests && $realtime < deadline) begin
                @(posedge CLK);
            end
            if (upset_answers != upset_requests) begin
                fail("no upset injector answered: this run needs the upset build (tb/run_upsets.sh)");
                finish_run();
            end else if (upset_missed) begin
                fail($sformatf("the upset at %s left the flip-flop unchanged", upset_place));
            end else begin
                note($sformatf("upset at %s", upset_place));
            end
        endtask

        // Counter that must move. A copy that loses its reset resets its
        // scheduler state, among others.
        function automatic int upset_counter(int site);
            case (site)
                UPSET_QUEUE: return REG_DISAGREE_QUEUE;
                UPSET_SCHEDULER, UPSET_CORE_RESET: return REG_DISAGREE_SCHED;
                UPSET_DECODER: return REG_DISAGREE_DECODE;
                UPSET_RX_PARITY, UPSET_TX_PARITY: return REG_PARITY;
                default: return REG_DISAGREE_SINGLE;
            endcase
        endfunction

        // An upset in a chain of the link reset, a FIFO side reset or a FIFO
        // pointer crossing is outvoted without a count, because the votes of
        // separate synchronizers of one signal are not compared. A core
        // reset chain still counts, since it resets its own copy.
        function automatic bit upset_counted(int site);
            return !(site inside {UPSET_LINK_RESET, UPSET_RX_FIFO_RESET, UPSET_TX_FIFO_RESET, UPSET_RX_POINTER_SYNC});
        endfunction

        // The matching counter has moved, by a few counts at most, STATUS and
        // IRQ show it, and everything clears again. A parity upset must not
        // look like a disagreement, nor the other way round. An uncounted
        // site leaves every counter at 0, STATUS clear and IRQ low. Each
        // upset gives one error at most, so that a run goes on to its other
        // sites.
        task automatic check_upset_registers(int site);
            int wanted;
            int limit;
            int status_bit;
            bit counted;
            logic [15:0] status;
            logic [15:0] count;
            string counts;
            string problems;
            wanted = upset_counter(site);
            limit = wanted == REG_PARITY ? 8 : UPSET_COUNT_MAX;
            status_bit = wanted == REG_PARITY ? 3 : 4;
            counted = upset_counted(site);
            problems = "";
            #(COMMAND_LATENCY);
            spi_read(REG_STATUS, status);
            if (!counted && status[4:3] != 2'b00) begin
                problems = {problems, $sformatf(", STATUS %04h", status)};
            end
            if (counted && !status[status_bit]) begin
                problems = {problems, $sformatf(", STATUS %04h", status)};
            end
            if (counted && status[7 - status_bit]) begin
                problems = {problems, $sformatf(", STATUS %04h shows a %s", status,
                                                status_bit == 3 ? "disagreement" : "parity error")};
            end
            if (IRQ !== counted) begin
                problems = {problems, $sformatf(", IRQ %b", IRQ)};
            end
            counts = "";
            for (int address = REG_PARITY; address <= REG_DISAGREE_SINGLE; address++) begin
                spi_read(address, count);
                counts = {counts, $sformatf(" %02h:%0d", address, count)};
                if (!counted && count != 0) begin
                    problems = {problems, $sformatf(", register %02h counts %0d (0 expected)", address, count)};
                end else if (counted && address == wanted && (count < 1 || count > limit)) begin
                    problems = {problems, $sformatf(", register %02h counts %0d (1 to %0d expected)", address, count, limit)};
                end else if ((address == REG_PARITY) != (wanted == REG_PARITY) && count != 0) begin
                    problems = {problems, $sformatf(", register %02h counts %0d", address, count)};
                end else if (count > UPSET_COUNT_MAX) begin
                    problems = {problems, $sformatf(", register %02h counts %0d, so a copy did not rejoin", address, count)};
                end
                if (count != 0) begin
                    csr_write(address, 16'h0000);
                end
            end
            note($sformatf("counters after the upset:%s", counts));
            if (problems != "") begin
                fail($sformatf("upset at %s%s", upset_place, problems));
            end
            csr_write(REG_STATUS, 16'h0018);
            check_irq("after the upset counts were cleared");
        endtask

        task automatic start_upset_run();
            power_up();
            wait_credits();
            csr_write(REG_CTRL, 16'h001C);
            check_irq("before any upset");
            start_traffic(TRAFFIC_WORKLOAD);
            #(2000.0);
        endtask

        // One upset with both links busy: every response checked, responses
        // keep coming, and the matching counter moves if the site counts
        task automatic upset_in_traffic(int site, int copy);
            int responses_before;
            responses_before = responses_received;
            request_upset(site, copy, $urandom_range(0, 4095));
            #(2000.0);
            if (responses_received - responses_before < UPSET_RESPONSES_MIN) begin
                fail($sformatf("%0d responses in the 2 us after the upset at %s", responses_received - responses_before,
                               upset_place));
            end
            check_upset_registers(site);
        endtask

        // R9 with the link idle: nothing replayed, no credit lost or gained
        task automatic upset_when_idle(int site, int copy, int position);
            int responses_before;
            wait_idle();
            responses_before = responses_received;
            request_upset(site, copy, position);
            #(2000.0);
            if (responses_received != responses_before) begin
                fail($sformatf("%0d responses with the link idle after the upset at %s", responses_received - responses_before,
                               upset_place));
            end
            if (request_credits != REQUEST_CREDITS) begin
                fail($sformatf("the host holds %0d request credits after the upset at %s", request_credits, upset_place));
            end
            check_upset_registers(site);
            for (int i = 0; i < 12; i++) begin
                send_read(random_address());
                send_write(random_address(), 8'hFF, random_word());
            end
            wait_idle();
        endtask

        // A parity error in either FIFO, with the transmit FIFO full and the
        // reads held. Only parity bits are flipped, so every request and
        // response keeps its content.
        task automatic upset_parity(int site);
            block_reads();
            if (site == UPSET_RX_PARITY) begin
                for (int i = 0; i < 10; i++) begin
                    send_read(filler_base + 64 + i);
                end
                wait_sent();
                repeat (100) @(posedge CLK);
            end
            request_upset(site, 0, 0);
            #(500.0);
            release_reads();
            wait_idle();
            check_upset_registers(site);
        endtask

        // (a) triplicated and self-voting registers
        task automatic test_upset_copy();
            start_upset_run();
            for (int copy = 0; copy < 3; copy++) begin
                upset_in_traffic(UPSET_QUEUE, copy);
                upset_in_traffic(UPSET_SCHEDULER, copy);
                upset_in_traffic(UPSET_DECODER, copy);
                upset_in_traffic(UPSET_RX_FRAME, copy);
                upset_in_traffic(UPSET_CSR_CTRL, copy);
            end
            stop_traffic();
            final_checks();
        endtask

        // (b) R8: reset synchronizers
        task automatic test_upset_reset();
            start_upset_run();
            for (int copy = 0; copy < 3; copy++) begin
                upset_in_traffic(UPSET_CORE_RESET, copy);
                upset_in_traffic(UPSET_RX_FIFO_RESET, copy);
                upset_in_traffic(UPSET_TX_FIFO_RESET, copy);
                upset_in_traffic(UPSET_LINK_RESET, copy);
            end
            stop_traffic();
            final_checks();
        endtask

        // (c) R9: FIFO pointers and their synchronizers, the write pointer of
        // an empty receive FIFO, and parity in both FIFOs
        task automatic test_upset_fifo();
            start_upset_run();
            for (int copy = 0; copy < 3; copy++) begin
                upset_in_traffic(UPSET_RX_WRITE_POINTER, copy);
                upset_in_traffic(UPSET_RX_READ_POINTER, copy);
                upset_in_traffic(UPSET_RX_POINTER_SYNC, copy);
                upset_in_traffic(UPSET_TX_WRITE_POINTER, copy);
                upset_in_traffic(UPSET_TX_READ_POINTER, copy);
            end
            stop_traffic();
            for (int copy = 0; copy < 3; copy++) begin
                upset_when_idle(UPSET_RX_WRITE_POINTER, copy, $urandom_range(0, 3));
            end
            upset_parity(UPSET_TX_PARITY);
            upset_parity(UPSET_RX_PARITY);
            final_checks();
        endtask

        // (d) R9: request and response credit counts, and the transmit FIFO
        // count that gives the scheduler its read credit
        task automatic test_upset_credit();
            start_upset_run();
            for (int copy = 0; copy < 3; copy++) begin
                upset_in_traffic(UPSET_RX_CREDIT, copy);
                upset_in_traffic(UPSET_TX_CREDIT, copy);
                upset_in_traffic(UPSET_TX_USED, copy);
            end
            stop_traffic();
            for (int position = 0; position < 4; position++) begin
                upset_when_idle(UPSET_RX_CREDIT, position % 3, position);
            end
            final_checks();
        endtask

        // (e) R7: BIST enable and run state
        task automatic test_upset_bist();
            start_upset_run();
            for (int copy = 0; copy < 3; copy++) begin
                upset_in_traffic(UPSET_BIST_ENABLE, copy);
                upset_in_traffic(UPSET_BIST_STATE, copy);
            end
            csr_check(REG_BIST_CTRL);
            csr_check(REG_BIST_RESULT);
            stop_traffic();
            final_checks();
        endtask

        // ------------------------------------------------------------------
        // Run: chain_skew. It also needs the upset build, whose injector
        // makes one chain at each synchronizer site lag the other two.

        // With no upset, every counter reads 0, STATUS shows no parity error
        // or disagreement and IRQ stays low. Counts are cleared after a
        // failure, so that the next check shows only its own phase.
        task automatic check_no_disagreement(string where);
            logic [15:0] status;
            logic [15:0] count;
            string counts;
            bit clean;
            #(COMMAND_LATENCY);
            clean = 1;
            counts = "";
            for (int address = REG_PARITY; address <= REG_DISAGREE_SINGLE; address++) begin
                spi_read(address, count);
                counts = {counts, $sformatf(" %02h:%0d", address, count)};
                if (count != 0) begin
                    clean = 0;
                end
            end
            spi_read(REG_STATUS, status);
            if (status[4:3] != 2'b00 || IRQ !== 1'b0) begin
                clean = 0;
            end
            if (clean) begin
                note($sformatf("%s: counters%s, STATUS %04h, IRQ %b", where, counts, status, IRQ));
                return;
            end
            fail($sformatf("%s: counters%s, STATUS %04h, IRQ %b with no upset", where, counts, status, IRQ));
            for (int address = REG_PARITY; address <= REG_DISAGREE_SINGLE; address++) begin
                csr_write(address, 16'h0000);
            end
            csr_write(REG_STATUS, 16'h0018);
        endtask

        // Every site lagged, and the pointer crossings thousands of times
        task automatic check_skew_sites();
            int least;
            for (int site = 0; site < SKEW_SITES; site++) begin
                least = site <= SKEW_TX_READ_CROSSING ? 1000 : 2;
                note($sformatf("%s: copies %b lagged, %0d changes delayed, chains apart after %0d edges",
                               skew_site_name(site), skew_lagged[site], skew_delayed[site], skew_apart[site]));
                if (skew_delayed[site] < least || skew_apart[site] == 0) begin
                    fail($sformatf("%s: %0d changes delayed (%0d at least) and chains apart after %0d edges",
                                   skew_site_name(site), skew_delayed[site], least, skew_apart[site]));
                end
            end
        endtask

        // Full-rate traffic, RST_N and the link reset with one chain of
        // every synchronizer site a cycle late. The lagging copy moves on
        // at each reset.
        task automatic test_chain_skew();
            skew_copy = seed % 3;
            skew_enable = 1;
            power_up();
            wait_credits();
            if (skew_delayed[SKEW_CORE_RESET] == 0) begin
                fail("no chain lags: this run needs the upset build (tb/run_upsets.sh)");
                finish_run();
            end
            csr_write(REG_CTRL, 16'h001C);
            check_no_disagreement("after the power-up reset");

            start_traffic(TRAFFIC_WORKLOAD);
            #(60000.0);
            check_no_disagreement("in traffic");
            stop_traffic();

            // RST_N in traffic
            skew_copy = (skew_copy + 1) % 3;
            pulse_reset(RESET_MIN, 1);
            wait_credits();
            csr_write(REG_CTRL, 16'h001C);
            check_no_disagreement("after RST_N");

            // Link reset in traffic
            start_traffic(TRAFFIC_WORKLOAD);
            #(30000.0);
            skew_copy = (skew_copy + 1) % 3;
            link_reset_in_traffic(0.0);
            csr_check(REG_CTRL);
            wait_credits();
            check_no_disagreement("after the link reset");

            start_traffic(TRAFFIC_WORKLOAD);
            #(30000.0);
            stop_traffic();
            resolve_worlds();
            check_skew_sites();
            final_checks();
            check_no_disagreement("at the end");
        endtask

    endclass

    bench_actions run = new();

    always @(posedge CLK) begin
        clk_cycles++;
    end

    // TX_CLK is the link clock inverted
    always @(negedge host_clock) begin
        #(INPUT_DELAY);
        if (monitor_enable && TX_CLK !== 1'b1) begin
            run.fail($sformatf("TX_CLK is %b half a cycle after the link clock fell", TX_CLK));
        end
    end

    always @(posedge host_clock) begin
        rx_cycles++;
        if (measure) begin
            measure_cycles++;
            if (RX_VALID === 1'b1) begin
                measure_rx_beats++;
            end
        end
        #(INPUT_DELAY);
        if (monitor_enable && TX_CLK !== 1'b0) begin
            run.fail($sformatf("TX_CLK is %b after the link clock rose", TX_CLK));
        end

        // Request beats
        if (link_junk) begin
            RX_VALID = 1'($urandom);
            RX_DATA = 16'($urandom);
        end else begin
            if (packet_position == packet_length && sender_enable && send_queue.size() > 0 &&
                (request_credits > 0 || send_queue[0].no_credit)) begin
                if (start_wait > 0) begin
                    start_wait--;
                end else begin
                    run.start_packet(send_queue.pop_front());
                end
            end
            if (packet_position < packet_length && !(beat_gap_percent > 0 && $urandom_range(0, 99) < beat_gap_percent)) begin
                RX_VALID = 1'b1;
                RX_DATA = packet_beats[packet_position];
                packet_position++;
            end else begin
                RX_VALID = 1'b0;
                RX_DATA = idle_noise ? 16'($urandom) : 16'h0000;
            end
        end

        // Response credits
        while (credit_returns.size() > 0 && credit_returns[0] <= rx_cycles) begin
            void'(credit_returns.pop_front());
            tx_credit_owed++;
        end
        if (link_junk) begin
            TX_CREDIT = 1'($urandom);
        end else if (!tx_credit_hold && !awaiting_first_credit && tx_credit_owed > 0 &&
                     chip_response_credits < RESPONSE_CREDITS_MAX) begin
            TX_CREDIT = 1'b1;
            tx_credit_owed--;
            chip_response_credits++;
        end else begin
            TX_CREDIT = 1'b0;
        end
    end

    always @(posedge TX_CLK) begin
        // A sample in the instant that RST_N falls may see either side of it
        if (monitor_enable && $realtime != reset_fall_time) begin
            if ($isunknown(TX_VALID) || $isunknown(RX_CREDIT)) begin
                run.fail("TX_VALID or RX_CREDIT unknown");
            end
            if (quiet_expected && (TX_VALID !== 1'b0 || RX_CREDIT !== 1'b0)) begin
                run.fail($sformatf("TX_VALID %b RX_CREDIT %b while the link is in reset", TX_VALID, RX_CREDIT));
            end
            if (RX_CREDIT === 1'b1) begin
                run.receive_credit();
            end
            if (TX_VALID === 1'b1) begin
                if (measure) begin
                    measure_tx_beats++;
                end
                if ($isunknown(TX_DATA)) begin
                    run.fail("TX_DATA unknown in a response beat");
                end
                if (response_position == 0) begin
                    chip_response_credits--;
                    if (chip_response_credits < 0) begin
                        run.fail("response started without a response credit");
                        chip_response_credits = 0;
                    end
                end
                response_beats[response_position] = TX_DATA;
                response_position++;
                if (response_position == 5) begin
                    response_position = 0;
                    run.check_response(response_beats);
                    if (tx_credit_return) begin
                        credit_returns.push_back(rx_cycles + (tx_return_delay_max > 0 ? $urandom_range(0, tx_return_delay_max) : 0));
                    end
                end
            end else if (response_position != 0) begin
                if (!cut_allowed) begin
                    run.fail($sformatf("response cut after %0d beats", response_position));
                end
                response_position = 0;
            end
        end
    end

    always @(posedge CLK) begin
        // A sample in the instant that RST_N falls may see either side of it
        if (monitor_enable && $realtime != reset_fall_time) begin
            if ($isunknown(IRQ) || $isunknown(BIST_PASS) || $isunknown(SPI_MISO)) begin
                if (!bist_pass_reported) begin
                    run.fail("IRQ, BIST_PASS or SPI_MISO unknown");
                    bist_pass_reported = 1;
                end
            end else if (bist_pass_expected != 2 && BIST_PASS !== 1'(bist_pass_expected)) begin
                if (!bist_pass_reported) begin
                    run.fail($sformatf("BIST_PASS is %b", BIST_PASS));
                    bist_pass_reported = 1;
                end
            end else begin
                bist_pass_reported = 0;
            end
        end
    end

    always @(posedge BIST_PASS) begin
        bist_pass_rise_time = $realtime;
    end

    initial begin
        $timeformat(-9, 1, " ns", 12);
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", clk_period));
        void'($urandom(seed));
        if (test_name == "workload") begin
            watchdog_ns = 200000.0;
        end else if (test_name == "bist" || test_name == "spi" || test_name == "ecc") begin
            watchdog_ns = 600000.0;
        end else if (test_name.substr(0, 4) == "upset" || test_name == "chain_skew") begin
            watchdog_ns = 800000.0;
        end else begin
            watchdog_ns = 400000.0;
        end
        run.note($sformatf("test %s, seed %0d, CLK period %0.3f ns", test_name, seed, clk_period));
        core_clock_offset = $urandom_range(0, 1000) * clk_period / 1000.0;
        link_clock_offset = $urandom_range(0, 1000) * RX_PERIOD / 1000.0;
        clocks_started = 1;
        fork
            run.run_watchdog();
        join_none
        run.check_model();
        case (test_name)
            "workload": run.test_workload();
            "ordering": run.test_ordering();
            "ecc": run.test_ecc();
            "credits": run.test_credits();
            "resets": run.test_resets();
            "link_reset": run.test_link_reset();
            "spi": run.test_spi();
            "bist": run.test_bist();
            "scrub": run.test_scrub();
            "random": run.test_random();
            "irq": run.test_irq();
            "upset_copy": run.test_upset_copy();
            "upset_reset": run.test_upset_reset();
            "upset_fifo": run.test_upset_fifo();
            "upset_credit": run.test_upset_credit();
            "upset_bist": run.test_upset_bist();
            "chain_skew": run.test_chain_skew();
            default: run.fail($sformatf("unknown test '%s'", test_name));
        endcase
        run.finish_run();
    end

endmodule
