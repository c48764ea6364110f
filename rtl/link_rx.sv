// Receive link layer, RX_CLK domain
//
// Beats are registered at the pads and assembled into one request word,
// which is pushed into rx_fifo after the last beat of its packet. Credits
// are granted one per cycle while the entries that the FIFO holds and the
// credits that the host still holds add up to less than eight, so the first
// eight follow reset and each later one follows a freed entry. Framing and
// credit state are self-voting registers.
module link_rx (
    input  logic        clk,
    input  logic        rst_n,

    // Pads
    input  logic        rx_valid,
    input  logic [15:0] rx_data,
    output logic        rx_credit,

    // Start-up clear of the three copies, CLK domain
    input  logic        init_done_a,
    input  logic        init_done_b,
    input  logic        init_done_c,

    // Write side of rx_fifo
    output logic        wr_en,
    output logic [83:0] wr_word,
    input  logic [3:0]  wr_used,

    output logic        disagree
);

    localparam logic [2:0] BEAT_HEADER  = 3'd0;
    localparam logic [2:0] BEAT_ADDRESS = 3'd1;
    localparam logic [2:0] BEAT_LAST    = 3'd5;

    // Pad registers
    logic        beat_valid;
    logic        beat_top;
    logic [14:0] beat_low_q;
    logic [15:0] beat_q;
    logic        valid_disagree;

    // RX_VALID and the write bit of a header decide the framing, and an upset
    // in either would shift every later packet, so both are self-voting.
    tmr_reg #(
        .WIDTH(2)
    ) u_valid_reg (
        .clk     (clk),
        .rst_n   (rst_n),
        .d       ({rx_valid, rx_data[15]}),
        .q       ({beat_valid, beat_top}),
        .disagree(valid_disagree)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_low_q <= '0;
        end else begin
            beat_low_q <= rx_data[14:0];
        end
    end

    assign beat_q = {beat_top, beat_low_q};

    // Framing state
    logic       write_q;
    logic [2:0] beat_index_q;
    logic       push_q;
    logic       write_next;
    logic [2:0] beat_index_next;
    logic       push_next;
    logic       frame_disagree;

    tmr_reg #(
        .WIDTH(5)
    ) u_frame_reg (
        .clk     (clk),
        .rst_n   (rst_n),
        .d       ({write_next, beat_index_next, push_next}),
        .q       ({write_q, beat_index_q, push_q}),
        .disagree(frame_disagree)
    );

    always_comb begin
        write_next = write_q;
        beat_index_next = beat_index_q;
        push_next = 1'b0;

        if (beat_valid) begin
            if (beat_index_q == BEAT_HEADER) begin
                write_next = beat_q[15];
                beat_index_next = BEAT_ADDRESS;
            end else if (beat_index_q == BEAT_LAST || (beat_index_q == BEAT_ADDRESS && !write_q)) begin
                beat_index_next = BEAT_HEADER;
                push_next = 1'b1;
            end else begin
                beat_index_next = beat_index_q + 3'd1;
            end
        end
    end

    // Request fields
    logic [7:0]  byte_enable_q;
    logic [10:0] address_q;
    logic [63:0] data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_enable_q <= '0;
            address_q <= '0;
            data_q <= '0;
        end else if (beat_valid) begin
            case (beat_index_q)
                3'd0: byte_enable_q <= beat_q[7:0] & {8{beat_q[15]}};
                3'd1: address_q <= beat_q[10:0];
                3'd2: data_q[15:0] <= beat_q;
                3'd3: data_q[31:16] <= beat_q;
                3'd4: data_q[47:32] <= beat_q;
                default: data_q[63:48] <= beat_q;
            endcase
        end
    end

    // A push lands at the edge that ends its cycle, which is also the
    // earliest edge at which the next packet's header can change write_q and
    // byte_enable_q, so the FIFO still stores the old fields.
    assign wr_en = push_q;
    assign wr_word = {write_q, byte_enable_q, address_q, data_q};

    // Start-up clear, synchronized from each copy
    logic [2:0] init_seen;
    logic       init_done;

    sync_2ff u_init_sync_a (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (init_done_a),
        .q    (init_seen[0])
    );

    sync_2ff u_init_sync_b (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (init_done_b),
        .q    (init_seen[1])
    );

    sync_2ff u_init_sync_c (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (init_done_c),
        .q    (init_seen[2])
    );

    // The chains can take init_done a cycle apart, so their vote counts no
    // disagreement.
    tmr_vote u_init_vote (
        .a       (init_seen[0]),
        .b       (init_seen[1]),
        .c       (init_seen[2]),
        .y       (init_done),
        .disagree()
    );

    // Credits
    logic [3:0] outstanding_q;
    logic       credit_q;
    logic [3:0] outstanding_next;
    logic       credit_next;
    logic [4:0] promised;
    logic       taken;
    logic       credit_disagree;

    tmr_reg #(
        .WIDTH(5)
    ) u_credit_reg (
        .clk     (clk),
        .rst_n   (rst_n),
        .d       ({outstanding_next, credit_next}),
        .q       ({outstanding_q, credit_q}),
        .disagree(credit_disagree)
    );

    // A packet pushed into a full FIFO, or with no credit outstanding, was
    // sent without a credit and returns none.
    assign taken = push_q & ~wr_used[3] & (outstanding_q != 4'd0);
    assign promised = {1'b0, wr_used} + {1'b0, outstanding_q};
    assign credit_next = init_done & (promised < 5'd8);
    assign outstanding_next = outstanding_q + {3'd0, credit_next} - {3'd0, taken};

    assign rx_credit = credit_q;

    assign disagree = valid_disagree | frame_disagree | credit_disagree;

endmodule
