// Bitwise majority of three copies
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

    assign y = (a & b) | (b & c) | (a & c);

    // Input a is the reading copy's own register. Each copy reports only
    // where its own copy lost the vote, so the three copies' flags together
    // see every single upset at a third of the cost of full comparison.
    // A voter of the single logic has no own copy and compares all three.
    if (FULL_COMPARE) begin : g_full
        assign disagree = |((a ^ b) | (b ^ c));
    end else begin : g_own
        assign disagree = |(a ^ y);
    end

endmodule
