// Control and status registers in the CLK domain
//
// csr executes the commands of spi_slave. Each flip of the command toggle is
// brought over by three synchronizers and their vote, and the change of the
// vote executes the command held in the SCK-domain command registers: a write
// updates its register once, a read loads the holding register that SCK
// shifts out after the turnaround byte. The counters take the voted events of
// the three copies and the disagreement flags of every unit, one cycle after
// they arrive.
module csr (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [2:0]  copy_rst_n,

    // Configuration
    output logic        link_reset,
    output logic        scrub_enable,
    output logic [11:0] scrub_interval,
    output logic        inject_arm,
    output logic [6:0]  inject_bit0,
    output logic [6:0]  inject_bit1,

    // Events of the three copies
    input  logic [1:0]  event_corrected_a,
    input  logic [1:0]  event_corrected_b,
    input  logic [1:0]  event_corrected_c,
    input  logic [1:0]  event_uncorrectable_a,
    input  logic [1:0]  event_uncorrectable_b,
    input  logic [1:0]  event_uncorrectable_c,
    input  logic        event_scrub_pass_a,
    input  logic        event_scrub_pass_b,
    input  logic        event_scrub_pass_c,
    input  logic        event_inject_done_a,
    input  logic        event_inject_done_b,
    input  logic        event_inject_done_c,
    input  logic        init_done_a,
    input  logic        init_done_b,
    input  logic        init_done_c,

    // FIFO parity
    input  logic        rx_parity_error,
    input  logic        tx_parity_toggle,

    // Disagreement flags
    input  logic        disagree_queue_a,
    input  logic        disagree_queue_b,
    input  logic        disagree_queue_c,
    input  logic        disagree_sched_a,
    input  logic        disagree_sched_b,
    input  logic        disagree_sched_c,
    input  logic        disagree_decode_a,
    input  logic        disagree_decode_b,
    input  logic        disagree_decode_c,
    input  logic        disagree_decode_north_a,
    input  logic        disagree_decode_north_b,
    input  logic        disagree_decode_north_c,
    input  logic [3:0]  disagree_bank,
    input  logic        disagree_read_pipeline,
    input  logic        disagree_rx_fifo,
    input  logic        disagree_tx_fifo,
    input  logic        disagree_bist,
    input  logic        disagree_spi,
    input  logic        disagree_link_toggle,

    // BIST
    output logic        bist_start,
    input  logic        bist_running,
    input  logic        bist_done,
    input  logic [7:0]  bist_pass,
    input  logic [7:0]  bist_fail,

    output logic        irq,

    // SPI commands
    input  logic        spi_cs_n,
    input  logic        command_toggle_a,
    input  logic        command_toggle_b,
    input  logic        command_toggle_c,
    input  logic        command_write,
    input  logic [6:0]  command_addr,
    input  logic [15:0] command_data,
    output logic [15:0] read_data,
    output logic        armed
);

    // Register map
    localparam logic [6:0] ADDR_ID = 7'h00;
    localparam logic [6:0] ADDR_CTRL = 7'h01;
    localparam logic [6:0] ADDR_SCRUB = 7'h02;
    localparam logic [6:0] ADDR_STATUS = 7'h03;
    localparam logic [6:0] ADDR_FIRST_COUNTER = 7'h04;
    localparam logic [6:0] ADDR_LAST_COUNTER = 7'h0B;
    localparam logic [6:0] ADDR_BIST_CTRL = 7'h0C;
    localparam logic [6:0] ADDR_BIST_RESULT = 7'h0D;
    localparam logic [6:0] ADDR_INJECT = 7'h0E;
    localparam logic [6:0] ADDR_SCRATCH = 7'h0F;

    localparam logic [15:0] CHIP_ID = 16'hDE1C;
    localparam logic [15:0] BIST_KEY = 16'hB157;

    localparam int COUNTERS = 8;
    localparam int COUNTER_CORRECTED = 0;
    localparam int COUNTER_UNCORRECTABLE = 1;
    localparam int COUNTER_PARITY = 2;
    localparam int COUNTER_QUEUE = 3;
    localparam int COUNTER_SCHED = 4;
    localparam int COUNTER_DECODE = 5;
    localparam int COUNTER_SINGLE = 6;
    localparam int COUNTER_SCRUB_PASSES = 7;

    // Command crossing
    logic [2:0] toggle_sync;

    sync_2ff u_toggle_sync_a (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (command_toggle_a),
        .q    (toggle_sync[0])
    );

    sync_2ff u_toggle_sync_b (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (command_toggle_b),
        .q    (toggle_sync[1])
    );

    sync_2ff u_toggle_sync_c (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (command_toggle_c),
        .q    (toggle_sync[2])
    );

    // The three synchronizers of one toggle can resolve a cycle apart, so
    // their vote is not counted as a disagreement.
    logic toggle_voted;

    tmr_vote #(
        .WIDTH(1)
    ) u_toggle_vote (
        .a       (toggle_sync[0]),
        .b       (toggle_sync[1]),
        .c       (toggle_sync[2]),
        .y       (toggle_voted),
        .disagree()
    );

    logic toggle_seen;
    logic toggle_seen_disagree;

    tmr_reg #(
        .WIDTH      (1),
        .RESET_VALUE(1'b0)
    ) u_toggle_seen (
        .clk     (clk),
        .rst_n   (rst_n),
        .d       (toggle_voted),
        .q       (toggle_seen),
        .disagree(toggle_seen_disagree)
    );

    // Command execution
    logic execute;
    logic execute_write;
    logic execute_read;

    assign execute = toggle_voted ^ toggle_seen;
    assign execute_write = execute & command_write;
    assign execute_read = execute & ~command_write;

    logic write_ctrl;
    logic write_scrub;
    logic write_status;
    logic write_bist_ctrl;
    logic write_inject;
    logic write_scratch;
    logic       counter_selected;
    logic [2:0] counter_index;

    assign write_ctrl = execute_write & (command_addr == ADDR_CTRL);
    assign write_scrub = execute_write & (command_addr == ADDR_SCRUB);
    assign write_status = execute_write & (command_addr == ADDR_STATUS);
    assign write_bist_ctrl = execute_write & (command_addr == ADDR_BIST_CTRL);
    assign write_inject = execute_write & (command_addr == ADDR_INJECT);
    assign write_scratch = execute_write & (command_addr == ADDR_SCRATCH);
    assign counter_selected = (command_addr >= ADDR_FIRST_COUNTER) & (command_addr <= ADDR_LAST_COUNTER);
    assign counter_index = command_addr[2:0] - ADDR_FIRST_COUNTER[2:0];

    // Armed after reset
    // A frame already running when the core leaves reset must be ignored,
    // so the SPI frame logic stays in reset until cs_n has been seen high.
    logic cs_n_sync;
    logic armed_disagree;

    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_cs_n_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (spi_cs_n),
        .q    (cs_n_sync)
    );

    tmr_reg #(
        .WIDTH      (1),
        .RESET_VALUE(1'b0)
    ) u_armed (
        .clk     (clk),
        .rst_n   (rst_n),
        .d       (armed | cs_n_sync),
        .q       (armed),
        .disagree(armed_disagree)
    );

    // CTRL
    logic [4:0] ctrl_q;
    logic [4:0] ctrl_d;
    logic       ctrl_disagree;

    assign ctrl_d = write_ctrl ? command_data[4:0] : ctrl_q;

    tmr_reg #(
        .WIDTH      (5),
        .RESET_VALUE(5'b01100)
    ) u_ctrl (
        .clk     (clk),
        .rst_n   (rst_n),
        .d       (ctrl_d),
        .q       (ctrl_q),
        .disagree(ctrl_disagree)
    );

    assign link_reset = ctrl_q[0];

    // SCRUB
    logic [12:0] scrub_q;
    logic [12:0] scrub_d;
    logic        scrub_disagree;

    assign scrub_d = write_scrub ? {command_data[15], command_data[11:0]} : scrub_q;

    tmr_reg #(
        .WIDTH      (13),
        .RESET_VALUE({1'b1, 12'h0FF})
    ) u_scrub (
        .clk     (clk),
        .rst_n   (rst_n),
        .d       (scrub_d),
        .q       (scrub_q),
        .disagree(scrub_disagree)
    );

    assign scrub_enable = scrub_q[12];
    assign scrub_interval = scrub_q[11:0];

    // INJECT
    // A write in the cycle of an injection wins, so that a new arm is kept.
    logic [14:0] inject_q;
    logic [14:0] inject_d;
    logic        inject_disagree;
    logic        inject_done;
    logic        inject_done_disagree;

    tmr_vote #(
        .WIDTH(1)
    ) u_inject_done_vote (
        .a       (event_inject_done_a),
        .b       (event_inject_done_b),
        .c       (event_inject_done_c),
        .y       (inject_done),
        .disagree()
    );

    assign inject_d = write_inject ? {command_data[15:8], command_data[6:0]}
                                   : {inject_q[14] & ~inject_done, inject_q[13:0]};

    tmr_reg #(
        .WIDTH      (15),
        .RESET_VALUE({1'b0, 7'h7F, 7'h7F})
    ) u_inject (
        .clk     (clk),
        .rst_n   (rst_n),
        .d       (inject_d),
        .q       (inject_q),
        .disagree(inject_disagree)
    );

    assign inject_arm = inject_q[14];
    assign inject_bit1 = inject_q[13:7];
    assign inject_bit0 = inject_q[6:0];

    // BIST start
    logic bist_start_disagree;

    tmr_reg #(
        .WIDTH      (1),
        .RESET_VALUE(1'b0)
    ) u_bist_start (
        .clk     (clk),
        .rst_n   (rst_n),
        .d       (write_bist_ctrl & (command_data == BIST_KEY)),
        .q       (bist_start),
        .disagree(bist_start_disagree)
    );

    // SCRATCH
    logic [15:0] scratch_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scratch_q <= '0;
        end else if (write_scratch) begin
            scratch_q <= command_data;
        end
    end

    // Event votes
    logic [1:0] corrected_voted;
    logic [1:0] uncorrectable_voted;
    logic       scrub_pass_voted;
    logic       init_done;
    logic       corrected_disagree;
    logic       uncorrectable_disagree;
    logic       scrub_pass_disagree;
    logic       init_done_disagree;

    tmr_vote #(
        .WIDTH(2)
    ) u_corrected_vote (
        .a       (event_corrected_a),
        .b       (event_corrected_b),
        .c       (event_corrected_c),
        .y       (corrected_voted),
        .disagree()
    );

    tmr_vote #(
        .WIDTH(2)
    ) u_uncorrectable_vote (
        .a       (event_uncorrectable_a),
        .b       (event_uncorrectable_b),
        .c       (event_uncorrectable_c),
        .y       (uncorrectable_voted),
        .disagree()
    );

    tmr_vote #(
        .WIDTH(1)
    ) u_scrub_pass_vote (
        .a       (event_scrub_pass_a),
        .b       (event_scrub_pass_b),
        .c       (event_scrub_pass_c),
        .y       (scrub_pass_voted),
        .disagree()
    );

    tmr_vote #(
        .WIDTH(1)
    ) u_init_done_vote (
        .a       (init_done_a),
        .b       (init_done_b),
        .c       (init_done_c),
        .y       (init_done),
        .disagree()
    );

    // Event disagreement
    // The voter flags only its first input, so the copies of each event are
    // compared here in full.
    assign inject_done_disagree = (event_inject_done_a ^ event_inject_done_b)
                                | (event_inject_done_b ^ event_inject_done_c);
    assign corrected_disagree = |((event_corrected_a ^ event_corrected_b)
                                | (event_corrected_b ^ event_corrected_c));
    assign uncorrectable_disagree = |((event_uncorrectable_a ^ event_uncorrectable_b)
                                    | (event_uncorrectable_b ^ event_uncorrectable_c));
    assign scrub_pass_disagree = (event_scrub_pass_a ^ event_scrub_pass_b)
                               | (event_scrub_pass_b ^ event_scrub_pass_c);
    assign init_done_disagree = (init_done_a ^ init_done_b)
                              | (init_done_b ^ init_done_c);

    // Transmit parity crossing
    // The link reset clears the toggle in the RX_CLK domain, which would
    // look like an error here, so edges are ignored while it is set.
    logic tx_parity_sync;
    logic tx_parity_seen_q;
    logic tx_parity_error;

    sync_2ff u_tx_parity_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (tx_parity_toggle),
        .q    (tx_parity_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_parity_seen_q <= 1'b0;
        end else begin
            tx_parity_seen_q <= tx_parity_sync;
        end
    end

    assign tx_parity_error = (tx_parity_sync ^ tx_parity_seen_q) & ~link_reset;

    // SPI disagreement crossing
    // The flag of the SCK domain holds until the next SCK edge, which may be
    // a frame later, so each rise counts once.
    logic spi_disagree_sync;
    logic spi_disagree_seen_q;
    logic spi_disagree_rise;

    sync_2ff u_spi_disagree_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (disagree_spi),
        .q    (spi_disagree_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_disagree_seen_q <= 1'b0;
        end else begin
            spi_disagree_seen_q <= spi_disagree_sync;
        end
    end

    assign spi_disagree_rise = spi_disagree_sync & ~spi_disagree_seen_q;

    // Link disagreement crossing
    // As with the parity toggle, the link reset clears the flag, so edges are
    // ignored while it is set.
    logic link_disagree_sync;
    logic link_disagree_seen_q;
    logic link_disagree_event;

    sync_2ff u_link_disagree_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (disagree_link_toggle),
        .q    (link_disagree_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_disagree_seen_q <= 1'b0;
        end else begin
            link_disagree_seen_q <= link_disagree_sync;
        end
    end

    assign link_disagree_event = (link_disagree_sync ^ link_disagree_seen_q) & ~link_reset;

    // Event registers
    logic [1:0] corrected_q;
    logic [1:0] uncorrectable_q;
    logic [1:0] parity_q;
    logic       scrub_pass_q;
    logic       queue_differ_q;
    logic       sched_differ_q;
    logic       decode_differ_q;
    logic       single_differ_q;

    logic queue_differ;
    logic sched_differ;
    logic decode_differ;
    logic single_differ;

    assign queue_differ = disagree_queue_a | disagree_queue_b | disagree_queue_c;
    // The events leave the copies with the stage-7 tags of the scheduler, so
    // the votes of the events here count with the scheduler.
    assign sched_differ = disagree_sched_a | disagree_sched_b | disagree_sched_c
                        | corrected_disagree | uncorrectable_disagree | scrub_pass_disagree
                        | inject_done_disagree | init_done_disagree;

    assign decode_differ = disagree_decode_a | disagree_decode_b | disagree_decode_c
                         | disagree_decode_north_a | disagree_decode_north_b | disagree_decode_north_c;

    assign single_differ = (|disagree_bank) | disagree_read_pipeline | disagree_rx_fifo | disagree_tx_fifo
                         | disagree_bist | spi_disagree_rise | link_disagree_event
                         | toggle_seen_disagree | armed_disagree | bist_start_disagree
                         | ctrl_disagree | scrub_disagree | inject_disagree;

    // The reset chains of the copies can release a cycle apart, and the
    // copies then differ in the first cycle in which all three run, so that
    // cycle alone is not counted. A copy held in reset is still counted.
    logic copies_running_q;
    logic copies_settling;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copies_running_q <= 1'b0;
        end else begin
            copies_running_q <= &copy_rst_n;
        end
    end

    assign copies_settling = (&copy_rst_n) & ~copies_running_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corrected_q <= '0;
            uncorrectable_q <= '0;
            parity_q <= '0;
            scrub_pass_q <= 1'b0;
            queue_differ_q <= 1'b0;
            sched_differ_q <= 1'b0;
            decode_differ_q <= 1'b0;
            single_differ_q <= 1'b0;
        end else begin
            corrected_q <= corrected_voted;
            uncorrectable_q <= uncorrectable_voted;
            parity_q <= {1'b0, rx_parity_error} + {1'b0, tx_parity_error};
            scrub_pass_q <= scrub_pass_voted;
            queue_differ_q <= queue_differ & ~copies_settling;
            sched_differ_q <= sched_differ & ~copies_settling;
            decode_differ_q <= decode_differ & ~copies_settling;
            single_differ_q <= single_differ & ~copies_settling;
        end
    end

    // Counters
    // A write clears a counter, and the events of that cycle count after the
    // clear, so none is lost.
    logic [1:0]  counter_step [COUNTERS];
    logic [15:0] counter_q [COUNTERS];

    assign counter_step[COUNTER_CORRECTED] = corrected_q;
    assign counter_step[COUNTER_UNCORRECTABLE] = uncorrectable_q;
    assign counter_step[COUNTER_PARITY] = parity_q;
    assign counter_step[COUNTER_QUEUE] = {1'b0, queue_differ_q};
    assign counter_step[COUNTER_SCHED] = {1'b0, sched_differ_q};
    assign counter_step[COUNTER_DECODE] = {1'b0, decode_differ_q};
    assign counter_step[COUNTER_SINGLE] = {1'b0, single_differ_q};
    assign counter_step[COUNTER_SCRUB_PASSES] = {1'b0, scrub_pass_q};

    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
        logic        clear;
        logic [16:0] sum;

        assign clear = execute_write & counter_selected & (counter_index == index);
        assign sum = {1'b0, counter_q[index]} + {15'd0, counter_step[index]};

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                counter_q[index] <= '0;
            end else if (clear) begin
                counter_q[index] <= {14'd0, counter_step[index]};
            end else if (sum[16]) begin
                counter_q[index] <= 16'hFFFF;
            end else begin
                counter_q[index] <= sum[15:0];
            end
        end
    end

    // STATUS
    // An event in the cycle of a clearing write sets its bit again.
    logic [4:1] status_q;
    logic [4:1] status_set;
    logic [4:1] status_clear;

    assign status_set[1] = |corrected_q;
    assign status_set[2] = |uncorrectable_q;
    assign status_set[3] = |parity_q;
    assign status_set[4] = queue_differ_q | sched_differ_q | decode_differ_q | single_differ_q;
    assign status_clear = write_status ? command_data[4:1] : 4'b0000;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_q <= '0;
        end else begin
            status_q <= (status_q & ~status_clear) | status_set;
        end
    end

    // Interrupt
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= |(status_q & ctrl_q[4:1]);
        end
    end

    // Read holding register
    logic [15:0] register_value;

    always_comb begin
        case (command_addr)
            ADDR_ID: register_value = CHIP_ID;
            ADDR_CTRL: register_value = {11'd0, ctrl_q};
            ADDR_SCRUB: register_value = {scrub_q[12], 3'd0, scrub_q[11:0]};
            ADDR_STATUS: register_value = {11'd0, status_q, init_done};
            ADDR_BIST_CTRL: register_value = {14'd0, bist_done, bist_running};
            ADDR_BIST_RESULT: register_value = {bist_fail, bist_pass};
            ADDR_INJECT: register_value = {inject_q[14:7], 1'b0, inject_q[6:0]};
            ADDR_SCRATCH: register_value = scratch_q;
            default: register_value = counter_selected ? counter_q[counter_index] : 16'd0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else if (execute_read) begin
            read_data <= register_value;
        end
    end

endmodule
