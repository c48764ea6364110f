Delgany-MC unit interfaces
==========================

This page fixes the ports between the units of ``delgany_core``, so that the
units can be written and tested apart. Signal names are the RTL's. Widths
that depend on the implementation come from functions in ``delgany_pkg``.
Everything here is in the CLK domain unless it says otherwise. Resets are
active low and asynchronous.

Hierarchy and instance names
----------------------------

The flow assigns regions and clock branches by these names, so they are
fixed.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - placed in
   * - ``u_core``
     - ``delgany_core``
     - core (inside the top ``delgany`` with the pads)
   * - ``u_core/u_clock_reset``
     - ``clock_reset``
     - single logic
   * - ``u_core/u_copy0``, ``u_copy1``, ``u_copy2``
     - ``core_copy`` (``merge_queue``, ``rs_encoder``, ``bank_scheduler``,
       ``rs_decoder`` of the south group)
     - band 0, 1, 2 of the south spine
   * - ``u_core/u_decode_north0``, ``1``, ``2``
     - ``rs_decoder`` of the north group
     - band 0, 1, 2 of the north spine
   * - ``u_core/u_bank0`` to ``u_bank3``
     - ``sram_bank`` (instances ``u_data``, ``u_check``, ``u_clock_gate``)
     - bank rows D, C, B, A
   * - ``u_core/u_read_pipeline``
     - ``read_pipeline``
     - single logic, east
   * - ``u_core/u_link_rx``, ``u_rx_fifo``
     - ``link_rx``, ``rx_fifo``
     - west strip
   * - ``u_core/u_tx_fifo``, ``u_link_tx``
     - ``tx_fifo``, ``link_tx``
     - east, south strip
   * - ``u_core/u_spi_slave``, ``u_csr``, ``u_bist_ctrl``
     - ``spi_slave``, ``csr``, ``bist_ctrl``
     - east, below the free square

Within ``core_copy`` the instances are ``u_queue``, ``u_encoder``,
``u_scheduler`` and ``u_decode_south``.

Wrappers
--------

Cells that the flow must recognise sit behind these wrappers. Each holds one
kit cell or a fixed structure, and nothing else.

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - content
   * - ``clock_gate``
     - ``clk, enable, test_enable -> gated_clk``
     - ``sg13g2_slgcp_1`` (GATE = enable, SCE = test_enable)
   * - ``clock_mux``
     - ``clk0, clk1, select -> clk_out``
     - ``sg13g2_mux2_2``; ``select`` = 1 picks ``clk1``
   * - ``clock_inverter``
     - ``clk -> clk_n``
     - ``sg13g2_inv_4``
   * - ``sync_2ff``
     - ``clk, rst_n, d -> q``
     - two flip-flops, the first fed only by ``d``
   * - ``reset_sync``
     - ``clk, rst_n_in, test_mode -> rst_n_out``
     - two flip-flops from 1, asserted by ``rst_n_in``; ``rst_n_in`` passes
       straight through while ``test_mode`` is high
   * - ``tmr_vote #(WIDTH)``
     - ``a, b, c -> y, disagree``
     - bitwise majority; ``disagree`` when any bit differs
   * - ``tmr_reg #(WIDTH, RESET_VALUE)``
     - ``clk, rst_n, d -> q, disagree``
     - three registers loaded with ``d``, ``q`` their vote; the next state
       is computed from ``q``

``tmr_reg`` is the self-voting register of the single units. The
triplicated units hold their own copy's register and vote it with the other
two copies' through ``tmr_vote``.

``core_copy``
-------------

