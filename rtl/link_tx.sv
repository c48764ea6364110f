// Transmit link layer, RX_CLK domain
//
// A response is sent from the head of tx_fifo in five back-to-back beats and
// popped with its last beat, so the next response can start in the following
// cycle. Each response spends one host credit. The beat counter, TX_VALID and
// the credit count are self-voting registers, and the beats leave from
// RX_CLK flip-flops so that the host samples them on TX_CLK rising.
module link_tx (
    input  logic        clk,
    input  logic        rst_n,

    // Read side of tx_fifo
    input  logic        rd_valid,
    input  logic [76:0] rd_word,
    output logic        pop,
    input  logic        parity_error,

    // Pads
    output logic        tx_valid,
    output logic [15:0] tx_data,
    input  logic        tx_credit,

    // To csr, toggles once per parity error
    output logic        parity_toggle,

    output logic        disagree
);

    localparam logic [2:0] BEAT_HEADER = 3'd0;
    localparam logic [2:0] BEAT_LAST   = 3'd4;
    localparam logic [4:0] CREDIT_MAX  = 5'd31;

    // Credit pad register
    logic grant;
    logic grant_disagree;

    tmr_reg u_grant_reg (
        .clk     (clk),
        .rst_n   (rst_n),
        .d       (tx_credit),
        .q       (grant),
        .disagree(grant_disagree)
    );

    // Sequencing state
    logic [2:0] beat_index_q;
    logic       valid_q;
    logic [4:0] credits_q;
    logic [2:0] beat_index_next;
    logic       valid_next;
    logic [4:0] credits_next;
    logic       start;
    logic       state_disagree;

    tmr_reg #(
        .WIDTH(9)
    ) u_state_reg (
        .clk     (clk),
        .rst_n   (rst_n),
        .d       ({beat_index_next, valid_next, credits_next}),
        .q       ({beat_index_q, valid_q, credits_q}),
        .disagree(state_disagree)
    );

    assign start = (beat_index_q == BEAT_HEADER) & rd_valid & (credits_q != 5'd0);
    assign pop = beat_index_q == BEAT_LAST;

    always_comb begin
        beat_index_next = beat_index_q;
        valid_next = 1'b1;

        if (beat_index_q == BEAT_LAST) begin
            beat_index_next = BEAT_HEADER;
        end else if (beat_index_q != BEAT_HEADER || start) begin
            beat_index_next = beat_index_q + 3'd1;
        end else begin
            valid_next = 1'b0;
        end
    end

    // The host never grants more than 31, so the count saturates there.
    always_comb begin
        credits_next = credits_q;

        if (grant && !start && credits_q != CREDIT_MAX) begin
            credits_next = credits_q + 5'd1;
        end else if (start && !grant) begin
            credits_next = credits_q - 5'd1;
        end
    end

    // Beat data
    logic [15:0] data_q;
    logic [15:0] data_next;

    always_comb begin
        data_next = '0;

        if (valid_next) begin
            case (beat_index_q)
                3'd0: data_next = {rd_word[76:75], 3'b000, rd_word[74:64]};
                3'd1: data_next = rd_word[15:0];
                3'd2: data_next = rd_word[31:16];
                3'd3: data_next = rd_word[47:32];
                default: data_next = rd_word[63:48];
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_q <= '0;
        end else begin
            data_q <= data_next;
        end
    end

    assign tx_valid = valid_q;
    assign tx_data = data_q;

    // Parity toggle
    logic parity_toggle_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_toggle_q <= 1'b0;
        end else if (parity_error) begin
            parity_toggle_q <= ~parity_toggle_q;
        end
    end

    assign parity_toggle = parity_toggle_q;

    assign disagree = grant_disagree | state_disagree;

endmodule
