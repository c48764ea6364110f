// March C- controller for the eight SRAM macros
//
// A start raises bist_hold and waits until the three scheduler copies report
// idle. The controller then switches the macros to their BIST ports and runs
// March C- on all eight at once, one operation per cycle: w0 up, r0 w1 up,
// r1 w0 up, r0 w1 down, r1 w0 down, r0 up. The banks register the port and
// the enable, so the pins follow these outputs a cycle later, with both
// memory enables low for two cycles on each side of every change of
// A_BIST_EN. A read driven in cycle t is checked in t+3, when the decoders
// show the captured word against bist_expect.
module bist_ctrl (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       bist_start,
    output logic       bist_hold,
    input  logic       idle_a,
    input  logic       idle_b,
    input  logic       idle_c,

    // BIST port of every macro
    output logic [2:0] bist_enable_q,
    output logic       bist_men,
    output logic       bist_wen,
    output logic       bist_ren,
    output logic [8:0] bist_row,
    output logic       bist_data,
    output logic       bist_expect,

    // Read compare of the decoders
    input  logic [3:0] north_mismatch_a,
    input  logic [3:0] north_mismatch_b,
    input  logic [3:0] north_mismatch_c,
    input  logic [3:0] south_mismatch_a,
    input  logic [3:0] south_mismatch_b,
    input  logic [3:0] south_mismatch_c,

    // Result
    output logic       running,
    output logic       done,
    output logic [7:0] pass,
    output logic [7:0] fail,
    output logic       bist_pass_pin,
    output logic       disagree
);

    localparam logic [2:0] PHASE_IDLE = 3'd0;
    localparam logic [2:0] PHASE_DRAIN = 3'd1;
    localparam logic [2:0] PHASE_ENTER = 3'd2;
    localparam logic [2:0] PHASE_RUN = 3'd3;
    localparam logic [2:0] PHASE_LEAVE = 3'd4;

    localparam logic [2:0] LAST_ELEMENT = 3'd5;
    localparam logic [8:0] TOP_ROW = 9'd511;

    // Run state
    logic [2:0] phase_q;
    logic [1:0] gap_q;
    logic [2:0] element_q;
    logic       second_q;
    logic [8:0] row_q;
    logic       done_q;
    logic       all_pass_q;

    logic [2:0] phase_d;
    logic [1:0] gap_d;
    logic [2:0] element_d;
    logic       second_d;
    logic [8:0] row_d;
    logic       done_d;
    logic       all_pass_d;

    logic       state_disagree;

    tmr_reg #(
        .WIDTH      (20),
        .RESET_VALUE(20'd0)
    ) u_state (
        .clk     (clk),
        .rst_n   (rst_n),
        .d       ({phase_d, gap_d, element_d, second_d, row_d, done_d, all_pass_d}),
        .q       ({phase_q, gap_q, element_q, second_q, row_q, done_q, all_pass_q}),
        .disagree(state_disagree)
    );

    // Idle vote
    logic idle;

    tmr_vote #(
        .WIDTH(1)
    ) u_idle_vote (
        .a       (idle_a),
        .b       (idle_b),
        .c       (idle_c),
        .y       (idle),
        .disagree()
    );

    // Current operation
    // Elements 0 and 5 make one operation per row, the others a read and
    // then a write of the same row. Elements 3 and 4 count the rows down.
    logic single_operation;
    logic descending;
    logic operation_read;
    logic operation_write;
    logic read_value;
    logic write_value;
    logic last_operation;
    logic last_row;
    logic start_accepted;
    logic finish;

    assign single_operation = (element_q == 3'd0) | (element_q == LAST_ELEMENT);
    assign descending = (element_q == 3'd3) | (element_q == 3'd4);
    assign operation_read = (element_q == LAST_ELEMENT) | (~single_operation & ~second_q);
    assign operation_write = (element_q == 3'd0) | (~single_operation & second_q);
    assign read_value = (element_q == 3'd2) | (element_q == 3'd4);
    assign write_value = (element_q == 3'd1) | (element_q == 3'd3);
    assign last_operation = single_operation | second_q;
    assign last_row = descending ? (row_q == 9'd0) : (row_q == TOP_ROW);

    assign start_accepted = (phase_q == PHASE_IDLE) & bist_start;
    assign finish = (phase_q == PHASE_LEAVE) & (gap_q == 2'd3);

    // Next state
    logic [2:0] next_element;
    logic       next_descending;

    assign next_element = element_q + 3'd1;
    assign next_descending = (next_element == 3'd3) | (next_element == 3'd4);

    always_comb begin
        phase_d = phase_q;
        gap_d = gap_q;
        element_d = element_q;
        second_d = second_q;
        row_d = row_q;

        case (phase_q)
            PHASE_IDLE: begin
                if (bist_start) begin
                    phase_d = PHASE_DRAIN;
                end
            end

            PHASE_DRAIN: begin
                if (idle) begin
                    phase_d = PHASE_ENTER;
                end
            end

            PHASE_ENTER: begin
                gap_d = gap_q + 2'd1;
                if (gap_q == 2'd3) begin
                    phase_d = PHASE_RUN;
                    element_d = 3'd0;
                    second_d = 1'b0;
                    row_d = 9'd0;
                end
            end

            PHASE_RUN: begin
                if (!last_operation) begin
                    second_d = 1'b1;
                end else begin
                    second_d = 1'b0;
                    if (!last_row) begin
                        row_d = descending ? row_q - 9'd1 : row_q + 9'd1;
                    end else if (element_q == LAST_ELEMENT) begin
                        phase_d = PHASE_LEAVE;
                    end else begin
                        element_d = next_element;
                        row_d = next_descending ? TOP_ROW : 9'd0;
                    end
                end
            end

            PHASE_LEAVE: begin
                gap_d = gap_q + 2'd1;
                if (gap_q == 2'd3) begin
                    phase_d = PHASE_IDLE;
                end
            end

            default: begin
                phase_d = PHASE_IDLE;
                gap_d = 2'd0;
            end
        endcase
    end

    // Result flags
    assign done_d = finish | (done_q & ~start_accepted);
    assign all_pass_d = finish ? (fail == 8'd0) : (all_pass_q & ~start_accepted);

    // BIST enable
    // The three enable registers reload every cycle from the next state, and
    // each bank votes them into a self-voting register of its own that
    // drives A_BIST_EN. The banks delay the enable and the port alike, so
    // the two quiet cycles on each side of a change hold at the pins too. On
    // the way out the second of them is the first cycle after LEAVE, when
    // bist_hold has dropped but a new grant has not yet reached the pins.
    logic enable_d;
    logic enable_disagree;

    assign enable_d = (phase_d == PHASE_RUN)
                    | ((phase_d == PHASE_ENTER) & gap_d[1])
                    | ((phase_d == PHASE_LEAVE) & ~gap_d[1]);

    for (genvar copy = 0; copy < 3; copy++) begin : g_enable
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                bist_enable_q[copy] <= 1'b0;
            end else begin
                bist_enable_q[copy] <= enable_d;
            end
        end
    end

    // The banks' input voters report nothing, so the three enable registers
    // are compared in full here.
    assign enable_disagree = (bist_enable_q[0] ^ bist_enable_q[1])
                           | (bist_enable_q[1] ^ bist_enable_q[2]);

    // Port outputs
    assign bist_men = (phase_q == PHASE_RUN);
    assign bist_ren = bist_men & operation_read;
    assign bist_wen = bist_men & operation_write;
    assign bist_row = row_q;
    assign bist_data = write_value;

    // Read compare pipeline
    // Bank register in t+1, macro output in t+2, capture register in t+3
    logic [2:0] check_q;
    logic [1:0] expect_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_q <= '0;
            expect_q <= '0;
            bist_expect <= 1'b0;
        end else begin
            check_q <= {check_q[1:0], bist_ren};
            expect_q <= {expect_q[0], read_value};
            bist_expect <= expect_q[1];
        end
    end

    // Macro 2b is the data macro and 2b+1 the check macro of bank b.
    logic [7:0] mismatch;

    tmr_vote #(
        .WIDTH(8)
    ) u_mismatch_vote (
        .a       ({south_mismatch_a, north_mismatch_a}),
        .b       ({south_mismatch_b, north_mismatch_b}),
        .c       ({south_mismatch_c, north_mismatch_c}),
        .y       (mismatch),
        .disagree()
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= '0;
        end else if (start_accepted) begin
            fail <= '0;
        end else if (check_q[2]) begin
            fail <= fail | mismatch;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass <= '0;
        end else if (start_accepted) begin
            pass <= '0;
        end else if (finish) begin
            pass <= ~fail;
        end
    end

    // Status
    assign running = (phase_q != PHASE_IDLE);
    assign bist_hold = running;
    assign done = done_q;
    assign bist_pass_pin = all_pass_q;
    assign disagree = state_disagree | enable_disagree;

endmodule
