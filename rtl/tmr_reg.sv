// Self-voting register: three flip-flops and their vote
module tmr_reg #(
    parameter int               WIDTH       = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q,
    output logic             disagree
);

    logic [WIDTH-1:0] copy0_q;
    logic [WIDTH-1:0] copy1_q;
    logic [WIDTH-1:0] copy2_q;

    // The copies load the same value, so synthesis would merge them into
    // one flip-flop. keep on each process holds them apart.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy0_q <= RESET_VALUE;
        end else begin
            copy0_q <= d;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy1_q <= RESET_VALUE;
        end else begin
            copy1_q <= d;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy2_q <= RESET_VALUE;
        end else begin
            copy2_q <= d;
        end
    end

    tmr_vote #(
        .WIDTH(WIDTH)
    ) u_vote (
        .a       (copy0_q),
        .b       (copy1_q),
        .c       (copy2_q),
        .y       (q),
        .disagree()
    );

    assign disagree = |((copy0_q ^ copy1_q) | (copy1_q ^ copy2_q));

endmodule