Parameters ``QUEUE_DEPTH`` (4 to 12) and ``COPY`` (0 to 2). Its whole state
(queue, scheduler and south decoder) is one vector of
``delgany_pkg::copy_state_width(QUEUE_DEPTH)`` bits.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk, rst_n``
     - in
     - 1
     - CLK, this copy's synchronized reset
   * - ``test_mode``
     - in
     - 1
     - selects the capture bypass
   * - ``state_a, state_b, state_c``
     - in
     - CW
     - the three copies' state vectors, own one included
   * - ``state_q``
     - out
     - CW
     - this copy's state vector
   * - ``rxq_valid, rxq_write, rxq_be, rxq_addr, rxq_data``
     - in
     - 1, 1, 8, 11, 64
     - head of ``rx_fifo``
   * - ``rxq_pop``
     - out
     - 1
     - take the head this cycle (``rx_fifo`` votes the three copies)
   * - ``txq_used``
     - in
     - 4
     - ``tx_fifo`` occupancy 0 to 8 seen from CLK
   * - ``link_reset``
     - in
     - 1
     - CSR link reset, level
   * - ``scrub_enable, scrub_interval``
     - in
     - 1, 12
     - from ``SCRUB``
   * - ``inject_arm, inject_bit0, inject_bit1``
     - in
     - 1, 7, 7
     - from ``INJECT``
   * - ``bist_hold``
     - in
     - 1
     - grant nothing new
   * - ``bist_captured``
     - in
     - 1
     - a BIST read is in the decoders' capture registers
   * - ``bist_expect``
     - in
     - 1
     - expected BIST read value, for the south decoder's compare
   * - ``north_result_a, _b, _c``
     - in
     - 82
     - the north decoders' registered results
   * - ``north_select``
     - out
     - 2
     - to ``u_decode_north<COPY>``: bank of the north group whose read is
       in stage 5 (bit 0 = bank 0, bit 1 = bank 1), or neither
   * - ``issue_north_q, issue_south_q``
     - out
     - 92
     - issue registers ``{men[1:0], wen, row[8:0], codeword[79:0]}``;
       ``men[0]`` is the group's lower bank
   * - ``dout_bank2, dout_bank3``
     - in
     - 80
     - south macros' read data ``{check, data}``
   * - ``din_south``
     - in
     - 80
     - voted south write codeword, for the capture bypass
   * - ``south_result_q``
     - out
     - 82
     - south decoder's registered result ``{status[1:0], codeword[79:0]}``
   * - ``south_mismatch``
     - out
     - 4
     - BIST compare of banks 2 and 3: ``{check3, data3, check2, data2}``
   * - ``response_tag_q``
     - out
     - 13
     - stage-7 traffic tag ``{respond, group, addr[10:0]}``; ``group`` 0 is
       north
   * - ``event_corrected, event_uncorrectable``
     - out
     - 2
     - number of reads (0 to 2) completing in stage 7 with that status
   * - ``event_scrub_pass``
     - out
     - 1
     - the scrub pointer wrapped this cycle
   * - ``event_inject_done``
     - out
     - 1
     - a host write that carried the injection was granted
   * - ``init_done``
     - out
     - 1
     - the start-up clear has finished (registered)
   * - ``idle``
     - out
     - 1
     - no access granted last cycle and none in flight
   * - ``disagree_queue, disagree_sched, disagree_decode``
     - out
     - 1
     - a voter of that unit saw its copies differ this cycle

Status codes are those of the response header: 00 clean, 01 corrected, 10
uncorrectable.

``rs_decoder``
--------------

Used for the north group at the top of ``delgany_core`` and for the south
group inside ``core_copy``. Parameter ``COPY``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk, rst_n, test_mode``
     - in
     - 1
     -
   * - ``state_a, state_b, state_c, state_q``
     - in, out
     - ``delgany_pkg::DECODER_STATE_WIDTH``
     - state vectors
   * - ``dout_low, dout_high``
     - in
     - 80
     - read data of the group's lower and upper bank
   * - ``din_group``
     - in
     - 80
     - voted write codeword of the group, for the capture bypass
   * - ``select``
     - in
     - 2
     - bank whose read is in stage 5, bit 1 upper and bit 0 lower, or
       neither
   * - ``bist_captured``
     - in
     - 1
     - a BIST read is in the capture registers (its pins were valid two
       cycles earlier)
   * - ``bist_expect``
     - in
     - 1
     -
   * - ``result_q``
     - out
     - 82
     - ``{status[1:0], corrected codeword[79:0]}``, loaded at the end of
       stage 6
   * - ``mismatch``
     - out
     - 4
     - ``{check_high, data_high, check_low, data_low}``: voted capture
       differs from ``bist_expect`` in every bit, combinational
   * - ``disagree``
     - out
     - 1
     -

