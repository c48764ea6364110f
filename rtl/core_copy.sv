// One copy of the triplicated front end and the south decoder.
// COPY has no function. It makes each copy a module of its own, so that
// hierarchical synthesis keeps the three copies' logic apart.
module core_copy
    import delgany_pkg::*;
#(
    parameter int QUEUE_DEPTH = 8,
    parameter int COPY = 0
) (
    input  logic                                     clk,
    input  logic                                     rst_n,
    input  logic                                     test_mode,

    input  logic [copy_state_width(QUEUE_DEPTH)-1:0] state_a,
    input  logic [copy_state_width(QUEUE_DEPTH)-1:0] state_b,
    input  logic [copy_state_width(QUEUE_DEPTH)-1:0] state_c,
    output logic [copy_state_width(QUEUE_DEPTH)-1:0] state_q,

    input  logic                                     rxq_valid,
    input  logic                                     rxq_write,
    input  logic [7:0]                               rxq_be,
    input  logic [ADDR_WIDTH-1:0]                    rxq_addr,
    input  logic [DATA_WIDTH-1:0]                    rxq_data,
    output logic                                     rxq_pop,

    input  logic [3:0]                               txq_used,
    input  logic                                     link_reset,
    input  logic                                     scrub_enable,
    input  logic [11:0]                              scrub_interval,
    input  logic                                     inject_arm,
    input  logic [6:0]                               inject_bit0,
    input  logic [6:0]                               inject_bit1,
    input  logic                                     bist_hold,
    input  logic                                     bist_captured,
    input  logic                                     bist_expect,

    input  logic [RESULT_WIDTH-1:0]                  north_result_a,
    input  logic [RESULT_WIDTH-1:0]                  north_result_b,
    input  logic [RESULT_WIDTH-1:0]                  north_result_c,
    output logic [1:0]                               north_select,

    output logic [ISSUE_WIDTH-1:0]                   issue_north_q,
    output logic [ISSUE_WIDTH-1:0]                   issue_south_q,

    input  logic [CODEWORD_WIDTH-1:0]                dout_bank2,
    input  logic [CODEWORD_WIDTH-1:0]                dout_bank3,
    input  logic [CODEWORD_WIDTH-1:0]                din_south,
    output logic [RESULT_WIDTH-1:0]                  south_result_q,
    output logic [3:0]                               south_mismatch,

    output logic [TAG_WIDTH-1:0]                     response_tag_q,
    output logic [1:0]                               event_corrected,
    output logic [1:0]                               event_uncorrectable,
    output logic                                     event_scrub_pass,
    output logic                                     event_inject_done,
    output logic                                     init_done,
    output logic                                     idle,

    output logic                                     disagree_queue,
    output logic                                     disagree_sched,
    output logic                                     disagree_decode
);

    // State slices
    localparam int QUEUE_WIDTH = queue_state_width(QUEUE_DEPTH);
    localparam int SCHEDULER_LSB = QUEUE_WIDTH;
    localparam int DECODER_LSB = SCHEDULER_LSB + SCHEDULER_STATE_WIDTH;
    localparam int RESULT_LSB = DECODER_LSB + DECODER_RESULT_LSB;

    logic [QUEUE_WIDTH-1:0]           queue_state_q;
    logic [SCHEDULER_STATE_WIDTH-1:0] scheduler_state_q;
    logic [DECODER_STATE_WIDTH-1:0]   decoder_state_q;

    assign state_q = {decoder_state_q, scheduler_state_q, queue_state_q};

    // Queue head and its codeword
    logic                   head_valid;
    logic                   head_write;
    logic [ADDR_WIDTH-1:0]  head_addr;
    logic [7:0]             head_be;
    logic [DATA_WIDTH-1:0]  head_data;
    logic                   head_rmw;
    logic                   head_merged;
    logic                   head_poison;
    logic [CHECK_WIDTH-1:0] head_check;
    logic                   head_retire;
    logic                   head_rmw_start;
    logic                   rmw_return;
    logic [DATA_WIDTH-1:0]  rmw_data;
    logic                   rmw_uncorrectable;

    merge_queue #(
        .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_queue (
        .clk              (clk),
        .rst_n            (rst_n),
        .state_a          (state_a[QUEUE_WIDTH-1:0]),
        .state_b          (state_b[QUEUE_WIDTH-1:0]),
        .state_c          (state_c[QUEUE_WIDTH-1:0]),
        .state_q          (queue_state_q),
        .rxq_valid        (rxq_valid),
        .rxq_write        (rxq_write),
        .rxq_be           (rxq_be),
        .rxq_addr         (rxq_addr),
        .rxq_data         (rxq_data),
        .rxq_pop          (rxq_pop),
        .head_valid       (head_valid),
        .head_write       (head_write),
        .head_addr        (head_addr),
        .head_be          (head_be),
        .head_data        (head_data),
        .head_rmw         (head_rmw),
        .head_merged      (head_merged),
        .head_poison      (head_poison),
        .head_retire      (head_retire),
        .head_rmw_start   (head_rmw_start),
        .rmw_return       (rmw_return),
        .rmw_data         (rmw_data),
        .rmw_uncorrectable(rmw_uncorrectable),
        .disagree         (disagree_queue)
    );

    rs_encoder u_encoder (
        .data (head_data),
        .check(head_check)
    );

    // Decoder results
    logic [RESULT_WIDTH-1:0] north_result;
    logic [RESULT_WIDTH-1:0] south_result;
    logic                    north_result_disagree;
    logic                    south_result_disagree;

    tmr_vote #(
        .WIDTH(RESULT_WIDTH)
    ) u_north_result_vote (
        .a       (north_result_a),
        .b       (north_result_b),
        .c       (north_result_c),
        .y       (north_result),
        .disagree(north_result_disagree)
    );

    tmr_vote #(
        .WIDTH(RESULT_WIDTH)
    ) u_south_result_vote (
        .a       (state_a[RESULT_LSB+:RESULT_WIDTH]),
        .b       (state_b[RESULT_LSB+:RESULT_WIDTH]),
        .c       (state_c[RESULT_LSB+:RESULT_WIDTH]),
        .y       (south_result),
        .disagree(south_result_disagree)
    );

    logic [1:0] south_select;

    bank_scheduler u_scheduler (
        .clk                (clk),
        .rst_n              (rst_n),
        .state_a            (state_a[SCHEDULER_LSB+:SCHEDULER_STATE_WIDTH]),
        .state_b            (state_b[SCHEDULER_LSB+:SCHEDULER_STATE_WIDTH]),
        .state_c            (state_c[SCHEDULER_LSB+:SCHEDULER_STATE_WIDTH]),
        .state_q            (scheduler_state_q),
        .head_valid         (head_valid),
        .head_write         (head_write),
        .head_addr          (head_addr),
        .head_be            (head_be),
        .head_rmw           (head_rmw),
        .head_merged        (head_merged),
        .head_poison        (head_poison),
        .head_codeword      ({head_check, head_data}),
        .head_retire        (head_retire),
        .head_rmw_start     (head_rmw_start),
        .rmw_return         (rmw_return),
        .rmw_data           (rmw_data),
        .rmw_uncorrectable  (rmw_uncorrectable),
        .north_result       (north_result),
        .south_result       (south_result),
        .north_select       (north_select),
        .south_select       (south_select),
        .txq_used           (txq_used),
        .link_reset         (link_reset),
        .scrub_enable       (scrub_enable),
        .scrub_interval     (scrub_interval),
        .inject_arm         (inject_arm),
        .inject_bit0        (inject_bit0),
        .inject_bit1        (inject_bit1),
        .bist_hold          (bist_hold),
        .issue_north_q      (issue_north_q),
        .issue_south_q      (issue_south_q),
        .response_tag_q     (response_tag_q),
        .event_corrected    (event_corrected),
        .event_uncorrectable(event_uncorrectable),
        .event_scrub_pass   (event_scrub_pass),
        .event_inject_done  (event_inject_done),
        .init_done          (init_done),
        .idle               (idle),
        .disagree           (disagree_sched)
    );

    logic decoder_disagree;

    rs_decoder #(
        .COPY(COPY)
    ) u_decode_south (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .state_a      (state_a[DECODER_LSB+:DECODER_STATE_WIDTH]),
        .state_b      (state_b[DECODER_LSB+:DECODER_STATE_WIDTH]),
        .state_c      (state_c[DECODER_LSB+:DECODER_STATE_WIDTH]),
        .state_q      (decoder_state_q),
        .dout_low     (dout_bank2),
        .dout_high    (dout_bank3),
        .din_group    (din_south),
        .select       (south_select),
        .bist_captured(bist_captured),
        .bist_expect  (bist_expect),
        .result_q     (south_result_q),
        .mismatch     (south_mismatch),
        .disagree     (decoder_disagree)
    );

    assign disagree_decode = decoder_disagree | north_result_disagree | south_result_disagree;

endmodule
