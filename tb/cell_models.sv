// Behavioural models of the kit cells that the RTL instantiates, for the upset build

module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    logic enable_q;

    always_latch begin
        if (!CLK) begin
            enable_q = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_q;

endmodule

module sg13g2_mux2_2 (
    output logic X,
    input  logic A0,
    input  logic A1,
    input  logic S
);

    assign X = S ? A1 : A0;

endmodule

module sg13g2_inv_4 (
    output logic Y,
    input  logic A
);

    assign Y = ~A;

endmodule

module sg13g2_IOPadIn (
    input  logic pad,
    output logic p2c
);

    assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
    output logic pad,
    input  logic c2p
);

    assign pad = c2p;

endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
