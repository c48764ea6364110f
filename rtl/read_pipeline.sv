// Stage 7: voted tag and result into tx_fifo
module read_pipeline
    import delgany_pkg::*;
(
    input  logic                    clk,
    input  logic                    rst_n,

    input  logic [TAG_WIDTH-1:0]    tag_a,
    input  logic [TAG_WIDTH-1:0]    tag_b,
    input  logic [TAG_WIDTH-1:0]    tag_c,
    input  logic [RESULT_WIDTH-1:0] north_result_a,
    input  logic [RESULT_WIDTH-1:0] north_result_b,
    input  logic [RESULT_WIDTH-1:0] north_result_c,
    input  logic [RESULT_WIDTH-1:0] south_result_a,
    input  logic [RESULT_WIDTH-1:0] south_result_b,
    input  logic [RESULT_WIDTH-1:0] south_result_c,

    output logic                    txq_push,
    output logic [76:0]             txq_word,
    output logic                    disagree
);

    logic [TAG_WIDTH-1:0]    tag;
    logic [RESULT_WIDTH-1:0] north_result;
    logic [RESULT_WIDTH-1:0] south_result;
    logic [RESULT_WIDTH-1:0] result;
    logic                    tag_disagree;
    logic                    north_disagree;
    logic                    south_disagree;

    // Votes
    tmr_vote #(
        .WIDTH(TAG_WIDTH)
    ) u_tag_vote (
        .a       (tag_a),
        .b       (tag_b),
        .c       (tag_c),
        .y       (tag),
        .disagree(tag_disagree)
    );

    tmr_vote #(
        .WIDTH(RESULT_WIDTH)
    ) u_north_vote (
        .a       (north_result_a),
        .b       (north_result_b),
        .c       (north_result_c),
        .y       (north_result),
        .disagree(north_disagree)
    );

    tmr_vote #(
        .WIDTH(RESULT_WIDTH)
    ) u_south_vote (
        .a       (south_result_a),
        .b       (south_result_b),
        .c       (south_result_c),
        .y       (south_result),
        .disagree(south_disagree)
    );

    assign disagree = tag_disagree | north_disagree | south_disagree;

    // Response
    // The tag is {respond, group, addr}; group 1 is the south decoder.
    assign result = tag[TAG_WIDTH-2] ? south_result : north_result;
    assign txq_push = tag[TAG_WIDTH-1];
    assign txq_word = {result[RESULT_WIDTH-1-:2], tag[ADDR_WIDTH-1:0], result[DATA_WIDTH-1:0]};

endmodule
