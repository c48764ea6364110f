// Delgany-MC chip: pad ring around the core
module delgany #(
    parameter int QUEUE_DEPTH = 4
) (
    input  wire        RX_CLK,
    input  wire        RX_VALID,
    input  wire [15:0] RX_DATA,
    output wire        RX_CREDIT,
    output wire        TX_CLK,
    output wire        TX_VALID,
    output wire [15:0] TX_DATA,
    input  wire        TX_CREDIT,
    input  wire        CLK,
    input  wire        RST_N,
    input  wire        SPI_SCK,
    input  wire        SPI_CS_N,
    input  wire        SPI_MOSI,
    output wire        SPI_MISO,
    output wire        IRQ,
    output wire        BIST_PASS,
    input  wire        SCAN_EN,
    input  wire        TEST_MODE
);

    logic        rx_clk;
    logic        rx_valid;
    logic [15:0] rx_data;
    logic        rx_credit;
    logic        tx_clk;
    logic        tx_valid;
    logic [15:0] tx_data;
    logic        tx_credit;
    logic        clk;
    logic        rst_n;
    logic        spi_sck;
    logic        spi_cs_n;
    logic        spi_mosi;
    logic        spi_miso;
    logic        irq;
    logic        bist_pass;
    logic        scan_en;
    logic        test_mode;

    // Receive link pads
    sg13g2_IOPadIn      u_pad_rx_clk      (.pad(RX_CLK), .p2c(rx_clk));
    sg13g2_IOPadIn      u_pad_rx_valid    (.pad(RX_VALID), .p2c(rx_valid));
    sg13g2_IOPadIn      u_pad_rx_data0    (.pad(RX_DATA[0]), .p2c(rx_data[0]));
    sg13g2_IOPadIn      u_pad_rx_data1    (.pad(RX_DATA[1]), .p2c(rx_data[1]));
    sg13g2_IOPadIn      u_pad_rx_data2    (.pad(RX_DATA[2]), .p2c(rx_data[2]));
    sg13g2_IOPadIn      u_pad_rx_data3    (.pad(RX_DATA[3]), .p2c(rx_data[3]));
    sg13g2_IOPadIn      u_pad_rx_data4    (.pad(RX_DATA[4]), .p2c(rx_data[4]));
    sg13g2_IOPadIn      u_pad_rx_data5    (.pad(RX_DATA[5]), .p2c(rx_data[5]));
    sg13g2_IOPadIn      u_pad_rx_data6    (.pad(RX_DATA[6]), .p2c(rx_data[6]));
    sg13g2_IOPadIn      u_pad_rx_data7    (.pad(RX_DATA[7]), .p2c(rx_data[7]));
    sg13g2_IOPadIn      u_pad_rx_data8    (.pad(RX_DATA[8]), .p2c(rx_data[8]));
    sg13g2_IOPadIn      u_pad_rx_data9    (.pad(RX_DATA[9]), .p2c(rx_data[9]));
    sg13g2_IOPadIn      u_pad_rx_data10   (.pad(RX_DATA[10]), .p2c(rx_data[10]));
    sg13g2_IOPadIn      u_pad_rx_data11   (.pad(RX_DATA[11]), .p2c(rx_data[11]));
    sg13g2_IOPadIn      u_pad_rx_data12   (.pad(RX_DATA[12]), .p2c(rx_data[12]));
    sg13g2_IOPadIn      u_pad_rx_data13   (.pad(RX_DATA[13]), .p2c(rx_data[13]));
    sg13g2_IOPadIn      u_pad_rx_data14   (.pad(RX_DATA[14]), .p2c(rx_data[14]));
    sg13g2_IOPadIn      u_pad_rx_data15   (.pad(RX_DATA[15]), .p2c(rx_data[15]));
    sg13g2_IOPadOut16mA u_pad_rx_credit   (.pad(RX_CREDIT), .c2p(rx_credit));

    // Transmit link pads
    sg13g2_IOPadOut16mA u_pad_tx_clk      (.pad(TX_CLK), .c2p(tx_clk));
    sg13g2_IOPadOut16mA u_pad_tx_valid    (.pad(TX_VALID), .c2p(tx_valid));
    sg13g2_IOPadOut16mA u_pad_tx_data0    (.pad(TX_DATA[0]), .c2p(tx_data[0]));
    sg13g2_IOPadOut16mA u_pad_tx_data1    (.pad(TX_DATA[1]), .c2p(tx_data[1]));
    sg13g2_IOPadOut16mA u_pad_tx_data2    (.pad(TX_DATA[2]), .c2p(tx_data[2]));
    sg13g2_IOPadOut16mA u_pad_tx_data3    (.pad(TX_DATA[3]), .c2p(tx_data[3]));
    sg13g2_IOPadOut16mA u_pad_tx_data4    (.pad(TX_DATA[4]), .c2p(tx_data[4]));
    sg13g2_IOPadOut16mA u_pad_tx_data5    (.pad(TX_DATA[5]), .c2p(tx_data[5]));
    sg13g2_IOPadOut16mA u_pad_tx_data6    (.pad(TX_DATA[6]), .c2p(tx_data[6]));
    sg13g2_IOPadOut16mA u_pad_tx_data7    (.pad(TX_DATA[7]), .c2p(tx_data[7]));
    sg13g2_IOPadOut16mA u_pad_tx_data8    (.pad(TX_DATA[8]), .c2p(tx_data[8]));
    sg13g2_IOPadOut16mA u_pad_tx_data9    (.pad(TX_DATA[9]), .c2p(tx_data[9]));
    sg13g2_IOPadOut16mA u_pad_tx_data10   (.pad(TX_DATA[10]), .c2p(tx_data[10]));
    sg13g2_IOPadOut16mA u_pad_tx_data11   (.pad(TX_DATA[11]), .c2p(tx_data[11]));
    sg13g2_IOPadOut16mA u_pad_tx_data12   (.pad(TX_DATA[12]), .c2p(tx_data[12]));
    sg13g2_IOPadOut16mA u_pad_tx_data13   (.pad(TX_DATA[13]), .c2p(tx_data[13]));
    sg13g2_IOPadOut16mA u_pad_tx_data14   (.pad(TX_DATA[14]), .c2p(tx_data[14]));
    sg13g2_IOPadOut16mA u_pad_tx_data15   (.pad(TX_DATA[15]), .c2p(tx_data[15]));
    sg13g2_IOPadIn      u_pad_tx_credit   (.pad(TX_CREDIT), .p2c(tx_credit));

    // Clock and reset pads
    sg13g2_IOPadIn      u_pad_clk         (.pad(CLK), .p2c(clk));
    sg13g2_IOPadIn      u_pad_rst_n       (.pad(RST_N), .p2c(rst_n));

    // SPI pads
    sg13g2_IOPadIn      u_pad_spi_sck     (.pad(SPI_SCK), .p2c(spi_sck));
    sg13g2_IOPadIn      u_pad_spi_cs_n    (.pad(SPI_CS_N), .p2c(spi_cs_n));
    sg13g2_IOPadIn      u_pad_spi_mosi    (.pad(SPI_MOSI), .p2c(spi_mosi));
    sg13g2_IOPadOut16mA u_pad_spi_miso    (.pad(SPI_MISO), .c2p(spi_miso));

    // Status and test pads
    sg13g2_IOPadOut16mA u_pad_irq         (.pad(IRQ), .c2p(irq));
    sg13g2_IOPadOut16mA u_pad_bist_pass   (.pad(BIST_PASS), .c2p(bist_pass));
    sg13g2_IOPadIn      u_pad_scan_en     (.pad(SCAN_EN), .p2c(scan_en));
    sg13g2_IOPadIn      u_pad_test_mode   (.pad(TEST_MODE), .p2c(test_mode));

    // Supply pads
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east2 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south2 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west ();

    delgany_core #(
        .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_core (
        .RX_CLK   (rx_clk),
        .RX_VALID (rx_valid),
        .RX_DATA  (rx_data),
        .RX_CREDIT(rx_credit),
        .TX_CLK   (tx_clk),
        .TX_VALID (tx_valid),
        .TX_DATA  (tx_data),
        .TX_CREDIT(tx_credit),
        .CLK      (clk),
        .RST_N    (rst_n),
        .SPI_SCK  (spi_sck),
        .SPI_CS_N (spi_cs_n),
        .SPI_MOSI (spi_mosi),
        .SPI_MISO (spi_miso),
        .IRQ      (irq),
        .BIST_PASS(bist_pass),
        .SCAN_EN  (scan_en),
        .TEST_MODE(test_mode)
    );

endmodule