A BIST read whose pins are valid in cycle t is captured at the end of t+1,
and ``mismatch`` shows it in cycle t+2. Since the banks register the BIST
port, that is three cycles after ``bist_ctrl`` drives the read.

A group without a read in stage 5 decodes neither bank, so its selected
word, syndromes and result all load zero. The copies of a capture register
are compared only while ``select`` or ``bist_captured`` says that it holds a
read. An idle capture holds a stale macro output that nothing uses, which is
unknown in simulation until the bank is first read. Every other stage is
compared in every cycle. ``bist_captured`` comes from a self-voting
three-stage register in ``delgany_core`` (``u_bist_read``) that delays
``bist_ren`` by three cycles, and its disagreement counts in
``DISAGREE_SINGLE`` with that of ``bist_ctrl``.

``sram_bank``
-------------

Parameter ``BANK`` (0 to 3).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - CLK, early branch
   * - ``rst_n``
     - in
     - 1
     - single CLK reset, for the BIST port registers
   * - ``test_mode, scan_enable``
     - in
     - 1
     - ``scan_enable`` is the clock gate's test enable
   * - ``issue_a, issue_b, issue_c``
     - in
     - 92
     - the group's issue registers of the three copies
   * - ``bist_enable_a, _b, _c``
     - in
     - 1
     - the three BIST enable registers of ``bist_ctrl``; the bank votes
       them into its own self-voting register (``u_bist_enable``), whose
       vote drives ``A_BIST_EN``
   * - ``bist_men, bist_wen, bist_ren, bist_row, bist_data``
     - in
     - 1, 1, 1, 9, 1
     - BIST port, registered in the bank before the pins; ``bist_data`` is
       replicated onto every data bit
   * - ``dout``
     - out
     - 80
     - ``{check A_DOUT, data A_DOUT}``
   * - ``din_voted``
     - out
     - 80
     - the voted write codeword on the macros' ``A_DIN``
   * - ``disagree``
     - out
     - 1
     - a voter on the macro pins saw its copies differ

The clock gate opens when the voted ``men`` bit of the bank or the voted
BIST enable is set.

The BIST port reaches the macro pins one cycle after ``bist_ctrl`` drives
it. The four banks spread over 1.9 mm of the die and ``bist_data`` alone
fans out to 320 pins, so we give the broadcast a whole cycle and let a
register next to the macros drive the short wire to the pins. The enable
and the port are delayed alike, so the two quiet cycles on each side of a
change of ``A_BIST_EN`` hold at the pins as they do at the controller.
``bist_ctrl`` reports a disagreement of its three enable registers, and the
bank reports one of its own three.

``read_pipeline``
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk, rst_n``
     - in
     - 1
     - single CLK reset
   * - ``tag_a, tag_b, tag_c``
     - in
     - 13
     - ``response_tag_q`` of the three copies
   * - ``north_result_a, _b, _c``, ``south_result_a, _b, _c``
     - in
     - 82
     - decoder results
   * - ``txq_push``
     - out
     - 1
     - write a response into ``tx_fifo`` this cycle
   * - ``txq_word``
     - out
     - 77
     - ``{status[1:0], addr[10:0], data[63:0]}``
   * - ``disagree``
     - out
     - 1
     -

Single units
------------

``rx_fifo``: write side ``wr_clk, wr_rst_n, wr_en, wr_word[83:0]
({write, be[7:0], addr[10:0], data[63:0]}), wr_used[3:0]`` in RX_CLK; read
side ``rd_clk, rd_rst_n, pop_a, pop_b, pop_c, rd_valid, rd_word[83:0],
rd_used[3:0], parity_error`` in CLK (``parity_error`` is a one-cycle event
for a popped entry), and ``disagree``. ``wr_used`` counts from the
synchronized read pointer. ``rd_word`` comes from the head register, which
holds the entry at the read pointer of the cycle before; ``tx_fifo`` has the
same head register on its read side.

