// Delgany-MC core: every unit between the pads
//
// The three copies of the queue, scheduler and south decoder, and the three
// north decoders, each read the state vectors of all three of their kind. The
// banks vote the issue registers of the copies, and the single units vote
// whatever the copies hand them.
module delgany_core
    import delgany_pkg::*;
#(
    parameter int QUEUE_DEPTH = 4
) (
    // Request link
    input  logic        RX_CLK,
    input  logic        RX_VALID,
    input  logic [15:0] RX_DATA,
    output logic        RX_CREDIT,

    // Response link
    output logic        TX_CLK,
    output logic        TX_VALID,
    output logic [15:0] TX_DATA,
    input  logic        TX_CREDIT,

    // Clock and reset
    input  logic        CLK,
    input  logic        RST_N,

    // SPI
    input  logic        SPI_SCK,
    input  logic        SPI_CS_N,
    input  logic        SPI_MOSI,
    output logic        SPI_MISO,

    // Status
    output logic        IRQ,
    output logic        BIST_PASS,

    // Test
    input  logic        SCAN_EN,
    input  logic        TEST_MODE
);

    localparam int COPY_STATE_WIDTH = copy_state_width(QUEUE_DEPTH);

    // Clocks and resets
    logic       rx_clk;
    logic       sck;
    logic       sck_n;
    logic [2:0] core_rst_n;
    logic       single_rst_n;
    logic       link_rst_n;
    logic       fifo_rst_n;
    logic       test_mode;
    logic       scan_enable;
    logic       link_reset;

    clock_reset u_clock_reset (
        .CLK         (CLK),
        .RX_CLK      (RX_CLK),
        .SPI_SCK     (SPI_SCK),
        .RST_N       (RST_N),
        .TEST_MODE   (TEST_MODE),
        .SCAN_EN     (SCAN_EN),
        .link_reset  (link_reset),
        .rx_clk      (rx_clk),
        .tx_clk_pin  (TX_CLK),
        .sck         (sck),
        .sck_n       (sck_n),
        .core_rst_n  (core_rst_n),
        .single_rst_n(single_rst_n),
        .link_rst_n  (link_rst_n),
        .fifo_rst_n  (fifo_rst_n),
        .test_mode   (test_mode),
        .scan_enable (scan_enable)
    );

    // Signals of the three copies
    logic [COPY_STATE_WIDTH-1:0]    copy_state    [3];
    logic [DECODER_STATE_WIDTH-1:0] north_state   [3];
    logic [RESULT_WIDTH-1:0]        north_result  [3];
    logic [RESULT_WIDTH-1:0]        south_result  [3];
    logic [3:0]                     north_mismatch [3];
    logic [3:0]                     south_mismatch [3];
    logic [ISSUE_WIDTH-1:0]         issue_north   [3];
    logic [ISSUE_WIDTH-1:0]         issue_south   [3];
    logic [TAG_WIDTH-1:0]           response_tag  [3];
    logic [1:0]                     event_corrected     [3];
    logic [1:0]                     event_uncorrectable [3];
    logic [2:0]                     event_scrub_pass;
    logic [2:0]                     event_inject_done;
    logic [2:0]                     init_done;
    logic [2:0]                     idle;
    logic [1:0]                     north_select  [3];
    logic [2:0]                     rxq_pop;
    logic [2:0]                     disagree_queue;
    logic [2:0]                     disagree_sched;
    logic [2:0]                     disagree_decode;
    logic [2:0]                     disagree_decode_north;

    // Bank signals
    logic [CODEWORD_WIDTH-1:0] bank_dout      [4];
    logic [CODEWORD_WIDTH-1:0] bank_din_voted [4];
    logic [3:0]                disagree_bank;

    // Configuration from csr
    logic        scrub_enable;
    logic [11:0] scrub_interval;
    logic        inject_arm;
    logic [6:0]  inject_bit0;
    logic [6:0]  inject_bit1;

    // BIST port
    logic       bist_start;
    logic       bist_hold;
    logic [2:0] bist_enable;
    logic       bist_men;
    logic       bist_wen;
    logic       bist_ren;
    logic [8:0] bist_row;
    logic       bist_data;
    logic       bist_expect;
    logic       bist_captured;
    logic       bist_running;
    logic       bist_done;
    logic [7:0] bist_pass;
    logic [7:0] bist_fail;
    logic       disagree_bist;
    logic       bist_ctrl_disagree;

    // Receive link and FIFO
    logic        rx_wr_en;
    logic [83:0] rx_wr_word;
    logic [3:0]  rx_wr_used;
    logic        rxq_valid;
    logic [83:0] rxq_word;
    logic        rx_parity_error;
    logic        disagree_rx_fifo;
    logic        rx_link_disagree;
    logic        rx_fifo_wr_disagree;

    link_rx u_link_rx (
        .clk        (rx_clk),
        .rst_n      (link_rst_n),
        .rx_valid   (RX_VALID),
        .rx_data    (RX_DATA),
        .rx_credit  (RX_CREDIT),
        .init_done_a(init_done[0]),
        .init_done_b(init_done[1]),
        .init_done_c(init_done[2]),
        .wr_en      (rx_wr_en),
        .wr_word    (rx_wr_word),
        .wr_used    (rx_wr_used),
        .disagree   (rx_link_disagree)
    );

    rx_fifo u_rx_fifo (
        .wr_clk      (rx_clk),
        .wr_rst_n    (link_rst_n),
        .wr_en       (rx_wr_en),
        .wr_word     (rx_wr_word),
        .wr_used     (rx_wr_used),
        .rd_clk      (CLK),
        .rd_rst_n    (fifo_rst_n),
        .pop_a       (rxq_pop[0]),
        .pop_b       (rxq_pop[1]),
        .pop_c       (rxq_pop[2]),
        .rd_valid    (rxq_valid),
        .rd_word     (rxq_word),
        .rd_used     (),
        .parity_error(rx_parity_error),
        .test_mode   (test_mode),
        .scan_enable (scan_enable),
        .disagree    (disagree_rx_fifo),
        .wr_disagree (rx_fifo_wr_disagree)
    );

    // Transmit FIFO and link
    logic        txq_push;
    logic [76:0] txq_word;
    logic [3:0]  txq_used;
    logic        tx_pop;
    logic        tx_valid_word;
    logic [76:0] tx_word;
    logic        tx_parity_error;
    logic        tx_parity_toggle;
    logic        disagree_tx_fifo;
    logic        disagree_read_pipeline;
    logic        tx_link_disagree;
    logic        tx_fifo_rd_disagree;

    tx_fifo u_tx_fifo (
        .wr_clk      (CLK),
        .wr_rst_n    (fifo_rst_n),
        .push        (txq_push),
        .push_word   (txq_word),
        .used        (txq_used),
        .rd_clk      (rx_clk),
        .rd_rst_n    (link_rst_n),
        .pop         (tx_pop),
        .rd_valid    (tx_valid_word),
        .rd_word     (tx_word),
        .parity_error(tx_parity_error),
        .test_mode   (test_mode),
        .scan_enable (scan_enable),
        .disagree    (disagree_tx_fifo),
        .rd_disagree (tx_fifo_rd_disagree)
    );

    link_tx u_link_tx (
        .clk          (rx_clk),
        .rst_n        (link_rst_n),
        .rd_valid     (tx_valid_word),
        .rd_word      (tx_word),
        .pop          (tx_pop),
        .parity_error (tx_parity_error),
        .tx_valid     (TX_VALID),
        .tx_data      (TX_DATA),
        .tx_credit    (TX_CREDIT),
        .parity_toggle(tx_parity_toggle),
        .disagree     (tx_link_disagree)
    );

    // Link disagreement crossing
    // A disagreement of the voters on RX_CLK (links and the FIFOs' RX_CLK
    // sides) lasts one RX_CLK cycle, so it toggles a flag that
    // csr counts as one event per edge.
    logic link_disagree;
    logic link_disagree_toggle_q;

    assign link_disagree = rx_link_disagree | tx_link_disagree | rx_fifo_wr_disagree
                         | tx_fifo_rd_disagree;

    always_ff @(posedge rx_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            link_disagree_toggle_q <= 1'b0;
        end else begin
            link_disagree_toggle_q <= link_disagree_toggle_q ^ link_disagree;
        end
    end

    // Copies: queue, encoder, scheduler and south decoder
    // Instances are named one by one, because the floorplan places them by
    // name.
    core_copy #(
        .QUEUE_DEPTH(QUEUE_DEPTH),
        .COPY       (0)
    ) u_copy0 (
        .clk                (CLK),
        .rst_n              (core_rst_n[0]),
        .test_mode          (test_mode),
        .state_a            (copy_state[0]),
        .state_b            (copy_state[1]),
        .state_c            (copy_state[2]),
        .state_q            (copy_state[0]),
        .rxq_valid          (rxq_valid),
        .rxq_write          (rxq_word[83]),
        .rxq_be             (rxq_word[82:75]),
        .rxq_addr           (rxq_word[74:64]),
        .rxq_data           (rxq_word[63:0]),
        .rxq_pop            (rxq_pop[0]),
        .txq_used           (txq_used),
        .link_reset         (link_reset),
        .scrub_enable       (scrub_enable),
        .scrub_interval     (scrub_interval),
        .inject_arm         (inject_arm),
        .inject_bit0        (inject_bit0),
        .inject_bit1        (inject_bit1),
        .bist_hold          (bist_hold),
        .bist_captured      (bist_captured),
        .bist_expect        (bist_expect),
        .north_result_a     (north_result[0]),
        .north_result_b     (north_result[1]),
        .north_result_c     (north_result[2]),
        .north_select       (north_select[0]),
        .issue_north_q      (issue_north[0]),
        .issue_south_q      (issue_south[0]),
        .dout_bank2         (bank_dout[2]),
        .dout_bank3         (bank_dout[3]),
        .din_south          (bank_din_voted[2]),
        .south_result_q     (south_result[0]),
        .south_mismatch     (south_mismatch[0]),
        .response_tag_q     (response_tag[0]),
        .event_corrected    (event_corrected[0]),
        .event_uncorrectable(event_uncorrectable[0]),
        .event_scrub_pass   (event_scrub_pass[0]),
        .event_inject_done  (event_inject_done[0]),
        .init_done          (init_done[0]),
        .idle               (idle[0]),
        .disagree_queue     (disagree_queue[0]),
        .disagree_sched     (disagree_sched[0]),
        .disagree_decode    (disagree_decode[0])
    );

    core_copy #(
        .QUEUE_DEPTH(QUEUE_DEPTH),
        .COPY       (1)
    ) u_copy1 (
        .clk                (CLK),
        .rst_n              (core_rst_n[1]),
        .test_mode          (test_mode),
        .state_a            (copy_state[1]),
        .state_b            (copy_state[2]),
        .state_c            (copy_state[0]),
        .state_q            (copy_state[1]),
        .rxq_valid          (rxq_valid),
        .rxq_write          (rxq_word[83]),
        .rxq_be             (rxq_word[82:75]),
        .rxq_addr           (rxq_word[74:64]),
        .rxq_data           (rxq_word[63:0]),
        .rxq_pop            (rxq_pop[1]),
        .txq_used           (txq_used),
        .link_reset         (link_reset),
        .scrub_enable       (scrub_enable),
        .scrub_interval     (scrub_interval),
        .inject_arm         (inject_arm),
        .inject_bit0        (inject_bit0),
        .inject_bit1        (inject_bit1),
        .bist_hold          (bist_hold),
        .bist_captured      (bist_captured),
        .bist_expect        (bist_expect),
        .north_result_a     (north_result[1]),
        .north_result_b     (north_result[2]),
        .north_result_c     (north_result[0]),
        .north_select       (north_select[1]),
        .issue_north_q      (issue_north[1]),
        .issue_south_q      (issue_south[1]),
        .dout_bank2         (bank_dout[2]),
        .dout_bank3         (bank_dout[3]),
        .din_south          (bank_din_voted[2]),
        .south_result_q     (south_result[1]),
        .south_mismatch     (south_mismatch[1]),
        .response_tag_q     (response_tag[1]),
        .event_corrected    (event_corrected[1]),
        .event_uncorrectable(event_uncorrectable[1]),
        .event_scrub_pass   (event_scrub_pass[1]),
        .event_inject_done  (event_inject_done[1]),
        .init_done          (init_done[1]),
        .idle               (idle[1]),
        .disagree_queue     (disagree_queue[1]),
        .disagree_sched     (disagree_sched[1]),
        .disagree_decode    (disagree_decode[1])
    );

    core_copy #(
        .QUEUE_DEPTH(QUEUE_DEPTH),
        .COPY       (2)
    ) u_copy2 (
        .clk                (CLK),
        .rst_n              (core_rst_n[2]),
        .test_mode          (test_mode),
        .state_a            (copy_state[2]),
        .state_b            (copy_state[0]),
        .state_c            (copy_state[1]),
        .state_q            (copy_state[2]),
        .rxq_valid          (rxq_valid),
        .rxq_write          (rxq_word[83]),
        .rxq_be             (rxq_word[82:75]),
        .rxq_addr           (rxq_word[74:64]),
        .rxq_data           (rxq_word[63:0]),
        .rxq_pop            (rxq_pop[2]),
        .txq_used           (txq_used),
        .link_reset         (link_reset),
        .scrub_enable       (scrub_enable),
        .scrub_interval     (scrub_interval),
        .inject_arm         (inject_arm),
        .inject_bit0        (inject_bit0),
        .inject_bit1        (inject_bit1),
        .bist_hold          (bist_hold),
        .bist_captured      (bist_captured),
        .bist_expect        (bist_expect),
        .north_result_a     (north_result[2]),
        .north_result_b     (north_result[0]),
        .north_result_c     (north_result[1]),
        .north_select       (north_select[2]),
        .issue_north_q      (issue_north[2]),
        .issue_south_q      (issue_south[2]),
        .dout_bank2         (bank_dout[2]),
        .dout_bank3         (bank_dout[3]),
        .din_south          (bank_din_voted[2]),
        .south_result_q     (south_result[2]),
        .south_mismatch     (south_mismatch[2]),
        .response_tag_q     (response_tag[2]),
        .event_corrected    (event_corrected[2]),
        .event_uncorrectable(event_uncorrectable[2]),
        .event_scrub_pass   (event_scrub_pass[2]),
        .event_inject_done  (event_inject_done[2]),
        .init_done          (init_done[2]),
        .idle               (idle[2]),
        .disagree_queue     (disagree_queue[2]),
        .disagree_sched     (disagree_sched[2]),
        .disagree_decode    (disagree_decode[2])
    );

    // North decoders
    rs_decoder #(
        .COPY(0)
    ) u_decode_north0 (
        .clk          (CLK),
        .rst_n        (core_rst_n[0]),
        .test_mode    (test_mode),
        .state_a      (north_state[0]),
        .state_b      (north_state[1]),
        .state_c      (north_state[2]),
        .state_q      (north_state[0]),
        .dout_low     (bank_dout[0]),
        .dout_high    (bank_dout[1]),
        .din_group    (bank_din_voted[0]),
        .select       (north_select[0]),
        .bist_captured(bist_captured),
        .bist_expect  (bist_expect),
        .result_q     (north_result[0]),
        .mismatch     (north_mismatch[0]),
        .disagree     (disagree_decode_north[0])
    );

    rs_decoder #(
        .COPY(1)
    ) u_decode_north1 (
        .clk          (CLK),
        .rst_n        (core_rst_n[1]),
        .test_mode    (test_mode),
        .state_a      (north_state[1]),
        .state_b      (north_state[2]),
        .state_c      (north_state[0]),
        .state_q      (north_state[1]),
        .dout_low     (bank_dout[0]),
        .dout_high    (bank_dout[1]),
        .din_group    (bank_din_voted[0]),
        .select       (north_select[1]),
        .bist_captured(bist_captured),
        .bist_expect  (bist_expect),
        .result_q     (north_result[1]),
        .mismatch     (north_mismatch[1]),
        .disagree     (disagree_decode_north[1])
    );

    rs_decoder #(
        .COPY(2)
    ) u_decode_north2 (
        .clk          (CLK),
        .rst_n        (core_rst_n[2]),
        .test_mode    (test_mode),
        .state_a      (north_state[2]),
        .state_b      (north_state[0]),
        .state_c      (north_state[1]),
        .state_q      (north_state[2]),
        .dout_low     (bank_dout[0]),
        .dout_high    (bank_dout[1]),
        .din_group    (bank_din_voted[0]),
        .select       (north_select[2]),
        .bist_captured(bist_captured),
        .bist_expect  (bist_expect),
        .result_q     (north_result[2]),
        .mismatch     (north_mismatch[2]),
        .disagree     (disagree_decode_north[2])
    );

    // Banks 0 and 1 form the north group, 2 and 3 the south group
    sram_bank #(
        .BANK(0)
    ) u_bank0 (
        .clk          (CLK),
        .rst_n        (single_rst_n),
        .test_mode    (test_mode),
        .scan_enable  (scan_enable),
        .issue_a      (issue_north[0]),
        .issue_b      (issue_north[1]),
        .issue_c      (issue_north[2]),
        .bist_enable_a(bist_enable[0]),
        .bist_enable_b(bist_enable[1]),
        .bist_enable_c(bist_enable[2]),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_row     (bist_row),
        .bist_data    (bist_data),
        .dout         (bank_dout[0]),
        .din_voted    (bank_din_voted[0]),
        .disagree     (disagree_bank[0])
    );

    sram_bank #(
        .BANK(1)
    ) u_bank1 (
        .clk          (CLK),
        .rst_n        (single_rst_n),
        .test_mode    (test_mode),
        .scan_enable  (scan_enable),
        .issue_a      (issue_north[0]),
        .issue_b      (issue_north[1]),
        .issue_c      (issue_north[2]),
        .bist_enable_a(bist_enable[0]),
        .bist_enable_b(bist_enable[1]),
        .bist_enable_c(bist_enable[2]),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_row     (bist_row),
        .bist_data    (bist_data),
        .dout         (bank_dout[1]),
        .din_voted    (bank_din_voted[1]),
        .disagree     (disagree_bank[1])
    );

    sram_bank #(
        .BANK(2)
    ) u_bank2 (
        .clk          (CLK),
        .rst_n        (single_rst_n),
        .test_mode    (test_mode),
        .scan_enable  (scan_enable),
        .issue_a      (issue_south[0]),
        .issue_b      (issue_south[1]),
        .issue_c      (issue_south[2]),
        .bist_enable_a(bist_enable[0]),
        .bist_enable_b(bist_enable[1]),
        .bist_enable_c(bist_enable[2]),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_row     (bist_row),
        .bist_data    (bist_data),
        .dout         (bank_dout[2]),
        .din_voted    (bank_din_voted[2]),
        .disagree     (disagree_bank[2])
    );

    sram_bank #(
        .BANK(3)
    ) u_bank3 (
        .clk          (CLK),
        .rst_n        (single_rst_n),
        .test_mode    (test_mode),
        .scan_enable  (scan_enable),
        .issue_a      (issue_south[0]),
        .issue_b      (issue_south[1]),
        .issue_c      (issue_south[2]),
        .bist_enable_a(bist_enable[0]),
        .bist_enable_b(bist_enable[1]),
        .bist_enable_c(bist_enable[2]),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_row     (bist_row),
        .bist_data    (bist_data),
        .dout         (bank_dout[3]),
        .din_voted    (bank_din_voted[3]),
        .disagree     (disagree_bank[3])
    );

    // Read pipeline
    read_pipeline u_read_pipeline (
        .clk           (CLK),
        .rst_n         (single_rst_n),
        .tag_a         (response_tag[0]),
        .tag_b         (response_tag[1]),
        .tag_c         (response_tag[2]),
        .north_result_a(north_result[0]),
        .north_result_b(north_result[1]),
        .north_result_c(north_result[2]),
        .south_result_a(south_result[0]),
        .south_result_b(south_result[1]),
        .south_result_c(south_result[2]),
        .txq_push      (txq_push),
        .txq_word      (txq_word),
        .disagree      (disagree_read_pipeline)
    );

    // SPI and registers
    logic [2:0]  command_toggle;
    logic        command_write;
    logic [6:0]  command_addr;
    logic [15:0] command_data;
    logic [15:0] read_data;
    logic        armed;
    logic        disagree_spi;

    spi_slave u_spi_slave (
        .sck             (sck),
        .sck_n           (sck_n),
        .cs_n            (SPI_CS_N),
        .mosi            (SPI_MOSI),
        .miso            (SPI_MISO),
        .core_rst_n      (single_rst_n),
        .armed           (armed),
        .test_mode       (test_mode),
        .command_toggle_q(command_toggle),
        .command_write   (command_write),
        .command_addr    (command_addr),
        .command_data    (command_data),
        .read_data       (read_data),
        .disagree        (disagree_spi)
    );

    csr u_csr (
        .clk                    (CLK),
        .rst_n                  (single_rst_n),
        .copy_rst_n             (core_rst_n),
        .link_reset             (link_reset),
        .scrub_enable           (scrub_enable),
        .scrub_interval         (scrub_interval),
        .inject_arm             (inject_arm),
        .inject_bit0            (inject_bit0),
        .inject_bit1            (inject_bit1),
        .event_corrected_a      (event_corrected[0]),
        .event_corrected_b      (event_corrected[1]),
        .event_corrected_c      (event_corrected[2]),
        .event_uncorrectable_a  (event_uncorrectable[0]),
        .event_uncorrectable_b  (event_uncorrectable[1]),
        .event_uncorrectable_c  (event_uncorrectable[2]),
        .event_scrub_pass_a     (event_scrub_pass[0]),
        .event_scrub_pass_b     (event_scrub_pass[1]),
        .event_scrub_pass_c     (event_scrub_pass[2]),
        .event_inject_done_a    (event_inject_done[0]),
        .event_inject_done_b    (event_inject_done[1]),
        .event_inject_done_c    (event_inject_done[2]),
        .init_done_a            (init_done[0]),
        .init_done_b            (init_done[1]),
        .init_done_c            (init_done[2]),
        .rx_parity_error        (rx_parity_error),
        .tx_parity_toggle       (tx_parity_toggle),
        .disagree_queue_a       (disagree_queue[0]),
        .disagree_queue_b       (disagree_queue[1]),
        .disagree_queue_c       (disagree_queue[2]),
        .disagree_sched_a       (disagree_sched[0]),
        .disagree_sched_b       (disagree_sched[1]),
        .disagree_sched_c       (disagree_sched[2]),
        .disagree_decode_a      (disagree_decode[0]),
        .disagree_decode_b      (disagree_decode[1]),
        .disagree_decode_c      (disagree_decode[2]),
        .disagree_decode_north_a(disagree_decode_north[0]),
        .disagree_decode_north_b(disagree_decode_north[1]),
        .disagree_decode_north_c(disagree_decode_north[2]),
        .disagree_bank          (disagree_bank),
        .disagree_read_pipeline (disagree_read_pipeline),
        .disagree_rx_fifo       (disagree_rx_fifo),
        .disagree_tx_fifo       (disagree_tx_fifo),
        .disagree_bist          (disagree_bist),
        .disagree_spi           (disagree_spi),
        .disagree_link_toggle   (link_disagree_toggle_q),
        .bist_start             (bist_start),
        .bist_running           (bist_running),
        .bist_done              (bist_done),
        .bist_pass              (bist_pass),
        .bist_fail              (bist_fail),
        .irq                    (IRQ),
        .spi_cs_n               (SPI_CS_N),
        .command_toggle_a       (command_toggle[0]),
        .command_toggle_b       (command_toggle[1]),
        .command_toggle_c       (command_toggle[2]),
        .command_write          (command_write),
        .command_addr           (command_addr),
        .command_data           (command_data),
        .read_data              (read_data),
        .armed                  (armed)
    );

    // BIST
    bist_ctrl u_bist_ctrl (
        .clk             (CLK),
        .rst_n           (single_rst_n),
        .bist_start      (bist_start),
        .bist_hold       (bist_hold),
        .idle_a          (idle[0]),
        .idle_b          (idle[1]),
        .idle_c          (idle[2]),
        .bist_enable_q   (bist_enable),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_row        (bist_row),
        .bist_data       (bist_data),
        .bist_expect     (bist_expect),
        .north_mismatch_a(north_mismatch[0]),
        .north_mismatch_b(north_mismatch[1]),
        .north_mismatch_c(north_mismatch[2]),
        .south_mismatch_a(south_mismatch[0]),
        .south_mismatch_b(south_mismatch[1]),
        .south_mismatch_c(south_mismatch[2]),
        .running         (bist_running),
        .done            (bist_done),
        .pass            (bist_pass),
        .fail            (bist_fail),
        .bist_pass_pin   (BIST_PASS),
        .disagree        (bist_ctrl_disagree)
    );

    // BIST reads in the decoders
    // A read that bist_ctrl drives in cycle t is on the macro pins in t+1,
    // after the bank registers, and in the capture registers in t+3. Only
    // then may the decoders compare their copies of it.
    logic bist_read_pins_q;
    logic bist_read_dout_q;
    logic bist_read_disagree;

    tmr_reg #(
        .WIDTH      (3),
        .RESET_VALUE(3'b000)
    ) u_bist_read (
        .clk     (CLK),
        .rst_n   (single_rst_n),
        .d       ({bist_read_dout_q, bist_read_pins_q, bist_ren}),
        .q       ({bist_captured, bist_read_dout_q, bist_read_pins_q}),
        .disagree(bist_read_disagree)
    );

    assign disagree_bist = bist_ctrl_disagree | bist_read_disagree;

endmodule
