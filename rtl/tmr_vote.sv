// Bitwise majority of three copies
module tmr_vote #(
    parameter int WIDTH = 1
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic [WIDTH-1:0] c,
    output logic [WIDTH-1:0] y,
    output logic             disagree
);

    assign y = (a & b) | (b & c) | (a & c);

    assign disagree = |((a ^ b) | (b ^ c));

endmodule
