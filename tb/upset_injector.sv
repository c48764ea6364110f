`timescale 1ns / 1ps

// Single-event upsets for the upset build, bound into delgany_tb
`define UPSET_FLIP(target) \
    begin \
        old_value = target; \
        target = ~old_value; \
        new_value = target; \
    end

`define CORE delgany_tb.dut.u_core

module upset_injector;
    import delgany_model::*;

    int position;
    logic old_value;
    logic new_value;
    logic [7:0] old_parity;
    logic [7:0] new_parity;
    logic [1:0] select;

    // Flip just after the edge of the site's own clock, so that the wrong
    // value stays for exactly one cycle unless the design keeps it
    always @(posedge delgany_tb.CLK) begin
        if (upset_answers != upset_requests && !upset_on_link_clock(upset_site)) begin
            #1.0;
            if (core_site_ready()) begin
                flip_core_site();
                upset_answers = upset_requests;
            end
        end
    end

    always @(posedge delgany_tb.RX_CLK) begin
        if (upset_answers != upset_requests && upset_on_link_clock(upset_site)) begin
            #1.0;
            flip_link_site();
            upset_answers = upset_requests;
        end
    end

    // The two read captures sit at the bottom of a decoder's state vector.
    // A capture is compared only in a cycle in which it holds a read, so an
    // upset aimed at one waits for a north read in stage 5 and lands in the
    // capture of that read's bank.
    function automatic int capture_width();
        return $bits(`CORE.u_decode_north0.dout_low);
    endfunction

    function automatic logic [1:0] north_select(int copy);
        case (copy)
            0: return `CORE.u_decode_north0.select;
            1: return `CORE.u_decode_north1.select;
            default: return `CORE.u_decode_north2.select;
        endcase
    endfunction

    function automatic bit core_site_ready();
        if (upset_site != UPSET_DECODER) begin
            return 1'b1;
        end
        if (upset_bit % $bits(`CORE.u_decode_north0.state_q) >= 2 * capture_width()) begin
            return 1'b1;
        end
        return north_select(upset_copy) != 2'b00;
    endfunction

    // CLK domain
    task automatic flip_core_site();
        old_value = 1'b0;
        new_value = 1'b0;
        case (upset_site)
            UPSET_QUEUE: begin
                position = upset_bit % $bits(`CORE.u_copy0.u_queue.state_q);
                case (upset_copy)
                    0: `UPSET_FLIP(`CORE.u_copy0.u_queue.state_q[position])
                    1: `UPSET_FLIP(`CORE.u_copy1.u_queue.state_q[position])
                    default: `UPSET_FLIP(`CORE.u_copy2.u_queue.state_q[position])
                endcase
                upset_place = $sformatf("u_core/u_copy%0d/u_queue state_q[%0d]", upset_copy, position);
            end
            UPSET_SCHEDULER: begin
                position = upset_bit % $bits(`CORE.u_copy0.u_scheduler.state_q);
                case (upset_copy)
                    0: `UPSET_FLIP(`CORE.u_copy0.u_scheduler.state_q[position])
                    1: `UPSET_FLIP(`CORE.u_copy1.u_scheduler.state_q[position])
                    default: `UPSET_FLIP(`CORE.u_copy2.u_scheduler.state_q[position])
                endcase
                upset_place = $sformatf("u_core/u_copy%0d/u_scheduler state_q[%0d]", upset_copy, position);
            end
            UPSET_DECODER: begin
                position = upset_bit % $bits(`CORE.u_decode_north0.state_q);
                select = north_select(upset_copy);
                if (position < 2 * capture_width()) begin
                    position = position % capture_width() + (select[1] ? capture_width() : 0);
                end
                case (upset_copy)
                    0: `UPSET_FLIP(`CORE.u_decode_north0.state_q[position])
                    1: `UPSET_FLIP(`CORE.u_decode_north1.state_q[position])
                    default: `UPSET_FLIP(`CORE.u_decode_north2.state_q[position])
                endcase
                upset_place = $sformatf("u_core/u_decode_north%0d state_q[%0d]", upset_copy, position);
            end
            UPSET_CSR_CTRL: begin
                position = upset_bit % 5;
                case (upset_copy)
                    0: `UPSET_FLIP(`CORE.u_csr.u_ctrl.copy0_q[position])
                    1: `UPSET_FLIP(`CORE.u_csr.u_ctrl.copy1_q[position])
                    default: `UPSET_FLIP(`CORE.u_csr.u_ctrl.copy2_q[position])
                endcase
                upset_place = $sformatf("u_core/u_csr/u_ctrl copy%0d_q[%0d]", upset_copy, position);
            end
            UPSET_CORE_RESET: begin
                case (upset_copy)
                    0: `UPSET_FLIP(`CORE.u_clock_reset.g_core_reset[0].u_sync.stage2_q)
                    1: `UPSET_FLIP(`CORE.u_clock_reset.g_core_reset[1].u_sync.stage2_q)
                    default: `UPSET_FLIP(`CORE.u_clock_reset.g_core_reset[2].u_sync.stage2_q)
                endcase
                upset_place = $sformatf("u_core/u_clock_reset/g_core_reset[%0d].u_sync stage2_q", upset_copy);
            end
            UPSET_RX_FIFO_RESET: begin
                case (upset_copy)
                    0: `UPSET_FLIP(`CORE.u_rx_fifo.g_reset[0].u_rd_sync.stage2_q)
                    1: `UPSET_FLIP(`CORE.u_rx_fifo.g_reset[1].u_rd_sync.stage2_q)
                    default: `UPSET_FLIP(`CORE.u_rx_fifo.g_reset[2].u_rd_sync.stage2_q)
                endcase
                upset_place = $sformatf("u_core/u_rx_fifo/g_reset[%0d].u_rd_sync stage2_q", upset_copy);
            end
            UPSET_TX_FIFO_RESET: begin
                case (upset_copy)
                    0: `UPSET_FLIP(`CORE.u_tx_fifo.g_reset[0].u_wr_sync.stage2_q)
                    1: `UPSET_FLIP(`CORE.u_tx_fifo.g_reset[1].u_wr_sync.stage2_q)
                    default: `UPSET_FLIP(`CORE.u_tx_fifo.g_reset[2].u_wr_sync.stage2_q)
                endcase
                upset_place = $sformatf("u_core/u_tx_fifo/g_reset[%0d].u_wr_sync stage2_q", upset_copy);
            end
            UPSET_RX_READ_POINTER: begin
                position = upset_bit % 4;
                `UPSET_FLIP(`CORE.u_rx_fifo.rd_gray_q[upset_copy][position])
                upset_place = $sformatf("u_core/u_rx_fifo rd_gray_q[%0d][%0d]", upset_copy, position);
            end
            UPSET_RX_POINTER_SYNC: begin
                case (upset_copy)
                    0: `UPSET_FLIP(`CORE.u_rx_fifo.g_cross[0].g_bit[1].u_wr_to_rd.stage2_q)
                    1: `UPSET_FLIP(`CORE.u_rx_fifo.g_cross[1].g_bit[1].u_wr_to_rd.stage2_q)
                    default: `UPSET_FLIP(`CORE.u_rx_fifo.g_cross[2].g_bit[1].u_wr_to_rd.stage2_q)
                endcase
                upset_place = $sformatf("u_core/u_rx_fifo/g_cross[%0d].g_bit[1].u_wr_to_rd stage2_q", upset_copy);
            end
            UPSET_TX_WRITE_POINTER: begin
                position = upset_bit % 4;
                `UPSET_FLIP(`CORE.u_tx_fifo.wr_gray_q[upset_copy][position])
                upset_place = $sformatf("u_core/u_tx_fifo wr_gray_q[%0d][%0d]", upset_copy, position);
            end
            UPSET_TX_USED: begin
                position = upset_bit % 4;
                case (upset_copy)
                    0: `UPSET_FLIP(`CORE.u_tx_fifo.u_used.copy0_q[position])
                    1: `UPSET_FLIP(`CORE.u_tx_fifo.u_used.copy1_q[position])
                    default: `UPSET_FLIP(`CORE.u_tx_fifo.u_used.copy2_q[position])
                endcase
                upset_place = $sformatf("u_core/u_tx_fifo/u_used copy%0d_q[%0d]", upset_copy, position);
            end
            UPSET_BIST_ENABLE: begin
                `UPSET_FLIP(`CORE.u_bist_ctrl.bist_enable_q[upset_copy])
                upset_place = $sformatf("u_core/u_bist_ctrl bist_enable_q[%0d]", upset_copy);
            end
            UPSET_BIST_STATE: begin
                position = upset_bit % $bits(`CORE.u_bist_ctrl.u_state.copy0_q);
                case (upset_copy)
                    0: `UPSET_FLIP(`CORE.u_bist_ctrl.u_state.copy0_q[position])
                    1: `UPSET_FLIP(`CORE.u_bist_ctrl.u_state.copy1_q[position])
                    default: `UPSET_FLIP(`CORE.u_bist_ctrl.u_state.copy2_q[position])
                endcase
                upset_place = $sformatf("u_core/u_bist_ctrl/u_state copy%0d_q[%0d]", upset_copy, position);
            end
            // The parity bit of every transmit FIFO entry. Only the parity
            // bit is flipped, so the response itself stays intact.
            UPSET_TX_PARITY: begin
                old_parity = {`CORE.u_tx_fifo.g_entry[7].entry_q[77], `CORE.u_tx_fifo.g_entry[6].entry_q[77],
                              `CORE.u_tx_fifo.g_entry[5].entry_q[77], `CORE.u_tx_fifo.g_entry[4].entry_q[77],
                              `CORE.u_tx_fifo.g_entry[3].entry_q[77], `CORE.u_tx_fifo.g_entry[2].entry_q[77],
                              `CORE.u_tx_fifo.g_entry[1].entry_q[77], `CORE.u_tx_fifo.g_entry[0].entry_q[77]};
                `UPSET_FLIP(`CORE.u_tx_fifo.g_entry[0].entry_q[77])
                `UPSET_FLIP(`CORE.u_tx_fifo.g_entry[1].entry_q[77])
                `UPSET_FLIP(`CORE.u_tx_fifo.g_entry[2].entry_q[77])
                `UPSET_FLIP(`CORE.u_tx_fifo.g_entry[3].entry_q[77])
                `UPSET_FLIP(`CORE.u_tx_fifo.g_entry[4].entry_q[77])
                `UPSET_FLIP(`CORE.u_tx_fifo.g_entry[5].entry_q[77])
                `UPSET_FLIP(`CORE.u_tx_fifo.g_entry[6].entry_q[77])
                `UPSET_FLIP(`CORE.u_tx_fifo.g_entry[7].entry_q[77])
                new_parity = {`CORE.u_tx_fifo.g_entry[7].entry_q[77], `CORE.u_tx_fifo.g_entry[6].entry_q[77],
                              `CORE.u_tx_fifo.g_entry[5].entry_q[77], `CORE.u_tx_fifo.g_entry[4].entry_q[77],
                              `CORE.u_tx_fifo.g_entry[3].entry_q[77], `CORE.u_tx_fifo.g_entry[2].entry_q[77],
                              `CORE.u_tx_fifo.g_entry[1].entry_q[77], `CORE.u_tx_fifo.g_entry[0].entry_q[77]};
                old_value = 1'b0;
                new_value = new_parity == ~old_parity;
                upset_place = "u_core/u_tx_fifo g_entry[0..7].entry_q[77] (parity)";
            end
            default: begin
                upset_place = $sformatf("site %0d, which is not in the CLK domain", upset_site);
            end
        endcase
        upset_missed = new_value === old_value;
    endtask

    // RX_CLK domain
    task automatic flip_link_site();
        old_value = 1'b0;
        new_value = 1'b0;
        case (upset_site)
            UPSET_RX_FRAME: begin
                position = upset_bit % 5;
                case (upset_copy)
                    0: `UPSET_FLIP(`CORE.u_link_rx.u_frame_reg.copy0_q[position])
                    1: `UPSET_FLIP(`CORE.u_link_rx.u_frame_reg.copy1_q[position])
                    default: `UPSET_FLIP(`CORE.u_link_rx.u_frame_reg.copy2_q[position])
                endcase
                upset_place = $sformatf("u_core/u_link_rx/u_frame_reg copy%0d_q[%0d]", upset_copy, position);
            end
            UPSET_LINK_RESET: begin
                case (upset_copy)
                    0: `UPSET_FLIP(`CORE.u_clock_reset.g_link_reset[0].u_sync.stage2_q)
                    1: `UPSET_FLIP(`CORE.u_clock_reset.g_link_reset[1].u_sync.stage2_q)
                    default: `UPSET_FLIP(`CORE.u_clock_reset.g_link_reset[2].u_sync.stage2_q)
                endcase
                upset_place = $sformatf("u_core/u_clock_reset/g_link_reset[%0d].u_sync stage2_q", upset_copy);
            end
            UPSET_RX_WRITE_POINTER: begin
                position = upset_bit % 4;
                `UPSET_FLIP(`CORE.u_rx_fifo.wr_gray_q[upset_copy][position])
                upset_place = $sformatf("u_core/u_rx_fifo wr_gray_q[%0d][%0d]", upset_copy, position);
            end
            UPSET_TX_READ_POINTER: begin
                position = upset_bit % 4;
                `UPSET_FLIP(`CORE.u_tx_fifo.rd_gray_q[upset_copy][position])
                upset_place = $sformatf("u_core/u_tx_fifo rd_gray_q[%0d][%0d]", upset_copy, position);
            end
            // Bits 4:1 hold the count of credits that the host holds
            UPSET_RX_CREDIT: begin
                position = 1 + upset_bit % 4;
                case (upset_copy)
                    0: `UPSET_FLIP(`CORE.u_link_rx.u_credit_reg.copy0_q[position])
                    1: `UPSET_FLIP(`CORE.u_link_rx.u_credit_reg.copy1_q[position])
                    default: `UPSET_FLIP(`CORE.u_link_rx.u_credit_reg.copy2_q[position])
                endcase
                upset_place = $sformatf("u_core/u_link_rx/u_credit_reg copy%0d_q[%0d]", upset_copy, position);
            end
            // Bits 4:0 hold the response credit count
            UPSET_TX_CREDIT: begin
                position = upset_bit % 5;
                case (upset_copy)
                    0: `UPSET_FLIP(`CORE.u_link_tx.u_state_reg.copy0_q[position])
                    1: `UPSET_FLIP(`CORE.u_link_tx.u_state_reg.copy1_q[position])
                    default: `UPSET_FLIP(`CORE.u_link_tx.u_state_reg.copy2_q[position])
                endcase
                upset_place = $sformatf("u_core/u_link_tx/u_state_reg copy%0d_q[%0d]", upset_copy, position);
            end
            UPSET_RX_PARITY: begin
                old_parity = {`CORE.u_rx_fifo.g_entry[7].entry_q[84], `CORE.u_rx_fifo.g_entry[6].entry_q[84],
                              `CORE.u_rx_fifo.g_entry[5].entry_q[84], `CORE.u_rx_fifo.g_entry[4].entry_q[84],
                              `CORE.u_rx_fifo.g_entry[3].entry_q[84], `CORE.u_rx_fifo.g_entry[2].entry_q[84],
                              `CORE.u_rx_fifo.g_entry[1].entry_q[84], `CORE.u_rx_fifo.g_entry[0].entry_q[84]};
                `UPSET_FLIP(`CORE.u_rx_fifo.g_entry[0].entry_q[84])
                `UPSET_FLIP(`CORE.u_rx_fifo.g_entry[1].entry_q[84])
                `UPSET_FLIP(`CORE.u_rx_fifo.g_entry[2].entry_q[84])
                `UPSET_FLIP(`CORE.u_rx_fifo.g_entry[3].entry_q[84])
                `UPSET_FLIP(`CORE.u_rx_fifo.g_entry[4].entry_q[84])
                `UPSET_FLIP(`CORE.u_rx_fifo.g_entry[5].entry_q[84])
                `UPSET_FLIP(`CORE.u_rx_fifo.g_entry[6].entry_q[84])
                `UPSET_FLIP(`CORE.u_rx_fifo.g_entry[7].entry_q[84])
                new_parity = {`CORE.u_rx_fifo.g_entry[7].entry_q[84], `CORE.u_rx_fifo.g_entry[6].entry_q[84],
                              `CORE.u_rx_fifo.g_entry[5].entry_q[84], `CORE.u_rx_fifo.g_entry[4].entry_q[84],
                              `CORE.u_rx_fifo.g_entry[3].entry_q[84], `CORE.u_rx_fifo.g_entry[2].entry_q[84],
                              `CORE.u_rx_fifo.g_entry[1].entry_q[84], `CORE.u_rx_fifo.g_entry[0].entry_q[84]};
                old_value = 1'b0;
                new_value = new_parity == ~old_parity;
                upset_place = "u_core/u_rx_fifo g_entry[0..7].entry_q[84] (parity)";
            end
            default: begin
                upset_place = $sformatf("site %0d, which is not in the RX_CLK domain", upset_site);
            end
        endcase
        upset_missed = new_value === old_value;
    endtask

    // Chain skew
    // Just after each edge, the lagging chain's first stage is given what it
    // took at the edge before, so every change reaches that chain's output
    // one cycle after the other two. A site moves to a new lagging copy only
    // while its chains are in reset, since a chain that stopped lagging in
    // traffic would skip a value.
    int lag_copy [SKEW_SITES] = '{default: -1};
    logic [3:0] lag_held [SKEW_SITES];
    logic [3:0] lag_taken;
    bit lag_restart;

