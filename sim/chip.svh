// The chip's pads and the netlist under test, shared by the benches of sim/
logic CLK = 1'b0;
logic RX_CLK = 1'b0;
logic RX_VALID = 1'b0;
logic [15:0] RX_DATA = 16'h0000;
logic TX_CREDIT = 1'b0;
logic RST_N = 1'b0;
logic SPI_SCK = 1'b0;
logic SPI_CS_N = 1'b1;
logic SPI_MOSI = 1'b0;
logic SCAN_EN = 1'b0;
logic TEST_MODE = TEST_MODE_START;
wire RX_CREDIT;
wire TX_CLK;
wire TX_VALID;
wire [15:0] TX_DATA;
wire SPI_MISO;
wire IRQ;
wire BIST_PASS;

delgany dut (
    .RX_CLK   (RX_CLK),
    .RX_VALID (RX_VALID),
    .RX_DATA  (RX_DATA),
    .RX_CREDIT(RX_CREDIT),
    .TX_CLK   (TX_CLK),
    .TX_VALID (TX_VALID),
    .TX_DATA  (TX_DATA),
    .TX_CREDIT(TX_CREDIT),
    .CLK      (CLK),
    .RST_N    (RST_N),
    .SPI_SCK  (SPI_SCK),
    .SPI_CS_N (SPI_CS_N),
    .SPI_MOSI (SPI_MOSI),
    .SPI_MISO (SPI_MISO),
    .IRQ      (IRQ),
    .BIST_PASS(BIST_PASS),
    .SCAN_EN  (SCAN_EN),
    .TEST_MODE(TEST_MODE)
);
