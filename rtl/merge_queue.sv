// In-order request queue of one copy, oldest entry at position 0.
// A write from rx_fifo merges its byte lanes into the youngest entry of its
// word when that entry is a write behind the head, and otherwise every
// request takes the first free entry. Only the head is offered to the
// scheduler, and the entries move down by one when it retires. A partial
// write at the head holds the RMW flags from its read grant to its merged
// write.
module merge_queue
    import delgany_pkg::*;
#(
    parameter int QUEUE_DEPTH = 8
) (
    input  logic                                      clk,
    input  logic                                      rst_n,

    input  logic [queue_state_width(QUEUE_DEPTH)-1:0] state_a,
    input  logic [queue_state_width(QUEUE_DEPTH)-1:0] state_b,
    input  logic [queue_state_width(QUEUE_DEPTH)-1:0] state_c,
    output logic [queue_state_width(QUEUE_DEPTH)-1:0] state_q,

    input  logic                                      rxq_valid,
    input  logic                                      rxq_write,
    input  logic [7:0]                                rxq_be,
    input  logic [ADDR_WIDTH-1:0]                     rxq_addr,
    input  logic [DATA_WIDTH-1:0]                     rxq_data,
    output logic                                      rxq_pop,

    output logic                                      head_valid,
    output logic                                      head_write,
    output logic [ADDR_WIDTH-1:0]                     head_addr,
    output logic [7:0]                                head_be,
    output logic [DATA_WIDTH-1:0]                     head_data,
    output logic                                      head_rmw,
    output logic                                      head_merged,
    output logic                                      head_poison,

    input  logic                                      head_retire,
    input  logic                                      head_rmw_start,
    input  logic                                      rmw_return,
    input  logic [DATA_WIDTH-1:0]                     rmw_data,
    input  logic                                      rmw_uncorrectable,

    output logic                                      disagree
);

    typedef struct packed {
        logic                           poison;
        logic                           merged;
        logic                           rmw;
        queue_entry_t [QUEUE_DEPTH-1:0] entry;
    } queue_state_t;

    queue_state_t                   voted;
    queue_entry_t [QUEUE_DEPTH-1:0] next_entry;
    logic                           next_rmw;
    logic                           next_merged;
    logic                           next_poison;

    // State vote
    tmr_vote #(
        .WIDTH($bits(queue_state_t))
    ) u_vote (
        .a       (state_a),
        .b       (state_b),
        .c       (state_c),
        .y       (voted),
        .disagree(disagree)
    );

    // Head
    assign head_valid = voted.entry[0].valid;
    assign head_write = voted.entry[0].write;
    assign head_addr = voted.entry[0].addr;
    assign head_be = voted.entry[0].be;
    assign head_data = voted.entry[0].data;
    assign head_rmw = voted.rmw;
    assign head_merged = voted.merged;
    assign head_poison = voted.poison;

    // Merge target
    // A younger entry of the same word, read or write, hides every older
    // one, so a write never merges across a read of its word. The head never
    // takes a merge. Outside a BIST hold it is granted in every cycle in
    // which its lanes are open, and keeping it out keeps the grant off the
    // merge path.
    logic [QUEUE_DEPTH-1:0] match;
    logic [QUEUE_DEPTH-1:0] younger_match;
    logic [QUEUE_DEPTH-1:0] target;
    logic                   merge;
    logic                   append;

    always_comb begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            match[i] = voted.entry[i].valid & (voted.entry[i].addr == rxq_addr);
        end
    end

    always_comb begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            younger_match[i] = |(match >> (i + 1));
        end
    end

    always_comb begin
        target[0] = 1'b0;
        for (int i = 1; i < QUEUE_DEPTH; i++) begin
            target[i] = match[i] & ~younger_match[i] & voted.entry[i].write;
        end
    end

    assign rxq_pop = rxq_valid & ~voted.entry[QUEUE_DEPTH-1].valid;
    assign merge = rxq_pop & rxq_write & (|target);
    assign append = rxq_pop & ~merge;

    // Candidates
    // Candidate j is entry j after this cycle's merge or append. A retiring
    // head moves every candidate down by one, so the grant drives only the
    // last mux. A full queue takes no request, so candidate QUEUE_DEPTH is
    // always empty.
    queue_entry_t                 request;
    logic [DATA_WIDTH-1:0]        request_lanes;
    logic [DATA_WIDTH-1:0]        head_lanes;
    logic [QUEUE_DEPTH-1:0]       first_free;
    queue_entry_t [QUEUE_DEPTH:0] candidate;

    assign request.valid = 1'b1;
    assign request.write = rxq_write;
    assign request.addr = rxq_addr;
    assign request.be = rxq_be;
    assign request.data = rxq_data;

    assign request_lanes = lane_mask(rxq_be);
    assign head_lanes = lane_mask(voted.entry[0].be);

    always_comb begin
        first_free[0] = ~voted.entry[0].valid;
        for (int i = 1; i < QUEUE_DEPTH; i++) begin
            first_free[i] = ~voted.entry[i].valid & voted.entry[i-1].valid;
        end
    end

    always_comb begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            candidate[i] = voted.entry[i];
            if (merge & target[i]) begin
                candidate[i].data = (voted.entry[i].data & ~request_lanes) | (rxq_data & request_lanes);
                candidate[i].be = voted.entry[i].be | rxq_be;
            end
            if (append & first_free[i]) begin
                candidate[i] = request;
            end
        end
        candidate[QUEUE_DEPTH] = '0;

        // The read of a partial write returns and fills the closed lanes.
        if (rmw_return) begin
            candidate[0].data = (voted.entry[0].data & head_lanes) | (rmw_data & ~head_lanes);
            candidate[0].be = 8'hFF;
        end
    end

    always_comb begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            next_entry[i] = head_retire ? candidate[i+1] : candidate[i];
        end
    end

    // Head flags
    always_comb begin
        next_rmw = voted.rmw;
        next_merged = voted.merged;
        next_poison = voted.poison;
        if (head_rmw_start) begin
            next_rmw = 1'b1;
        end
        if (rmw_return) begin
            next_rmw = 1'b0;
            next_merged = 1'b1;
            next_poison = rmw_uncorrectable;
        end
        if (head_retire) begin
            next_merged = 1'b0;
            next_poison = 1'b0;
        end
    end

    // Own state
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= '0;
        end else begin
            state_q <= {next_poison, next_merged, next_rmw, next_entry};
        end
    end

endmodule