`define LAG_STEP(site, reset_n, stage, seen, other_a, other_b) \
        begin \
            lag_taken = 4'(stage); \
            if (reset_n !== 1'b1 || lag_restart) begin \
                lag_held[site] = lag_taken; \
            end else begin \
                if (lag_taken != lag_held[site]) begin \
                    skew_delayed[site]++; \
                end \
                stage = lag_held[site]; \
                lag_held[site] = lag_taken; \
            end \
            if (seen != other_a || seen != other_b) begin \
                skew_apart[site]++; \
            end \
        end

`define LAG_SITE(site, reset_n, stage0, stage1, stage2, seen0, seen1, seen2) \
    begin \
        lag_restart = lag_copy[site] != skew_copy && (reset_n !== 1'b1 || lag_copy[site] < 0); \
        if (lag_restart) begin \
            lag_copy[site] = skew_copy; \
            skew_lagged[site][skew_copy] = 1'b1; \
        end \
        case (lag_copy[site]) \
            0: `LAG_STEP(site, reset_n, stage0, seen0, seen1, seen2) \
            1: `LAG_STEP(site, reset_n, stage1, seen1, seen0, seen2) \
            default: `LAG_STEP(site, reset_n, stage2, seen2, seen0, seen1) \
        endcase \
    end

`define POINTER_CHAIN(fifo, chain, copy, stage) \
    {`CORE.fifo.g_cross[copy].g_bit[3].chain.stage, `CORE.fifo.g_cross[copy].g_bit[2].chain.stage, \
     `CORE.fifo.g_cross[copy].g_bit[1].chain.stage, `CORE.fifo.g_cross[copy].g_bit[0].chain.stage}

`define POINTER_SITE(site, fifo, chain, reset_n) \
    `LAG_SITE(site, reset_n, \
              `POINTER_CHAIN(fifo, chain, 0, stage1_q), `POINTER_CHAIN(fifo, chain, 1, stage1_q), \
              `POINTER_CHAIN(fifo, chain, 2, stage1_q), `POINTER_CHAIN(fifo, chain, 0, stage2_q), \
              `POINTER_CHAIN(fifo, chain, 1, stage2_q), `POINTER_CHAIN(fifo, chain, 2, stage2_q))

`define RESET_SITE(site, first, last) \
    `LAG_SITE(site, `CORE.first[0].last.rst_n_in, \
              `CORE.first[0].last.stage1_q, `CORE.first[1].last.stage1_q, `CORE.first[2].last.stage1_q, \
              `CORE.first[0].last.stage2_q, `CORE.first[1].last.stage2_q, `CORE.first[2].last.stage2_q)

    always @(posedge delgany_tb.CLK) begin
        if (skew_enable) begin
            #1.0;
            `POINTER_SITE(SKEW_RX_WRITE_CROSSING, u_rx_fifo, u_wr_to_rd, `CORE.u_rx_fifo.rd_side_rst_n)
            `POINTER_SITE(SKEW_TX_READ_CROSSING, u_tx_fifo, u_rd_to_wr, `CORE.u_tx_fifo.wr_side_rst_n)
            `RESET_SITE(SKEW_CORE_RESET, u_clock_reset.g_core_reset, u_sync)
            `RESET_SITE(SKEW_RX_READ_RESET, u_rx_fifo.g_reset, u_rd_sync)
            `RESET_SITE(SKEW_TX_WRITE_RESET, u_tx_fifo.g_reset, u_wr_sync)
        end
    end

    always @(posedge delgany_tb.RX_CLK) begin
        if (skew_enable) begin
            #1.0;
            `POINTER_SITE(SKEW_RX_READ_CROSSING, u_rx_fifo, u_rd_to_wr, `CORE.u_rx_fifo.wr_side_rst_n)
            `POINTER_SITE(SKEW_TX_WRITE_CROSSING, u_tx_fifo, u_wr_to_rd, `CORE.u_tx_fifo.rd_side_rst_n)
            `RESET_SITE(SKEW_LINK_RESET, u_clock_reset.g_link_reset, u_sync)
            `RESET_SITE(SKEW_RX_WRITE_RESET, u_rx_fifo.g_reset, u_wr_sync)
            `RESET_SITE(SKEW_TX_READ_RESET, u_tx_fifo.g_reset, u_rd_sync)
            `LAG_SITE(SKEW_INIT, `CORE.u_link_rx.rst_n,
                      `CORE.u_link_rx.u_init_sync_a.stage1_q, `CORE.u_link_rx.u_init_sync_b.stage1_q,
                      `CORE.u_link_rx.u_init_sync_c.stage1_q, `CORE.u_link_rx.u_init_sync_a.stage2_q,
                      `CORE.u_link_rx.u_init_sync_b.stage2_q, `CORE.u_link_rx.u_init_sync_c.stage2_q)
        end
    end

endmodule

`undef LAG_STEP
`undef LAG_SITE
`undef POINTER_CHAIN
`undef POINTER_SITE
`undef RESET_SITE
`undef UPSET_FLIP
`undef CORE

bind delgany_tb upset_injector u_upset_injector ();
