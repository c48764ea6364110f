// One bank: data and check macros behind the pin voters, BIST registers and clock gate
module sram_bank
    import delgany_pkg::*;
#(
    parameter int BANK = 0
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      test_mode,
    input  logic                      scan_enable,

    input  logic [ISSUE_WIDTH-1:0]    issue_a,
    input  logic [ISSUE_WIDTH-1:0]    issue_b,
    input  logic [ISSUE_WIDTH-1:0]    issue_c,

    input  logic                      bist_enable_a,
    input  logic                      bist_enable_b,
    input  logic                      bist_enable_c,
    input  logic                      bist_men,
    input  logic                      bist_wen,
    input  logic                      bist_ren,
    input  logic [ROW_WIDTH-1:0]      bist_row,
    input  logic                      bist_data,

    output logic [CODEWORD_WIDTH-1:0] dout,
    output logic [CODEWORD_WIDTH-1:0] din_voted,
    output logic                      disagree
);

    localparam int MEN_BIT = ISSUE_WIDTH - 2 + BANK % 2;
    localparam int DIN_GROUP = 16;
    localparam int DATA_GROUPS = DATA_WIDTH / DIN_GROUP;
    localparam int PIN_WIDTH = 1 + 1 + ROW_WIDTH + CODEWORD_WIDTH;

    // Pin voters
    logic                 memory_enable;
    logic                 write_enable;
    logic [ROW_WIDTH-1:0] row;
    logic                 pin_disagree;

    tmr_vote #(
        .WIDTH(PIN_WIDTH)
    ) u_pin_vote (
        .a       ({issue_a[MEN_BIT], issue_a[PIN_WIDTH-2:0]}),
        .b       ({issue_b[MEN_BIT], issue_b[PIN_WIDTH-2:0]}),
        .c       ({issue_c[MEN_BIT], issue_c[PIN_WIDTH-2:0]}),
        .y       ({memory_enable, write_enable, row, din_voted}),
        .disagree(pin_disagree)
    );

    // BIST port registers
    // We register the BIST port beside the macros, because the broadcast
    // from bist_ctrl to banks spread over 1.9 mm needs a whole cycle. The
    // enable is voted on arrival and held in a self-voting register of the
    // bank's own, whose vote drives A_BIST_EN.
    logic                 bist_enable_voted;
    logic                 bist_enable;
    logic                 bist_enable_disagree;
    logic                 bist_men_q;
    logic                 bist_wen_q;
    logic                 bist_ren_q;
    logic [ROW_WIDTH-1:0] bist_row_q;
    logic [DATA_GROUPS:0] bist_data_q;
    logic [DATA_WIDTH-1:0] bist_din_data;

    tmr_vote #(
        .WIDTH(1)
    ) u_bist_enable_vote (
        .a       (bist_enable_a),
        .b       (bist_enable_b),
        .c       (bist_enable_c),
        .y       (bist_enable_voted),
        .disagree()
    );

    tmr_reg #(
        .WIDTH      (1),
        .RESET_VALUE(1'b0)
    ) u_bist_enable (
        .clk     (clk),
        .rst_n   (rst_n),
        .d       (bist_enable_voted),
        .q       (bist_enable),
        .disagree(bist_enable_disagree)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_men_q <= 1'b0;
            bist_wen_q <= 1'b0;
            bist_ren_q <= 1'b0;
            bist_row_q <= '0;
        end else begin
            bist_men_q <= bist_men;
            bist_wen_q <= bist_wen;
            bist_ren_q <= bist_ren;
            bist_row_q <= bist_row;
        end
    end

    // BIST data copies
    // One register for each 16 pins of A_BIST_DIN, kept apart in synthesis,
    // because a single one cannot reach 80 pins along the data macro in the
    // cycle that the early macro clock leaves it.
    for (genvar group = 0; group <= DATA_GROUPS; group++) begin : g_data
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                bist_data_q[group] <= 1'b0;
            end else begin
                bist_data_q[group] <= bist_data;
            end
        end
    end

    always_comb begin
        for (int bit_index = 0; bit_index < DATA_WIDTH; bit_index++) begin
            bist_din_data[bit_index] = bist_data_q[bit_index / DIN_GROUP];
        end
    end

    assign disagree = pin_disagree | bist_enable_disagree;

    // Macro clock
    // Both clock pins of both macros share the gated net, because the
    // Liberty times A_DOUT from A_CLK alone while BIST reads on A_BIST_CLK.
    logic macro_clk;

    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (memory_enable | bist_enable),
        .test_enable(scan_enable),
        .gated_clk  (macro_clk)
    );

    // Macros
    // Writes keep A_REN low, so A_DOUT holds the last word read.
    RM_IHPSG13_1P_512x64_c2_bm_bist u_data (
        .A_CLK      (macro_clk),
        .A_MEN      (memory_enable),
        .A_WEN      (write_enable),
        .A_REN      (~write_enable),
        .A_ADDR     (row),
        .A_DIN      (din_voted[DATA_WIDTH-1:0]),
        .A_DLY      (1'b1),
        .A_DOUT     (dout[DATA_WIDTH-1:0]),
        .A_BM       ({DATA_WIDTH{1'b1}}),
        .A_BIST_CLK (macro_clk),
        .A_BIST_EN  (bist_enable),
        .A_BIST_MEN (bist_men_q),
        .A_BIST_WEN (bist_wen_q),
        .A_BIST_REN (bist_ren_q),
        .A_BIST_ADDR(bist_row_q),
        .A_BIST_DIN (bist_din_data),
        .A_BIST_BM  ({DATA_WIDTH{1'b1}})
    );

    RM_IHPSG13_1P_512x16_c2_bm_bist u_check (
        .A_CLK      (macro_clk),
        .A_MEN      (memory_enable),
        .A_WEN      (write_enable),
        .A_REN      (~write_enable),
        .A_ADDR     (row),
        .A_DIN      (din_voted[CODEWORD_WIDTH-1:DATA_WIDTH]),
        .A_DLY      (1'b1),
        .A_DOUT     (dout[CODEWORD_WIDTH-1:DATA_WIDTH]),
        .A_BM       ({CHECK_WIDTH{1'b1}}),
        .A_BIST_CLK (macro_clk),
        .A_BIST_EN  (bist_enable),
        .A_BIST_MEN (bist_men_q),
        .A_BIST_WEN (bist_wen_q),
        .A_BIST_REN (bist_ren_q),
        .A_BIST_ADDR(bist_row_q),
        .A_BIST_DIN ({CHECK_WIDTH{bist_data_q[DATA_GROUPS]}}),
        .A_BIST_BM  ({CHECK_WIDTH{1'b1}})
    );

endmodule
