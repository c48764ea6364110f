// Check symbols of the two interleaved RS(10,8) codes
module rs_encoder
    import delgany_pkg::*;
(
    input  logic [DATA_WIDTH-1:0]  data,
    output logic [CHECK_WIDTH-1:0] check
);

    // Every check bit is the parity of a fixed set of data bits.
    for (genvar check_bit = 0; check_bit < CHECK_WIDTH; check_bit++) begin : g_check
        localparam logic [DATA_WIDTH-1:0] MASK = check_mask(check_bit);

        assign check[check_bit] = ^(data & MASK);
    end

endmodule
