// Damaged tmr_vote for the upset runs: it still reports a disagreement but
// passes its first input through instead of the majority, so an upset in
// that copy is no longer outvoted and the runs must fail.
module tmr_vote #(
    parameter int WIDTH        = 1,
    parameter bit FULL_COMPARE = 1'b0
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic [WIDTH-1:0] c,
    output logic [WIDTH-1:0] y,
    output logic             disagree
);

    logic [WIDTH-1:0] majority;

    assign majority = (a & b) | (b & c) | (a & c);
    assign y = a;
    assign disagree = |(a ^ majority);

endmodule
