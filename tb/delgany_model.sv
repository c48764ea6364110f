// Reference model of Delgany-MC: codes, stored words, registers and link packets
package delgany_model;

    localparam int WORDS = 2048;
    localparam int REQUEST_CREDITS = 8;
    localparam int RESPONSE_CREDITS_MAX = 31;

    // Response status
    localparam logic [1:0] STATUS_CLEAN = 2'b00;
    localparam logic [1:0] STATUS_CORRECTED = 2'b01;
    localparam logic [1:0] STATUS_UNCORRECTABLE = 2'b10;

    // Register addresses
    localparam int REG_ID = 'h00;
    localparam int REG_CTRL = 'h01;
    localparam int REG_SCRUB = 'h02;
    localparam int REG_STATUS = 'h03;
    localparam int REG_CORRECTED = 'h04;
    localparam int REG_UNCORRECTABLE = 'h05;
    localparam int REG_PARITY = 'h06;
    localparam int REG_DISAGREE_QUEUE = 'h07;
    localparam int REG_DISAGREE_SCHED = 'h08;
    localparam int REG_DISAGREE_DECODE = 'h09;
    localparam int REG_DISAGREE_SINGLE = 'h0A;
    localparam int REG_SCRUB_PASSES = 'h0B;
    localparam int REG_BIST_CTRL = 'h0C;
    localparam int REG_BIST_RESULT = 'h0D;
    localparam int REG_INJECT = 'h0E;
    localparam int REG_SCRATCH = 'h0F;

    localparam logic [15:0] CHIP_ID = 16'hDE1C;
    localparam logic [15:0] CTRL_RESET = 16'h000C;
    localparam logic [15:0] SCRUB_RESET = 16'h80FF;
    localparam logic [15:0] INJECT_RESET = 16'h7F7F;
    localparam logic [15:0] BIST_KEY = 16'hB157;
    localparam int INJECT_NONE = 127;

    // Bits that the register table defines; the others are not checked
    function automatic logic [15:0] defined_bits(int address);
        case (address)
            REG_CTRL: return 16'h001F;
            REG_SCRUB: return 16'h8FFF;
            REG_STATUS: return 16'h001F;
            REG_BIST_CTRL: return 16'h0003;
            REG_INJECT: return 16'hFF7F;
            default: return 16'hFFFF;
        endcase
    endfunction

    function automatic bit is_counter(int address);
        return address >= REG_CORRECTED && address <= REG_SCRUB_PASSES;
    endfunction

    typedef struct packed {
        logic [1:0]  status;
        logic [79:0] codeword;
    } decoded_t;

    // Two interleaved RS(10,8) codes over GF(16) with x^4 + x + 1
    class rs_code;

        // GF(16) arithmetic, x^4 + x + 1
        static function logic [3:0] gf_multiply(logic [3:0] a, logic [3:0] b);
            logic [3:0] product;
            logic [3:0] term;
            product = 4'h0;
            term = a;
            for (int i = 0; i < 4; i++) begin
                if (b[i]) begin
                    product = product ^ term;
                end
                term = {term[2:0], 1'b0} ^ (term[3] ? 4'h3 : 4'h0);
            end
            return product;
        endfunction

        static function logic [3:0] gf_power(int exponent);
            logic [3:0] value;
            value = 4'h1;
            for (int i = 0; i < exponent % 15; i++) begin
                value = rs_code::gf_multiply(value, 4'h2);
            end
            return value;
        endfunction

        static function int gf_log(logic [3:0] value);
            for (int exponent = 0; exponent < 15; exponent++) begin
                if (rs_code::gf_power(exponent) == value) begin
                    return exponent;
                end
            end
            return -1;
        endfunction

        // Codeword bit of symbol position j of code h. Positions 0 and 1 are
        // the check symbols r0 and r1, position i + 2 is data nibble 2i + h.
        static function int symbol_bit(int code, int position);
            if (position < 2) begin
                return 64 + 8 * code + 4 * position;
            end
            return 4 * (2 * (position - 2) + code);
        endfunction

        static function logic [79:0] encode(logic [63:0] data);
            logic [79:0] codeword;
            logic [3:0] r0;
            logic [3:0] r1;
            logic [3:0] feedback;
            codeword = {16'h0000, data};
            for (int code = 0; code < 2; code++) begin
                r0 = 4'h0;
                r1 = 4'h0;
                for (int i = 7; i >= 0; i--) begin
                    feedback = codeword[rs_code::symbol_bit(code, i + 2) +: 4] ^ r1;
                    r1 = r0 ^ rs_code::gf_multiply(feedback, 4'h3);
                    r0 = rs_code::gf_multiply(feedback, 4'h2);
                end
                codeword[rs_code::symbol_bit(code, 0) +: 4] = r0;
                codeword[rs_code::symbol_bit(code, 1) +: 4] = r1;
            end
            return codeword;
        endfunction


        // Each code is corrected on its own; an uncorrectable code keeps its
        // symbols as stored.
        static function decoded_t decode(logic [79:0] stored);
            decoded_t result;
            logic [3:0] syndrome0;
            logic [3:0] syndrome1;
            logic [3:0] symbol;
            int location;
            bit corrected;
            bit failed;
            result.codeword = stored;
            corrected = 0;
            failed = 0;
            for (int code = 0; code < 2; code++) begin
                syndrome0 = 4'h0;
                syndrome1 = 4'h0;
                for (int position = 0; position < 10; position++) begin
                    symbol = stored[rs_code::symbol_bit(code, position) +: 4];
                    syndrome0 = syndrome0 ^ symbol;
                    syndrome1 = syndrome1 ^ rs_code::gf_multiply(symbol, rs_code::gf_power(position));
                end
                if (syndrome0 != 0 && syndrome1 != 0) begin
                    location = (rs_code::gf_log(syndrome1) - rs_code::gf_log(syndrome0) + 15) % 15;
                    if (location <= 9) begin
                        result.codeword[rs_code::symbol_bit(code, location) +: 4] =
                            result.codeword[rs_code::symbol_bit(code, location) +: 4] ^ syndrome0;
                        corrected = 1;
                    end else begin
                        failed = 1;
                    end
                end else if (syndrome0 != 0 || syndrome1 != 0) begin
                    failed = 1;
                end
            end
            result.status = failed ? STATUS_UNCORRECTABLE : (corrected ? STATUS_CORRECTED : STATUS_CLEAN);
            return result;
        endfunction

        static function logic [63:0] merge_bytes(logic [63:0] old_word, logic [63:0] new_word, logic [7:0] enables);
            logic [63:0] merged;
            merged = old_word;
            for (int lane = 0; lane < 8; lane++) begin
                if (enables[lane]) begin
                    merged[8*lane +: 8] = new_word[8*lane +: 8];
                end
            end
            return merged;
        endfunction

    endclass

    // Request and response packets
    typedef struct {
        bit          write;
        logic [7:0]  enables;
        logic [10:0] address;
        logic [63:0] data;
        bit          no_credit;
    } request_t;

    // Reserved fields carry noise, which the chip must ignore
    function automatic int request_beats(request_t request, logic [15:0] noise[3], output logic [15:0] beats[6]);
        if (request.write) begin
            beats[0] = {1'b1, noise[0][6:0], request.enables};
        end else begin
            beats[0] = {1'b0, noise[0][14:0]};
        end
        beats[1] = {noise[1][4:0], request.address};
        beats[2] = request.data[15:0];
        beats[3] = request.data[31:16];
        beats[4] = request.data[47:32];
        beats[5] = request.data[63:48];
        return request.write ? 6 : 2;
    endfunction

    typedef struct {
        logic [1:0]  status;
        logic [2:0]  zero;
        logic [10:0] address;
        logic [63:0] data;
    } response_t;

    function automatic response_t parse_response(logic [15:0] beats[5]);
        response_t response;
        response.status = beats[0][15:14];
        response.zero = beats[0][13:11];
        response.address = beats[0][10:0];
        response.data = {beats[4], beats[3], beats[2], beats[1]};
        return response;
    endfunction

    // Events whose count is known only between bounds (scrub timing)
    class event_count;
        int low;
        int high;
        bit unbounded;
        bit low_valid;

        function new();
            clear();
        endfunction

        function void clear();
            low = 0;
            high = 0;
            unbounded = 0;
            low_valid = 1;
        endfunction

        function void add(int low_step, int high_step);
            low += low_step;
            high += high_step;
        endfunction

        function void copy_from(event_count other);
            low = other.low;
            high = other.high;
            unbounded = other.unbounded;
            low_valid = other.low_valid;
        endfunction

        // Counters saturate at 0xFFFF
        function bit allows(int value, int open_high, bit open_unbounded);
            int bound_low;
            int bound_high;
            bound_low = low_valid ? (low > 65535 ? 65535 : low) : 0;
            bound_high = high + open_high;
            if (bound_high > 65535 || unbounded || open_unbounded) begin
                bound_high = 65535;
            end
            return value >= bound_low && value <= bound_high;
        endfunction
    endclass

    // One possible state of the memory. The bench keeps several while an
    // event (BIST start, link reset) may have fallen between any two
    // requests, and drops each one that a response contradicts.
    class memory_world;
        logic [79:0] code[WORDS];
        int generation[WORDS];
        bit scrub_seen[WORDS];
        int clean_seen[WORDS];
        bit scrub_enabled;
        bit dropping;
        bit inject_arm;
        int inject_bit0;
        int inject_bit1;
        event_count corrected_count;
        event_count uncorrectable_count;
        event_count corrected_sticky;
        event_count uncorrectable_sticky;

        function new();
            corrected_count = new();
            uncorrectable_count = new();
            corrected_sticky = new();
            uncorrectable_sticky = new();
            reset();
        endfunction

        function void reset();
            for (int address = 0; address < WORDS; address++) begin
                code[address] = '0;
                generation[address] = 0;
                scrub_seen[address] = 1;
                clean_seen[address] = -1;
            end
            scrub_enabled = SCRUB_RESET[15];
            dropping = 0;
            inject_arm = INJECT_RESET[15];
            inject_bit0 = INJECT_RESET[6:0];
            inject_bit1 = INJECT_RESET[14:8];
            corrected_count.clear();
            uncorrectable_count.clear();
            corrected_sticky.clear();
            uncorrectable_sticky.clear();
        endfunction

        function memory_world copy();
            memory_world twin;
            twin = new();
            twin.code = code;
            twin.generation = generation;
            twin.scrub_seen = scrub_seen;
            twin.clean_seen = clean_seen;
            twin.scrub_enabled = scrub_enabled;
            twin.dropping = dropping;
            twin.inject_arm = inject_arm;
            twin.inject_bit0 = inject_bit0;
            twin.inject_bit1 = inject_bit1;
            twin.corrected_count.copy_from(corrected_count);
            twin.uncorrectable_count.copy_from(uncorrectable_count);
            twin.corrected_sticky.copy_from(corrected_sticky);
            twin.uncorrectable_sticky.copy_from(uncorrectable_sticky);
            return twin;
        endfunction

        function void count_corrected(int low_step, int high_step);
            corrected_count.add(low_step, high_step);
            corrected_sticky.add(low_step, high_step);
        endfunction

        function void count_uncorrectable(int low_step, int high_step, bit unbounded);
            uncorrectable_count.add(low_step, high_step);
            uncorrectable_sticky.add(low_step, high_step);
            if (unbounded) begin
                uncorrectable_count.unbounded = 1;
                uncorrectable_sticky.unbounded = 1;
            end
        endfunction

        // Counts of a stored word that is being replaced. A partial write's
        // read counts once. A scrub may have counted the word once if it
        // ran while the word was stored, and an uncorrectable word on every
        // pass.
        function void close_generation(int address, bit by_partial);
            decoded_t decoded;
            decoded = rs_code::decode(code[address]);
            if (decoded.status == STATUS_CORRECTED) begin
                if (scrub_seen[address]) begin
                    count_corrected(by_partial ? 1 : 0, by_partial ? 2 : 1);
                end else if (by_partial) begin
                    count_corrected(1, 1);
                end
            end else if (decoded.status == STATUS_UNCORRECTABLE) begin
                count_uncorrectable(by_partial ? 1 : 0, by_partial ? 1 : 0, scrub_seen[address]);
            end
        endfunction

        // What the scrubber may still add for the words now stored
        function void open_counts(output int corrected_high, output bit uncorrectable_unbounded);
            decoded_t decoded;
            corrected_high = 0;
            uncorrectable_unbounded = 0;
            for (int address = 0; address < WORDS; address++) begin
                if (scrub_seen[address] && code[address] != '0) begin
                    decoded = rs_code::decode(code[address]);
                    if (decoded.status == STATUS_CORRECTED) begin
                        corrected_high++;
                    end else if (decoded.status == STATUS_UNCORRECTABLE) begin
                        uncorrectable_unbounded = 1;
                    end
                end
            end
        endfunction

        function bit has_scrubbed_errors();
            decoded_t decoded;
            for (int address = 0; address < WORDS; address++) begin
                if (scrub_seen[address] && code[address] != '0) begin
                    decoded = rs_code::decode(code[address]);
                    if (decoded.status != STATUS_CLEAN) begin
                        return 1;
                    end
                end
            end
            return 0;
        endfunction

        function void clear_counter(bit corrected);
            event_count counter;
            counter = corrected ? corrected_count : uncorrectable_count;
            counter.clear();
            counter.low_valid = !has_scrubbed_errors();
        endfunction

        function void clear_sticky(bit corrected);
            event_count sticky;
            sticky = corrected ? corrected_sticky : uncorrectable_sticky;
            sticky.clear();
            sticky.low_valid = !has_scrubbed_errors();
        endfunction

        function void enable_scrub(bit enable);
            scrub_enabled = enable;
            if (enable) begin
                for (int address = 0; address < WORDS; address++) begin
                    scrub_seen[address] = 1;
                end
            end
        endfunction

        function void arm_injection(int bit0, int bit1);
            inject_arm = 1;
            inject_bit0 = bit0;
            inject_bit1 = bit1;
        endfunction

        function void set_injection(logic [15:0] value);
            inject_arm = value[15];
            inject_bit0 = value[6:0];
            inject_bit1 = value[14:8];
        endfunction

        function void host_write(int address, logic [7:0] enables, logic [63:0] data, int generation_id);
            logic [79:0] stored;
            decoded_t decoded;
            if (dropping) begin
                return;
            end
            if (enables == 8'hFF) begin
                close_generation(address, 0);
                stored = rs_code::encode(data);
            end else begin
                decoded = rs_code::decode(code[address]);
                close_generation(address, 1);
                stored = rs_code::encode(rs_code::merge_bytes(decoded.codeword[63:0], data, enables));
                if (decoded.status == STATUS_UNCORRECTABLE) begin
                    stored[79:64] = ~stored[79:64];
                end
            end
            if (inject_arm) begin
                if (inject_bit0 < 80) begin
                    stored[inject_bit0] = ~stored[inject_bit0];
                end
                if (inject_bit1 < 80) begin
                    stored[inject_bit1] = ~stored[inject_bit1];
                end
                inject_arm = 0;
            end
            code[address] = stored;
            generation[address] = generation_id;
            scrub_seen[address] = scrub_enabled;
        endfunction

        function void host_read(int address, output logic [63:0] data, output logic [1:0] status,
                                output bit either, output int generation_id, output bit answered);
            decoded_t decoded;
            decoded = rs_code::decode(code[address]);
            data = decoded.codeword[63:0];
            status = decoded.status;
            either = scrub_seen[address] && decoded.status == STATUS_CORRECTED;
            generation_id = generation[address];
            answered = !dropping;
        endfunction

        // BIST leaves the all-zero codeword in every word
        function void bist(int generation_id);
            for (int address = 0; address < WORDS; address++) begin
                close_generation(address, 0);
                code[address] = '0;
                generation[address] = generation_id;
                scrub_seen[address] = scrub_enabled;
            end
        endfunction
    endclass

    // What the host expects of one read, in every world
    class expected_response;
        logic [10:0] address;
        int index;
        logic [63:0] data[$];
        logic [1:0] status[$];
        bit either[$];
        bit answered[$];
        int generation[$];

        function void add_world(memory_world world);
            logic [63:0] world_data;
            logic [1:0] world_status;
            bit world_either;
            int world_generation;
            bit world_answered;
            world.host_read(address, world_data, world_status, world_either, world_generation, world_answered);
            data.push_back(world_data);
            status.push_back(world_status);
            either.push_back(world_either);
            generation.push_back(world_generation);
            answered.push_back(world_answered);
        endfunction

        function void extend(int from);
            data.push_back(data[from]);
            status.push_back(status[from]);
            either.push_back(either[from]);
            generation.push_back(generation[from]);
            answered.push_back(answered[from]);
        endfunction
    endclass

    // Registers that do not depend on the memory
    class register_file;
        logic [15:0] ctrl;
        logic [15:0] scrub;
        logic [15:0] scratch;
        logic [6:0] inject_bit0;
        logic [6:0] inject_bit1;
        bit bist_ran;
        bit bist_passed;

        function new();
            reset();
        endfunction

        function void reset();
            ctrl = CTRL_RESET;
            scrub = SCRUB_RESET;
            scratch = 16'h0000;
            inject_bit0 = INJECT_RESET[6:0];
            inject_bit1 = INJECT_RESET[14:8];
            bist_ran = 0;
            bist_passed = 0;
        endfunction

        function void write(int address, logic [15:0] value);
            case (address)
                REG_CTRL: ctrl = value;
                REG_SCRUB: scrub = value;
                REG_SCRATCH: scratch = value;
                REG_INJECT: begin
                    inject_bit0 = value[6:0];
                    inject_bit1 = value[14:8];
                end
                default: ;
            endcase
        endfunction

        function logic [15:0] irq_enables();
            return {11'h000, ctrl[4:1], 1'b0};
        endfunction
    endclass

    // Upset sites. The upset build binds an injector (upset_injector) into
    // the bench, which flips the flip-flops of the requested site and
    // answers. The signoff bench has no injector, so a run that asks for an
    // upset there fails.
    localparam int UPSET_QUEUE = 1;
    localparam int UPSET_SCHEDULER = 2;
    localparam int UPSET_DECODER = 3;
    localparam int UPSET_RX_FRAME = 4;
    localparam int UPSET_CSR_CTRL = 5;
    localparam int UPSET_CORE_RESET = 6;
    localparam int UPSET_LINK_RESET = 7;
    localparam int UPSET_RX_FIFO_RESET = 8;
    localparam int UPSET_TX_FIFO_RESET = 9;
    localparam int UPSET_RX_WRITE_POINTER = 10;
    localparam int UPSET_RX_READ_POINTER = 11;
    localparam int UPSET_RX_POINTER_SYNC = 12;
    localparam int UPSET_TX_WRITE_POINTER = 13;
    localparam int UPSET_TX_READ_POINTER = 14;
    localparam int UPSET_TX_USED = 15;
    localparam int UPSET_RX_CREDIT = 16;
    localparam int UPSET_TX_CREDIT = 17;
    localparam int UPSET_BIST_ENABLE = 18;
    localparam int UPSET_BIST_STATE = 19;
    localparam int UPSET_RX_PARITY = 20;
    localparam int UPSET_TX_PARITY = 21;

    // Sites in the RX_CLK domain, flipped just after an RX_CLK edge
    function automatic bit upset_on_link_clock(int site);
        return site inside {UPSET_RX_FRAME, UPSET_LINK_RESET, UPSET_RX_WRITE_POINTER, UPSET_TX_READ_POINTER,
                            UPSET_RX_CREDIT, UPSET_TX_CREDIT, UPSET_RX_PARITY};
    endfunction

    // Requests to the injector
    int upset_site = 0;
    int upset_copy = 0;
    int upset_bit = 0;
    int upset_requests = 0;
    int upset_answers = 0;
    string upset_place = "";
    bit upset_missed = 0;

    // Synchronizer sites of the chain_skew run. With skew_enable set, the
    // injector makes the chain of copy skew_copy at every site take each
    // change one edge of its own clock after the other two. It counts the
    // changes it delayed and the edges after which that chain's output
    // differed from the other two, and marks the copies that lagged.
    localparam int SKEW_RX_WRITE_CROSSING = 0;
    localparam int SKEW_RX_READ_CROSSING = 1;
    localparam int SKEW_TX_WRITE_CROSSING = 2;
    localparam int SKEW_TX_READ_CROSSING = 3;
    localparam int SKEW_CORE_RESET = 4;
    localparam int SKEW_LINK_RESET = 5;
    localparam int SKEW_RX_WRITE_RESET = 6;
    localparam int SKEW_RX_READ_RESET = 7;
    localparam int SKEW_TX_WRITE_RESET = 8;
    localparam int SKEW_TX_READ_RESET = 9;
    localparam int SKEW_INIT = 10;
    localparam int SKEW_SITES = 11;

    function automatic string skew_site_name(int site);
        case (site)
            SKEW_RX_WRITE_CROSSING: return "u_rx_fifo u_wr_to_rd";
            SKEW_RX_READ_CROSSING: return "u_rx_fifo u_rd_to_wr";
            SKEW_TX_WRITE_CROSSING: return "u_tx_fifo u_wr_to_rd";
            SKEW_TX_READ_CROSSING: return "u_tx_fifo u_rd_to_wr";
            SKEW_CORE_RESET: return "u_clock_reset g_core_reset";
            SKEW_LINK_RESET: return "u_clock_reset g_link_reset";
            SKEW_RX_WRITE_RESET: return "u_rx_fifo u_wr_sync";
            SKEW_RX_READ_RESET: return "u_rx_fifo u_rd_sync";
            SKEW_TX_WRITE_RESET: return "u_tx_fifo u_wr_sync";
            SKEW_TX_READ_RESET: return "u_tx_fifo u_rd_sync";
            default: return "u_link_rx u_init_sync";
        endcase
    endfunction

    bit skew_enable = 0;
    int skew_copy = 0;
    int skew_delayed [SKEW_SITES];
    int skew_apart [SKEW_SITES];
    bit [2:0] skew_lagged [SKEW_SITES];

endpackage
