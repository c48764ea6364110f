// Capture, syndromes and single-nibble correction for one bank group.
// Both banks of the group are captured at the end of stage 4 straight from
// the macros, since their clock-to-output leaves no room for logic. Stage 5
// picks the bank of the group's read, or neither, and computes S0 and S1 of
// both codes, and stage 6 corrects at most one symbol per code and loads the
// result. COPY has no function and only keeps the three copies apart in
// synthesis.
module rs_decoder
    import delgany_pkg::*;
#(
    parameter int COPY = 0
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           test_mode,

    input  logic [DECODER_STATE_WIDTH-1:0] state_a,
    input  logic [DECODER_STATE_WIDTH-1:0] state_b,
    input  logic [DECODER_STATE_WIDTH-1:0] state_c,
    output logic [DECODER_STATE_WIDTH-1:0] state_q,

    input  logic [CODEWORD_WIDTH-1:0]      dout_low,
    input  logic [CODEWORD_WIDTH-1:0]      dout_high,
    input  logic [CODEWORD_WIDTH-1:0]      din_group,
    input  logic [1:0]                     select,
    input  logic                           bist_captured,
    input  logic                           bist_expect,

    output logic [RESULT_WIDTH-1:0]        result_q,
    output logic [3:0]                     mismatch,
    output logic                           disagree
);

    // State vote
    // The result is voted by its consumers, so only the stages that this
    // unit reads go through its own voters.
    decoder_stages_t stages_a;
    decoder_stages_t stages_b;
    decoder_stages_t stages_c;
    decoder_stages_t voted;

    assign stages_a = state_a[DECODER_RESULT_LSB-1:0];
    assign stages_b = state_b[DECODER_RESULT_LSB-1:0];
    assign stages_c = state_c[DECODER_RESULT_LSB-1:0];

    logic [CODEWORD_WIDTH-1:0]    low_voted;
    logic [CODEWORD_WIDTH-1:0]    high_voted;
    logic [CODEWORD_WIDTH+16-1:0] decode_voted;
    logic                         low_disagree;
    logic                         high_disagree;
    logic                         decode_disagree;

    tmr_vote #(
        .WIDTH(CODEWORD_WIDTH)
    ) u_low_vote (
        .a       (stages_a.capture_low),
        .b       (stages_b.capture_low),
        .c       (stages_c.capture_low),
        .y       (low_voted),
        .disagree(low_disagree)
    );

    tmr_vote #(
        .WIDTH(CODEWORD_WIDTH)
    ) u_high_vote (
        .a       (stages_a.capture_high),
        .b       (stages_b.capture_high),
        .c       (stages_c.capture_high),
        .y       (high_voted),
        .disagree(high_disagree)
    );

    tmr_vote #(
        .WIDTH(CODEWORD_WIDTH + 16)
    ) u_decode_vote (
        .a       ({stages_a.syndrome, stages_a.selected}),
        .b       ({stages_b.syndrome, stages_b.selected}),
        .c       ({stages_c.syndrome, stages_c.selected}),
        .y       (decode_voted),
        .disagree(decode_disagree)
    );

    assign voted = {decode_voted, high_voted, low_voted};

    // A capture register is compared only in the cycle it holds a read,
    // because an idle capture holds macro outputs that nothing uses, and in
    // simulation these are unknown until the bank is first read. The later
    // stages load zero while idle and are compared in every cycle.
    logic low_live;
    logic high_live;

    assign low_live = select[0] | bist_captured;
    assign high_live = select[1] | bist_captured;
    assign disagree = (low_disagree & low_live) | (high_disagree & high_live) | decode_disagree;

    // Stage 4 capture, through the scan bypass only
    logic [CODEWORD_WIDTH-1:0] capture_low;
    logic [CODEWORD_WIDTH-1:0] capture_high;

    assign capture_low = test_mode ? din_group : dout_low;
    assign capture_high = test_mode ? din_group : dout_high;

    // BIST compare
    assign mismatch[0] = |(voted.capture_low[DATA_WIDTH-1:0] ^ {DATA_WIDTH{bist_expect}});
    assign mismatch[1] = |(voted.capture_low[CODEWORD_WIDTH-1:DATA_WIDTH] ^ {CHECK_WIDTH{bist_expect}});
    assign mismatch[2] = |(voted.capture_high[DATA_WIDTH-1:0] ^ {DATA_WIDTH{bist_expect}});
    assign mismatch[3] = |(voted.capture_high[CODEWORD_WIDTH-1:DATA_WIDTH] ^ {CHECK_WIDTH{bist_expect}});

    // Stage 5 bank select and syndromes
    logic [CODEWORD_WIDTH-1:0] selected;
    logic [15:0]               syndrome;

    assign selected = ({CODEWORD_WIDTH{select[1]}} & voted.capture_high)
                    | ({CODEWORD_WIDTH{select[0]}} & voted.capture_low);

    for (genvar syndrome_bit = 0; syndrome_bit < 16; syndrome_bit++) begin : g_syndrome
        localparam logic [CODEWORD_WIDTH-1:0] MASK = syndrome_mask(syndrome_bit);

        assign syndrome[syndrome_bit] = ^(selected & MASK);
    end

    // Stage 6 location and correction
    // S1 = S0 * alpha^p marks symbol p. Adding S0 there corrects it, and
    // leaves the symbols of an uncorrectable code as stored, because no
    // position matches when S0 or S1 alone is zero or p is above 9.
    logic [1:0] clean;
    logic [1:0] corrected;
    logic [1:0] uncorrectable;
    logic [CODEWORD_WIDTH-1:0] correction;
    logic [RESULT_WIDTH-1:0]   result;

    for (genvar code = 0; code < 2; code++) begin : g_code
        logic [3:0] s0;
        logic [3:0] s1;
        logic [9:0] hit;

        assign s0 = voted.syndrome[8*code+:4];
        assign s1 = voted.syndrome[8*code+4+:4];

        for (genvar position = 0; position < 10; position++) begin : g_position
            localparam logic [3:0] WEIGHT = gf_alpha_power(position);
            localparam int LSB = symbol_lsb(code, position);

            assign hit[position] = s1 == gf_multiply(s0, WEIGHT);
            assign correction[LSB+:4] = s0 & {4{hit[position]}};
        end

        assign clean[code] = (s0 == 4'd0) & (s1 == 4'd0);
        assign corrected[code] = (s0 != 4'd0) & (|hit);
        assign uncorrectable[code] = ~clean[code] & ~corrected[code];
    end

    assign result[RESULT_WIDTH-1] = |uncorrectable;
    assign result[RESULT_WIDTH-2] = ~(|uncorrectable) & (|corrected);
    assign result[CODEWORD_WIDTH-1:0] = voted.selected ^ correction;

    // Own state
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= '0;
        end else begin
            state_q <= {result, syndrome, selected, capture_high, capture_low};
        end
    end

    assign result_q = state_q[DECODER_STATE_WIDTH-1-:RESULT_WIDTH];

endmodule
