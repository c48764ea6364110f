// SPI master for the benches of sim/, included inside the bench module

// Mode 0, MSB first. MOSI changes just after SCK falls and MISO is taken
// just before SCK rises.
task automatic spi_frame(input bit write, input int address, input logic [15:0] value,
                         output logic [15:0] read_value);
    logic [31:0] stream;
    logic miso;
    int length;
    length = write ? 24 : 32;
    stream = write ? {8'h00, 1'b1, 7'(address), value} : {1'b0, 7'(address), 24'h000000};
    read_value = 16'h0000;
    SPI_CS_N = 1'b0;
    SPI_MOSI = stream[length - 1];
    for (int position = 0; position < length; position++) begin
        #((position == 0 ? SCK_PERIOD / 2.0 : SCK_PERIOD / 2.0 - SPI_SETTLE) - 1.0);
        miso = SPI_MISO;
        #(1.0);
        SPI_SCK = 1'b1;
        if (!write && position >= 16) begin
            read_value = {read_value[14:0], miso};
        end
        if (miso !== 1'b0 && miso !== 1'b1) begin
            fail($sformatf("SPI_MISO is %b at SCK edge %0d", miso, position + 1));
        end
        #(SCK_PERIOD / 2.0);
        SPI_SCK = 1'b0;
        #(SPI_SETTLE);
        if (position + 1 < length) begin
            SPI_MOSI = stream[length - 2 - position];
        end
    end
    SPI_CS_N = 1'b1;
    SPI_MOSI = 1'b0;
    #(CS_HIGH);
endtask

task automatic spi_write(int address, logic [15:0] value);
    logic [15:0] unused;
    spi_frame(1, address, value, unused);
endtask

task automatic spi_read(int address, output logic [15:0] value);
    spi_frame(0, address, 16'h0000, value);
endtask

task automatic expect_register(int address, logic [15:0] mask, logic [15:0] expected, string what);
    logic [15:0] value;
    spi_read(address, value);
    if ((value & mask) !== expected) begin
        fail($sformatf("%s: register 0x%02x reads 0x%04x, expected 0x%04x under mask 0x%04x",
                       what, 8'(address), value, expected, mask));
    end
endtask