``link_rx``: ``clk, rst_n`` (RX_CLK domain), ``rx_valid, rx_data`` in,
``rx_credit`` out, ``init_done_a/b/c`` in (synchronized inside), ``wr_en,
wr_word[83:0]`` out and ``wr_used[3:0]`` in (the ``rx_fifo`` write side),
``disagree`` out.

``link_tx``: ``clk, rst_n`` (RX_CLK domain), ``rd_valid, rd_word[76:0]`` in
and ``pop, parity_error`` (the ``tx_fifo`` read side), ``tx_valid,
tx_data[15:0]`` out, ``tx_credit`` in, ``parity_toggle`` out, ``disagree``
out.

Both FIFOs also take ``test_mode`` and ``scan_enable`` for their storage
clock gates and reset bypass.

``tx_fifo``: write side ``wr_clk, wr_rst_n, push, push_word[76:0],
used[3:0]`` in CLK; read side ``rd_clk, rd_rst_n, pop, rd_valid,
rd_word[76:0], parity_error`` in RX_CLK, and ``disagree``.

``csr`` ports toward the core: ``link_reset, scrub_enable, scrub_interval,
inject_arm, inject_bit0, inject_bit1`` out; ``event_corrected_a/b/c,
event_uncorrectable_a/b/c, event_scrub_pass_a/b/c, event_inject_done_a/b/c,
init_done_a/b/c`` in (voted inside), ``rx_parity_error`` (CLK),
``tx_parity_toggle`` and ``disagree_link_toggle`` (RX_CLK toggles,
synchronized inside), ``copy_rst_n[2:0]`` (the copies' core resets, which
hold the counters for one cycle after the last releases), the
disagreement flags of every other unit, ``bist_start`` out (one-cycle pulse on the keyed write),
``bist_running, bist_done, bist_pass[7:0], bist_fail[7:0]`` in, ``irq`` out.

``bist_ctrl``: ``bist_start`` in; ``bist_hold`` out; ``idle_a/b/c`` in;
``bist_enable_q[2:0]`` out (the three run registers); ``bist_men, bist_wen,
bist_ren, bist_row[8:0], bist_data, bist_expect`` out; ``north_mismatch_a/b/c,
south_mismatch_a/b/c`` (4 bits each) in; ``running, done, pass[7:0],
fail[7:0], bist_pass_pin`` out.

``spi_slave``: ``sck`` (the SCK domain clock from ``clock_reset``),
``sck_n`` (SCK inverted, or CLK in TEST_MODE, which launches ``SPI_MISO``), ``cs_n, mosi`` in,
``miso`` out; ``core_rst_n`` (the single CLK reset, asynchronous) and
``armed`` (from ``csr``) in; ``command_toggle_q[2:0]`` out (the three toggle
registers), ``command_write, command_addr[6:0], command_data[15:0]`` out
(held from the toggle to the next command); ``read_data[15:0]`` in (the
``csr`` holding register); ``disagree`` out. The frame logic is reset while
``cs_n`` is high, ``core_rst_n`` is low or ``armed`` is low. The toggle and
command registers are reset by ``core_rst_n`` alone.

``csr`` also takes ``spi_cs_n`` (synchronized inside, to set ``armed`` once
it has been seen high after reset), ``command_toggle_a/b/c`` and the command
registers, and drives ``read_data`` and ``armed``.

``clock_reset``: ``CLK, RX_CLK, SPI_SCK, RST_N, TEST_MODE, SCAN_EN`` and
``link_reset`` (from ``csr``) in; ``rx_clk`` (RX_CLK domain clock),
``tx_clk_pin`` (inverted ``rx_clk``, to the TX_CLK pad), ``sck`` and
``sck_n`` (SPI_SCK and its inverse, each through a test mux to CLK),
``core_rst_n[2:0]`` (per copy), ``single_rst_n`` (vote of the three),
``link_rst_n`` (RX_CLK domain, vote of three synchronizers asserted by
``RST_N`` low or ``link_reset``), ``fifo_rst_n`` (CLK sides of the FIFOs:
``single_rst_n`` and not ``link_reset``), ``test_mode`` and ``scan_enable``
(``SCAN_EN`` and ``TEST_MODE``) out.
