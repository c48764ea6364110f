// Transmit FIFO of eight whole responses, CLK to RX_CLK
//
// Each entry is written through its own clock gate and carries one even
// parity bit, checked when the entry is popped. The Gray pointers are held in
// three flip-flops each, and each copy crosses on its own two-flop chain
// before the chains are voted, so an upset anywhere in a pointer is outvoted.
// A reset of either side resets the other side too, because a side that kept
// its pointer would replay or lose entries.
module tx_fifo (
    // Write side, CLK
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        push,
    input  logic [76:0] push_word,
    output logic [3:0]  used,

    // Read side, RX_CLK
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    input  logic        pop,
    output logic        rd_valid,
    output logic [76:0] rd_word,
    output logic        parity_error,

    // Test
    input  logic        test_mode,
    input  logic        scan_enable,

    // Voters of each side
    output logic        disagree,
    output logic        rd_disagree
);

    localparam int DEPTH = 8;
    localparam int WIDTH = 77;

    function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
        logic [3:0] binary;
        binary[3] = gray[3];
        for (int i = 2; i >= 0; i--) begin
            binary[i] = binary[i + 1] ^ gray[i];
        end
        return binary;
    endfunction

    function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    // Side resets
    logic [2:0] wr_remote_rst_n;
    logic [2:0] rd_remote_rst_n;
    logic       wr_remote_voted_n;
    logic       rd_remote_voted_n;
    logic       rd_gray_disagree;
    logic       wr_side_rst_n;
    logic       rd_side_rst_n;

    for (genvar copy = 0; copy < 3; copy++) begin : g_reset
        reset_sync u_wr_sync (
            .clk      (wr_clk),
            .rst_n_in (rd_rst_n),
            .test_mode(test_mode),
            .rst_n_out(wr_remote_rst_n[copy])
        );

        reset_sync u_rd_sync (
            .clk      (rd_clk),
            .rst_n_in (wr_rst_n),
            .test_mode(test_mode),
            .rst_n_out(rd_remote_rst_n[copy])
        );
    end

    // The three chains of one reset can release a cycle apart, so these
    // votes count no disagreement.
    tmr_vote u_wr_reset_vote (
        .a       (wr_remote_rst_n[0]),
        .b       (wr_remote_rst_n[1]),
        .c       (wr_remote_rst_n[2]),
        .y       (wr_remote_voted_n),
        .disagree()
    );

    tmr_vote u_rd_reset_vote (
        .a       (rd_remote_rst_n[0]),
        .b       (rd_remote_rst_n[1]),
        .c       (rd_remote_rst_n[2]),
        .y       (rd_remote_voted_n),
        .disagree()
    );

    assign wr_side_rst_n = wr_rst_n & wr_remote_voted_n;
    assign rd_side_rst_n = rd_rst_n & rd_remote_voted_n;

    // Pointer registers
    logic [3:0] wr_gray_q [3];
    logic [3:0] rd_gray_q [3];
    logic [3:0] wr_gray_next;
    logic [3:0] rd_gray_next;

    for (genvar copy = 0; copy < 3; copy++) begin : g_pointer
        // The three copies load the same value, and keep stops synthesis
        // from merging them.
        (* keep *)
        always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
            if (!wr_side_rst_n) begin
                wr_gray_q[copy] <= '0;
            end else begin
                wr_gray_q[copy] <= wr_gray_next;
            end
        end

        (* keep *)
        always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
            if (!rd_side_rst_n) begin
                rd_gray_q[copy] <= '0;
            end else begin
                rd_gray_q[copy] <= rd_gray_next;
            end
        end
    end

    // Pointer crossings, one chain per copy
    // The chains of one pointer can take a change a cycle apart, so the
    // votes of what they see count no disagreement.
    logic [3:0] wr_gray_seen [3];
    logic [3:0] rd_gray_seen [3];

    for (genvar copy = 0; copy < 3; copy++) begin : g_cross
        for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
            sync_2ff u_wr_to_rd (
                .clk  (rd_clk),
                .rst_n(rd_side_rst_n),
                .d    (wr_gray_q[copy][bit_index]),
                .q    (wr_gray_seen[copy][bit_index])
            );

            sync_2ff u_rd_to_wr (
                .clk  (wr_clk),
                .rst_n(wr_side_rst_n),
                .d    (rd_gray_q[copy][bit_index]),
                .q    (rd_gray_seen[copy][bit_index])
            );
        end
    end

    // Write side
    logic [3:0] wr_gray;
    logic [3:0] rd_gray_synced;
    logic [3:0] wr_binary;
    logic [3:0] rd_binary_synced;
    logic [3:0] occupancy;
    logic       wr_full;
    logic       wr_accept;
    logic       wr_parity;
    logic       wr_gray_disagree;

    tmr_vote #(
        .WIDTH       (4),
        .FULL_COMPARE(1'b1)
    ) u_wr_gray_vote (
        .a       (wr_gray_q[0]),
        .b       (wr_gray_q[1]),
        .c       (wr_gray_q[2]),
        .y       (wr_gray),
        .disagree(wr_gray_disagree)
    );

    tmr_vote #(
        .WIDTH(4)
    ) u_rd_seen_vote (
        .a       (rd_gray_seen[0]),
        .b       (rd_gray_seen[1]),
        .c       (rd_gray_seen[2]),
        .y       (rd_gray_synced),
        .disagree()
    );

    assign wr_binary = gray_to_binary(wr_gray);
    assign rd_binary_synced = gray_to_binary(rd_gray_synced);
    assign occupancy = wr_binary - rd_binary_synced;
    assign wr_full = occupancy[3];
    assign wr_accept = push & ~wr_full;
    assign wr_gray_next = wr_accept ? binary_to_gray(wr_binary + 4'd1) : wr_gray;
    assign wr_parity = ^push_word;

    // Registered occupancy for the read credit
    // The scheduler's grant loop is too long to start at the pointer
    // synchronizers, so used is registered from the next write pointer. A
    // push therefore counts in the next cycle, as in_flight drops, and a pop
    // one cycle late, which only delays a grant.
    logic [3:0] wr_binary_next;
    logic [3:0] used_next;
    logic       used_disagree;

    assign wr_binary_next = wr_accept ? wr_binary + 4'd1 : wr_binary;
    assign used_next = wr_binary_next - rd_binary_synced;

    tmr_reg #(
        .WIDTH(4)
    ) u_used (
        .clk     (wr_clk),
        .rst_n   (wr_side_rst_n),
        .d       (used_next),
        .q       (used),
        .disagree(used_disagree)
    );

    // Storage, one clock gate per entry
    logic [WIDTH:0]   entry_data [DEPTH];
    logic [DEPTH-1:0] entry_clk;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic           entry_write;
        logic [WIDTH:0] entry_q;

        assign entry_write = wr_accept & (wr_binary[2:0] == entry);

        clock_gate u_clock_gate (
            .clk        (wr_clk),
            .enable     (entry_write),
            .test_enable(scan_enable),
            .gated_clk  (entry_clk[entry])
        );

        always_ff @(posedge entry_clk[entry]) begin
            entry_q <= {wr_parity, push_word};
        end

        assign entry_data[entry] = entry_q;
    end

    // Read side
    logic [3:0]     rd_gray;
    logic [3:0]     wr_gray_synced;
    logic [3:0]     rd_binary;
    logic           rd_accept;
    logic [WIDTH:0] head;
    logic           parity_error_q;

    tmr_vote #(
        .WIDTH       (4),
        .FULL_COMPARE(1'b1)
    ) u_rd_gray_vote (
        .a       (rd_gray_q[0]),
        .b       (rd_gray_q[1]),
        .c       (rd_gray_q[2]),
        .y       (rd_gray),
        .disagree(rd_gray_disagree)
    );

    tmr_vote #(
        .WIDTH(4)
    ) u_wr_seen_vote (
        .a       (wr_gray_seen[0]),
        .b       (wr_gray_seen[1]),
        .c       (wr_gray_seen[2]),
        .y       (wr_gray_synced),
        .disagree()
    );

    assign rd_binary = gray_to_binary(rd_gray);
    assign rd_valid = rd_gray != wr_gray_synced;
    assign rd_accept = pop & rd_valid;
    assign rd_gray_next = rd_accept ? binary_to_gray(rd_binary + 4'd1) : rd_gray;
    assign rd_word = head[WIDTH-1:0];

    // Head register
    // The word at the read pointer is registered in every cycle, and the word
    // after it in a cycle that pops, so that the head is always the entry at
    // the read pointer of the cycle before. The read mux and the parity tree
    // then lie in separate cycles, and neither path starts at the pointer
    // voters and ends at the far side of the parity tree or the copies.
    // The head is right whenever rd_valid is high: rd_valid first shows an
    // entry one read clock after the first synchronizer stage took the write
    // pointer that was written with it, so the word had settled for a whole
    // read clock when the head register loaded it. The crossing's bound of
    // one core period covers the entry to this register. Like the entries,
    // the head has no reset; while rd_valid is low it is not read.
    logic [2:0] rd_index_next;

    assign rd_index_next = rd_binary[2:0] + 3'd1;

    always_ff @(posedge rd_clk) begin
        head <= rd_accept ? entry_data[rd_index_next] : entry_data[rd_binary[2:0]];
    end

    // Parity event, one cycle after the pop
    always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
        if (!rd_side_rst_n) begin
            parity_error_q <= 1'b0;
        end else begin
            parity_error_q <= rd_accept & (^head);
        end
    end

    assign parity_error = parity_error_q;

    assign disagree = wr_gray_disagree | used_disagree;
    assign rd_disagree = rd_gray_disagree;

endmodule
