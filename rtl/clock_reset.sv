// Clocks and resets of the core
//
// Test muxes put the link and SPI domains on CLK in TEST_MODE, the SPI
// falling-edge register included. RST_N reaches
// each copy through its own reset synchronizer, and the single CLK logic takes
// the vote of the three, so an upset in one synchronizer resets nothing. The
// link domain has three voted synchronizers of its own, asserted by RST_N or
// the CSR link reset.
module clock_reset (
    input  logic       CLK,
    input  logic       RX_CLK,
    input  logic       SPI_SCK,
    input  logic       RST_N,
    input  logic       TEST_MODE,
    input  logic       SCAN_EN,
    input  logic       link_reset,

    output logic       rx_clk,
    output logic       tx_clk_pin,
    output logic       sck,
    output logic       sck_n,
    output logic [2:0] core_rst_n,
    output logic       single_rst_n,
    output logic       link_rst_n,
    output logic       fifo_rst_n,
    output logic       test_mode,
    output logic       scan_enable
);

    // Test clock muxes
    clock_mux u_rx_clock_mux (
        .clk0   (RX_CLK),
        .clk1   (CLK),
        .select (TEST_MODE),
        .clk_out(rx_clk)
    );

    clock_mux u_spi_clock_mux (
        .clk0   (SPI_SCK),
        .clk1   (CLK),
        .select (TEST_MODE),
        .clk_out(sck)
    );

    // Forwarded clock
    clock_inverter u_tx_clock_inverter (
        .clk  (rx_clk),
        .clk_n(tx_clk_pin)
    );

    // SPI falling-edge clock: SCK inverted, and in TEST_MODE CLK itself, so
    // that the MISO register launches on the tester's rising edge. Inverted
    // CLK gave it half of the 40 ns shift period, less than the pad and the
    // clock's way across the die to the north pads need (SPI_MISO missed
    // the tester's strobe by 1.74 ns in shift on run 16).
    logic spi_sck_n;

    clock_inverter u_spi_clock_inverter (
        .clk  (SPI_SCK),
        .clk_n(spi_sck_n)
    );

    clock_mux u_spi_falling_mux (
        .clk0   (spi_sck_n),
        .clk1   (CLK),
        .select (TEST_MODE),
        .clk_out(sck_n)
    );

    // Core resets, one per copy
    for (genvar copy = 0; copy < 3; copy++) begin : g_core_reset
        reset_sync u_sync (
            .clk      (CLK),
            .rst_n_in (RST_N),
            .test_mode(TEST_MODE),
            .rst_n_out(core_rst_n[copy])
        );
    end

    // The chains can release a cycle apart, so this vote and the link's
    // count no disagreement.
    tmr_vote u_single_vote (
        .a       (core_rst_n[0]),
        .b       (core_rst_n[1]),
        .c       (core_rst_n[2]),
        .y       (single_rst_n),
        .disagree()
    );

    // The link reset is a scan flip-flop in csr. It is blocked in TEST_MODE
    // so that shifting never resets the link domain or the FIFOs.
    logic link_hold;
    logic link_request_n;

    assign link_hold = link_reset & ~TEST_MODE;
    assign link_request_n = RST_N & ~link_hold;

    // Link domain resets
    logic [2:0] link_sync_n;

    for (genvar copy = 0; copy < 3; copy++) begin : g_link_reset
        reset_sync u_sync (
            .clk      (rx_clk),
            .rst_n_in (link_request_n),
            .test_mode(TEST_MODE),
            .rst_n_out(link_sync_n[copy])
        );
    end

    tmr_vote u_link_vote (
        .a       (link_sync_n[0]),
        .b       (link_sync_n[1]),
        .c       (link_sync_n[2]),
        .y       (link_rst_n),
        .disagree()
    );

    // CLK sides of the FIFOs
    assign fifo_rst_n = single_rst_n & ~link_hold;

    // Test controls
    assign test_mode = TEST_MODE;
    assign scan_enable = SCAN_EN & TEST_MODE;

endmodule
