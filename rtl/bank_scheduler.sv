// Bank slots, start-up clear and read tags of one copy.
// Each cycle the queue head may take the traffic slot, and the scrubber takes
// the scrub slot in the other bank group. The issue registers hold what the
// macros see in the next cycle. Tags follow every read through stages 3 to 7,
// where its result feeds the response, the RMW merge, the scrub write-back
// and the event counts.
module bank_scheduler
    import delgany_pkg::*;
(
    input  logic                             clk,
    input  logic                             rst_n,

    input  logic [SCHEDULER_STATE_WIDTH-1:0] state_a,
    input  logic [SCHEDULER_STATE_WIDTH-1:0] state_b,
    input  logic [SCHEDULER_STATE_WIDTH-1:0] state_c,
    output logic [SCHEDULER_STATE_WIDTH-1:0] state_q,

    input  logic                             head_valid,
    input  logic                             head_write,
    input  logic [ADDR_WIDTH-1:0]            head_addr,
    input  logic [7:0]                       head_be,
    input  logic                             head_rmw,
    input  logic                             head_merged,
    input  logic                             head_poison,
    input  logic [CODEWORD_WIDTH-1:0]        head_codeword,
    output logic                             head_retire,
    output logic                             head_rmw_start,
    output logic                             rmw_return,
    output logic [DATA_WIDTH-1:0]            rmw_data,
    output logic                             rmw_uncorrectable,

    input  logic [RESULT_WIDTH-1:0]          north_result,
    input  logic [RESULT_WIDTH-1:0]          south_result,
    output logic [1:0]                       north_select,
    output logic [1:0]                       south_select,

    input  logic [3:0]                       txq_used,
    input  logic                             link_reset,
    input  logic                             scrub_enable,
    input  logic [11:0]                      scrub_interval,
    input  logic                             inject_arm,
    input  logic [6:0]                       inject_bit0,
    input  logic [6:0]                       inject_bit1,
    input  logic                             bist_hold,

    output logic [ISSUE_WIDTH-1:0]           issue_north_q,
    output logic [ISSUE_WIDTH-1:0]           issue_south_q,
    output logic [TAG_WIDTH-1:0]             response_tag_q,
    output logic [1:0]                       event_corrected,
    output logic [1:0]                       event_uncorrectable,
    output logic                             event_scrub_pass,
    output logic                             event_inject_done,
    output logic                             init_done,
    output logic                             idle,
    output logic                             disagree
);

    scheduler_state_t      voted;
    scheduler_state_t      own;
    scheduler_state_t      next;
    logic [10:0]           next_clear_count;
    issue_t                next_issue_north;
    issue_t                next_issue_south;
    traffic_tag_t [7:3]    next_traffic;
    scrub_tag_t [7:3]      next_scrub;
    logic [3:0]            next_in_flight;
    logic [ADDR_WIDTH-1:0] next_scrub_pointer;
    logic [11:0]           next_scrub_wait;
    write_back_t           next_write_back;

    // State vote
    tmr_vote #(
        .WIDTH(SCHEDULER_STATE_WIDTH)
    ) u_vote (
        .a       (state_a),
        .b       (state_b),
        .c       (state_c),
        .y       (voted),
        .disagree(disagree)
    );

    assign own = state_q;

    logic started;

    assign started = voted.clear_count[10];

    // Head requests
    logic head_read;
    logic head_full;
    logic head_partial;

    assign head_read = head_valid & ~head_write;
    assign head_full = head_valid & head_write & (&head_be);
    assign head_partial = head_valid & head_write & ~(&head_be) & ~head_rmw;

    // Read credit
    logic [4:0] claimed;
    logic       credit;

    assign claimed = {1'b0, txq_used} + {1'b0, voted.in_flight};
    assign credit = claimed < 5'(TX_ENTRIES);

    // Traffic slot
    // A merged write completes an access that BIST waits for, so it is
    // granted even while BIST holds the slots.
    logic read_discard;
    logic read_grant;
    logic write_grant;
    logic rmw_grant;
    logic traffic_busy;

    assign read_discard = started & head_read & link_reset;
    assign read_grant = started & head_read & ~link_reset & credit & ~bist_hold;
    assign write_grant = started & head_full & (~bist_hold | head_merged);
    assign rmw_grant = started & head_partial & ~bist_hold;
    assign traffic_busy = read_grant | write_grant | rmw_grant;

    assign head_retire = read_discard | read_grant | write_grant;
    assign head_rmw_start = rmw_grant;

    // Reads completing in stage 7
    traffic_tag_t               done_traffic;
    scrub_tag_t                 done_scrub;
    logic [RESULT_WIDTH-1:0]    traffic_result;
    logic [RESULT_WIDTH-1:0]    scrub_result;
    logic [1:0]                 traffic_status;
    logic [1:0]                 scrub_status;
    logic                       traffic_done;
    logic                       rewind;

    assign done_traffic = voted.traffic[7];
    assign done_scrub = voted.scrub[7];
    assign traffic_result = done_traffic.addr[1] ? south_result : north_result;
    assign scrub_result = done_scrub.addr[1] ? south_result : north_result;
    assign traffic_status = traffic_result[RESULT_WIDTH-1-:2];
    assign scrub_status = scrub_result[RESULT_WIDTH-1-:2];
    assign traffic_done = done_traffic.respond | done_traffic.rmw;

    // A correctable scrub result takes the write-back register, so the scrub
    // reads behind it are discarded and read again after the write-back.
    assign rewind = done_scrub.valid & (scrub_status == STATUS_CORRECTED);

    assign rmw_return = done_traffic.rmw;
    assign rmw_data = traffic_result[DATA_WIDTH-1:0];
    assign rmw_uncorrectable = traffic_status == STATUS_UNCORRECTABLE;

    // Traffic writes that overtake a scrub
    logic [7:3] tag_hit;
    logic       write_back_hit;

    always_comb begin
        for (int stage = 3; stage <= 7; stage++) begin
            tag_hit[stage] = write_grant & (head_addr == voted.scrub[stage].addr);
        end
    end

    assign write_back_hit = write_grant & (head_addr == voted.write_back.addr);

    // Scrub slot
    logic scrub_due;
    logic write_back_go;
    logic scrub_read_go;
    logic scrub_busy;
    logic [ADDR_WIDTH-1:0] scrub_addr;

    assign scrub_due = voted.scrub_wait == 12'd0;
    assign write_back_go = voted.write_back.valid & ~bist_hold
                         & ~(traffic_busy & (head_addr[1] == voted.write_back.addr[1]));
    assign scrub_read_go = started & scrub_enable & scrub_due & ~voted.write_back.valid & ~rewind & ~bist_hold
                         & ~(traffic_busy & (head_addr[1] == voted.scrub_pointer[1]));
    assign scrub_busy = write_back_go | scrub_read_go;
    assign scrub_addr = write_back_go ? voted.write_back.addr : voted.scrub_pointer;

    // Traffic codeword
    logic [CODEWORD_WIDTH-1:0] inject_mask;
    logic [CODEWORD_WIDTH-1:0] traffic_codeword;

    assign inject_mask = (CODEWORD_WIDTH'(1) << inject_bit0) | (CODEWORD_WIDTH'(1) << inject_bit1);
    assign traffic_codeword = head_codeword
                            ^ {{CHECK_WIDTH{head_poison}}, {DATA_WIDTH{1'b0}}}
                            ^ (inject_mask & {CODEWORD_WIDTH{inject_arm}});

    function automatic issue_t issue_word(
        input logic                      valid,
        input logic                      write,
        input logic [ADDR_WIDTH-1:0]     addr,
        input logic [CODEWORD_WIDTH-1:0] codeword
    );
        issue_t word;
        word.men = {valid & addr[0], valid & ~addr[0]};
        word.wen = valid & write;
        word.row = addr[ADDR_WIDTH-1:2] & {ROW_WIDTH{valid}};
        word.codeword = codeword & {CODEWORD_WIDTH{valid & write}};
        return word;
    endfunction

    // Issue registers
    // The start-up clear writes zero to one bank of each group a cycle.
    logic [ROW_WIDTH-1:0] clear_row;

    assign clear_row = voted.clear_count[9:1];

    always_comb begin
        if (!started) begin
            next_clear_count = voted.clear_count + 11'd1;
            next_issue_north = issue_word(1'b1, 1'b1, {clear_row, 1'b0, voted.clear_count[0]}, '0);
            next_issue_south = issue_word(1'b1, 1'b1, {clear_row, 1'b1, voted.clear_count[0]}, '0);
        end else begin
            next_clear_count = voted.clear_count;
            next_issue_north = issue_word(traffic_busy & ~head_addr[1], write_grant, head_addr, traffic_codeword)
                             | issue_word(scrub_busy & ~scrub_addr[1], write_back_go, scrub_addr,
                                          voted.write_back.codeword);
            next_issue_south = issue_word(traffic_busy & head_addr[1], write_grant, head_addr, traffic_codeword)
                             | issue_word(scrub_busy & scrub_addr[1], write_back_go, scrub_addr,
                                          voted.write_back.codeword);
        end
    end

    // Read tags
    // A link reset drops the responses of host reads in flight.
    always_comb begin
        next_traffic[3].respond = read_grant;
        next_traffic[3].rmw = rmw_grant;
        next_traffic[3].addr = head_addr;
        next_scrub[3].valid = scrub_read_go;
        next_scrub[3].cancel = 1'b0;
        next_scrub[3].addr = voted.scrub_pointer;
        for (int stage = 4; stage <= 7; stage++) begin
            next_traffic[stage].respond = voted.traffic[stage-1].respond & ~link_reset;
            next_traffic[stage].rmw = voted.traffic[stage-1].rmw;
            next_traffic[stage].addr = voted.traffic[stage-1].addr;
            next_scrub[stage].valid = voted.scrub[stage-1].valid & ~rewind;
            next_scrub[stage].cancel = voted.scrub[stage-1].cancel | tag_hit[stage-1];
            next_scrub[stage].addr = voted.scrub[stage-1].addr;
        end
    end

    // Host reads in flight
    always_comb begin
        if (link_reset) begin
            next_in_flight = 4'd0;
        end else begin
            next_in_flight = voted.in_flight + 4'(read_grant) - 4'(done_traffic.respond);
        end
    end

    // Scrub pointer and rate
    always_comb begin
        next_scrub_pointer = voted.scrub_pointer;
        if (scrub_read_go) begin
            next_scrub_pointer = voted.scrub_pointer + 11'd1;
        end
        if (rewind) begin
            next_scrub_pointer = done_scrub.addr + 11'd1;
        end
    end

    always_comb begin
        next_scrub_wait = voted.scrub_wait;
        if (scrub_read_go) begin
            next_scrub_wait = scrub_interval;
        end else if (!scrub_due) begin
            next_scrub_wait = voted.scrub_wait - 12'd1;
        end
    end

    // Scrub write-back
    // BIST leaves every word at zero, so it drops a pending write-back.
    always_comb begin
        next_write_back = voted.write_back;
        if (write_back_go | write_back_hit | bist_hold) begin
            next_write_back.valid = 1'b0;
        end
        if (rewind & ~done_scrub.cancel & ~tag_hit[7] & ~bist_hold) begin
            next_write_back.valid = 1'b1;
            next_write_back.addr = done_scrub.addr;
            next_write_back.codeword = scrub_result[CODEWORD_WIDTH-1:0];
        end
    end

    // Own state
    assign next = {next_clear_count, next_issue_north, next_issue_south, next_traffic, next_scrub, next_in_flight,
                   next_scrub_pointer, next_scrub_wait, next_write_back};

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= '0;
        end else begin
            state_q <= next;
        end
    end

    // Decoder bank select for stage 5
    // Each group's decoder takes the bank of its stage-5 read, and neither
    // bank without one, so that the decode stages of an idle group hold zero.
    // Traffic and scrub never meet in one group, so at most one bit of a
    // group is set.
    logic       traffic_stage5;
    logic [3:0] read_stage5;

    assign traffic_stage5 = voted.traffic[5].respond | voted.traffic[5].rmw;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            read_stage5[bank] = (traffic_stage5 & (voted.traffic[5].addr[1:0] == 2'(bank)))
                              | (voted.scrub[5].valid & (voted.scrub[5].addr[1:0] == 2'(bank)));
        end
    end

    assign north_select = read_stage5[1:0];
    assign south_select = read_stage5[3:2];

    // Registered outputs
    assign issue_north_q = own.issue_north;
    assign issue_south_q = own.issue_south;
    assign response_tag_q = {own.traffic[7].respond, own.traffic[7].addr[1], own.traffic[7].addr};
    assign init_done = own.clear_count[10];

    // Events
    assign event_corrected = 2'(traffic_done & (traffic_status == STATUS_CORRECTED))
                           + 2'(done_scrub.valid & (scrub_status == STATUS_CORRECTED));
    assign event_uncorrectable = 2'(traffic_done & (traffic_status == STATUS_UNCORRECTABLE))
                               + 2'(done_scrub.valid & (scrub_status == STATUS_UNCORRECTABLE));
    assign event_scrub_pass = done_scrub.valid & (&done_scrub.addr);
    assign event_inject_done = write_grant & inject_arm;

    // Idle for BIST
    logic in_flight_any;

    always_comb begin
        in_flight_any = 1'b0;
        for (int stage = 4; stage <= 7; stage++) begin
            in_flight_any = in_flight_any | voted.traffic[stage].respond | voted.traffic[stage].rmw
                          | voted.scrub[stage].valid;
        end
    end

    assign idle = ~(|voted.issue_north.men) & ~(|voted.issue_south.men) & ~in_flight_any & ~head_merged;

endmodule
