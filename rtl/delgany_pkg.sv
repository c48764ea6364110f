// Sizes, state layouts and code helpers of the Delgany-MC datapath
package delgany_pkg;

    // Word and codeword
    localparam int ADDR_WIDTH = 11;
    localparam int ROW_WIDTH = 9;
    localparam int DATA_WIDTH = 64;
    localparam int CHECK_WIDTH = 16;
    localparam int CODEWORD_WIDTH = DATA_WIDTH + CHECK_WIDTH;
    localparam int RESULT_WIDTH = CODEWORD_WIDTH + 2;
    localparam int ISSUE_WIDTH = 2 + 1 + ROW_WIDTH + CODEWORD_WIDTH;
    localparam int TAG_WIDTH = 2 + ADDR_WIDTH;

    // Response status
    localparam logic [1:0] STATUS_CORRECTED = 2'b01;
    localparam logic [1:0] STATUS_UNCORRECTABLE = 2'b10;

    // Transmit FIFO entries that a host read may claim
    localparam int TX_ENTRIES = 8;

    // Queue entry
    typedef struct packed {
        logic                  valid;
        logic                  write;
        logic [ADDR_WIDTH-1:0] addr;
        logic [7:0]            be;
        logic [DATA_WIDTH-1:0] data;
    } queue_entry_t;

    // Head flags follow the entries: rmw, merged and poison.
    function automatic int queue_state_width(input int depth);
        return depth * $bits(queue_entry_t) + 3;
    endfunction

    // Issue register of one bank group; men[0] is the lower bank
    typedef struct packed {
        logic [1:0]                men;
        logic                      wen;
        logic [ROW_WIDTH-1:0]      row;
        logic [CODEWORD_WIDTH-1:0] codeword;
    } issue_t;

    // Read tags of stages 3 to 7
    typedef struct packed {
        logic                  respond;
        logic                  rmw;
        logic [ADDR_WIDTH-1:0] addr;
    } traffic_tag_t;

    typedef struct packed {
        logic                  valid;
        logic                  cancel;
        logic [ADDR_WIDTH-1:0] addr;
    } scrub_tag_t;

    typedef struct packed {
        logic                      valid;
        logic [ADDR_WIDTH-1:0]     addr;
        logic [CODEWORD_WIDTH-1:0] codeword;
    } write_back_t;

    // Scheduler state; clear_count[10] is init done
    typedef struct packed {
        logic [10:0]             clear_count;
        issue_t                  issue_north;
        issue_t                  issue_south;
        traffic_tag_t [7:3]      traffic;
        scrub_tag_t [7:3]        scrub;
        logic [3:0]              in_flight;
        logic [ADDR_WIDTH-1:0]   scrub_pointer;
        logic [11:0]             scrub_wait;
        write_back_t             write_back;
    } scheduler_state_t;

    localparam int SCHEDULER_STATE_WIDTH = $bits(scheduler_state_t);

    // Decoder state: these stages, then the result on top
    typedef struct packed {
        logic [15:0]               syndrome;
        logic [CODEWORD_WIDTH-1:0] selected;
        logic [CODEWORD_WIDTH-1:0] capture_high;
        logic [CODEWORD_WIDTH-1:0] capture_low;
    } decoder_stages_t;

    localparam int DECODER_RESULT_LSB = $bits(decoder_stages_t);
    localparam int DECODER_STATE_WIDTH = DECODER_RESULT_LSB + RESULT_WIDTH;

    // Copy state: queue, scheduler and south decoder from the bottom up
    function automatic int copy_state_width(input int depth);
        return queue_state_width(depth) + SCHEDULER_STATE_WIDTH + DECODER_STATE_WIDTH;
    endfunction

    // Byte lanes to bit mask
    function automatic logic [DATA_WIDTH-1:0] lane_mask(input logic [7:0] be);
        logic [DATA_WIDTH-1:0] mask;
        for (int lane = 0; lane < 8; lane++) begin
            mask[8*lane+:8] = {8{be[lane]}};
        end
        return mask;
    endfunction

    // GF(16), x^4 + x + 1, alpha = 2
    function automatic logic [3:0] gf_times_alpha(input logic [3:0] x);
        return {x[2:0], 1'b0} ^ {2'b00, x[3], x[3]};
    endfunction

    function automatic logic [3:0] gf_multiply(input logic [3:0] a, input logic [3:0] b);
        logic [3:0] product;
        logic [3:0] term;
        product = 4'd0;
        term = a;
        for (int k = 0; k < 4; k++) begin
            product = product ^ (term & {4{b[k]}});
            term = gf_times_alpha(term);
        end
        return product;
    endfunction

    function automatic logic [3:0] gf_alpha_power(input int power);
        logic [3:0] x;
        x = 4'd1;
        for (int k = 0; k < power; k++) begin
            x = gf_times_alpha(x);
        end
        return x;
    endfunction

    // x^n mod g(x) as {coefficient of x^1, coefficient of x^0}, with
    // g(x) = x^2 + alpha^4 x + alpha
    function automatic logic [7:0] x_power_remainder(input int power);
        logic [3:0] high;
        logic [3:0] low;
        logic [3:0] carry;
        high = 4'd0;
        low = 4'd1;
        for (int k = 0; k < power; k++) begin
            carry = high;
            high = gf_multiply(carry, gf_alpha_power(4)) ^ low;
            low = gf_multiply(carry, gf_alpha_power(1));
        end
        return {high, low};
    endfunction

    // Codeword bit of the lowest bit of symbol `position` of code `code`.
    // Positions 0 and 1 are r0 and r1, position i+2 is data symbol i.
    function automatic int symbol_lsb(input int code, input int position);
        if (position < 2) begin
            return DATA_WIDTH + 8 * code + 4 * position;
        end
        return 4 * (2 * (position - 2) + code);
    endfunction

    // Data bits that feed check bit `check_bit`
    function automatic logic [DATA_WIDTH-1:0] check_mask(input int check_bit);
        logic [DATA_WIDTH-1:0] mask;
        logic [7:0]            remainder;
        logic [3:0]            coefficient;
        logic [3:0]            term;
        int                    code;
        int                    position;
        code = check_bit / 8;
        position = (check_bit % 8) / 4;
        mask = '0;
        for (int symbol = 0; symbol < 8; symbol++) begin
            remainder = x_power_remainder(symbol + 2);
            coefficient = position == 1 ? remainder[7:4] : remainder[3:0];
            for (int k = 0; k < 4; k++) begin
                term = gf_multiply(coefficient, gf_alpha_power(k));
                mask[symbol_lsb(code, symbol + 2) + k] = term[check_bit % 4];
            end
        end
        return mask;
    endfunction

    // Codeword bits that feed syndrome bit `syndrome_bit`: bits 3:0 S0 and
    // 7:4 S1 of code 0, bits 11:8 S0 and 15:12 S1 of code 1
    function automatic logic [CODEWORD_WIDTH-1:0] syndrome_mask(input int syndrome_bit);
        logic [CODEWORD_WIDTH-1:0] mask;
        logic [3:0]                term;
        int                        code;
        int                        weight;
        code = syndrome_bit / 8;
        weight = (syndrome_bit % 8) / 4;
        mask = '0;
        for (int position = 0; position < 10; position++) begin
            for (int k = 0; k < 4; k++) begin
                term = gf_alpha_power(weight * position + k);
                mask[symbol_lsb(code, position) + k] = term[syndrome_bit % 4];
            end
        end
        return mask;
    endfunction

endpackage
