// SPI slave, mode 0, in the SCK domain
//
// A frame is a command byte (bit 7 write, bits 6:0 address) followed by 16
// data bits for a write, or by a turnaround byte and 16 bits on MISO for a
// read. The slave hands each command to csr by flipping the command toggle,
// at the last bit of the command byte for a read and at the 24th bit for a
// write. The frame logic is held in reset outside a frame, while the toggle
// and the command registers see only the core reset, so raising cs_n never
// issues a command.
module spi_slave (
    input  logic        sck,
    input  logic        sck_n,
    input  logic        cs_n,
    input  logic        mosi,
    output logic        miso,

    input  logic        core_rst_n,
    input  logic        armed,
    input  logic        test_mode,

    output logic [2:0]  command_toggle_q,
    output logic        command_write,
    output logic [6:0]  command_addr,
    output logic [15:0] command_data,
    input  logic [15:0] read_data,
    output logic        disagree
);

    localparam logic [5:0] LAST_COMMAND_BIT = 6'd7;
    localparam logic [5:0] LAST_WRITE_BIT = 6'd23;
    localparam logic [5:0] FRAME_BITS = 6'd32;

    // Frame reset
    // armed and cs_n come from a scan flip-flop and a pin that scan does not
    // control, so in TEST_MODE the frame logic follows the core reset alone.
    logic frame_rst_n;

    assign frame_rst_n = test_mode ? core_rst_n : (core_rst_n & armed & ~cs_n);

    // Frame state
    logic       read_frame_q;
    logic [5:0] bit_count_q;
    logic       read_frame_d;
    logic [5:0] bit_count_d;
    logic       frame_disagree;
    logic       fire_read;
    logic       fire_write;

    assign read_frame_d = read_frame_q | fire_read;
    assign bit_count_d = (bit_count_q == FRAME_BITS) ? bit_count_q : bit_count_q + 6'd1;

    tmr_reg #(
        .WIDTH      (7),
        .RESET_VALUE(7'd0)
    ) u_frame_state (
        .clk     (sck),
        .rst_n   (frame_rst_n),
        .d       ({read_frame_d, bit_count_d}),
        .q       ({read_frame_q, bit_count_q}),
        .disagree(frame_disagree)
    );

    // Receive shift register
    logic [22:0] shift_q;

    always_ff @(posedge sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            shift_q <= '0;
        end else begin
            shift_q <= {shift_q[21:0], mosi};
        end
    end

    // Command decode
    assign fire_read = (bit_count_q == LAST_COMMAND_BIT) & ~shift_q[6];
    assign fire_write = (bit_count_q == LAST_WRITE_BIT) & shift_q[22];

    // Command toggle
    logic toggle_voted;
    logic toggle_disagree;

    tmr_vote #(
        .WIDTH(1)
    ) u_toggle_vote (
        .a       (command_toggle_q[0]),
        .b       (command_toggle_q[1]),
        .c       (command_toggle_q[2]),
        .y       (toggle_voted),
        .disagree()
    );

    // The voter flags only its first input, and all three registers sit here.
    assign toggle_disagree = (command_toggle_q[0] ^ command_toggle_q[1])
                           | (command_toggle_q[1] ^ command_toggle_q[2]);

    logic toggle_d;

    assign toggle_d = toggle_voted ^ (fire_read | fire_write);

    // The three toggle registers load the same value, so keep on each
    // process stops synthesis from merging them.
    for (genvar copy = 0; copy < 3; copy++) begin : g_toggle
        (* keep *)
        always_ff @(posedge sck or negedge core_rst_n) begin
            if (!core_rst_n) begin
                command_toggle_q[copy] <= 1'b0;
            end else begin
                command_toggle_q[copy] <= toggle_d;
            end
        end
    end

    // Command registers
    // The bit on mosi at the firing edge is the last one of its field, so it
    // is taken directly rather than from the shift register.
    always_ff @(posedge sck or negedge core_rst_n) begin
        if (!core_rst_n) begin
            command_write <= 1'b0;
            command_addr <= '0;
        end else if (fire_read) begin
            command_write <= 1'b0;
            command_addr <= {shift_q[5:0], mosi};
        end else if (fire_write) begin
            command_write <= 1'b1;
            command_addr <= shift_q[21:15];
        end
    end

    always_ff @(posedge sck or negedge core_rst_n) begin
        if (!core_rst_n) begin
            command_data <= '0;
        end else if (fire_write) begin
            command_data <= {shift_q[14:0], mosi};
        end
    end

    // Read data out
    // Bits 16 to 31 of a read frame carry read_data, most significant first.
    // csr has held read_data stable since the turnaround byte began.
    logic miso_d;

    assign miso_d = read_frame_q & (bit_count_q[5:4] == 2'b01) & read_data[~bit_count_q[3:0]];

    always_ff @(posedge sck_n or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            miso <= 1'b0;
        end else begin
            miso <= miso_d;
        end
    end

    // Disagreement, registered for the crossing into csr
    always_ff @(posedge sck or negedge core_rst_n) begin
        if (!core_rst_n) begin
            disagree <= 1'b0;
        end else begin
            disagree <= toggle_disagree | frame_disagree;
        end
    end

endmodule
